module pe_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         obs_valid,
  output logic         obs_ready,
  input  logic [255:0] obs_data,
  input  logic [31:0]  cfg_damping,
  input  logic [31:0]  cfg_huber_threshold,
  input  logic         take,
  output logic         assembled,
  output logic         offered,
  output logic         receiving,
  output logic         assembled_first,
  output logic         assembled_last,
  output logic [3:0]   assembled_camera,
  output logic         assembled_outside,
  output logic [15:0]  assembled_camera_select,
  output logic [31:0]  assembled_damping,
  output logic [383:0] assembled_camera_rows,
  output logic [191:0] assembled_point_rows
);

  logic       accept;
  logic [1:0] beat;
  logic       full;

  assign beat = obs_data[225:224];
  assign accept = obs_valid & ~full & rst_n;
  assign obs_ready = ~full & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (accept && beat == 2'd2) begin
      full <= 1'b1;
    end else if (take) begin
      full <= 1'b0;
    end
  end

  assign assembled = full;

  // an observation whose first beats are held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (accept) begin
      receiving <= beat != 2'd2;
    end
  end

  // beat registers
  logic [2:0] taken;
  logic [2:0] beat_enable;
  logic [2:0] beat_clk;

  for (genvar index = 0; index < 3; index++) begin : g_beat
    assign taken[index] = accept & (beat == 2'(index));

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_enable[index]),
      .test_enable(scan_en),
      .gated_clk(beat_clk[index])
    );
  end

  // The damping value is taken with every beat 0 and used only for a first observation.
  logic [191:0] camera_row_0;
  logic [191:0] camera_row_1;

  always_ff @(posedge beat_clk[0]) begin
    assembled_first <= obs_data[226];
    assembled_last <= obs_data[227];
    assembled_camera <= obs_data[235:232];
    assembled_outside <= obs_data[239:236] != 4'd0;
    assembled_camera_select <= 16'(1) << obs_data[235:232];
    assembled_damping <= cfg_damping;
  end

  assign assembled_camera_rows = {camera_row_1, camera_row_0};

  if (scu_revision_pkg::HUBER_ENABLE) begin : g_weight
    logic        shift;
    logic [31:0] tail;
    logic        row_clk;

    // The 18 row words form a ring, A_k[0] word 0 at its head, which the stage turns once to weight them in
    // place. Beat 0's control fields stay on their own gate, since the ring must not move them.
    pe_weight u_weight (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .residual_0_taken(taken[0]),
      .residual_1_taken(taken[1]),
      .threshold_taken(taken[0] & obs_data[226]),
      .residual(obs_data[222:192]),
      .threshold(cfg_huber_threshold[30:0]),
      .first(assembled_first),
      .full(full),
      .take(take),
      .head(camera_row_0[31:0]),
      .shift(shift),
      .tail(tail),
      .weighted(offered)
    );

    assign beat_enable = {taken[2] | shift, taken[1] | shift, taken[0]};

    clock_gate u_row_gate (
      .clk(clk),
      .enable(taken[0] | shift),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      camera_row_0 <= shift ? {camera_row_1[31:0], camera_row_0[191:32]} : obs_data[191:0];
    end

    always_ff @(posedge beat_clk[1]) begin
      camera_row_1 <= shift ? {assembled_point_rows[31:0], camera_row_1[191:32]} : obs_data[191:0];
    end

    always_ff @(posedge beat_clk[2]) begin
      assembled_point_rows <= shift ? {tail, assembled_point_rows[191:32]} : obs_data[191:0];
    end
  end else begin : g_plain
    assign beat_enable = taken;
    assign offered = full;

    always_ff @(posedge beat_clk[0]) begin
      camera_row_0 <= obs_data[191:0];
    end

    always_ff @(posedge beat_clk[1]) begin
      camera_row_1 <= obs_data[191:0];
    end

    always_ff @(posedge beat_clk[2]) begin
      assembled_point_rows <= obs_data[191:0];
    end
  end

endmodule
