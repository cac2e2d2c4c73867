module fp32_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  import scu_pkg::*;

  // multiplicands
  logic [31:0] a_q;
  logic [31:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_zero = a_q[30:23] == 8'd0;
  assign b_zero = b_q[30:23] == 8'd0;
  assign a_top = a_q[30:23] == 8'hFF;
  assign b_top = b_q[30:23] == 8'hFF;
  assign a_nan = a_top & (a_q[22:0] != 23'd0);
  assign b_nan = b_top & (b_q[22:0] != 23'd0);
  assign a_inf = a_top & (a_q[22:0] == 23'd0);
  assign b_inf = b_top & (b_q[22:0] == 23'd0);
  assign a_mantissa = a_zero ? 24'd0 : {1'b1, a_q[22:0]};
  assign b_mantissa = b_zero ? 24'd0 : {1'b1, b_q[22:0]};

  logic [47:0] product_rows [4];

  fp32_partial_products u_partial_products (
    .multiplicand(a_mantissa),
    .multiplier(b_mantissa),
    .rows(product_rows)
  );

  // exponent of window bit 73 when the product sets it, biased
  logic signed [9:0] product_top;

  assign product_top = $signed({2'b00, a_q[30:23]}) + $signed({2'b00, b_q[30:23]}) - 10'sd100;

  // stage 1
  logic [47:0]       rows_1 [4];
  logic signed [9:0] product_top_1;
  logic              product_zero_1;
  logic              product_nan_1;
  logic              product_inf_1;
  logic              product_sign_1;

  always_ff @(posedge clk) begin
    rows_1 <= product_rows;
    product_top_1 <= product_top;
    product_zero_1 <= a_zero | b_zero;
    product_nan_1 <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
    product_inf_1 <= a_inf | b_inf;
    product_sign_1 <= a_q[31] ^ b_q[31];
  end

  // product carry-propagate
  logic [47:0] merge_sum;
  logic [47:0] merge_carry;
  logic [47:0] final_sum;
  logic [47:0] final_carry;
  logic [47:0] product;

  fp32_carry_save u_merge (
    .x(rows_1[0]),
    .y(rows_1[1]),
    .z(rows_1[2]),
    .sum(merge_sum),
    .carry(merge_carry)
  );

  fp32_carry_save u_final (
    .x(merge_sum),
    .y(merge_carry),
    .z(rows_1[3]),
    .sum(final_sum),
    .carry(final_carry)
  );

  assign product = final_sum + final_carry;

  // stage 2, addend sampled here
  logic [47:0]       product_2;
  logic signed [9:0] product_top_2;
  logic              product_zero_2;
  logic              product_nan_2;
  logic              product_inf_2;
  logic              product_sign_2;
  logic [31:0]       c_q;

  always_ff @(posedge clk) begin
    product_2 <= product;
    product_top_2 <= product_top_1;
    product_zero_2 <= product_zero_1;
    product_nan_2 <= product_nan_1;
    product_inf_2 <= product_inf_1;
    product_sign_2 <= product_sign_1;
    c_q <= c;
  end

  // addend alignment
  logic              c_zero;
  logic              c_top;
  logic              c_nan;
  logic              c_inf;
  logic [23:0]       c_mantissa;
  logic signed [10:0] distance;
  logic              addend_on_top;
  logic [6:0]        shift;
  logic [97:0]       addend_shifted;
  logic signed [9:0] window_top;

  assign c_zero = c_q[30:23] == 8'd0;
  assign c_top = c_q[30:23] == 8'hFF;
  assign c_nan = c_top & (c_q[22:0] != 23'd0);
  assign c_inf = c_top & (c_q[22:0] == 23'd0);
  assign c_mantissa = c_zero ? 24'd0 : {1'b1, c_q[22:0]};

  assign distance = $signed({product_top_2[9], product_top_2}) - $signed({3'b000, c_q[30:23]});

  // a zero product leaves the addend at the top of the window, which keeps it exact.
  assign addend_on_top = ~c_zero & (product_zero_2 | distance[10]);
  assign window_top = addend_on_top ? $signed({2'b00, c_q[30:23]}) : product_top_2;

  always_comb begin
    if (addend_on_top) begin
      shift = 7'd0;
    end else if (distance > 11'sd74) begin
      shift = 7'd74;
    end else begin
      shift = distance[6:0];
    end
  end

  assign addend_shifted = {c_mantissa, 74'b0} >> shift;

  // stage 3
  logic [47:0]       product_3;
  logic [73:0]       addend_3;
  logic              addend_sticky_3;
  logic              subtract_3;
  logic              product_sign_3;
  logic              addend_sign_3;
  logic signed [9:0] window_top_3;
  logic              nan_3;
  logic              inf_3;
  logic              inf_sign_3;

  always_ff @(posedge clk) begin
    product_3 <= product_2;
    addend_3 <= addend_shifted[97:24];
    addend_sticky_3 <= addend_shifted[23:0] != 24'd0;
    subtract_3 <= product_sign_2 ^ c_q[31];
    product_sign_3 <= product_sign_2;
    addend_sign_3 <= c_q[31];
    window_top_3 <= window_top;
    nan_3 <= product_nan_2 | c_nan | (product_inf_2 & c_inf & (product_sign_2 ^ c_q[31]));
    inf_3 <= product_inf_2 | c_inf;
    inf_sign_3 <= product_inf_2 ? product_sign_2 : c_q[31];
  end

  // addition, both orders of a subtraction
  logic [75:0] product_term;
  logic [75:0] addend_term;
  logic [75:0] forward;
  logic [74:0] backward;
  logic        negative;
  logic [74:0] magnitude;
  logic        sign;

  assign product_term = {27'b0, product_3, 1'b0};
  assign addend_term = {1'b0, addend_3, addend_sticky_3};
  assign forward = product_term + (subtract_3 ? ~addend_term : addend_term) + {75'b0, subtract_3};
  assign backward = addend_term[74:0] + ~product_term[74:0] + 75'd1;
  assign negative = subtract_3 & forward[75];
  assign magnitude = negative ? backward : forward[74:0];
  assign sign = negative ? addend_sign_3 : product_sign_3;

  // stage 4
  logic [74:0]       magnitude_4;
  logic              sign_4;
  logic signed [9:0] window_top_4;
  logic              nan_4;
  logic              inf_4;
  logic              inf_sign_4;

  always_ff @(posedge clk) begin
    magnitude_4 <= magnitude;
    sign_4 <= sign;
    window_top_4 <= window_top_3;
    nan_4 <= nan_3;
    inf_4 <= inf_3;
    inf_sign_4 <= inf_sign_3;
  end

  // leading-zero count
  logic [6:0] leading_zeros;

  fp32_leading_zeros u_leading_zeros (
    .value(magnitude_4),
    .count(leading_zeros)
  );

  // stage 5
  logic [74:0]       magnitude_5;
  logic [6:0]        leading_zeros_5;
  logic signed [9:0] exponent_5;
  logic              zero_5;
  logic              sign_5;
  logic              nan_5;
  logic              inf_5;
  logic              inf_sign_5;

  always_ff @(posedge clk) begin
    magnitude_5 <= magnitude_4;
    leading_zeros_5 <= leading_zeros;
    exponent_5 <= window_top_4 - $signed({3'b000, leading_zeros});
    zero_5 <= magnitude_4 == 75'd0;
    sign_5 <= sign_4;
    nan_5 <= nan_4;
    inf_5 <= inf_4;
    inf_sign_5 <= inf_sign_4;
  end

  // normalization
  logic [74:0] normalized;

  assign normalized = magnitude_5 << leading_zeros_5;

  // stage 6
  logic [23:0]       mantissa_6;
  logic              round_6;
  logic              sticky_6;
  logic signed [9:0] exponent_6;
  logic              zero_6;
  logic              sign_6;
  logic              nan_6;
  logic              inf_6;
  logic              inf_sign_6;

  always_ff @(posedge clk) begin
    mantissa_6 <= normalized[74:51];
    round_6 <= normalized[50];
    sticky_6 <= normalized[49:0] != 50'd0;
    exponent_6 <= exponent_5;
    zero_6 <= zero_5;
    sign_6 <= sign_5;
    nan_6 <= nan_5;
    inf_6 <= inf_5;
    inf_sign_6 <= inf_sign_5;
  end

  // rounding, to nearest even
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] exponent;
  logic [31:0]       packed_result;

  assign round_up = round_6 & (sticky_6 | mantissa_6[0]);
  assign rounded = {1'b0, mantissa_6} + {24'd0, round_up};
  assign exponent = exponent_6 + $signed({9'd0, rounded[24]});

  always_comb begin
    if (nan_6) begin
      packed_result = FP32_QNAN;
    end else if (inf_6) begin
      packed_result = {inf_sign_6, 8'hFF, 23'd0};
    end else if (zero_6 | (exponent < 10'sd1)) begin
      packed_result = 32'd0;
    end else if (exponent > 10'sd254) begin
      packed_result = {sign_6, 8'hFF, 23'd0};
    end else begin
      packed_result = {sign_6, exponent[7:0], rounded[22:0]};
    end
  end

  // stage 7
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
