{
  "top": "demotion_engine",
  "files": [
    "rtl/de_pkg.sv",
    "rtl/access_ingress.sv",
    "rtl/access_skid_buffer.sv",
    "rtl/apb_interface.sv",
    "rtl/bank_field.sv",
    "rtl/bank_scheduler.sv",
    "rtl/clock_gate.sv",
    "rtl/commit_unit.sv",
    "rtl/copy_control.sv",
    "rtl/copy_path.sv",
    "rtl/core_registers.sv",
    "rtl/demotion_engine.sv",
    "rtl/dirty_sram.sv",
    "rtl/dirty_tracker.sv",
    "rtl/read_engine.sv",
    "rtl/recent_frame_filter.sv",
    "rtl/register_block.sv",
    "rtl/request_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/rmw_unit.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/staging_buffer.sv",
    "rtl/staging_sram.sv",
    "rtl/state_bank.sv",
    "rtl/state_sram.sv",
    "rtl/sweep_control.sv",
    "rtl/sweep_hand.sv",
    "rtl/synchronizer.sv",
    "rtl/victim_queue.sv",
    "rtl/write_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demotion_engine_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/access_lane.sv",
      "tb/axi_read_memory.sv",
      "tb/axi_write_memory.sv",
      "tb/remap_receiver.sv",
      "tb/apb_requester.sv",
      "tb/demotion_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sweep_sets +seed=2",
      "+test=state +seed=3",
      "+test=r1 +seed=4",
      "+test=r2 +seed=5",
      "+test=r3 +seed=6",
      "+test=r4 +seed=7",
      "+test=r5 +seed=8",
      "+test=r6 +seed=9",
      "+test=resets +seed=10",
      "+test=regs +seed=11",
      "+test=model_cex +seed=12"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": {
      "BENCH_ENGINE": "demotion_engine",
      "BENCH_NUM_BANKS": "32",
      "EXPECTED_ID": "32'h44450005"
    },
    "data": []
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/demotion_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
