{
  "top": "cbca",
  "files": [
    "rtl/cbca_pkg.sv",
    "rtl/cbca_sync.sv",
    "rtl/cbca_reset_sync.sv",
    "rtl/cbca_clock_gate.sv",
    "rtl/cbca_sram_64x256.sv",
    "rtl/cbca_sram_256x128.sv",
    "rtl/cbca_input.sv",
    "rtl/cbca_sequencer.sv",
    "rtl/cbca_census.sv",
    "rtl/cbca_row_store.sv",
    "rtl/cbca_cost_slice.sv",
    "rtl/cbca_vertical_sum.sv",
    "rtl/cbca_arm_builder.sv",
    "rtl/cbca_region_sum.sv",
    "rtl/cbca_scanline.sv",
    "rtl/cbca_winner.sv",
    "rtl/cbca_output.sv",
    "rtl/cbca_apb.sv",
    "rtl/cbca_cdc.sv",
    "rtl/cbca_pvt_if.sv",
    "rtl/cbca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cbca_tb",
    "files": [
      "tb/pvt_monitor_env.sv",
      "tb/cbca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 100,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flush",
      "+test=backpressure +seed=1",
      "+test=skew +seed=2",
      "+test=stress +seed=3",
      "+test=markers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=extremes",
      "+test=apb",
      "+test=reset_config",
      "+test=reset_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cbca_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "pvt_monitor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Image Processing VLIW Architecture for Real-Time Depth Detection"
    ]
  }
}
