# Scan chain stitching by placement

# Trace a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Collect the scan flops of each clock domain with their places
set block [ord::get_db_block]
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chains $source]} {
    error "scan: [$inst getName] is clocked from '$source', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $source [list $x $y $inst]
}

# Split each domain into balanced slices along the strip and snake through each slice
set chain 0
set report {}
foreach {source count} $scan_chains {
  if {![dict exists $flops $source]} {
    error "scan: no scan flop on $source"
  }
  set members [lsort -integer -index 0 [dict get $flops $source]]
  set total [llength $members]
  set band [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set ordered {}
    foreach member [lrange $members $first $last] {
      lassign $member x y inst
      set row [expr {$y / $band}]
      lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Chain scan_in through SCD and Q to the buffer of scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $ordered {
      set inst [lindex $member 2]
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm Q] connect $previous
      }
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      error "scan: scan_out\[$chain\] has no buffer to reconnect"
    }
    set tie [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
    lappend report [format "scan: chain %d on %s, %d flops" $chain $source [llength $ordered]]
    incr chain
  }
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
foreach line $report {
  puts $line
}
