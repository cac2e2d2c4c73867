module map_pipe (
  input  logic         clk,
  input  logic [287:0] map_in,
  output logic [287:0] map_out
);

  logic [287:0] south_stage;
  logic [287:0] middle_stage;
  logic [287:0] north_stage;

  always_ff @(posedge clk) begin
    south_stage <= map_in;
    middle_stage <= south_stage;
    north_stage <= middle_stage;
  end

  assign map_out = north_stage;

endmodule
