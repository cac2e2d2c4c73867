module tile_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   tile,
  input  logic         head_valid,
  output logic         head_ready,
  input  logic [1:0]   head_tile,
  input  logic [1:0]   head_op,
  input  logic [5:0]   head_slot,
  input  logic [191:0] head_data,
  output logic         link_valid,
  input  logic         link_ready,
  output logic [1:0]   link_op,
  output logic [5:0]   link_slot,
  output logic [191:0] link_data,
  output logic         empty
);

  logic mine;
  logic load;

  // this stage has no skid register, and the head sees the tile's own ready through one gate
  assign mine = head_valid & (head_tile == tile);
  assign head_ready = ~link_valid | link_ready;
  assign load = mine & head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (head_ready) begin
      link_valid <= mine;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    link_op <= head_op;
    link_slot <= head_slot;
    link_data <= head_data;
  end

  assign empty = ~link_valid;

endmodule
