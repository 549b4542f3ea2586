# Register anchors for global placement

# Spread each unit's registers over its box on free rows and sites, fixed while the placer runs
# The lanes and the select drifted apart across the seek copies (run3), so their registers are set where their
# macro pins and partner units are, and the rest of each unit's logic follows them through its nets.
proc place_anchors {anchors} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set fixed {}
  foreach {pattern box} $anchors {
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend flops $inst
      }
    }
    if {![llength $flops]} {
      error "anchors: no registers match $pattern"
    }

    # Lay the registers out in every second row, evenly along each
    lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
    set first_row [expr {($y1 - [$core yMin] + $row_height - 1) / $row_height}]
    set rows [expr {max(1, (($y2 - [$core yMin]) / $row_height - $first_row) / 2)}]
    set per_row [expr {int(ceil([llength $flops] / double($rows)))}]
    set pitch [expr {($x2 - $x1) / $per_row}]
    set width [[[lindex $flops 0] getMaster] getWidth]
    if {$pitch < $width} {
      error "anchors: [llength $flops] registers of $pattern do not fit in $box"
    }
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
      set row [expr {$first_row + 2 * ($index / $per_row)}]
      set x [expr {$x1 + ($index % $per_row) * $pitch}]
      set x [expr {$x - ($x - [$core xMin]) % $site_width}]
      $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
      $inst setPlacementStatus FIRM
      lappend fixed $inst
      incr index
    }
    puts "anchors: [llength $flops] registers of $pattern in $rows rows of $box"
  }
  return $fixed
}

# Hand the anchored registers back to legalization and repair
proc release_anchors {fixed} {
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}
