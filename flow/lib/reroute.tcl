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
