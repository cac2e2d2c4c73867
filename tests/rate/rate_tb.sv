`timescale 1ns/1ps

module rate_tb;

  localparam int MAX_SETS = 16384;
  localparam int STALL_LIMIT = 100000;
  localparam int WAIT_CYCLES = 60000;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DAMPING = 12'h00c;
  localparam logic [11:0] ADDRESS_LMK_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h01c;
  localparam logic [11:0] ADDRESS_FRAME_ERRORS = 12'h020;
  localparam logic [31:0] FP32_ONE = 32'h3f80_0000;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic obs_valid = 1'b0;
  logic obs_ready;
  logic [255:0] obs_data = '0;
  logic readout_valid;
  logic readout_ready = 1'b1;
  logic [191:0] readout_data;
  logic readout_last;
  logic [287:0] map_in = '0;
  logic [287:0] map_out;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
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

  // A set is one line of the list: bits 71:64 hold the number of cameras n, and bits 4k+3:4k the camera of
  // observation k for k < n, as in lmk_cameras.
  logic [71:0] sets [0:MAX_SETS-1];
  int set_count = 0;
  string set_file;
  int landmarks = 40;
  int window_first = 21;
  int window_last = 40;
  int seed = 1;
  int phase = 0;

  longint cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // sign, exponent 112 to 126 and mantissa at random, so magnitudes lie between 2^-15 and 1
  function automatic logic [31:0] random_word();
    int unsigned bits;
    bits = next_random();
    return {bits[31], 8'd112 + 8'(bits[30:27] % 15), bits[22:0]};
  endfunction

  function automatic int camera_count(int set);
    return int'(sets[set][71:64]);
  endfunction

  function automatic int camera_of(int set, int observation);
    return int'(sets[set][4 * observation +: 4]);
  endfunction

  function automatic string set_name(int set);
    string text;
    text = $sformatf("%0d", camera_of(set, 0));
    for (int observation = 1; observation < camera_count(set); observation++)
      text = {text, $sformatf(",%0d", camera_of(set, observation))};
    return text;
  endfunction

  function automatic logic [255:0] make_beat(int set, int observation, int beat);
    logic [255:0] data;
    logic [31:0] control;
    data = '0;
    control = 32'(beat);
    if (beat == 0) begin
      control[2] = observation == 0;
      control[3] = observation == camera_count(set) - 1;
      control[15:8] = 8'(camera_of(set, observation));
    end
    for (int word = 0; word < 6; word++) data[32 * word +: 32] = random_word();
    if (beat < 2) data[32 * 6 +: 32] = random_word();
    data[32 * 7 +: 32] = control;
    return data;
  endfunction

  task automatic stop(string text);
    $display("RATE_ERROR at cycle %0d: %s", cycle, text);
    $fflush();
    $fatal(1, "%s", text);
  endtask

  // clocks: ctrl_clk rises with every second rising edge of clk
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // axi4-lite master, driving on the falling edge of clk and sampling on ctrl_clk
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    longint start;
    start = cycle;
    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do begin
      @(posedge ctrl_clk);
      if (cycle - start > WAIT_CYCLES) stop($sformatf("write to %h not taken", address));
    end while (!(axi_awready && axi_wready));
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    do begin
      @(posedge ctrl_clk);
      if (cycle - start > WAIT_CYCLES) stop($sformatf("no response to the write to %h", address));
    end while (!(axi_bvalid && axi_bready));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    longint start;
    start = cycle;
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge ctrl_clk);
      if (cycle - start > WAIT_CYCLES) stop($sformatf("read of %h not taken", address));
    end while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    do begin
      @(posedge ctrl_clk);
      if (cycle - start > WAIT_CYCLES) stop($sformatf("no response to the read of %h", address));
    end while (!(axi_rvalid && axi_rready));
    data = axi_rdata;
  endtask

  // observation source
  bit streaming = 1'b0;
  int set_index = 0;
  int landmark = 0;
  int observation = 0;
  int beat = 0;
  longint window_start = -1;
  longint stall_cycles = 0;
  int accepted_landmarks = 0;

  task automatic landmark_started();
    int observations;
    longint cycles;
    if (landmark == window_first - 1) window_start = cycle;
    if (landmark == window_last - 1) begin
      observations = (window_last - window_first) * camera_count(set_index);
      cycles = cycle - window_start;
      $display("RATE %s %0d %0d %0.2f", set_name(set_index), cycles, observations, real'(cycles) / real'(observations));
      $fflush();
    end
  endtask

  always @(posedge clk) begin
    if (streaming) begin
      if (obs_valid && obs_ready) begin
        stall_cycles = 0;
        if (beat == 0 && observation == 0) landmark_started();
        beat++;
        if (beat == 3) begin
          beat = 0;
          observation++;
        end
        if (observation == camera_count(set_index)) begin
          observation = 0;
          landmark++;
        end
        if (landmark == landmarks) begin
          streaming = 1'b0;
          obs_valid <= 1'b0;
        end else begin
          obs_data <= make_beat(set_index, observation, beat);
        end
      end else begin
        stall_cycles++;
        if (stall_cycles > STALL_LIMIT)
          stop($sformatf("obs_ready low for %0d cycles in set %s, landmark %0d", stall_cycles, set_name(set_index),
                         landmark + 1));
      end
    end
  end

  // Each set starts from an idle block at the same phase of ctrl_clk, because the rate that a repeated set
  // settles at depends on the state it starts from: phase 0 offers the first beat at an edge of clk at which
  // ctrl_clk rises, phase 1 one edge later.
  task automatic run_set();
    logic [31:0] seen;
    longint start;
    @(negedge clk);
    while (ctrl_clk != 1'(phase)) @(negedge clk);
    landmark = 0;
    observation = 0;
    beat = 0;
    window_start = -1;
    obs_data = make_beat(set_index, 0, 0);
    obs_valid = 1'b1;
    streaming = 1'b1;
    while (streaming) @(posedge clk);
    start = cycle;
    forever begin
      axi_read(ADDRESS_STATUS, seen);
      if (seen[1]) break;
      if (cycle - start > WAIT_CYCLES) stop($sformatf("STATUS.IDLE did not rise after set %s", set_name(set_index)));
    end

    // every landmark accepted, none discarded
    axi_read(ADDRESS_LMK_COUNT, seen);
    accepted_landmarks += landmarks;
    if (seen != 32'(accepted_landmarks))
      stop($sformatf("LMK_COUNT is %0d after set %s, %0d landmarks were sent", seen, set_name(set_index),
                     accepted_landmarks));
    axi_read(ADDRESS_ERRORS, seen);
    if (seen != 0) stop($sformatf("ERRORS is %h after set %s", seen, set_name(set_index)));
    axi_read(ADDRESS_FRAME_ERRORS, seen);
    if (seen != 0) stop($sformatf("FRAME_ERRORS is %h after set %s", seen, set_name(set_index)));
  endtask

  // The list is filled with ones first, a count that no line holds, so its end is found whatever the simulator
  // leaves in words the file does not reach.
  task automatic load_sets();
    for (int index = 0; index < MAX_SETS; index++) sets[index] = '1;
    $readmemh(set_file, sets);
    while (set_count < MAX_SETS && sets[set_count] !== '1) begin
      if (camera_count(set_count) < 1 || camera_count(set_count) > 16)
        stop($sformatf("line %0d of %s has %0d cameras", set_count + 1, set_file, camera_count(set_count)));
      set_count++;
    end
    if (set_count == 0) stop($sformatf("no set in %s", set_file));
  endtask

  initial begin
    logic [31:0] seen;
    longint start;
    if (!$value$plusargs("sets=%s", set_file)) stop("no +sets=FILE given");
    void'($value$plusargs("landmarks=%d", landmarks));
    void'($value$plusargs("window_first=%d", window_first));
    void'($value$plusargs("window_last=%d", window_last));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%d", phase));
    if (phase != 0 && phase != 1) stop($sformatf("phase %0d is not 0 or 1", phase));
    if (window_first < 1 || window_last <= window_first || window_last > landmarks)
      stop($sformatf("window %0d to %0d does not fit %0d landmarks", window_first, window_last, landmarks));
    random_state = 32'h9e37_79b9 ^ seed;
    void'(next_random());
    load_sets();
    $display("RATE_SETUP %0d sets, %0d landmarks each, window from landmark %0d to landmark %0d, phase %0d, seed %0d",
             set_count, landmarks, window_first, window_last, phase, seed);

    // both resets at their minimum lengths
    #0.1;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (7) @(posedge clk);
    @(negedge clk);
    ctrl_rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // clear, then damping 1.0; the Huber threshold keeps its reset value
    axi_write(ADDRESS_CTRL, 32'h1);
    start = cycle;
    forever begin
      axi_read(ADDRESS_CTRL, seen);
      if (seen[0] == 1'b0) break;
      if (cycle - start > WAIT_CYCLES) stop("CTRL.CLEAR did not fall");
      repeat (8) @(posedge clk);
    end
    axi_write(ADDRESS_DAMPING, FP32_ONE);

    for (set_index = 0; set_index < set_count; set_index++) run_set();
    $display("RATE_DONE %0d sets in %0d cycles", set_count, cycle);
    $fflush();
    $finish;
  end

endmodule
