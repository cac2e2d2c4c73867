Deliberate test bug for the faults check of ECO 2: REVISION reads 2.
It applies with -p1 in build/eco2/src, the copy of the RTL that make eco-sources writes.

--- a/rtl/revision/final/scu_revision_pkg.sv
+++ b/rtl/revision/final/scu_revision_pkg.sv
@@ -1,6 +1,6 @@
 package scu_revision_pkg;
 
   localparam bit HUBER_ENABLE = 1'b1;
-  localparam logic [31:0] REVISION = 32'd3;
+  localparam logic [31:0] REVISION = 32'd2;
 
 endpackage
