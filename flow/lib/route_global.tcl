# Global routing, timing repair on the routed estimate, and antenna repair

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)

# Read the constraints against the built tree
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]

# Derate the routing layers
# Only the router reads these, so they are set here rather than ahead of placement, where they would inflate the cells.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pad_cells
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing

# Stop ahead of repair and detailed routing while any overflow remains
set congested [expr {[file exists $out/congestion.rpt] && [file size $out/congestion.rpt] > 0}]
if {$congested && !$route_overflow_allowed} {
  error "route: global routing overflows, see $out/congestion.rpt"
} elseif {$congested} {
  puts "route: global routing overflows, and detailed routing is allowed to start on it"
}

# Repair on the routed estimate, and route the changed nets again
# The resizer rebuilds a net from its global route, so rebuffering has to run here, in the session that holds the routes.
if {!$congested} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_design.rpt
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.10 -max_buffer_percent 5
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_timing.rpt
  estimate_parasitics -global_routing
  foreach report {congestion_design congestion_timing} {
    if {[file exists $out/$report.rpt] && [file size $out/$report.rpt] > 0} {
      error "route: the incremental route after repair overflows, see $out/$report.rpt"
    }
  }
}

# Leave antenna repair to detailed routing
# On the routed estimate repair_antennas ran for over 25 minutes on the residual overflow without finishing.
write_guides $out/$design.guide

# Save
global_connect
write_db $out/${design}_global.odb

# Report timing on the routed estimate
set report $out/global.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "route: wns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
puts "route: hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
report_design_area
