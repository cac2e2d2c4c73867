`timescale 1ns/1ps

module scatter_tile_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_ROWS = 4096;
  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;
  logic link_valid = 1'b0;
  logic link_ready;
  logic [1:0] link_op = 2'd0;
  logic [5:0] link_slot = 6'd0;
  logic [191:0] link_data = '0;
  logic rdo_valid;
  logic rdo_ready = 1'b0;
  logic [191:0] rdo_data;
  logic status_idle;

  scatter_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_op(link_op),
    .link_slot(link_slot),
    .link_data(link_data),
    .rdo_valid(rdo_valid),
    .rdo_ready(rdo_ready),
    .rdo_data(rdo_data),
    .status_idle(status_idle)
  );

  // case data
  logic [255:0] beats [0:MAX_BEATS];
  logic [191:0] rows [0:MAX_ROWS];
  logic [31:0] hold_list [0:MAX_BEATS];
  int holds [0:MAX_BEATS];
  int beat_count = 0;
  int row_count = 0;
  int hold_count = 0;

  string case_name = "forward";
  int link_gaps = 0;
  int rdo_stalls = 0;
  int seed = 1;
  real period_ns = 1.111;

  int unsigned random_state = 32'h1234_5678;
  longint cycle = 0;
  int errors = 0;
  int max_errors = 10;
  bit judging = 1'b0;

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

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("error: watchdog after %0d cycles, %0d of %0d beats taken", cycle, sent_beats, beat_count);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // link source
  int next_index = 1;
  int sent_beats = 0;
  int reads_sent = 0;
  longint last_update = -100;
  longint last_sent = 0;
  bit presenting = 1'b0;
  bit source_on = 1'b0;

  // a held beat is offered no earlier than its hold after the beat before it was taken
  always @(posedge clk) begin
    if (link_valid && link_ready) begin
      sent_beats = sent_beats + 1;
      if (link_op == 2'd3) reads_sent = reads_sent + 1;
      if (link_op == 2'd0 || link_op == 2'd1) last_update = cycle;
      last_sent = cycle;
      presenting = 1'b0;
    end
    if (!presenting) begin
      if (source_on && next_index <= beat_count && cycle - last_sent >= holds[next_index]
          && !(link_gaps > 0 && chance(link_gaps))) begin
        link_valid <= 1'b1;
        link_op <= beats[next_index][199:198];
        link_slot <= beats[next_index][197:192];
        link_data <= beats[next_index][191:0];
        next_index = next_index + 1;
        presenting = 1'b1;
      end else begin
        link_valid <= 1'b0;
      end
    end
  end

  // readout sink
  int rows_seen = 0;
  logic rdo_waiting = 1'b0;
  logic [191:0] rdo_waiting_data = '0;

  always @(posedge clk) begin
    if (judging) begin
      if (rdo_waiting && (!rdo_valid || rdo_data !== rdo_waiting_data))
        fail("rdo_valid fell or rdo_data changed before the row was taken");
      if (rdo_valid && rows_seen >= 6 * reads_sent)
        fail($sformatf("rdo_valid with no read outstanding (%0d rows seen, %0d reads)", rows_seen, reads_sent));
      if (rdo_valid && status_idle)
        fail("status_idle is high while a row of a read is waiting");
      if (rdo_valid && rdo_ready) begin
        if (rows_seen >= row_count)
          fail("more rows than the case expects");
        else if (rdo_data !== rows[rows_seen + 1])
          fail($sformatf("read row %0d (slot read %0d, row %0d): expected %h, seen %h", rows_seen, rows_seen / 6,
                         rows_seen % 6, rows[rows_seen + 1], rdo_data));
        rows_seen <= rows_seen + 1;
      end
      rdo_waiting <= rdo_valid && !rdo_ready;
      rdo_waiting_data <= rdo_data;
      rdo_ready <= (rdo_stalls == 0) ? 1'b1 : !chance(rdo_stalls);
    end
  end

  // busy after every accepted update beat, for at least the lane latency
  always @(posedge clk) begin
    if (judging && status_idle && cycle - last_update >= 2 && cycle - last_update <= scu_pkg::FMA_LATENCY + 1)
      fail($sformatf("status_idle is high %0d cycles after an update beat was accepted", cycle - last_update));
  end

  // no row offered during reset, once the registered reset has acted
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 2 && rdo_valid) fail("rdo_valid is high during reset");
  end

  initial begin
    longint start;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("link_gaps=%d", link_gaps));
    void'($value$plusargs("rdo_stalls=%d", rdo_stalls));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_state = 32'h9E37_79B9 ^ seed;
    void'(next_random());

    // a file that does not load leaves its count line at all ones, which no case writes
    beats[0] = '1;
    rows[0] = '1;
    hold_list[0] = '1;
    $readmemh({"tests/cases/scatter_tile_", case_name, ".link.hex"}, beats);
    $readmemh({"tests/cases/scatter_tile_", case_name, ".rows.hex"}, rows);
    $readmemh({"tests/cases/scatter_tile_", case_name, ".holds.hex"}, hold_list);
    for (int index = 0; index <= MAX_BEATS; index++) holds[index] = 0;
    if (beats[0] === '1 || rows[0] === '1 || hold_list[0] === '1 || hold_list[0] > MAX_BEATS) begin
      $display("BENCH FAIL: the files of case %s did not load, or list too many holds", case_name);
      $finish;
    end else begin
      beat_count = int'(beats[0]);
      row_count = int'(rows[0]);
      hold_count = int'(hold_list[0]);
    end
    for (int entry = 1; entry <= hold_count; entry++) begin
      if (int'(hold_list[entry][31:16]) > beat_count) fail($sformatf("hold %0d names beat %0d of %0d", entry,
                                                                     hold_list[entry][31:16], beat_count));
      else holds[hold_list[entry][31:16]] = int'(hold_list[entry][15:0]);
    end
    $display("case %s: %0d link beats, %0d held, %0d rows to read, link gaps %0d%%, readout stalls %0d%%", case_name,
             beat_count, hold_count, row_count, link_gaps, rdo_stalls);

    // reset
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    judging = 1'b1;
    @(posedge clk);
    source_on = 1'b1;
    while (next_index <= beat_count || presenting) @(posedge clk);

    // drain
    start = cycle;
    while ((rows_seen < row_count || !status_idle) && cycle - start < 20000) @(posedge clk);
    if (rows_seen != row_count) fail($sformatf("%0d rows read, %0d expected", rows_seen, row_count));
    if (!status_idle) fail("status_idle did not rise after the last operation");
    repeat (64) begin
      @(posedge clk);
      if (!status_idle) fail("status_idle fell with nothing to do");
    end

    $display("%0d beats sent, %0d rows checked in %0d cycles", sent_beats, rows_seen, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
