module fp32_partial_products (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] rows [4]
);

  localparam int LEVELS = 5;

  function automatic int rows_at(int level);
    int count;
    count = 24;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // partial products, then carry-save levels down to four rows
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [47:0] tree [COUNT];

    if (level == 0) begin : g_products
      for (genvar row = 0; row < 24; row++) begin : g_row
        assign tree[row] = {24'b0, multiplicand & {24{multiplier[row]}}} << row;
      end
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        fp32_carry_save u_csa (
          .x(g_level[level - 1].tree[3 * group]),
          .y(g_level[level - 1].tree[3 * group + 1]),
          .z(g_level[level - 1].tree[3 * group + 2]),
          .sum(tree[2 * group]),
          .carry(tree[2 * group + 1])
        );
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign tree[2 * GROUPS + rest] = g_level[level - 1].tree[3 * GROUPS + rest];
      end
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_out
    assign rows[row] = g_level[LEVELS].tree[row];
  end

endmodule
