# Hold repair in the shift mode

source $::env(FLOW_DIR)/lib/util.tcl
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

# Keep hold buffers off the reset ports' nets up to the synchronizers and the test-mode select
# The func mode bounds rst_n to its synchronizer at 10 ns and had only 0.25 ns to spare, and two delay cells
# that repair put on the port net took 2.3 ns of it (run run3). Behind the select, delay costs func nothing.
foreach port {rst_n axi_rst_n} {
  set frontier [list [get_nets $port]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set_dont_touch $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match *__buf_* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend frontier [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    puts "shift: no hold repair on [get_full_name $net]"
  }
}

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
