--- a/rtl/fec_pkg.sv
+++ b/rtl/fec_pkg.sv
@@ -38,4 +38,8 @@
   localparam int STATUS_USED_WIDTH = 46;
   localparam int STATUS_FIFO_DEPTH = 4;
 
+  // layout revision in status bits 63:56, raised by each metal-only change
+  localparam int REVISION_WIDTH = 8;
+  localparam logic [REVISION_WIDTH-1:0] LAYOUT_REVISION = 8'd1;
+
 endpackage
--- a/rtl/fec_config.sv
+++ b/rtl/fec_config.sv
@@ -242,6 +242,6 @@
   assign bound_kernel = bound_kernel_q;
   assign bound_theta = bound_theta_q;
   assign status_push = status_push_q;
-  assign status_data = PACKET_WIDTH'(status_data_q);
+  assign status_data = {LAYOUT_REVISION, (PACKET_WIDTH - REVISION_WIDTH)'(status_data_q)};
 
 endmodule
