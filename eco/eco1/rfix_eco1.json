{
  "top": "rfix",
  "files": [
    "build/eco1/src/rtl/rfix_fft_schedule_pkg.sv",
    "build/eco1/src/rtl/rfix_sync.sv",
    "build/eco1/src/rtl/rfix_reset_sync.sv",
    "build/eco1/src/rtl/rfix_clock_gate.sv",
    "build/eco1/src/rtl/rfix_sram_512x32.sv",
    "build/eco1/src/rtl/rfix_sram_256x32.sv",
    "build/eco1/src/rtl/rfix_input_buffer.sv",
    "build/eco1/src/rtl/rfix_window.sv",
    "build/eco1/src/rtl/rfix_regfile.sv",
    "build/eco1/src/rtl/rfix_butterfly.sv",
    "build/eco1/src/rtl/rfix_fft_sequencer.sv",
    "build/eco1/src/rtl/rfix_power.sv",
    "build/eco1/src/rtl/rfix_tile_buffer.sv",
    "build/eco1/src/rtl/rfix_detector.sv",
    "build/eco1/src/rtl/rfix_cluster.sv",
    "build/eco1/src/rtl/rfix_accumulator.sv",
    "build/eco1/src/rtl/rfix_record_out.sv",
    "build/eco1/src/rtl/rfix_config_ring.sv",
    "build/eco1/src/rtl/rfix.sv"
  ],
  "inc": [],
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
      "build/eco1/src/tb/rfix_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=backpressure +seed=2 +cases=build/eco1/src/tests/cases",
      "+test=stall +seed=3 +cases=build/eco1/src/tests/cases",
      "+test=reset_core +seed=4 +ring_ns=50.13 +cases=build/eco1/src/tests/cases",
      "+test=reset_ring +seed=5 +ring_ns=49.87 +cases=build/eco1/src/tests/cases",
      "+test=reset_both +seed=6 +ring_ns=50.21 +cases=build/eco1/src/tests/cases",
      "+test=config_mid +seed=7 +ring_ns=50.31 +cases=build/eco1/src/tests/cases",
      "+test=config_reset +seed=8 +ring_ns=49.93 +cases=build/eco1/src/tests/cases",
      "+test=clutter +seed=9 +cases=build/eco1/src/tests/cases",
      "+test=masked +seed=10 +cases=build/eco1/src/tests/cases",
      "+test=malformed +seed=11 +cases=build/eco1/src/tests/cases",
      "+test=gaps +seed=12 +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/__init__.py",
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
