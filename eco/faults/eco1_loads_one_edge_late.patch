Deliberate test bug for the faults check of ECO 1: the counters are loaded with 0 at W+2 and W+3.
It applies with -p1 in build/eco1/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/top/obs_input.sv
+++ b/rtl/top/obs_input.sv
@@ -232,17 +232,25 @@
   end
 
   // counters
+  logic obs_count_clear_late;
+  logic frame_errors_clear_late;
+
+  always_ff @(posedge clk) begin
+    obs_count_clear_late <= obs_count_clear;
+    frame_errors_clear_late <= frame_errors_clear;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       obs_count <= 32'd0;
       frame_errors <= 16'd0;
     end else begin
-      if (obs_count_clear) begin
+      if (obs_count_clear_late) begin
         obs_count <= 32'd0;
       end else if (commit) begin
         obs_count <= obs_count + 32'd1;
       end
-      if (frame_errors_clear) begin
+      if (frame_errors_clear_late) begin
         frame_errors <= 16'd0;
       end else if (misaligned && frame_errors != 16'hFFFF) begin
         frame_errors <= frame_errors + 16'd1;
