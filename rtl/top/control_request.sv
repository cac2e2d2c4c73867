module control_request (
  input  logic clk,
  input  logic rst_n,
  input  logic write_one,
  input  logic taken,
  input  logic ack,
  output logic request,
  output logic pending
);

  logic waiting;
  logic seen_taken;
  logic ended;

  // a request that the core took and then lost to a core reset shows as taken falling with no ack
  assign ended = request & (ack | (seen_taken & ~taken));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      seen_taken <= 1'b0;
    end else begin
      request <= request ? ~ended : (waiting | write_one) & ~ack;
      waiting <= waiting ? ack : write_one & (request ? ended : ack);
      seen_taken <= request & ~ended & (seen_taken | taken);
    end
  end

  assign pending = request | waiting;

endmodule
