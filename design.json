{
  "top": "tva",
  "files": [
    "rtl/tva_pkg.sv",
    "rtl/tva_clock_gate.sv",
    "rtl/tva_weight_table.sv",
    "rtl/tva_divider.sv",
    "rtl/tva_lane.sv",
    "rtl/tva_tile.sv",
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
    "rtl/tva.sv"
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
      "model/tva_model.sv",
      "tb/tva_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=reset",
      "+test=config",
      "+test=sizes",
      "+test=extremes",
      "+test=reserved",
      "+test=saturate",
      "+test=seedorder",
      "+test=random +seed=4",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tva_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "tva_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/tva_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Viterbi Algorithm: Advanced Architectures"
    ]
  }
}