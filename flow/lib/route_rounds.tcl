# Detailed routing rounds shared by the routing and repair stages

# Count the violations in a router report
proc count_violations {report} {
  if {![file exists $report]} {
    error "route: $report is missing"
  }
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Route in detail, then repair antennas and route the diodes in, for some rounds
# Reports go to STAGE_OUT as PREFIXdrc.rpt, and PREFIXantenna_N.rpt and PREFIXdrc_N.rpt for round N; the router
# also writes its report every second round while it works. PREFIXviolations.txt keeps the count of the last report,
# which lists at most 10,000 of each kind, so it tells a clean route from a dirty one but may fall short of the log's,
# and PREFIXreport.txt names that report.
proc route_detail_rounds {prefix} {
  global route_detail_iterations antenna_rounds antenna_diode_cell
  set out $::env(STAGE_OUT)
  set report $out/${prefix}drc.rpt
  detailed_route -output_drc $report -drc_report_iter_step 2 -droute_end_iter $route_detail_iterations -verbose 1
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set left [count_violations $report]
    if {$left} {
      set violations [check_antennas -report_file $out/${prefix}antenna.rpt]
      puts "detail: $left router violations remain, so antenna repair waits for a clean route; $violations nets violate"
      break
    }
    set violations [check_antennas -report_file $out/${prefix}antenna_$round.rpt]
    puts "detail: antenna round $round, $violations nets violate"
    if {!$violations} {
      break
    }
    repair_antennas $antenna_diode_cell -iterations 5 -ratio_margin 30
    check_placement -verbose
    set report $out/${prefix}drc_$round.rpt
    detailed_route -output_drc $report -drc_report_iter_step 2 -droute_end_iter $route_detail_iterations -verbose 1
  }
  set count [count_violations $report]
  set handle [open $out/${prefix}violations.txt w]
  puts $handle $count
  close $handle
  set handle [open $out/${prefix}report.txt w]
  puts $handle [file tail $report]
  close $handle
  puts "detail: $report lists $count router violations"
  return $count
}

# End an incremental global route, and tell whether it finished with congestion
# A diagnostic run that lets overflow stand (ROUTE_ALLOW_OVERFLOW=1) lets the incremental route keep it too: without
# -allow_congestion the router stops with GRT-0232 on the first overflow that the repair leaves (run run5, 31 gcells).
# The incremental router writes no congestion report and prints no overflow table, only GRT-0115 when it ends with
# congestion, so that warning is the only reading: in run run5 an empty report was counted as no overflow.
proc end_incremental_route {report} {
  global route_overflow_allowed
  utl::teeStringBegin
  if {$route_overflow_allowed} {
    global_route -end_incremental -allow_congestion -congestion_report_file $report
  } else {
    global_route -end_incremental -congestion_report_file $report
  }
  set text [utl::teeStringEnd]
  return [string match "*GRT-0115*" $text]
}

# Stop on an incremental route that ends with congestion, unless a diagnostic run allows it
proc check_incremental_route {congested step} {
  global route_overflow_allowed
  if {!$congested} {
    puts "route: the incremental route after $step ends without congestion"
  } elseif {$route_overflow_allowed} {
    puts "route: the incremental route after $step ends with congestion (GRT-0115), which the incremental router does not count"
  } else {
    error "route: the incremental route after $step ends with congestion (GRT-0115)"
  }
}

# Keep met5 signal wires out of the west and east margins, where the SoC's straps join the block's
# The router took met5 tracks there in run run6 (net10615, net13676, net13812, _13317_ and a queue clock net, from
# x 5.98 um), and one jog crossed the VDD strap row at y 566.72 um short of the strap's end, where the SoC's strap
# would run into it; the abstract refuses that.
proc block_strap_margins {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer met5]
  set west ""
  set east ""
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
          set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
        }
      }
    }
  }
  if {$west eq ""} {
    error "route: no met5 strap found"
  }
  set die [$block getDieArea]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $west [$die yMax]
  odb::dbObstruction_create $block $layer $east [$die yMin] [$die xMax] [$die yMax]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "route: met5 blocked west of x %.2f um and east of x %.2f um" [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
}

# Derate the routing layers for the global router
proc derate_routing {} {
  global route_layer_adjustments
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
