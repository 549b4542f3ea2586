# Miyazaki-MCS floorplan

source $::env(FLOW_DIR)/lib/util.tcl
set out $::env(STAGE_OUT)

# Read the netlist
read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master and instance name
set macro_masters [list $big_sram $small_sram]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {role pattern} $macro_role {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "floorplan: $role matches [llength $found] macros with $pattern"
  }
  set macro($role) [$block findInst [lindex $found 0]]
  set master [[$macro($role) getMaster] getName]
  set expected [expr {[string match SP* $role] ? $small_sram : $big_sram}]
  if {$master ne $expected} {
    error "floorplan: $role is $master, not $expected"
  }
}
if {[llength $macros] != 8} {
  error "floorplan: [llength $macros] macros found, 8 expected"
}

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the frozen core outline
set site_width 0.46
set row_height 2.72
lassign $core_size core_width core_height
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Read the macro sizes
set big_width [expr {[[$macro(EM0) getMaster] getWidth] / double($dbu)}]
set big_height [expr {[[$macro(EM0) getMaster] getHeight] / double($dbu)}]
set small_width [expr {[[$macro(SP0) getMaster] getWidth] / double($dbu)}]
set small_height [expr {[[$macro(SP0) getMaster] getHeight] / double($dbu)}]

# Check that both macro rows fit the width
set extent_row [expr {4 * $big_width + 2 * $row_end_gap + 2 * $pair_channel + $min_channel}]
set south_row [expr {2 * $big_width + 2 * $small_width + $lane_channel + 2 * $row_end_gap + 2 * $min_channel}]
foreach {name need} [list "extent map row" $extent_row "south row" $south_row] {
  if {$need > $core_width} {
    error [format "floorplan: the %s needs %.1f um of %.1f" $name $need $core_width]
  }
}

# Share the logic height among the three bands
set logic_height [expr {$core_height - 2 * $big_height}]
set share_total [tcl::mathop::+ {*}[dict values $band_share]]
set north_band [expr {$logic_height * [dict get $band_share north] / $share_total}]
set south_band [expr {$logic_height * [dict get $band_share south] / $share_total}]
if {$south_band < $eco_room_depth + $macro_halo + $min_edge_gap} {
  error [format "floorplan: the south band of %.1f um is too shallow" $south_band]
}

# Create the die, core and tracks
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/make_tracks.tcl

# Put a macro top edge just above a multiple of the grid pitch
proc snap_top {top} {
  global macro_grid_pitch macro_top_offset
  return [expr {$macro_grid_pitch * floor(($top - $macro_top_offset) / $macro_grid_pitch) + $macro_top_offset}]
}

# Round a position to the site grid
proc snap_x {x} {
  global core_left site_width
  return [expr {$core_left + $site_width * round(($x - $core_left) / $site_width)}]
}

# Place the extent map row below the north band
# Each read face (dout1) turns south to the intake back end and each port-1 side faces the central channel.
set extent_top [snap_top [expr {$core_top - $north_band}]]
set extent_bottom [expr {$extent_top - $big_height}]
set position(EM0) [list [snap_x [expr {$core_left + $row_end_gap}]] $extent_bottom MX]
set position(EM1) [list [snap_x [expr {[lindex $position(EM0) 0] + $big_width + $pair_channel}]] $extent_bottom MX]
set position(EM3) [list [snap_x [expr {$core_right - $row_end_gap - $big_width}]] $extent_bottom R180]
set position(EM2) [list [snap_x [expr {[lindex $position(EM3) 0] - $pair_channel - $big_width}]] $extent_bottom R180]

# Place the south row above the south band
# Band table reads face north to intake, and each seek copy turns its port-1 side to the lane channel.
set south_top [snap_top [expr {$core_bottom + $south_band + $big_height}]]
set center_x [expr {($core_left + $core_right) / 2.0}]
set position(BT0) [list [snap_x [expr {$core_left + $row_end_gap}]] [expr {$south_top - $big_height}] R0]
set position(BT1) [list [snap_x [expr {$core_right - $row_end_gap - $big_width}]] [expr {$south_top - $big_height}] MY]
set position(SP0) [list [snap_x [expr {$center_x - $lane_channel / 2.0 - $small_width}]] [expr {$south_top - $small_height}] R0]
set position(SP1) [list [snap_x [expr {$center_x + $lane_channel / 2.0}]] [expr {$south_top - $small_height}] MY]

foreach role {EM0 EM1 EM2 EM3 BT0 SP0 SP1 BT1} {
  lassign $position($role) x y orient
  place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation $orient -exact
  $macro($role) setPlacementStatus FIRM
  set box [$macro($role) getBBox]
  puts [format "floorplan: %s %s at (%.2f %.2f) %s" $role [$macro($role) getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}
set channel(central) [expr {[lindex $position(EM2) 0] - [lindex $position(EM1) 0] - $big_width}]
set channel(lane) [expr {[lindex $position(SP1) 0] - [lindex $position(SP0) 0] - $small_width}]
puts [format "floorplan: central channel %.1f um, lane channel %.1f um, pair channels %.1f um" \
  $channel(central) $channel(lane) $pair_channel]

# Keep a placement halo round every macro
# Global placement ignores instance halos, so a hard blockage covers each one too.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  set grown [lmap value [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] {expr {$value / double($dbu)}}]
  create_blockage -region $grown
}

# Cut rows under the macros and halos, and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
puts "floorplan: [llength [$block getRows]] row segments after cutting"

# Block the mouths of the narrow channels softly
# Global placement fills channels between macros and leaves their mouths congested, while repair buffers may still go there.
proc macro_box {inst} {
  global dbu
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
proc mouth_blockages {left_box right_box} {
  global mouth_depth channels_blocked
  set x1 [lindex $left_box 2]
  set x2 [lindex $right_box 0]
  set bottom [expr {max([lindex $left_box 1], [lindex $right_box 1])}]
  set top [expr {min([lindex $left_box 3], [lindex $right_box 3])}]
  if {$channels_blocked} {
    create_blockage -region [list $x1 $bottom $x2 $top] -soft
    return
  }
  create_blockage -region [list $x1 [expr {$top - $mouth_depth}] $x2 $top] -soft
  create_blockage -region [list $x1 $bottom $x2 [expr {$bottom + $mouth_depth}]] -soft
}
foreach {left right} {EM0 EM1 EM2 EM3 SP0 SP1} {
  mouth_blockages [macro_box $macro($left)] [macro_box $macro($right)]
}
foreach role {EM0 BT0} {
  mouth_blockages [list $core_left [lindex [macro_box $macro($role)] 1] $core_left [lindex [macro_box $macro($role)] 3]] [macro_box $macro($role)]
}
foreach role {EM3 BT1} {
  mouth_blockages [macro_box $macro($role)] [list $core_right [lindex [macro_box $macro($role)] 1] $core_right [lindex [macro_box $macro($role)] 3]]
}

# Thin out the logic along the met4 pin faces
# Cells filled these strips up to 73% (run pad-route), and the router then had no room to bring the din, dout and
# wmask wires down from met4. The seek copies' faces are held by the ECO room below.
foreach role {EM0 EM1 EM2 EM3 BT0 BT1} {
  lassign [macro_box $macro($role)] x1 y1 x2 y2
  set y_top [expr {$y2 + $macro_halo}]
  set y_bottom [expr {$y1 - $macro_halo}]
  create_blockage -region [list $x1 $y_top $x2 [expr {$y_top + $pin_strip_depth}]] -max_density $pin_strip_density
  create_blockage -region [list $x1 [expr {$y_bottom - $pin_strip_depth}] $x2 $y_bottom] -max_density $pin_strip_density
}

# Thin out the logic where the centre band meets the central channel
# Global routing overflowed at both ends of the queue, where nets between the channel, the queue and the west and east
# bands turn round the extent map and seek table corners (run first-tree). Fewer cells there leave tracks for them.
lassign [macro_box $macro(EM1)] em1_x1 em1_y1 em1_x2 em1_y2
lassign [macro_box $macro(EM2)] em2_x1 em2_y1 em2_x2 em2_y2
lassign [macro_box $macro(SP0)] sp0_x1 sp0_y1 sp0_x2 sp0_y2
lassign $crossing_reach inside outside above
set crossing_bottom [expr {$sp0_y2 + $eco_room_depth}]
create_blockage -region [list [expr {$em1_x2 - $inside}] $crossing_bottom [expr {$em1_x2 + $outside}] [expr {$em1_y1 + $above}]] \
  -max_density $crossing_density
create_blockage -region [list [expr {$em2_x1 - $outside}] $crossing_bottom [expr {$em2_x1 + $inside}] [expr {$em2_y1 + $above}]] \
  -max_density $crossing_density

# Hold the ECO room in front of the seek copies' dout pins at low density
foreach role {SP0 SP1} {
  lassign [macro_box $macro($role)] x1 y1 x2 y2
  create_blockage -region [list $x1 $y2 $x2 [expr {$y2 + $eco_room_depth}]] -max_density $eco_room_density
  create_blockage -region [list $x1 [expr {$y1 - $eco_room_depth}] $x2 $y1] -max_density $eco_room_density
}

# The queue cluster's box, above the lane channel between the seek copies' outer edges
set queue_left [lindex $position(SP0) 0]
set queue_right [expr {[lindex $position(SP1) 0] + $small_width}]
set queue_bottom [expr {$south_top + $eco_room_depth}]
set queue_top [expr {$extent_bottom - $macro_halo}]

# Keep the queue registers in one cluster in that box
# Only registers keep their module's name in the flat netlist, so they anchor the cluster and the logic follows.
# An empty pattern leaves the queue free. (The placement came out the same without the region in run pad-trial.)
if {$queue_cluster ne ""} {
  set region [odb::dbRegion_create $block queue]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($queue_left * $dbu)}] [expr {round($queue_bottom * $dbu)}] \
    [expr {round($queue_right * $dbu)}] [expr {round($queue_top * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $queue_cluster [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "floorplan: queue cluster of %d registers in (%.1f %.1f) to (%.1f %.1f)" \
    $members $queue_left $queue_bottom $queue_right $queue_top]
}

# Thin out the logic over the queue cluster
# Detailed routing left most of its violations there (run signoff-first), where through traffic between the
# north and south rows meets the queue's own wires. Global placement multiplies this share into its target.
if {$queue_density < 100} {
  create_blockage -region [list $queue_left $queue_bottom $queue_right $queue_top] -max_density $queue_density
  puts [format "floorplan: queue cluster held to %d%% of the placement density" $queue_density]
}

# Group the pins by interface on the north and south edges
# Groups are laid out side by side from the channel that their logic uses, at twice the room that their pins need.
proc port_names {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]]
}
proc lay_out_pins {edge center groups} {
  global pin_pitch pin_group_gap
  set names {}
  set widths {}
  foreach {group patterns} $groups {
    set found [port_names $patterns]
    lappend names $found
    lappend widths [expr {2 * $pin_pitch * [llength $found]}]
  }
  set total [expr {[tcl::mathop::+ {*}$widths] + $pin_group_gap * ([llength $widths] - 1)}]
  set from [expr {$center - $total / 2.0}]
  foreach {group patterns} $groups found $names width $widths {
    set to [expr {$from + $width}]
    set_io_pin_constraint -pin_names $found -region $edge:[format %.2f $from]-[format %.2f $to]
    puts [format "floorplan: %s, %d pins on the %s edge from %.1f to %.1f um" $group [llength $found] $edge $from $to]
    set from [expr {$to + $pin_group_gap}]
  }
}
set pin_pitch 1.84
set pin_group_gap 20.0
set central_x [expr {[lindex $position(EM1) 0] + $big_width + $channel(central) / 2.0}]
set lane_x [expr {[lindex $position(SP0) 0] + $small_width + $channel(lane) / 2.0}]
lay_out_pins top $central_x {
  axi {axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp*}
  test {clk axi_clk rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}
  cmd {cmd_*}
  cpl {cpl_*}
}
lay_out_pins bottom $lane_x {
  iss {iss_*}
  head {head_*}
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 4 -min_distance_in_tracks \
  -exclude left:* -exclude right:*

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VPWR$|^VPB$|^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^VGND$|^VNB$|^vssd1$} -ground
global_connect

# Build the grid: rails, met4 straps in the logic, met5 over the whole strip
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Tie the macros' met4 supply pins to the met5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Save
write_db $out/$design.odb
report_design_area
