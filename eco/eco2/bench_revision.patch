--- a/tb/fec_tb.sv
+++ b/tb/fec_tb.sv
@@ -6,6 +6,10 @@
   // The bench may neither read nor override the top's parameters, so this copies its LANES default.
   localparam int LANES = 16;
 
+  // Status bits 63:56 carry the layout revision, which the expected files
+  // leave at zero.
+  localparam logic [7:0] LAYOUT_REVISION = 8'd1;
+
   // bench limits
   localparam int MAX_STIM_LINES = 65536;
   localparam int MAX_EXPECTED_LINES = 32768;
@@ -660,9 +664,10 @@
                      status_end[segment] - status_begin[segment]));
       return;
     end
-    if (out_data !== expected_status[status_next]) begin
+    if (out_data !== {LAYOUT_REVISION, expected_status[status_next][55:0]}) begin
       fail($sformatf("segment %0d status %0d: expected %h, seen %h", segment,
-                     status_next - status_begin[segment], expected_status[status_next], out_data));
+                     status_next - status_begin[segment],
+                     {LAYOUT_REVISION, expected_status[status_next][55:0]}, out_data));
     end
     status_next++;
     status_reached[segment] = status_next;
