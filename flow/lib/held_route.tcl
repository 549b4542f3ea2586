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

# Legalize new cells clear of the clock trees' li1 and met1 wires
# The held route routes again every net whose li1 or met1 wire meets a new cell (eco_route.tcl). On run23's base
# one of the two hold delay cells stood on net12245, a gated leaf of the queue's tree, whose new route put five
# registers' clock pins over 150 ps at tt by the flow's extraction (six by sign-off). So each new cell that meets
# such a wire is legalized again with a placement blockage over its place, up to four times, and the clock trees
# keep the wires that the tree stage and its routing gave them.
proc legalize_clear_of_clocks {cells {tag held}} {
  set block [ord::get_db_block]
  legalize $cells
  set shapes {}
  foreach net [clock_nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      if {[llength $shape] == 5 && [[lindex $shape 0] getName] in {li1 met1}} {
        lappend shapes [list {*}[lrange $shape 1 4] [$net getName]]
      } elseif {[llength $shape] == 3 && [[[lindex $shape 0] getBottomLayer] getName] eq "li1"} {
        lassign $shape via x y
        lappend shapes [list $x $y $x $y [$net getName]]
      }
    }
  }
  set bins [bin_boxes $shapes]
  set blockages {}
  for {set round 1} {1} {incr round} {
    set met {}
    foreach inst $cells {
      set box [$inst getBBox]
      set shape [bins_meet $bins [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[llength $shape]} {
        lappend met $inst
        puts "$tag: [$inst getName] stands on a wire of clock net [lindex $shape 4] (legalization $round)"
      }
    }
    if {![llength $met] || $round > 4} {
      break
    }
    foreach inst $met {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    legalize $met
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "$tag: [llength $cells] new cells legalized, [llength $met] of them on a clock tree's li1 or met1 wires"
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
