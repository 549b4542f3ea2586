# Detailed routing and antenna repair

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]

# Give this stage 20 rounds, and two antenna rounds once the route is clean, over the route setup's 8 and none
# The route setup's cap came from run pad-trial, whose 5,207 overflow left the router losing only a tenth of its
# violations a round by the eighth. With 15 rip-up rounds the global route after the tree of run3 kept 194 overflow
# instead of 1,623, so the router gets room to finish, and it stops early when nothing is left.
set route_detail_iterations 20
set antenna_rounds 2

# Route, and repair antennas that the routed wires leave
route_detail_rounds ""

# Save
global_connect
write_db $out/$design.odb
