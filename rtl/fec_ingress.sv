// A two-entry skid buffer on the free clock takes the record port, numbers
// density and configuration beats as they arrive and detects framing errors
// there, so in_ready falls right after the record that shows one. The back end
// on the unit clock takes one record a cycle from the skid buffer when its
// destination can accept it, and turns it into a tile store write, a shot
// queue push or a configuration request. Beat 0 of a tile or of a packet waits
// while the kernel check of the packet before it is running.
module fec_ingress
  import fec_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_active,
  input  logic scan_en,

  // record port
  input  logic in_valid,
  output logic in_ready,
  input  logic [1:0] in_kind,
  input  logic in_last,
  input  logic [BEAT_WIDTH-1:0] in_data,

  // tile store
  output logic write_valid,
  output logic write_buffer,
  output logic [BEAT_INDEX_WIDTH-1:0] write_index,
  output logic [BEAT_WIDTH-1:0] write_data,
  output logic tile_loaded,
  output logic ingress_density_active,
  input  logic [1:0] buffer_full,

  // shot queue
  output logic push_valid,
  output logic [ENTRY_WIDTH-1:0] push_data,
  input  logic push_ready,
  output logic ingress_shot_active,

  // configuration
  output logic ingress_config_active,
  output logic config_beat_valid,
  output logic [1:0] config_beat_index,
  output logic [BEAT_WIDTH-1:0] config_beat_data,
  output logic framing_error_valid,
  output logic [7:0] framing_error_code,
  output logic [TILE_NUMBER_WIDTH-1:0] status_tile,
  output logic bind_valid,
  output logic bind_buffer,
  input  logic packet_checked_parity,

  // status FIFO space
  input  logic [2:0] status_sent_count
);

  typedef struct packed {
    logic [1:0] kind;
    logic last;
    logic error;
    logic config_relevant;
    logic [BEAT_INDEX_WIDTH-1:0] index;
    logic [BEAT_WIDTH-1:0] data;
  } record_t;

  // front on the free clock
  logic [BEAT_INDEX_WIDTH-1:0] port_beat_q;
  logic [1:0] port_config_beat_q;
  logic halt_q;
  logic in_ready_q;
  logic main_valid_q;
  logic skid_valid_q;
  record_t main_q;
  record_t skid_q;
  record_t incoming;

  logic accept;
  logic incoming_density;
  logic incoming_config;
  logic incoming_queued;
  logic port_beat_final;
  logic port_config_final;
  logic halt_next;
  logic load_main;
  logic skid_valid_next;

  logic density_active_q;
  logic shot_active_q;
  logic config_active_q;
  logic main_density;
  logic main_queued;
  logic skid_density;
  logic skid_queued;

  // back end on the unit clock
  logic clock_enable_q;
  logic unit_clk;
  logic clock_request;

  logic [TILE_NUMBER_WIDTH-1:0] tile_number_q;
  logic inside_tile_q;
  logic map_tag_q;
  logic packet_sent_parity_q;
  logic [2:0] status_raised_count_q;

  logic write_valid_q;
  logic write_buffer_q;
  logic [BEAT_INDEX_WIDTH-1:0] write_index_q;
  logic [BEAT_WIDTH-1:0] record_data_q;
  logic tile_loaded_q;
  logic push_valid_q;
  logic [ENTRY_WIDTH-1:0] push_data_q;
  logic config_beat_valid_q;
  logic [1:0] config_beat_index_q;
  logic framing_error_valid_q;
  logic [7:0] framing_error_code_q;
  logic [TILE_NUMBER_WIDTH-1:0] status_tile_q;
  logic bind_valid_q;

  logic head_density;
  logic head_shot;
  logic head_group_end;
  logic head_config;
  logic head_raises_status;
  logic status_space;
  logic check_pending;
  logic buffer_free;
  logic can_take;
  logic take;
  logic take_density;
  logic take_queued;
  logic take_config;
  logic take_error;
  logic take_tile_start;
  logic take_tile_close;
  logic take_packet_end;
  logic [TILE_NUMBER_WIDTH-1:0] config_tile;

  // port decode and framing
  assign accept = in_valid & in_ready_q;
  assign incoming_density = in_kind == KIND_DENSITY;
  assign incoming_config = in_kind == KIND_CONFIG;
  assign incoming_queued = (in_kind == KIND_SHOT) | (in_kind == KIND_GROUP_END);
  assign port_beat_final = &port_beat_q;
  assign port_config_final = port_config_beat_q == 2'd2;

  always_comb begin
    incoming.kind = in_kind;
    incoming.last = in_last;
    incoming.error = (incoming_density & (in_last ^ port_beat_final))
      | (incoming_config & (in_last ^ port_config_final));
    incoming.config_relevant = incoming_config
      | (incoming_density & ((port_beat_q == '0) | in_last | port_beat_final));
    incoming.index = incoming_config ? BEAT_INDEX_WIDTH'(port_config_beat_q) : port_beat_q;
    incoming.data = in_data;
  end

  assign halt_next = halt_q | (accept & incoming.error);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_beat_q <= '0;
      port_config_beat_q <= '0;
      halt_q <= 1'b0;
    end else begin
      if (accept & incoming_density) begin
        port_beat_q <= port_beat_q + 1'b1;
      end
      if (accept & incoming_config) begin
        port_config_beat_q <= port_config_final ? 2'd0 : port_config_beat_q + 2'd1;
      end
      halt_q <= halt_next;
    end
  end

  // skid buffer
  assign load_main = ~main_valid_q | take;
  assign skid_valid_next = ~load_main & (skid_valid_q | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (load_main) begin
        main_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_valid_next;
    end
  end

  // The port closes while a reset stage is active and for good after a framing error.
  always_ff @(posedge clk) begin
    in_ready_q <= ~reset_active & ~halt_next & ~skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (load_main & skid_valid_q) begin
      main_q <= skid_q;
    end else if (load_main & accept) begin
      main_q <= incoming;
    end

    if (accept & ~load_main) begin
      skid_q <= incoming;
    end
  end

  // activity flags for the units fed by ingress
  assign main_density = main_valid_q & (main_q.kind == KIND_DENSITY);
  assign main_queued = main_valid_q & ((main_q.kind == KIND_SHOT) | (main_q.kind == KIND_GROUP_END));
  assign skid_density = skid_valid_q & (skid_q.kind == KIND_DENSITY);
  assign skid_queued = skid_valid_q & ((skid_q.kind == KIND_SHOT) | (skid_q.kind == KIND_GROUP_END));

  always_ff @(posedge clk) begin
    if (reset) begin
      density_active_q <= 1'b0;
      shot_active_q <= 1'b0;
      config_active_q <= 1'b0;
    end else begin
      density_active_q <= (accept & incoming_density) | main_density | skid_density
        | inside_tile_q | write_valid_q;
      shot_active_q <= (accept & incoming_queued) | main_queued | skid_queued | push_valid_q;
      config_active_q <= (accept & incoming.config_relevant)
        | (main_valid_q & main_q.config_relevant) | (skid_valid_q & skid_q.config_relevant)
        | config_beat_valid_q | framing_error_valid_q | bind_valid_q;
    end
  end

  // unit clock gate
  assign clock_request = main_valid_q | write_valid_q | tile_loaded_q | push_valid_q
    | config_beat_valid_q | framing_error_valid_q | bind_valid_q;

  always_ff @(posedge clk) begin
    clock_enable_q <= clock_request | reset_active;
  end

  fec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable_q),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // head record decode
  assign head_density = main_q.kind == KIND_DENSITY;
  assign head_shot = main_q.kind == KIND_SHOT;
  assign head_group_end = main_q.kind == KIND_GROUP_END;
  assign head_config = main_q.kind == KIND_CONFIG;
  assign head_raises_status = main_q.error | (head_config & (main_q.index[1:0] == 2'd2));

  // A status packet is counted from the record that raises it until it leaves the FIFO.
  assign status_space = (status_raised_count_q - status_sent_count) != 3'd4;
  assign check_pending = packet_sent_parity_q != packet_checked_parity;
  assign buffer_free = ~buffer_full[tile_number_q[0]];

  always_comb begin
    if (head_raises_status) begin
      can_take = status_space;
    end else if (head_density) begin
      can_take = buffer_free & ((main_q.index != '0) | ~check_pending);
    end else if (head_shot | head_group_end) begin
      can_take = push_ready;
    end else begin
      can_take = (main_q.index != '0) | ~check_pending;
    end
  end

  assign take = main_valid_q & clock_enable_q & can_take;
  assign take_density = take & head_density & ~main_q.error;
  assign take_queued = take & (head_shot | head_group_end);
  assign take_config = take & head_config & ~main_q.error;
  assign take_error = take & main_q.error;
  assign take_tile_start = take_density & (main_q.index == '0);
  assign take_tile_close = take_density & main_q.last;
  assign take_packet_end = take_config & main_q.last;
  assign config_tile = inside_tile_q ? tile_number_q + 1'b1 : tile_number_q;

  // back-end control
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      tile_number_q <= '0;
      inside_tile_q <= 1'b0;
      map_tag_q <= 1'b0;
      packet_sent_parity_q <= 1'b0;
      status_raised_count_q <= '0;
      write_valid_q <= 1'b0;
      tile_loaded_q <= 1'b0;
      push_valid_q <= 1'b0;
      config_beat_valid_q <= 1'b0;
      framing_error_valid_q <= 1'b0;
      bind_valid_q <= 1'b0;
    end else begin
      write_valid_q <= take_density;
      tile_loaded_q <= take_tile_close;
      push_valid_q <= take_queued;
      config_beat_valid_q <= take_config;
      framing_error_valid_q <= take_error;
      bind_valid_q <= take_tile_start;

      if (take_tile_close) begin
        tile_number_q <= tile_number_q + 1'b1;
        inside_tile_q <= 1'b0;
      end else if (take_tile_start) begin
        inside_tile_q <= 1'b1;
      end

      if (take & head_group_end) begin
        map_tag_q <= ~map_tag_q;
      end

      if (take_packet_end) begin
        packet_sent_parity_q <= ~packet_sent_parity_q;
      end

      if (take & head_raises_status) begin
        status_raised_count_q <= status_raised_count_q + 3'd1;
      end
    end
  end

  // back-end data
  always_ff @(posedge unit_clk) begin
    if (take_density | take_config) begin
      record_data_q <= main_q.data;
      write_index_q <= main_q.index;
      write_buffer_q <= tile_number_q[0];
      config_beat_index_q <= main_q.index[1:0];
    end

    if (take_config | take_error) begin
      status_tile_q <= (head_density & main_q.error) ? tile_number_q : config_tile;
      framing_error_code_q <= head_density ? STATUS_DENSITY_FRAMING : STATUS_CONFIG_FRAMING;
    end

    if (take_queued) begin
      push_data_q[63:32] <= head_shot ? main_q.data[63:32] : 32'd0;
      push_data_q[ENTRY_GROUP_END_BIT] <= head_group_end;
      push_data_q[ENTRY_MAP_TAG_BIT] <= map_tag_q;
      push_data_q[29:26] <= 4'd0;
      push_data_q[25:0] <= head_shot ? main_q.data[25:0] : 26'd0;
    end
  end

  assign in_ready = in_ready_q;
  assign write_valid = write_valid_q;
  assign write_buffer = write_buffer_q;
  assign write_index = write_index_q;
  assign write_data = record_data_q;
  assign tile_loaded = tile_loaded_q;
  assign ingress_density_active = density_active_q;
  assign push_valid = push_valid_q;
  assign push_data = push_data_q;
  assign ingress_shot_active = shot_active_q;
  assign ingress_config_active = config_active_q;
  assign config_beat_valid = config_beat_valid_q;
  assign config_beat_index = config_beat_index_q;
  assign config_beat_data = record_data_q;
  assign framing_error_valid = framing_error_valid_q;
  assign framing_error_code = framing_error_code_q;
  assign status_tile = status_tile_q;
  assign bind_valid = bind_valid_q;
  assign bind_buffer = write_buffer_q;

endmodule
