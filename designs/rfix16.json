{
  "top": "rfix",
  "files": [
    "rtl/rfix_fft_schedule_pkg.sv",
    "rtl/rfix_sync.sv",
    "rtl/rfix_reset_sync.sv",
    "rtl/rfix_clock_gate.sv",
    "rtl/rfix_sram_512x32.sv",
    "rtl/rfix_sram_256x32.sv",
    "rtl/rfix_input_buffer.sv",
    "rtl/rfix_window.sv",
    "rtl/rfix_regfile.sv",
    "rtl/rfix_butterfly.sv",
    "rtl/rfix_fft_sequencer.sv",
    "rtl/rfix_power.sv",
    "rtl/rfix_tile_buffer.sv",
    "rtl/rfix_detector.sv",
    "rtl/rfix_cluster.sv",
    "rtl/rfix_accumulator.sv",
    "rtl/rfix_record_out.sv",
    "rtl/rfix_config_ring.sv",
    "rtl/rfix.sv"
  ],
  "inc": [],
  "defines": {
    "RFIX_LANES": 2
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfix_tb",
    "files": [
      "tb/rfix_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=stall +seed=3",
      "+test=reset_core +seed=4 +ring_ns=50.13",
      "+test=reset_ring +seed=5 +ring_ns=49.87",
      "+test=reset_both +seed=6 +ring_ns=50.21",
      "+test=config_mid +seed=7 +ring_ns=50.31",
      "+test=config_reset +seed=8 +ring_ns=49.93",
      "+test=clutter +seed=9",
      "+test=masked +seed=10",
      "+test=malformed +seed=11",
      "+test=gaps +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rfix_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
