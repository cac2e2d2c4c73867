`timescale 1ns/1ps

module bushlark_scu_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_ACTIONS = 4096;
  localparam int MAX_ROWS = 65536;
  localparam int MAX_READOUTS = 256;
  localparam int READOUT_BEATS = 816;
  localparam int WATCHDOG_CYCLES = 800000;
  localparam int WAIT_CYCLES = 60000;
  localparam real CYCLES_PER_OBSERVATION_LIMIT = 96.0;
  localparam int IDLE_RISE_CYCLES = 64;

  // action kinds and flags, as tests/gen_cases.py writes them
  localparam int WRITE = 1;
  localparam int CHECK = 2;
  localparam int IDLE = 3;
  localparam int READOUT_DONE = 4;
  localparam int CORE_RESET = 5;
  localparam int CONTROL_RESET = 6;
  localparam int WRITE_STALLED = 7;
  localparam int MEASURE = 8;
  localparam int AT_READOUT_BEAT = 9;
  localparam int SAME_CYCLE = 10;
  localparam int APART = 11;
  localparam int RESPONSE_HELD = 12;
  localparam int WAIT = 13;
  localparam int POLL = 14;
  localparam int READ_HELD = 15;
  localparam int FLOOD = 16;
  localparam int SAMPLING_RACE = 17;
  localparam int IDLE_WATCH = 18;
  localparam int READOUT_LATENCY = 19;
  localparam int CHECK_STALLED = 20;

  localparam int NEW_READOUT = 8'h01;
  localparam int HOLD_BEAT = 8'h01;
  localparam int CLEAR_IN_RESET = 8'h02;
  localparam int STATUS_IN_RESET = 8'h04;
  localparam int READOUT_IN_RESET = 8'h08;
  localparam int READOUT_RESUMES = 8'h10;
  localparam int READ_LEFT_WAITING = 8'h01;
  localparam int WRITE_DATA_FIRST = 8'h01;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 24'd0;
  logic [23:0] scan_out;
  logic obs_valid = 1'b0;
  logic obs_ready;
  logic [255:0] obs_data = '0;
  logic readout_valid;
  logic readout_ready = 1'b0;
  logic [191:0] readout_data;
  logic readout_last;
  logic [287:0] map_in = '0;
  logic [287:0] map_out;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = 12'd0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = 32'd0;
  logic [3:0] axi_wstrb = 4'd0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = 12'd0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  bushlark_scu dut (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_data(obs_data),
    .readout_valid(readout_valid),
    .readout_ready(readout_ready),
    .readout_data(readout_data),
    .readout_last(readout_last),
    .map_in(map_in),
    .map_out(map_out),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // case data
  logic [255:0] beats [0:MAX_BEATS];
  logic [127:0] actions [0:MAX_ACTIONS];
  logic [207:0] rows [0:MAX_ROWS];
  int beat_count = 0;
  int action_count = 0;
  int readouts_in_case = 0;
  int readout_offset [0:MAX_READOUTS];

  string test_name = "workload";
  int obs_gaps = 0;
  int readout_stalls = 0;
  int readout_holds = 0;
  int seed = 1;
  real period_ns = 1.111;

  longint cycle = 0;
  int errors = 0;
  int max_errors = 10;
  bit trace = 1'b0;
  bit judging = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("error at cycle %0d: %s", cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // clocks: ctrl_clk rises with every second rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("error: watchdog after %0d cycles, %0d of %0d beats taken", cycle, taken_count, beat_count);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // map pass-through, three stages in every cycle
  logic [287:0] map_history [0:2];
  int map_edges = 0;

  always @(posedge clk) begin
    map_edges <= map_edges + 1;
    if (judging && map_edges > 3 && map_out !== map_history[2])
      fail($sformatf("map_out is %h, map_in of three edges before was %h", map_out, map_history[2]));
    map_history[0] <= map_in;
    map_history[1] <= map_history[0];
    map_history[2] <= map_history[1];
    for (int word = 0; word < 9; word++) map_in[32 * word +: 32] <= next_random();
  end

  // reset windows
  int core_window = 0;
  int ctrl_window = 0;

  always @(posedge clk) begin
    if (!rst_n) core_window <= 4;
    else if (core_window > 0) core_window <= core_window - 1;
    if (judging && (!rst_n || core_window > 0)) begin
      if (obs_ready) fail("obs_ready is high during a core reset or within 4 cycles of its release");
      if (readout_valid) fail("readout_valid is high during a core reset or within 4 cycles of its release");
    end
  end

  // observation source
  int next_beat = 0;
  int taken_count = 0;
  int send_limit = 0;
  int stall_cycles = 0;
  bit presenting = 1'b0;
  int measure_beat = -1;
  longint measure_start = -1;
  longint last_taken_cycle = 0;

  // flood beats, a first beat 0 and then a beat 2 where beat 1 is due, not counted as beats of the case
  int flood_left = 0;
  bit flood_second = 1'b0;
  bit presenting_flood = 1'b0;

  always @(posedge clk) begin
    if (obs_valid && obs_ready) begin
      if (!presenting_flood) begin
        if (taken_count == measure_beat) measure_start = cycle;
        taken_count = taken_count + 1;
        last_taken_cycle = cycle;
      end
      presenting = 1'b0;
    end
    stall_cycles = (obs_valid && !obs_ready) ? stall_cycles + 1 : 0;
    if (!presenting) begin
      if (flood_left > 0) begin
        obs_valid <= 1'b1;
        obs_data <= {flood_second ? 32'h0000_0002 : 32'h0000_0004, 224'd0};
        if (flood_second) flood_left = flood_left - 1;
        flood_second = !flood_second;
        presenting = 1'b1;
        presenting_flood = 1'b1;
      end else if (next_beat < send_limit && !(obs_gaps > 0 && chance(obs_gaps))) begin
        obs_valid <= 1'b1;
        obs_data <= beats[next_beat];
        next_beat = next_beat + 1;
        presenting = 1'b1;
        presenting_flood = 1'b0;
      end else begin
        obs_valid <= 1'b0;
      end
    end
  end

  // readout sink
  int readouts_expected = 0;
  int readouts_started = 0;
  int readouts_done = 0;
  bit readout_active = 1'b0;
  int readout_beat = 0;
  bit readout_held = 1'b0;
  logic [192:0] readout_held_beat = '0;
  logic [191:0] expected_rows [0:READOUT_BEATS-1];
  int measure_observations = 0;
  bit measure_armed = 1'b0;
  int readout_mismatches = 0;
  bit latency_armed = 1'b0;
  bit readout_undefined = 1'b0;
  int hold_left = 0;
  longint readout_delay = -1;

  task automatic expect_readout(int number);
    int entry;
    for (int index = 0; index < READOUT_BEATS; index++) expected_rows[index] = '0;
    if (number >= readouts_in_case) begin
      fail($sformatf("readout %0d has no expectation in the case", number));
      return;
    end
    entry = readout_offset[number];
    readout_undefined = rows[entry][207:192] == 16'hFFFE;
    while (rows[entry][207:192] < 16'hFFFE) begin
      expected_rows[rows[entry][207:192]] = rows[entry][191:0];
      entry++;
    end
  endtask

  task automatic report_figure();
    real value;
    value = real'(cycle - measure_start) / real'(measure_observations);
    $display("%0d observations from cycle %0d to the readout's first beat at cycle %0d", measure_observations,
             measure_start, cycle);
    $display("FIGURE cycles_per_observation %0.2f", value);
    if (measure_start < 0) fail("the measured stream never started");
    if (value > CYCLES_PER_OBSERVATION_LIMIT)
      fail($sformatf("%0.2f cycles per observation is above the limit of %0.0f", value, CYCLES_PER_OBSERVATION_LIMIT));
    measure_armed = 1'b0;
  endtask

  always @(posedge clk) begin
    if (judging && !rst_n) begin
      if (readout_active) begin
        $display("readout %0d cut by a core reset after %0d beats", readouts_started - 1, readout_beat);
        readouts_done++;
      end
      readout_active = 1'b0;
      readout_held = 1'b0;
    end else if (judging) begin
      if (readout_held && !readout_valid)
        fail("readout_valid fell before its beat was taken");
      if (readout_held && readout_valid && {readout_last, readout_data} !== readout_held_beat)
        fail("readout_data or readout_last changed while the beat waited");
      if (readout_valid && !readout_active) begin
        if (readouts_started >= readouts_expected) fail("readout_valid rose with no readout requested");
        expect_readout(readouts_started);
        readouts_started++;
        readout_active = 1'b1;
        readout_beat = 0;
        readout_mismatches = 0;
        if (measure_armed) report_figure();
        if (latency_armed) begin
          readout_delay = cycle - last_taken_cycle;
          latency_armed = 1'b0;
          $display("readout %0d starts %0d cycles after the last beat", readouts_started - 1, readout_delay);
        end
      end
      if (readout_valid && readout_active) begin
        if (readout_last !== (readout_beat == READOUT_BEATS - 1))
          fail($sformatf("readout_last is %b on beat %0d", readout_last, readout_beat));
        if (readout_ready) begin
          if (!readout_undefined && readout_data !== expected_rows[readout_beat]) begin
            readout_mismatches++;
            if (readout_mismatches <= 4)
              fail($sformatf("readout %0d beat %0d (block %0d row %0d): expected %h, seen %h", readouts_started - 1,
                             readout_beat, readout_beat / 6, readout_beat % 6, expected_rows[readout_beat], readout_data));
          end
          readout_beat++;

          // Hold ready low at row 3 of every block, for four lengths in turn, so that a tile waits in the send of
          // its last row for odd and even numbers of cycles.
          if (readout_holds > 0 && readout_beat % 6 == 3)
            hold_left = readout_holds + (readout_beat / 6 + readouts_started) % 4;
          if (readout_beat == READOUT_BEATS) begin
            readout_active = 1'b0;
            readouts_done++;
            if (readout_mismatches > 4)
              fail($sformatf("readout %0d: %0d beats differ in all", readouts_started - 1, readout_mismatches));
          end
        end
      end
      if (readout_active && obs_valid && obs_ready)
        fail("an observation beat was taken while a readout ran");
      readout_held = readout_valid && !readout_ready;
      readout_held_beat = {readout_last, readout_data};
    end
    if (hold_left > 0) begin
      readout_ready <= 1'b0;
      hold_left--;
    end else begin
      readout_ready <= (readout_stalls == 0) ? 1'b1 : !chance(readout_stalls);
    end
  end

  // axi4-lite monitor
  int writes_waiting = 0;
  int reads_waiting = 0;
  bit response_held = 1'b0;
  bit read_held = 1'b0;
  bit write_due = 1'b0;
  logic [1:0] held_bresp = 2'd0;
  logic [33:0] held_read = '0;
  longint write_taken_cycle = -1;
  longint read_taken_cycle = -1;

  always @(posedge ctrl_clk) begin
    bit address_taken;
    bit data_taken;
    bit in_window;
    in_window = !ctrl_rst_n || ctrl_window > 0;
    if (ctrl_rst_n && axi_awvalid && axi_awready && axi_wvalid && axi_wready) write_taken_cycle = cycle;
    if (ctrl_rst_n && axi_arvalid && axi_arready) read_taken_cycle = cycle;
    if (!ctrl_rst_n) ctrl_window <= 2;
    else if (ctrl_window > 0) ctrl_window <= ctrl_window - 1;
    address_taken = axi_awvalid && axi_awready;
    data_taken = axi_wvalid && axi_wready;
    if (judging && in_window) begin
      if (axi_awready || axi_wready || axi_arready)
        fail("an AXI4-Lite ready is high during a control reset or within 2 ctrl_clk cycles of its release");
      if (axi_bvalid || axi_rvalid)
        fail("an AXI4-Lite response is sent during a control reset or within 2 ctrl_clk cycles of its release");
    end
    if (!ctrl_rst_n) begin
      write_due = 1'b0;
      writes_waiting = 0;
      reads_waiting = 0;
      response_held = 1'b0;
      read_held = 1'b0;
    end else if (judging && !in_window) begin
      if (address_taken != data_taken)
        fail($sformatf("write address and write data were not taken together (awvalid %b awready %b wvalid %b wready %b)",
                       axi_awvalid, axi_awready, axi_wvalid, axi_wready));
      if (axi_awvalid && axi_wvalid && write_due && !(address_taken && data_taken))
        fail($sformatf("a write to %h was not taken in the cycle after address and data were valid with no response waiting (awready %b wready %b)",
                       axi_awaddr, axi_awready, axi_wready));
      if (axi_bvalid && address_taken) fail("a write was taken while its predecessor's response waited");
      if (response_held && (!axi_bvalid || axi_bresp !== held_bresp)) fail("the write response changed before it was taken");
      if (read_held && (!axi_rvalid || {axi_rresp, axi_rdata} !== held_read)) fail("the read response changed before it was taken");
      if (axi_bvalid) begin
        if (writes_waiting == 0) fail("a write response with no write taken");
        if (axi_bresp !== 2'b00) fail($sformatf("write response %b is not OKAY", axi_bresp));
      end
      if (axi_rvalid) begin
        if (reads_waiting == 0) fail("a read response with no read taken");
        if (axi_rresp !== 2'b00) fail($sformatf("read response %b is not OKAY", axi_rresp));
      end
      write_due = axi_awvalid && axi_wvalid && !axi_bvalid && !(address_taken && data_taken);
      writes_waiting = writes_waiting + int'(address_taken && data_taken) - int'(axi_bvalid && axi_bready);
      reads_waiting = reads_waiting + int'(axi_arvalid && axi_arready) - int'(axi_rvalid && axi_rready);
      response_held = axi_bvalid && !axi_bready;
      held_bresp = axi_bresp;
      read_held = axi_rvalid && !axi_rready;
      held_read = {axi_rresp, axi_rdata};
    end
  end

  // axi4-lite master, driving on the falling edge of clk and sampling on ctrl_clk
  bit axi_busy = 1'b0;

  task automatic axi_acquire();
    while (axi_busy) @(posedge ctrl_clk);
    axi_busy = 1'b1;
    @(negedge clk);
  endtask

  task automatic axi_take_write(bit address_late, bit data_late, int gap);
    bit address_open;
    bit data_open;
    bit address_taken;
    bit data_taken;
    longint start;
    address_open = 1'b1;
    data_open = 1'b1;
    start = cycle;
    axi_awvalid = !address_late;
    axi_wvalid = !data_late;
    while (address_open || data_open) begin
      @(posedge ctrl_clk);
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      @(negedge clk);
      if (address_taken) begin
        address_open = 1'b0;
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_open = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (gap > 0) begin
        gap--;
        if (gap == 0) begin
          axi_awvalid = address_open;
          axi_wvalid = data_open;
        end
      end
      if (cycle - start > WAIT_CYCLES) begin
        fail($sformatf("write to %h not taken", axi_awaddr));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_take_response();
    longint start;
    start = cycle;
    do begin
      @(posedge ctrl_clk);
      if (cycle - start > WAIT_CYCLES) begin
        fail("no write response");
        return;
      end
    end while (!(axi_bvalid && axi_bready));
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_acquire();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_take_write(1'b0, 1'b0, 0);
    axi_take_response();
    axi_busy = 1'b0;
  endtask

  task automatic axi_take_read(output logic [31:0] data, input int hold);
    bit taken;
    longint start;
    start = cycle;
    axi_arvalid = 1'b1;
    do begin
      @(posedge ctrl_clk);
      taken = axi_arready;
      if (cycle - start > WAIT_CYCLES) begin
        fail($sformatf("read of %h not taken", axi_araddr));
        break;
      end
    end while (!taken);
    @(negedge clk);
    axi_arvalid = 1'b0;
    if (hold > 0) axi_rready = 1'b0;
    forever begin
      @(posedge ctrl_clk);
      if (axi_rvalid && axi_rready) break;
      if (cycle - start > WAIT_CYCLES) begin
        fail($sformatf("no read response for %h", axi_araddr));
        break;
      end
      if (hold > 0 && axi_rvalid) begin
        hold--;
        if (hold == 0) begin
          @(negedge clk);
          axi_rready = 1'b1;
        end
      end
    end
    data = axi_rdata;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input int hold = 0);
    axi_acquire();
    axi_araddr = address;
    axi_take_read(data, hold);
    axi_busy = 1'b0;
  endtask

  // script actions
  int action_index = 0;

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] seen;
    axi_read(address, seen);
    if ((seen & mask) !== expected)
      fail($sformatf("register %h: expected %h under mask %h, read %h", address, expected, mask, seen));
  endtask

  task automatic poll_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int timeout);
    logic [31:0] seen;
    longint start;
    start = cycle;
    forever begin
      axi_read(address, seen);
      if ((seen & mask) === expected) return;
      if (cycle - start > timeout) begin
        fail($sformatf("register %h did not reach %h under mask %h in %0d cycles, read %h", address, expected, mask,
                       timeout, seen));
        return;
      end
      repeat (8) @(posedge clk);
    end
  endtask

  task automatic wait_readouts();
    longint start;
    start = cycle;
    while (readouts_done < readouts_expected) begin
      @(posedge clk);
      if (cycle - start > WAIT_CYCLES) begin
        fail($sformatf("readout %0d did not complete (%0d beats of it taken)", readouts_done, readout_beat));
        return;
      end
    end
  endtask

  task automatic wait_taken(int count);
    longint start;
    start = cycle;
    while (taken_count < count) begin
      @(posedge clk);
      if (cycle - (last_taken_cycle > start ? last_taken_cycle : start) > WAIT_CYCLES) begin
        fail($sformatf("beat %0d not taken in %0d cycles", taken_count, WAIT_CYCLES));
        return;
      end
    end
  endtask

  task automatic allow_beats(int count);
    if (count > send_limit) send_limit = count;
  endtask

  task automatic core_reset(int length, int flags);
    logic [31:0] request;
    request = {30'd0, (flags & READOUT_IN_RESET) != 0, (flags & CLEAR_IN_RESET) != 0};
    if (flags & READOUT_IN_RESET) readouts_expected++;
    if (flags & READOUT_RESUMES) readouts_expected++;
    @(negedge clk);
    rst_n = 1'b0;
    fork
      repeat (length) @(posedge clk);
      begin
        if (request != 0) begin
          axi_write(ADDRESS_CTRL, request, 4'hF);
          check_register(ADDRESS_CTRL, request, 32'h3);
        end
        if (flags & STATUS_IN_RESET) begin
          repeat (4) @(posedge clk);
          check_register(ADDRESS_STATUS, 32'h4, 32'h4);
        end
      end
    join
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic control_reset(int length, int flags);
    if (flags & READ_LEFT_WAITING) begin
      axi_acquire();
      axi_araddr = 12'h000;
      axi_arvalid = 1'b1;
      do @(posedge ctrl_clk); while (!axi_arready);
      @(negedge clk);
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      do @(posedge ctrl_clk); while (!axi_rvalid);
    end
    @(negedge clk);
    ctrl_rst_n = 1'b0;
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (length) @(posedge ctrl_clk);
    @(negedge clk);
    ctrl_rst_n = 1'b1;
    axi_rready = 1'b1;
    axi_busy = 1'b0;
    repeat (2) @(posedge ctrl_clk);
  endtask

  task automatic same_cycle(logic [11:0] address, logic [31:0] data, logic [31:0] old);
    logic [31:0] seen;
    axi_acquire();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_araddr = address;
    fork
      begin
        axi_take_write(1'b0, 1'b0, 0);
        axi_take_response();
      end
      axi_take_read(seen, 0);
    join
    axi_busy = 1'b0;
    if (seen !== old) fail($sformatf("read beside a write of %h returned %h, the value before was %h", data, seen, old));
  endtask

  task automatic write_apart(logic [11:0] address, logic [31:0] data, int flags, int gap);
    axi_acquire();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    if (flags & WRITE_DATA_FIRST) axi_take_write(1'b1, 1'b0, gap);
    else axi_take_write(1'b0, 1'b1, gap);
    axi_take_response();
    axi_busy = 1'b0;
  endtask

  task automatic response_held_write(logic [11:0] address, logic [31:0] data, int hold);
    axi_acquire();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b0;
    axi_take_write(1'b0, 1'b0, 0);
    do @(posedge ctrl_clk); while (!axi_bvalid);
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    repeat (hold) @(posedge ctrl_clk);
    @(negedge clk);
    axi_bready = 1'b1;
    axi_take_response();
    axi_take_write(1'b0, 1'b0, 0);
    axi_take_response();
    axi_busy = 1'b0;
  endtask

  task automatic flood(int pairs);
    longint start;
    start = cycle;
    flood_second = 1'b0;
    flood_left = pairs;
    while ((flood_left > 0 || presenting) && cycle - start < 4 * pairs + WAIT_CYCLES) @(posedge clk);
    if (flood_left > 0 || presenting) fail($sformatf("%0d misaligned pairs of the flood were not taken", flood_left));
  endtask

  // The write is presented for a rising edge of ctrl_clk, so it is taken two edges of clk after the fourth falling
  // edge. Beat 0 is released to be taken offset edges of clk away from that one.
  task automatic sampling_race(logic [11:0] address, logic [31:0] data, int offset, int beat);
    axi_acquire();
    if (ctrl_clk) @(negedge clk);
    fork
      begin
        repeat (4) @(negedge clk);
        axi_awaddr = address;
        axi_wdata = data;
        axi_wstrb = 4'hF;
        axi_take_write(1'b0, 1'b0, 0);
        axi_take_response();
      end
      begin
        repeat (5 + offset) @(negedge clk);
        allow_beats(beat + 1);
      end
    join
    axi_busy = 1'b0;
    wait_taken(beat + 1);
    if (last_taken_cycle - write_taken_cycle != offset)
      fail($sformatf("the first beat was taken %0d edges of clk from the write of %h, the case plans %0d",
                     last_taken_cycle - write_taken_cycle, data, offset));
  endtask

  // STATUS is read back to back from the last beat. IDLE must stay 0 for the least work the landmark needs and rise
  // within 64 cycles of the first readout beat measured earlier on the same landmark, which follows its last write.
  task automatic idle_watch(int lower_bound);
    logic [31:0] seen;
    longint origin;
    longint delay;
    longint low_delay;
    origin = last_taken_cycle;
    low_delay = -1;
    forever begin
      axi_read(ADDRESS_STATUS, seen);
      delay = read_taken_cycle - origin;
      if (seen[1]) break;
      low_delay = delay;
      if (delay > WAIT_CYCLES) begin
        fail("STATUS.IDLE did not rise after the landmark");
        return;
      end
    end
    $display("STATUS.IDLE read 0 at %0d and 1 at %0d cycles after the last beat, least work %0d cycles, readout at %0d",
             low_delay, delay, lower_bound, readout_delay);
    if (delay < lower_bound)
      fail($sformatf("STATUS.IDLE read 1 %0d cycles after the last beat, before the %0d cycles the landmark needs",
                     delay, lower_bound));
    if (readout_delay < 0)
      fail("no readout was measured for the IDLE bound");
    else if (low_delay >= readout_delay + IDLE_RISE_CYCLES)
      fail($sformatf("STATUS.IDLE read 0 %0d cycles after the last beat, %0d after the readout of the same work began",
                     low_delay, low_delay - readout_delay));
  endtask

  task automatic run_action(int index);
    int beat;
    int kind;
    int flags;
    logic [3:0] strobe;
    logic [11:0] address;
    logic [31:0] data;
    int argument;
    logic [31:0] seen;
    longint start;
    beat = int'(actions[index][31:0]);
    kind = int'(actions[index][63:56]);
    flags = int'(actions[index][55:48]);
    strobe = actions[index][47:44];
    address = actions[index][43:32];
    data = actions[index][95:64];
    argument = int'(actions[index][127:96]);

    if (kind == WRITE_STALLED || kind == CHECK_STALLED) begin
      allow_beats(beat + argument[31:16]);
      wait_taken(beat);
    end else if (kind == CORE_RESET && (flags & HOLD_BEAT)) begin
      allow_beats(beat + 1);
      wait_taken(beat);
      while (next_beat <= beat) @(posedge clk);
    end else begin
      allow_beats(beat);
      wait_taken(beat);
    end

    if (trace)
      $display("cycle %0d: action %0d, kind %0d at beat %0d, address %h, value %h, argument %0d", cycle, index, kind, beat,
               address, data, argument);

    case (kind)
      WRITE: begin
        if (flags & NEW_READOUT) readouts_expected++;
        axi_write(address, data, strobe);
        repeat (argument) @(posedge clk);
      end
      CHECK: check_register(address, data, argument);
      IDLE: poll_register(ADDRESS_STATUS, 32'h2, 32'h2, argument);
      POLL: poll_register(address, data, argument, WAIT_CYCLES);
      READOUT_DONE: wait_readouts();
      CORE_RESET: core_reset(argument, flags);
      CONTROL_RESET: control_reset(argument, flags);
      WRITE_STALLED: begin
        start = cycle;
        while (stall_cycles < argument[15:0] && taken_count < beat + argument[31:16] && cycle - start < WAIT_CYCLES)
          @(posedge clk);
        if (stall_cycles < argument[15:0])
          fail($sformatf("beats %0d to %0d were taken and the input never stalled for %0d cycles", beat,
                         beat + argument[31:16] - 1, argument[15:0]));
        if (flags & NEW_READOUT) readouts_expected++;
        axi_write(address, data, strobe);
      end
      MEASURE: begin
        measure_beat = beat;
        measure_start = -1;
        measure_observations = argument;
        measure_armed = 1'b1;
      end
      AT_READOUT_BEAT: begin
        start = cycle;
        while (!(readout_active && readout_beat >= argument) && cycle - start < WAIT_CYCLES) @(posedge clk);
        if (!readout_active) fail($sformatf("no readout reached beat %0d", argument));
      end
      SAME_CYCLE: same_cycle(address, data, argument);
      APART: write_apart(address, data, flags, argument);
      RESPONSE_HELD: response_held_write(address, data, argument);
      WAIT: repeat (argument) @(posedge clk);
      READ_HELD: begin
        axi_read(address, seen, argument);
        if (seen !== data) fail($sformatf("held read of %h returned %h, expected %h", address, seen, data));
      end
      CHECK_STALLED: begin
        start = cycle;
        while (stall_cycles < argument[15:0] && taken_count < beat + argument[31:16] && cycle - start < WAIT_CYCLES)
          @(posedge clk);
        if (stall_cycles < argument[15:0])
          fail($sformatf("beats %0d to %0d were taken and the input never stalled for %0d cycles", beat,
                         beat + argument[31:16] - 1, argument[15:0]));
        else
          check_register(address, data, 32'(flags));
      end
      FLOOD: flood(argument);
      SAMPLING_RACE: sampling_race(address, data, argument, beat);
      IDLE_WATCH: idle_watch(argument);
      READOUT_LATENCY: latency_armed = 1'b1;
      default: fail($sformatf("action %0d has the unknown kind %0d", index, kind));
    endcase
  endtask

  // the caller holds the bus; the read is presented for the first ctrl_clk edge after the window
  task automatic first_access();
    logic [31:0] seen;
    @(negedge clk);
    axi_araddr = 12'h000;
    axi_take_read(seen, 0);
    axi_busy = 1'b0;
    if (seen !== 32'h4253_4355) fail($sformatf("ID read in the first allowed cycle returned %h", seen));
  endtask

  // After $finish the process runs on to its next wait in Verilator, so the task waits at once.
  task automatic case_error(string text);
    $display("error: case %s: %s", test_name, text);
    $display("BENCH FAIL in the case files");
    $finish;
    forever @(posedge clk);
  endtask

  // The arrays are filled with ones before each file is read, a value that no case line holds, so a missing, empty or
  // short file is found whatever the simulator does about it.
  task automatic load_case();
    int entry;
    string prefix;
    prefix = {"tests/cases/scu_", test_name};
    for (int index = 0; index <= MAX_BEATS; index++) beats[index] = '1;
    for (int index = 0; index <= MAX_ACTIONS; index++) actions[index] = '1;
    for (int index = 0; index <= MAX_ROWS; index++) rows[index] = '1;
    $readmemh({prefix, ".beats.hex"}, beats);
    $readmemh({prefix, ".actions.hex"}, actions);
    $readmemh({prefix, ".rows.hex"}, rows);
    if (beats[0] === '1) case_error({prefix, ".beats.hex is missing or empty"});
    if (actions[0] === '1) case_error({prefix, ".actions.hex is missing or empty"});
    if (rows[0] === '1) case_error({prefix, ".rows.hex is missing or empty"});
    beat_count = int'(beats[0]);
    action_count = int'(actions[0]);
    readouts_in_case = int'(rows[0]);
    if (beat_count < 1 || beat_count > MAX_BEATS) case_error($sformatf("%0d beats", beat_count));
    if (action_count > MAX_ACTIONS) case_error($sformatf("%0d actions", action_count));
    if (readouts_in_case > MAX_READOUTS) case_error($sformatf("%0d readouts", readouts_in_case));
    for (int index = 1; index <= beat_count; index++)
      if (beats[index] === '1) case_error($sformatf("the beats end after %0d of %0d", index - 1, beat_count));
    for (int index = 1; index <= action_count; index++)
      if (actions[index] === '1) case_error($sformatf("the actions end after %0d of %0d", index - 1, action_count));
    entry = 1;
    for (int number = 0; number < readouts_in_case; number++) begin
      readout_offset[number] = entry;
      while (rows[entry][207:192] < 16'hFFFE && entry < MAX_ROWS) entry++;
      if (rows[entry] === '1 || entry >= MAX_ROWS)
        case_error($sformatf("the rows end inside readout %0d of %0d", number, readouts_in_case));
      if (rows[entry][207:192] == 16'hFFFE) entry++;
      if (rows[entry] !== {16'hFFFF, 192'd0})
        case_error($sformatf("readout %0d of the rows has no end line", number));
      entry++;
    end
    for (int index = 0; index < MAX_BEATS; index++) beats[index] = beats[index + 1];
    for (int index = 0; index < MAX_ACTIONS; index++) actions[index] = actions[index + 1];
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("obs_gaps=%d", obs_gaps));
    void'($value$plusargs("readout_stalls=%d", readout_stalls));
    void'($value$plusargs("readout_holds=%d", readout_holds));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ seed;
    void'(next_random());
    load_case();
    $display("test %s: %0d beats, %0d actions, %0d readouts, observation gaps %0d%%, readout stalls %0d%%", test_name,
             beat_count, action_count, readouts_in_case, obs_gaps, readout_stalls);

    // both resets at their minimum lengths, asserted just after time zero
    #0.1;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (7) @(posedge clk);
    @(negedge clk);
    ctrl_rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    judging = 1'b1;
    repeat (3) @(posedge clk);
    axi_busy = 1'b1;
    fork
      first_access();
    join_none

    for (action_index = 0; action_index < action_count; action_index++) run_action(action_index);
    allow_beats(beat_count);
    wait_taken(beat_count);
    wait_readouts();
    repeat (100) @(posedge clk);
    while (axi_busy) @(posedge clk);

    if (readouts_done != readouts_in_case)
      fail($sformatf("%0d readouts seen, the case expects %0d", readouts_done, readouts_in_case));
    $display("%0d beats taken, %0d readouts checked, %0d cycles", taken_count, readouts_done, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
