# Miyazaki-MCS clock tree

# Tree cells
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s15_1
set clock_delay_buffer_derate 1.0

# Longest clock net wire that the tree keeps without a buffer, in um
# In run run5, 308 of 1,441 clock nets spanned more than 500 um, because the queue entries' and the lanes' registers
# are spread over the strip. clkbuf_2_1__f_lane_clk drove a 1,422 um net (one leaf 1,190 um from the rest): 714 fF
# extracted, 1.07 ns of slew at ss, and its registers clocked 1.6 ns after the select's, the larger part of the
# -5.06 ns setup miss. The gate feeders reach up to 1,418 um (clock_gate_feed12265). About 500 um of met3 with its
# coupling is the most that a clkbuf_16 drives within 0.35 ns of slew at ss.
set clock_max_wire 500.0

# Clock gates hang on register tree buffers within this distance
set clock_gate_reach 300.0

# Each tap feeds its gates through a buffer of its own
# The delay is what a gate's choice of tap allows for that buffer and its wire at ss. With 0.35 the gated registers
# came 0.32 ns after the free ones; with 0.65 they came 0.02 ns before (trials in run clock-feed).
set clock_gate_feeder sky130_fd_sc_hd__clkbuf_16
set clock_gate_feed_delay 0.65

# Macro clock branches
# A macro pin beyond a leaf's reach gets a buffer chain from the tree, since a long leaf wire breaks the slew limit.
set clock_macro_reach 300.0
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_8
set clock_branch_step 250.0
set clock_branch_stage 0.40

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
  global clock_root_buffer clock_buffers eco_room_depth clock_macro_reach clock_delay_buffer_derate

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
    -apply_ndr none -repair_clock_nets -delay_buffer_derate $clock_delay_buffer_derate

  # Drive each clock port net from a buffer at its pin
  # The SDC's buf_4 driver otherwise charges the whole port net, 0.67 ns at ss to the first tree buffer.
  foreach port {clk axi_clk} {
    set pin [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 10.0}]
    insert_buffer -net [get_nets $port] -buffer_cell $clock_root_buffer -location [list $x $y] -buffer_name clock_port
  }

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
  # A pin that no leaf reaches within clock_macro_reach waits for a branch of its own, built once arrivals are known.
  set ::clock_far_pins {}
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
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    if {$best_distance / double($dbu) > $clock_macro_reach} {
      lappend ::clock_far_pins $name
      puts [format "clock: %s waits for a branch, nearest leaf %.1f um away" $name [expr {$best_distance / double($dbu)}]]
      continue
    }
    set net [[$best findITerm X] getNet]
    $term connect $net
    puts [format "clock: %s on %s, %.1f um away" $name [$net getName] [expr {$best_distance / double($dbu)}]]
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

# Return the clock buffers below a net that reach it through clock buffers only
proc clock_free_buffers {net} {
  set buffers {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || ![string match *clkbuf* [[[$term getInst] getMaster] getName]]} {
      continue
    }
    set inst [$term getInst]
    lappend buffers $inst
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend buffers {*}[clock_free_buffers $output]
    }
  }
  return $buffers
}

# Return the late rising arrival at a pin in ns
proc clock_pin_arrival {name} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "clock: no arrival at $name"
  }
  return [expr {[$path arrival] * 1e9}]
}

# Return a point at some distance along the path from a pin, first upright and then across
proc clock_branch_point {from_x from_y to_x to_y distance} {
  set rise [expr {abs($to_y - $from_y)}]
  if {$distance <= $rise} {
    return [list $from_x [expr {$from_y + ($to_y > $from_y ? $distance : -$distance)}]]
  }
  set run [expr {$distance - $rise}]
  return [list [expr {$from_x + ($to_x > $from_x ? $run : -$run)}] $to_y]
}

proc build_macro_branches {} {
  global clock_branch_buffer clock_branch_step clock_branch_stage clock_delay_cell macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $::clock_far_pins]} {
    return
  }

  # Measure the free registers and every free tree buffer
  set free {}
  foreach term [clock_sinks [$block findNet clk]] {
    set master [[$term getInst] getMaster]
    if {![string match *dlclkp* [$master getName]] && ![$master isBlock]} {
      lappend free $term
    }
  }
  sta::worst_slack_cmd max
  set target [clock_mean_arrival $free]
  set taps {}
  foreach buffer [clock_free_buffers [$block findNet clk]] {
    lassign [$buffer getLocation] x y
    lappend taps [list $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [clock_pin_arrival [$buffer getName]/X]]
  }
  puts [format "clock: branches aim at the free mean of %.3f ns, from %d tree buffers" $target [llength $taps]]

  foreach name $::clock_far_pins {
    set term [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    lassign [$term getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]

    # Start outside the macro's halo, off the face that holds the pin
    set box [[$term getInst] getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x1 y1 x2 y2
    set faces [list [expr {$pin_x - $x1}] [expr {$x2 - $pin_x}] [expr {$pin_y - $y1}] [expr {$y2 - $pin_y}]]
    set face [lsearch -exact $faces [tcl::mathfunc::min {*}$faces]]
    set offset [expr {$macro_halo + 2.0}]
    set start_x [lindex [list [expr {$x1 - $offset}] [expr {$x2 + $offset}] $pin_x $pin_x] $face]
    set start_y [lindex [list $pin_y $pin_y [expr {$y1 - $offset}] [expr {$y2 + $offset}]] $face]

    # Take the tap whose arrival plus the branch's stages lands nearest below the free mean
    # Where every tap lands late, the least late one serves.
    set best ""
    set latest ""
    foreach tap $taps {
      lassign $tap buffer x y arrival
      set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
      set stages [expr {max(1, int(ceil($length / $clock_branch_step)))}]
      set estimate [expr {$arrival + $stages * $clock_branch_stage}]
      set gap [expr {$target - $estimate}]
      if {$gap >= 0.0 && ($best eq "" || $gap < [lindex $best 1])} {
        set best [list $tap $gap $stages $length]
      }
      if {$latest eq "" || $gap > [lindex $latest 1]} {
        set latest [list $tap $gap $stages $length]
      }
    }
    if {$best eq ""} {
      set best $latest
      puts [format "clock: every tap reaches %s late, the least by %.3f ns" $name [expr {-[lindex $best 1]}]]
    }
    lassign $best tap gap stages length
    lassign $tap buffer tap_x tap_y tap_arrival

    # Chain the branch buffers back from the pin to the tap
    # Connect through odb, so the estimate is redone before the resizer inserts anything
    $term connect [[$buffer findITerm X] getNet]
    estimate_parasitics -placement
    set load [get_pins $name]
    for {set index 0} {$index < $stages} {incr index} {
      lassign [clock_branch_point $start_x $start_y $tap_x $tap_y [expr {$index * $length / double($stages)}]] x y
      set inserted [insert_buffer -load_pins $load -buffer_cell $clock_branch_buffer -location [list $x $y] \
        -buffer_name clock_branch]
      set load [get_pins [get_name $inserted]/A]
    }

    # Pad the pin to the free mean with delay cells
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [clock_pin_arrival $name]
    set delays 0
    while {$target - $arrival > 0.19} {
      delay_pin [$term getInst] [file tail $name]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set arrival [clock_pin_arrival $name]
      incr delays
    }
    puts [format "clock: %s branch of %d buffers and %d delay cells over %.1f um from %s, %.3f ns against %.3f" \
      $name $stages $delays $length [$buffer getName] $arrival $target]
  }
}

# Return the instance that drives a net, or an empty string
proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# Return the loads on an instance's output net
proc clock_loads {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

proc retap_clock_gates {} {
  global clock_gate_reach clock_gate_feeder clock_gate_feed_delay
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Take the balancing chain off the register tree
  # The tree builder keeps the clock gates on its macro tree and delays the whole register tree to match it,
  # which put the free registers 1.6 ns later at ss. The gates move onto the register tree instead.
  set root ""
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_0_* [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    error "clock: no register tree root"
  }
  set input [$root findITerm A]
  set chain {}
  set driver [clock_driver [$input getNet]]
  while {$driver ne "" && [string match delaybuf_* [$driver getName]] && [llength [clock_loads $driver]] == 1} {
    lappend chain $driver
    set driver [clock_driver [[$driver findITerm A] getNet]]
  }
  if {[llength $chain]} {
    set source [[[lindex $chain end] findITerm A] getNet]
    $input disconnect
    $input connect $source
    foreach inst $chain {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts "clock: [llength $chain] balancing buffers taken off the register tree"

  # Measure the free registers, the register tree and each gate's own delay
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set free {}
  set gates {}
  foreach term [clock_sinks [$block findNet clk]] {
    set master [[$term getInst] getMaster]
    if {[string match *dlclkp* [$master getName]]} {
      lappend gates [$term getInst]
    } elseif {![$master isBlock]} {
      lappend free $term
    }
  }
  set target [clock_mean_arrival $free]
  set taps [list [list $root {*}[lmap value [$root getLocation] {expr {$value / double($dbu)}}] [clock_pin_arrival [$root getName]/X]]]
  foreach buffer [clock_free_buffers [[$root findITerm X] getNet]] {
    lassign [$buffer getLocation] x y
    lappend taps [list $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [clock_pin_arrival [$buffer getName]/X]]
  }
  puts [format "clock: %d free sinks at %.3f ns mean, %d register tree buffers, %d gates" \
    [llength $free] $target [llength $taps] [llength $gates]]

  # Hang each gate on the nearby register tree buffer whose arrival brings its branch nearest below the mean
  set moved 0
  set fed [dict create]
  foreach gate $gates {
    set term [$gate findITerm CLK]
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set own [expr {[clock_mean_arrival $sinks] - [clock_pin_arrival [$gate getName]/CLK]}]
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {$gate_x / double($dbu)}]
    set gate_y [expr {$gate_y / double($dbu)}]
    # A gate whose own branch is too slow for any tap in reach takes the nearest early enough tap at any distance
    set best ""
    set nearest ""
    foreach tap $taps {
      lassign $tap buffer x y arrival
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      set gap [expr {$target - $arrival - $own - $clock_gate_feed_delay}]
      if {$gap < 0.0} {
        continue
      }
      if {$distance <= $clock_gate_reach && ($best eq "" || $gap < [lindex $best 1])} {
        set best [list $buffer $gap]
      }
      if {$nearest eq "" || $distance < [lindex $nearest 2]} {
        set nearest [list $buffer $gap $distance]
      }
    }
    if {$best eq ""} {
      set best $nearest
    }
    if {$best eq ""} {
      puts "clock: no register tree buffer within reach of [$gate getName], left on the macro tree"
      continue
    }
    $term disconnect
    $term connect [[[lindex $best 0] findITerm X] getNet]
    dict lappend fed [lindex $best 0] $gate
    incr moved
  }

  # Feed the gates from a buffer of their own beside each tap
  # Gate pins and their wires on a tree buffer slow every register below it: 27 gates put 490 fF on one
  # first-level buffer, 0.5 ns slower than its twin (run signoff-first).
  estimate_parasitics -placement
  dict for {tap hung} $fed {
    lassign [$tap getLocation] x y
    set pins [lmap gate $hung {get_pins [$gate getName]/CLK}]
    insert_buffer -load_pins $pins -buffer_cell $clock_gate_feeder \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_gate_feed
  }
  puts "clock: [dict size $fed] gate feeders added"

  # Remove the tree buffers left without loads
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {([string match *clkbuf* $name] || [string match *clkdlybuf* $name]) && ![llength [clock_loads $inst]]} {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  estimate_parasitics -placement
  puts "clock: $moved gates moved onto the register tree, $removed idle tree buffers removed"
}

# Buffer every clock net longer than clock_max_wire, the tree's and the gate feeders' alike
# It runs before the gated branches are balanced, so the balance counts the new buffers. The resizer inserts data
# buffers (buf_6 to buf_16), which the tree procedures here do not follow, so each takes the clock buffer of its drive.
proc split_long_clock_nets {} {
  global clock_max_wire
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_clock_nets -max_wire_length $clock_max_wire
  set swapped 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__clkbuf_* $name]} {
      continue
    }
    if {![regexp {^sky130_fd_sc_hd__buf_([0-9]+)$} $name -> drive]} {
      error "clock: [$inst getName] is a $name, not a buffer"
    }
    set clock [expr {$drive >= 12 ? 16 : ($drive >= 6 ? 8 : 4)}]
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$clock]
    incr swapped
  }
  estimate_parasitics -placement
  puts "clock: $swapped clock buffers split the clock nets over $clock_max_wire um"
}
