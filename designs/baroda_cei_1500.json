{
  "top": "baroda_cei",
  "files": [
    "rtl/cei_pkg.sv",
    "rtl/cei_clock_gate.sv",
    "rtl/cei_reset_sync.sv",
    "rtl/cei_sram_64x28.sv",
    "rtl/cei_sram_128x64.sv",
    "rtl/cei_sram_256x64.sv",
    "rtl/cei_sram_256x32.sv",
    "rtl/cei_ingest.sv",
    "rtl/cei_smoother_compress.sv",
    "rtl/cei_smoother_filter.sv",
    "rtl/cei_smoother.sv",
    "rtl/cei_fit_complex_multiply.sv",
    "rtl/cei_fit_cordic.sv",
    "rtl/cei_fit_correct.sv",
    "rtl/cei_fit_derotate.sv",
    "rtl/cei_fit_feeder.sv",
    "rtl/cei_fit_normalize.sv",
    "rtl/cei_fit_phase.sv",
    "rtl/cei_fit_residual.sv",
    "rtl/cei_fit.sv",
    "rtl/cei_lane_adjugate.sv",
    "rtl/cei_lane_coefficient.sv",
    "rtl/cei_lane_determinant.sv",
    "rtl/cei_lane_divide_step.sv",
    "rtl/cei_lane_gram.sv",
    "rtl/cei_lane_multiply.sv",
    "rtl/cei_lane_reciprocal.sv",
    "rtl/cei_lane.sv",
    "rtl/cei_coef.sv",
    "rtl/cei_east.sv",
    "rtl/cei_seq.sv",
    "rtl/cei_axi.sv",
    "rtl/baroda_cei.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666667,
      "target_ns": 0.666667
    },
    {
      "port": "aclk",
      "period_ns": 1.333333,
      "target_ns": 1.333333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baroda_cei_tb",
    "files": [
      "tb/baroda_cei_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=axi",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cei_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_1500.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
