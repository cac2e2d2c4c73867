module fp32_leading_zeros (
  input  logic [74:0] value,
  output logic [6:0]  count
);

  logic [127:0] padded;

  assign padded = {value, 53'b0};

  // pairs of bits, then halves merged upper first
  for (genvar level = 0; level < 7; level++) begin : g_level
    localparam int NODES = 64 >> level;

    logic [NODES - 1:0] valid;
    logic [6:0]         zeros [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign valid[node] = padded[2 * node + 1] | padded[2 * node];
        assign zeros[node] = {6'b0, ~padded[2 * node + 1]};
      end else begin : g_merge
        logic upper_valid;
        assign upper_valid = g_level[level - 1].valid[2 * node + 1];
        assign valid[node] = upper_valid | g_level[level - 1].valid[2 * node];
        assign zeros[node] = upper_valid ? g_level[level - 1].zeros[2 * node + 1] : (g_level[level - 1].zeros[2 * node] | (7'd1 << level));
      end
    end
  end

  assign count = g_level[6].zeros[0];

endmodule
