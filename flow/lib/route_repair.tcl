# Repair on the routed database: extracted parasitics, slew, capacitance, setup and hold, then an incremental route

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/routed.tcl
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

extract_routed routed $::env(STAGE_IN)
report_routed routed

# Repair only a clean route, unless repair_with_violations is 1
# On a route with violations the incremental router reworks every one of them as well as the repaired nets. Run run9
# repaired run8's route of 1,022 violations: 491 cells resized and 19 buffers by the electrical repair, 492 resized for
# setup, 15 hold buffers, 2,764 nets routed again. The router's rounds took its violations to 632 (sign-off: 589
# against 970), but the nets that it routed again in the crowded bands came out up to four times longer than before
# (input49's from the north edge, resized from buf_4 to buf_6, drove 1,075 fF), and a clkbuf_1 that the electrical
# repair had sized for a short net drove 0.21 pF with 2.9 ns of delay once routed round: sign-off setup fell from
# -3.243 to -6.731 ns, and the slew pins at ss went from 906 to 604 with the worst at 8.4 ns against 1.4. So a dirty
# route passes through unchanged (0) until routing converges.
set repair_with_violations 0
set violations [string trim [read [set handle [open $out/box_violations.txt]]]]
close $handle
if {![string is integer -strict $violations]} {
  error "repair: $out/box_violations.txt holds no count"
}
# Name the router report of the stage's output and its count, for the clean stage
# Passed through, the output is the route-box stage's, whose report is its further call's if that lowered the count.
proc write_report_name {report count} {
  global out
  set handle [open $out/repaired_report.txt w]
  puts $handle [file tail $report]
  close $handle
  set handle [open $out/repaired_violations.txt w]
  puts $handle $count
  close $handle
}
proc box_report {count} {
  global out
  set name [string trim [read [set handle [open $out/report.txt]]]]
  close $handle
  if {[file exists $out/more_1_violations.txt] && [file exists $out/more_1_report.txt]} {
    set more [string trim [read [set handle [open $out/more_1_violations.txt]]]]
    close $handle
    set detail [string trim [read [set handle [open $out/violations.txt]]]]
    close $handle
    if {$more == $count && $count < $detail} {
      set name [string trim [read [set handle [open $out/more_1_report.txt]]]]
      close $handle
    }
  }
  if {[count_violations $out/$name] != $count} {
    error "repair: $out/$name lists [count_violations $out/$name] violations, where the route-box stage kept $count"
  }
  return $out/$name
}
if {$violations > 0 && !$repair_with_violations} {
  puts "repair: the route has $violations router violations, so repair waits for a clean route"
  write_report_name [box_report $violations] $violations
  file copy -force $::env(STAGE_IN) $out/${design}_repaired.odb
  exit
}
if {$violations > 0} {
  puts "repair: the route has $violations router violations; repairing all the same"
}

# Remember every signal net's pins, and every cell's master, before the repair
set before [signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Setup by sizing and pin swaps only: on the routed database of run first-route, rebuffering failed on every
# try (RSZ-0075, 988 times) and the first pass had not ended after 20 minutes.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

# Legalize only the new and resized cells, every other cell locked where it was routed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  }
}
puts "repair: [llength $touched] new or resized cells to legalize"
legalize $touched
check_placement -verbose

# Take the wires off every net whose pins changed or moved, so that the router redoes them
set rerouted [llength [clear_changed $before]]
puts "repair: $rerouted nets to route again"
check_incremental_route [end_incremental_route $out/repair_congestion.rpt] {the routed repair}

# Route the changed nets, and repair antennas again
set count [route_detail_rounds repair_]
write_report_name [string trim [read [set handle [open $out/repair_report.txt]]]] $count
close $handle

# Save, then measure again
global_connect
write_db $out/${design}_repaired.odb
extract_routed repaired $out/${design}_repaired.odb
report_routed repaired
