# Route again the nets that the routed database's router violations cite, with every other net's wires held
# The router's rounds and the further call leave violations that they no longer move, since each round reworks the
# places where violations are with every net there free. Here the nets that a violation cites are routed from
# nothing in a scratch session in which every other net's wires stand as fixed shapes (route_held, as the hold stage
# and the ECO route their nets), with the held nets that the new route's violations cite freed for up to
# route_clean_widen more routes, the route with the fewest violations kept, and the result is kept only if it leaves
# fewer violations than the input. A clock tree's net is never routed again, so the trees' wires stay as built.
# No antenna repair is made here: repair_antennas on this routed database put 2,269 diodes on its 542 nets over the
# ratio, 1,930 of which met held li1 or met1 wires after six legalizations (92 a clock tree's), and the scratch route
# of the nets that they freed stood at 48,831 violations two thirds into its first round (a trial on run run25's
# detailed route, one round on two threads).

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/route_rounds.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/held_route.tcl
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
source $::env(ROUTE_SETUP)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::env(ECO_THREADS) $thread_count
set ::env(ECO_ROUTE_ITERATIONS) $route_detail_iterations
set route_clean_widen 2

proc read_count {path} {
  set handle [open $path]
  set count [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $count]} {
    error "clean: $path holds no count"
  }
  return $count
}

proc report_name {path} {
  global out
  set handle [open $path]
  set name [string trim [read $handle]]
  close $handle
  return $out/$name
}

# The violations of a router report, each as the list of net names that it cites
proc report_entries {report} {
  set entries {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      lappend entries [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    }
  }
  close $handle
  if {[llength $entries] != [count_violations $report]} {
    error "clean: $report has [count_violations $report] violations but [llength $entries] source lines"
  }
  return $entries
}

# The violations that stand after a held route of some nets: the earlier ones that cite none of them, since both
# their nets stood fixed in the scratch route, which does not report them, and those of the route's report
proc after_route {entries routed report} {
  set names [dict create]
  foreach net $routed {
    dict set names [$net getName] 1
  }
  set kept {}
  foreach entry $entries {
    set cited 0
    foreach name $entry {
      if {[dict exists $names $name]} {
        set cited 1
        break
      }
    }
    if {!$cited} {
      lappend kept $entry
    }
  }
  return [concat $kept [report_entries $report]]
}

proc write_lines {path lines} {
  set handle [open $path w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

# The report of the route-repair stage's output
set count [read_count $out/repaired_violations.txt]
set report [report_name $out/repaired_report.txt]
set entries [report_entries $report]
if {[llength $entries] != $count} {
  error "clean: $report lists [llength $entries] violations, where the route-repair stage counted $count"
}
puts "clean: $count router violations in $report"
set clocks [dict create]
foreach net [clock_nets] {
  dict set clocks $net 1
}
set routed_all {}
set written 0

# The nets that the violations cite, other than a clock tree's and the supplies
set nets {}
set held_clock 0
set special 0
set seen [dict create]
foreach entry $entries {
  foreach name $entry {
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clean: $report cites net $name, which the database does not have"
    } elseif {[$net isSpecial]} {
      incr special
    } elseif {[dict exists $clocks $net]} {
      incr held_clock
    } else {
      lappend nets $net
    }
  }
}
puts "clean: [llength $nets] nets to route again; $held_clock clock nets and $special supply nets cited and held"
if {[llength $nets]} {
  set routed [route_held $nets {} clean clean $route_clean_widen]
  set after [after_route $entries $routed $out/held_clean/drc.rpt]
  puts "clean: [llength $routed] nets routed, [llength $after] router violations after (input $count)"
  if {[llength $after] < $count} {
    set entries $after
    set count [llength $after]
    lappend routed_all {*}$routed
    write_db $out/${design}_clean.odb
    set written 1
  } else {
    puts "clean: the route did not lower the count, so the input stands"
  }
}

if {!$written} {
  file copy -force $::env(STAGE_IN) $out/${design}_clean.odb
}
write_lines $out/clean_violations.txt [list $count]
write_lines $out/clean_nets.txt [lmap net $routed_all {$net getName}]
write_lines $out/clean_entries.txt $entries
puts "clean: $count router violations, [llength $routed_all] nets routed again"
