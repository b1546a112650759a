// Power activity harness: the block's testbench, ended at the close of the window
`timescale 1ns / 1ps

module fec_power_tb;

  fec_tb bench ();

  int window_from;
  int window_to;
  int groups;

  initial begin : window
    if (!$value$plusargs("window_from=%d", window_from) || !$value$plusargs("window_to=%d", window_to)) begin
      $error("fec_power_tb: give +window_from=CYCLE and +window_to=CYCLE");
      $finish;
    end
    if (window_to <= window_from) begin
      $error("fec_power_tb: empty window %0d to %0d", window_from, window_to);
      $finish;
    end

    wait (bench.cycle == window_from);
    $display("fec_power_tb: window opens at cycle %0d, %0.3f ns, %0d shots out", window_from, $realtime,
             bench.shots_seen);

    // The window closes 300 ps after the clock edge, as the activity start was set 300 ps after its edge.
    wait (bench.cycle == window_to);
    #0.3;
    $display("fec_power_tb: window closes at cycle %0d, %0.3f ns, %0d shots out", window_to, $realtime,
             bench.shots_seen);

    // bench state at the close
    groups = bench.next_group;
    $write("fec_power_tb: first shots of groups at cycles");
    for (int group = 0; group < groups; group++) begin
      $write(" %0d", bench.group_first_cycle[group]);
    end
    $write("\n");
    if (bench.errors != 0) begin
      $error("fec_power_tb: the bench saw %0d errors inside the window", bench.errors);
    end
    $display("fec_power_tb: %0d shots and %0d status packets checked, %0d errors", bench.shots_seen,
             bench.status_seen, bench.errors);
    $finish;
  end

endmodule
