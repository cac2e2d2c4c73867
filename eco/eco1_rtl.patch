diff -ruN a/rtl/revision/final/scu_revision_pkg.sv b/rtl/revision/final/scu_revision_pkg.sv
--- a/rtl/revision/final/scu_revision_pkg.sv
+++ b/rtl/revision/final/scu_revision_pkg.sv
@@ -1,6 +1,6 @@
 package scu_revision_pkg;
 
   localparam bit HUBER_ENABLE = 1'b1;
-  localparam logic [31:0] REVISION = 32'd1;
+  localparam logic [31:0] REVISION = 32'd2;
 
 endpackage
diff -ruN a/rtl/top/bushlark_scu.sv b/rtl/top/bushlark_scu.sv
--- a/rtl/top/bushlark_scu.sv
+++ b/rtl/top/bushlark_scu.sv
@@ -98,6 +98,8 @@
   logic [31:0] lmk_count;
   logic [31:0] errors;
   logic [15:0] frame_errors;
+  logic obs_count_clear;
+  logic frame_errors_clear;
 
   control_regs u_control_regs (
     .clk(control_clk),
@@ -123,6 +125,8 @@
     .huber_threshold(huber_threshold),
     .clear_request(clear_request),
     .readout_request(readout_request),
+    .obs_count_clear(obs_count_clear),
+    .frame_errors_clear(frame_errors_clear),
     .clear_ack(clear_ack),
     .readout_ack(readout_ack),
     .s_valid(s_valid),
@@ -166,6 +170,8 @@
     .close_request(close_request),
     .input_closed(input_closed),
     .idle(obs_idle),
+    .obs_count_clear(obs_count_clear),
+    .frame_errors_clear(frame_errors_clear),
     .obs_count(obs_count),
     .frame_errors(frame_errors)
   );
diff -ruN a/rtl/top/control_regs.sv b/rtl/top/control_regs.sv
--- a/rtl/top/control_regs.sv
+++ b/rtl/top/control_regs.sv
@@ -22,6 +22,8 @@
   output logic [31:0] huber_threshold,
   output logic        clear_request,
   output logic        readout_request,
+  output logic        obs_count_clear,
+  output logic        frame_errors_clear,
   input  logic        clear_ack,
   input  logic        readout_ack,
   input  logic        s_valid,
@@ -101,6 +103,22 @@
     end
   end
 
+  // counter clears
+  // each clear is held for one ctrl_clk cycle, so the core domain loads its counter with zero at two clk edges
+  logic counter_write;
+
+  assign counter_write = write_now & (|axi_wstrb);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      obs_count_clear <= 1'b0;
+      frame_errors_clear <= 1'b0;
+    end else begin
+      obs_count_clear <= counter_write & (write_address == ADDRESS_OBS_COUNT);
+      frame_errors_clear <= counter_write & (write_address == ADDRESS_FRAME_ERRORS);
+    end
+  end
+
   // requests to the core
   logic ctrl_write;
   logic clear_pending;
diff -ruN a/rtl/top/obs_input.sv b/rtl/top/obs_input.sv
--- a/rtl/top/obs_input.sv
+++ b/rtl/top/obs_input.sv
@@ -15,6 +15,8 @@
   input  logic         close_request,
   output logic         input_closed,
   output logic         idle,
+  input  logic         obs_count_clear,
+  input  logic         frame_errors_clear,
   output logic [31:0]  obs_count,
   output logic [15:0]  frame_errors
 );
@@ -235,10 +237,14 @@
       obs_count <= 32'd0;
       frame_errors <= 16'd0;
     end else begin
-      if (commit) begin
+      if (obs_count_clear) begin
+        obs_count <= 32'd0;
+      end else if (commit) begin
         obs_count <= obs_count + 32'd1;
       end
-      if (misaligned && frame_errors != 16'hFFFF) begin
+      if (frame_errors_clear) begin
+        frame_errors <= 16'd0;
+      end else if (misaligned && frame_errors != 16'hFFFF) begin
         frame_errors <= frame_errors + 16'd1;
       end
     end
