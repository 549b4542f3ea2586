include = "signoff/mcs.limits.toml"
design = "build/eco/src/design.json"

# The synthesized netlist of the patched RTL, and the base layout with the change applied
[files]
synth = "build/eco/synth/mcs.v"
odb = "build/eco/final/mcs.odb"
gds = "build/eco/final/mcs.gds"

[[mode]]
name = "func"
sdc = ["flow/mcs/mcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mcs/mcs_shift.sdc"]

# The flow's copies add a gate area to every input pin, so the router protects them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mcs/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/mcs/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM views limit these inputs to 0.04 ns, which no kit cell drives at any corner. They are held to the SDC's 0.75 ns instead."

# Supplies enter where the SoC's met5 straps continue through the west and east edges
# The points are the straps' ends, as scripts/power_sources.py lists them from the floorplan database.
[power]
sources.VDD = [["met5", 14.80, 71.52], ["met5", 4034.12, 71.52], ["met5", 14.80, 126.72], ["met5", 4034.12, 126.72], ["met5", 14.80, 181.92], ["met5", 4034.12, 181.92], ["met5", 14.80, 237.12], ["met5", 4034.12, 237.12], ["met5", 14.80, 292.32], ["met5", 4034.12, 292.32], ["met5", 14.80, 347.52], ["met5", 4034.12, 347.52], ["met5", 14.80, 402.72], ["met5", 4034.12, 402.72], ["met5", 14.80, 457.92], ["met5", 4034.12, 457.92], ["met5", 14.80, 513.12], ["met5", 4034.12, 513.12], ["met5", 14.80, 568.32], ["met5", 4034.12, 568.32], ["met5", 14.80, 623.52], ["met5", 4034.12, 623.52], ["met5", 14.80, 678.72], ["met5", 4034.12, 678.72], ["met5", 14.80, 733.92], ["met5", 4034.12, 733.92], ["met5", 14.80, 789.12], ["met5", 4034.12, 789.12], ["met5", 14.80, 844.32], ["met5", 4034.12, 844.32], ["met5", 14.80, 899.52], ["met5", 4034.12, 899.52], ["met5", 14.80, 954.72], ["met5", 4034.12, 954.72], ["met5", 14.80, 1009.92], ["met5", 4034.12, 1009.92], ["met5", 14.80, 1065.12], ["met5", 4034.12, 1065.12], ["met5", 14.80, 1120.32], ["met5", 4034.12, 1120.32], ["met5", 14.80, 1175.52], ["met5", 4034.12, 1175.52], ["met5", 14.80, 1230.72], ["met5", 4034.12, 1230.72], ["met5", 14.80, 1285.92], ["met5", 4034.12, 1285.92], ["met5", 14.80, 1341.12], ["met5", 4034.12, 1341.12]]
sources.VSS = [["met5", 14.80, 43.92], ["met5", 4034.12, 43.92], ["met5", 14.80, 99.12], ["met5", 4034.12, 99.12], ["met5", 14.80, 154.32], ["met5", 4034.12, 154.32], ["met5", 14.80, 209.52], ["met5", 4034.12, 209.52], ["met5", 14.80, 264.72], ["met5", 4034.12, 264.72], ["met5", 14.80, 319.92], ["met5", 4034.12, 319.92], ["met5", 14.80, 375.12], ["met5", 4034.12, 375.12], ["met5", 14.80, 430.32], ["met5", 4034.12, 430.32], ["met5", 14.80, 485.52], ["met5", 4034.12, 485.52], ["met5", 14.80, 540.72], ["met5", 4034.12, 540.72], ["met5", 14.80, 595.92], ["met5", 4034.12, 595.92], ["met5", 14.80, 651.12], ["met5", 4034.12, 651.12], ["met5", 14.80, 706.32], ["met5", 4034.12, 706.32], ["met5", 14.80, 761.52], ["met5", 4034.12, 761.52], ["met5", 14.80, 816.72], ["met5", 4034.12, 816.72], ["met5", 14.80, 871.92], ["met5", 4034.12, 871.92], ["met5", 14.80, 927.12], ["met5", 4034.12, 927.12], ["met5", 14.80, 982.32], ["met5", 4034.12, 982.32], ["met5", 14.80, 1037.52], ["met5", 4034.12, 1037.52], ["met5", 14.80, 1092.72], ["met5", 4034.12, 1092.72], ["met5", 14.80, 1147.92], ["met5", 4034.12, 1147.92], ["met5", 14.80, 1203.12], ["met5", 4034.12, 1203.12], ["met5", 14.80, 1258.32], ["met5", 4034.12, 1258.32], ["met5", 14.80, 1313.52], ["met5", 4034.12, 1313.52]]

# Reserved and fixed bits of the interface (Miyazaki-MCS interface, sections on the issue port and the register slave)
[[allow]]
what = "constant_output"
names = ["iss_data[12]", "iss_data[13]", "iss_data[14]", "iss_data[15]", "iss_data[16]", "iss_data[17]", "iss_data[6]", "iss_data[7]"]
reason = "Reserved fields of the issue word, driven 0 as the interface defines them."

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "The register slave answers only OKAY and SLVERR, so the low response bit is always 0."

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "Registers are 32-bit words, so the slave ignores the byte offset within a word."

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "Each reset asserts asynchronously and releases through its domain's reset synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers pass the raw ports, so the tester drives every reset as a timed input."

# Registers go by their netlist names, which flat synthesis takes from the top-level wires
[[crossing]]
scheme = "synchroniser"
from = ["axi_req_valid", "u_crossing.acknowledge_q", "u_crossing.clk_ready_q"]
reason = "Request and acknowledge levels of the register crossing, and the clk domain's reset state seen by the AXI slave."

[[crossing]]
scheme = "qualified"
from = ["axi_req_write", "axi_req_addr", "axi_req_wdata", "axi_req_wstrb", "axi_rsp_rdata", "axi_rsp_error"]
reason = "Request and response words are held from a cycle before their level changes until the other side has taken them."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after synthesis, and the chains drive scan_out in place of the RTL's constant."

# The change adds cells and rewires nets, and leaves the rest of the base as it was
[frozen]
start = "build/mcs/final/mcs.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_lane0.write_pricing"]
reason = "The CONTROL[1] register that the ECO adds is a new sink of an ungated clk leaf in the seek copies' room."

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
