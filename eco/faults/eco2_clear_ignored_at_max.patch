Deliberate test bug for the faults check of ECO 2: a counter clear does not load 0 while OBS_COUNT is 0xFFFFFFFF.
It applies with -p1 in build/eco2/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/top/obs_input.sv
+++ b/rtl/top/obs_input.sv
@@ -246,7 +246,7 @@
       obs_count <= 32'd0;
       frame_errors <= 16'd0;
     end else begin
-      if (obs_count_clear) begin
+      if (obs_count_clear && obs_count != 32'hFFFFFFFF) begin
         obs_count <= 32'd0;
       end else if (commit && !obs_count_full) begin
         obs_count <= obs_count + 32'd1;
