# Hold repair on a routed database: a delay cell in front of each endpoint that misses hold on the extracted route
# The caller sources reroute.tcl, routed.tcl, held_route.tcl and the settings of HOLD_SETUP, and sets out.

# Endpoints whose hold slack at a flow corner is under the margin: a dict from the pin to its worst slack in ns
proc hold_endpoints {margin} {
  global flow_corners
  set worst [dict create]
  foreach corner [dict keys $flow_corners] {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  return $worst
}

# Put a delay cell between a data pin and its net, on the pin's cell, and return it
proc insert_hold_delay {term name} {
  global hold_repair_cell
  set block [ord::get_db_block]
  # The net takes another name than the cell, since a netlist can not give one name to both
  set net_name ${name}_out
  if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    error "hold: the name $name or $net_name is taken"
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $hold_repair_cell] $name]
  $cell setLocation {*}[[$term getInst] getLocation]
  $cell setPlacementStatus PLACED
  set net [$term getNet]
  set fed [odb::dbNet_create $block $net_name]
  $term disconnect
  $term connect $fed
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $fed
  return $cell
}

# Extract the routed database, and repair every endpoint under the margin, pass by pass
# Each pass measures the route as it stands, in a session of its own, puts a delay cell before each endpoint under
# hold_repair_margin whose setup slack is at least hold_repair_setup_floor, legalizes the new cells with every other
# cell locked where they free the fewest held wires, and routes the changed nets with every other net's wires held,
# freeing the held signal nets that the route's violations cite for up to hold_repair_widen more routes. An endpoint still under the margin
# gets another cell in the next pass. At most budget cells are added. Returns the new cells and the routed nets.
proc repair_hold_routed {odb name tag budget} {
  global out hold_repair_margin hold_repair_setup_floor hold_repair_passes hold_repair_widen
  set cells {}
  set routed {}
  for {set pass 1} {1} {incr pass} {
    extract_routed ${name}_$pass $odb
    set endpoints [hold_endpoints $hold_repair_margin]
    puts [format "%s: pass %d, %d endpoints under %.3f ns of hold slack, worst %.3f ns" $tag $pass [dict size $endpoints] \
      $hold_repair_margin [expr {[sta::worst_slack_cmd min] * 1e9}]]
    if {![dict size $endpoints] || $pass > $hold_repair_passes} {
      break
    }
    set before [signatures]
    set new {}
    dict for {pin slack} $endpoints {
      set pin_name [get_full_name $pin]
      set term [sta::sta_to_db_pin $pin]
      set setup [get_property $pin slack_max]
      if {$term eq "NULL" || [[$term getInst] getMaster] eq "NULL" || [[[$term getInst] getMaster] isBlock]} {
        puts "$tag: $pin_name misses hold by [format %.3f $slack] ns, but is not a standard cell's pin, so it gets no delay cell"
      } elseif {[[$term getMTerm] getSigType] ne "SIGNAL" || [regexp {^(RESET_B|SET_B|CLK|GATE)} [[$term getMTerm] getName]]} {
        puts "$tag: $pin_name misses hold by [format %.3f $slack] ns, but is not a data pin, so it gets no delay cell"
      } elseif {$setup < $hold_repair_setup_floor} {
        puts [format "%s: %s is %.3f ns under the hold margin, but has %.3f ns of setup slack, so it gets no delay cell" \
          $tag $pin_name [expr {$hold_repair_margin - $slack}] $setup]
      } elseif {[llength $cells] + [llength $new] >= $budget} {
        puts "$tag: $pin_name gets no delay cell, since the $budget cells of the repair are spent"
      } else {
        lappend new [insert_hold_delay $term ${name}_delay_[expr {[llength $cells] + [llength $new]}]]
        puts [format "%s: %s, hold slack %.3f ns and setup slack %.3f ns, gets a delay cell" $tag $pin_name $slack $setup]
      }
    }
    if {![llength $new]} {
      break
    }
    lappend cells {*}$new
    legalize_clear_of_wires $new $tag
    foreach net [route_held [clear_changed $before] $new ${name}_$pass $tag $hold_repair_widen] {
      if {$net ni $routed} {
        lappend routed $net
      }
    }
    set odb $out/${name}_$pass.odb
    write_db $odb
  }
  puts "$tag: [llength $cells] delay cells added, [llength $routed] nets routed"
  return [list $cells $routed]
}
