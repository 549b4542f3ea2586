# Clock tree and timing repair

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)
open_stage $::env(STAGE_IN)

# Build the block's tree
source $::env(CLOCK_TCL)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
build_clock_tree
detailed_placement
report_cts -out_file $out/cts.rpt

# Delay the early gated branches
set_propagated_clock [all_clocks]
estimate_parasitics -placement
retap_clock_gates
balance_gated_branches
build_macro_branches
detailed_placement

# Read the constraints again with the tree in place
# The port delays count from the registers' mean arrival, which at_mean_arrival only measures once the flag is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage tree

# Repair slew and capacitance that the tree and its delay cells left on data nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Legalize the repair buffers
detailed_placement
optimize_mirroring
check_placement -verbose

# Save
global_connect
write_db $out/$design.odb
report_stage cts
