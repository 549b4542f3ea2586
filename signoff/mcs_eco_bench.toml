include = "signoff/mcs.limits.toml"
design = "build/eco/src/design.json"

[[mode]]
name = "func"
sdc = ["flow/mcs/mcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mcs/mcs_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mcs/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/mcs/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after synthesis, and the chains drive scan_out in place of the RTL's constant."
