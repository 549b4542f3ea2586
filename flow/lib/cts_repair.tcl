# Timing repair after the clock tree

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/reset_nets.tcl
set out $::env(STAGE_OUT)

# Read the constraints again with the tree in place
# The port delays count from the registers' mean arrival, which at_mean_arrival only measures once the flag is set.
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
report_stage tree

# Keep repair off the reset ports' nets (flow/lib/reset_nets.tcl)
keep_reset_nets cts

# Repair slew and capacitance that the tree and its delay cells left on data nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 10

# Legalize the repair buffers
pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Save
global_connect
write_db $out/${design}_func.odb
report_stage cts
