// Packet beats are collected into a pending packet while the weighted
// coefficient sum builds up over three stages, and at the third beat the sum
// is checked and an accepted packet becomes the staged set. At beat 0 of every
// tile the staged set is copied into that tile buffer's bound copy. Framing
// errors pass through the same stages, so status packets keep record order.
module fec_config
  import fec_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_active,
  input  logic scan_en,

  // requests from ingress
  input  logic ingress_config_active,
  input  logic config_beat_valid,
  input  logic [1:0] config_beat_index,
  input  logic [BEAT_WIDTH-1:0] config_beat_data,
  input  logic framing_error_valid,
  input  logic [7:0] framing_error_code,
  input  logic [TILE_NUMBER_WIDTH-1:0] status_tile,
  input  logic bind_valid,
  input  logic bind_buffer,
  output logic packet_checked_parity,

  // bound copies per tile buffer
  output logic [1:0][KERNEL_TAPS-1:0][COEFFICIENT_WIDTH-1:0] bound_kernel,
  output logic [1:0][THETA_WIDTH-1:0] bound_theta,

  // status packets
  output logic status_push,
  output logic [PACKET_WIDTH-1:0] status_data
);

  localparam int PAIR_SUM_WIDTH = COEFFICIENT_WIDTH + 1;
  localparam int PAIRS = CELLS_PER_BEAT / 2;
  localparam int BEAT_SUM_WIDTH = COEFFICIENT_WIDTH + 4;
  localparam int PARTIAL_SUM_WIDTH = COEFFICIENT_WIDTH + 5;

  logic clock_enable_q;
  logic unit_clk;
  logic clock_request;

  logic [CELLS_PER_BEAT-1:0][COEFFICIENT_WIDTH-1:0] beat_coefficient;
  logic [CELLS_PER_BEAT-1:0][COEFFICIENT_WIDTH-1:0] summed_coefficient;

  // first stage
  logic pair_valid_q;
  logic pair_error_q;
  logic pair_first_q;
  logic pair_final_q;
  logic [7:0] pair_code_q;
  logic [TILE_NUMBER_WIDTH-1:0] pair_tile_q;
  logic [COEFFICIENT_WIDTH-1:0] pair_centre_q;
  logic [PAIRS-1:0][PAIR_SUM_WIDTH-1:0] pair_sum_q;
  logic [KERNEL_TAPS-1:0][COEFFICIENT_WIDTH-1:0] packet_kernel_q;
  logic [THETA_WIDTH-1:0] packet_theta_q;

  // second stage
  logic [BEAT_SUM_WIDTH-1:0] beat_sum;
  logic beat_valid_q;
  logic beat_error_q;
  logic beat_first_q;
  logic beat_final_q;
  logic [7:0] beat_code_q;
  logic [TILE_NUMBER_WIDTH-1:0] beat_tile_q;
  logic [BEAT_SUM_WIDTH-1:0] beat_sum_q;

  // third stage
  logic [KERNEL_SUM_WIDTH-1:0] kernel_sum;
  logic kernel_accepted;
  logic packet_end;
  logic [PARTIAL_SUM_WIDTH-1:0] partial_sum_q;
  logic [KERNEL_TAPS-1:0][COEFFICIENT_WIDTH-1:0] staged_kernel_q;
  logic [THETA_WIDTH-1:0] staged_theta_q;
  logic status_push_q;
  logic [STATUS_USED_WIDTH-1:0] status_data_q;
  logic packet_checked_parity_q;

  logic [1:0][KERNEL_TAPS-1:0][COEFFICIENT_WIDTH-1:0] bound_kernel_q;
  logic [1:0][THETA_WIDTH-1:0] bound_theta_q;

  // unit clock gate
  assign clock_request = ingress_config_active | config_beat_valid | framing_error_valid | bind_valid
    | pair_valid_q | pair_error_q | beat_valid_q | beat_error_q | status_push_q;

  always_ff @(posedge clk) begin
    clock_enable_q <= clock_request | reset_active;
  end

  fec_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable_q),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // pair sums, k16 alone on the third beat
  assign beat_coefficient = config_beat_data;

  always_comb begin
    summed_coefficient = beat_coefficient;
    if (config_beat_index == 2'd2) begin
      summed_coefficient[CELLS_PER_BEAT-1:1] = '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      pair_valid_q <= 1'b0;
      pair_error_q <= 1'b0;
    end else begin
      pair_valid_q <= config_beat_valid;
      pair_error_q <= framing_error_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (config_beat_valid | framing_error_valid) begin
      pair_first_q <= config_beat_index == 2'd0;
      pair_final_q <= config_beat_index == 2'd2;
      pair_code_q <= framing_error_code;
      pair_tile_q <= status_tile;
      pair_centre_q <= beat_coefficient[0];
      pair_sum_q[0] <= PAIR_SUM_WIDTH'(summed_coefficient[1]);
      for (int pair = 1; pair < PAIRS; pair++) begin
        pair_sum_q[pair] <= PAIR_SUM_WIDTH'(summed_coefficient[2 * pair])
          + PAIR_SUM_WIDTH'(summed_coefficient[2 * pair + 1]);
      end
    end
  end

  // pending packet
  // A packet's beat 0 is held in ingress until the previous packet is checked,
  // so these registers stay unchanged until the check has copied them.
  always_ff @(posedge unit_clk) begin
    if (config_beat_valid) begin
      case (config_beat_index)
        2'd0: begin
          packet_kernel_q[7:0] <= config_beat_data;
        end
        2'd1: begin
          packet_kernel_q[15:8] <= config_beat_data;
        end
        default: begin
          packet_kernel_q[16] <= beat_coefficient[0];
          packet_theta_q <= beat_coefficient[1];
        end
      endcase
    end
  end

  // weighted beat sum, k0 once and the other coefficients twice
  always_comb begin
    beat_sum = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      beat_sum = beat_sum + {2'b00, pair_sum_q[pair], 1'b0};
    end
    if (pair_first_q) begin
      beat_sum = beat_sum + BEAT_SUM_WIDTH'(pair_centre_q);
    end else begin
      beat_sum = beat_sum + {3'b000, pair_centre_q, 1'b0};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      beat_error_q <= 1'b0;
    end else begin
      beat_valid_q <= pair_valid_q;
      beat_error_q <= pair_error_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pair_valid_q | pair_error_q) begin
      beat_first_q <= pair_first_q;
      beat_final_q <= pair_final_q;
      beat_code_q <= pair_code_q;
      beat_tile_q <= pair_tile_q;
      beat_sum_q <= beat_sum;
    end
  end

  // kernel sum check
  assign kernel_sum = KERNEL_SUM_WIDTH'(partial_sum_q) + KERNEL_SUM_WIDTH'(beat_sum_q);
  assign kernel_accepted = kernel_sum < KERNEL_SUM_WIDTH'(1 << KERNEL_SUM_LIMIT_BIT);
  assign packet_end = beat_valid_q & beat_final_q;

  always_ff @(posedge unit_clk) begin
    if (beat_valid_q & beat_first_q) begin
      partial_sum_q <= PARTIAL_SUM_WIDTH'(beat_sum_q);
    end else if (beat_valid_q) begin
      partial_sum_q <= PARTIAL_SUM_WIDTH'(kernel_sum);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      status_push_q <= 1'b0;
      packet_checked_parity_q <= 1'b0;
      staged_kernel_q <= '0;
      staged_theta_q <= '0;
    end else begin
      status_push_q <= packet_end | beat_error_q;

      if (packet_end) begin
        packet_checked_parity_q <= ~packet_checked_parity_q;
      end

      if (packet_end & kernel_accepted) begin
        staged_kernel_q <= packet_kernel_q;
        staged_theta_q <= packet_theta_q;
      end
    end
  end

  // status packet
  always_ff @(posedge unit_clk) begin
    if (beat_error_q) begin
      status_data_q <= {22'd0, beat_tile_q, beat_code_q};
    end else if (packet_end & kernel_accepted) begin
      status_data_q <= {22'd0, beat_tile_q, STATUS_CONFIG_ACCEPTED};
    end else if (packet_end) begin
      status_data_q <= {kernel_sum, beat_tile_q, STATUS_KERNEL_REJECTED};
    end
  end

  // bound copies
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      bound_kernel_q <= '0;
      bound_theta_q <= '0;
    end else if (bind_valid) begin
      bound_kernel_q[bind_buffer] <= staged_kernel_q;
      bound_theta_q[bind_buffer] <= staged_theta_q;
    end
  end

  assign packet_checked_parity = packet_checked_parity_q;
  assign bound_kernel = bound_kernel_q;
  assign bound_theta = bound_theta_q;
  assign status_push = status_push_q;
  assign status_data = PACKET_WIDTH'(status_data_q);

endmodule
