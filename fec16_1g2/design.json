{
  "top": "fec16",
  "files": [
    "build/fec16_1g2/src/rtl/fec_pkg.sv",
    "build/fec16_1g2/src/rtl/fec_clock_gate.sv",
    "build/fec16_1g2/src/rtl/fec_sram_sp256x128.sv",
    "build/fec16_1g2/src/rtl/fec_sram_sp256x64.sv",
    "build/fec16_1g2/src/rtl/fec_rf_2p128x64.sv",
    "build/fec16_1g2/src/rtl/fec_reset.sv",
    "build/fec16_1g2/src/rtl/fec_ingress.sv",
    "build/fec16_1g2/src/rtl/fec_config.sv",
    "build/fec16_1g2/src/rtl/fec_tile_store.sv",
    "build/fec16_1g2/src/rtl/fec_conv_sequencer.sv",
    "build/fec16_1g2/src/rtl/fec_conv_window.sv",
    "build/fec16_1g2/src/rtl/fec_conv_lane.sv",
    "build/fec16_1g2/src/rtl/fec_conv_lane_group.sv",
    "build/fec16_1g2/src/rtl/fec_conv_rounder.sv",
    "build/fec16_1g2/src/rtl/fec_conv_collector.sv",
    "build/fec16_1g2/src/rtl/fec_conv_transpose.sv",
    "build/fec16_1g2/src/rtl/fec_conv.sv",
    "build/fec16_1g2/src/rtl/fec_map_store.sv",
    "build/fec16_1g2/src/rtl/fec_shot_queue.sv",
    "build/fec16_1g2/src/rtl/fec_dose_products.sv",
    "build/fec16_1g2/src/rtl/fec_dose_compress.sv",
    "build/fec16_1g2/src/rtl/fec_dose_divider.sv",
    "build/fec16_1g2/src/rtl/fec_dose.sv",
    "build/fec16_1g2/src/rtl/fec_egress.sv",
    "build/fec16_1g2/src/rtl/fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fec_tb",
    "files": [
      "build/fec16_1g2/src/tb/fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=burst",
      "+test=config",
      "+test=groups",
      "+test=status",
      "+test=reset",
      "+test=framing",
      "+test=extremes",
      "+test=stalls",
      "+test=fatal"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec16_1g2_func.sdc"
    ]
  },
  "goal": {
    "figure": "map_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
