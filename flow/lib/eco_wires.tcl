# Regular wiring of single nets, read from DEF

# Read the regular wiring of some nets from a DEF file
# Returns a dict from net name to operations: {path LAYER}, {point X Y ?EXT?}, {via NAME} and {rect DX1 DY1 DX2 DY2}.
# The wire decoder can not give a patch rectangle's offsets (getRect takes output arguments that Tcl can not pass),
# so wires that cross sessions go through the DEF text.
proc read_def_wiring {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set wiring [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} {
      break
    }
  }
  set statement ""
  while {[gets $handle line] >= 0} {
    if {[string match "END NETS*" $line]} {
      break
    }
    if {$statement eq "" && ![regexp {^\s*- (\S+)} $line match name]} {
      continue
    }
    if {$statement eq "" && ![dict exists $wanted $name]} {
      while {![regexp {;\s*$} $line] && [gets $handle line] >= 0} {}
      continue
    }
    append statement " " $line
    if {[regexp {;\s*$} $line]} {
      dict set wiring $name [parse_wiring $statement]
      set statement ""
    }
  }
  close $handle
  return $wiring
}

# Turn the routing of one NETS statement into operations
proc parse_wiring {statement} {
  set tokens [regexp -all -inline {\S+} $statement]
  set ops {}
  set routing 0
  set x ""
  set y ""
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$token eq "+"} {
      set routing [expr {[lindex $tokens [incr index]] in {ROUTED FIXED COVER NOSHIELD}}]
      if {$routing} {
        lappend ops [list path [lindex $tokens [incr index]]]
      }
      continue
    }
    if {!$routing || $token eq ";"} {
      continue
    }
    switch -- $token {
      NEW {
        lappend ops [list path [lindex $tokens [incr index]]]
      }
      ( {
        set close [lsearch -start $index $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        set index $close
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        lappend ops [list point $x $y {*}[lrange $values 2 end]]
      }
      RECT {
        lappend ops [list rect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]]
        incr index 6
      }
      TAPER {}
      TAPERRULE - STYLE - MASK {
        incr index
      }
      VIRTUAL {
        error "eco: virtual wiring in $statement"
      }
      default {
        lappend ops [list via $token]
      }
    }
  }
  return $ops
}

# Find a via of the kit or of the block by name
proc find_via {name} {
  set via [[[ord::get_db] getTech] findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    error "eco: no via $name"
  }
  return [list block $via]
}

# Write operations into a net as its wire, in place of any it has
proc put_wiring {net ops} {
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        $encoder newPath [$tech findLayer [lindex $op 1]] ROUTED
      }
      point {
        $encoder addPoint {*}[lrange $op 1 end]
      }
      via {
        lassign [find_via [lindex $op 1]] kind via
        if {$kind eq "tech"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        $encoder addRect {*}[lrange $op 1 end]
      }
    }
  }
  $encoder end
}

# Give the patch rectangles of some wiring as boxes {layer x1 y1 x2 y2}
proc wiring_rects {ops} {
  set tech [[ord::get_db] getTech]
  set rects {}
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        set layer [$tech findLayer [lindex $op 1]]
      }
      point {
        lassign $op kind x y
      }
      via {
        set via [lindex [find_via [lindex $op 1]] 1]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      rect {
        lassign $op kind x1 y1 x2 y2
        lappend rects [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $rects
}

# Index boxes, each a list that starts x1 y1 x2 y2 in database units, in bins of 10 um
proc bin_boxes {boxes} {
  set bins [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 / 10000}]} {$x <= $x2 / 10000} {incr x} {
      for {set y [expr {$y1 / 10000}]} {$y <= $y2 / 10000} {incr y} {
        dict lappend bins $x,$y $box
      }
    }
  }
  return $bins
}

# Give the first indexed box that overlaps a box, or an empty list; a box of one point meets the boxes that hold it
proc bins_meet {bins x1 y1 x2 y2} {
  for {set x [expr {$x1 / 10000}]} {$x <= $x2 / 10000} {incr x} {
    for {set y [expr {$y1 / 10000}]} {$y <= $y2 / 10000} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach box [dict get $bins $x,$y] {
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {$x1 < $box_x2 && $x2 > $box_x1 && $y1 < $box_y2 && $y2 > $box_y1} {
          return $box
        }
      }
    }
  }
  return {}
}

# Give the shapes of a regular wire: {layer x1 y1 x2 y2} for a segment, {via x y} for a via, and "patch" for a patch
# rectangle, or "free" when a segment on li1 or met1, or a via from li1, meets a box of the command prefix meets
# Segments come from the database's own geometry (dbWire getShape at each point's id), so that default and explicit
# extensions come out exactly as the router would read them.
proc wire_shapes {wire {meets {}}} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set started 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set started 0
      } \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        if {$started} {
          set shape [$wire getShape [$decoder getJunctionId]]
          set layer [$shape getTechLayer]
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {[llength $meets] && [$layer getName] in {li1 met1} && [llength [{*}$meets {*}$box]]} {
            return free
          }
          lappend shapes [list $layer {*}$box]
        }
        set started 1
      } \
      $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
        lassign [$decoder getPoint] x y
        set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[llength $meets] && [[$via getBottomLayer] getName] eq "li1" && [llength [{*}$meets $x $y $x $y]]} {
          return free
        }
        lappend shapes [list $via $x $y]
      } \
      $::odb::dbWireDecoder_RECT {
        lappend shapes patch
      }
  }
  return $shapes
}
