`timescale 1ns/1ps

module tile_credit_tb;

  localparam int MAX_OPERATIONS = 2048;

  // lane cost of an item: 108 FMAs for a pair, 36 for a camera term, shared by the lanes
  localparam int PAIR_CYCLES = 108 / scu_pkg::TILE_LANES;
  localparam int CAMERA_CYCLES = 36 / scu_pkg::TILE_LANES;

  // An idle tile frees an entry its cost plus FREE_EARLIEST or FREE_LATEST cycles after the last beat: one
  // cycle to mark the entry full, one or two to start on an even cycle, and the last lane's offset behind
  // lane 0 before the release registers. A tile that is busy frees the entry its cost after the one before.
  localparam int LANE_OFFSET = 2 * (scu_pkg::TILE_LANES - 1);
  localparam int FREE_EARLIEST = 2 + LANE_OFFSET;
  localparam int FREE_LATEST = 3 + LANE_OFFSET;

  // release of the last entry to status_idle: the last lane's pipe
  localparam int IDLE_AFTER_FREE = scu_pkg::FMA_LATENCY + 2;

  // A stream of pairs keeps the lanes busy when each answer's last beat comes before the lanes end the item
  // ahead of it, which holds for round trips up to PAIR_CYCLES - 6. It then ends RATE_OVERHEAD cycles after
  // the lanes' cost from its first beat: five cycles to its first item's last beat, FREE_LATEST to the first
  // release, and IDLE_AFTER_FREE after the last.
  localparam int LONGEST_BUSY_TRIP = PAIR_CYCLES - 6;
  localparam int RATE_OVERHEAD = 5 + FREE_LATEST + IDLE_AFTER_FREE;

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
  logic rdo_ready = 1'b1;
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

  // run settings
  int operations = 90;
  int camera_percent = 0;
  int round_trip = 30;
  int jitter = 0;
  int margin = 4;
  int seed = 1;
  int max_errors = 10;
  real period_ns = 1.111;

  int unsigned random_state = 32'h1234_5678;
  longint cycle = 0;
  int errors = 0;
  bit judging = 1'b0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // finite words of magnitude 2^-8 to 2^8
  function automatic logic [191:0] random_beat();
    logic [191:0] beat;
    for (int word = 0; word < 6; word++) begin
      int unsigned bits;
      bits = next_random();
      beat[32 * word +: 32] = {bits[31], 8'(119 + bits[30:27]), bits[22:0]};
    end
    return beat;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("error at cycle %0d: %s", cycle, text);
    if (errors >= max_errors) begin
      $error("BENCH FAIL after %0d errors", errors);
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

  // operations
  logic [1:0] kind [MAX_OPERATIONS];
  logic [5:0] slot [MAX_OPERATIONS];
  int cost [MAX_OPERATIONS];
  int cost_total = 0;
  int pairs = 0;

  // what the ports have shown of each operation, and the bounds on the cycle in which its entry is free again
  longint first_taken [MAX_OPERATIONS];
  longint last_taken [MAX_OPERATIONS];
  longint free_low [MAX_OPERATIONS];
  longint free_high [MAX_OPERATIONS];
  int started = 0;
  int done = 0;
  int beats_taken = 0;

  // releases seen, as link_ready rising while the tile held three operations
  int releases_seen = 0;
  longint after_low_least = 1000000;
  longint after_low_most = -1000000;
  longint after_high_most = -1000000;
  bit ready_before = 1'b0;

  // sender, with one operation on the way at most
  bit sender_on = 1'b0;
  bit on_way = 1'b0;
  bit offering = 1'b0;
  int requested = 0;
  int offer_beat = 0;
  longint credit_cycle = 0;
  longint offer_cycle = 0;
  longint idle_cycle = -1;

  // watchdog
  always @(posedge clk) begin
    if (cycle > 200 * operations + 4000) begin
      $display("error: watchdog after %0d cycles, %0d of %0d operations taken", cycle, done, operations);
      $error("BENCH FAIL watchdog");
      $finish;
    end
  end

  function automatic bit must_be_busy(longint at);
    for (int n = started - 1; n >= 0 && n >= started - 3; n--) begin
      if (first_taken[n] + 2 <= at && (n >= done || at < free_low[n] + IDLE_AFTER_FREE)) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_beat(int operation);
    link_valid <= 1'b1;
    link_op <= kind[operation];
    link_slot <= slot[operation];
    link_data <= random_beat();
  endtask

  always @(posedge clk) begin
    if (judging) begin
      longint low;
      longint high;

      // link_ready against the entries held
      if (beats_taken != 0) begin
        if (!link_ready) fail($sformatf("link_ready low after beat %0d of operation %0d", beats_taken, done));
      end else if (done < 3) begin
        if (!link_ready) fail($sformatf("link_ready low while the tile holds %0d of 3 operations", done));
      end else begin
        low = free_low[done - 3];
        high = free_high[done - 3];
        if (!link_ready && cycle >= high + margin)
          fail($sformatf("link_ready low, %0d cycles past the bound for operation %0d to free the next entry (%0d)",
                         cycle - high, done - 3, high));
        if (link_ready && cycle < low)
          fail($sformatf("link_ready high %0d cycles before operation %0d can have freed the next entry", low - cycle,
                         done - 3));
        if (link_ready && !ready_before) begin
          releases_seen++;
          if (cycle - low < after_low_least) after_low_least = cycle - low;
          if (cycle - low > after_low_most) after_low_most = cycle - low;
          if (cycle - high > after_high_most) after_high_most = cycle - high;
        end
      end
      ready_before = link_ready;

      if (status_idle && must_be_busy(cycle)) fail($sformatf("status_idle high while operation %0d is held", done));
      if (done == operations && idle_cycle < 0 && status_idle && cycle >= last_taken[done - 1] + 2) idle_cycle = cycle;

      // beats taken
      if (link_valid && !link_ready) fail($sformatf("beat %0d of operation %0d stalled", beats_taken, done));
      if (link_valid && link_ready) begin
        if (beats_taken == 0) begin
          first_taken[started] = cycle;
          started++;
        end
        beats_taken++;
        if (beats_taken == 6) begin
          last_taken[done] = cycle;
          low = cycle + cost[done] + FREE_EARLIEST;
          high = cycle + cost[done] + FREE_LATEST;
          if (done > 0 && free_low[done - 1] + cost[done] > low) low = free_low[done - 1] + cost[done];
          if (done > 0 && free_high[done - 1] + cost[done] > high) high = free_high[done - 1] + cost[done];
          free_low[done] = low;
          free_high[done] = high;
          done++;
          beats_taken = 0;
        end
      end

      // sender
      if (offering && link_valid && link_ready) begin
        if (offer_beat == 5) begin
          offering = 1'b0;
          on_way = 1'b0;
          // the credit returns in the cycle after the last beat is taken, as at the top
          credit_cycle = cycle + 1;
          link_valid <= 1'b0;
        end else begin
          offer_beat++;
          drive_beat(requested - 1);
        end
      end
      if (sender_on && !on_way && requested < operations && cycle >= credit_cycle && link_ready) begin
        on_way = 1'b1;
        offer_cycle = cycle + round_trip + ((jitter > 0) ? int'(next_random() % (jitter + 1)) : 0);
        requested++;
      end
      if (on_way && !offering && cycle + 1 >= offer_cycle) begin
        offering = 1'b1;
        offer_beat = 0;
        drive_beat(requested - 1);
      end
    end
  end

  initial begin
    longint span;
    longint bound;

    void'($value$plusargs("operations=%d", operations));
    void'($value$plusargs("camera_percent=%d", camera_percent));
    void'($value$plusargs("round_trip=%d", round_trip));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (operations < 1 || operations > MAX_OPERATIONS || round_trip < 1 || jitter < 0 || margin < 0) begin
      $error("BENCH FAIL: operations must be 1 to %0d, round_trip at least 1, jitter and margin not negative",
             MAX_OPERATIONS);
      $finish;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    void'(next_random());

    for (int n = 0; n < operations; n++) begin
      kind[n] = (next_random() % 100 < camera_percent) ? 2'd0 : 2'd1;
      slot[n] = 6'(next_random() % scu_pkg::TILE_SLOTS);
      cost[n] = (kind[n] == 2'd1) ? PAIR_CYCLES : CAMERA_CYCLES;
      cost_total += cost[n];
      if (kind[n] == 2'd1) pairs++;
    end
    $display("%0d operations (%0d pairs, %0d camera terms), round trip %0d to %0d cycles, margin %0d", operations,
             pairs, operations - pairs, round_trip, round_trip + jitter, margin);

    // reset, judged from the first cycle after the registered reset is released
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    judging = 1'b1;
    sender_on = 1'b1;

    while (idle_cycle < 0) @(posedge clk);
    repeat (32) begin
      @(posedge clk);
      if (!status_idle || !link_ready) fail("status_idle or link_ready fell with nothing to do");
    end

    span = idle_cycle - first_taken[0];
    bound = free_high[operations - 1] + IDLE_AFTER_FREE - first_taken[0];
    if (idle_cycle > free_high[operations - 1] + IDLE_AFTER_FREE + margin)
      fail($sformatf("status_idle rose %0d cycles after the first beat, over the bound of %0d and margin %0d", span,
                     bound, margin));
    $display("first beat to status_idle %0d cycles: lane cost %0d, bound %0d (%0d over the cost), margin %0d", span,
             cost_total, bound, bound - cost_total, margin);
    if (camera_percent == 0 && round_trip + jitter <= LONGEST_BUSY_TRIP) begin
      if (span > cost_total + RATE_OVERHEAD + margin)
        fail($sformatf("%0d pairs took %0d cycles, over %0d a pair, %0d and the margin of %0d", operations, span,
                       PAIR_CYCLES, RATE_OVERHEAD, margin));
      $display("rate: %0d pairs in %0d cycles, bound %0d a pair and %0d", operations, span, PAIR_CYCLES,
               RATE_OVERHEAD);
    end
    if (releases_seen > 0)
      $display("%0d releases seen on link_ready, %0d to %0d cycles after the earliest bound, %0d against the latest",
               releases_seen, after_low_least, after_low_most, after_high_most);
    else $display("no release seen on link_ready");

    if (errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
