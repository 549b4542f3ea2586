# Detailed routing and antenna repair

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]

# Route
proc route_all {report} {
  global route_detail_iterations
  detailed_route -output_drc $report -droute_end_iter $route_detail_iterations -verbose 1
}
route_all $out/drc.rpt

# Repair antennas that the routed wires leave, and route the diodes in
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $out/antenna_$round.rpt]
  puts "detail: antenna round $round, $violations nets violate"
  if {!$violations} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  route_all $out/drc_$round.rpt
}

# Save
global_connect
write_db $out/$design.odb
