# Held-net routing of the ECO

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/eco_wires.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
read_views
read_def -continue_on_errors $::env(ECO_DEF)
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Read the nets to route
set to_route [dict create]
set handle [open $::env(ECO_NETS)]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name in $::env(ECO_DEF)"
  }
  dict set to_route $net 1
}
close $handle

# Bin the new cells by place
set boxes {}
set handle [open $::env(ECO_CELLS)]
while {[gets $handle name] >= 0} {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $handle
set cell_bins [bin_boxes $boxes]

# Hold every other signal net as special wiring, which the router keeps as fixed shapes
# Each held segment is also an obstruction while the global router runs, so that it routes around the held wires.
# A held wire on li1 or met1 over a new cell's pins would short them, and the router can not move it, so such a net
# is routed again.
set start [clock seconds]
set held 0
set freed {}
set patched {}
set obstructions {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $to_route $net] && [$net getWire] ne "NULL"} {
    set shapes [wire_shapes [$net getWire] [list bins_meet $cell_bins]]
    if {$shapes eq "free"} {
      dict set to_route $net 1
      lappend freed [$net getName]
    }
  }
  if {[dict exists $to_route $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {$shape eq "patch"} {
        lappend patched [$net getName]
      } elseif {[llength $shape] == 3} {
        odb::dbSBox_create $swire {*}$shape NONE
      } else {
        odb::dbSBox_create $swire {*}$shape NONE
        lappend obstructions [odb::dbObstruction_create $block {*}$shape]
      }
    }
    odb::dbWire_destroy [$net getWire]
    incr held
  }
  $net setSpecial
}
set patched [lsort -unique $patched]

# Add the patch rectangles of held nets from the DEF text
dict for {name ops} [read_def_wiring $::env(ECO_DEF) $patched] {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach rect [wiring_rects $ops] {
    odb::dbSBox_create $swire {*}$rect NONE
  }
}
puts "eco_route: [dict size $to_route] nets to route ([llength $freed] with wires over new cells), $held nets held ([llength $patched] with patches), in [expr {[clock seconds] - $start}] s"

# Route the free nets, without the base route's layer derates
# Every held segment stands as an obstruction here, so the global router already counts the wires that the base's
# derates stand for; with both, run15's ECO saw 508,665 met1 tracks cut to 400,349, needed 23 extra rounds to remove
# its overflow, and routed base nets that met its cells up to six times their base length (net778: 705 to 4,278 um,
# which took setup at sign-off from -2.282 to -5.014 ns through an 882 fF load).
foreach layer [dict keys $route_layer_adjustments] {
  set_global_routing_layer_adjustment $layer 0.0
}
set start [clock seconds]
global_route -allow_congestion -verbose -congestion_report_file $::env(ECO_SCRATCH)/congestion.rpt
puts "eco_route: global route in [expr {[clock seconds] - $start}] s"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set vias_before [llength [$block getVias]]
set start [clock seconds]
detailed_route -output_drc $::env(ECO_REPORT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
puts "eco_route: detailed route in [expr {[clock seconds] - $start}] s"
if {[llength [$block getVias]] != $vias_before} {
  error "eco_route: the router made block vias, which the stage's database does not have"
}

# Write the routed nets for the stage to copy, and name those freed here
write_def $::env(ECO_ROUTED)
set handle [open $::env(ECO_FREED) w]
foreach name $freed {
  puts $handle $name
}
close $handle
