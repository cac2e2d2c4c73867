module pe_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  select,
  input  logic        steal_window,
  input  logic [31:0] accumulate_a,
  input  logic [31:0] accumulate_b,
  input  logic [31:0] accumulate_c,
  input  logic [1:0]  accumulate_mode,
  input  logic [10:0] accumulate_tag,
  input  logic [31:0] product_a,
  input  logic [31:0] product_b,
  input  logic [1:0]  product_mode,
  input  logic [10:0] product_tag,
  input  logic [31:0] camera_a,
  input  logic [31:0] camera_b,
  input  logic [1:0]  camera_mode,
  input  logic [10:0] camera_tag,
  input  logic [31:0] inverse_a,
  input  logic [31:0] inverse_b,
  input  logic [31:0] inverse_c,
  input  logic [10:0] inverse_tag,
  output logic [31:0] result,
  output logic [10:0] writeback_tag
);

  // operand select
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] addend_value;
  logic [1:0]  mode;
  logic [10:0] tag;

  assign operand_a = ({32{select[0]}} & accumulate_a) | ({32{select[1]}} & product_a) | ({32{select[2]}} & camera_a) | ({32{select[3]}} & inverse_a);
  assign operand_b = ({32{select[0]}} & accumulate_b) | ({32{select[1]}} & product_b) | ({32{select[2]}} & camera_b) | ({32{select[3]}} & inverse_b);
  assign addend_value = ({32{select[0]}} & accumulate_c) | ({32{select[3]}} & inverse_c);
  assign mode = ({2{select[0]}} & accumulate_mode) | ({2{select[1]}} & product_mode) | ({2{select[2]}} & camera_mode);
  assign tag = ({11{select[0]}} & accumulate_tag) | ({11{select[1]}} & product_tag) | ({11{select[2]}} & camera_tag) | ({11{select[3]}} & inverse_tag);

  // A producer six ops back in the block sits in the result register when the addend is sampled,
  // or one cycle further back when a stolen slot lies in between.
  logic forward_six;
  logic forward_seven;

  assign forward_six = (mode == 2'd1) & ~steal_window;
  assign forward_seven = ((mode == 2'd1) & steal_window) | (mode == 2'd2);

  // addend pipeline
  logic [31:0] addend_value_1;
  logic [31:0] addend_value_2;
  logic [1:0]  forward_1;
  logic [1:0]  forward_2;
  logic [31:0] result_delayed;
  logic [31:0] addend;

  always_ff @(posedge clk) begin
    addend_value_1 <= addend_value;
    addend_value_2 <= addend_value_1;
    forward_1 <= {forward_seven, forward_six};
    forward_2 <= forward_1;
    result_delayed <= result;
  end

  always_comb begin
    if (forward_2[0]) begin
      addend = result;
    end else if (forward_2[1]) begin
      addend = result_delayed;
    end else begin
      addend = addend_value_2;
    end
  end

  fp32_fma u_fma (
    .clk(clk),
    .a(operand_a),
    .b(operand_b),
    .c(addend),
    .result(result)
  );

  // destination tags
  logic [10:0] tag_pipe [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 8; stage++) begin
        tag_pipe[stage] <= '0;
      end
    end else begin
      tag_pipe[0] <= tag;
      for (int stage = 1; stage < 8; stage++) begin
        tag_pipe[stage] <= tag_pipe[stage - 1];
      end
    end
  end

  assign writeback_tag = tag_pipe[7];

endmodule
