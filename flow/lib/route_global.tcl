# Global routing

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)

# Read the constraints against the built tree
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]

# Derate the routing layers
# Only the router reads these, so they are set here rather than ahead of placement, where they would inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10

# Route
global_route -congestion_iterations 5 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/$design.guide

# Save
write_db $out/${design}_global.odb

# Report timing on the routed estimate
set report $out/global.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -digits 3 >> $report
puts "route: wns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
puts "route: hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
