include = "signoff/mcs.limits.toml"
design = "design.json"

[files]
synth = "build/mcs/synth/mcs.v"
odb = "build/mcs/final/mcs.odb"
gds = "build/mcs/final/mcs.gds"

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
