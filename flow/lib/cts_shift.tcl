# Hold repair in the shift mode

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/reset_nets.tcl
set out $::env(STAGE_OUT)

# Read the shift mode's constraints against the built tree
# In test mode both resets and the scan inputs reach the registers straight from their ports, so removal and hold
# there are timed only in this mode (rst_n removal missed by 1.006 ns in run signoff-second).
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(SHIFT_SDC)
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "shift: hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns before repair"

# Keep hold buffers off the reset ports' nets (flow/lib/reset_nets.tcl)
keep_reset_nets shift

# Repair hold at both corners, with the func repair's margin
# A margin of 0.15 ns put 1,006 delay cells on scan paths (Q to SCD) that func repair had left at 0.10 ns.
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 5
pad_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift: hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns after repair"
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 > $out/shift.rpt

# Save
global_connect
write_db $out/$design.odb
