Deliberate test bug for the faults check of ECO 1: OBS_COUNT counts an event at W+1 or W+2 in place of the clear's load.
It applies with -p1 in build/eco1/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/top/obs_input.sv
+++ b/rtl/top/obs_input.sv
@@ -237,10 +237,10 @@
       obs_count <= 32'd0;
       frame_errors <= 16'd0;
     end else begin
-      if (obs_count_clear) begin
-        obs_count <= 32'd0;
-      end else if (commit) begin
+      if (commit) begin
         obs_count <= obs_count + 32'd1;
+      end else if (obs_count_clear) begin
+        obs_count <= 32'd0;
       end
       if (frame_errors_clear) begin
         frame_errors <= 16'd0;
