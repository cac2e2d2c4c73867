Deliberate test bug for the faults check of ECO 2: the flag leaves out bit 17, so OBS_COUNT stops at 0xFFFDFFFF.
It applies with -p1 in build/eco2/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/top/obs_input.sv
+++ b/rtl/top/obs_input.sv
@@ -238,7 +238,7 @@
   logic obs_count_full;
 
   always_ff @(posedge clk) begin
-    obs_count_full <= &obs_count;
+    obs_count_full <= &{obs_count[31:18], obs_count[16:0]};
   end
 
   always_ff @(posedge clk) begin
