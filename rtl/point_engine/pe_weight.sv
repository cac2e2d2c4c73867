module pe_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        residual_0_taken,
  input  logic        residual_1_taken,
  input  logic        threshold_taken,
  input  logic [30:0] residual,
  input  logic [30:0] threshold,
  input  logic        first,
  input  logic        full,
  input  logic        take,
  input  logic [31:0] head,
  output logic        shift,
  output logic [31:0] tail,
  output logic        weighted
);

  import scu_pkg::*;

  localparam logic [31:0] FP32_QUARTER = 32'h3E80_0000;
  localparam logic [31:0] FP32_INFINITY = 32'h7F80_0000;

  // template position
  // A landmark's first observation runs the template from position 0. Any other observation joins it at
  // position 11, where its own residual terms line up with the first's, so both share the row phase and the offer.
  localparam logic [6:0] JOIN = 7'd11;
  localparam logic [6:0] ROW_START = 7'd51;
  localparam logic [6:0] ROW_END = 7'd69;
  localparam logic [6:0] OFFER = 7'd77;

  logic       running;
  logic [6:0] position;
  logic [6:0] start_position;
  logic [6:0] following_position;
  logic       rows_waiting;

  assign weighted = running & (position == OFFER);
  assign rows_waiting = (position == ROW_START) & ~full;
  assign shift = full & (position >= ROW_START) & (position != OFFER);

  assign start_position = first ? 7'd0 : JOIN;
  assign following_position = (running & ~weighted & ~rows_waiting) ? position + 7'd1 : position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= 7'd0;
    end else begin
      running <= residual_1_taken | (running & ~take);
      position <= residual_1_taken ? start_position : following_position;
    end
  end

  // operand selects
  // The selects are decoded from the next position and registered, since each drives a whole word. Beat 1
  // chooses between the decodes last, because it arrives late from the port.
  // Where the two templates differ at a position, the first observation's operation is named first.
  typedef struct packed {
    logic a_r0_s;
    logic a_r1_g_c;
    logic a_k_rho;
    logic a_k2;
    logic a_result;
    logic a_head;
    logic a_negate;
    logic b_same;
    logic b_r1_g_c;
    logic b_g;
    logic b_h;
    logic b_hq;
    logic c_result;
    logic c_quarter;
    logic c_r1_g_c;
  } select_t;

  function automatic select_t operands(logic [6:0] at, logic first_observation);
    select_t s;
    s = '0;
    case (at)
      // k k
      7'd0: begin
        s.a_k_rho = first_observation;
        s.b_same = first_observation;
      end
      // r0 r0
      7'd5: begin
        s.a_r0_s = first_observation;
        s.b_same = first_observation;
      end
      // t = k2 h
      7'd9: begin
        s.a_k2 = first_observation;
        s.b_h = first_observation;
      end
      // y = |k| g
      7'd10: begin
        s.a_k_rho = first_observation;
        s.b_g = first_observation;
      end
      // r1 r1 + r0 r0, or r0 r0
      7'd11: begin
        s.a_r1_g_c = first_observation;
        s.a_r0_s = ~first_observation;
        s.b_same = 1'b1;
      end
      // addend r0 r0
      7'd13: begin
        s.c_result = first_observation;
      end
      // e = 1/4 - t hq, or r1 r1 + r0 r0
      7'd17: begin
        s.a_result = first_observation;
        s.a_negate = first_observation;
        s.b_hq = first_observation;
        s.a_r1_g_c = ~first_observation;
        s.b_same = ~first_observation;
      end
      // addend 1/4, or addend r0 r0
      7'd19: begin
        s.c_quarter = first_observation;
        s.c_result = ~first_observation;
      end
      // rho = y e + y
      7'd25: begin
        s.a_result = first_observation;
        s.b_r1_g_c = first_observation;
      end
      // t = s h
      7'd26: begin
        s.a_r0_s = 1'b1;
        s.b_h = 1'b1;
      end
      // addend y, or y = rho g
      7'd27: begin
        s.c_r1_g_c = first_observation;
        s.a_k_rho = ~first_observation;
        s.b_g = ~first_observation;
      end
      // y = rho g
      7'd33: begin
        s.a_result = first_observation;
        s.b_g = first_observation;
      end
      // e = 1/4 - t hq
      7'd34: begin
        s.a_result = 1'b1;
        s.a_negate = 1'b1;
        s.b_hq = 1'b1;
      end
      // addend 1/4
      7'd36: begin
        s.c_quarter = 1'b1;
      end
      // R(s, rho) = y e + y
      7'd42: begin
        s.a_result = 1'b1;
        s.b_r1_g_c = 1'b1;
      end
      // addend y
      7'd44: begin
        s.c_r1_g_c = 1'b1;
      end
      // rows
      // While the row phase waits for beat 2 the head word issues to no purpose, and the ring takes none of
      // those results.
      default: begin
        s.a_head = (at >= ROW_START) & (at < ROW_END);
        s.b_r1_g_c = (at >= ROW_START) & (at < ROW_END);
      end
    endcase
    return s;
  endfunction

  select_t select;

  always_ff @(posedge clk) begin
    select <= residual_1_taken ? operands(start_position, first) : operands(following_position, first);
  end

  // register writes, in the cycle each result leaves the lane
  logic write_k2;
  logic write_seed;
  logic write_s;
  logic write_g;
  logic write_c;
  logic write_rho;

  assign write_k2 = first & (position == 7'd8);
  assign write_seed = first ? (position == 7'd8) | (position == 7'd19) : position == 7'd25;
  assign write_s = first ? position == 7'd19 : position == 7'd25;
  assign write_g = first ? (position == 7'd18) | (position == 7'd41) : position == 7'd35;
  assign write_c = position == 7'd50;
  assign write_rho = first & (position == 7'd33);

  // registers
  // Lifetimes allow sharing: the r0 register takes s, the r1 register takes y and then c, and the
  // threshold register takes rho. All four hold magnitudes. r0, r1 and k are only squared or taken as |k|,
  // s, k2 and c are never negative, and rho, with y after it, can be negative only when k2 is +infinity,
  // where c is 1 by the first rule.
  logic [31:0] result;
  logic [30:0] r0_s;
  logic [30:0] r1_g_c;
  logic [30:0] k_rho;
  logic [30:0] k2;
  logic [7:0]  g_exponent;
  logic [8:0]  g_fraction;
  logic [8:0]  square_high;
  logic [7:0]  next_g_exponent;
  logic [8:0]  next_g_fraction;
  logic [8:0]  next_square_high;
  logic [30:0] factor;
  logic        r0_s_clk;
  logic        r1_g_c_clk;
  logic        k_rho_clk;
  logic        k2_clk;
  logic        seed_clk;

  clock_gate u_r0_s_gate (
    .clk(clk),
    .enable(residual_0_taken | write_s),
    .test_enable(scan_en),
    .gated_clk(r0_s_clk)
  );

  clock_gate u_r1_g_c_gate (
    .clk(clk),
    .enable(residual_1_taken | write_g | write_c),
    .test_enable(scan_en),
    .gated_clk(r1_g_c_clk)
  );

  clock_gate u_k_rho_gate (
    .clk(clk),
    .enable(threshold_taken | write_rho),
    .test_enable(scan_en),
    .gated_clk(k_rho_clk)
  );

  clock_gate u_k2_gate (
    .clk(clk),
    .enable(write_k2),
    .test_enable(scan_en),
    .gated_clk(k2_clk)
  );

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(write_seed),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge r0_s_clk) begin
    r0_s <= write_s ? result[30:0] : residual;
  end

  always_ff @(posedge r1_g_c_clk) begin
    r1_g_c <= (write_g | write_c) ? factor : residual;
  end

  always_ff @(posedge k_rho_clk) begin
    k_rho <= write_rho ? result[30:0] : threshold;
  end

  always_ff @(posedge k2_clk) begin
    k2 <= result[30:0];
  end

  always_ff @(posedge seed_clk) begin
    g_exponent <= next_g_exponent;
    g_fraction <= next_g_fraction;
    square_high <= next_square_high;
  end

  // seed of the inverse fourth root, from k2 or s as the lane delivers it
  pe_weight_seed u_seed (
    .x_exponent(result[30:23]),
    .x_fraction(result[22:17]),
    .g_exponent(next_g_exponent),
    .g_fraction(next_g_fraction),
    .square_high(next_square_high)
  );

  // g, h = g^2 and hq = h / 4, all exact
  // (1 + u / 512)^2 reaches 2 from u = 213 on, which raises the exponent of h by one.
  logic [9:0]  square_low;
  logic [18:0] square;
  logic        carry;
  logic [18:0] h_fraction;
  logic [7:0]  h_exponent;
  logic [31:0] seed_operand;

  assign square_low = 10'(g_fraction * g_fraction);
  assign square = {square_high, square_low};
  assign carry = g_fraction >= 9'd213;
  assign h_fraction = carry ? square : {square[17:0], 1'b0};
  assign h_exponent = {g_exponent[6:0], 1'b0} - 8'd127 + {7'd0, carry};
  assign seed_operand[31] = 1'b0;
  assign seed_operand[30:23] = select.b_g ? g_exponent : h_exponent - {6'd0, select.b_hq, 1'b0};
  assign seed_operand[22:0] = select.b_g ? {g_fraction, 14'd0} : {h_fraction, 4'd0};

  // c by the rules
  // s and k2 are never negative, so they compare as bit patterns, and so does R(s, rho) against 1. Both
  // are held from well before c is formed, so their comparison is registered to give it a cycle of its own.
  logic within_threshold;

  always_ff @(posedge clk) begin
    within_threshold <= r0_s <= k2;
  end

  logic s_nan;
  logic k2_nan;
  logic k2_infinite;
  logic undefined;
  logic vanishing;
  logic above_one;
  logic force_one;
  logic force_nan;
  logic force_zero;
  logic keep_result;

  assign s_nan = (r0_s[30:23] == 8'hFF) & (r0_s[22:0] != 23'd0);
  assign k2_nan = (k2[30:23] == 8'hFF) & (k2[22:0] != 23'd0);
  assign k2_infinite = k2 == FP32_INFINITY[30:0];
  assign undefined = s_nan | k2_nan;
  assign vanishing = (k2 == 31'd0) | (r0_s == FP32_INFINITY[30:0]);
  assign above_one = result > FP32_ONE;
  assign force_one = k2_infinite | (~undefined & (within_threshold | (~vanishing & above_one)));
  assign force_nan = ~k2_infinite & undefined;
  assign force_zero = ~k2_infinite & ~undefined & ~within_threshold & vanishing;
  assign keep_result = ~write_c | ~(force_one | force_nan | force_zero);
  assign factor = ({31{keep_result}} & result[30:0]) | ({31{write_c & force_one}} & FP32_ONE[30:0]) | ({31{write_c & force_nan}} & FP32_QNAN[30:0]);

  // operands
  logic [31:0] a_value;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  assign a_value = ({32{select.a_r0_s}} & {1'b0, r0_s}) | ({32{select.a_r1_g_c}} & {1'b0, r1_g_c}) | ({32{select.a_k_rho}} & {1'b0, k_rho}) | ({32{select.a_k2}} & {1'b0, k2}) | ({32{select.a_result}} & result) | ({32{select.a_head}} & head);
  assign operand_a = {a_value[31] ^ select.a_negate, a_value[30:0]};
  assign operand_b = ({32{select.b_same}} & a_value) | ({32{select.b_r1_g_c}} & {1'b0, r1_g_c}) | ({32{select.b_g | select.b_h | select.b_hq}} & seed_operand);
  assign operand_c = ({32{select.c_result}} & result) | ({32{select.c_quarter}} & FP32_QUARTER) | ({32{select.c_r1_g_c}} & {1'b0, r1_g_c});

  fp32_fma u_fma (
    .clk(clk),
    .a(operand_a),
    .b(operand_b),
    .c(operand_c),
    .result(result)
  );

  assign tail = result;

endmodule
