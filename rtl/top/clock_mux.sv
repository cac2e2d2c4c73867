module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic muxed_clk
);

  // a plain mux is enough because test_mode never changes while the clocks run
  assign muxed_clk = test_mode ? test_clk : functional_clk;

endmodule
