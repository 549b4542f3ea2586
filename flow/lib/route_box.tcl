# Repair of the boxes where detailed routing stopped with violations
# The router's last rounds work box by box, so violations that gather in one place leave one thread busy for
# 16 to 30 minutes a round (run run4: 597 of 639 violations in one box at the mouth of the EM0/EM1 pair channel).
# This stage spreads the cells in each such box, takes the wires off the nets whose pins moved and off every net that a
# violation there cites, and routes them again, with every other net's wires kept.

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the violations of a router report: each one's box in um and the nets that it cites
proc read_violations {report} {
  set violations {}
  set nets {}
  set type ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      if {$type ne ""} {
        error "box: a violation in $report has no box"
      }
      set type [string trim [lindex [split $line :] 1]]
      set nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line match x1 y1 x2 y2]} {
      if {$type eq ""} {
        error "box: a box in $report follows no violation type"
      }
      lappend violations [list $type $x1 $y1 $x2 $y2 $nets]
      set type ""
    }
  }
  close $handle
  if {$type ne ""} {
    error "box: the last violation in $report has no box"
  }
  return $violations
}

# Gather violations into tiles, keep tiles that hold at least min_count, and merge touching tiles into boxes
# Each box, in um, is widened by margin on every side.
proc violation_boxes {violations tile min_count margin} {
  set counts [dict create]
  foreach violation $violations {
    lassign $violation type x1 y1 x2 y2
    set key [list [expr {int(floor(($x1 + $x2) / 2.0 / $tile))}] [expr {int(floor(($y1 + $y2) / 2.0 / $tile))}]]
    dict incr counts $key
  }
  set dense [dict create]
  dict for {key count} $counts {
    if {$count >= $min_count} {
      dict set dense $key $count
    }
  }
  set boxes {}
  set seen [dict create]
  foreach key [dict keys $dense] {
    if {[dict exists $seen $key]} {
      continue
    }
    set queue [list $key]
    dict set seen $key 1
    lassign $key x_low y_low
    set x_high $x_low
    set y_high $y_low
    set count 0
    while {[llength $queue]} {
      set queue [lassign $queue current]
      lassign $current x y
      incr count [dict get $dense $current]
      set x_low [expr {min($x_low, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set x_high [expr {max($x_high, $x)}]
      set y_high [expr {max($y_high, $y)}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set next [list [expr {$x + $dx}] [expr {$y + $dy}]]
          if {[dict exists $dense $next] && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
    }
    lappend boxes [list [expr {$x_low * $tile - $margin}] [expr {$y_low * $tile - $margin}] \
      [expr {($x_high + 1) * $tile + $margin}] [expr {($y_high + 1) * $tile + $margin}] $count]
  }
  return $boxes
}

# Read the stage's violation count
proc read_count {path} {
  set handle [open $path]
  set count [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $count]} {
    error "box: $path holds no count"
  }
  return $count
}

set violations_in [read_count $out/violations.txt]
if {$violations_in == 0} {
  puts "box: the route is clean, so no box is repaired"
  file copy -force $out/violations.txt $out/box_violations.txt
  write_db $out/${design}_box.odb
  exit
}

# With box repair off, go on routing the routed database in a further call
# The router's own rounds end at route_detail_iterations. In run run20 they fell from 2,637 to 1,705, 687 and 192 in
# the last four, spread over the die (57 at the EM0/EM1 mouth). A further call on the routed wires took them to 90,
# and a second call from there to 178 (run run21), so one call is made, and the stage keeps the best database that it
# has seen: the input, or a call's result that lowered the count. No diodes go in ahead of the call, since diodes
# put on the routed wires can leave a neighbour's pin without an access point (DRT-1231), which stops the router.
set route_more_calls 1
if {!$box_repair} {
  set best $violations_in
  file copy -force $out/violations.txt $out/box_violations.txt
  write_db $out/${design}_box.odb
  for {set call 1} {$call <= $route_more_calls} {incr call} {
    set count [route_detail_rounds more_${call}_]
    puts "box: further routing, call $call: $best router violations before, $count after"
    if {$count >= $best} {
      puts "box: call $call did not lower the count, so the database with $best violations is kept"
      break
    }
    set best $count
    file copy -force $out/more_${call}_violations.txt $out/box_violations.txt
    global_connect
    write_db $out/${design}_box.odb
    if {$count == 0} {
      break
    }
  }
  exit
}

# Find the boxes
set handle [open $out/report.txt]
set report $out/[string trim [read $handle]]
close $handle
set violations [read_violations $report]
if {[llength $violations] != $violations_in} {
  error "box: $report lists [llength $violations] violations where the stage counted $violations_in"
}
set boxes [violation_boxes $violations $box_tile $box_min_count $box_margin]
set boxed 0
foreach box $boxes {
  lassign $box x1 y1 x2 y2 count
  incr boxed $count
  puts [format "box: %d violations in x %.0f to %.0f um, y %.0f to %.0f um" $count $x1 $x2 $y1 $y2]
}
puts "box: [llength $boxes] boxes hold $boxed of $violations_in violations"

# Spread the standard cells whose centre lies in a box, the clock tree's cells left in place
set before [signatures]
global_route -start_incremental
set spread [cells_in_boxes $boxes]
puts "box: [llength $spread] cells spread with $box_pad sites on each side"
legalize $spread $box_pad

# Take the wires off the moved cells' nets and the nets that boxed violations cite
set cleared [dict create]
foreach net [clear_changed $before] {
  dict set cleared [$net getName] 1
}
set moved [dict size $cleared]
foreach violation $violations {
  lassign $violation type x1 y1 x2 y2 names
  if {![in_boxes [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $boxes]} {
    continue
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $cleared $name]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set cleared $name 1
  }
}
set cited [expr {[dict size $cleared] - $moved}]

# Take the wires off every net whose pins span a box, since its wires may run over the cells that moved there
# In run run5 the first box repair cleared only the nets with moved pins and the cited ones (2,881 nets): its first
# round found 71,559 violations against 845 before, and its seventh still 19,137, so it was stopped. Wires held over
# cells that moved under them would explain that; the round's report was not read.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $cleared [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set span [$net getTermBBox]
  set x1 [expr {[$span xMin] / double($dbu)}]
  set y1 [expr {[$span yMin] / double($dbu)}]
  set x2 [expr {[$span xMax] / double($dbu)}]
  set y2 [expr {[$span yMax] / double($dbu)}]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
      odb::dbWire_destroy [$net getWire]
      dict set cleared [$net getName] 1
      break
    }
  }
}
puts "box: wires taken off [dict size $cleared] nets, $moved with moved pins, $cited cited and the rest spanning a box"
check_incremental_route [end_incremental_route $out/box_congestion.rpt] {the box repair}

# Route them again
set route_detail_iterations $box_route_iterations
set count [route_detail_rounds box_]
puts "box: $violations_in router violations before, $count after"

# Save, or keep the input where the box repair did not lower the count
if {$count < $violations_in} {
  global_connect
  write_db $out/${design}_box.odb
} else {
  puts "box: the repair leaves no fewer violations, so the routed database passes unchanged"
  file copy -force $::env(STAGE_IN) $out/${design}_box.odb
  file copy -force $out/violations.txt $out/box_violations.txt
  file copy -force $out/report.txt $out/box_report.txt
}
