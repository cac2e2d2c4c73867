Deliberate test bug for the faults check of ECO 1: the clear registers lose their control reset.
It applies with -p1 in build/eco1/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/top/control_regs.sv
+++ b/rtl/top/control_regs.sv
@@ -110,13 +110,8 @@
   assign counter_write = write_now & (|axi_wstrb);
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      obs_count_clear <= 1'b0;
-      frame_errors_clear <= 1'b0;
-    end else begin
-      obs_count_clear <= counter_write & (write_address == ADDRESS_OBS_COUNT);
-      frame_errors_clear <= counter_write & (write_address == ADDRESS_FRAME_ERRORS);
-    end
+    obs_count_clear <= counter_write & (write_address == ADDRESS_OBS_COUNT);
+    frame_errors_clear <= counter_write & (write_address == ADDRESS_FRAME_ERRORS);
   end
 
   // requests to the core
