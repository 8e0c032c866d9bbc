{
  "top": "djd_tile",
  "files": [
    "rtl/djd_pkg.sv",
    "rtl/djd_clock_gate.sv",
    "rtl/djd_lane.sv",
    "rtl/djd_metric_history.sv",
    "rtl/djd_band_cell.sv",
    "rtl/djd_tile_control.sv",
    "rtl/djd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "djd_tb",
    "files": [
      "rtl/djd_sync.sv",
      "rtl/djd_reset_sync.sv",
      "rtl/djd_sram_256x64.sv",
      "rtl/djd_sram_256x128.sv",
      "rtl/djd_ahb_slave.sv",
      "rtl/djd_table_commit.sv",
      "rtl/djd_feeder.sv",
      "rtl/djd_base_output.sv",
      "rtl/djd_steering.sv",
      "rtl/djd_sequencer.sv",
      "rtl/djd_decision_writer.sv",
      "rtl/djd_traceback.sv",
      "rtl/djd_decoder.sv",
      "model/djd_model_pkg.sv",
      "tb/djd_tb_pkg.sv",
      "tb/djd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=short,origin",
      "+test=long",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=commit",
      "+test=wrap",
      "+test=review,seam",
      "+test=sequence"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/djd_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/djd_tile/config.mk",
    "sdc": [
      "constraints/djd_tile/djd_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
