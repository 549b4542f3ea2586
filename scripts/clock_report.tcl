# Clock skew and insertion delay

source $::env(FLOW_DIR)/lib/util.tcl
set odb $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)

# Load one corner only
# With both corners in one session the latencies of the two mix, so each corner gets its own run.
read_db $odb
define_corners $corner
read_liberty -corner $corner [dict get $flow_corners $corner]
foreach macro_lib $macro_libs {
  read_liberty -corner $corner $macro_lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -placement
puts "clock_report: $odb at $corner"

# Sort the sinks of a clock into free, gated and macro groups
# The tree builder names each net after the root net of its own tree, which is the gate's output below a clock gate.
proc sink_group {pin clock} {
  if {[string match sky130_sram* [[[$pin instance] cell] name]]} {
    return macro
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![regexp {^clknet_(?:leaf_)?(?:[0-9]+_)+(?:_leaf_)?(.+)$} $net -> root]} {
    set root $net
  }
  if {$root in [list $clock ${clock}_regs ${clock}_macros]} {
    return free
  }
  return gated
}

# Measure the late arrival of the rising edge at every sink
# Take the rising transition only, since the worst arrival of any edge can be a later edge of the clock.
sta::worst_slack_cmd max
set failed 0
foreach clock {clk axi_clk} {
  set arrivals [dict create]
  set pins [lsort -unique [all_registers -clock $clock -clock_pins]]
  set bare_sinks 0
  if {$clock eq "clk"} {
    foreach pin [get_pins -quiet -hierarchical {*/clk0 */clk1}] {
      lappend pins $pin
    }
    set pins [lsort -unique $pins]
  }
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      puts "clock_report: FAIL no arrival at [get_full_name $pin]"
      incr failed
      continue
    }
    if {[get_full_name [get_nets -of_objects $pin]] eq $clock} {
      incr bare_sinks
    }
    set arrival [expr {[$path arrival] * 1e9}]
    dict lappend arrivals [sink_group $pin $clock] $arrival
    dict lappend arrivals all $arrival
  }
  if {$bare_sinks} {
    puts "clock_report: FAIL $bare_sinks sinks of $clock hang on the port net, with no tree above them"
    incr failed
  }
  if {![dict exists $arrivals all]} {
    puts "clock_report: FAIL $clock reaches no sink"
    incr failed
    continue
  }
  puts [format "%-8s %-6s %6s %9s %9s %9s %9s" clock group sinks min_ns mean_ns max_ns skew_ns]
  foreach group {free gated macro all} {
    if {![dict exists $arrivals $group]} {
      continue
    }
    set values [dict get $arrivals $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}

# Find the registers that feed a net, through at most depth gates
proc feeding_registers {net depth} {
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend found {*}[feeding_registers [$term getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Find the registers that capture a net, through at most depth gates
proc capturing_registers {net depth} {
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[capturing_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Return the late rising arrival at a pin in ns, or nothing
proc late_arrival {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return {}
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" ? {} : [$path arrival] * 1e9}]
}

# Compare each macro port's clock with the registers on its paths
puts [format "%-36s %-4s %8s %6s %8s %6s %8s" macro port clock_ns feed feed_ns capture capture_ns]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {0 1} {
    set feed {}
    set capture {}
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {[regexp "^(addr|din|csb|web|wmask)$port" $pin]} {
        lappend feed {*}[feeding_registers [$term getNet] 16]
      } elseif {[regexp "^dout$port" $pin]} {
        lappend capture {*}[capturing_registers [$term getNet] 16]
      }
    }
    set means {}
    foreach group [list $feed $capture] {
      set values {}
      foreach register [lsort -unique $group] {
        lappend values {*}[late_arrival [$register getName]/CLK]
      }
      lappend means [llength $values] [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
    }
    set clock [late_arrival [$inst getName]/clk$port]
    if {$clock eq ""} {
      puts "clock_report: FAIL no arrival at [$inst getName]/clk$port"
      incr failed
      continue
    }
    puts [format "%-36s clk%d %8.3f %6d %8.3f %6d %8.3f" [$inst getName] $port $clock {*}$means]
  }
}

# Check for an ungated leaf buffer in each ECO room strip
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach role {SP0 SP1} {
  set macro [lsearch -inline -glob [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}] \
    [dict get $macro_role $role]]
  set box [[$block findInst $macro] getBBox]
  set depth [expr {round($eco_room_depth * $dbu)}]
  foreach {side bottom top} [list north [$box yMax] [expr {[$box yMax] + $depth}] south [expr {[$box yMin] - $depth}] [$box yMin]] {
    set leaves {}
    foreach inst [$block getInsts] {
      if {![string match *clkbuf* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x > [$box xMax] || $y < $bottom || $y >= $top} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [regexp {^clknet_leaf_[0-9]+_clk(_regs)?$} [$net getName]]} {
        lappend leaves [$inst getName]
      }
    }
    if {[llength $leaves]} {
      puts "clock_report: $side room of $role holds ungated leaves [join $leaves {, }]"
    } else {
      puts "clock_report: FAIL no ungated leaf in the $side room of $role"
      incr failed
    }
  }
}

if {$failed} {
  exit 1
}
