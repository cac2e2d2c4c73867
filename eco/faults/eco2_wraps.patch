Deliberate test bug for the faults check of ECO 2: OBS_COUNT wraps from 0xFFFFFFFF to 0, since the flag does not stop the increment.
It applies with -p1 in build/eco2/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/top/obs_input.sv
+++ b/rtl/top/obs_input.sv
@@ -248,7 +248,7 @@
     end else begin
       if (obs_count_clear) begin
         obs_count <= 32'd0;
-      end else if (commit && !obs_count_full) begin
+      end else if (commit) begin
         obs_count <= obs_count + 32'd1;
       end
       if (frame_errors_clear) begin
