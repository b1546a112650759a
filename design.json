{
  "top": "fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_sram_sp256x128.sv",
    "rtl/fec_sram_sp256x64.sv",
    "rtl/fec_rf_2p128x64.sv",
    "rtl/fec_reset.sv",
    "rtl/fec_ingress.sv",
    "rtl/fec_config.sv",
    "rtl/fec_tile_store.sv",
    "rtl/fec_conv_sequencer.sv",
    "rtl/fec_conv_window.sv",
    "rtl/fec_conv_lane.sv",
    "rtl/fec_conv_lane_group.sv",
    "rtl/fec_conv_rounder.sv",
    "rtl/fec_conv_collector.sv",
    "rtl/fec_conv_transpose.sv",
    "rtl/fec_conv.sv",
    "rtl/fec_map_store.sv",
    "rtl/fec_shot_queue.sv",
    "rtl/fec_dose_products.sv",
    "rtl/fec_dose_compress.sv",
    "rtl/fec_dose_divider.sv",
    "rtl/fec_dose.sv",
    "rtl/fec_egress.sv",
    "rtl/fec.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fec_tb",
    "files": ["tb/fec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fec_func.sdc"]},
  "goal": {"figure": "map_cycles_at_16_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
