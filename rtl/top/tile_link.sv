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
  input  logic         head_last,
  output logic         link_valid,
  input  logic         link_ready,
  output logic [1:0]   link_op,
  output logic [5:0]   link_slot,
  output logic [191:0] link_data,
  output logic         link_last,
  output logic         empty
);

  // The output register and the queue behind it hold a whole answer of six beats, so an answer that the tile
  // can't take yet waits here and not in the shared link head.
  localparam int DEPTH = 5;

  logic mine;
  logic out_free;
  logic take;
  logic bypass;
  logic push;
  logic pop;
  logic [2:0] count;
  logic [2:0] write_index;
  logic [2:0] read_index;

  assign mine = head_valid & (head_tile == tile);
  assign out_free = ~link_valid | link_ready;
  assign head_ready = count != 3'(DEPTH);
  assign take = mine & head_ready;
  assign pop = out_free & (count != 3'd0);
  assign bypass = take & out_free & (count == 3'd0);
  assign push = take & ~bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      count <= 3'd0;
      write_index <= 3'd0;
      read_index <= 3'd0;
    end else begin
      if (out_free) begin
        link_valid <= pop | bypass;
      end
      count <= count + 3'(push) - 3'(pop);
      if (push) begin
        write_index <= write_index == 3'(DEPTH - 1) ? 3'd0 : write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index == 3'(DEPTH - 1) ? 3'd0 : read_index + 3'd1;
      end
    end
  end

  // queue entries
  logic [200:0] head_beat;
  logic [200:0] entries [DEPTH];

  assign head_beat = {head_last, head_op, head_slot, head_data};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [200:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_index == 3'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= head_beat;
    end

    assign entries[e] = entry;
  end

  // oldest queued beat, read by an explicit select since the index has eight codes for five entries
  logic [200:0] queued_beat;

  always_comb begin
    queued_beat = entries[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_index == 3'(e)) begin
        queued_beat = entries[e];
      end
    end
  end

  // output register
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(pop | bypass),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    {link_last, link_op, link_slot, link_data} <= pop ? queued_beat : head_beat;
  end

  assign empty = ~link_valid & (count == 3'd0);

endmodule
