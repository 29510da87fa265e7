{
  "top": "tva_tile",
  "files": [
    "rtl/tva_pkg.sv",
    "rtl/tva_clock_gate.sv",
    "rtl/tva_weight_table.sv",
    "rtl/tva_divider.sv",
    "rtl/tva_lane.sv",
    "rtl/tva_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tva_tb",
    "files": [
      "rtl/tva_pkg.sv",
      "rtl/tva_sram_256x64.sv",
      "rtl/tva_sram_128x64.sv",
      "rtl/tva_sram_256x32.sv",
      "rtl/tva_skid_buffer.sv",
      "rtl/tva_loader.sv",
      "rtl/tva_sequencer.sv",
      "rtl/tva_compare4.sv",
      "rtl/tva_segment.sv",
      "rtl/tva_recip.sv",
      "rtl/tva_hub.sv",
      "rtl/tva_streamer.sv",
      "rtl/tva.sv",
      "rtl/macro_models/fakeram_256x64.sv",
      "rtl/macro_models/fakeram7_128x64.sv",
      "rtl/macro_models/fakeram7_256x32.sv",
      "model/tva_model.sv",
      "tb/tva_tb.sv"
    ],
    "instance": "dut.g_segment[0].g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=reset",
      "+test=config",
      "+test=sizes",
      "+test=extremes",
      "+test=reserved",
      "+test=seedorder",
      "+test=random +seed=4",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tva_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/tile/tva_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}