# Trial, outside the flow: the global-route stage with its antenna repair ahead of the electrical repair, the
# diodes taken off the clock trees' nets, and the rst_n path sized for the bypass bound
# Not part of make final. It ran as the route_global stage (flow/lib/route_global.tcl's place, with
# flow/lib/held_route.tcl and flow/lib/eco_wires.tcl and flow/lib/port_path.tcl among its inputs) on run
# run25's clock-tree database, on 7 CPUs (runs/run26.rst, "Global-route trial"). The first antenna repair's ten
# iterations went from 3,246 violations to 39 with 3,004, 1,067, 586 and 363 diodes in its passes, and 100 diodes were
# taken off the clock trees' nets; the next resizer command, repair_design, then stopped with EST-0104 (inconsistent
# parasitics state). It did so with the diodes destroyed by odb::dbInst_destroy, by delete_instance, and with the
# block routed again from scratch after the repair (this form), so the stage was left as it was.
#

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/useful_skew.tcl
source $::env(FLOW_DIR)/lib/held_route.tcl
source $::env(FLOW_DIR)/lib/port_path.tcl
set out $::env(STAGE_OUT)

# Scale the kit's layer capacitances for the global-route estimate
# The kit's values come from its own correlation; this design's routed wires carry more capacitance a micron (see
# estimate_cap_scale in the routing settings), so the estimate takes each layer's value from the kit's file times the
# factor. Via and layer resistances stay the kit's.
proc scale_layer_caps {factor} {
  global platform_dir
  set file [open $platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set scaled 0
  foreach {line layer cap res} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)\s*$} $text] {
    set_layer_rc -layer $layer -capacitance [expr {$cap * $factor}] -resistance $res
    incr scaled
  }
  if {$scaled < 5} {
    error "scale_layer_caps: found $scaled layer values in $platform_dir/setRC.tcl"
  }
  puts [format "scale_layer_caps: %d layers at %.3f times the kit's capacitance" $scaled $factor]
}

# Read the constraints against the built tree
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]
scale_layer_caps $estimate_cap_scale

block_strap_margins

# Derate the routing layers
# Only the router reads these, so they are set here rather than ahead of placement, where they would inflate the cells.
derate_routing

# Spread the cells where detailed routing left its violations, before any wire is laid
# The cells keep their order and move a few sites, so that pin access has room; the boxes come from the routing settings.
if {[llength $route_spread_boxes]} {
  set spread [cells_in_boxes $route_spread_boxes]
  puts "route: [llength $spread] cells in [llength $route_spread_boxes] boxes spread with $route_spread_pad sites on each side"
  legalize $spread $route_spread_pad
}

# Route, and stop ahead of repair and detailed routing while any overflow remains
proc overflow_count {report} {
  if {![file exists $report] || [file size $report] == 0} {
    return 0
  }
  set count [count_violations $report]
  if {!$count} {
    error "route: $report is not empty but lists no congested gcell"
  }
  return $count
}
proc route_and_check {report} {
  global route_congestion_iterations route_overflow_allowed
  pad_cells
  utl::teeStringBegin
  global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $report -allow_congestion -verbose
  set congested [string match "*GRT-0115*" [utl::teeStringEnd]]
  estimate_parasitics -global_routing
  set overflow [overflow_count $report]
  if {$congested != ($overflow > 0)} {
    error "route: the router [expr {$congested ? {reports} : {does not report}}] congestion (GRT-0115), and $report lists $overflow congested gcells"
  }
  if {$overflow && !$route_overflow_allowed} {
    error "route: global routing overflows in $overflow gcells, see $report"
  } elseif {$overflow} {
    puts "route: global routing overflows in $overflow gcells, and detailed routing is allowed to start on it"
  }
}
route_and_check $out/congestion.rpt

# Repair antennas on the global routes, with jumpers and diodes, and take the diodes off the clock trees' nets
# Detailed routing repairs antennas only on a clean route, which this block's route has never been, so run run22's
# ended with 1,297 nets over the ratio. The 30% margin leaves room for the detailed wires, which run longer than
# their estimate. On run4's overflow this repair ran for over 25 minutes without finishing; run22's global route has
# none. Run25 repaired only after the electrical repair, and its 4,334 diodes then put 510 pins over the slew limit
# at sign-off (58 in run24), up to eleven diodes on one net; 80 of them stood on the clock trees' nets, which the tree
# stage had sized, and the clock pins over 150 ps at tt rose from 1,655 to 1,744. So the repair runs first, on the
# routes as the router made them, then again once the electrical and timing repairs have changed nets, each time
# with the diodes taken off the clock trees' nets (their jumpers stay).
set antenna_options {-iterations 5 -ratio_margin 30}
if {$route_overflow_allowed} {
  lappend antenna_options -allow_congestion
}
proc repair_global_antennas {label} {
  global antenna_diode_cell antenna_options
  utl::teeStringBegin
  repair_antennas $antenna_diode_cell {*}$antenna_options
  set antenna_text [utl::teeStringEnd]
  if {[string match "*GRT-0115*" $antenna_text]} {
    check_incremental_route 1 repair_antennas
  }
  set antenna_counts [regexp -all -inline {GRT-0012\] Found (\d+) antenna violations} $antenna_text]
  if {![llength $antenna_counts]} {
    error "route: repair_antennas printed no count of antenna violations (GRT-0012)"
  }
  # The repair places its diodes without the cells' padding, so they are legalized with it
  global_route -start_incremental
  set removed 0
  foreach net [clock_nets] {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match "*__diode_*" [[$inst getMaster] getName]]} {
        # Through the timer's network edit, so that the parasitics estimate forgets the pin (odb::dbInst_destroy
        # left it with EST-0104, inconsistent parasitics state, at the next repair)
        delete_instance [get_cells [$inst getName]]
        incr removed
      }
    }
  }
  pad_cells
  detailed_placement
  check_incremental_route [end_incremental_route $::env(STAGE_OUT)/congestion_antenna_$label.rpt] "the $label antenna repair"
  check_placement -verbose
  puts "route: $label antenna repair, violations on the global routes by iteration: [join [lmap {line count} $antenna_counts {set count}] {, }]; $removed diodes taken off the clock trees' nets"
}
# The first repair places the diodes, and the block is then routed again with them as cells: after repair_antennas
# the resizer stopped with EST-0104 (inconsistent parasitics state) in this session, whatever way the clock nets'
# diodes were taken off, so its jumpers give way to a new route and the second repair, after the electrical and
# timing repairs, puts in jumpers and the diodes that are still wanted.
repair_global_antennas first
route_and_check $out/congestion_diodes.rpt

# Repair on the routed estimate, and route the changed nets again
# The resizer rebuilds a net from its global route, so rebuffering has to run here, in the session that holds the
# routes. A diagnostic run with some overflow left repairs too: in run run4, which skipped it at 112 overflow, the
# routed block missed setup by 6.1 ns (-3.9 ns on this estimate) with 2,434 pins over the slew limit, and the
# repair after detailed routing waits for a clean route.
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/global_before.rpt
puts "route: before repair, wns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
pad_cells
detailed_placement
check_incremental_route [end_incremental_route $out/congestion_design.rpt] repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50
# Useful skew on what setup repair leaves, its delay cells routed with the repairs below
# Each pass reads the slacks that the last one left, since a register's output slack grows once the registers that it
# feeds take their delay; the passes stop when one adds no cell.
if {[llength $useful_skew_patterns]} {
  for {set pass 1} {$pass <= $useful_skew_passes} {incr pass} {
    if {![useful_skew $useful_skew_patterns $useful_skew_cell $useful_skew_margin $useful_skew_most]} {
      break
    }
    estimate_parasitics -global_routing
  }
}
# Setup repair rebuffers without holding the slew limit: in run run5, 161 pins stood over it afterwards, the worst
# the rebuffer cells' own inputs (2.70 ns at rebuffer13789/A), so the electrical repair runs again.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
size_port_path rst_n
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 5
global_route -start_incremental
pad_cells
detailed_placement
check_incremental_route [end_incremental_route $out/congestion_timing.rpt] repair_timing
estimate_parasitics -global_routing

# Antennas on the routes as the repairs left them, with jumpers and what diodes are still wanted
repair_global_antennas second
estimate_parasitics -global_routing

write_guides $out/$design.guide

# Save
global_connect
write_db $out/${design}_global.odb

# Report timing on the routed estimate
set report $out/global.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "route: wns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
puts "route: hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
report_design_area
