module pe_context (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [10:0] writeback_tag_0,
  input  logic [31:0] writeback_result_0,
  input  logic [10:0] writeback_tag_1,
  input  logic [31:0] writeback_result_1,
  input  logic [2:0]  damping_write,
  input  logic [31:0] damping,
  input  logic [2:0]  point_read_context,
  input  logic [5:0]  point_read_element,
  output logic [31:0] point_read_data,
  input  logic [2:0]  product_read_context,
  input  logic [5:0]  product_read_element,
  output logic [31:0] product_read_data,
  input  logic [2:0]  inverse_context,
  input  logic [13:0] inverse_a_select,
  input  logic        inverse_a_negate,
  input  logic [13:0] inverse_b_select,
  input  logic        inverse_b_one,
  input  logic [14:0] inverse_c_select,
  input  logic        inverse_c_negate,
  input  logic        inverse_c_one,
  output logic [31:0] inverse_a,
  output logic [31:0] inverse_b,
  output logic [31:0] inverse_c
);

  import scu_pkg::*;

  localparam logic [2:0] KIND_POINT = 3'd1;
  localparam logic [2:0] KIND_INVERSE = 3'd5;
  localparam int CONTEXTS = scu_pkg::LANDMARK_CONTEXTS;
  localparam int WORDS = 15;
  localparam int WORD_DETERMINANT = 12;
  localparam int WORD_RECIPROCAL = 13;
  localparam int WORD_DAMPING = 14;

  // seed fraction table
  function automatic logic [63:0][7:0] seed_table();
    for (int m = 0; m < 64; m++) begin
      seed_table[m] = 8'((512 * (127 - 2 * m) + 129 + 2 * m) / (258 + 4 * m));
    end
  endfunction

  localparam logic [63:0][7:0] SEED = seed_table();

  // lane writes
  // At most one lane writes a given context in a cycle, so each context has one write bus.
  logic [1:0] writes_point;
  logic [1:0] writes_inverse;
  logic [1:0] writes_determinant;

  assign writes_point[0] = writeback_tag_0[10:8] == KIND_POINT;
  assign writes_point[1] = writeback_tag_1[10:8] == KIND_POINT;
  assign writes_inverse[0] = writeback_tag_0[10:8] == KIND_INVERSE;
  assign writes_inverse[1] = writeback_tag_1[10:8] == KIND_INVERSE;
  assign writes_determinant[0] = writes_inverse[0] & (writeback_tag_0[5:1] == 5'(WORD_DETERMINANT)) & writeback_tag_0[0];
  assign writes_determinant[1] = writes_inverse[1] & (writeback_tag_1[5:1] == 5'(WORD_DETERMINANT)) & writeback_tag_1[0];

  // The reciprocal seed is written from d in the cycle after the final determinant, well before
  // the first Newton-Raphson step reads r.
  logic [CONTEXTS-1:0] seed_pending;
  logic [31:0]         seed_source;
  logic [31:0]         seed;
  logic [31:0]         words [CONTEXTS][WORDS];

  always_comb begin
    seed_source = words[0][WORD_DETERMINANT];
    for (int context_index = 1; context_index < CONTEXTS; context_index++) begin
      if (seed_pending[context_index]) begin
        seed_source = words[context_index][WORD_DETERMINANT];
      end
    end
  end

  assign seed = {seed_source[31], 8'd253 - seed_source[30:23], SEED[seed_source[22:17]], 15'd0};

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    logic [1:0]       hit;
    logic [31:0]      write_data;
    logic [WORDS-1:0] write_enable;
    logic [WORDS-1:0] word_clk;

    assign hit[0] = (writes_point[0] | writes_inverse[0]) & (writeback_tag_0[7:6] == 2'(context_index));
    assign hit[1] = (writes_point[1] | writes_inverse[1]) & (writeback_tag_1[7:6] == 2'(context_index));
    assign write_data = hit[1] ? writeback_result_1 : writeback_result_0;

    logic pending;

    always_ff @(posedge clk) begin
      pending <= (writes_determinant[0] & hit[0]) | (writes_determinant[1] & hit[1]);
    end

    assign seed_pending[context_index] = pending;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
      if (word == WORD_DAMPING) begin : g_damping
        assign write_enable[word] = damping_write[context_index];
      end else if (word == WORD_RECIPROCAL) begin : g_reciprocal
        assign write_enable[word] = seed_pending[context_index] | (hit[0] & (writeback_tag_0[5:1] == 5'(word))) | (hit[1] & (writeback_tag_1[5:1] == 5'(word)));
      end else begin : g_result
        assign write_enable[word] = (hit[0] & (writeback_tag_0[5:1] == 5'(word))) | (hit[1] & (writeback_tag_1[5:1] == 5'(word)));
      end

      clock_gate u_gate (
        .clk(clk),
        .enable(write_enable[word]),
        .test_enable(scan_en),
        .gated_clk(word_clk[word])
      );

      logic [31:0] value;

      if (word == WORD_DAMPING) begin : g_damping_word
        always_ff @(posedge word_clk[word]) begin
          value <= damping;
        end
      end else if (word == WORD_RECIPROCAL) begin : g_reciprocal_word
        always_ff @(posedge word_clk[word]) begin
          value <= seed_pending[context_index] ? seed : write_data;
        end
      end else begin : g_result_word
        always_ff @(posedge word_clk[word]) begin
          value <= write_data;
        end
      end

      assign words[context_index][word] = value;
    end
  end

  // V and P reads
  always_comb begin
    point_read_data = 32'd0;
    product_read_data = 32'd0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      for (int word = 0; word < 6; word++) begin
        point_read_data = point_read_data | ({32{point_read_context[context_index] & point_read_element[word]}} & words[context_index][word]);
        product_read_data = product_read_data | ({32{product_read_context[context_index] & product_read_element[word]}} & words[context_index][6+word]);
      end
    end
  end

  // inverse reads
  logic [31:0] inverse_words [WORDS];

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      inverse_words[word] = 32'd0;
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        inverse_words[word] = inverse_words[word] | ({32{inverse_context[context_index]}} & words[context_index][word]);
      end
    end
    inverse_a = 32'd0;
    inverse_b = inverse_b_one ? FP32_ONE : 32'd0;
    inverse_c = inverse_c_one ? FP32_ONE : 32'd0;
    for (int word = 0; word < 14; word++) begin
      inverse_a = inverse_a | ({32{inverse_a_select[word]}} & inverse_words[word]);
      inverse_b = inverse_b | ({32{inverse_b_select[word]}} & inverse_words[word]);
    end
    for (int word = 0; word < WORDS; word++) begin
      inverse_c = inverse_c | ({32{inverse_c_select[word]}} & inverse_words[word]);
    end
    inverse_a[31] = inverse_a[31] ^ inverse_a_negate;
    inverse_c[31] = inverse_c[31] ^ inverse_c_negate;
  end

endmodule
