# Leaf buffers on spread clock nets (trial)
# Run: env STAGE_IN=tree ODB STAGE_OUT=DIR LEAF_BIN=um LEAF_REACH=um LEAF_CELL=cell FLOW_DIR=flow FLOW_SETUP=...
#   FLOW_SDC=... FUNC_SDC=... openroad -exit scripts/leaf_trial.tcl
# Each clock net whose register sinks span more than LEAF_REACH um (half perimeter) gets one buffer for each
# LEAF_BIN um square bin of its sinks, at their centroid. The result is saved for scripts/clock_slew.tcl and
# scripts/clock_report.tcl; nothing is balanced again.

source $::env(FLOW_DIR)/lib/util.tcl
open_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {$::env(LEAF_BIN) * $dbu}]
set reach [expr {$::env(LEAF_REACH) * $dbu}]
set leaf_master [[ord::get_db] findMaster $::env(LEAF_CELL)]

# Find the clock nets whose register sinks spread beyond the reach
set spread {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [[[$term getInst] getMaster] isSequential]} {
      lappend sinks $term
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach term $sinks {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $reach} {
    lappend spread [list $net $sinks]
  }
}
puts "leaf_trial: [llength $spread] clock nets span more than $::env(LEAF_REACH) um"

# Put each bin's sinks behind a buffer of their own
set added 0
foreach item $spread {
  lassign $item net sinks
  set bins [dict create]
  foreach term $sinks {
    lassign [$term getAvgXY] found x y
    dict lappend bins "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" $term
  }
  dict for {key terms} $bins {
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set leaf_net [odb::dbNet_create $block leaf_clock_$added]
    $leaf_net setSigType CLOCK
    set inst [odb::dbInst_create $block $leaf_master leaf_clock_buffer_$added]
    $inst setLocation [expr {round($sum_x / [llength $terms])}] [expr {round($sum_y / [llength $terms])}]
    $inst setPlacementStatus PLACED
    foreach term $terms {
      $term disconnect
      $term connect $leaf_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $leaf_net
    incr added
  }
}
global_connect
puts "leaf_trial: $added leaf buffers"

# Legalize and save
pad_cells
detailed_placement
file mkdir $::env(STAGE_OUT)
write_db $::env(STAGE_OUT)/tree.odb
