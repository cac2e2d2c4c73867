diff -ruN a/rtl/revision/final/scu_revision_pkg.sv b/rtl/revision/final/scu_revision_pkg.sv
--- a/rtl/revision/final/scu_revision_pkg.sv
+++ b/rtl/revision/final/scu_revision_pkg.sv
@@ -1,6 +1,6 @@
 package scu_revision_pkg;
 
   localparam bit HUBER_ENABLE = 1'b1;
-  localparam logic [31:0] REVISION = 32'd2;
+  localparam logic [31:0] REVISION = 32'd3;
 
 endpackage
diff -ruN a/rtl/top/obs_input.sv b/rtl/top/obs_input.sv
--- a/rtl/top/obs_input.sv
+++ b/rtl/top/obs_input.sv
@@ -232,6 +232,15 @@
   end
 
   // counters
+  // the flag lags the counter by one edge and has no reset, because the layout builds it from a spare scan flop.
+  // it stops the counter in time only because an event never follows another at the next two edges
+  // (commit_spacing) and a counter clear lasts two edges, whose second lowers a flag that the first set.
+  logic obs_count_full;
+
+  always_ff @(posedge clk) begin
+    obs_count_full <= &obs_count;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       obs_count <= 32'd0;
@@ -239,7 +248,7 @@
     end else begin
       if (obs_count_clear) begin
         obs_count <= 32'd0;
-      end else if (commit) begin
+      end else if (commit && !obs_count_full) begin
         obs_count <= obs_count + 32'd1;
       end
       if (frame_errors_clear) begin
@@ -250,4 +259,8 @@
     end
   end
 
+  // an observation takes three beats and the input takes at most one beat an edge
+  commit_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !(commit && ($past(commit) || $past(commit, 2))));
+
 endmodule
