module fp32_carry_save (
  input  logic [47:0] x,
  input  logic [47:0] y,
  input  logic [47:0] z,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  logic [47:0] majority;

  assign sum = x ^ y ^ z;
  assign majority = (x & y) | (x & z) | (y & z);
  assign carry = {majority[46:0], 1'b0};

endmodule
