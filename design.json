{
  "top": "iecc",
  "files": [
    "rtl/iecc_sram_64x28.sv",
    "rtl/iecc_sram_256x64.sv",
    "rtl/iecc_sram_64x256.sv",
    "rtl/iecc_clock_gate.sv",
    "rtl/iecc_sync.sv",
    "rtl/iecc_reset_sync.sv",
    "rtl/iecc_secded_encode.sv",
    "rtl/iecc_secded_decode.sv",
    "rtl/iecc_lane.sv",
    "rtl/iecc_hold_buffer.sv",
    "rtl/iecc_error_counter.sv",
    "rtl/iecc_error_log.sv",
    "rtl/iecc_regs.sv",
    "rtl/iecc_clock_reset.sv",
    "rtl/iecc_indirection_table.sv",
    "rtl/iecc_check_cache.sv",
    "rtl/iecc_request_pipeline.sv",
    "rtl/iecc_command_arbiter.sv",
    "rtl/iecc_write_buffer.sv",
    "rtl/iecc_read_tracker.sv",
    "rtl/iecc_copy_engine.sv",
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
    "files": [
      "model/iecc_model_pkg.sv",
      "tb/iecc_tb_pkg.sv",
      "tb/iecc_scheduler_model.sv",
      "tb/iecc_phy_model.sv",
      "tb/iecc_port_checks.sv",
      "tb/iecc_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=hazards",
      "+test=errors",
      "+test=retire",
      "+test=core_reset",
      "+test=reg_port",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=error_counts",
      "+test=copy_writebacks +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iecc_model_pkg.sv",
  "macros": ["fakeram7_64x28", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/iecc_func.sdc"]},
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
