{
  "top": "iecc",
  "files": [
    "rtl/iecc_sram_64x28.sv",
    "rtl/iecc_sram_256x64.sv",
    "rtl/iecc_sram_64x256.sv",
    "rtl/iecc_clock_gate.sv",
    "rtl/iecc_sync.sv",
    "rtl/iecc_reset_sync.sv",
    "rtl/iecc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "iecc_tb",
    "files": ["tb/iecc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/iecc_model_pkg.sv",
  "macros": ["fakeram7_64x28", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/iecc_func.sdc"]},
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
