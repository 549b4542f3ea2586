# Hand-off views

source $::env(FLOW_SETUP)
set_thread_count $::env(VIEWS_THREADS)
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set run $out/run
file mkdir $run

# Read the final database
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "views: $step from $::env(VIEWS_ODB)"

# Read one corner's cells and the typical SRAM views
proc read_corner {corner} {
  global lib_dir macro_libs
  read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach macro_lib $macro_libs {
    read_liberty $macro_lib
  }
}

# Put a comment at the top of a written view
proc add_header {path header} {
  set handle [open $path]
  set body [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle $header
  puts -nonewline $handle $body
  close $handle
}

# List a LEF macro's rectangles as section (pin name or OBS), layer and box in um
proc lef_rects {path} {
  set handle [open $path]
  set section ""
  set layer ""
  set found {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> section] || [regexp {^\s*(OBS)\s*$} $line -> section]} {
      set layer ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend found $section $layer [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $found
}

switch $step {
  abstract {
    # Take off the met5 blockages that kept the router out of the west and east margins
    # They guide routing only (block_strap_margins at global routing); in the abstract they would lie across the strap
    # rows beyond the straps' ends, just where the SoC's straps join the block's.
    set die [$block getDieArea]
    set margins 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "met5" && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax])} {
        odb::dbObstruction_destroy $obstruction
        incr margins
      }
    }
    puts "views: $margins met5 margin blockages of the router taken off"

    # Write the abstract with each used layer obstructed over the block
    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Find the straps' ends and met5's own shapes in an exact abstract
    # The bloated obstruction is one box round the shapes of every layer, and on this block it starts in the west
    # margin, where met1 and met3 wires run, short of the strap ends. Its met5 box is cut back to the straps' ends,
    # so that the SoC's straps reach the supply pins without crossing an obstruction. A met5 wire of the block that
    # runs beyond the straps' ends (in run run5 net10615 ran on met5 to x 11.5 um, between two straps) stays
    # obstructed by a box of its own there.
    set exact $run/${design}_exact.lef
    write_abstract_lef $exact
    set met5 {}
    set straps {}
    foreach {section layer box} [lef_rects $exact] {
      if {$section eq "OBS" && $layer eq "met5"} {
        lappend met5 $box
      } elseif {$section in {VDD VSS} && $layer eq "met5"} {
        lappend straps $box
      }
    }
    file delete $exact
    if {![llength $met5] || ![llength $straps]} {
      error "views: the exact abstract has no met5 obstruction or no met5 supply pin"
    }
    set west [tcl::mathfunc::min {*}[lmap box $straps {lindex $box 0}]]
    set east [tcl::mathfunc::max {*}[lmap box $straps {lindex $box 2}]]
    set south [tcl::mathfunc::min {*}[lmap box [concat $met5 $straps] {lindex $box 1}]]
    set north [tcl::mathfunc::max {*}[lmap box [concat $met5 $straps] {lindex $box 3}]]
    set outside {}
    foreach box $met5 {
      lassign $box x1 y1 x2 y2
      if {$x1 < $west} {
        lappend outside [list $x1 $y1 [expr {min($x2, $west)}] $y2]
      }
      if {$x2 > $east} {
        lappend outside [list [expr {max($x1, $east)}] $y1 $x2 $y2]
      }
    }

    # Cut the met5 obstruction back, and obstruct each met5 shape beyond the straps' ends by itself
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set split [string first "\n  OBS" $text]
    if {$split < 0} {
      error "views: the bloated abstract has no obstructions"
    }
    set obstructions [string range $text $split end]
    set boxes [join [lmap box [linsert $outside 0 [list $west $south $east $north]] {format "RECT %s %s %s %s ;" {*}$box}] "\n        "]
    if {![regsub {(LAYER met5 ;\s*)RECT\s+[^;]*;} $obstructions "\\1$boxes" obstructions]} {
      error "views: the bloated abstract has no met5 obstruction"
    }
    set handle [open $lef w]
    puts -nonewline $handle "[string range $text 0 [expr {$split - 1}]]$obstructions"
    close $handle
    puts "views: met5 obstructed from x $west to $east um, and [llength $outside] met5 shapes beyond the straps' ends"

    # Check that every strap of both supplies is a met5 pin from end to end, clear of every obstruction box
    # A refused abstract is deleted, so that no later step reads it.
    set supply {}
    set blocked {}
    foreach {section layer box} [lef_rects $lef] {
      if {$section in {VDD VSS} && $layer eq "met5"} {
        dict lappend supply $section $box
      } elseif {$section eq "OBS" && $layer eq "met5"} {
        lappend blocked $box
      }
    }
    foreach name {VDD VSS} {
      if {![dict exists $supply $name]} {
        file delete $lef
        error "views: the abstract has no met5 pin on $name"
      }
      foreach box [dict get $supply $name] {
        lassign $box x1 y1 x2 y2
        if {abs($x1 - $west) > 0.001 || abs($x2 - $east) > 0.001} {
          file delete $lef
          error "views: the $name strap at y $y1 runs from x $x1 to $x2 um, not from $west to $east um"
        }
        foreach obstruction $blocked {
          lassign $obstruction a1 b1 a2 b2
          if {$b1 < $y2 && $b2 > $y1 && ($a1 < $x1 - 0.001 || $a2 > $x2 + 0.001)} {
            file delete $lef
            error "views: an obstruction at $obstruction lies across the $name strap at y $y1 beyond its end"
          }
        }
      }
      puts [format "views: %s has %d met5 pins from x %.2f to %.2f um, on a block %.2f um wide" $name \
        [llength [dict get $supply $name]] $west $east [expr {[[$block getDieArea] xMax] / double($dbu)}]]
    }
  }

  netlist {
    # Write the netlist without supplies, fill or taps
    write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $out/$design.v
  }

  spef {
    # Extract the routed wires
    # The rules hold one nominal corner, so the same parasitics serve every corner.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $run/$design.spef
    foreach corner $::env(VIEWS_CORNERS) {
      file copy -force $run/$design.spef $out/${design}_$corner.spef
    }
    file delete $run/$design.spef
  }

  model {
    # Load one corner only
    # With several corners in one session the fast model takes the slow clock-to-output delays.
    set corner $::env(VIEWS_CORNER)
    read_corner $corner
    read_spef $out/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    # Report the worst slacks for the record
    puts [format "views: %s setup %.3f ns, hold %.3f ns" $corner \
      [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

    # Write the timing model
    set lib $out/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $lib
    add_header $lib [join [list "/*" \
      " * $design at $corner in func mode, from [file tail $::env(VIEWS_ODB)] with OpenRCX parasitics" \
      " * The eight SRAM macros have typical Liberty only (TT 1.8 V 25 C), and the model takes no derate, so their" \
      " * typical delays stand at every corner. The extraction rules hold one nominal corner, so the wires are the" \
      " * same at every corner too. No input driver is counted in the arcs. test_mode and scan_en are held at 0," \
      " * so scan paths have no arcs." \
      " */"] \n]
  }

  sdc {
    # Load all three corners, so that each port budget refers to the register nearest the mean arrival at every corner
    set mode $::env(VIEWS_MODE)
    define_corners {*}$::env(VIEWS_CORNERS)
    foreach corner $::env(VIEWS_CORNERS) {
      read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
      foreach macro_lib $macro_libs {
        read_liberty -corner $corner $macro_lib
      }
    }
    read_spef $out/${design}_[lindex $::env(VIEWS_CORNERS) 0].spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)

    # Write the constraints as the tools hold them
    set sdc $out/${design}_$mode.sdc
    write_sdc -no_timestamp -digits 4 $sdc
    add_header $sdc [join [list \
      "# $design in $mode mode, written by write_sdc from [file tail $::env(VIEWS_SDC)] on [file tail $::env(VIEWS_ODB)]" \
      "# Port delays refer to the register clock pins that at_mean_arrival chose with extracted parasitics at all three corners."] \n]
  }

  default {
    error "views: no step $step"
  }
}
puts "views: $step done"
