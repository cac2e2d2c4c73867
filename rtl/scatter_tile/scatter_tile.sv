module scatter_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         link_valid,
  output logic         link_ready,
  input  logic [1:0]   link_op,
  input  logic [5:0]   link_slot,
  input  logic [191:0] link_data,
  output logic         link_release,
  output logic         rdo_valid,
  input  logic         rdo_ready,
  output logic [191:0] rdo_data,
  output logic         status_idle
);

  import scu_pkg::*;

  localparam int LANES = TILE_LANES;
  localparam int OFFSET = 2 * (LANES - 1);

  assign scan_out = 4'b0000;

  logic reset_n;

  // assertions wait until the port reset and its register are both released, since a random start can
  // hold any state before the reset has reached the registers
  logic checks_enabled;

  assign checks_enabled = rst_n & reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // link intake and issue order
  logic [6 * OPERAND_ENTRIES-1:0] beat_load;
  logic        issue;
  logic        issue_pair;
  logic [1:0]  issue_entry;
  logic [2:0]  issue_step;
  logic [1:0]  issue_pass;
  logic [2:0]  issue_element;
  logic [7:0]  issue_base;
  logic        issue_last;
  logic        release_valid;
  logic [1:0]  release_entry;
  logic        command_start;
  logic        command_read;
  logic [7:0]  command_base;
  logic        command_done;

  tile_sequencer u_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_op(link_op),
    .link_slot(link_slot),
    .beat_load(beat_load),
    .issue(issue),
    .issue_pair(issue_pair),
    .issue_entry(issue_entry),
    .issue_step(issue_step),
    .issue_pass(issue_pass),
    .issue_element(issue_element),
    .issue_base(issue_base),
    .issue_last(issue_last),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .command_start(command_start),
    .command_read(command_read),
    .command_base(command_base),
    .command_done(command_done),
    .idle(status_idle)
  );

  logic [191:0] beats [OPERAND_ENTRIES][6];

  tile_operand_buffer u_operands (
    .clk(clk),
    .scan_en(scan_en),
    .load(beat_load),
    .data(link_data),
    .beats(beats)
  );

  // lane l runs two cycles behind lane l - 1, so the lanes' row reads and write-backs take turns
  // on each macro port. the issue line holds the order of lane 0, and each lane taps its own window.
  localparam int WRITE_STAGE = FMA_LATENCY + 1;
  localparam int LINE = OFFSET + WRITE_STAGE;
  localparam int FIRST_LINE = OFFSET + FMA_ADDEND_CYCLE;

  logic [LINE:1]            valid_held;
  logic [LINE:1][2:0]       element_held;
  logic [LINE:1]            last_pass_held;
  logic [FIRST_LINE:1]      first_held;
  logic [LINE:0]            line_valid;
  logic [LINE:0][2:0]       line_element;
  logic [LINE:0]            line_last_pass;
  logic [FIRST_LINE:0]      line_first;

  assign line_valid = {valid_held, issue};
  assign line_element = {element_held, issue_element};
  assign line_last_pass = {last_pass_held, issue_pass == (issue_pair ? 2'd2 : 2'd0)};
  assign line_first = {first_held, issue_pass == 2'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_held <= '0;
    end else begin
      valid_held <= line_valid[LINE - 1:0];
    end
  end

  always_ff @(posedge clk) begin
    element_held <= line_element[LINE - 1:0];
    last_pass_held <= line_last_pass[LINE - 1:0];
    first_held <= line_first[FIRST_LINE - 1:0];
  end

  // item fields, needed only up to the last lane's issue
  logic       line_pair [OFFSET + 1];
  logic [1:0] line_entry [OFFSET + 1];
  logic [2:0] line_step [OFFSET + 1];
  logic [1:0] line_pass [OFFSET + 1];
  logic [7:0] line_base [OFFSET + 1];
  logic       line_last [OFFSET + 1];

  assign line_pair[0] = issue_pair;
  assign line_entry[0] = issue_entry;
  assign line_step[0] = issue_step;
  assign line_pass[0] = issue_pass;
  assign line_base[0] = issue_base;
  assign line_last[0] = issue_last;

  for (genvar stage = 1; stage <= OFFSET; stage++) begin : g_line
    logic       pair_held;
    logic [1:0] entry_held;
    logic [2:0] step_held;
    logic [1:0] pass_held;
    logic [7:0] base_held;
    logic       last_held;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_held <= 1'b0;
      end else begin
        last_held <= line_last[stage - 1];
      end
    end

    always_ff @(posedge clk) begin
      pair_held <= line_pair[stage - 1];
      entry_held <= line_entry[stage - 1];
      step_held <= line_step[stage - 1];
      pass_held <= line_pass[stage - 1];
      base_held <= line_base[stage - 1];
    end

    assign line_pair[stage] = pair_held;
    assign line_entry[stage] = entry_held;
    assign line_step[stage] = step_held;
    assign line_pass[stage] = pass_held;
    assign line_base[stage] = base_held;
    assign line_last[stage] = last_held;
  end

  // the last lane frees the entry, which the top counts as a credit
  assign release_valid = line_last[OFFSET];
  assign release_entry = line_entry[OFFSET];
  assign link_release = release_valid;

  // lanes
  logic [63:0] read_data [3];
  logic [2:0]  lane_ce [LANES];
  logic [2:0]  lane_we [LANES];
  logic [7:0]  lane_addr [LANES][3];
  logic [63:0] lane_wdata [LANES][3];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int TAP = 2 * lane;

    logic [2:0] row;

    assign row = 3'(lane) + 3'(LANES) * line_step[TAP];

    tile_lane u_lane (
      .clk(clk),
      .reset_n(reset_n),
      .checks_enabled(checks_enabled),
      .valid(line_valid[TAP +: WRITE_STAGE + 1]),
      .position(line_element[TAP +: WRITE_STAGE + 1]),
      .first(line_first[TAP +: FMA_ADDEND_CYCLE + 1]),
      .last_pass(line_last_pass[TAP +: WRITE_STAGE + 1]),
      .pair(line_pair[TAP]),
      .entry(line_entry[TAP]),
      .row(row),
      .base(line_base[TAP]),
      .pass(line_pass[TAP]),
      .beats(beats),
      .read_data(read_data),
      .mem_ce(lane_ce[lane]),
      .mem_we(lane_we[lane]),
      .mem_addr(lane_addr[lane]),
      .mem_wdata(lane_wdata[lane])
    );
  end

  // clear and read
  logic       command_ce;
  logic       command_we;
  logic [7:0] command_addr;

  tile_readout u_readout (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(command_start),
    .read(command_read),
    .base(command_base),
    .done(command_done),
    .mem_ce(command_ce),
    .mem_we(command_we),
    .mem_addr(command_addr),
    .read_data(read_data),
    .rdo_valid(rdo_valid),
    .rdo_ready(rdo_ready),
    .rdo_data(rdo_data)
  );

  // macro ports, one requester a cycle at most
  logic        sram_ce [3];
  logic        sram_we [3];
  logic [7:0]  sram_addr [3];
  logic [63:0] sram_wdata [3];

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      sram_ce[macro] = command_ce;
      sram_we[macro] = command_we;
      sram_addr[macro] = {8{command_ce}} & command_addr;
      sram_wdata[macro] = 64'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        sram_ce[macro] = sram_ce[macro] | lane_ce[lane][macro];
        sram_we[macro] = sram_we[macro] | lane_we[lane][macro];
        sram_addr[macro] = sram_addr[macro] | lane_addr[lane][macro];
        sram_wdata[macro] = sram_wdata[macro] | lane_wdata[lane][macro];
      end
    end
  end

  sram_256x64 u_sram0 (
    .clk(clk),
    .ce(sram_ce[0]),
    .we(sram_we[0]),
    .addr(sram_addr[0]),
    .wdata(sram_wdata[0]),
    .rdata(read_data[0])
  );

  sram_256x64 u_sram1 (
    .clk(clk),
    .ce(sram_ce[1]),
    .we(sram_we[1]),
    .addr(sram_addr[1]),
    .wdata(sram_wdata[1]),
    .rdata(read_data[1])
  );

  sram_256x64 u_sram2 (
    .clk(clk),
    .ce(sram_ce[2]),
    .we(sram_we[2]),
    .addr(sram_addr[2]),
    .wdata(sram_wdata[2]),
    .rdata(read_data[2])
  );

  for (genvar macro = 0; macro < 3; macro++) begin : g_port_check
    logic [LANES:0] requesters;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_requester
      assign requesters[lane] = lane_ce[lane][macro];
    end
    assign requesters[LANES] = command_ce;

    port_conflict : assert property (@(posedge clk) disable iff (checks_enabled !== 1'b1) $onehot0(requesters));
  end

endmodule
