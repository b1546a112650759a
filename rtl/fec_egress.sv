// Egress merge of corrected shots and status packets. Status packets wait in a
// four-entry FIFO and enter the two-entry skid buffer ahead of any shot, because
// the registered shot handshake closes while a status packet waits. The port is
// driven from the output register, and out_ready reaches only the load enables
// of the output and skid registers and the shot handshake register.
module fec_egress
  import fec_pkg::*;
(
  input  logic clk,
  input  logic reset_active,

  // shots from the dose unit
  input  logic shot_valid,
  input  logic [PACKET_WIDTH-1:0] shot_data,
  output logic shot_ready,

  // status packets from the configuration unit
  input  logic status_push,
  input  logic [PACKET_WIDTH-1:0] status_data,
  output logic [2:0] status_sent_count,

  // packet port
  output logic out_valid,
  input  logic out_ready,
  output logic out_kind,
  output logic [PACKET_WIDTH-1:0] out_data
);

  localparam int FIFO_POINTER_WIDTH = $clog2(STATUS_FIFO_DEPTH);

  logic [STATUS_FIFO_DEPTH-1:0][PACKET_WIDTH-1:0] status_fifo_q;
  logic [FIFO_POINTER_WIDTH-1:0] write_pointer_q;
  logic [FIFO_POINTER_WIDTH-1:0] read_pointer_q;
  logic [FIFO_POINTER_WIDTH:0] status_count_q;
  logic [2:0] status_sent_count_q;
  logic shot_ready_q;

  logic output_valid_q;
  logic output_kind_q;
  logic [PACKET_WIDTH-1:0] output_data_q;
  logic skid_valid_q;
  logic skid_kind_q;
  logic [PACKET_WIDTH-1:0] skid_data_q;

  logic output_taken;
  logic shot_taken;
  logic status_waiting;
  logic status_taken;
  logic packet_valid;
  logic packet_kind;
  logic [PACKET_WIDTH-1:0] packet_data;
  logic load_output;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;
  logic [FIFO_POINTER_WIDTH:0] status_count_next;

  // merge
  assign output_taken = output_valid_q & out_ready;
  assign shot_taken = shot_valid & shot_ready_q;
  assign status_waiting = status_count_q != '0;
  assign status_taken = status_waiting & ~shot_taken & ~skid_valid_q;
  assign packet_valid = shot_taken | status_taken;
  assign packet_kind = status_taken ? OUT_KIND_STATUS : OUT_KIND_SHOT;
  assign packet_data = status_taken ? status_fifo_q[read_pointer_q] : shot_data;

  // skid buffer occupancy
  assign occupancy = {1'b0, output_valid_q} + {1'b0, skid_valid_q};
  assign occupancy_next = occupancy - {1'b0, output_taken} + {1'b0, packet_valid};
  assign load_output = ~output_valid_q | output_taken;
  assign status_count_next = status_count_q + {{FIFO_POINTER_WIDTH{1'b0}}, status_push}
    - {{FIFO_POINTER_WIDTH{1'b0}}, status_taken};

  // control
  always_ff @(posedge clk) begin
    if (reset_active) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      shot_ready_q <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      status_count_q <= '0;
      status_sent_count_q <= '0;
      output_kind_q <= 1'b0;
    end else begin
      if (load_output) begin
        output_valid_q <= skid_valid_q | packet_valid;
        skid_valid_q <= 1'b0;
      end else if (packet_valid) begin
        skid_valid_q <= 1'b1;
      end

      // A shot may enter only while no status packet waits and a slot is sure to be free.
      shot_ready_q <= (occupancy_next < 2'd2) & (status_count_next == '0);

      if (status_push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (status_taken) begin
        read_pointer_q <= read_pointer_q + 1'b1;
        status_sent_count_q <= status_sent_count_q + 3'd1;
      end
      status_count_q <= status_count_next;

      // out_kind is a control output, so it is reset and known while out_valid is low too.
      if (load_output & skid_valid_q) begin
        output_kind_q <= skid_kind_q;
      end else if (load_output & packet_valid) begin
        output_kind_q <= packet_kind;
      end
    end
  end

  // status FIFO
  always_ff @(posedge clk) begin
    if (status_push) begin
      status_fifo_q[write_pointer_q] <= status_data;
    end
  end

  // output and skid registers
  always_ff @(posedge clk) begin
    if (load_output & skid_valid_q) begin
      output_data_q <= skid_data_q;
    end else if (load_output & packet_valid) begin
      output_data_q <= packet_data;
    end

    if (packet_valid & ~load_output) begin
      skid_kind_q <= packet_kind;
      skid_data_q <= packet_data;
    end
  end

  assign shot_ready = shot_ready_q;
  assign status_sent_count = status_sent_count_q;
  assign out_valid = output_valid_q;
  assign out_kind = output_kind_q;
  assign out_data = output_data_q;

endmodule
