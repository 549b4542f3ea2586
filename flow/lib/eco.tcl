# Functional ECO of revision mcs_eco

source $::env(FLOW_DIR)/lib/util.tcl
source $::env(FLOW_DIR)/lib/reroute.tcl
source $::env(FLOW_DIR)/lib/routed.tcl
source $::env(FLOW_DIR)/lib/held_route.tcl
source $::env(FLOW_DIR)/lib/hold_delay.tcl
source $::env(HOLD_SETUP)
source $::env(FLOW_DIR)/lib/names.tcl
set_thread_count $::env(ECO_THREADS)
set out $::env(STAGE_OUT)
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_antenna_rounds $::env(ECO_ANTENNA_ROUNDS)

# Twelve legalizations for a new cell that meets a clock tree's wire, against the held route's six
# A new cell on a clock tree's li1 or met1 wire has that clock net routed again. The ECO's cells stand in the crowded
# rooms by the seek copies, where after six legalizations run run24's ECO left three dout buffers and five diodes on
# clock wires; its latest-clocked reference register of the rst_n bound (entry_home[24]) came 13 ps later than the
# base's. The ECO legalizes with only the clock trees' wires counted, so the rounds end once no cell meets one.
set place_clear_rounds 12

set mux_cell sky130_fd_sc_hd__mux2_2
set select_cell sky130_fd_sc_hd__and3b_4
set flop_cell sky130_fd_sc_hd__sdfrtp_4
set long_buffer sky130_fd_sc_hd__buf_8
set select_step 400.0
set high_buffer sky130_fd_sc_hd__buf_2
set flop_name u_lane0.write_pricing
set diode_cell sky130_fd_sc_hd__diode_2

# The router violations that the ECO's held routes leave, each as the list of net names that it cites
# Each held route reports the violations on the nets that it routed, against held wires or among themselves; a later
# route of a net replaces what the earlier reports said of it. On run25's base the ECO's routes left 204, 113, 89, 34,
# 226, 9 and 0 on their nets, none routed again for them, and sign-off counted 292 router violations against the
# base's 10 (80 LVS shorts against 7). The clean-up route below works from this list.
set eco_entries {}
proc report_entries {report} {
  set entries {}
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:} $line]} {
      lappend entries [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    }
  }
  close $handle
  if {[llength $entries] != $count} {
    error "eco: $report has $count violations but [llength $entries] source lines"
  }
  return $entries
}
# The violations that stand after a held route: the earlier ones that cite none of its nets, and its report's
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
rename route_held route_held_once
proc route_held {nets cells name {tag eco} {widen_rounds 0}} {
  global eco_entries out
  set routed [route_held_once $nets $cells $name $tag $widen_rounds]
  set eco_entries [after_route $eco_entries $routed $out/held_$name/drc.rpt]
  puts "eco: [llength $eco_entries] router violations stand on the ECO's routes after $name"
  return $routed
}

# Route again, with every other net held, the nets that the violations on the ECO's routes cite, freeing the held
# nets that the new route's violations cite for up to eco_clean_widen more routes; keep the result only if it leaves
# fewer violations, and otherwise put the earlier wires back. A clock tree's net stays held, as in the clean stage.
# The base's hold stage took its violations from 23 to 16 and 6 so on run25's route.
set eco_clean_widen 2
proc clean_eco_route {} {
  global eco_entries eco_clean_widen out rerouted
  set block [ord::get_db_block]
  set clocks [dict create]
  foreach net [clock_nets] {
    dict set clocks $net 1
  }
  set nets {}
  set seen [dict create]
  foreach entry $eco_entries {
    foreach name $entry {
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: a held route's report cites net $name, which the database does not have"
      }
      if {![$net isSpecial] && ![dict exists $clocks $net]} {
        lappend nets $net
      }
    }
  }
  set count [llength $eco_entries]
  puts "eco: clean-up, $count router violations on the ECO's routes cite [llength $nets] nets to route again"
  if {![llength $nets]} {
    return
  }
  set entries $eco_entries
  set routed [route_held $nets {} clean eco $eco_clean_widen]
  if {[llength $eco_entries] < $count} {
    foreach net $routed {
      if {$net ni $rerouted} {
        lappend rerouted $net
      }
    }
    puts "eco: clean-up kept, [llength $routed] nets routed, $count router violations before and [llength $eco_entries] after"
    return
  }
  set names [lmap net $routed {$net getName}]
  set wiring [read_def_wiring $out/held_clean/patched.def $names]
  foreach net $routed {
    if {[dict exists $wiring [$net getName]] && [llength [dict get $wiring [$net getName]]]} {
      put_wiring $net [dict get $wiring [$net getName]]
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set eco_entries $entries
  puts "eco: clean-up left [llength $eco_entries] router violations against $count, so the earlier wires stand"
}

# Find an instance by its netlist name, whose brackets the database keeps escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$term getNet]
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

# Follow a net up through buffers to the first net with another kind of driver
proc source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

proc source_inst {net} {
  set driver [[source_net $net] getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Create a cell at a point in microns and connect its pins
set added {}
proc add_cell {master name x y pins} {
  global added dbu
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  return $inst
}

# The goal on cells_added in the ECO's sign-off configuration, and the ECO's cells that it counts
# Sign-off's count leaves diodes out: run23's ECO added 141 instances, 31 of them diodes, and sign-off counted 110.
set eco_instance_limit 150
proc counted_added {} {
  global added diode_cell
  return [llength [lmap inst $added {expr {[[$inst getMaster] getName] eq $diode_cell ? [continue] : $inst}}]]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Find the seek copies and the faces of their dout pins
proc macro_by_role {role} {
  global macro_role
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [dict get $macro_role $role] [$inst getName]]} {
      return $inst
    }
  }
  error "eco: no macro for $role"
}

set lane_ports {0 {SP0 dout0} 1 {SP0 dout1} 2 {SP1 dout0} 3 {SP1 dout1}}
set room_step [expr {$eco_room_depth / 2.0}]

# Record every signal net's pins before the edit
set before [signatures]

# Find the sources of the CONTROL[1] register's load enable and read-back
# The gate of the CONTROL clock holds config_write[0] = valid & write & local_hit & (word == 0). Synthesis gives it
# a different shape in each netlist: NOR(word != 0, NAND3(valid, write, local_hit)) up to run21, and in run22
# NOR(word != 0, INV(NOR(INV(write), NAND2(local_hit, valid)))) with buffers between. So the product is read by
# its logic: through buffers, inverters, and gates whose wanted output makes every input a literal, for as long as
# the request's valid and write registers lie up the cone; what stays is a literal. The read-back decode is the
# same product with the write bit inverted.
set request_flops {reg_req_valid reg_req_write}
proc cone_has_request {net depth} {
  global request_flops
  set inst [source_inst $net]
  if {$inst eq "NULL"} {
    return 0
  }
  if {[$inst getName] in $request_flops} {
    return 1
  }
  if {$depth == 0 || [regexp {__(s?df|s?dl|dlclkp|sdlclkp)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term isInputSignal] && [$term getNet] ne "NULL" &&
        [cone_has_request [$term getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
proc product_literals {net want} {
  global request_flops
  set inst [source_inst $net]
  if {$inst eq "NULL" || [$inst getName] in $request_flops || ![cone_has_request $net 6]} {
    return [list [list $net $want]]
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(inv|clkinv|nand|nor|and|or)\d?_\d+$} $master -> kind]} {
    error "eco: the CONTROL decode has a $master ([$inst getName]) that this script does not read"
  }
  if {$kind in {inv clkinv}} {
    return [product_literals [pin_net $inst A] [expr {!$want}]]
  }
  if {($kind eq "nand" && !$want) || ($kind eq "and" && $want)} {
    set input_want 1
  } elseif {($kind eq "nor" && $want) || ($kind eq "or" && !$want)} {
    set input_want 0
  } else {
    error "eco: the CONTROL decode needs [$inst getName] ($master) at $want, which is no product"
  }
  set literals {}
  foreach pin {A B C D} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend literals {*}[product_literals [pin_net $inst $pin] $input_want]
    }
  }
  return $literals
}
set control_gate [find_inst {u_registers.g_config_gate[0].u_gate.u_cell}]
set config_write [pin_net $control_gate GATE]
set decode [source_inst $config_write]
if {$decode eq "NULL"} {
  error "eco: config_write\[0\] has no driver"
}
set read_positive {}
set read_negative {}
set request_found {}
foreach literal [product_literals $config_write 1] {
  lassign $literal net want
  set inst [source_inst $net]
  set name [expr {$inst eq "NULL" ? "" : [$inst getName]}]
  if {$name in $request_flops} {
    if {!$want || [[[[source_net $net] getFirstOutput] getMTerm] getName] ne "Q"} {
      error "eco: the CONTROL decode reads $name other than at Q, 1"
    }
    lappend request_found $name
    if {$name eq "reg_req_write"} {
      set want 0
    }
  }
  if {$want} {
    lappend read_positive $net
  } else {
    lappend read_negative $net
  }
}
if {[lsort $request_found] ne [lsort $request_flops]} {
  error "eco: the CONTROL decode holds [join $request_found {, }] of [join $request_flops {, }] once each"
}
set literal_count [expr {[llength $read_positive] + [llength $read_negative]}]
if {[llength $read_negative] > 2 || $literal_count > 4} {
  error "eco: the CONTROL read decode needs [llength $read_positive] true and [llength $read_negative] inverted inputs"
}
puts "eco: config_write\[0\] [$config_write getName]; read decode of [join [lmap net $read_positive {$net getName}] {, }] and not [join [lmap net $read_negative {$net getName}] {, }]"

# Pick the place of the new register
# Lanes first, so that the register sits between the select cells that it feeds.
set lane_muxes [dict create]
set select_points {}
foreach {lane port} $lane_ports {
  lassign $port role bus
  set macro [macro_by_role $role]
  set macro_box [$macro getBBox]
  set points {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set low_term [$macro findITerm "$bus\[$bit\]"]
    set high_term [$macro findITerm "$bus\[[expr {$bit + 16}]\]"]
    lassign [center $low_term] low_x low_y
    lassign [center $high_term] high_x high_y
    set x [expr {($low_x + $high_x) / 2.0 / $dbu}]
    if {abs($low_y - [$macro_box yMin]) < abs($low_y - [$macro_box yMax])} {
      set y [expr {[$macro_box yMin] / double($dbu) - $room_step}]
    } else {
      set y [expr {[$macro_box yMax] / double($dbu) + $room_step}]
    }
    dict set lane_muxes $lane $bit [list $low_term $high_term $x $y]
    lappend points [list $x $y]
  }
  set mean_x [expr {([lindex $points 0 0] + [lindex $points end 0]) / 2.0}]
  lappend select_points [list $mean_x [lindex $points 0 1]]
}
set anchor [list [expr {round([tcl::mathop::+ {*}[lmap point $select_points {lindex $point 0}]] / 4.0 * $dbu)}] \
  [expr {round([tcl::mathop::+ {*}[lmap point $select_points {lindex $point 1}]] / 4.0 * $dbu)}]]

# Tell an ungated clk leaf: clock buffers only up to the port, and no clock gate among its loads
proc free_clk_leaf {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match *dlclkp* [[[$term getInst] getMaster] getName]]} {
      return 0
    }
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [pin_net [$driver getInst] A]
  }
  return 0
}

# Tell whether a point lies in an ECO room
set rooms {}
foreach role {SP0 SP1} {
  set box [[macro_by_role $role] getBBox]
  set depth [expr {round($eco_room_depth * $dbu)}]
  lappend rooms [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  lappend rooms [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
}
proc in_room {point} {
  global rooms
  lassign $point x y
  foreach room $rooms {
    lassign $room x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Choose the chain position: a scan flop in a room on an ungated clk leaf, whose SCD comes from another scan flop
set leaf_verdicts [dict create]
set next_flop ""
set best 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
    continue
  }
  set point [center $inst]
  if {![in_room $point]} {
    continue
  }
  set previous [[$scan_data getNet] getFirstOutput]
  if {$previous eq "NULL" || [[$previous getInst] findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [pin_net $inst CLK]
  set leaf [$clock getName]
  if {![dict exists $leaf_verdicts $leaf]} {
    dict set leaf_verdicts $leaf [free_clk_leaf $clock]
  }
  if {![dict get $leaf_verdicts $leaf]} {
    continue
  }
  set gap [distance $point $anchor]
  if {$next_flop eq "" || $gap < $best} {
    set next_flop $inst
    set best $gap
  }
}
if {$next_flop eq ""} {
  error "eco: no scan flop on an ungated clk leaf in the ECO rooms"
}
set previous_flop [[[$next_flop findITerm SCD] getNet] getFirstOutput]
puts "eco: chain position [[$previous_flop getInst] getName] -> $flop_name -> [$next_flop getName], leaf [[pin_net $next_flop CLK] getName]"

# Take the reset from the nearest buffer of intake_enable's reset tree
set reset_root [source_net [pin_net [find_inst intake_enable] RESET_B]]
set flop_point [center $next_flop]
set reset_net ""
set nearest 0
foreach inst [$block getInsts] {
  set term [$inst findITerm RESET_B]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set gap [distance [center $inst] $flop_point]
  if {$reset_net ne "" && $gap >= $nearest} {
    continue
  }
  if {[source_net [$term getNet]] eq $reset_root} {
    set reset_net [$term getNet]
    set nearest $gap
  }
}
puts "eco: reset from [$reset_net getName]"

# Add the CONTROL[1] register and stitch it into the chain
set pricing [new_net eco_write_pricing]
set pricing_next [new_net eco_write_pricing_next]
lassign [center $next_flop] flop_x flop_y
set flop [add_cell $flop_cell $flop_name [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}] [dict create \
  CLK [pin_net $next_flop CLK] D $pricing_next SCD [pin_net $next_flop SCD] SCE [pin_net $next_flop SCE] \
  RESET_B $reset_net Q $pricing]]
[$next_flop findITerm SCD] connect $pricing

# Load it when CONTROL is written with byte 0 enabled
lassign [center $control_gate] gate_x gate_y
set gate_x [expr {$gate_x / double($dbu)}]
set gate_y [expr {$gate_y / double($dbu)}]
set load [new_net eco_write_pricing_load]
add_cell sky130_fd_sc_hd__and2_1 eco_pricing_load $gate_x $gate_y [dict create \
  A $config_write B [pin_net [find_inst {reg_req_wstrb[0]}] Q] X $load]
# The register sits in the seek copies' room and its load logic by the CONTROL gate in the north band, about
# 1,200 um apart, so each way across gets a buf_8 of its own: on run5's base the register drove its own net of
# 921.8 fF (limit 365.3 fF) with 6.29 ns of slew at ss, since every load hung on it (mcs_eco trial eco5).
set pricing_north [new_net eco_write_pricing_north]
set pricing_mux_out [new_net eco_write_pricing_mux]
add_cell sky130_fd_sc_hd__mux2_1 eco_pricing_mux $gate_x $gate_y [dict create \
  A0 $pricing_north A1 [pin_net [find_inst {append_write_value[1]}] Q] S $load X $pricing_mux_out]
add_cell $long_buffer eco_pricing_next_drive $gate_x $gate_y [dict create A $pricing_mux_out X $pricing_next]
add_cell $long_buffer eco_pricing_north_drive [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}] \
  [dict create A $pricing X $pricing_north]
set pricing_lanes [new_net eco_write_pricing_lanes]
add_cell $long_buffer eco_pricing_lane_drive [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}] \
  [dict create A $pricing X $pricing_lanes]

# Read it back in CONTROL bit 1
# A local read of CONTROL gave 0 in bit 1, so OR the register into the response flop's next state under that read.
set response [find_inst {reg_rsp_rdata[1]}]
set response_next [pin_net $response D]
set control_read [new_net eco_control_read]
set response_merged [new_net eco_response_bit1]
lassign [center $decode] decode_x decode_y
# An and4 with as many inverted inputs as the decode has, its spare true inputs tied to the last true literal
set decode_pins [dict create X $control_read]
set decode_cell [lindex {sky130_fd_sc_hd__and4_4 sky130_fd_sc_hd__and4b_4 sky130_fd_sc_hd__and4bb_4} [llength $read_negative]]
foreach pin {A_N B_N} net $read_negative {
  if {$net ne ""} {
    dict set decode_pins $pin $net
  }
}
set true_pins [lrange {A B C D} [llength $read_negative] end]
foreach pin $true_pins {
  set net [lindex $read_positive [expr {min([lsearch $true_pins $pin], [llength $read_positive] - 1)}]]
  dict set decode_pins $pin $net
}
add_cell $decode_cell eco_control_decode [expr {$decode_x / double($dbu)}] [expr {$decode_y / double($dbu)}] $decode_pins
lassign [center $response] response_x response_y
[$response findITerm D] disconnect
add_cell sky130_fd_sc_hd__a21o_1 eco_response_merge [expr {$response_x / double($dbu)}] [expr {$response_y / double($dbu)}] [dict create \
  A1 $control_read A2 $pricing_north B1 $response_next X $response_merged]
[$response findITerm D] connect $response_merged

# Put a half select in front of each seek_q bit
# The mux goes where the lane's own path leaves the macro net, so that the read-back flops on SP0's dout0 keep the raw word.
set index 0
foreach {lane port} $lane_ports {
  set kind0 [pin_net [find_inst u_lane$lane.l1_kind_q\[0\]] Q]
  set kind1 [pin_net [find_inst u_lane$lane.l1_kind_q\[1\]] Q]
  # The select sits by the lane's kind register and buffers spaced along the way to the row of its 16 muxes drive
  # them, so the kind nets keep short branches: on run5's base the select at the row loaded u_lane0.l1_kind_q[0] with
  # 427.1 fF (limit 102.5 fF), and on run8's base, with one buffer halfway along 1,280 um, the select drove 362.1 fF
  # (limit 297.6 fF). A stage of select_step um or less keeps each under its limit.
  set select_gate [new_net eco_write_half_gate_$lane]
  lassign [center [find_inst u_lane$lane.l1_kind_q\[0\]]] kind_x kind_y
  set kind_x [expr {$kind_x / double($dbu)}]
  set kind_y [expr {$kind_y / double($dbu)}]
  add_cell $select_cell eco_lane_select_$lane $kind_x $kind_y [dict create A_N $kind1 B $kind0 C $pricing_lanes X $select_gate]
  lassign [lindex $select_points $lane] select_x select_y
  set reach [expr {abs($select_x - $kind_x) + abs($select_y - $kind_y)}]
  set stages [expr {max(2, int(ceil($reach / $select_step)))}]
  set stage_in $select_gate
  for {set stage 1} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    if {$stage == $stages - 1} {
      set stage_out [new_net eco_write_half_$lane]
    } else {
      set stage_out [new_net eco_write_half_${lane}_$stage]
    }
    set name eco_lane_select_drive_$lane
    if {$stage > 1} {
      append name _$stage
    }
    add_cell $long_buffer $name [expr {$kind_x + ($select_x - $kind_x) * $share}] [expr {$kind_y + ($select_y - $kind_y) * $share}] \
      [dict create A $stage_in X $stage_out]
    set stage_in $stage_out
  }
  set select $stage_in
  for {set bit 0} {$bit < 16} {incr bit} {
    lassign [dict get $lane_muxes $lane $bit] low_term high_term x y
    set entry [[find_inst u_lane$lane.seek_q\[$bit\]] findITerm D]
    while {1} {
      set net [$entry getNet]
      set driver [$net getFirstOutput]
      if {[llength [$net getITerms]] != 2 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        break
      }
      set entry [[$driver getInst] findITerm A]
    }
    set low [$entry getNet]
    set high [$high_term getNet]
    if {$high eq "NULL"} {
      set high [new_net eco_seek_word_${lane}_[expr {$bit + 16}]]
      $high_term connect $high
    }
    # Keep the macro's own nets short (review item R8: 27.56 fF on each dout pin)
    # Where the lane's path leaves the low half behind a repair buffer, the low net is that buffer's, so the mux stands
    # at the high pin. Where both halves come straight from the macro and each already feeds other cells (SP0's
    # read-back flops and repair buffers), the high half gets a buffer at its pin and the mux stands at the low pin.
    # Otherwise the mux stands between the two pins. On the release base, muxes at the repair buffers' places had
    # loaded SP0's dout0[17] to [24] with 31 to 38 fF.
    lassign [center $low_term] low_x low_y
    lassign [center $high_term] high_x high_y
    set low_x [expr {$low_x / double($dbu)}]
    set high_x [expr {$high_x / double($dbu)}]
    set high_input $high
    if {[$low getFirstOutput] ne $low_term} {
      set x $high_x
      puts [format "eco: lane %d bit %d leaves the macro net at %s, so its mux goes to the high pin (%.1f %.1f)" \
        $lane $bit [[$entry getInst] getName] $x $y]
    } elseif {[llength [$high getITerms]] > 1 && [llength [$low getITerms]] > 2} {
      set high_input [new_net eco_seek_high_${lane}_$bit]
      add_cell $high_buffer eco_seek_high_buffer_${lane}_$bit $high_x $y [dict create A $high X $high_input]
      set x $low_x
      puts [format "eco: lane %d bit %d has loaded halves, so its high half is buffered at %.1f and its mux goes to %.1f" \
        $lane $bit $high_x $x]
    }
    set selected [new_net eco_seek_select_${lane}_$bit]
    $entry disconnect
    add_cell $mux_cell eco_seek_mux_${lane}_$bit $x $y [dict create A0 $low A1 $high_input S $select X $selected]
    $entry connect $selected
  }
}
puts "eco: added [llength $added] cells, [counted_added] of them other than diodes"

# Size up each cell of the ECO whose output path misses setup, or whose output net carries a slow edge
# Lane 0's selects stand by the seek copy's high dout pins, far from where the lane's path leaves the macro net, so
# their outputs are long: on run23's base eco_seek_mux_0_8, a mux2_2, drove 167.7 fF with 1.35 ns of slew at ss, on
# the half-cycle path from u_copy0's dout0[8] to u_lane0.seek_q[8], which missed setup by 0.920 ns at sign-off, and
# eco_seek_mux_0_2 broke its capacitance limit. Each cell of the ECO whose output pin has negative setup slack, or an
# edge over eco_drive_slew at any pin of its net, takes the smallest larger size of its kind that clears both on the
# same wires, or else the largest; on that run's sign-off parasitics, mux2_4 took the path to -0.347 ns and mux2_8
# to -0.005 ns. The cells are sized on the placement's estimate before the first route, since a cell sized after it
# is legalized again and its nets routed on their own: on run24's base that route of seven sized selects left 58
# router violations on its 61 nets. After the first route, passes on the extracted route size what is still weak,
# route the sized cells' nets again, and measure the new route. A larger cell loads its inputs more (a mux2_8's A1
# by 3.5 fF over a mux2_2's), which the dout rounds measure.
set eco_drive_kinds {
  {sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__mux2_4 sky130_fd_sc_hd__mux2_8}
  {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
  {sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__and2_2 sky130_fd_sc_hd__and2_4}
  {sky130_fd_sc_hd__a21o_1 sky130_fd_sc_hd__a21o_2 sky130_fd_sc_hd__a21o_4}
}
# The constraints' limit of 0.75 ns, less the flow's slew margin
set eco_drive_slew [expr {0.75 * (1.0 - $slew_margin / 100.0)}]
set eco_drive_passes 2

# Give a cell's output pin in the timer, its setup slack and the slowest edge on its net, in ns
proc drive_figures {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  set slew 0.0
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    set slew [expr {max($slew, [get_property $other slew_max])}]
  }
  return [list $pin [get_property $pin slack_max] $slew]
}

# Give each sizable cell of the ECO with its sizes, setup slack and slowest edge, as the timer reads them now
proc eco_drive_cells {} {
  global added eco_drive_kinds
  set cells {}
  foreach inst $added {
    set master [[$inst getMaster] getName]
    foreach sizes $eco_drive_kinds {
      if {$master in $sizes} {
        lassign [drive_figures $inst] pin slack slew
        lappend cells [list $inst $sizes $slack $slew]
      }
    }
  }
  return $cells
}

# Size the ECO's cells that miss setup or drive an edge over eco_drive_slew as the timer reads them now, and return
# the sized cells; with last set, none is sized and each is reported as it stays
proc size_weak_cells {label last} {
  global eco_drive_slew
  set weak [lmap cell [eco_drive_cells] {
    expr {[lindex $cell 2] < 0.0 || [lindex $cell 3] > $eco_drive_slew ? $cell : [continue]}
  }]
  puts "eco: $label, [llength $weak] cells of the ECO miss setup or drive an edge over [format %.3f $eco_drive_slew] ns"
  set sized {}
  foreach cell [lsort -real -index 2 $weak] {
    lassign $cell inst kind slack slew
    set from [[$inst getMaster] getName]
    if {$last || $from eq [lindex $kind end]} {
      puts [format "eco: %s (%s) stays with %.3f ns of setup slack and a %.3f ns edge" [$inst getName] $from $slack $slew]
      continue
    }
    foreach master [lrange $kind [expr {[lsearch $kind $from] + 1}] end] {
      replace_cell [get_cells [$inst getName]] $master
      lassign [drive_figures $inst] pin slack slew
      if {$slack >= 0.0 && $slew <= $eco_drive_slew} {
        break
      }
    }
    lappend sized $inst
    puts [format "eco: %s from %s to %s, %.3f ns of setup slack and a %.3f ns edge on the same wires" [$inst getName] \
      $from [[$inst getMaster] getName] $slack $slew]
  }
  return $sized
}

proc repair_eco_drive {} {
  global out eco_drive_passes
  for {set pass 1} {1} {incr pass} {
    write_db $out/drive_$pass.odb
    extract_routed drive_$pass $out/drive_$pass.odb
    file delete $out/drive_$pass.odb
    set before [signatures]
    set sized [size_weak_cells "drive pass $pass" [expr {$pass > $eco_drive_passes}]]
    if {![llength $sized]} {
      break
    }
    place_and_route $sized $before drive_$pass
  }
}

# Size the ECO's weak cells on the placement's estimate before the first route
set_propagated_clock [all_clocks]
estimate_parasitics -placement
size_weak_cells "placement estimate" 0

# The ECO's cells stand in the crowded rooms by the seek copies, where 75 of its 83 cells still met held wires after
# six legalizations and the drifted selects left 45 dout nets to buffer (run run24, its second ECO try), so they keep
# off the clock trees' wires only.
legalize_clear_of_wires $added eco 1
set rerouted [clear_changed $before]
puts "eco: [llength $rerouted] nets to route"
set rerouted [route_held $rerouted $added route]

# Measure each seek-copy dout net as routed, in a session of its own
# OpenRCX rewrites the wires that it reads, so the routed database is saved and extracted elsewhere. Returns each
# dout pin's net capacitance in fF, wire and pins, at the slow corner.
proc dout_loads {name} {
  global out slow_lib macro_libs extract_rules
  set odb $out/$name.odb
  write_db $odb
  set script $out/$name.tcl
  set handle [open $script w]
  puts $handle [join [list "read_liberty $slow_lib" {*}[lmap lib $macro_libs {expr {"read_liberty $lib"}}] "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file [dict get $extract_rules slow]" "write_spef $out/$name.spef" \
    "read_spef $out/$name.spef" {foreach pin [get_pins -hierarchical u_seek_table.u_copy*.u_macro/dout*] {
      sta::redirect_string_begin
      report_net -digits 6 [get_full_name [get_nets -of_objects $pin]]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text match low high]
          || ![regexp {Wire capacitance: ([0-9.]+)} $text match wire]} {
        error "dout_loads: no capacitance for [get_full_name $pin]"
      }
      puts "dout_load: [get_full_name $pin] [expr {($high eq "" ? $low : $high) * 1e3}] [expr {$wire * 1e3}]"
    }}] \n]
  close $handle
  exec openroad -exit -no_init -no_splash -log $out/$name.log $script >/dev/null 2>@1
  set loads [dict create]
  set handle [open $out/$name.log]
  while {[gets $handle line] >= 0} {
    if {[regexp {^dout_load: (\S+) ([0-9.eE+-]+) ([0-9.eE+-]+)$} $line match pin load wire]} {
      dict set loads $pin $load
      # Every dout net has wire from the macro pin: a load of pins alone means that no parasitics were read
      if {$wire <= 0.0} {
        error "dout_loads: $pin has no wire capacitance in $out/$name.log, so its wires were not extracted"
      }
    }
  }
  close $handle
  file delete $odb $out/$name.spef
  if {[dict size $loads] != 128} {
    error "dout_loads: [dict size $loads] dout pins measured in $out/$name.log, not 128"
  }
  return $loads
}

# Buffer by its pin each seek-copy dout net whose routed load comes near the pin's limit (review item R8)
# On run8's base the ECO's routed branches left 7 of the 128 pins over their Liberty limit of 27.56 fF (worst
# 38.38 fF at SP1 dout0[23], with 195 um of wire for a mux 80 um away), and three pins were over in the base itself:
# the router runs the branches in the south band up to 2.4 times their pins' distance, so the load is measured on the
# route rather than foretold from the places. A net over dout_buffer_ff gets a buf_2 by its pin, which drives every
# other load of the net. The nets are extracted with the kit's maximum rules, as sign-off's ss corner is: the
# platform's single rule file read 0.85 to 1.03 times sign-off's figure on run24's ECO, whose u_copy1 dout0[18] it
# read at 23.47 fF against sign-off's 27.66, while the kit's rules read 27.66. The bar leaves 1.56 fF for the
# routes of the later rounds, which measure again.
set dout_buffer_ff 26.0
# Remove the given new cells that still meet a clock tree's li1 or met1 wire, and return the others
# For diodes: a diode there would have the clock net routed again, and the pin that it was for goes without.
proc drop_on_clock_wires {cells} {
  global added
  set bins [bin_boxes [lmap box [low_wire_boxes] {expr {[lindex $box 5] ? $box : [continue]}}]]
  set kept {}
  set dropped [dict create]
  foreach inst $cells {
    set nets [nets_on_cell $bins $inst]
    if {[dict size $nets]} {
      puts "eco: [$inst getName] still meets the clock wires of [join [dict keys $nets] {, }], so it is removed"
      dict set dropped [$inst getName] 1
    } else {
      lappend kept $inst
    }
  }
  set added [lmap inst $added {expr {[dict exists $dropped [$inst getName]] ? [continue] : $inst}}]
  foreach name [dict keys $dropped] {
    odb::dbInst_destroy [[ord::get_db_block] findInst $name]
  }
  return $kept
}

# Legalize new or resized cells where they free the fewest held wires, and route the nets that changed since the
# signatures before with every other net's wires held
proc place_and_route {cells before name {drop_on_clock 0}} {
  global rerouted
  legalize_clear_of_wires $cells eco 1
  if {$drop_on_clock} {
    set cells [drop_on_clock_wires $cells]
  }
  foreach net [route_held [clear_changed $before] $cells $name] {
    if {$net ni $rerouted} {
      lappend rerouted $net
    }
  }
}

proc buffer_dout_pins {name} {
  global dout_buffer_ff rerouted macro_halo dbu high_buffer added eco_instance_limit
  set loads [dout_loads ${name}_check]
  set before [signatures]
  set buffers {}
  dict for {pin load} $loads {
    if {$load <= $dout_buffer_ff} {
      continue
    }
    if {[counted_added] >= $eco_instance_limit} {
      puts [format "eco: %s loads %.2f fF as routed, but the ECO's %d instances are spent" $pin $load $eco_instance_limit]
      continue
    }
    set slash [string last / $pin]
    set macro [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    set term [$macro findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$term getNet]
    set fed [new_net eco_dout_fed_${name}_[llength $buffers]]
    foreach other [$net getITerms] {
      if {$other ne $term} {
        $other disconnect
        $other connect $fed
      }
    }
    # In front of the pin, beyond the macro's halo
    lassign [center $term] pin_x pin_y
    set box [$macro getBBox]
    set step [expr {($macro_halo + 3.0) * $dbu}]
    set y [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax]) ? [$box yMin] - $step : [$box yMax] + $step}]
    lappend buffers [add_cell $high_buffer eco_dout_buffer_${name}_[llength $buffers] \
      [expr {$pin_x / double($dbu)}] [expr {$y / double($dbu)}] [dict create A $net X $fed]]
    puts [format "eco: %s loads %.2f fF as routed, so a buffer by the pin drives its loads" $pin $load]
  }
  puts "eco: $name, [llength $buffers] dout nets buffered at their pins"
  if {[llength $buffers]} {
    place_and_route $buffers $before $name
  }
  return [llength $buffers]
}
buffer_dout_pins dout

repair_eco_drive

# Name the pins of a net that break an antenna rule
proc antenna_pins {net report} {
  set block [ord::get_db_block]
  check_antennas -net [$net getName] -report_file $report
  set pins [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line match inst_name pin_name]} {
      set term [[$block findInst $inst_name] findITerm $pin_name]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      dict set pins $term 1
    }
  }
  close $handle
  return [dict keys $pins]
}

proc pin_list {pins} {
  return [join [lmap pin $pins {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}] {, }]
}

# Protect the routed nets from antennas, a diode beside each violating pin
# repair_antennas would also work on every violating net of the base, so diodes go on the changed nets by hand.
# A pin that still violates with its diode gets no second one, because a diode at the same place changes nothing.
set protected [dict create]
for {set round 1} {1} {incr round} {
  set violators [dict create]
  foreach net $rerouted {
    set pins [antenna_pins $net $out/antenna.rpt]
    if {[llength $pins]} {
      dict set violators $net $pins
    }
  }
  set open_pins [lmap pin [concat {*}[dict values $violators]] {expr {[dict exists $protected $pin] ? [continue] : $pin}}]
  puts "eco: antenna check $round, [dict size $violators] routed nets violate, [llength $open_pins] pins without a diode"
  if {![llength $open_pins] || $round > $eco_antenna_rounds} {
    break
  }
  set before [signatures]
  set diodes {}
  foreach term $open_pins {
    # Within the ECO's instances: on run9's base the diodes of the first round alone took it to 168
    if {[counted_added] >= $eco_instance_limit} {
      puts "eco: [[$term getInst] getName]/[[$term getMTerm] getName] gets no diode, since the ECO's $eco_instance_limit instances are spent"
      continue
    }
    lassign [center [$term getInst]] x y
    set diode [add_cell $diode_cell eco_diode_[llength $added] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict create]]
    [$diode findITerm DIODE] connect [$term getNet]
    lappend diodes $diode
    dict set protected $term 1
  }
  if {![llength $diodes]} {
    break
  }
  place_and_route $diodes $before antenna_$round 1
}
dict for {net pins} $violators {
  puts "eco: [$net getName] still breaks the antenna rule at [pin_list $pins]"
}
puts "eco: added [llength $added] cells, [counted_added] of them other than diodes"

# Clean up the ECO's routes before the last dout rounds, which measure the nets as they then stand
clean_eco_route

# Measure the dout nets again once the diodes are in, and buffer those that later reroutes lengthened
# In the trial on run8's base, rerouting round the diodes raised eight dout nets that had stood under the bar to 24.0
# to 26.5 fF, and routing those eight buffers raised SP1 dout1[19] from 21.08 to 27.99 fF, so the round runs up to
# three times last, until one buffers nothing; the nets that these rounds route get no further diode round.
for {set round 1} {$round <= 3} {incr round} {
  if {![buffer_dout_pins dout_last_$round]} {
    break
  }
}

# Repair hold where the ECO's cells and routes left an endpoint under the margin, within the ECO's instances
# The base is repaired the same way (stage route_hold), so this pass sees only what the ECO changed: run22's ECO
# added 13 fF to a gated clock branch of the queue (entry 5's arrival gate, clkbuf_3_4_0), which took
# entry_home[186]/SCD from -0.021 to -0.073 ns at ss.
set_propagated_clock [all_clocks]
write_db $out/hold_0.odb
lassign [repair_hold_routed $out/hold_0.odb eco_hold eco [expr {$eco_instance_limit - [counted_added]}]] hold_cells hold_nets
lappend added {*}$hold_cells
foreach net $hold_nets {
  if {$net ni $rerouted} {
    lappend rerouted $net
  }
}
file delete $out/hold_0.odb

# Read the ECO's cells on the final route, as the hold pass last extracted it, for the log
set cells [eco_drive_cells]
set slowest [lindex [lsort -real -index 3 $cells] end]
set tightest [lindex [lsort -real -index 2 $cells] 0]
puts [format "eco: ECO cells as finally routed: worst setup slack %.3f ns at %s, slowest edge %.3f ns at %s" \
  [lindex $tightest 2] [[lindex $tightest 0] getName] [lindex $slowest 3] [[lindex $slowest 0] getName]]

# Read the dout loads on the final route, for the log (sign-off's extraction is the measure: make eco-dout-load)
set loads [dout_loads dout_final]
set over [llength [lmap load [dict values $loads] {expr {$load > $dout_buffer_ff ? $load : [continue]}}]]
puts [format "eco: dout nets as finally routed: worst %.2f fF, %d over %.1f fF" \
  [tcl::mathfunc::max {*}[dict values $loads]] $over $dout_buffer_ff]

# Check every routed net once more, since the dout and hold rounds route after the diode round
set late [dict create]
foreach net $rerouted {
  set pins [antenna_pins $net $out/antenna_final.rpt]
  if {[llength $pins]} {
    dict set late $net $pins
  }
}
puts "eco: antenna check on the final route, [dict size $late] of [llength $rerouted] routed nets violate"
dict for {net pins} $late {
  puts "eco: [$net getName] breaks the antenna rule on the final route at [pin_list $pins]"
}

# List the nets that got new wires
set handle [open $out/routed_nets.txt w]
foreach net $rerouted {
  puts $handle [$net getName]
}
close $handle

# Give the registers named after port bits names that the extraction reads back
rename_port_registers

# Fill, connect supplies and save
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
