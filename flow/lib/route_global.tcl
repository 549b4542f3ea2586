# Global routing, timing repair on the routed estimate, and antenna repair

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/useful_skew.tcl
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

# Route
pad_cells
utl::teeStringBegin
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/congestion.rpt \
  -allow_congestion -verbose
set congested [string match "*GRT-0115*" [utl::teeStringEnd]]
estimate_parasitics -global_routing

# Stop ahead of repair and detailed routing while any overflow remains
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
set overflow [overflow_count $out/congestion.rpt]
if {$congested != ($overflow > 0)} {
  error "route: the router [expr {$congested ? {reports} : {does not report}}] congestion (GRT-0115), and $out/congestion.rpt lists $overflow congested gcells"
}
if {$overflow && !$route_overflow_allowed} {
  error "route: global routing overflows in $overflow gcells, see $out/congestion.rpt"
} elseif {$overflow} {
  puts "route: global routing overflows in $overflow gcells, and detailed routing is allowed to start on it"
}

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
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 5
global_route -start_incremental
pad_cells
detailed_placement
check_incremental_route [end_incremental_route $out/congestion_timing.rpt] repair_timing
estimate_parasitics -global_routing

# Repair antennas on the global routes, with jumpers and diodes
# Detailed routing repairs antennas only on a clean route, which this block's route has never been, so run run22's
# ended with 1,297 nets over the ratio. The 30% margin leaves room for the detailed wires, which run longer than
# their estimate. On run4's overflow this repair ran for over 25 minutes without finishing; run22's global route has
# none.
set antenna_options {-iterations 5 -ratio_margin 30}
if {$route_overflow_allowed} {
  lappend antenna_options -allow_congestion
}
utl::teeStringBegin
repair_antennas $antenna_diode_cell {*}$antenna_options
set antenna_text [utl::teeStringEnd]
if {[string match "*GRT-0115*" $antenna_text]} {
  check_incremental_route 1 repair_antennas
}
check_placement -verbose
set antenna_counts [regexp -all -inline {GRT-0012\] Found (\d+) antenna violations} $antenna_text]
if {![llength $antenna_counts]} {
  error "route: repair_antennas printed no count of antenna violations (GRT-0012)"
}
puts "route: antenna violations on the global routes by repair iteration: [join [lmap {line count} $antenna_counts {set count}] {, }]"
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
