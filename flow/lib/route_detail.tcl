# Detailed routing and antenna repair

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]

# Route, and repair antennas that the routed wires leave
route_detail_rounds ""

# Save
global_connect
write_db $out/$design.odb
