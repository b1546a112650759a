// Four-state reset test of a netlist: no unknown control output once reset has acted
`timescale 1ns / 1ps

// The netlist's top: fec, or a derivative's, given with -D FEC_TOP=NAME
`ifndef FEC_TOP
`define FEC_TOP fec
`endif

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACTED = 4;
  localparam int MAX_STIM_LINES = 8192;
  localparam int DRAIN_CYCLES = 300;
  localparam int REPORT_LIMIT = 10;
  localparam int RUN_LIMIT_CYCLES = 5000;
  localparam real PERIOD_NS = 0.941;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic in_valid;
  logic in_ready;
  logic [1:0] in_kind;
  logic in_last;
  logic [127:0] in_data;
  logic out_valid;
  logic out_ready;
  logic out_kind;
  logic [63:0] out_data;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  `FEC_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_last(in_last),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_kind(out_kind),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus lines in the bench's case format; only records and idle commands are used
  logic [131:0] stim [MAX_STIM_LINES];
  int lines;
  int cycle;
  int checking_from;
  int unknown_in_ready;
  int unknown_out_valid;
  int unknown_out_kind;
  int unknown_valid_kind;
  int first_known_out_kind;
  int reports;
  int records;
  int packets;

  always #(PERIOD_NS / 2.0) core_clk = !core_clk;

  // Outputs are sampled at the falling edge, half a cycle after the flops that drive them.
  always @(negedge core_clk) begin
    cycle++;
    if (checking_from > 0 && cycle >= checking_from) begin
      if ($isunknown(in_ready)) begin
        unknown_in_ready++;
      end
      if ($isunknown(out_valid)) begin
        unknown_out_valid++;
      end
      if ($isunknown(out_kind)) begin
        unknown_out_kind++;
        if (out_valid !== 1'b0) begin
          unknown_valid_kind++;
        end
      end else if (first_known_out_kind < 0) begin
        first_known_out_kind = cycle;
      end
      if ($isunknown({in_ready, out_valid, out_kind}) && reports < REPORT_LIMIT) begin
        reports++;
        $display("xprop_tb: cycle %0d: in_ready %b, out_valid %b, out_kind %b", cycle, in_ready, out_valid,
                 out_kind);
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        packets++;
      end
    end
    if (cycle == RUN_LIMIT_CYCLES) begin
      $display("xprop_tb: watchdog time-out, the stream stopped at record %0d", records);
      finish_run(1'b1);
    end
  end

  task automatic finish_run(input bit timed_out);
    $display("xprop_tb: %0d cycles, %0d records, %0d packets out, checked from cycle %0d", cycle, records,
             packets, checking_from);
    $display("xprop_tb: unknown in %0d cycles on in_ready, %0d on out_valid, %0d on out_kind", unknown_in_ready,
             unknown_out_valid, unknown_out_kind);
    $display("xprop_tb: out_kind unknown in %0d cycles where out_valid is not low, known from cycle %0d",
             unknown_valid_kind, first_known_out_kind);
    if (!timed_out && unknown_in_ready == 0 && unknown_out_valid == 0 && unknown_out_kind == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  endtask

  // Inputs change at the falling edge. in_ready comes from a flop, so its value there
  // decides the transfer at the next rising edge.
  task automatic send(input logic [131:0] line);
    logic taken;

    in_valid = 1'b1;
    in_data = line[127:0];
    in_kind = line[129:128];
    in_last = line[130];
    do begin
      taken = in_ready === 1'b1;
      @(negedge core_clk);
    end while (!taken);
    in_valid = 1'b0;
    records++;
  endtask

  initial begin
    string path;
    int limit;

    cycle = 0;
    checking_from = 0;
    unknown_in_ready = 0;
    unknown_out_valid = 0;
    unknown_out_kind = 0;
    unknown_valid_kind = 0;
    first_known_out_kind = -1;
    reports = 0;
    records = 0;
    packets = 0;

    if (!$value$plusargs("stim=%s", path)) begin
      $error("xprop_tb: no +stim=FILE given");
      $finish;
    end
    if (!$value$plusargs("lines=%d", limit)) begin
      limit = 700;
    end
    for (int i = 0; i < MAX_STIM_LINES; i++) begin
      stim[i] = 'x;
    end
    $readmemh(path, stim);
    lines = 0;
    while (lines < limit && lines < MAX_STIM_LINES && !$isunknown(stim[lines])) begin
      lines++;
    end
    if (lines == 0) begin
      $error("xprop_tb: no stimulus lines in %s", path);
      $finish;
    end

    // Every input but the clock is unknown for the first cycles.
    core_rst_n = 1'bx;
    in_valid = 1'bx;
    in_kind = 'x;
    in_last = 1'bx;
    in_data = 'x;
    out_ready = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    repeat (3) @(negedge core_clk);

    // Reset for the minimum length, with functional inputs quiet
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    in_kind = 2'd0;
    in_last = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    checking_from = cycle + RESET_ACTED;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;

    // A short stream from the case file: records and idle gaps
    for (int line = 0; line < lines; line++) begin
      if (stim[line][131]) begin
        if (stim[line][130:128] == 3'd0) begin
          repeat (int'(stim[line][31:0])) @(negedge core_clk);
        end
      end else begin
        send(stim[line]);
      end
    end
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    finish_run(1'b0);
  end

endmodule
