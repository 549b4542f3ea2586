# Hold repair on the routed database by delay cells, whose nets are routed with every other net's wires held

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/routed.tcl
source $::env(FLOW_DIR)/lib/held_route.tcl
source $::env(FLOW_DIR)/lib/hold_delay.tcl
source $::env(HOLD_SETUP)
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]
set ::env(ECO_THREADS) $thread_count
set ::env(ECO_ROUTE_ITERATIONS) $route_detail_iterations

lassign [repair_hold_routed $::env(STAGE_IN) hold hold 1000000] cells routed
report_routed held
if {[llength $cells]} {
  global_connect
  write_db $out/${design}_hold.odb
} else {
  file copy -force $::env(STAGE_IN) $out/${design}_hold.odb
}
