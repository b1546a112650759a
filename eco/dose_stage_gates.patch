diff --git a/rtl/fec_dose.sv b/rtl/fec_dose.sv
index 7601a0a..579b297 100644
--- a/rtl/fec_dose.sv
+++ b/rtl/fec_dose.sv
@@ -8,6 +8,10 @@
 // register enables. Lookups cannot stall, because the map store answers two cycles
 // later in any case, so a shot leaves the queue only against a free entry of a
 // five-entry exposure buffer.
+//
+// Below the unit gate, the exposure buffer, the product and divider stages,
+// the ring entries and the output registers have gates of their own, so that
+// at a low shot rate the clock stops short of their register-level gates.
 
 module fec_dose (
     input  logic        clk,
@@ -41,6 +45,15 @@ module fec_dose (
     logic        clock_enable_q;
     logic        lookup_active_q;
     logic        unit_clk;
+    logic        slot_enable;
+    logic        slot_clk;
+    logic        fill_enable;
+    logic        fill_clk;
+    logic        ring_clk;
+    logic        output_enable;
+    logic        output_clk;
+    logic        spare_enable;
+    logic        spare_clk;
 
     logic [31:0] head_id;
     logic        head_group_end;
@@ -285,7 +298,16 @@ module fec_dose (
         end
     end
 
-    always_ff @(posedge unit_clk) begin
+    assign slot_enable = drain || allocate;
+
+    fec_clock_gate u_slot_gate (
+        .clk         (unit_clk),
+        .enable      (slot_enable),
+        .test_enable (scan_en),
+        .gated_clk   (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
         for (int i = 0; i < SLOTS - 1; i++) begin
             if (drain && slot_used_above[i]) begin
                 slot_dose_q[i] <= slot_dose_q[i + 1];
@@ -306,7 +328,16 @@ module fec_dose (
 
     // A fill wins over the shift, because the slot it lands in is the one its
     // own shot moves into.
-    always_ff @(posedge unit_clk) begin
+    assign fill_enable = drain || lookup3_valid_q;
+
+    fec_clock_gate u_fill_gate (
+        .clk         (unit_clk),
+        .enable      (fill_enable),
+        .test_enable (scan_en),
+        .gated_clk   (fill_clk)
+    );
+
+    always_ff @(posedge fill_clk) begin
         for (int i = 0; i < SLOTS - 1; i++) begin
             if (lookup3_valid_q && fill_index == 3'(i)) begin
                 slot_exposure_q[i] <= exposure;
@@ -329,6 +360,7 @@ module fec_dose (
     fec_dose_products u_products (
         .clk         (unit_clk),
         .reset       (reset),
+        .scan_en     (scan_en),
         .advance     (advance),
         .in_valid    (slot_ready_q[0]),
         .dose        (slot_dose_q[0]),
@@ -343,6 +375,7 @@ module fec_dose (
     fec_dose_divider u_divider (
         .clk         (unit_clk),
         .reset       (reset),
+        .scan_en     (scan_en),
         .advance     (advance),
         .in_valid    (product_valid),
         .numerator   (numerator),
@@ -366,7 +399,14 @@ module fec_dose (
         end
     end
 
-    always_ff @(posedge unit_clk) begin
+    fec_clock_gate u_ring_gate (
+        .clk         (unit_clk),
+        .enable      (drain),
+        .test_enable (scan_en),
+        .gated_clk   (ring_clk)
+    );
+
+    always_ff @(posedge ring_clk) begin
         for (int i = 0; i < RING; i++) begin
             if (drain && ring_select_q[i]) begin
                 ring_cell_q[i] <= slot_cell_q[0];
@@ -408,7 +448,16 @@ module fec_dose (
         end
     end
 
-    always_ff @(posedge unit_clk) begin
+    assign output_enable = (spare_valid_q && output_take) || (result_valid && (!output_valid_q || output_take));
+
+    fec_clock_gate u_output_gate (
+        .clk         (unit_clk),
+        .enable      (output_enable),
+        .test_enable (scan_en),
+        .gated_clk   (output_clk)
+    );
+
+    always_ff @(posedge output_clk) begin
         if (spare_valid_q && output_take) begin
             output_data_q <= spare_data_q;
         end else if (result_valid && (!output_valid_q || output_take)) begin
@@ -416,8 +465,17 @@ module fec_dose (
         end
     end
 
-    always_ff @(posedge unit_clk) begin
-        if (result_valid && output_valid_q && !output_take) begin
+    assign spare_enable = result_valid && output_valid_q && !output_take;
+
+    fec_clock_gate u_spare_gate (
+        .clk         (unit_clk),
+        .enable      (spare_enable),
+        .test_enable (scan_en),
+        .gated_clk   (spare_clk)
+    );
+
+    always_ff @(posedge spare_clk) begin
+        if (spare_enable) begin
             spare_data_q <= result;
         end
     end
diff --git a/rtl/fec_dose_divider.sv b/rtl/fec_dose_divider.sv
index cf7041f..1a3f028 100644
--- a/rtl/fec_dose_divider.sv
+++ b/rtl/fec_dose_divider.sv
@@ -2,10 +2,13 @@
 // numerator * 2^16 / denominator needs only 16 integer bits, because a numerator
 // at or above the denominator saturates and is flagged in the first stage. A
 // seventeenth stage gives the guard bit and the sticky bit for rounding.
+// Each stage's data registers sit behind a stage gate that opens only in the
+// cycles in which a shot moves into that stage.
 
 module fec_dose_divider (
     input  logic        clk,
     input  logic        reset,
+    input  logic        scan_en,
     input  logic        advance,
     input  logic        in_valid,
     input  logic [32:0] numerator,
@@ -21,13 +24,12 @@ module fec_dose_divider (
     localparam int STEPS = 16;
 
     logic        valid_q     [STEPS];
-    logic        saturate_q  [STEPS];
-    logic [32:0] remainder_q [STEPS];
-    logic [32:0] divisor_q   [STEPS];
 
     logic        last_guard;
     logic        last_sticky;
 
+    logic        final_enable;
+    logic        final_clk;
     logic        final_valid_q;
     logic        final_saturate_q;
     logic [15:0] final_quotient_q;
@@ -46,7 +48,12 @@ module fec_dose_divider (
         /* verilator lint_on UNUSEDSIGNAL */
         logic        quotient_bit;
         logic [32:0] remainder_next;
+        logic        saturate_q;
+        logic [32:0] remainder_q;
+        logic [32:0] divisor_q;
         logic [step:0] quotient_q;
+        logic        stage_enable;
+        logic        stage_clk;
 
         if (step == 0) begin : gen_first
             assign valid_in = in_valid;
@@ -55,9 +62,9 @@ module fec_dose_divider (
             assign divisor_in = denominator;
         end else begin : gen_next
             assign valid_in = valid_q[step - 1];
-            assign saturate_in = saturate_q[step - 1];
-            assign remainder_in = remainder_q[step - 1];
-            assign divisor_in = divisor_q[step - 1];
+            assign saturate_in = gen_step[step - 1].saturate_q;
+            assign remainder_in = gen_step[step - 1].remainder_q;
+            assign divisor_in = gen_step[step - 1].divisor_q;
         end
 
         assign difference = {1'b0, remainder_in, 1'b0} - {2'b00, divisor_in};
@@ -72,23 +79,33 @@ module fec_dose_divider (
             end
         end
 
-        always_ff @(posedge clk) begin
-            if (advance && valid_in) begin
-                saturate_q[step] <= saturate_in;
-                remainder_q[step] <= remainder_next;
-                divisor_q[step] <= divisor_in;
+        // Stage gate
+        assign stage_enable = advance && valid_in;
+
+        fec_clock_gate u_stage_gate (
+            .clk         (clk),
+            .enable      (stage_enable),
+            .test_enable (scan_en),
+            .gated_clk   (stage_clk)
+        );
+
+        always_ff @(posedge stage_clk) begin
+            if (stage_enable) begin
+                saturate_q <= saturate_in;
+                remainder_q <= remainder_next;
+                divisor_q <= divisor_in;
             end
         end
 
         if (step == 0) begin : gen_first_bit
-            always_ff @(posedge clk) begin
-                if (advance && valid_in) begin
+            always_ff @(posedge stage_clk) begin
+                if (stage_enable) begin
                     quotient_q <= quotient_bit;
                 end
             end
         end else begin : gen_next_bit
-            always_ff @(posedge clk) begin
-                if (advance && valid_in) begin
+            always_ff @(posedge stage_clk) begin
+                if (stage_enable) begin
                     quotient_q <= {gen_step[step - 1].quotient_q, quotient_bit};
                 end
             end
@@ -99,9 +116,9 @@ module fec_dose_divider (
     // The remainder after the guard step is zero exactly when twice the last
     // remainder equals the divisor, or when the last remainder is zero and the
     // guard bit is clear, so the sticky bit does not wait for the subtraction.
-    assign last_guard = {remainder_q[STEPS - 1], 1'b0} >= {1'b0, divisor_q[STEPS - 1]};
-    assign last_sticky = last_guard ? ({remainder_q[STEPS - 1], 1'b0} != {1'b0, divisor_q[STEPS - 1]})
-                                    : (remainder_q[STEPS - 1] != 33'd0);
+    assign last_guard = {gen_step[STEPS - 1].remainder_q, 1'b0} >= {1'b0, gen_step[STEPS - 1].divisor_q};
+    assign last_sticky = last_guard ? ({gen_step[STEPS - 1].remainder_q, 1'b0} != {1'b0, gen_step[STEPS - 1].divisor_q})
+                                    : (gen_step[STEPS - 1].remainder_q != 33'd0);
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -111,9 +128,18 @@ module fec_dose_divider (
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (advance && valid_q[STEPS - 1]) begin
-            final_saturate_q <= saturate_q[STEPS - 1];
+    assign final_enable = advance && valid_q[STEPS - 1];
+
+    fec_clock_gate u_final_gate (
+        .clk         (clk),
+        .enable      (final_enable),
+        .test_enable (scan_en),
+        .gated_clk   (final_clk)
+    );
+
+    always_ff @(posedge final_clk) begin
+        if (final_enable) begin
+            final_saturate_q <= gen_step[STEPS - 1].saturate_q;
             final_quotient_q <= gen_step[STEPS - 1].quotient_q;
             final_guard_q <= last_guard;
             final_sticky_q <= last_sticky;
diff --git a/rtl/fec_dose_products.sv b/rtl/fec_dose_products.sv
index cd25b1a..d908635 100644
--- a/rtl/fec_dose_products.sv
+++ b/rtl/fec_dose_products.sv
@@ -1,8 +1,10 @@
-// Numerator d(2^14 + theta) and denominator 2^30 + theta E over two stages
+// Numerator d(2^14 + theta) and denominator 2^30 + theta E over two stages,
+// each with its data registers behind a gate of their own
 
 module fec_dose_products (
     input  logic        clk,
     input  logic        reset,
+    input  logic        scan_en,
     input  logic        advance,
     input  logic        in_valid,
     input  logic [15:0] dose,
@@ -21,12 +23,16 @@ module fec_dose_products (
     logic [32:0]       denominator_sum;
     logic [32:0]       denominator_carry;
 
+    logic              tree_enable;
+    logic              tree_clk;
     logic              tree_valid_q;
     logic [32:0]       numerator_sum_q;
     logic [32:0]       numerator_carry_q;
     logic [32:0]       denominator_sum_q;
     logic [32:0]       denominator_carry_q;
 
+    logic              product_enable;
+    logic              product_clk;
     logic              product_valid_q;
     logic [32:0]       numerator_q;
     logic [32:0]       denominator_q;
@@ -68,8 +74,17 @@ module fec_dose_products (
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (advance && in_valid) begin
+    assign tree_enable = advance && in_valid;
+
+    fec_clock_gate u_tree_gate (
+        .clk         (clk),
+        .enable      (tree_enable),
+        .test_enable (scan_en),
+        .gated_clk   (tree_clk)
+    );
+
+    always_ff @(posedge tree_clk) begin
+        if (tree_enable) begin
             numerator_sum_q <= numerator_sum;
             numerator_carry_q <= numerator_carry;
             denominator_sum_q <= denominator_sum;
@@ -86,8 +101,17 @@ module fec_dose_products (
         end
     end
 
-    always_ff @(posedge clk) begin
-        if (advance && tree_valid_q) begin
+    assign product_enable = advance && tree_valid_q;
+
+    fec_clock_gate u_product_gate (
+        .clk         (clk),
+        .enable      (product_enable),
+        .test_enable (scan_en),
+        .gated_clk   (product_clk)
+    );
+
+    always_ff @(posedge product_clk) begin
+        if (product_enable) begin
             numerator_q <= numerator_sum_q + numerator_carry_q;
             denominator_q <= denominator_sum_q + denominator_carry_q;
         end
