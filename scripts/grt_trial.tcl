# Global-route trial on the tree stage's database: layer and region adjustments from the environment, no repair
# Run: env STAGE_IN=ODB STAGE_OUT=DIR FLOW_SETUP=... FLOW_SDC=... ROUTE_SETUP=... [TRIAL_LAYERS="met1 0.3 ..."]
#   [TRIAL_REGIONS="{x1 y1 x2 y2} met1 0.6 ..."] openroad -exit scripts/grt_trial.tcl
# It prints the router's congestion table and the count of congested gcells, and saves nothing but its report.

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
set out $::env(STAGE_OUT)
file mkdir $out
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
if {[info exists ::env(TRIAL_LAYERS)]} {
  set route_layer_adjustments $::env(TRIAL_LAYERS)
}
set_thread_count 2
block_strap_margins
derate_routing
# Each region is a box in um, a layer and an adjustment for the tracks of that layer in the box
if {[info exists ::env(TRIAL_REGIONS)]} {
  foreach {box layer adjustment} $::env(TRIAL_REGIONS) {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    puts "trial: $layer adjusted by $adjustment in $box"
  }
}
pad_cells
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/congestion.rpt \
  -allow_congestion -verbose
set count [expr {[file exists $out/congestion.rpt] ? [count_violations $out/congestion.rpt] : 0}]
puts "trial: $count congested gcells"
