// Reset synchronizer and fan-out register
module fec_reset (
  input  logic clk,
  input  logic core_rst_n,
  output logic reset,
  output logic reset_active
);

  logic release_first_q;
  logic release_second_q;
  logic reset_q;

  // two synchronizing stages, then fan-out
  always_ff @(posedge clk) begin
    release_first_q <= core_rst_n;
    release_second_q <= release_first_q;
    reset_q <= ~release_second_q;
  end

  assign reset = reset_q;
  assign reset_active = ~release_first_q | ~release_second_q | reset_q;

endmodule
