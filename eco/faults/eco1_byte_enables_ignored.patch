Deliberate test bug for the faults check of ECO 1: a write with no byte enabled clears the counter.
It applies with -p1 in build/eco1/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/top/control_regs.sv
+++ b/rtl/top/control_regs.sv
@@ -107,7 +107,7 @@
   // each clear is held for one ctrl_clk cycle, so the core domain loads its counter with zero at two clk edges
   logic counter_write;
 
-  assign counter_write = write_now & (|axi_wstrb);
+  assign counter_write = write_now;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
