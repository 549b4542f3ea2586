# Detailed routing and antenna repair

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]

# Give this stage 11 rounds, and two antenna rounds once the route is clean, over the route setup's 8 and none
# From the global route of 15 rip-up rounds (112 overflow) the violations fell to 639 after the eleventh round, and
# then to 501, 341 and 332 in rounds that each took 16 to 30 minutes on one thread, since all that was left lay in one
# box at the mouth of the EM0/EM1 pair channel (run run4). Those rounds are left to a repair of that box.
set route_detail_iterations 11
set antenna_rounds 2

# Route, and repair antennas that the routed wires leave
route_detail_rounds ""

# Save
global_connect
write_db $out/$design.odb
