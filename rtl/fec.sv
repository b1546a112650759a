// FEC block top
module fec #(
  parameter int LANES = 12
) (
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [1:0] in_kind,
  input  logic in_last,
  input  logic [127:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic out_kind,
  output logic [63:0] out_data,

  input  logic scan_en,
  // Scan inputs are left unread here because the chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // reset
  logic reset;
  logic reset_active;

  // ingress to tile store
  logic write_valid;
  logic write_buffer;
  logic [8:0] write_index;
  logic [127:0] write_data;
  logic tile_loaded;
  logic ingress_density_active;
  logic [1:0] buffer_full;

  // ingress to shot queue
  logic push_valid;
  logic [63:0] push_data;
  logic push_ready;
  logic ingress_shot_active;

  // ingress to configuration
  logic ingress_config_active;
  logic config_beat_valid;
  logic [1:0] config_beat_index;
  logic [127:0] config_beat_data;
  logic framing_error_valid;
  logic [7:0] framing_error_code;
  logic [15:0] status_tile;
  logic bind_valid;
  logic bind_buffer;
  logic packet_checked_parity;

  // configuration to convolver
  logic [1:0][16:0][15:0] bound_kernel;
  logic [1:0][15:0] bound_theta;

  // tile store to convolver
  logic tile_read_enable;
  logic tile_read_buffer;
  logic [7:0] tile_read_address;
  logic [127:0] tile_read_even;
  logic [127:0] tile_read_odd;
  logic tile_release_valid;
  logic tile_release_buffer;
  logic conv_tile_active;

  // convolver to map store
  logic map_write_valid;
  logic map_write_buffer;
  logic [7:0] map_write_address;
  logic [63:0] map_write_data;
  logic map_done;
  logic map_done_buffer;
  logic [15:0] map_done_theta;
  logic conv_map_active;
  logic [1:0] map_full;

  // shot queue to dose
  logic head_valid;
  logic [63:0] head_data;
  logic head_pop;

  // dose to map store
  logic lookup_valid;
  logic lookup_buffer;
  logic [7:0] lookup_address;
  logic [63:0] lookup_data;
  logic [15:0] lookup_theta;
  logic map_release_valid;
  logic map_release_buffer;
  logic dose_lookup_active;

  // dose and configuration to egress
  logic shot_valid;
  logic [63:0] shot_data;
  logic shot_ready;
  logic status_push;
  logic [63:0] status_data;
  logic [2:0] status_sent_count;

  // scan outputs
  assign scan_out = '0;

  fec_reset u_reset (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .reset(reset),
    .reset_active(reset_active)
  );

  fec_ingress u_ingress (
    .clk(core_clk),
    .reset(reset),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_last(in_last),
    .in_data(in_data),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_index(write_index),
    .write_data(write_data),
    .tile_loaded(tile_loaded),
    .ingress_density_active(ingress_density_active),
    .buffer_full(buffer_full),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_ready(push_ready),
    .ingress_shot_active(ingress_shot_active),
    .ingress_config_active(ingress_config_active),
    .config_beat_valid(config_beat_valid),
    .config_beat_index(config_beat_index),
    .config_beat_data(config_beat_data),
    .framing_error_valid(framing_error_valid),
    .framing_error_code(framing_error_code),
    .status_tile(status_tile),
    .bind_valid(bind_valid),
    .bind_buffer(bind_buffer),
    .packet_checked_parity(packet_checked_parity),
    .status_sent_count(status_sent_count)
  );

  fec_config u_config (
    .clk(core_clk),
    .reset(reset),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .ingress_config_active(ingress_config_active),
    .config_beat_valid(config_beat_valid),
    .config_beat_index(config_beat_index),
    .config_beat_data(config_beat_data),
    .framing_error_valid(framing_error_valid),
    .framing_error_code(framing_error_code),
    .status_tile(status_tile),
    .bind_valid(bind_valid),
    .bind_buffer(bind_buffer),
    .packet_checked_parity(packet_checked_parity),
    .bound_kernel(bound_kernel),
    .bound_theta(bound_theta),
    .status_push(status_push),
    .status_data(status_data)
  );

  fec_tile_store u_tile_store (
    .clk(core_clk),
    .reset(reset),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_index(write_index),
    .write_data(write_data),
    .tile_loaded(tile_loaded),
    .ingress_density_active(ingress_density_active),
    .buffer_full(buffer_full),
    .read_enable(tile_read_enable),
    .read_buffer(tile_read_buffer),
    .read_address(tile_read_address),
    .read_even(tile_read_even),
    .read_odd(tile_read_odd),
    .release_valid(tile_release_valid),
    .release_buffer(tile_release_buffer),
    .conv_tile_active(conv_tile_active)
  );

  fec_conv #(
    .LANES(LANES)
  ) u_conv (
    .clk(core_clk),
    .reset(reset),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .buffer_full(buffer_full),
    .read_enable(tile_read_enable),
    .read_buffer(tile_read_buffer),
    .read_address(tile_read_address),
    .read_even(tile_read_even),
    .read_odd(tile_read_odd),
    .release_valid(tile_release_valid),
    .release_buffer(tile_release_buffer),
    .conv_tile_active(conv_tile_active),
    .bound_kernel(bound_kernel),
    .bound_theta(bound_theta),
    .map_write_valid(map_write_valid),
    .map_write_buffer(map_write_buffer),
    .map_write_address(map_write_address),
    .map_write_data(map_write_data),
    .map_done(map_done),
    .map_done_buffer(map_done_buffer),
    .map_done_theta(map_done_theta),
    .conv_map_active(conv_map_active),
    .map_full(map_full)
  );

  fec_map_store u_map_store (
    .clk(core_clk),
    .reset(reset),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .map_write_valid(map_write_valid),
    .map_write_buffer(map_write_buffer),
    .map_write_address(map_write_address),
    .map_write_data(map_write_data),
    .map_done(map_done),
    .map_done_buffer(map_done_buffer),
    .map_done_theta(map_done_theta),
    .conv_map_active(conv_map_active),
    .lookup_valid(lookup_valid),
    .lookup_buffer(lookup_buffer),
    .lookup_address(lookup_address),
    .lookup_data(lookup_data),
    .lookup_theta(lookup_theta),
    .release_valid(map_release_valid),
    .release_buffer(map_release_buffer),
    .dose_lookup_active(dose_lookup_active),
    .map_full(map_full)
  );

  fec_shot_queue u_shot_queue (
    .clk(core_clk),
    .reset(reset),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_ready(push_ready),
    .ingress_shot_active(ingress_shot_active),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  fec_dose u_dose (
    .clk(core_clk),
    .reset(reset),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .map_full(map_full),
    .lookup_valid(lookup_valid),
    .lookup_buffer(lookup_buffer),
    .lookup_address(lookup_address),
    .lookup_data(lookup_data),
    .lookup_theta(lookup_theta),
    .release_valid(map_release_valid),
    .release_buffer(map_release_buffer),
    .dose_lookup_active(dose_lookup_active),
    .shot_valid(shot_valid),
    .shot_data(shot_data),
    .shot_ready(shot_ready)
  );

  fec_egress u_egress (
    .clk(core_clk),
    .reset_active(reset_active),
    .shot_valid(shot_valid),
    .shot_data(shot_data),
    .shot_ready(shot_ready),
    .status_push(status_push),
    .status_data(status_data),
    .status_sent_count(status_sent_count),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_kind(out_kind),
    .out_data(out_data)
  );

endmodule
