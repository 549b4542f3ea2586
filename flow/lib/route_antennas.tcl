# Antenna stage: the global route again on the repaired netlist, and the antenna repair of the nets that the repairs
# changed, the clock trees' nets left bare (global_common.tcl)
# The database is the global-route stage's; its diodes from the diode stage stay. The guides that the detailed route
# follows are this stage's.

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/held_route.tcl
source $::env(FLOW_DIR)/lib/global_common.tcl
set out $::env(STAGE_OUT)

open_global_stage

# repair_antennas names its diodes ANTENNA_1, ANTENNA_2 and on from 1 in each session, and on a name that the block
# already holds it gets no instance and stops with a segmentation fault (run run27: in setDiodeLoc, at the first diode
# of this stage, with the diode stage's 5,259 diodes named so). Those take the prefix diode_first_ here.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match "ANTENNA_*" $name]} {
    if {![$inst rename "diode_first_$name"]} {
      error "route: could not rename $name"
    }
    incr renamed
  }
}
puts "route: $renamed diodes of the diode stage renamed"
route_and_check $out/congestion_repaired.rpt
repair_global_antennas second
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
puts "route: hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_design_area
