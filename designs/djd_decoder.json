{
  "top": "djd_decoder",
  "files": [
    "rtl/djd_pkg.sv",
    "rtl/djd_clock_gate.sv",
    "rtl/djd_sync.sv",
    "rtl/djd_reset_sync.sv",
    "rtl/djd_sram_256x64.sv",
    "rtl/djd_sram_256x128.sv",
    "rtl/djd_lane.sv",
    "rtl/djd_metric_history.sv",
    "rtl/djd_band_cell.sv",
    "rtl/djd_tile_control.sv",
    "rtl/djd_tile.sv",
    "rtl/djd_ahb_slave.sv",
    "rtl/djd_table_commit.sv",
    "rtl/djd_feeder.sv",
    "rtl/djd_base_output.sv",
    "rtl/djd_steering.sv",
    "rtl/djd_sequencer.sv",
    "rtl/djd_decision_writer.sv",
    "rtl/djd_traceback.sv",
    "rtl/djd_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "djd_tb",
    "files": [
      "model/djd_model_pkg.sv",
      "tb/djd_tb_pkg.sv",
      "tb/djd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +scan_in=toggle",
      "+test=short,origin,lengths",
      "+test=long",
      "+test=stall",
      "+test=reset_core,held +timeout_cycles=900000",
      "+test=reset_ahb,commit,commit_core_reset,commit_ahb_reset",
      "+test=wrap",
      "+test=review,seam",
      "+test=bank",
      "+test=sequence"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/djd_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "djd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/djd_decoder/config.mk",
    "sdc": [
      "constraints/djd_decoder/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_diagonal_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
