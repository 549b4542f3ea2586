# Name the instances and pins under the failing gates of a GDS antenna report
# ANTENNA_ODB is the database that the GDS was streamed from, ANTENNA_LIST the check's output and ANTENNA_OUT the
# table to write. A gate's input pin is the one whose net check_antennas rates highest on the failing layer, since
# the GDS carries no names.

read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Failing gates from the check's lines
set gates {}
set handle [open $::env(ANTENNA_LIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+)\s+ratio\s+(\S+)\s+limit\s+(\S+)\s+at\s+(\S+)\s+(\S+) um} $line match layer ratio limit x y]} {
    lappend gates [list $layer $ratio $limit $x $y]
  } elseif {[string match "gds-antenna:*" $line]} {
    set summary $line
  } else {
    error "antenna_names: cannot read line: $line"
  }
}
close $handle
if {![info exists summary]} {
  error "antenna_names: $::env(ANTENNA_LIST) has no summary line"
}

# Instances in 20 um bins
set bin [expr {20 * $dbu}]
array set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      lappend bins($bx,$by) $inst
    }
  }
}

proc inst_at {x y} {
  global bins bin
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  if {![info exists bins($key)]} {
    return ""
  }
  foreach inst $bins($key) {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $inst
    }
  }
  return ""
}

# The input pin whose net check_antennas rates highest on a layer
proc rated_pin {inst layer} {
  global out_dir
  set best ""
  set best_ratio -1
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal]} {
      continue
    }
    set report $out_dir/antenna_names.rpt
    check_antennas -net [$net getName] -verbose -report_file $report
    set handle [open $report]
    set pin ""
    set current ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*Pin:\s+(\S+)} $line match pin]} {
      } elseif {[regexp {^\s*Layer:\s+(\S+)} $line match current]} {
      } elseif {$pin eq "[$inst getName]/[[$term getMTerm] getName]" && $current eq $layer
                && [regexp {Partial area ratio:\s+(\S+)} $line match ratio] && $ratio > $best_ratio} {
        set best_ratio $ratio
        set best $term
      }
    }
    close $handle
  }
  return [list $best $best_ratio]
}

# Table
set out_dir [file dirname $::env(ANTENNA_OUT)]
set handle [open $::env(ANTENNA_OUT) w]
puts $handle "# layer ratio limit x_um y_um instance master pin net openroad_ratio"
set named 0
foreach gate $gates {
  lassign $gate layer ratio limit x y
  set inst [inst_at [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  if {$inst eq ""} {
    puts $handle "$layer $ratio $limit $x $y - - - - -"
    continue
  }
  lassign [rated_pin $inst $layer] term rated
  if {$term eq ""} {
    puts $handle "$layer $ratio $limit $x $y [$inst getName] [[$inst getMaster] getName] - - -"
  } else {
    puts $handle "$layer $ratio $limit $x $y [$inst getName] [[$inst getMaster] getName] [[$term getMTerm] getName] [[$term getNet] getName] $rated"
    incr named
  }
}
close $handle
puts "antenna_names: [llength $gates] failing gates, $named named ($summary)"
