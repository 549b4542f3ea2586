# Held-net routing on a routed database
# The caller sets out, and ECO_THREADS and ECO_ROUTE_ITERATIONS in the environment of the scratch session
# (eco_route.tcl).

source $::env(FLOW_DIR)/lib/eco_wires.tcl

# The clock trees' nets: each net of clock type or with a clock pin among its loads, and each net that feeds one of
# those through a buffer, an inverter or a clock gate's clock pin
proc clock_nets {} {
  set found [dict create]
  set queue {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach term [$net getITerms] {
      if {!$clock && [$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      dict set found $net 1
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlybuf\w*|dlygate\w*)_\d+$} $master]} {
      set input [[$driver getInst] findITerm A]
    } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
      set input [[$driver getInst] findITerm CLK]
    } else {
      continue
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL" && ![dict exists $found [$input getNet]]} {
      dict set found [$input getNet] 1
      lappend queue [$input getNet]
    }
  }
  return [dict keys $found]
}

# Give the held nets' li1 and met1 wires and li1 vias as boxes {x1 y1 x2 y2 net clock}, clock 1 on a clock tree's net
proc low_wire_boxes {} {
  set clocks [dict create]
  foreach net [clock_nets] {
    dict set clocks $net 1
  }
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set clock [dict exists $clocks $net]
    foreach shape [wire_shapes [$net getWire]] {
      if {[llength $shape] == 5 && [[lindex $shape 0] getName] in {li1 met1}} {
        lappend boxes [list {*}[lrange $shape 1 4] [$net getName] $clock]
      } elseif {[llength $shape] == 3 && [[[lindex $shape 0] getBottomLayer] getName] eq "li1"} {
        lassign $shape via x y
        lappend boxes [list $x $y $x $y [$net getName] $clock]
      }
    }
  }
  return $boxes
}

# Give the held nets whose li1 or met1 wires meet a cell, as a dict from name to clock
proc nets_on_cell {bins inst} {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set nets [dict create]
  for {set x [expr {$x1 / 10000}]} {$x <= $x2 / 10000} {incr x} {
    for {set y [expr {$y1 / 10000}]} {$y <= $y2 / 10000} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach wire [dict get $bins $x,$y] {
        lassign $wire wire_x1 wire_y1 wire_x2 wire_y2 name clock
        if {$x1 < $wire_x2 && $x2 > $wire_x1 && $y1 < $wire_y2 && $y2 > $wire_y1} {
          dict set nets $name $clock
        }
      }
    }
  }
  return $nets
}

# Legalize new cells where they free the fewest held wires, and none of a clock tree
# The held route routes again every net whose li1 or met1 wire meets a new cell (eco_route.tcl), and a net routed
# again can lengthen or run beside another. On run23's base hold_delay_0 stood on net12245, a gated leaf of the
# queue's tree, whose new route put six more clock pins over 150 ps at tt by sign-off (1,661 against 1,655). Kept off
# the clock wires alone (commit ce7a5d1), hold_delay_1 still freed _28531_ and _28532_, whose new routes ran beside
# net12230 and put one more pin over (1,656): 10 um away it would have freed none. So each new cell that meets a
# held wire is legalized again with a placement blockage over its place, up to place_clear_rounds times, and then
# takes the place it has visited that meets no clock net's wire and the fewest held nets, the earliest of equals.
# With clocks_only, only the clock trees' wires count.
set place_clear_rounds 6
proc legalize_clear_of_wires {cells {tag held} {clocks_only 0}} {
  global place_clear_rounds
  set block [ord::get_db_block]
  legalize $cells
  set boxes [low_wire_boxes]
  if {$clocks_only} {
    set boxes [lmap box $boxes {expr {[lindex $box 5] ? $box : [continue]}}]
  }
  set bins [bin_boxes $boxes]
  set visits [dict create]
  set blockages {}
  for {set round 1} {1} {incr round} {
    set moved {}
    foreach inst $cells {
      set nets [nets_on_cell $bins $inst]
      set clock [expr {1 in [dict values $nets]}]
      dict lappend visits $inst [list [$inst getLocation] [dict size $nets] $clock]
      if {[dict size $nets]} {
        lappend moved $inst
      }
    }
    if {![llength $moved] || $round > $place_clear_rounds} {
      break
    }
    foreach inst $moved {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    legalize $moved
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set back {}
  foreach inst $cells {
    set best [lindex [lsort -integer -index 2 [lsort -integer -index 1 [dict get $visits $inst]]] 0]
    if {[lindex $best 0] ne [$inst getLocation]} {
      $inst setLocation {*}[lindex $best 0]
      lappend back $inst
    }
  }
  if {[llength $back]} {
    legalize $back
  }
  set freeing 0
  set on_clock 0
  foreach inst $cells {
    set nets [nets_on_cell $bins $inst]
    if {[dict size $nets]} {
      incr freeing
      puts "$tag: [$inst getName] stands on the wires of [join [dict keys $nets] {, }]"
    }
    if {1 in [dict values $nets]} {
      incr on_clock
    }
  }
  puts "$tag: [llength $cells] new cells legalized, $freeing of them on [expr {$clocks_only ? "a clock tree's" : "held"}] wires, $on_clock on a clock tree's"
}

# Name the nets of the pins and nets that router errors cite
proc cited_nets {output} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach line [split $output "\n"] {
    if {![string match {*ERROR DRT-*} $line]} {
      continue
    }
    if {[regexp {on net (\S+)} $line match name] && [set net [$block findNet $name]] ne "NULL"} {
      dict set nets $net 1
    }
    foreach {match inst_name pin_name} [regexp -all -inline {([^\s/()]+)/([A-Za-z_0-9\\\[\]]+)} $line] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        dict set nets [[$inst findITerm $pin_name] getNet] 1
      }
    }
  }
  return [dict keys $nets]
}

# Count the router's violations, and those that touch the given nets
proc count_report {report nets} {
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set total 0
  set touching 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr total
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $names $name]} {
          incr touching
          break
        }
      }
    }
  }
  close $handle
  return [list $total $touching]
}

# Name the signal nets that a router report cites
proc report_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $net 1
        }
      }
    }
  }
  close $handle
  return [dict keys $nets]
}

# Route nets in a scratch session that holds every other net's wires, and copy their new wires in
# Routing this database in place reworks every violation of the unconverged base (about 47,700 nets in run
# eco-trial). Nets with wires over the given new cells are routed again too, and so is the net of a pin that the
# router can not reach (DRT-1231). With widen rounds, a route that leaves violations is made again from the same
# database with the held nets that those violations cite freed as well, up to that many times, and the route with
# the fewest violations in its report is kept: a held wire can not yield to a routed one. A clock net stays held in
# those rounds: on run23's base the second route freed clknet_leaf_301_clk_regs and routed it again.
proc route_held {nets cells name {tag eco} {widen_rounds 0}} {
  global out
  set block [ord::get_db_block]
  set scratch $out/held_$name
  file mkdir $scratch

  # Write the patched database as DEF
  # The DEF reader refuses SOFT beside PARTIAL on a placement blockage, which the writer puts there, so the
  # scratch copy drops SOFT. Placement blockages do not bear on routing.
  write_def $scratch/patched.def
  set handle [open $scratch/patched.def]
  set text [read $handle]
  close $handle
  set handle [open $scratch/patched.def w]
  puts -nonewline $handle [string map {"+ SOFT + PARTIAL" "+ PARTIAL"} $text]
  close $handle
  unset text

  set ::env(ECO_DEF) $scratch/patched.def
  set ::env(ECO_NETS) $scratch/nets.txt
  set ::env(ECO_SCRATCH) $scratch
  set ::env(ECO_CELLS) $scratch/cells.txt
  set handle [open $scratch/cells.txt w]
  foreach inst $cells {
    puts $handle [$inst getName]
  }
  close $handle
  set clocks [clock_nets]
  set start [clock seconds]
  set best ""
  for {set widen 0} {1} {incr widen} {
    set ::env(ECO_REPORT) $scratch/drc_$widen.rpt
    set ::env(ECO_ROUTED) $scratch/routed_$widen.def
    set ::env(ECO_FREED) $scratch/freed_$widen.txt

    # Route, freeing cited nets
    for {set attempt 1} {1} {incr attempt} {
      set handle [open $scratch/nets.txt w]
      foreach net $nets {
        puts $handle [$net getName]
      }
      close $handle
      set log $scratch/route_${widen}_$attempt.log
      set failed [catch {exec openroad -exit -no_init -no_splash $::env(FLOW_DIR)/lib/eco_route.tcl >& $log}]
      set handle [open $log]
      set output [read $handle]
      close $handle
      foreach line [split $output "\n"] {
        if {[string match "eco_route:*" $line]} {
          puts $line
        }
      }
      if {!$failed} {
        break
      }
      set cited [lmap net [cited_nets $output] {expr {$net in $nets ? [continue] : $net}}]
      puts "$tag: the scratch route stopped (attempt $attempt, see $log), [llength $cited] more nets freed"
      if {![llength $cited] || $attempt >= 4} {
        error "$tag: the scratch route stopped, see $log"
      }
      lappend nets {*}$cited
    }

    # Count the violations on the routed nets, and keep the best route
    set routed $nets
    set handle [open $::env(ECO_FREED)]
    while {[gets $handle line] >= 0} {
      set net [$block findNet $line]
      if {$net ni $routed} {
        lappend routed $net
      }
    }
    close $handle
    lassign [count_report $::env(ECO_REPORT) $routed] total touching
    puts "$tag: $name, route [expr {$widen + 1}], [llength $routed] nets, $touching router violations on them ($total in the report)"
    if {$best eq "" || $total < [lindex $best 1]} {
      set best [list $touching $total $widen $routed]
    }
    if {!$touching || $widen >= $widen_rounds} {
      break
    }
    set cited [lmap net [report_nets $::env(ECO_REPORT)] {expr {$net in $routed || $net in $clocks ? [continue] : $net}}]
    if {![llength $cited]} {
      break
    }
    lappend nets {*}$cited
  }

  # Copy the best route's wires in
  lassign $best touching total widen nets
  set wiring [read_def_wiring $scratch/routed_$widen.def [lmap net $nets {$net getName}]]
  foreach net $nets {
    if {[dict exists $wiring [$net getName]] && [llength [dict get $wiring [$net getName]]]} {
      put_wiring $net [dict get $wiring [$net getName]]
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file copy -force $scratch/drc_$widen.rpt $scratch/drc.rpt
  puts "$tag: $name, [llength $nets] nets routed in [expr {[clock seconds] - $start}] s, $touching router violations on them ($total in the report)"
  return $nets
}
