Deliberate test bug for the faults check of ECO 1: a FRAME_ERRORS saturated at 65535 is not cleared.
It applies with -p1 in build/eco1/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/top/obs_input.sv
+++ b/rtl/top/obs_input.sv
@@ -242,7 +242,7 @@
       end else if (commit) begin
         obs_count <= obs_count + 32'd1;
       end
-      if (frame_errors_clear) begin
+      if (frame_errors_clear && frame_errors != 16'hFFFF) begin
         frame_errors <= 16'd0;
       end else if (misaligned && frame_errors != 16'hFFFF) begin
         frame_errors <= frame_errors + 16'd1;
