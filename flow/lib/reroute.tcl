# Incremental reroute helpers

# Give each net a signature of its pins, their places and their cells
proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

proc signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set result [$net getName] [net_signature $net]
    }
  }
  return $result
}

# Take the wires off every net whose pins changed or moved, and return those nets
proc clear_changed {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend changed $net
    }
  }
  return $changed
}

# Tell whether a point in um lies in one of some boxes, each a list of x1 y1 x2 y2 in um
proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Standard cells whose centre lies in one of some boxes, the clock tree's cells left out
proc cells_in_boxes {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [regexp {clkbuf|clkdly|dlclkp} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[in_boxes [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $boxes]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Legalize some cells with every other cell locked
# Every other cell keeps its place, and the given cells are left PLACED. A padding in sites, if given, widens the
# given cells beyond the detail padding for this legalization.
proc legalize {cells {pad 0}} {
  set block [ord::get_db_block]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  pad_cells
  if {$pad > 0} {
    foreach inst $cells {
      dpl::set_padding_inst $inst $pad $pad
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
