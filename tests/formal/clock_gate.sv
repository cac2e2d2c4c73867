// the gated registers load at every edge here, from free inputs, so they can hold any value that the real
// enables would leave in them. only the counter's control is proved, and none of it is gated.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
