{
  "top": "demotion_engine",
  "files": [
    "rtl/de_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/state_sram.sv",
    "rtl/staging_sram.sv",
    "rtl/dirty_sram.sv",
    "rtl/demotion_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.893, "target_ns": 0.893},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/demotion_engine_func.sdc"]},
  "goal": {"figure": "bench_copy_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
