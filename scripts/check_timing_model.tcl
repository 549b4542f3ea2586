# Timing model read-back

source $::env(FLOW_SETUP)
set corners $::env(VIEWS_CORNERS)

# Read the three models, one corner each
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(VIEWS_OUT)/${design}_$corner.lib
}

# Link an unconnected instance, so that every arc is read at the smallest load of its table
set wrapper [file join $::env(VIEWS_OUT) run views_check.v]
set handle [open $wrapper w]
puts $handle "module views_check;\n  $design u_block ();\nendmodule"
close $handle
read_verilog $wrapper
link_design views_check

# Return the largest delay of each corner over an edge's arcs, in ns
proc edge_delays {edge} {
  global corners
  set worst [lrepeat [llength $corners] -1e9]
  foreach arc [$edge timing_arcs] {
    set values [$edge arc_delays $arc]
    set index 0
    foreach corner $corners {
      set value [expr {max([lindex $values [expr {2 * $index}]], [lindex $values [expr {2 * $index + 1}]]) * 1e9}]
      lset worst $index [expr {max([lindex $worst $index], $value)}]
      incr index
    }
  }
  return $worst
}

# List the signal ports
set failed 0
set outputs {}
set inputs {}
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  if {[get_property $pin direction] eq "output"} {
    lappend outputs $name
  } elseif {$name ni {clk axi_clk VDD VSS}} {
    lappend inputs $name
  }
}

# Sort the arcs from each clock by role and collect their delays
set figures {"Reg Clk to Q" clock_to_output setup setup hold hold}
set arcs [dict create clock_to_output {} setup {} hold {}]
foreach clock {clk axi_clk} {
  foreach edge [get_timing_edges -from [get_pins u_block/$clock]] {
    set role [$edge role]
    if {![dict exists $figures $role]} {
      continue
    }
    set to [get_property [$edge to_pin] lib_pin_name]
    dict set arcs [dict get $figures $role] $to [list $clock [edge_delays $edge]]
  }
}
set clocked [dict get $arcs clock_to_output]

# Report outputs without a clock arc and inputs without both checks
set unclocked [lmap name $outputs {expr {[dict exists $clocked $name] ? [continue] : $name}}]
set unchecked [lmap name $inputs {expr {[dict exists $arcs setup $name] && [dict exists $arcs hold $name] ? [continue] : $name}}]
puts "check_timing_model: [dict size $clocked] of [llength $outputs] outputs have a clock-to-output arc"
puts "check_timing_model: [expr {[llength $inputs] - [llength $unchecked]}] of [llength $inputs] inputs have setup and hold arcs"
if {[llength $unclocked]} {
  puts "check_timing_model: outputs without a clock arc: $unclocked"
}
if {[llength $unchecked]} {
  puts "check_timing_model: inputs without setup and hold: $unchecked"
}
if {![dict size $clocked] || ![dict size [dict get $arcs setup]] || ![dict size [dict get $arcs hold]]} {
  incr failed
}

# Count the check arcs of each clock
# Their values are scalar constraints, which the graph reports as zero, so only clock-to-output delays are compared.
foreach clock {clk axi_clk} {
  foreach figure {setup hold} {
    set count [llength [lsearch -all -index 0 [dict values [dict get $arcs $figure]] $clock]]
    puts "check_timing_model: $count inputs have a $figure arc to $clock"
  }
}

# Compare the corners on clock-to-output delay
puts [format "%-15s %-8s %6s %s" output clock count [join [lmap corner $corners {format "%14s" $corner}] " "]]
foreach clock {clk axi_clk} {
  set low [lrepeat [llength $corners] 1e9]
  set high [lrepeat [llength $corners] -1e9]
  set count 0
  dict for {name entry} $clocked {
    lassign $entry from delays
    if {$from ne $clock} {
      continue
    }
    incr count
    foreach index [lsearch -all $corners *] value $delays {
      lset low $index [expr {min([lindex $low $index], $value)}]
      lset high $index [expr {max([lindex $high $index], $value)}]
    }
  }
  puts [format "%-15s %-8s %6d %s" "all, min..max" $clock $count [join [lmap a $low b $high {format "%14s" [format "%.3f..%.3f" $a $b]}] " "]]
}

# Show a few outputs one by one
foreach name {cmd_ready cpl_valid iss_valid axi_rvalid axi_bvalid} {
  if {[dict exists $clocked $name]} {
    lassign [dict get $clocked $name] clock delays
    puts [format "%-15s %-8s %6s %s" $name $clock "" [join [lmap value $delays {format "%14.3f" $value}] " "]]
  }
}

# Expect the fast corner's clock-to-output delays below the slow corner's
set slow [lindex $corners 0]
set fast [lindex $corners end]
set ordered 0
dict for {name entry} $clocked {
  set delays [lindex $entry 1]
  if {[lindex $delays end] < [lindex $delays 0]} {
    incr ordered
  }
}
puts "check_timing_model: $ordered of [dict size $clocked] outputs are faster at $fast than at $slow"
if {$ordered != [dict size $clocked]} {
  incr failed
}
if {$failed} {
  puts "check_timing_model: FAIL"
  exit 1
}
puts "check_timing_model: pass"
