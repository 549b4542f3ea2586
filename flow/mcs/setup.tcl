# Miyazaki-MCS flow settings

# Block
set design mcs
set build_dir build/mcs
set kit_dir $build_dir/kit

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set big_sram sky130_sram_2kbyte_1rw1r_32x512_8
set small_sram sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lefs [list $kit_dir/$big_sram.lef $kit_dir/$small_sram.lef]
set macro_libs [list $kit_dir/$big_sram.lib $kit_dir/$small_sram.lib]
set flow_corners [dict create slow $slow_lib fast $fast_lib]
set site unithd

# Synthesis
set clock_period_ps 13333
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}
set abc_script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set tie_separation 5.0
set assign_buffer {sky130_fd_sc_hd__buf_2 A X}

# Floorplan
# Outline fixed at RTL freeze (46% starting utilization at 3:1), so that no later netlist moves it
set core_size {4021.32 1340.96}
set core_margin {13.8 16.32}
set band_share {north 110 center 290 south 110}

# Put macro top edges 0.8 um above a multiple of 6.9 um, where they routed on this kit
set macro_grid_pitch 6.9
set macro_top_offset 0.8
set macro_halo 10.0

# Channels across the macro rows
# About 590 signals cross the extent map row (cmd 98, cpl 40, register bus 90, settings and status 156,
# port-0 write side of the four macros 188, clocks, resets and scan 20). met2 and met4 give 3.26 vertical
# tracks per um, about 1.6 after pin access and adjustment, so they need some 370 um of channel. The central
# channel takes them with room to spare, and each pair channel (80 um, 128 tracks) serves the 16 met3 pins on
# the two short faces beside it. About 140 lane signals cross the south row between the queue and lanes 0
# and 2, which needs 88 um, so the lane channel is 150 um to leave room for the seek copies' port-1 pins.
set row_end_gap 40.0
set pair_channel 80.0
set lane_channel 150.0
set min_channel 60.0
set min_edge_gap 20.0
set mouth_depth 20.0
# Block the narrow channels softly over their whole length rather than at their mouths only
# Cells in the pair channels and row ends took the tracks that EM0, EM3, BT0 and BT1 are reached by (run pad-route),
# and blocking them took global-route overflow from 5,207 to 1,195 (trial pc).
set channels_blocked 1
# Keep a strip along each macro's met4 pin faces, beyond the halo, at this share of the placement density
set pin_strip_depth 30.0
set pin_strip_density 30
set eco_room_depth 40.0
set eco_room_density 55
set crossing_reach {100.0 200.0 150.0}
set crossing_density 20
# No queue cluster: held in its box over the seek copies by anchors, the queue registers tripled the global-route
# overflow (closure trials, second set); the region had held only the queue's clock gates since scan insertion.
set queue_cluster ""
# The queue cluster's box takes this share, in percent, of the placement density (100 leaves it alone)
# With the share at 25 the box overflowed no more on global routing after global placement, at 8% density
# (run queue-box); 65 aims at about a quarter of the cell area after repair.
set queue_density 65
set pin_layer_vertical met2
set pin_layer_horizontal met3
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Macro roles by instance name
set macro_role {
  EM0 *u_extent_map*u_way0_low*
  EM1 *u_extent_map*u_way0_high*
  EM2 *u_extent_map*u_way1_low*
  EM3 *u_extent_map*u_way1_high*
  BT0 *u_band_table*u_bank0*
  BT1 *u_band_table*u_bank1*
  SP0 *u_seek_table*u_copy0*
  SP1 *u_seek_table*u_copy1*
}

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 55.2
set strap5_width 3.2
set strap5_pitch 55.2

# Placement
set thread_count 8
# The logic fills 16% of the free area. At 0.60 it gathered in the central channel and the queue
# cluster and overflowed global routing there (run first-tree), so the placer spreads it further.
set place_density 0.35
set place_routability 0
# Registers held in boxes during global placement, as a pattern and a box in um for each unit
# Anchoring the lanes at their seek copies' dout faces and the select between them took the lane-to-select path from
# -25.4 to -4.4 ns before repair, but global-route overflow rose from 1,131 to 3,653, and to 4,694 with every lane
# north of the copies (closure trials), so no unit is anchored.
set anchor_boxes {}
# Cell padding in sites on each side, for global placement and for every legalization
# Padding of 2 and 1 sites cut the detailed router's violations after two rounds from 130,679 to 73,661 (run pad-trial).
set place_pad_global 2
set place_pad_detail 1
set min_routing_layer met1
set max_routing_layer met5
set min_clock_layer met3
set port_buffer sky130_fd_sc_hd__buf_4
set slew_margin 10
set cap_margin 10

# Routing
# Derate met1 and met2 lightly
# With 0.45 and 0.35 the router overflowed by 43,106 on the placement at density 0.35, by 22,485 with 0.25 and 0.20,
# and by 11,979 with these. More rounds of rip-up made it worse (57,988 after 20).
set route_layer_adjustments {met1 0.15 met2 0.10 met3 0.0 met4 0.0 met5 0.0}
set route_congestion_iterations 5
set route_detail_iterations 64
set antenna_rounds 3
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Scan
set scan_skip_names {stage1_q stage2_q}
set scan_chains {clk 7 axi_clk 1}
