# Global routing, timing repair on the routed estimate, and antenna repair of the nets that the repair changed
# The database is the diode stage's (route_diodes.tcl): its diodes are in place, so the electrical repair here sizes
# the nets with their load.

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/useful_skew.tcl
source $::env(FLOW_DIR)/lib/held_route.tcl
source $::env(FLOW_DIR)/lib/port_path.tcl
source $::env(FLOW_DIR)/lib/global_common.tcl
set out $::env(STAGE_OUT)

open_global_stage
route_and_check $out/congestion.rpt

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/global_before.rpt
puts "route: before repair, wns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Repair on the routed estimate, and route the changed nets again
# The resizer rebuilds a net from its global route, so rebuffering has to run here, in the session that holds the
# routes. A diagnostic run with some overflow left repairs too: in run run4, which skipped it at 112 overflow, the
# routed block missed setup by 6.1 ns (-3.9 ns on this estimate) with 2,434 pins over the slew limit, and the
# repair after detailed routing waits for a clean route.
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
# The reset bypass bound from rst_n counts its input delay from the latest clock arrival among the registers that the
# port reaches, so only a faster port buffer and bypass mux meet it (flow/lib/port_path.tcl).
size_port_path rst_n
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 5
global_route -start_incremental
pad_cells
detailed_placement
check_incremental_route [end_incremental_route $out/congestion_timing.rpt] repair_timing

# Save for the antenna stage (route_antennas.tcl), which repairs the antennas of the nets that the repairs changed in a
# session of its own: run run27's first form of this stage ran repair_antennas here, after the resizer, and OpenROAD
# stopped with a segmentation fault after the incremental route of the timing repair.
global_connect
write_db $out/${design}_timed.odb
