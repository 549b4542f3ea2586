{
  "top": "mcs",
  "files": [
    "rtl/mcs_pkg.sv",
    "rtl/mcs_sram_512x32.sv",
    "rtl/mcs_sram_256x32.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_synchronizer.sv",
    "rtl/mcs_reset_synchronizer.sv",
    "rtl/mcs_axi.sv",
    "rtl/mcs_crossing.sv",
    "rtl/mcs_registers.sv",
    "rtl/mcs_extent_map.sv",
    "rtl/mcs_band_table.sv",
    "rtl/mcs_seek_table.sv",
    "rtl/mcs_dependency.sv",
    "rtl/mcs_queue.sv",
    "rtl/mcs_intake.sv",
    "rtl/mcs_lane.sv",
    "rtl/mcs_select.sv",
    "rtl/mcs_issue.sv",
    "rtl/mcs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "axi_clk", "period_ns": 26.667, "target_ns": 26.667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mcs_tb",
    "files": ["tb/mcs_tb_pkg.sv", "tb/mcs_tb_ports.sv", "tb/mcs_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=order +seed=2",
      "+test=status +seed=3",
      "+test=destage +seed=4",
      "+test=pricing +seed=5",
      "+test=ready +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=tables +seed=9",
      "+test=model_cases +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mcs_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/mcs/config.mk", "sdc": ["flow/mcs/mcs_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
