--- a/tb/bushlark_scu_tb.sv
+++ b/tb/bushlark_scu_tb.sv
@@ -11,6 +11,7 @@
   localparam int WAIT_CYCLES = 60000;
   localparam real CYCLES_PER_OBSERVATION_LIMIT = 96.0;
   localparam int IDLE_RISE_CYCLES = 64;
+  localparam int RACE_SETTLE_CYCLES = 64;
 
   // action kinds and flags, as tests/gen_cases.py writes them
   localparam int WRITE = 1;
@@ -33,6 +34,8 @@
   localparam int IDLE_WATCH = 18;
   localparam int READOUT_LATENCY = 19;
   localparam int CHECK_STALLED = 20;
+  localparam int COUNTER_RACE = 21;
+  localparam int RELEASE_RACE = 22;
 
   localparam int NEW_READOUT = 8'h01;
   localparam int HOLD_BEAT = 8'h01;
@@ -42,9 +45,19 @@
   localparam int READOUT_RESUMES = 8'h10;
   localparam int READ_LEFT_WAITING = 8'h01;
   localparam int WRITE_DATA_FIRST = 8'h01;
+  localparam int READ_PLANNED = 8'h01;
+  localparam int SECOND_SAME = 8'h02;
+  localparam int SECOND_OTHER = 8'h04;
+  localparam int CORE_RESET_AFTER = 8'h08;
+  localparam int CONTROL_RESET_AFTER = 8'h10;
+  localparam int CONTROL_RESET_BEFORE = 8'h20;
+  localparam int NO_EVENT = 8'h40;
+  localparam int VALID_THROUGH_RESET = 8'h80;
 
   localparam logic [11:0] ADDRESS_CTRL = 12'h004;
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
+  localparam logic [11:0] ADDRESS_OBS_COUNT = 12'h014;
+  localparam logic [11:0] ADDRESS_FRAME_ERRORS = 12'h020;
 
   logic clk = 1'b0;
   logic ctrl_clk = 1'b0;
@@ -218,6 +231,7 @@
   int measure_beat = -1;
   longint measure_start = -1;
   longint last_taken_cycle = 0;
+  longint taken_cycles [0:MAX_BEATS];
 
   // flood beats, a first beat 0 and then a beat 2 where beat 1 is due, not counted as beats of the case
   int flood_left = 0;
@@ -228,6 +242,7 @@
     if (obs_valid && obs_ready) begin
       if (!presenting_flood) begin
         if (taken_count == measure_beat) measure_start = cycle;
+        taken_cycles[taken_count] = cycle;
         taken_count = taken_count + 1;
         last_taken_cycle = cycle;
       end
@@ -754,6 +769,216 @@
                      low_delay, low_delay - readout_delay));
   endtask
 
+  // counter clears at planned edges
+  // At a falling edge of clk, cycle already holds the number of the next rising edge, and ctrl_clk is low before
+  // a rising edge of its own.
+  function automatic bit ctrl_rise(longint target, longint next_edge, bit ctrl_level);
+    return ((target - next_edge) % 2 == 0) == !ctrl_level;
+  endfunction
+
+  function automatic string at_edge(string origin, longint offset);
+    return $sformatf("%s%s%0d", origin, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  task automatic until_edge(longint target);
+    while (cycle < target) @(negedge clk);
+  endtask
+
+  task automatic race_write(logic [11:0] address, logic [3:0] strobe, longint target, bit respond);
+    longint start;
+    until_edge(target);
+    axi_awaddr = address;
+    axi_wdata = next_random();
+    axi_wstrb = strobe;
+    axi_awvalid = 1'b1;
+    axi_wvalid = 1'b1;
+    start = cycle;
+    do begin
+      @(posedge ctrl_clk);
+      if (cycle - start > WAIT_CYCLES) begin
+        fail($sformatf("counter clear of %h not taken", address));
+        break;
+      end
+    end while (!(axi_awready && axi_wready && ctrl_rst_n));
+    @(negedge clk);
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    if (respond) axi_take_response();
+  endtask
+
+  task automatic race_core_reset(longint target, int length);
+    until_edge(target);
+    rst_n = 1'b0;
+    repeat (length) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(posedge clk);
+  endtask
+
+  // A master outside the control reset may hold its write valid until the reset ends, and the write is then lost.
+  task automatic race_control_reset(longint target, int length, bit keep_valid);
+    until_edge(target);
+    ctrl_rst_n = 1'b0;
+    axi_awvalid = axi_awvalid && keep_valid;
+    axi_wvalid = axi_wvalid && keep_valid;
+    axi_arvalid = 1'b0;
+    repeat (length) @(posedge ctrl_clk);
+    @(negedge clk);
+    ctrl_rst_n = 1'b1;
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    repeat (2) @(posedge ctrl_clk);
+  endtask
+
+  // beats[beat] is the event (beat 2 of a counted observation, or a misaligned beat) and every beat before it has
+  // been taken. The write is offered at edge W-2 and taken at W, which the AXI4-Lite rule makes exact.
+  task automatic counter_race(int beat, logic [11:0] address, logic [3:0] strobe, logic [31:0] expected, int flags,
+                              int argument);
+    int offset;
+    int read_offset;
+    int reset_delay;
+    int reset_length;
+    bit ctrl_level;
+    longint next_edge;
+    longint write_edge;
+    longint event_edge;
+    longint read_edge;
+    longint first_write;
+    longint second_write;
+    longint written_before;
+    logic [31:0] seen;
+    logic [11:0] second_address;
+    offset = int'($signed(argument[7:0]));
+    read_offset = int'($signed(argument[15:8]));
+    reset_delay = int'(argument[23:16]);
+    reset_length = int'(argument[31:24]);
+    second_address = (flags & SECOND_OTHER) ? address ^ (ADDRESS_OBS_COUNT ^ ADDRESS_FRAME_ERRORS) : address;
+
+    repeat (RACE_SETTLE_CYCLES) @(posedge clk);
+    axi_acquire();
+    ctrl_level = ctrl_clk;
+    next_edge = cycle;
+    write_edge = next_edge + 10;
+    if (!ctrl_rise(write_edge, next_edge, ctrl_level)) write_edge++;
+    event_edge = write_edge + offset;
+    read_edge = write_edge + read_offset;
+    written_before = write_taken_cycle;
+    if ((flags & READ_PLANNED) && !ctrl_rise(read_edge, next_edge, ctrl_level))
+      fail($sformatf("the case plans a read at %s, which is no edge of ctrl_clk", at_edge("W", read_offset)));
+
+    fork
+      if (!(flags & NO_EVENT)) begin
+        until_edge(event_edge - 1);
+        allow_beats(beat + 1);
+        wait_taken(beat + 1);
+      end
+      if (flags & READ_PLANNED) begin
+        until_edge(read_edge);
+        axi_araddr = address;
+        axi_take_read(seen, 0);
+        if (read_taken_cycle != read_edge)
+          fail($sformatf("the read of %h was taken at %s, the case plans %s", address,
+                         at_edge("W", read_taken_cycle - write_edge), at_edge("W", read_offset)));
+        if (seen !== expected)
+          fail($sformatf("read of %h at %s returned %h, expected %h", address, at_edge("W", read_offset), seen,
+                         expected));
+      end
+      if (flags & CONTROL_RESET_BEFORE) begin
+        until_edge(write_edge - 2);
+        axi_awaddr = address;
+        axi_wdata = next_random();
+        axi_wstrb = strobe;
+        axi_awvalid = 1'b1;
+        axi_wvalid = 1'b1;
+        race_control_reset(write_edge - 1 + reset_delay, reset_length, (flags & VALID_THROUGH_RESET) != 0);
+      end else begin
+        // a control reset after W loses the write's response, which is then not awaited
+        race_write(address, strobe, write_edge - 2,
+                   !(flags & (CONTROL_RESET_AFTER | SECOND_SAME | SECOND_OTHER)));
+        first_write = write_taken_cycle;
+
+        // the second clear is offered from the edge after W, while the first one's response waits
+        if (flags & (SECOND_SAME | SECOND_OTHER)) begin
+          fork
+            axi_take_response();
+            race_write(second_address, strobe, cycle, 1'b1);
+          join
+          second_write = write_taken_cycle;
+          $display("counter clears of %h and %h taken %0d edges of clk apart", address, second_address,
+                   second_write - first_write);
+          if (second_write - first_write < 4)
+            fail($sformatf("two counter clears taken %0d edges of clk apart", second_write - first_write));
+        end
+      end
+      if (flags & CONTROL_RESET_AFTER) race_control_reset(write_edge + 1 + reset_delay, reset_length, 1'b0);
+      if (flags & CORE_RESET_AFTER) race_core_reset(write_edge + 1 + reset_delay, reset_length);
+    join
+
+    if (flags & CONTROL_RESET_BEFORE) begin
+      if (write_taken_cycle != written_before)
+        fail($sformatf("the counter clear of %h was taken at cycle %0d across a control reset", address,
+                       write_taken_cycle));
+    end else if (first_write != write_edge) begin
+      fail($sformatf("the counter clear of %h was taken at cycle %0d, the bench offered it for %0d", address,
+                     first_write, write_edge));
+    end
+    if (!(flags & NO_EVENT) && taken_cycles[beat] != event_edge)
+      fail($sformatf("the event beat was taken at %s, the case plans %s", at_edge("W", taken_cycles[beat] - write_edge),
+                     at_edge("W", offset)));
+    if (trace)
+      $display("counter race on %h: W at cycle %0d, event at %s, flags %h", address, write_edge, at_edge("W", offset),
+               flags);
+    axi_busy = 1'b0;
+  endtask
+
+  // a core reset released so that the counter clear is taken at P+offset, P the first rising edge of clk with rst_n
+  // high; the next beats are offered from P+1, so that the first is taken at P+4 and the second at P+5
+  task automatic release_race(int beat, logic [11:0] address, logic [3:0] strobe, int argument);
+    int offset;
+    int count;
+    int length;
+    bit ctrl_level;
+    longint next_edge;
+    longint reset_edge;
+    longint release_edge;
+    offset = int'($signed(argument[7:0]));
+    count = int'(argument[15:8]);
+    length = int'(argument[31:16]);
+    axi_acquire();
+    ctrl_level = ctrl_clk;
+    next_edge = cycle;
+    reset_edge = next_edge + 1;
+    release_edge = reset_edge + length;
+    if (!ctrl_rise(release_edge + offset, next_edge, ctrl_level)) release_edge++;
+    if (release_edge + offset - 2 < next_edge)
+      fail($sformatf("a counter clear at %s is before the reset", at_edge("P", offset)));
+
+    fork
+      race_write(address, strobe, release_edge + offset - 2, 1'b1);
+      race_core_reset(reset_edge, int'(release_edge - reset_edge));
+      begin
+        until_edge(release_edge + 1);
+        allow_beats(beat + count);
+        wait_taken(beat + count);
+      end
+    join
+
+    if (taken_cycles[beat] != release_edge + 4)
+      fail($sformatf("the first beat after the core reset was taken at %s",
+                     at_edge("P", taken_cycles[beat] - release_edge)));
+    if (count == 2 && taken_cycles[beat + 1] != release_edge + 5)
+      fail($sformatf("the second beat after the core reset was taken at %s",
+                     at_edge("P", taken_cycles[beat + 1] - release_edge)));
+
+    if (write_taken_cycle != release_edge + offset)
+      fail($sformatf("the counter clear of %h was taken at %s, the case plans %s", address,
+                     at_edge("P", write_taken_cycle - release_edge), at_edge("P", offset)));
+    $display("counter clear of %h at %s, the beats after the core reset taken at %s to %s", address,
+             at_edge("P", offset), at_edge("P", taken_cycles[beat] - release_edge),
+             at_edge("P", taken_cycles[beat + count - 1] - release_edge));
+    axi_busy = 1'b0;
+  endtask
+
   task automatic run_action(int index);
     int beat;
     int kind;
@@ -843,6 +1068,8 @@
       SAMPLING_RACE: sampling_race(address, data, argument, beat);
       IDLE_WATCH: idle_watch(argument);
       READOUT_LATENCY: latency_armed = 1'b1;
+      COUNTER_RACE: counter_race(beat, address, strobe, data, flags, argument);
+      RELEASE_RACE: release_race(beat, address, strobe, argument);
       default: fail($sformatf("action %0d has the unknown kind %0d", index, kind));
     endcase
   endtask
