// Scan shift test of a scan-inserted netlist
`timescale 1ns / 1ps

// The netlist's top: fec, or a derivative's, given with -D FEC_TOP=NAME
`ifndef FEC_TOP
`define FEC_TOP fec
`endif

module scan_tb;

  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 8192;
  localparam int CHECKED_BITS = 300;
  localparam real PERIOD_NS = 10.0;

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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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

  // chain table: length in bits 19:4, inversion in bit 0
  logic [19:0] chain_table [CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int longest;
  int shift_cycles;

  // patterns
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_LENGTH + CHECKED_BITS];

  // results
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];
  int failures;

  always #(PERIOD_NS / 2.0) core_clk = !core_clk;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic load_table();
    string path;

    if (!$value$plusargs("chains=%s", path)) begin
      $error("scan_tb: no +chains=FILE given");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      chain_table[i] = 'x;
    end
    $readmemh(path, chain_table);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_table[i]) || chain_table[i][19:4] == 0 || chain_table[i][19:4] > MAX_LENGTH) begin
        $error("scan_tb: chain %0d has no usable entry in %s", i, path);
        $finish;
      end
      length[i] = int'(chain_table[i][19:4]);
      inverted[i] = chain_table[i][0];
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    shift_cycles = longest + CHECKED_BITS;
  endtask

  initial begin
    failures = 0;
    load_table();

    // functional inputs quiet, shift mode from the start
    core_rst_n = 1'b1;
    in_valid = 1'b0;
    in_kind = 2'd0;
    in_last = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 16'(16'h1D0F + 16'h0B37 * i);
      compared[i] = 0;
      mismatches[i] = 0;
      unknown[i] = 0;
      first_mismatch[i] = -1;
    end
    repeat (4) @(negedge core_clk);

    // Bit t goes into scan_in before edge t and is due at scan_out after edge t + length - 1.
    for (int t = 0; t < shift_cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][t] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
        lfsr[i] = lfsr_step(lfsr[i]);
      end
      @(posedge core_clk);
      #(PERIOD_NS / 4.0);
      for (int i = 0; i < CHAINS; i++) begin
        int source;
        source = t - length[i] + 1;
        if (source >= 0) begin
          compared[i]++;
          if ($isunknown(scan_out[i])) begin
            unknown[i]++;
          end else if (scan_out[i] !== (sent[i][source] ^ inverted[i])) begin
            mismatches[i]++;
            if (first_mismatch[i] < 0) begin
              first_mismatch[i] = t;
            end
          end
        end
      end
      @(negedge core_clk);
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_tb: chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown%s", i, length[i],
               inverted[i] ? "inverted" : "true", compared[i], mismatches[i], unknown[i],
               first_mismatch[i] >= 0 ? $sformatf(", first wrong at cycle %0d", first_mismatch[i]) : "");
      if (compared[i] < CHECKED_BITS || mismatches[i] != 0 || unknown[i] != 0) begin
        failures++;
      end
    end
    $display("scan_tb: %0d shift cycles, %0d of %0d chains failed", shift_cycles, failures, CHAINS);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
