# Miyazaki-MCS clock tree

# Tree cells
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s15_1

# Find a macro's box in microns by its role
proc clock_macro_box {role} {
  global macro_role
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pattern [dict get $macro_role $role]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  error "clock: no macro for $role"
}

# Tell whether a clock buffer hangs below the port net of the clock through clock buffers only
proc clock_leaf_free {inst clock} {
  while {1} {
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq $clock} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match *clkbuf* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

# Return the clock buffers that drive registers directly
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" \
            && ![string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

proc build_clock_tree {} {
  global clock_root_buffer clock_buffers eco_room_depth

  # Take the macro clock pins off the tree
  # The tree builder gives the macros a tree of their own and balances it only coarsely with the registers, so each pin joins a register leaf afterwards.
  set macro_clocks {}
  foreach term [[[ord::get_db_block] findNet clk] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend macro_clocks $term
    }
  }
  foreach term $macro_clocks {
    $term disconnect
  }
  puts "clock: [llength $macro_clocks] macro clock pins taken off clk"

  # Build the tree
  # Non-default rules are left off, because timing repair after the tree stops on them (ODB-0445).
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -apply_ndr none -repair_clock_nets

  # Check that a root stands in the central channel
  # The clk pin sits above the channel, so a root there keeps the trunk in the channel and out of the macro rows.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left [lindex [clock_macro_box EM1] 2]
  set right [lindex [clock_macro_box EM2] 0]
  set in_channel 0
  foreach term [[[ord::get_db_block] findNet clk] getITerms] {
    set root [$term getInst]
    set root_x [expr {[lindex [$root getLocation] 0] / double($dbu)}]
    set root_y [expr {[lindex [$root getLocation] 1] / double($dbu)}]
    set loads [llength [[[$root findITerm X] getNet] getITerms]]
    puts [format "clock: root %s at (%.1f %.1f) with %d loads, central channel %.1f to %.1f" \
      [$root getName] $root_x $root_y [expr {$loads - 1}] $left $right]
    if {$root_x >= $left && $root_x <= $right} {
      incr in_channel
    }
  }
  if {!$in_channel} {
    error "clock: no root buffer lies in the central channel"
  }

  # Collect the ungated register leaves
  set free [lmap leaf [clock_leaves] {expr {[clock_leaf_free $leaf clk] ? $leaf : [continue]}}]
  puts "clock: [llength $free] ungated leaves"

  # Hang each macro clock pin on the nearest ungated leaf
  foreach term $macro_clocks {
    lassign [$term getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf $free {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set net [[$best findITerm X] getNet]
    $term connect $net
    puts [format "clock: %s/%s on %s, %.1f um away" [[$term getInst] getName] [[$term getMTerm] getName] \
      [$net getName] [expr {$best_distance / double($dbu)}]]
  }

  # Route an ungated leaf through each ECO room strip
  # A later flop in the room must join a leaf that runs while the lanes are gated off, so the nearest free leaf is pulled in.
  # Leaves count only well inside the strip, since legalization can push one at the edge out of it.
  foreach role {SP0 SP1} {
    lassign [clock_macro_box $role] x1 y1 x2 y2
    foreach {side bottom top} [list north $y2 [expr {$y2 + $eco_room_depth}] south [expr {$y1 - $eco_room_depth}] $y1] {
      set best ""
      set best_distance 1e9
      foreach leaf $free {
        lassign [$leaf getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set dx [expr {max(0.0, $x1 + 5.0 - $x, $x - ($x2 - 10.0))}]
        set dy [expr {max(0.0, $bottom + 3.0 - $y, $y - ($top - 6.0))}]
        set distance [expr {$dx + $dy}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "clock: no ungated leaf for the $side room of $role"
      }
      if {$best_distance > 0} {
        lassign [$best getLocation] x y
        set x [expr {min(max($x / double($dbu), $x1 + 5.0), $x2 - 10.0)}]
        set y [expr {min(max($y / double($dbu), $bottom + 3.0), $top - 6.0)}]
        $best setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      }
      set free [lsearch -all -inline -not -exact $free $best]
      puts [format "clock: %s room of %s takes leaf %s, moved %.1f um" $side $role [$best getName] $best_distance]
    }
  }
}

# Collect the register and gate clock pins below a clock net
proc clock_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[string match *clkbuf* [$master getName]] || [string match *clkdlybuf* [$master getName]]} {
      set output [[$term getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend sinks $term
    }
  }
  return $sinks
}

# Return the mean late arrival of the rising edge at some clock pins, in ns
proc clock_mean_arrival {terms} {
  set total 0.0
  set count 0
  foreach term $terms {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set total [expr {$total + [$path arrival] * 1e9}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Put one delay cell ahead of a clock pin
proc delay_pin {inst pin} {
  global clock_delay_cell
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  insert_buffer -load_pins [get_pins [$inst getName]/$pin] -buffer_cell $clock_delay_cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_delay
}

proc balance_gated_branches {} {
  global clock_delay_cell
  set block [ord::get_db_block]

  # Sort the gates from the free registers
  set gates {}
  set free {}
  foreach term [clock_sinks [$block findNet clk]] {
    if {[string match *dlclkp* [[[$term getInst] getMaster] getName]]} {
      lappend gates [$term getInst]
    } elseif {![[[$term getInst] getMaster] isBlock]} {
      lappend free $term
    }
  }
  sta::worst_slack_cmd max
  set target [clock_mean_arrival $free]
  puts [format "clock: %d free sinks at %.3f ns mean, %d gates" [llength $free] $target [llength $gates]]

  # Find how far each gated branch runs ahead
  set early {}
  foreach gate $gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set mean [clock_mean_arrival $sinks]
    lappend early [list $gate [expr {$target - $mean}] $sinks]
  }
  set early [lsort -real -decreasing -index 1 $early]

  # Measure one delay cell on the earliest branch
  lassign [lindex $early 0] gate gap sinks
  if {$gap < 0.1} {
    puts "clock: no gated branch is early"
    return
  }
  set before [clock_mean_arrival $sinks]
  delay_pin $gate CLK
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set step [expr {[clock_mean_arrival $sinks] - $before}]
  puts [format "clock: one %s adds %.3f ns" $clock_delay_cell $step]
  if {$step <= 0.0} {
    error "clock: the delay cell added no delay"
  }

  # Delay each early gate by whole cells
  set added 1
  foreach entry $early {
    lassign $entry gate gap sinks
    set cells [expr {round($gap / $step)}]
    if {$gate eq [lindex $early 0 0]} {
      incr cells -1
    }
    for {set index 0} {$index < $cells} {incr index} {
      delay_pin $gate CLK
      incr added
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Report the branches after the delay
  set worst 0.0
  foreach entry $early {
    lassign $entry gate gap sinks
    set remaining [expr {$target - [clock_mean_arrival $sinks]}]
    if {abs($remaining) > abs($worst)} {
      set worst $remaining
    }
  }
  puts [format "clock: %d delay cells added, worst gated branch now %.3f ns off the free mean" $added $worst]
}
