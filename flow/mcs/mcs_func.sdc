# Miyazaki-MCS functional mode

# Clocks
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name axi_clk -period 26.667 [get_ports axi_clk]
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan and test logic off, since functional use never raises them
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# North edge, core clock (cpl_ready has 7.63 ns left in its own cycle)
set north_in [get_ports {cmd_valid cmd_data[*] cpl_ready rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set north_out [get_ports {cmd_ready cpl_valid cpl_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 5.3 $north_in
set_input_delay {*}$core_clock -min 0.0 $north_in
set_output_delay {*}$core_clock -max 5.3 $north_out
set_output_delay {*}$core_clock -min 0.0 $north_out

# South edge, core clock (iss_ready has 6.23 ns left in its own cycle)
set south_in [get_ports {iss_ready head_valid head_data[*]}]
set south_out [get_ports {iss_valid iss_data[*]}]
set_input_delay {*}$core_clock -max 6.7 $south_in
set_input_delay {*}$core_clock -min 0.0 $south_in
set_output_delay {*}$core_clock -max 6.7 $south_out
set_output_delay {*}$core_clock -min 0.0 $south_out

# AXI4-Lite and its scan chain (axi_bready and axi_rready have 14.27 ns left)
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 12.0 $axi_in
set_input_delay {*}$axi_clock -min 0.0 $axi_in
set_output_delay {*}$axi_clock -max 12.0 $axi_out
set_output_delay {*}$axi_clock -min 0.0 $axi_out
set_input_delay {*}$axi_clock -max 5.3 [get_ports {axi_rst_n scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {axi_rst_n scan_in[7]}]
set_output_delay {*}$axi_clock -max 5.3 [get_ports scan_out[7]]
set_output_delay {*}$axi_clock -min 0.0 [get_ports scan_out[7]]

# Bound the request and acknowledge crossing, whose data is held a cycle ahead of its synchronized qualifier
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axi_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks clk]

# Cut hold on the crossing, since the qualifier's two synchronizer stages order the data
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]

# Bound the asynchronous reset inputs, which release through their own synchronizers
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# Cut hold on the reset inputs, since they assert asynchronously
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
