# Clock tree and timing repair

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)
open_stage $::env(STAGE_IN)

# Build the block's tree
source $::env(CLOCK_TCL)
pad_cells
build_clock_tree
detailed_placement
report_cts -out_file $out/cts.rpt

# Delay the early gated branches
set_propagated_clock [all_clocks]
estimate_parasitics -placement
retap_clock_gates
split_long_clock_nets
balance_gated_branches
build_macro_branches
detailed_placement

# Save
# Repair runs in a session of its own, since the tree edits leave the resizer's state behind the database.
global_connect
write_db $out/${design}_tree.odb
