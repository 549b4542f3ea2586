# The global-route stages' common steps: the estimate's set-up, the routing with its overflow check, and the antenna
# repair on the global routes
# Sourced by the diode stage (route_diodes.tcl) and the global-route stage (route_global.tcl), after util.tcl,
# route_rounds.tcl, reroute.tcl and held_route.tcl.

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

# Open the clock-tree stage's database or the diode stage's, with the routing settings, the propagated clocks, the
# scaled estimate and the router's derates
# Only the router reads the derates, so they are set here rather than ahead of placement, where they would inflate
# the cells.
proc open_global_stage {} {
  global estimate_cap_scale
  set ::clock_tree_built 1
  open_stage $::env(STAGE_IN)
  uplevel #0 {source $::env(ROUTE_SETUP)}
  set_propagated_clock [all_clocks]
  scale_layer_caps $estimate_cap_scale
  block_strap_margins
  derate_routing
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
# The router's own count is the total overflow of its final report (GRT-0096), on the layers; its congestion report
# file can list gcells over capacity on the two-dimensional grid while that total is zero (run run27's global-route
# stage: 3 gcells over by one track, none on any layer), and the detailed router works on the layers.
proc route_and_check {report} {
  global route_congestion_iterations route_overflow_allowed
  pad_cells
  utl::teeStringBegin
  global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $report \
    -allow_congestion -verbose
  set text [utl::teeStringEnd]
  set congested [string match "*GRT-0115*" $text]
  estimate_parasitics -global_routing
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text -> - - overflow]} {
    error "route: the router's final congestion report (GRT-0096) has no total line"
  }
  set gcells [overflow_count $report]
  if {$congested != ($overflow > 0)} {
    error "route: the router [expr {$congested ? {reports} : {does not report}}] congestion (GRT-0115), and its final report totals $overflow overflow"
  }
  if {$gcells && !$overflow} {
    puts "route: $report lists $gcells gcells over capacity on the two-dimensional grid, and no layer overflows"
  }
  if {$overflow && !$route_overflow_allowed} {
    error "route: global routing overflows by $overflow on the layers ($gcells gcells), see $report"
  } elseif {$overflow} {
    puts "route: global routing overflows by $overflow on the layers ($gcells gcells), and detailed routing is allowed to start on it"
  }
}

# Repair antennas on the global routes, with jumpers and diodes, and take the diodes off the clock trees' nets
# Detailed routing repairs antennas only on a clean route, which this block's route has never been, so run run22's
# ended with 1,297 nets over the ratio. The 30% margin leaves room for the detailed wires, which run longer than their
# estimate. A diode on a clock tree's net loads the tree and moves its arrivals (run run25: 80 diodes on 66 nets that
# feed clock pins, and 1,744 clock pins over 150 ps against run24's 1,655), so those are taken off again and their
# nets left to the detailed router's own repair.
proc repair_global_antennas {label} {
  global antenna_diode_cell route_overflow_allowed
  set options {-iterations 5 -ratio_margin 30}
  if {$route_overflow_allowed} {
    lappend options -allow_congestion
  }
  utl::teeStringBegin
  repair_antennas $antenna_diode_cell {*}$options
  set text [utl::teeStringEnd]
  if {[string match "*GRT-0115*" $text]} {
    check_incremental_route 1 repair_antennas
  }
  set counts [regexp -all -inline {GRT-0012\] Found (\d+) antenna violations} $text]
  if {![llength $counts]} {
    error "route: repair_antennas printed no count of antenna violations (GRT-0012)"
  }
  global_route -start_incremental
  set removed 0
  foreach net [clock_nets] {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match "*__diode_*" [[$inst getMaster] getName]]} {
        delete_instance [get_cells [$inst getName]]
        incr removed
      }
    }
  }
  pad_cells
  detailed_placement
  check_incremental_route [end_incremental_route $::env(STAGE_OUT)/congestion_antenna_$label.rpt] \
    "the $label antenna repair"
  check_placement -verbose
  puts "route: $label antenna repair, violations on the global routes by iteration:\
    [join [lmap {line count} $counts {set count}] {, }]; $removed diodes taken off the clock trees' nets"
}
