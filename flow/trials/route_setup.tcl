# Trial, outside the flow: setup repair by sizing on the extracted route, the changed nets routed with every other
# net's wires held
# Not part of make final. It ran once as a stage between route_clean and route_hold, on run run25's route (STAGE_IN
# the clean stage's database, STAGE_OUT build/mcs/route, the flow's environment): repair_timing resized 22 cells,
# whose held route freed 81 more nets with wires over them and left 57 router violations on its 155 nets in its first
# route, against the 9 of the input, so the trial was stopped there and the stage left out of the flow.

# The repair stage works only on a route that was clean before the clean stage, so the route that the clean stage
# leaves is timed here: repair_timing sizes and swaps pins on the paths that miss setup (no new buffers, no
# cloning), each changed cell is legalized off the clock trees' wires, and the nets whose pins changed or moved are
# routed with every other net's wires held (route_held), freeing for up to setup_widen more routes the held nets
# that the route's violations cite. The route is extracted again, and the result is kept only if the total negative
# slack is lower, the worst slack no worse and the router's violations no more than before.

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
set ::env(ECO_THREADS) $thread_count
set ::env(ECO_ROUTE_ITERATIONS) $route_detail_iterations
set setup_widen 2

proc read_count {path} {
  set handle [open $path]
  set count [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $count]} {
    error "setup: $path holds no count"
  }
  return $count
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return [lmap line $lines {expr {$line eq "" ? [continue] : $line}}]
}

proc keep_input {why} {
  global out design
  puts "setup: $why, so the input is kept"
  file copy -force $::env(STAGE_IN) $out/${design}_setup.odb
  file copy -force $out/clean_violations.txt $out/setup_violations.txt
  exit
}

# Setup on the input's route
extract_routed setup_before $::env(STAGE_IN)
report_routed setup_before
set wns_before [sta::worst_slack_cmd max]
set tns_before [sta::total_negative_slack_cmd max]
if {$wns_before >= 0} {
  keep_input "setup is met"
}

# The violations that stand on the input, as the clean stage left them, each as the net names that it cites
set count [read_count $out/clean_violations.txt]
set entries {}
foreach line [read_lines $out/clean_entries.txt] {
  lappend entries $line
}
if {[llength $entries] != $count} {
  error "setup: $out/clean_entries.txt has [llength $entries] violations, where the clean stage counted $count"
}

# Size
set before [signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The resizer estimates the changed nets on the global routes, as in the repair stage: without an incremental global
# route it stopped with a segmentation fault on this call.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning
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
puts "setup: [llength $touched] cells resized or added"
if {![llength $touched]} {
  keep_input "repair_timing changed no cell"
}
legalize_clear_of_wires $touched setup 1

# Route the changed nets with every other net's wires held
set changed [clear_changed $before]
check_incremental_route [end_incremental_route $out/setup_congestion.rpt] {the setup repair}
set routed [route_held $changed $touched setup setup $setup_widen]
set names [dict create]
foreach net $routed {
  dict set names [$net getName] 1
}
set after 0
foreach entry $entries {
  set cited 0
  foreach name $entry {
    if {[dict exists $names $name]} {
      set cited 1
    }
  }
  incr after [expr {!$cited}]
}
lassign [count_report $out/held_setup/drc.rpt $routed] total touching
incr after $total
puts "setup: [llength $routed] nets routed, $after router violations after ($count before)"
if {$after > $count} {
  keep_input "the route left $after router violations, more than the input's $count"
}

# Measure the new route
global_connect
write_db $out/${design}_setup.odb
extract_routed setup_after $out/${design}_setup.odb
report_routed setup_after
set wns_after [sta::worst_slack_cmd max]
set tns_after [sta::total_negative_slack_cmd max]
puts [format "setup: worst slack %.3f ns to %.3f ns, total %.3f ns to %.3f ns" [expr {$wns_before * 1e9}] \
  [expr {$wns_after * 1e9}] [expr {$tns_before * 1e9}] [expr {$tns_after * 1e9}]]
if {$wns_after < $wns_before || $tns_after <= $tns_before} {
  keep_input "the repair did not lower the total negative slack without worsening the worst"
}
set handle [open $out/setup_violations.txt w]
puts $handle $after
close $handle
