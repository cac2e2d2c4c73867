--- a/tb/bushlark_scu_tb.sv
+++ b/tb/bushlark_scu_tb.sv
@@ -12,6 +12,7 @@
   localparam real CYCLES_PER_OBSERVATION_LIMIT = 96.0;
   localparam int IDLE_RISE_CYCLES = 64;
   localparam int RACE_SETTLE_CYCLES = 64;
+  localparam int DEPOSIT_SETTLE_CYCLES = 4;
 
   // action kinds and flags, as tests/gen_cases.py writes them
   localparam int WRITE = 1;
@@ -36,6 +37,7 @@
   localparam int CHECK_STALLED = 20;
   localparam int COUNTER_RACE = 21;
   localparam int RELEASE_RACE = 22;
+  localparam int DEPOSIT = 23;
 
   localparam int NEW_READOUT = 8'h01;
   localparam int HOLD_BEAT = 8'h01;
@@ -150,6 +152,7 @@
   longint cycle = 0;
   int errors = 0;
   int max_errors = 10;
+  bit passed = 1'b0;
   bit trace = 1'b0;
   bit judging = 1'b0;
   int unsigned random_state = 32'h1234_5678;
@@ -979,6 +982,23 @@
     axi_busy = 1'b0;
   endtask
 
+  // OBS_COUNT loads for the wrapper in tests/eco2
+  // Only that wrapper reaches into the design, and no sign-off case asks for a load. The input is quiet around the
+  // load, and the design gets DEPOSIT_SETTLE_CYCLES edges of clk to follow the loaded value before the next event.
+  int deposits_requested = 0;
+  int deposits_done = 0;
+  logic [31:0] deposit_value = '0;
+
+  task automatic deposit(logic [31:0] value);
+    repeat (DEPOSIT_SETTLE_CYCLES) @(posedge clk);
+    @(negedge clk);
+    deposit_value = value;
+    deposits_requested++;
+    repeat (DEPOSIT_SETTLE_CYCLES) @(posedge clk);
+    if (deposits_done != deposits_requested)
+      fail($sformatf("OBS_COUNT was not loaded with %h, which only the wrapper in tests/eco2 does", value));
+  endtask
+
   task automatic run_action(int index);
     int beat;
     int kind;
@@ -1070,6 +1090,7 @@
       READOUT_LATENCY: latency_armed = 1'b1;
       COUNTER_RACE: counter_race(beat, address, strobe, data, flags, argument);
       RELEASE_RACE: release_race(beat, address, strobe, argument);
+      DEPOSIT: deposit(data);
       default: fail($sformatf("action %0d has the unknown kind %0d", index, kind));
     endcase
   endtask
@@ -1173,7 +1194,8 @@
     if (readouts_done != readouts_in_case)
       fail($sformatf("%0d readouts seen, the case expects %0d", readouts_done, readouts_in_case));
     $display("%0d beats taken, %0d readouts checked, %0d cycles", taken_count, readouts_done, cycle);
-    if (errors == 0) $display("BENCH PASS");
+    passed = errors == 0;
+    if (passed) $display("BENCH PASS");
     else $display("BENCH FAIL with %0d errors", errors);
     $finish;
   end
