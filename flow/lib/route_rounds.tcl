# Detailed routing rounds shared by the routing and repair stages
# Route in detail, then repair antennas and route the diodes in, for some rounds
# Reports go to STAGE_OUT as PREFIXdrc.rpt, and PREFIXantenna_N.rpt and PREFIXdrc_N.rpt for round N.
proc route_detail_rounds {prefix} {
  global route_detail_iterations antenna_rounds
  set out $::env(STAGE_OUT)
  detailed_route -output_drc $out/${prefix}drc.rpt -droute_end_iter $route_detail_iterations -verbose 1
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $out/${prefix}antenna_$round.rpt]
    puts "detail: antenna round $round, $violations nets violate"
    if {!$violations} {
      break
    }
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
    detailed_route -output_drc $out/${prefix}drc_$round.rpt -droute_end_iter $route_detail_iterations -verbose 1
  }
}
