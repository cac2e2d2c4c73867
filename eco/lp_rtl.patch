diff -ruN a/rtl/common/fp32_fma.sv b/rtl/common/fp32_fma.sv
--- a/rtl/common/fp32_fma.sv
+++ b/rtl/common/fp32_fma.sv
@@ -1,5 +1,5 @@
 module fp32_fma (
-  input  logic        clk,
+  input  logic [7:0]  stage_clk,
   input  logic [31:0] a,
   input  logic [31:0] b,
   input  logic [31:0] c,
@@ -8,11 +8,14 @@
 
   import scu_pkg::*;
 
+  // stage s loads on stage_clk[s], which the user gates off while the stage holds no valid operation,
+  // so an idle stage keeps its last value.
+
   // multiplicands
   logic [31:0] a_q;
   logic [31:0] b_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[0]) begin
     a_q <= a;
     b_q <= b;
   end
@@ -60,7 +63,7 @@
   logic              product_inf_1;
   logic              product_sign_1;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[1]) begin
     rows_1 <= product_rows;
     product_top_1 <= product_top;
     product_zero_1 <= a_zero | b_zero;
@@ -103,7 +106,7 @@
   logic              product_sign_2;
   logic [31:0]       c_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[2]) begin
     product_2 <= product;
     product_top_2 <= product_top_1;
     product_zero_2 <= product_zero_1;
@@ -161,7 +164,7 @@
   logic              inf_3;
   logic              inf_sign_3;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[3]) begin
     product_3 <= product_2;
     addend_3 <= addend_shifted[97:24];
     addend_sticky_3 <= addend_shifted[23:0] != 24'd0;
@@ -199,7 +202,7 @@
   logic              inf_4;
   logic              inf_sign_4;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[4]) begin
     magnitude_4 <= magnitude;
     sign_4 <= sign;
     window_top_4 <= window_top_3;
@@ -226,7 +229,7 @@
   logic              inf_5;
   logic              inf_sign_5;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[5]) begin
     magnitude_5 <= magnitude_4;
     leading_zeros_5 <= leading_zeros;
     exponent_5 <= window_top_4 - $signed({3'b000, leading_zeros});
@@ -253,7 +256,7 @@
   logic              inf_6;
   logic              inf_sign_6;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[6]) begin
     mantissa_6 <= normalized[74:51];
     round_6 <= normalized[50];
     sticky_6 <= normalized[49:0] != 50'd0;
@@ -290,7 +293,7 @@
   end
 
   // stage 7
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[7]) begin
     result <= packed_result;
   end
 
diff -ruN a/rtl/point_engine/pe_lane.sv b/rtl/point_engine/pe_lane.sv
--- a/rtl/point_engine/pe_lane.sv
+++ b/rtl/point_engine/pe_lane.sv
@@ -1,6 +1,7 @@
 module pe_lane (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [3:0]  select,
   input  logic        steal_window,
   input  logic [31:0] accumulate_a,
@@ -45,6 +46,41 @@
   assign forward_six = (mode == 2'd1) & ~steal_window;
   assign forward_seven = ((mode == 2'd1) & steal_window) | (mode == 2'd2);
 
+  // stage valid
+  logic [8:0] valid;
+
+  assign valid[0] = select != 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      valid[8:1] <= '0;
+    end else begin
+      valid[8:1] <= valid[7:0];
+    end
+  end
+
+  // stage clocks
+  // every op of a block, a stolen slot included, has a non-zero select, so the producer six or seven
+  // cycles back is always valid and its result was loaded. a held stage is never read by a valid op.
+  logic [7:0] stage_clk;
+  logic       delayed_clk;
+
+  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
+    clock_gate u_gate (
+      .clk(clk),
+      .enable(valid[stage]),
+      .test_enable(scan_en),
+      .gated_clk(stage_clk[stage])
+    );
+  end
+
+  clock_gate u_delayed_gate (
+    .clk(clk),
+    .enable(valid[8]),
+    .test_enable(scan_en),
+    .gated_clk(delayed_clk)
+  );
+
   // addend pipeline
   logic [31:0] addend_value_1;
   logic [31:0] addend_value_2;
@@ -53,11 +89,17 @@
   logic [31:0] result_delayed;
   logic [31:0] addend;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[0]) begin
     addend_value_1 <= addend_value;
-    addend_value_2 <= addend_value_1;
     forward_1 <= {forward_seven, forward_six};
+  end
+
+  always_ff @(posedge stage_clk[1]) begin
+    addend_value_2 <= addend_value_1;
     forward_2 <= forward_1;
+  end
+
+  always_ff @(posedge delayed_clk) begin
     result_delayed <= result;
   end
 
@@ -72,7 +114,7 @@
   end
 
   fp32_fma u_fma (
-    .clk(clk),
+    .stage_clk(stage_clk),
     .a(operand_a),
     .b(operand_b),
     .c(addend),
@@ -80,6 +122,7 @@
   );
 
   // destination tags
+  // the tags keep the free clock and their reset, since a zero tag marks an empty stage to the writeback
   logic [10:0] tag_pipe [8];
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/point_engine/pe_weight.sv b/rtl/point_engine/pe_weight.sv
--- a/rtl/point_engine/pe_weight.sv
+++ b/rtl/point_engine/pe_weight.sv
@@ -178,6 +178,32 @@
     select <= residual_1_taken ? operands(start_position, first) : operands(following_position, first);
   end
 
+  // stage clocks
+  // an op, or the addend of one, is issued at a position with any select set. every result the template
+  // reads is taken in the cycle after its producer loaded it, and the words the ring takes while the
+  // lane is idle leave the ring before the offer.
+  logic [7:0] valid;
+  logic [7:0] stage_clk;
+
+  assign valid[0] = select != '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      valid[7:1] <= '0;
+    end else begin
+      valid[7:1] <= valid[6:0];
+    end
+  end
+
+  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
+    clock_gate u_gate (
+      .clk(clk),
+      .enable(valid[stage]),
+      .test_enable(scan_en),
+      .gated_clk(stage_clk[stage])
+    );
+  end
+
   // register writes, in the cycle each result leaves the lane
   logic write_k2;
   logic write_seed;
@@ -344,7 +370,7 @@
   assign operand_c = ({32{select.c_result}} & result) | ({32{select.c_quarter}} & FP32_QUARTER) | ({32{select.c_r1_g_c}} & {1'b0, r1_g_c});
 
   fp32_fma u_fma (
-    .clk(clk),
+    .stage_clk(stage_clk),
     .a(operand_a),
     .b(operand_b),
     .c(operand_c),
diff -ruN a/rtl/point_engine/point_engine.sv b/rtl/point_engine/point_engine.sv
--- a/rtl/point_engine/point_engine.sv
+++ b/rtl/point_engine/point_engine.sv
@@ -578,6 +578,7 @@
   pe_lane u_lane_0 (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .select(select_0),
     .steal_window(steal_window[0]),
     .accumulate_a(accumulate_a),
@@ -604,6 +605,7 @@
   pe_lane u_lane_1 (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .select(select_1),
     .steal_window(steal_window[1]),
     .accumulate_a(accumulate_a),
diff -ruN a/rtl/scatter_tile/scatter_tile.sv b/rtl/scatter_tile/scatter_tile.sv
--- a/rtl/scatter_tile/scatter_tile.sv
+++ b/rtl/scatter_tile/scatter_tile.sv
@@ -189,6 +189,7 @@
     tile_lane u_lane (
       .clk(clk),
       .reset_n(reset_n),
+      .scan_en(scan_en),
       .checks_enabled(checks_enabled),
       .valid(line_valid[TAP +: WRITE_STAGE + 1]),
       .position(line_element[TAP +: WRITE_STAGE + 1]),
diff -ruN a/rtl/scatter_tile/tile_lane.sv b/rtl/scatter_tile/tile_lane.sv
--- a/rtl/scatter_tile/tile_lane.sv
+++ b/rtl/scatter_tile/tile_lane.sv
@@ -3,6 +3,7 @@
 (
   input  logic                          clk,
   input  logic                          reset_n,
+  input  logic                          scan_en,
   input  logic                          checks_enabled,
   input  logic [FMA_LATENCY + 1:0]      valid,
   input  logic [FMA_LATENCY + 1:0][2:0] position,
@@ -84,16 +85,43 @@
   assign a = pair ? {~a_value[31], a_value[30:0]} : a_value;
   assign b = pair ? b_value : FP32_ONE;
 
+  // stage clocks
+  // a stage loads only when the operation entering it is valid, and holds otherwise. the accumulate loop
+  // reads result in the cycle after its producer loaded it, so it never sees a held value.
+  logic [7:0] stage_clk;
+
+  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
+    clock_gate u_gate (
+      .clk(clk),
+      .enable(valid[stage]),
+      .test_enable(scan_en),
+      .gated_clk(stage_clk[stage])
+    );
+  end
+
   // row address, carried to the write-back
   logic [7:0] address [1:WRITE_STAGE];
+  logic [7:0] row_address;
+  logic [7:0] write_address;
+
+  always_ff @(posedge stage_clk[0]) begin
+    row_address <= base + {5'b0, row};
+  end
+
+  assign address[1] = row_address;
+
+  for (genvar stage = 2; stage < WRITE_STAGE; stage++) begin : g_address
+    logic [7:0] held;
 
-  always_ff @(posedge clk) begin
-    address[1] <= base + {5'b0, row};
-    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
-      address[stage] <= address[stage - 1];
+    always_ff @(posedge stage_clk[stage - 1]) begin
+      held <= address[stage - 1];
     end
+
+    assign address[stage] = held;
   end
 
+  assign address[WRITE_STAGE] = write_address;
+
   // row read, one macro for each even element of the first pass
   logic [2:0] read_request;
 
@@ -117,10 +145,18 @@
     endcase
   end
 
-  always_ff @(posedge clk) begin
-    if (first[SELECT] & ~position[SELECT][0]) begin
-      odd_word <= read_pair[63:32];
-    end
+  // the odd word waits one cycle for its element, which always follows the even one
+  logic odd_word_clk;
+
+  clock_gate u_odd_word_gate (
+    .clk(clk),
+    .enable(valid[SELECT] & first[SELECT] & ~position[SELECT][0]),
+    .test_enable(scan_en),
+    .gated_clk(odd_word_clk)
+  );
+
+  always_ff @(posedge odd_word_clk) begin
+    odd_word <= read_pair[63:32];
   end
 
   always_comb begin
@@ -134,7 +170,7 @@
   end
 
   fp32_fma u_fma (
-    .clk(clk),
+    .stage_clk(stage_clk),
     .a(a),
     .b(b),
     .c(c),
@@ -146,16 +182,33 @@
   logic [31:0] even_result;
   logic [31:0] odd_result;
   logic [2:0]  write_request;
+  logic        even_clk;
+  logic        odd_clk;
 
   assign capture = valid[FMA_LATENCY] & last_pass[FMA_LATENCY];
 
-  always_ff @(posedge clk) begin
-    if (capture & ~position[FMA_LATENCY][0]) begin
-      even_result <= result;
-    end
-    if (capture & position[FMA_LATENCY][0]) begin
-      odd_result <= result;
-    end
+  clock_gate u_even_gate (
+    .clk(clk),
+    .enable(capture & ~position[FMA_LATENCY][0]),
+    .test_enable(scan_en),
+    .gated_clk(even_clk)
+  );
+
+  clock_gate u_odd_gate (
+    .clk(clk),
+    .enable(capture & position[FMA_LATENCY][0]),
+    .test_enable(scan_en),
+    .gated_clk(odd_clk)
+  );
+
+  always_ff @(posedge even_clk) begin
+    even_result <= result;
+  end
+
+  // only an odd element of the last pass writes back, so only it carries its address on
+  always_ff @(posedge odd_clk) begin
+    odd_result <= result;
+    write_address <= address[WRITE_STAGE - 1];
   end
 
   for (genvar macro = 0; macro < 3; macro++) begin : g_write
