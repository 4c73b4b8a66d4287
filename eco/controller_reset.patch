diff -ru a/rtl/clock_controller.sv b/rtl/clock_controller.sv
--- a/rtl/clock_controller.sv
+++ b/rtl/clock_controller.sv
@@ -4,6 +4,7 @@
 // ----------------------------------------------------------------------
 module clock_controller (
   input  logic fast_clk,
+  input  logic rst_n,
   input  logic scan_clk,
   input  logic test_mode,
   input  logic scan_en,
@@ -26,11 +27,14 @@
   );
 
   // Capture pulse counter
-  // These flops have no reset because the synchronized scan enable loads
-  // them before every capture. In func mode their value does not matter,
-  // since the gate is held open by test_mode low.
+  // The domain reset clears the count and the enable, so the gate stays
+  // closed from the rise of test_mode until the first capture. The reset
+  // is synchronous to fast_clk and needs the fast clock running.
   always_ff @(posedge fast_clk) begin
-    if (scan_en_sync) begin
+    if (!rst_n) begin
+      pulse_count <= 2'd0;
+      capture_enable <= 1'b0;
+    end else if (scan_en_sync) begin
       pulse_count <= pulse_two ? 2'd2 : 2'd1;
       capture_enable <= 1'b0;
     end else if (pulse_count != 2'd0) begin
diff -ru a/rtl/euanthe_xbar.sv b/rtl/euanthe_xbar.sv
--- a/rtl/euanthe_xbar.sv
+++ b/rtl/euanthe_xbar.sv
@@ -52,6 +52,7 @@
 
   clock_controller u_in_clock (
     .fast_clk  (in_clk),
+    .rst_n     (in_rst_n_sync),
     .scan_clk  (scan_clk),
     .test_mode (test_mode),
     .scan_en   (scan_en),
@@ -61,6 +62,7 @@
 
   clock_controller u_out_clock (
     .fast_clk  (out_clk),
+    .rst_n     (out_rst_n_sync),
     .scan_clk  (scan_clk),
     .test_mode (test_mode),
     .scan_en   (scan_en),
