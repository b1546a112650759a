// Power activity harness around the block's testbench
`timescale 1ns / 1ps

module fec_power_tb;

  fec_tb bench ();

  int window_from;
  int window_to;

  // Without a window the bench runs to its end, which gives the cycles of the
  // group starts. With one, the run ends 300 ps after the edge that closes it,
  // because the simulator starts counting activity 300 ps after the opening edge.
  initial begin : window
    if ($value$plusargs("window_from=%d", window_from) && $value$plusargs("window_to=%d", window_to)) begin
      if (window_to <= window_from) begin
        $error("fec_power_tb: empty window from cycle %0d to %0d", window_from, window_to);
        $finish;
      end
      wait (bench.cycle == window_from);
      $display("fec_power_tb: window opens at cycle %0d, %0.3f ns, %0d shots out", window_from, $realtime,
               bench.shots_seen);
      wait (bench.cycle == window_to);
      #0.3;
      $display("fec_power_tb: window closes at cycle %0d, %0.3f ns, %0d shots out", window_to, $realtime,
               bench.shots_seen);
      if (bench.errors != 0) begin
        $error("fec_power_tb: the bench saw %0d errors before the window closed", bench.errors);
      end
      $finish;
    end
  end

  final begin
    $write("fec_power_tb: first shots of groups at cycles");
    for (int group = 0; group < bench.next_group; group++) begin
      $write(" %0d", bench.group_first_cycle[group]);
    end
    $write("\n");
    $display("fec_power_tb: test %s ended at cycle %0d, %0d shots, %0d status packets, %0d errors",
             bench.test_name, bench.cycle, bench.shots_seen, bench.status_seen, bench.errors);
  end

endmodule
