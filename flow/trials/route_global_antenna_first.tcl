# Trial, outside the flow: the global-route stage with its antenna repair ahead of the electrical repair, the
# diodes taken off the clock trees' nets, and the rst_n path sized for the bypass bound
# Not part of make final. It ran as the route_global stage (flow/lib/route_global.tcl's place, with
# flow/lib/held_route.tcl and flow/lib/eco_wires.tcl and flow/lib/port_path.tcl among its inputs) on run
# run25's clock-tree database, on 7 CPUs (runs/run26.rst, "Global-route trial"). The first antenna repair's ten
# iterations went from 3,246 violations to 39 with 3,004, 1,067, 586 and 363 diodes in its passes, and 100 diodes were
# taken off the clock trees' nets; the next resizer command, repair_design, then stopped with EST-0104 (inconsistent
# parasitics state). It did so with the diodes destroyed by odb::dbInst_destroy, by delete_instance, and with the
# block routed again from scratch after the repair (this form), so the stage was left as it was.
#

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/useful_skew.tcl
source $::env(FLOW_DIR)/lib/held_route.tcl
source $::env(FLOW_DIR)/lib/port_path.tcl
source $::env(FLOW_DIR)/lib/global_common.tcl
set out $::env(STAGE_OUT)

# The set-up, the routing with its overflow check and the antenna repair are the flow's procedures
# (flow/lib/global_common.tcl, which took them from this trial; the trial's overflow check then read the congestion
# report file), and the spread of the route boxes is the diode stage's.
open_global_stage
if {[llength $route_spread_boxes]} {
  legalize [cells_in_boxes $route_spread_boxes] $route_spread_pad
}
route_and_check $out/congestion.rpt
# The first repair places the diodes, and the block is then routed again with them as cells: after repair_antennas
# the resizer stopped with EST-0104 (inconsistent parasitics state) in this session, whatever way the clock nets'
# diodes were taken off, so its jumpers give way to a new route and the second repair, after the electrical and
# timing repairs, puts in jumpers and the diodes that are still wanted.
repair_global_antennas first
route_and_check $out/congestion_diodes.rpt

# Repair on the routed estimate, and route the changed nets again
# The resizer rebuilds a net from its global route, so rebuffering has to run here, in the session that holds the
# routes. A diagnostic run with some overflow left repairs too: in run run4, which skipped it at 112 overflow, the
# routed block missed setup by 6.1 ns (-3.9 ns on this estimate) with 2,434 pins over the slew limit, and the
# repair after detailed routing waits for a clean route.
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/global_before.rpt
puts "route: before repair, wns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
pad_cells
detailed_placement
check_incremental_route [end_incremental_route $out/congestion_design.rpt] repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50
# Useful skew on what setup repair leaves, its delay cells routed with the repairs below
# Each pass reads the slacks that the last one left, since a register's output slack grows once the registers that it
# feeds take their delay; the passes stop when one adds no cell.
if {[llength $useful_skew_patterns]} {
  for {set pass 1} {$pass <= $useful_skew_passes} {incr pass} {
    if {![useful_skew $useful_skew_patterns $useful_skew_cell $useful_skew_margin $useful_skew_most]} {
      break
    }
    estimate_parasitics -global_routing
  }
}
# Setup repair rebuffers without holding the slew limit: in run run5, 161 pins stood over it afterwards, the worst
# the rebuffer cells' own inputs (2.70 ns at rebuffer13789/A), so the electrical repair runs again.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
size_port_path rst_n
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 5
global_route -start_incremental
pad_cells
detailed_placement
check_incremental_route [end_incremental_route $out/congestion_timing.rpt] repair_timing
estimate_parasitics -global_routing

# Antennas on the routes as the repairs left them, with jumpers and what diodes are still wanted
repair_global_antennas second
estimate_parasitics -global_routing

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
