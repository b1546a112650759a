diff --git a/tb/fec_gate_checks.sv b/tb/fec_gate_checks.sv
index d23931c..f29fde6 100644
--- a/tb/fec_gate_checks.sv
+++ b/tb/fec_gate_checks.sv
@@ -11,6 +11,32 @@ package fec_gate_check_pkg;
     return -1;
   endfunction
 
+  // stage gates of the dose unit, in the order a shot meets them
+  localparam int STAGE_GATES = 24;
+  localparam int SLOT_GATE = 0;
+  localparam int FILL_GATE = 1;
+  localparam int RING_GATE = 2;
+  localparam int TREE_GATE = 3;
+  localparam int PRODUCT_GATE = 4;
+  localparam int FIRST_STEP_GATE = 5;
+  localparam int FINAL_GATE = 21;
+  localparam int OUTPUT_GATE = 22;
+  localparam int SPARE_GATE = 23;
+
+  function automatic string stage_gate_name(input int index);
+    case (index)
+      SLOT_GATE: return "u_dose.u_slot_gate";
+      FILL_GATE: return "u_dose.u_fill_gate";
+      RING_GATE: return "u_dose.u_ring_gate";
+      TREE_GATE: return "u_dose.u_products.u_tree_gate";
+      PRODUCT_GATE: return "u_dose.u_products.u_product_gate";
+      FINAL_GATE: return "u_dose.u_divider.u_final_gate";
+      OUTPUT_GATE: return "u_dose.u_output_gate";
+      SPARE_GATE: return "u_dose.u_spare_gate";
+      default: return $sformatf("u_dose.u_divider.gen_step[%0d].u_stage_gate", index - FIRST_STEP_GATE);
+    endcase
+  endfunction
+
 endpackage
 
 // Unit gate enable after reset while the block is idle
@@ -170,8 +196,9 @@ module fec_lane_idle_checks #(
 
 endmodule
 
-// reset checks on every kit clock gate cell
+// reset checks on every kit clock gate cell, LVT from synthesis and SLVT from the layout
 bind ICGx1_ASAP7_75t_L fec_gate_reset_check u_reset_check (.enable(ENA));
+bind ICGx1_ASAP7_75t_SL fec_gate_reset_check u_reset_check (.enable(ENA));
 
 // idle checks on the RTL units
 bind fec_ingress fec_gate_idle_check #(.LIMIT(1)) u_idle_check (
@@ -244,3 +271,406 @@ bind fec_dose fec_gate_idle_check #(.LIMIT(2)) u_idle_check (
   .arrive(head_pop & !head_data[31]),
   .leave(shot_valid & shot_ready)
 );
+
+// Stage gates of the dose unit
+// A probe in each kit clock gate cell below the dose unit's gate counts the
+// edges that the cell lets through, and the ledger weighs those counts against
+// each other and against the shots taken at the out port. Both see only cell
+// pins and the bench's own signals, so they run on the RTL, the netlists and
+// the mutants.
+module fec_stage_gate_probe
+  import fec_gate_check_pkg::*;
+(
+  input logic gated_clk,
+  input logic test_enable
+);
+
+  int index = -1;
+
+  initial begin
+    string path;
+    string gate;
+    int first;
+    int last;
+
+    path = $sformatf("%m");
+    first = find_text(path, ".dut.");
+    last = find_text(path, ".u_cell.");
+    gate = "";
+    if (first >= 0 && last > first + 5) begin
+      gate = path.substr(first + 5, last - 1);
+    end
+    index = fec_tb.u_stage_gate_ledger.register_gate(gate);
+  end
+
+  // Scan shift opens every gate, so edges with the test enable high are not counted.
+  always @(posedge gated_clk) begin
+    if (index >= 0) begin
+      if (gated_clk === 1'b1 && test_enable === 1'b0) begin
+        fec_tb.u_stage_gate_ledger.note_open(index);
+      end else if (gated_clk !== 1'b1) begin
+        fec_tb.u_stage_gate_ledger.note_unknown(index);
+      end
+    end
+  end
+
+endmodule
+
+// Counts and rules of the stage gates
+module fec_stage_gate_ledger
+  import fec_gate_check_pkg::*;
+();
+
+  // The dose unit's valid flags clear at the fourth edge that samples
+  // core_rst_n low, so a gate can still open for an old shot up to that edge.
+  // No new shot reaches the unit within four edges of core_rst_n rising, so
+  // the counts restart at every edge with core_rst_n low in the last four.
+  localparam int RESET_EDGES = 4;
+
+  // Slots of the exposure buffer
+  localparam int SLOTS = 5;
+
+  // rules, each reported once a gate and segment
+  localparam int EDGE_RULE = 0;
+  localparam int FLOW_RULE = 1;
+  localparam int DRAINED_RULE = 2;
+  localparam int UNKNOWN_RULE = 3;
+  localparam int RULES = 4;
+
+  // The probes and the idle check register from their own initial blocks at
+  // time 0, so the counts start from their declarations.
+  int found [STAGE_GATES] = '{default: 0};
+  int opens [STAGE_GATES] = '{default: 0};
+  bit opened [STAGE_GATES] = '{default: 1'b0};
+  bit reported [RULES][STAGE_GATES] = '{default: '{default: 1'b0}};
+  int shots = 0;
+  int reset_edges = 0;
+  bit spare_waiting = 1'b0;
+  bit registry_checked = 1'b0;
+  int idle_checks = 0;
+  int idle_cycles = 0;
+  int drain_negedges = 0;
+  bit summarized = 1'b0;
+
+  // probe and idle check interface
+  function automatic int register_gate(input string gate);
+    for (int i = 0; i < STAGE_GATES; i++) begin
+      if (gate == stage_gate_name(i)) begin
+        found[i]++;
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic void note_open(input int index);
+    opens[index]++;
+    opened[index] = 1'b1;
+  endfunction
+
+  task automatic note_unknown(input int index);
+    if (reset_edges >= RESET_EDGES && fec_tb.reset_acted && !reported[UNKNOWN_RULE][index]) begin
+      fec_tb.fail($sformatf("%s output unknown at a clock edge", stage_gate_name(index)));
+      reported[UNKNOWN_RULE][index] = 1'b1;
+    end
+  endtask
+
+  function automatic void register_idle_check();
+    idle_checks++;
+  endfunction
+
+  function automatic void note_idle_cycle();
+    idle_cycles++;
+  endfunction
+
+  task automatic complain(input int rule, input int index, input string message);
+    if (!reported[rule][index]) begin
+      fec_tb.fail($sformatf("%s %s (%0d shots out since reset)", stage_gate_name(index), message, shots));
+      reported[rule][index] = 1'b1;
+    end
+  endtask
+
+  // registry
+  // The idle check binds into the dose unit, which exists on the RTL only,
+  // where the bench's own idle checks are found too.
+  task automatic check_registry();
+    for (int i = 0; i < STAGE_GATES; i++) begin
+      if (found[i] != 1) begin
+        fec_tb.fail($sformatf("stage gate %s found %0d times, expected once", stage_gate_name(i), found[i]));
+      end
+    end
+    if (fec_tb.idle_gate_checks > 0 && idle_checks != 1) begin
+      fec_tb.fail($sformatf("%0d stage gate idle checks found in the RTL, expected 1", idle_checks));
+    end
+  endtask
+
+  // Edges shared by gates
+  // The ring and tree gates both open on drain, and a drain also opens the
+  // slot and fill gates. A spare load and an output load never share an
+  // edge, and each spare load is followed by the output entry taking it
+  // before the next one.
+  task automatic check_edge();
+    if (opened[RING_GATE] != opened[TREE_GATE]) begin
+      complain(EDGE_RULE, RING_GATE, $sformatf("opened %0d and the tree gate %0d at the same edge",
+                                               opened[RING_GATE], opened[TREE_GATE]));
+    end
+    if (opened[TREE_GATE] && !opened[SLOT_GATE]) begin
+      complain(EDGE_RULE, SLOT_GATE, "closed at a drain");
+    end
+    if (opened[TREE_GATE] && !opened[FILL_GATE]) begin
+      complain(EDGE_RULE, FILL_GATE, "closed at a drain");
+    end
+    if (opened[SPARE_GATE] && opened[OUTPUT_GATE]) begin
+      complain(EDGE_RULE, SPARE_GATE, "opened at the same edge as the output gate");
+    end
+    if (opened[SPARE_GATE]) begin
+      if (spare_waiting) begin
+        complain(EDGE_RULE, SPARE_GATE, "opened again before the output entry took the spare");
+      end
+      spare_waiting = 1'b1;
+    end else if (opened[OUTPUT_GATE]) begin
+      spare_waiting = 1'b0;
+    end
+  endtask
+
+  // Shots between gates
+  // Each pipeline gate opens once for every shot that moves into its stage,
+  // so the opens of two neighbours differ by the shots held between them: at
+  // most one per stage, two after the final stage (its own and the spare
+  // entry) and three after the output gate (the output entry and the egress
+  // output and skid registers). A shot holds its slot from its allocate to
+  // its drain, so the allocates and lookup returns each exceed the drains by
+  // at most the five slots.
+  task automatic check_flow();
+    int held;
+    int limit;
+
+    for (int i = TREE_GATE; i <= OUTPUT_GATE; i++) begin
+      held = i == OUTPUT_GATE ? opens[i] - shots : opens[i] - opens[i + 1];
+      limit = i == OUTPUT_GATE ? 3 : i == FINAL_GATE ? 2 : 1;
+      if (held < 0 || held > limit) begin
+        complain(FLOW_RULE, i, $sformatf("opened %0d times, %0d more than %s, outside 0 to %0d", opens[i], held,
+                                         i == OUTPUT_GATE ? "the shots out" : stage_gate_name(i + 1), limit));
+      end
+    end
+    if (opens[SLOT_GATE] > 2 * opens[TREE_GATE] + SLOTS) begin
+      complain(FLOW_RULE, SLOT_GATE, $sformatf("opened %0d times for %0d drains", opens[SLOT_GATE],
+                                               opens[TREE_GATE]));
+    end
+    if (opens[FILL_GATE] > 2 * opens[TREE_GATE] + SLOTS) begin
+      complain(FLOW_RULE, FILL_GATE, $sformatf("opened %0d times for %0d drains", opens[FILL_GATE],
+                                               opens[TREE_GATE]));
+    end
+  endtask
+
+  // Drained unit
+  // Once every shot of the last segment is out, each pipeline gate and the
+  // ring gate have opened exactly once a shot. The slot and fill gates open
+  // twice a shot, less the edges at which a drain meets an allocate or a
+  // lookup return, and the spare gate at most once a shot.
+  task automatic check_drained();
+    for (int i = RING_GATE; i <= OUTPUT_GATE; i++) begin
+      if (opens[i] != shots) begin
+        complain(DRAINED_RULE, i, $sformatf("opened %0d times for the %0d shots of the drained unit", opens[i],
+                                            shots));
+      end
+    end
+    for (int i = SLOT_GATE; i <= FILL_GATE; i++) begin
+      if (opens[i] < shots || opens[i] > 2 * shots) begin
+        complain(DRAINED_RULE, i, $sformatf("opened %0d times for the %0d shots of the drained unit", opens[i],
+                                            shots));
+      end
+    end
+    if (opens[SPARE_GATE] > shots) begin
+      complain(DRAINED_RULE, SPARE_GATE, $sformatf("opened %0d times for the %0d shots of the drained unit",
+                                                   opens[SPARE_GATE], shots));
+    end
+  endtask
+
+  task automatic summarize();
+    bit steps_equal;
+
+    steps_equal = 1'b1;
+    for (int i = FIRST_STEP_GATE; i < FINAL_GATE; i++) begin
+      steps_equal = steps_equal && opens[i] == opens[FIRST_STEP_GATE];
+    end
+    $write("fec_tb: stage gates: %0d shots since the last reset, opens: slot %0d fill %0d ring %0d tree %0d",
+           shots, opens[SLOT_GATE], opens[FILL_GATE], opens[RING_GATE], opens[TREE_GATE]);
+    $write(" product %0d", opens[PRODUCT_GATE]);
+    if (steps_equal) begin
+      $write(" steps %0d", opens[FIRST_STEP_GATE]);
+    end else begin
+      for (int i = FIRST_STEP_GATE; i < FINAL_GATE; i++) begin
+        $write(" step%0d %0d", i - FIRST_STEP_GATE, opens[i]);
+      end
+    end
+    $write(" final %0d output %0d spare %0d; ", opens[FINAL_GATE], opens[OUTPUT_GATE], opens[SPARE_GATE]);
+    if (idle_checks > 0) begin
+      $write("%0d idle cycles of the unit, every enable low\n", idle_cycles);
+    end else begin
+      $write("no idle check (no unit modules)\n");
+    end
+  endtask
+
+  // Shots are counted at the rising edge, where the port still holds the
+  // values of the cycle before it.
+  always @(posedge fec_tb.core_clk) begin
+    if (fec_tb.core_rst_n !== 1'b1) begin
+      reset_edges = 0;
+    end else if (reset_edges < RESET_EDGES) begin
+      reset_edges++;
+    end
+    if (fec_tb.out_valid === 1'b1 && fec_tb.out_ready === 1'b1 && fec_tb.out_kind === 1'b0) begin
+      shots++;
+    end
+  end
+
+  // The bench ends DRAIN_CYCLES falling edges after it has sent every stim
+  // line and seen every expected output, so the summary comes two edges early.
+  always @(negedge fec_tb.core_clk) begin
+    bit shots_complete;
+
+    if (!registry_checked) begin
+      check_registry();
+      registry_checked = 1'b1;
+    end
+
+    shots_complete = fec_tb.segment == fec_tb.last_segment &&
+                     fec_tb.shot_next >= fec_tb.shot_end[fec_tb.last_segment];
+    if (reset_edges < RESET_EDGES || !fec_tb.reset_acted) begin
+      for (int i = 0; i < STAGE_GATES; i++) begin
+        opens[i] = 0;
+        for (int rule = 0; rule < RULES; rule++) begin
+          reported[rule][i] = 1'b0;
+        end
+      end
+      shots = 0;
+      spare_waiting = 1'b0;
+    end else begin
+      check_edge();
+      check_flow();
+      if (shots_complete) begin
+        check_drained();
+      end
+    end
+
+    if (shots_complete && fec_tb.line >= fec_tb.stim_lines &&
+        fec_tb.status_next >= fec_tb.status_end[fec_tb.last_segment]) begin
+      drain_negedges++;
+      if (drain_negedges == fec_tb.DRAIN_CYCLES - 2 && !summarized) begin
+        summarize();
+        summarized = 1'b1;
+      end
+    end
+
+    for (int i = 0; i < STAGE_GATES; i++) begin
+      opened[i] = 1'b0;
+    end
+  end
+
+endmodule
+
+// Stage gate enables after the dose unit goes idle
+// The unit is idle as its own idle check defines it. Every shot it popped has
+// then left, so no stage holds a shot, and the stage gate enables come from
+// the unit's registers with no enable flop of their own. The bound N is
+// therefore 0: every enable must be low in every idle cycle.
+module fec_stage_gate_idle_check
+  import fec_gate_check_pkg::*;
+(
+  input logic clk,
+  input logic reset_active,
+  input logic [STAGE_GATES-1:0] enable,
+  input logic quiet,
+  input logic arrive,
+  input logic leave
+);
+
+  int pending = 0;
+  bit reported [STAGE_GATES] = '{default: 1'b0};
+
+  initial begin
+    fec_tb.u_stage_gate_ledger.register_idle_check();
+  end
+
+  always @(posedge clk) begin
+    bit idle;
+
+    if (fec_tb.reset_acted) begin
+      idle = reset_active === 1'b0 && quiet === 1'b1 && pending == 0;
+      if (idle) begin
+        fec_tb.u_stage_gate_ledger.note_idle_cycle();
+      end
+      for (int i = 0; i < STAGE_GATES; i++) begin
+        if (idle && enable[i] !== 1'b0 && !reported[i]) begin
+          fec_tb.fail($sformatf("%s enable %b while the dose unit is idle (limit 0)", stage_gate_name(i),
+                                enable[i]));
+          reported[i] = 1'b1;
+        end
+        reported[i] = reported[i] && idle;
+      end
+
+      if (reset_active !== 1'b0) begin
+        pending = 0;
+      end else begin
+        pending = pending + int'(arrive === 1'b1) - int'(leave === 1'b1);
+      end
+    end
+  end
+
+endmodule
+
+// stage gate ledger, probes and idle check
+bind fec_tb fec_stage_gate_ledger u_stage_gate_ledger ();
+
+// Probes go into every clock gate master that synthesis and the layouts
+// place, LVT from synthesis, SLVT from the layout and its larger cell for
+// the stage gates in the ECO.
+bind ICGx1_ASAP7_75t_L fec_stage_gate_probe u_stage_gate_probe (
+  .gated_clk(GCLK),
+  .test_enable(SE)
+);
+
+bind ICGx1_ASAP7_75t_SL fec_stage_gate_probe u_stage_gate_probe (
+  .gated_clk(GCLK),
+  .test_enable(SE)
+);
+
+bind ICGx4_ASAP7_75t_SL fec_stage_gate_probe u_stage_gate_probe (
+  .gated_clk(GCLK),
+  .test_enable(SE)
+);
+
+bind fec_dose fec_stage_gate_idle_check u_stage_gate_idle_check (
+  .clk(clk),
+  .reset_active(reset_active),
+  .enable({
+    u_spare_gate.enable,
+    u_output_gate.enable,
+    u_divider.u_final_gate.enable,
+    u_divider.gen_step[15].u_stage_gate.enable,
+    u_divider.gen_step[14].u_stage_gate.enable,
+    u_divider.gen_step[13].u_stage_gate.enable,
+    u_divider.gen_step[12].u_stage_gate.enable,
+    u_divider.gen_step[11].u_stage_gate.enable,
+    u_divider.gen_step[10].u_stage_gate.enable,
+    u_divider.gen_step[9].u_stage_gate.enable,
+    u_divider.gen_step[8].u_stage_gate.enable,
+    u_divider.gen_step[7].u_stage_gate.enable,
+    u_divider.gen_step[6].u_stage_gate.enable,
+    u_divider.gen_step[5].u_stage_gate.enable,
+    u_divider.gen_step[4].u_stage_gate.enable,
+    u_divider.gen_step[3].u_stage_gate.enable,
+    u_divider.gen_step[2].u_stage_gate.enable,
+    u_divider.gen_step[1].u_stage_gate.enable,
+    u_divider.gen_step[0].u_stage_gate.enable,
+    u_products.u_product_gate.enable,
+    u_products.u_tree_gate.enable,
+    u_ring_gate.enable,
+    u_fill_gate.enable,
+    u_slot_gate.enable
+  }),
+  .quiet(!(head_valid | lookup_valid | release_valid | shot_valid)),
+  .arrive(head_pop & !head_data[31]),
+  .leave(shot_valid & shot_ready)
+);
