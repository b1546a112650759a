// RTL sources of the FEC block in compile order
rtl/fec_pkg.sv
rtl/fec_clock_gate.sv
rtl/fec_sram_sp256x128.sv
rtl/fec_sram_sp256x64.sv
rtl/fec_rf_2p128x64.sv
rtl/fec_reset.sv
rtl/fec_ingress.sv
rtl/fec_config.sv
rtl/fec_tile_store.sv
rtl/fec_conv_lane.sv
rtl/fec_conv_lane_group.sv
rtl/fec_conv_window.sv
rtl/fec_conv_rounder.sv
rtl/fec_conv_transpose.sv
rtl/fec_conv_collector.sv
rtl/fec_conv_sequencer.sv
rtl/fec_conv.sv
rtl/fec_map_store.sv
rtl/fec_shot_queue.sv
rtl/fec_dose_products.sv
rtl/fec_dose_compress.sv
rtl/fec_dose_divider.sv
rtl/fec_dose.sv
rtl/fec_egress.sv
rtl/fec.sv
