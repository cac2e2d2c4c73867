module pe_weight_seed (
  input  logic [7:0]  x_exponent,
  input  logic [5:0]  x_fraction,
  output logic [7:0]  g_exponent,
  output logic [8:0]  g_fraction,
  output logic [8:0]  square_high
);

  // u(b, m), the largest u with (2u + 1023)^4 * 2^b * (129 + 2m) <= 2^51, beside bits 18:10 of (512 + u)^2
  // The upper bits of the square come from the table, since a squarer after it misses the cycle. Bits 9:0
  // are those of u^2 and are formed behind the seed register.
  function automatic logic [255:0][17:0] seed_table();
    longint unsigned low;
    longint unsigned high;
    longint unsigned middle;
    longint unsigned root;
    longint unsigned square;
    for (int residue = 0; residue < 4; residue++) begin
      for (int m = 0; m < 64; m++) begin
        low = 0;
        high = 511;
        while (low < high) begin
          middle = (low + high + 1) / 2;
          root = 2 * middle + 1023;
          if (root * root * root * root * (longint'(1) << residue) * longint'(129 + 2 * m) <= (longint'(1) << 51)) begin
            low = middle;
          end else begin
            high = middle - 1;
          end
        end
        square = (512 + low) * (512 + low);
        seed_table[64 * residue + m] = {9'(low), 9'(square >> 10)};
      end
    end
  endfunction

  localparam logic [255:0][17:0] SEED = seed_table();

  logic [8:0] biased;

  assign biased = {1'b0, x_exponent} + 9'd1;
  assign g_exponent = 8'd158 - {1'b0, biased[8:2]};
  assign {g_fraction, square_high} = SEED[{biased[1:0], x_fraction}];

endmodule
