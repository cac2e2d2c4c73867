Deliberate test bug for the faults check of ECO 1: a read of either counter clears it.
It applies with -p1 in build/eco1/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/top/control_regs.sv
+++ b/rtl/top/control_regs.sv
@@ -114,8 +114,10 @@
       obs_count_clear <= 1'b0;
       frame_errors_clear <= 1'b0;
     end else begin
-      obs_count_clear <= counter_write & (write_address == ADDRESS_OBS_COUNT);
-      frame_errors_clear <= counter_write & (write_address == ADDRESS_FRAME_ERRORS);
+      obs_count_clear <= counter_write & (write_address == ADDRESS_OBS_COUNT)
+                         | axi_arvalid & axi_arready & (axi_araddr[11:2] == ADDRESS_OBS_COUNT);
+      frame_errors_clear <= counter_write & (write_address == ADDRESS_FRAME_ERRORS)
+                            | axi_arvalid & axi_arready & (axi_araddr[11:2] == ADDRESS_FRAME_ERRORS);
     end
   end
 
