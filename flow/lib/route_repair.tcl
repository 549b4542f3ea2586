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
if {$violations > 0 && !$repair_with_violations} {
  puts "repair: the route has $violations router violations, so repair waits for a clean route"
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
route_detail_rounds repair_

# Save, then measure again
global_connect
write_db $out/${design}_repaired.odb
extract_routed repaired $out/${design}_repaired.odb
report_routed repaired
