# Useful skew on the global-route estimate
# A register that misses setup into its data pin while the paths that it launches have room takes a later clock:
# the registers of one leaf net that need the same delay move onto a chain of delay cells fed from that leaf.
# The tree builder ignores set_clock_latency on pins, so the delay is built from cells ('signoff help closing').

# Worst setup slack into a register's data pin and out of its outputs, in the constraints' unit (ns)
proc useful_skew_slacks {inst} {
  set name [$inst getName]
  set in 1e9
  foreach pin {D} {
    set found [get_pins -quiet $name/$pin]
    if {[llength $found]} {
      set in [expr {min($in, [get_property $found slack_max])}]
    }
  }
  set out 1e9
  foreach pin {Q Q_N} {
    set found [get_pins -quiet $name/$pin]
    if {[llength $found]} {
      set out [expr {min($out, [get_property $found slack_max])}]
    }
  }
  return [list $in $out]
}

# Delay cells for one register: enough to lift its input slack over the margin, at most half the gap between its
# input and output slacks, so that the paths it launches keep at least as much as it gains
proc useful_skew_cells {in out step margin most} {
  if {$in >= 0.0 || $out >= 1e8} {
    return 0
  }
  set balance [expr {int(floor(($out - $in) / (2.0 * $step)))}]
  set needed [expr {int(ceil(($margin - $in) / $step))}]
  return [expr {max(0, min($balance, $needed, $most))}]
}

# Move the clock pins onto a chain of cells delay cells fed from their leaf net, each placed at the pins' centre
proc useful_skew_chain {terms cells cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0
  set y 0
  set pins {}
  foreach term $terms {
    lassign [$term getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
  set location [list [expr {$x / [llength $terms] / double($dbu)}] [expr {$y / [llength $terms] / double($dbu)}]]
  for {set index 0} {$index < $cells} {incr index} {
    insert_buffer -load_pins $pins -buffer_cell $cell -location $location -buffer_name $name -net_name ${name}_net
  }
}

# Skew the registers that match the patterns; returns the number of delay cells added
set ::useful_skew_step ""
set ::useful_skew_pass 0
proc useful_skew {patterns cell margin most} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Candidates by leaf net, with their slacks
  set leaves {}
  set registers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set match 1
        break
      }
    }
    if {!$match} {
      continue
    }
    incr registers
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      error "useful_skew: [$inst getName] has no clock net"
    }
    lassign [useful_skew_slacks $inst] in out
    if {$in < 0.0} {
      dict lappend leaves [[$clock getNet] getName] [list $clock $in $out]
    }
  }
  if {!$registers} {
    error "useful_skew: no register matches $patterns"
  }

  # Measure one delay cell on the candidate with the widest gap between its slacks, which takes at least one; a later
  # pass reuses the measured delay, so that it adds no cell that its own slacks do not ask for
  if {![dict size $leaves]} {
    puts "useful_skew: $registers registers, none misses setup"
    return 0
  }
  set probe {}
  set added 0
  set moved 0
  set chains 0
  if {$::useful_skew_step eq ""} {
    set widest -1e9
    dict for {net entries} $leaves {
      foreach entry $entries {
        lassign $entry term in out
        if {$out - $in > $widest} {
          set widest [expr {$out - $in}]
          set probe $term
        }
      }
    }
    set clock_pin [get_pins [[$probe getInst] getName]/CLK]
    set before [get_property $clock_pin arrival_max_rise]
    useful_skew_chain [list $probe] 1 $cell useful_skew_probe
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    set ::useful_skew_step [expr {[get_property $clock_pin arrival_max_rise] - $before}]
    if {$::useful_skew_step <= 0.05} {
      error [format "useful_skew: one %s added %.3f ns" $cell $::useful_skew_step]
    }
    puts [format "useful_skew: one %s adds %.3f ns at %s, whose slacks differ by %.3f ns" $cell $::useful_skew_step \
      [[$probe getInst] getName] $widest]
    set added 1
    set moved 1
    set chains 1
  }
  set step $::useful_skew_step

  # Group each leaf's candidates by their count of cells; the probe's register has one already
  set index [incr ::useful_skew_pass]
  set index [expr {$index * 1000}]
  dict for {net entries} $leaves {
    set groups {}
    foreach entry $entries {
      lassign $entry term in out
      set cells [useful_skew_cells $in $out $step $margin $most]
      if {$term eq $probe} {
        # Its clock pin hangs on the probe's net now, so it takes its further cells on its own
        set cells [expr {max($cells, 1) - 1}]
        if {$cells > 0} {
          useful_skew_chain [list $term] $cells $cell useful_skew_[incr index]
          incr added $cells
        }
      } elseif {$cells > 0} {
        dict lappend groups $cells $term
      }
    }
    dict for {cells terms} $groups {
      useful_skew_chain $terms $cells $cell useful_skew_[incr index]
      incr added $cells
      incr moved [llength $terms]
      incr chains
    }
  }
  puts [format "useful_skew: %d registers match, %d miss setup on %d leaves; %d moved onto %d chains, %d delay cells" \
    $registers [llength [concat {*}[dict values $leaves]]] [dict size $leaves] $moved $chains $added]
  return $added
}
