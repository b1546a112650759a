// Clock gate checks of the top-level testbench, bound into the design
package fec_gate_check_pkg;

  // position of pattern in text, or -1
  function automatic int find_text(input string text, input string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return i;
      end
    end
    return -1;
  endfunction

endpackage

// Unit gate enable after reset while the block is idle
// It sits in the kit's clock gate cell, because the cell and its instance name
// survive in the netlists and in the flattened mutants, where the units do not.
// Other clock gates, such as those that synthesis infers, are left alone.
module fec_gate_reset_check
  import fec_gate_check_pkg::*;
(
  input logic enable
);

  string gate;
  int limit;
  bit reported;

  initial begin
    string path;
    int first;
    int last;

    path = $sformatf("%m");
    first = find_text(path, ".dut.");
    last = find_text(path, ".u_cell.");
    gate = "";
    if (first >= 0 && last > first + 5) begin
      gate = path.substr(first + 5, last - 1);
    end
    if (find_text({gate, "."}, ".u_clock_gate.") < 0 && find_text(gate, ".u_lane_gate[") < 0) begin
      gate = "";
    end

    // The convolver's request holds its lane enables, which reset sets and which clear one edge after it.
    limit = gate == "u_conv.u_clock_gate" ? 2 : 1;
    reported = 1'b0;
    if (gate != "") begin
      fec_tb.register_reset_check();
    end
  end

  // released_edges counts from the first edge that samples core_rst_n high,
  // and reset_active falls at its third edge.
  always @(negedge fec_tb.core_clk) begin
    if (gate != "" && fec_tb.reset_acted && fec_tb.released_edges >= limit + 3 && !fec_tb.record_settled) begin
      if (enable !== 1'b0 && !reported) begin
        fec_tb.fail($sformatf("%s enable %b at edge %0d after reset_active fell, with no record taken (limit %0d)",
                              gate, enable, fec_tb.released_edges - 3, limit));
        reported = 1'b1;
      end
    end else begin
      reported = 1'b0;
    end
  end

endmodule

// Unit gate enable after the unit goes idle
// The unit is idle in a cycle when reset_active and every input in quiet are
// low and everything counted in by arrive has left by leave. From the limit-th
// consecutive idle cycle on, the enable must be low.
module fec_gate_idle_check
  import fec_gate_check_pkg::*;
#(
  parameter int LIMIT = 1,
  parameter int LANE_GROUP = -1
) (
  input logic clk,
  input logic reset_active,
  input logic enable,
  input logic quiet,
  input logic arrive,
  input logic leave
);

  string gate;
  int index;
  int pending;
  int idle_cycles;
  bit reported;

  initial begin
    string path;
    string unit;
    int first;

    path = $sformatf("%m");
    first = find_text(path, ".dut.") + 5;
    unit = path.substr(first, path.len() - 1);
    unit = unit.substr(0, find_text(unit, ".") - 1);
    gate = LANE_GROUP < 0 ? {unit, ".u_clock_gate"} : $sformatf("%s.u_lane_gate[%0d]", unit, LANE_GROUP);
    index = fec_tb.register_idle_check(gate, LIMIT);
    pending = 0;
    idle_cycles = 0;
    reported = 1'b0;
  end

  // Inputs are sampled at the rising edge, where they still hold the values of
  // the cycle before it. The latency noted is the number of edges from the
  // first idle cycle to the enable's fall. A failure is reported once an idle
  // stretch.
  always @(posedge clk) begin
    bit idle;

    if (fec_tb.reset_acted) begin
      idle = reset_active === 1'b0 && quiet === 1'b1 && pending == 0;
      if (enable !== 1'b0 && (idle_cycles > 0 || idle)) begin
        fec_tb.note_idle_latency(index, idle_cycles + 1);
        if (idle_cycles >= LIMIT && !reported) begin
          fec_tb.fail($sformatf("%s enable %b after %0d idle cycles of the unit (limit %0d)", gate, enable,
                                idle_cycles, LIMIT));
          reported = 1'b1;
        end
      end

      if (reset_active !== 1'b0) begin
        pending = 0;
        idle_cycles = 0;
        reported = 1'b0;
      end else begin
        idle_cycles = idle ? idle_cycles + 1 : 0;
        reported = reported && idle;
        pending = pending + int'(arrive === 1'b1) - int'(leave === 1'b1);
        if (pending < 0) begin
          fec_tb.fail($sformatf("%s: more left the unit than arrived", gate));
          pending = 0;
        end
      end
    end
  end

endmodule

// One idle check per lane group gate of the convolver
module fec_lane_idle_checks #(
  parameter int GROUPS = 1
) (
  input logic clk,
  input logic reset_active,
  input logic [GROUPS-1:0] enable,
  input logic [GROUPS-1:0] issue,
  input logic [GROUPS-1:0] valid
);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    fec_gate_idle_check #(
      .LIMIT(5),
      .LANE_GROUP(g)
    ) u_check (
      .clk(clk),
      .reset_active(reset_active),
      .enable(enable[g]),
      .quiet(!issue[g] && !valid[g]),
      .arrive(1'b0),
      .leave(1'b0)
    );
  end

endmodule

// reset checks on every kit clock gate cell
bind ICGx1_ASAP7_75t_L fec_gate_reset_check u_reset_check (.enable(ENA));

// idle checks on the RTL units
bind fec_ingress fec_gate_idle_check #(.LIMIT(1)) u_idle_check (
  .clk(clk),
  .reset_active(reset_active),
  .enable(clock_enable_q),
  .quiet(!(write_valid | tile_loaded | push_valid | config_beat_valid | framing_error_valid | bind_valid)),
  .arrive(in_valid & in_ready),
  .leave(write_valid | push_valid | config_beat_valid | framing_error_valid)
);

bind fec_config fec_gate_idle_check #(.LIMIT(4)) u_idle_check (
  .clk(clk),
  .reset_active(reset_active),
  .enable(clock_enable_q),
  .quiet(!(ingress_config_active | config_beat_valid | framing_error_valid | bind_valid)),
  .arrive(1'b0),
  .leave(1'b0)
);

bind fec_tile_store fec_gate_idle_check #(.LIMIT(3)) u_idle_check (
  .clk(clk),
  .reset_active(reset_active),
  .enable(clock_enable_q),
  .quiet(!(ingress_density_active | conv_tile_active | write_valid | tile_loaded | read_enable | release_valid)),
  .arrive(1'b0),
  .leave(1'b0)
);

bind fec_conv fec_gate_idle_check #(.LIMIT(2)) u_idle_check (
  .clk(clk),
  .reset_active(reset_active),
  .enable(clock_enable_q),
  .quiet(buffer_full == 2'b00 && !(read_enable | release_valid | map_write_valid | map_done)),
  .arrive(release_valid),
  .leave(map_done)
);

bind fec_conv fec_lane_idle_checks #(.GROUPS(GROUPS)) u_lane_idle_checks (
  .clk(clk),
  .reset_active(reset_active),
  .enable(lane_enable_q),
  .issue(group_issue),
  .valid(group_valid)
);

bind fec_map_store fec_gate_idle_check #(.LIMIT(2)) u_idle_check (
  .clk(clk),
  .reset_active(reset_active),
  .enable(clock_enable_q),
  .quiet(!(conv_map_active | dose_lookup_active | map_write_valid | map_done | lookup_valid | release_valid)),
  .arrive(1'b0),
  .leave(1'b0)
);

bind fec_shot_queue fec_gate_idle_check #(.LIMIT(1)) u_idle_check (
  .clk(clk),
  .reset_active(reset_active),
  .enable(clock_enable_q),
  .quiet(!(ingress_shot_active | push_valid)),
  .arrive(push_valid),
  .leave(head_pop)
);

bind fec_dose fec_gate_idle_check #(.LIMIT(2)) u_idle_check (
  .clk(clk),
  .reset_active(reset_active),
  .enable(clock_enable_q),
  .quiet(!(head_valid | lookup_valid | release_valid | shot_valid)),
  .arrive(head_pop & !head_data[31]),
  .leave(shot_valid & shot_ready)
);
