# Trial, outside the flow: repair on the routed database with fewer than 21 router violations, the changed nets
# routed with every other net's wires held
# Not part of make final. It ran once in place of flow/lib/route_repair.tcl as the route_repair stage on run run25's
# route-box output (9 router violations), with that stage's environment and flow/lib/held_route.tcl and
# flow/lib/eco_wires.tcl among its inputs, as run run26 (runs/run26.rst). The stage took 80 diodes off the clock trees'
# nets; with the cells and nets in the spread boxes marked dont_touch, repair_design resized 102 cells and put in 11
# buffers (it counted 213 slew pins on its own estimate, where the extraction read 499), repair_timing resized 18,
# and size_port_path took the rst_n bound from -0.459 to -0.446 ns on the extraction by buf_6 and mux2_2. The held
# routes of the changed nets left 353, 259 and 250 router violations on 813, 1,059 and 1,239 nets, so 259 stood
# against the input's 9, and the new extraction read setup -0.540 ns (u_select.transfer_q into u_copy0's macro pins,
# a rerouted net), the rst_n bound -0.458 ns, register paths into offer_index[0] -0.150 ns (-0.448 ns before), hold
# -0.189 ns and 510 slew pins (499 before): the diode-laden nets stayed over. The run was stopped in the clean stage
# and the stage left out of the flow. A first form of this trial, which routed the 694 changed nets with the full
# router's incremental rounds and held nothing from the repair, stood at 20,650 router violations after its first
# round and 2,819 after its ninth, 1,329 of them in the 100 um tile at x 700, y 500 um, and was stopped there.
#

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/routed.tcl
source $::env(FLOW_DIR)/lib/held_route.tcl
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

extract_routed routed $::env(STAGE_IN)
report_routed routed

# Repair a route with at most a few router violations
# On a route with violations the incremental router reworks every one of them as well as the repaired nets. Run run9
# repaired run8's route of 1,022 violations: 491 cells resized and 19 buffers by the electrical repair, 492 resized for
# setup, 15 hold buffers, 2,764 nets routed again. The router's rounds took its violations to 632 (sign-off: 589
# against 970), but the nets that it routed again in the crowded bands came out up to four times longer than before
# (input49's from the north edge, resized from buf_4 to buf_6, drove 1,075 fF), and a clkbuf_1 that the electrical
# repair had sized for a short net drove 0.21 pF with 2.9 ns of delay once routed round: sign-off setup fell from
# -3.243 to -6.731 ns, and the slew pins at ss went from 906 to 604 with the worst at 8.4 ns against 1.4. So a route
# with more violations than this limit passes through unchanged. Run25's route came to this stage with 9, in two
# places, and passed through with 499 slew pins at ss (most on nets that the global route stage's antenna repair had
# given up to eleven diodes after its electrical repair) and register paths at -0.448 ns on this extraction.
set repair_violation_limit 20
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
if {$violations > $repair_violation_limit} {
  puts "repair: the route has $violations router violations, more than $repair_violation_limit, so repair waits"
  write_report_name [box_report $violations] $violations
  file copy -force $::env(STAGE_IN) $out/${design}_repaired.odb
  exit
}
if {$violations > 0} {
  puts "repair: the route has $violations router violations; repairing all the same"
}

# Take the diodes off the clock trees' nets
# The global route stage's antenna repair puts its diodes on after that stage's electrical repair, and on run25's
# route 43 of them stood on 31 nets of the clock trees, where they add load and wire to nets whose slew and arrival
# the tree builder set; 20 of those nets feed clock pins that sign-off read over 150 ps at tt. Their nets are routed
# again below without them.
proc remove_clock_diodes {} {
  set removed 0
  foreach net [clock_nets] {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match "*__diode_*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  return $removed
}

# Size the cells of the worst path from an input port for its slack (flow/lib/port_path.tcl, whose procedures this
# trial carried as its own copy when it ran, printing "repair:" where they now print "port_path:")
source $::env(FLOW_DIR)/lib/port_path.tcl

# Remember every signal net's pins, and every cell's master, before the repair
set before [signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
global_route -start_incremental
set diodes [remove_clock_diodes]
puts "repair: $diodes diodes taken off the clock trees' nets"

# Keep the repair out of the boxes where routing is tightest
# In a first try of this repair on run25's route (the full router's incremental rounds), the 694 changed nets came
# back with 20,650 violations after the first round and 2,819 after the ninth, 1,329 of them in the 100 um tile at
# x 700, y 500 um (the south end of the EM0/EM1 mouth) and most of the rest in the other spread boxes, and the rounds
# had fallen to one thread; so the cells in those boxes keep their size, and the changed nets are routed with every
# other net held.
# Their nets are held too, so that no buffer goes in there; what this stage marks it unmarks after the repair.
set marked {}
foreach inst [cells_in_boxes $route_spread_boxes] {
  foreach object [concat [list $inst] [lmap term [$inst getITerms] {expr {[$term getNet] eq "NULL" ? [continue] : [$term getNet]}}]] {
    if {![$object isDoNotTouch] && ($object eq $inst || ![$object isSpecial])} {
      $object setDoNotTouch 1
      lappend marked $object
    }
  }
}
puts "repair: [llength $marked] cells and nets in and on the spread boxes held from the repair"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Setup by sizing and pin swaps only: on the routed database of run first-route, rebuffering failed on every
# try (RSZ-0075, 988 times) and the first pass had not ended after 20 minutes.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning
# Hold is left to the hold stage, whose delay cells go where they free the fewest held wires: here the resizer's
# 44 hold buffers (run25's route, first try) would have added as many nets to route.
foreach object $marked {
  $object setDoNotTouch 0
}
size_port_path rst_n

# Legalize only the new and resized cells where they free the fewest held wires, every other cell locked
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
legalize_clear_of_wires $touched repair
check_incremental_route [end_incremental_route $out/repair_congestion.rpt] {the routed repair}

# Route the changed nets with every other net's wires held, freeing the held nets that the new route's violations
# cite for up to repair_widen more routes (as the hold stage does); no diodes go on the routed wires, since diodes
# put on a routed database ahead of its routing call stopped the router with DRT-1231 in run25's route-box stage
set ::env(ECO_THREADS) $thread_count
set ::env(ECO_ROUTE_ITERATIONS) $route_detail_iterations
set repair_widen 2
set changed [clear_changed $before]
puts "repair: [llength $changed] nets to route again"
set routed [route_held $changed $touched repair repair $repair_widen]

# Write the violations that stand as one report: the input's that cite none of the routed nets, and the held route's
proc report_blocks {report} {
  set blocks {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      lappend blocks $line
    } elseif {[llength $blocks]} {
      lset blocks end "[lindex $blocks end]\n$line"
    }
  }
  close $handle
  return $blocks
}
set names [dict create]
foreach net $routed {
  dict set names [$net getName] 1
}
set kept {}
foreach block_text [report_blocks [box_report $violations]] {
  set cited 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $block_text] {
    if {[dict exists $names $name]} {
      set cited 1
    }
  }
  if {!$cited} {
    lappend kept $block_text
  }
}
set blocks [concat $kept [report_blocks $out/held_repair/drc.rpt]]
set handle [open $out/repair_drc.rpt w]
foreach block_text $blocks {
  puts $handle $block_text
}
close $handle
set count [count_violations $out/repair_drc.rpt]
if {$count != [llength $blocks]} {
  error "repair: $out/repair_drc.rpt lists $count violations, where [llength $blocks] were written"
}
puts "repair: [llength $routed] nets routed, $count router violations stand ([llength $kept] of the input's $violations)"
write_report_name $out/repair_drc.rpt $count

# Save, then measure again
global_connect
write_db $out/${design}_repaired.odb
extract_routed repaired $out/${design}_repaired.odb
report_routed repaired
