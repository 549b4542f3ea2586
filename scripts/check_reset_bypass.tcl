# Check that the reset synchronizers' own flops are unobserved in a mode
# The shift mode's SDC leaves their recovery and removal out, since with test_mode at 1 each synchronizer passes its
# port straight to its output. This holds only if no timed path leaves stage2_q and every path from stage1_q ends at
# stage2_q. Exit 1 otherwise, and on any object or path that cannot be found.

source $::env(FLOW_DIR)/lib/util.tcl
read_views 0
read_db $::env(STAGE_IN)
read_sdc $::env(MODE_SDC)
set failures 0

# Return whether a pin is an input of a combinational cell, where a path can only end if the mode's constants
# disable every arc through it
proc blocked_pin {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [get_property $pin direction] ne "input"} {
    return 0
  }
  set master [[$term getInst] getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]}]
}

foreach unit {u_core_reset u_axi_reset} {
  set problems 0
  foreach stage {stage1_q stage2_q} {
    if {[llength [get_cells -quiet $unit.$stage]] != 1} {
      puts "check_reset_bypass: no register $unit.$stage"
      incr problems
    }
  }
  if {!$problems} {
    # Every path from stage2_q must stop at a combinational input whose arcs the mode's constants disable
    set ends {}
    foreach path [find_timing_paths -from [get_pins $unit.stage2_q/Q] -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      lappend ends [get_full_name $pin]
      if {![blocked_pin $pin]} {
        puts "check_reset_bypass: $unit.stage2_q reaches [get_full_name $pin]"
        incr problems
      }
    }
    if {![llength $ends]} {
      puts "check_reset_bypass: no path found from $unit.stage2_q"
      incr problems
    }
    # Every path from stage1_q must end at stage2_q
    set firsts [lsort -unique [lmap path [find_timing_paths -from [get_pins $unit.stage1_q/Q] -unconstrained -group_path_count 1000 \
      -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]]
    if {$firsts ne [list $unit.stage2_q/D]} {
      puts "check_reset_bypass: $unit.stage1_q reaches [expr {[llength $firsts] ? [join $firsts {, }] : {nothing}}], not $unit.stage2_q/D alone"
      incr problems
    }
    if {!$problems} {
      puts "check_reset_bypass: $unit.stage1_q reaches $unit.stage2_q/D alone, and $unit.stage2_q stops at [join [lsort -unique $ends] {, }]"
    }
  }
  incr failures $problems
}
if {$failures} {
  puts "check_reset_bypass: [file tail $::env(MODE_SDC)] FAIL, $failures problems"
  exit 1
}
puts "check_reset_bypass: [file tail $::env(MODE_SDC)] PASS"
