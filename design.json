{
  "top": "rtc_collector",
  "files": [
    "rtl/rtc_sync.sv",
    "rtl/rtc_reset_sync.sv",
    "rtl/rtc_reset_copy.sv",
    "rtl/rtc_select_copy.sv",
    "rtl/rtc_clock_gate.sv",
    "rtl/rtc_sram_256x128.sv",
    "rtl/rtc_sram_256x64.sv",
    "rtl/rtc_regfile_128x64.sv",
    "rtl/rtc_ingress.sv",
    "rtl/rtc_numbering.sv",
    "rtl/rtc_bank_slice.sv",
    "rtl/rtc_wave_builder.sv",
    "rtl/rtc_dispatch.sv",
    "rtl/rtc_env_coalescer.sv",
    "rtl/rtc_completion_tracker.sv",
    "rtl/rtc_ahb_slave.sv",
    "rtl/rtc_config.sv",
    "rtl/rtc_counters.sv",
    "rtl/rtc_collector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "fab_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rtc_collector_tb",
    "files": ["model/rtc_model_pkg.sv", "tb/rtc_collector_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=aging",
      "+test=octants",
      "+test=completions",
      "+test=registers",
      "+test=sequence",
      "+test=reset_core +seed=3",
      "+test=reset_fab +seed=4",
      "+test=reset_both +seed=5",
      "+test=status +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtc_collector/setup.tcl",
    "sdc": ["constraints/rtc_collector.func.sdc", "constraints/rtc_collector.shift.sdc"]
  },
  "goal": {"figure": "bench_ingress_rays_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
