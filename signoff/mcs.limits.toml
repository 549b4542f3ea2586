# Miyazaki-MCS media cache scheduler: the specification's limits

kind = "block"
kit = "sky130hd"

# planned size: the 36,000-cell estimate (sign-off allows 1.5 times it)
cells = 36000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# macro power assumed for the IR analysis
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_delay_ns = 10.0

# core and AXI4-Lite clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.40]

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# north edge, core clock
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# north edge, AXI4-Lite clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# south edge
[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "head_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# remaining north-edge ports: resets, test
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# throughput and latency, from the bench's workload run
[[goal]]
figure = "bench_accepts_per_cycle"
min = 1.0

[[goal]]
figure = "bench_issue_latency_cycles"
max = 5

[[goal]]
figure = "rerank_cycles_beyond_sweep"
value = "bench_rerank_cycles - bench_queue_depth / 4"
max = 5

# outline fixed at RTL freeze: 46% starting utilization at 3:1
# (core 4,021.32 x 1,340.96 um, die 4,048.92 x 1,373.60 um)
[[goal]]
figure = "die_area_um2"
min = 5550000
max = 5573000
