# Miyazaki-MCS scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold test mode, which takes both resets straight from their ports
# scan_en stays free, so capture paths are timed at the test clock too.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views lose their 0.04 ns input limit at run time, so every pin is held to this one
set_max_transition 0.75 [current_design]

# Derates, 10% on the typical-only SRAM views
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port delays count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Core clock ports, both edges
set core_in [get_ports {cmd_valid cmd_data[*] cpl_ready iss_ready head_valid head_data[*] rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {cmd_ready cpl_valid cpl_data[*] iss_valid iss_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 16.0 $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max 16.0 $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out

# AXI4-Lite clock ports and the last chain
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready axi_rst_n scan_in[7]}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[7]}]
set_input_delay {*}$axi_clock -max 16.0 $axi_in
set_input_delay {*}$axi_clock -min 0.0 $axi_in
set_output_delay {*}$axi_clock -max 16.0 $axi_out
set_output_delay {*}$axi_clock -min 0.0 $axi_out

# Bound the request and acknowledge crossing between registers, whose data is held a cycle ahead of its qualifier
# Ports are left out because scan_en and the resets are timed as ordinary test inputs here.
set core_registers [all_registers -clock clk]
set axi_registers [all_registers -clock axi_clk]
set_max_delay 10.0 -ignore_clock_latency -from $core_registers -to $axi_registers
set_max_delay 10.0 -ignore_clock_latency -from $axi_registers -to $core_registers

# Cut hold on the crossing, since the qualifier's two synchronizer stages order the data
set_false_path -hold -from $core_registers -to $axi_registers
set_false_path -hold -from $axi_registers -to $core_registers

# Leave out the reset synchronizers' own flops, whose state nothing reads in test mode
# With test_mode at 1 each reset synchronizer passes its port straight to its output, so stage2_q drives only the
# deselected input of that select and stage1_q only stage2_q. Their recovery and removal against the port judge a
# state that no register or output sees; the removal missed by 0.641 ns at ss in run run5, and a delay cell that met
# it took the 10 ns func bound of rst_n to -1.975 ns. scripts/check_reset_bypass.tcl proves, on each placed and
# final database, that in this mode no timed path leaves stage2_q and every path from stage1_q ends at stage2_q.
set_false_path -from [get_ports {rst_n axi_rst_n}] \
  -to [get_pins {u_core_reset.stage1_q/RESET_B u_core_reset.stage2_q/RESET_B u_axi_reset.stage1_q/RESET_B u_axi_reset.stage2_q/RESET_B}]
