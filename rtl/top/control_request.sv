module control_request (
  input  logic clk,
  input  logic rst_n,
  input  logic write_one,
  input  logic ack,
  output logic request,
  output logic pending
);

  logic waiting;
  logic ended;

  // a request stays up through a core reset, so the core takes it again and runs it from its start
  assign ended = request & ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end else begin
      request <= request ? ~ended : (waiting | write_one) & ~ack;
      waiting <= waiting ? ack : write_one & (request ? ended : ack);
    end
  end

  assign pending = request | waiting;

endmodule
