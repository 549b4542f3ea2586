# Diode stage: the first global route, and the antenna repair on it ahead of any electrical or timing repair
# Run run25 repaired antennas at the end of the global-route stage, after its electrical repair, so the 4,334 diodes
# loaded nets that the repair had already sized and 510 pins stood over the slew limit at sign-off (58 in run24). In
# one OpenROAD session the resizer cannot follow repair_antennas (EST-0104, inconsistent parasitics state, in all
# three forms tried: runs/run26.rst, "Global-route trial"), so the diodes go in here, in a session of their own, and
# the global-route stage that reads this database routes again and repairs with them in place.

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/held_route.tcl
source $::env(FLOW_DIR)/lib/global_common.tcl
set out $::env(STAGE_OUT)

open_global_stage

# Spread the cells where detailed routing left its violations, before any wire is laid
# The cells keep their order and move a few sites, so that pin access has room; the boxes come from the routing
# settings. The global-route stage keeps these places.
if {[llength $route_spread_boxes]} {
  set spread [cells_in_boxes $route_spread_boxes]
  puts "route: [llength $spread] cells in [llength $route_spread_boxes] boxes spread with $route_spread_pad sites on each side"
  legalize $spread $route_spread_pad
}

route_and_check $out/congestion_first.rpt
repair_global_antennas first

global_connect
write_db $out/${design}_diodes.odb
