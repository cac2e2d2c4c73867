module pe_inverse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  start,
  input  logic [1:0]  oldest,
  output logic        ready,
  input  logic        take,
  output logic [2:0]  read_context,
  output logic [13:0] a_select,
  output logic        a_negate,
  output logic [13:0] b_select,
  output logic        b_one,
  output logic [14:0] c_select,
  output logic        c_negate,
  output logic        c_one,
  output logic [10:0] tag,
  input  logic [10:0] writeback_tag_0,
  input  logic [31:0] writeback_result_0,
  input  logic [10:0] writeback_tag_1,
  input  logic [31:0] writeback_result_1,
  output logic [2:0]  check_pass,
  output logic [2:0]  check_fail,
  output logic [2:0]  done
);

  localparam logic [2:0] KIND_INVERSE = 3'd5;
  localparam logic [4:0] LAST_OP = 5'd27;
  localparam int CONTEXTS = scu_pkg::LANDMARK_CONTEXTS;

  function automatic logic [1:0] following(logic [1:0] index);
    return index == 2'(CONTEXTS - 1) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic bit_at(logic [CONTEXTS-1:0] flags, logic [1:0] index);
    logic [CONTEXTS-1:0] shifted;
    shifted = flags >> index;
    return shifted[0];
  endfunction



  // Context words 0 to 5 hold V (v00, v01, v02, v11, v12, v22) and later e in word 0, words 6 to 11
  // the adjugate (t first, P last), word 12 d, word 13 r and word 14 lambda. The wait of each step
  // keeps every operand at least nine cycles behind its producer.
  typedef struct packed {
    logic [3:0] a_word;
    logic       a_negate;
    logic [3:0] b_word;
    logic       b_one;
    logic [3:0] c_word;
    logic       c_zero;
    logic       c_one;
    logic       c_negate;
    logic [3:0] destination;
    logic       last;
    logic [3:0] wait_next;
  } step_t;

  function automatic step_t schedule(logic [4:0] pc);
    step_t s;
    case (pc)
      // damping
      5'd0: s = '{a_word: 4'd5, b_one: 1'b1, c_word: 4'd14, destination: 4'd5, wait_next: 4'd1, default: '0};
      5'd1: s = '{a_word: 4'd3, b_one: 1'b1, c_word: 4'd14, destination: 4'd3, wait_next: 4'd1, default: '0};
      5'd2: s = '{a_word: 4'd0, b_one: 1'b1, c_word: 4'd14, destination: 4'd0, wait_next: 4'd1, default: '0};
      // adjugate inner products
      5'd3: s = '{a_word: 4'd4, b_word: 4'd4, c_zero: 1'b1, destination: 4'd6, wait_next: 4'd1, default: '0};
      5'd4: s = '{a_word: 4'd2, b_word: 4'd2, c_zero: 1'b1, destination: 4'd9, wait_next: 4'd1, default: '0};
      5'd5: s = '{a_word: 4'd1, b_word: 4'd1, c_zero: 1'b1, destination: 4'd11, wait_next: 4'd4, default: '0};
      5'd6: s = '{a_word: 4'd1, b_word: 4'd5, c_zero: 1'b1, destination: 4'd7, wait_next: 4'd1, default: '0};
      5'd7: s = '{a_word: 4'd2, b_word: 4'd3, c_zero: 1'b1, destination: 4'd8, wait_next: 4'd1, default: '0};
      5'd8: s = '{a_word: 4'd0, b_word: 4'd4, c_zero: 1'b1, destination: 4'd10, wait_next: 4'd1, default: '0};
      // adjugate
      5'd9: s = '{a_word: 4'd3, b_word: 4'd5, c_word: 4'd6, c_negate: 1'b1, destination: 4'd6, wait_next: 4'd1, default: '0};
      5'd10: s = '{a_word: 4'd0, b_word: 4'd5, c_word: 4'd9, c_negate: 1'b1, destination: 4'd9, wait_next: 4'd1, default: '0};
      5'd11: s = '{a_word: 4'd0, b_word: 4'd3, c_word: 4'd11, c_negate: 1'b1, destination: 4'd11, wait_next: 4'd4, default: '0};
      5'd12: s = '{a_word: 4'd2, b_word: 4'd4, c_word: 4'd7, c_negate: 1'b1, destination: 4'd7, wait_next: 4'd1, default: '0};
      5'd13: s = '{a_word: 4'd1, b_word: 4'd4, c_word: 4'd8, c_negate: 1'b1, destination: 4'd8, wait_next: 4'd1, default: '0};
      5'd14: s = '{a_word: 4'd1, b_word: 4'd2, c_word: 4'd10, c_negate: 1'b1, destination: 4'd10, wait_next: 4'd1, default: '0};
      // determinant
      5'd15: s = '{a_word: 4'd0, b_word: 4'd6, c_zero: 1'b1, destination: 4'd12, wait_next: 4'd9, default: '0};
      5'd16: s = '{a_word: 4'd1, b_word: 4'd7, c_word: 4'd12, destination: 4'd12, wait_next: 4'd9, default: '0};
      5'd17: s = '{a_word: 4'd2, b_word: 4'd8, c_word: 4'd12, destination: 4'd12, last: 1'b1, wait_next: 4'd10, default: '0};
      // Newton-Raphson
      5'd18: s = '{a_word: 4'd12, a_negate: 1'b1, b_word: 4'd13, c_one: 1'b1, destination: 4'd0, wait_next: 4'd9, default: '0};
      5'd19: s = '{a_word: 4'd13, b_word: 4'd0, c_word: 4'd13, destination: 4'd13, wait_next: 4'd9, default: '0};
      5'd20: s = '{a_word: 4'd12, a_negate: 1'b1, b_word: 4'd13, c_one: 1'b1, destination: 4'd0, wait_next: 4'd9, default: '0};
      5'd21: s = '{a_word: 4'd13, b_word: 4'd0, c_word: 4'd13, destination: 4'd13, wait_next: 4'd9, default: '0};
      // scale
      5'd22: s = '{a_word: 4'd6, b_word: 4'd13, c_zero: 1'b1, destination: 4'd6, wait_next: 4'd1, default: '0};
      5'd23: s = '{a_word: 4'd7, b_word: 4'd13, c_zero: 1'b1, destination: 4'd7, wait_next: 4'd1, default: '0};
      5'd24: s = '{a_word: 4'd8, b_word: 4'd13, c_zero: 1'b1, destination: 4'd8, wait_next: 4'd1, default: '0};
      5'd25: s = '{a_word: 4'd9, b_word: 4'd13, c_zero: 1'b1, destination: 4'd9, wait_next: 4'd1, default: '0};
      5'd26: s = '{a_word: 4'd10, b_word: 4'd13, c_zero: 1'b1, destination: 4'd10, wait_next: 4'd1, default: '0};
      default: s = '{a_word: 4'd11, b_word: 4'd13, c_zero: 1'b1, destination: 4'd11, last: 1'b1, default: '0};
    endcase
    return s;
  endfunction

  // determinant check
  logic [1:0]          final_hit;
  logic [1:0]          finish_hit;
  logic [31:0]         determinant;
  logic [1:0]          determinant_context;
  logic [1:0]          finish_context;
  logic [7:0]          exponent;
  logic                singular;
  logic [CONTEXTS-1:0] fail_now;

  assign final_hit[0] = (writeback_tag_0[10:8] == KIND_INVERSE) & (writeback_tag_0[5:1] == 5'd12) & writeback_tag_0[0];
  assign final_hit[1] = (writeback_tag_1[10:8] == KIND_INVERSE) & (writeback_tag_1[5:1] == 5'd12) & writeback_tag_1[0];
  assign finish_hit[0] = (writeback_tag_0[10:8] == KIND_INVERSE) & (writeback_tag_0[5:1] == 5'd11) & writeback_tag_0[0];
  assign finish_hit[1] = (writeback_tag_1[10:8] == KIND_INVERSE) & (writeback_tag_1[5:1] == 5'd11) & writeback_tag_1[0];
  assign determinant = final_hit[1] ? writeback_result_1 : writeback_result_0;
  assign determinant_context = final_hit[1] ? writeback_tag_1[7:6] : writeback_tag_0[7:6];
  assign finish_context = finish_hit[1] ? writeback_tag_1[7:6] : writeback_tag_0[7:6];
  assign exponent = determinant[30:23];
  assign singular = (exponent == 8'd0) | (exponent >= 8'd253);
  assign fail_now = (final_hit != 2'b00) & singular ? 3'(1) << determinant_context : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pass <= 3'd0;
      check_fail <= 3'd0;
      done <= 3'd0;
    end else begin
      check_pass <= (final_hit != 2'b00) & ~singular ? 3'(1) << determinant_context : 3'd0;
      check_fail <= fail_now;
      done <= (finish_hit != 2'b00) ? 3'(1) << finish_context : 3'd0;
    end
  end

  // One sequence for each context. Readiness and the oldest ready context are registered, worked
  // out from the state being loaded, so that the issue decision starts from flops.
  logic                running [CONTEXTS];
  logic [4:0]          pc [CONTEXTS];
  logic [3:0]          timer [CONTEXTS];
  step_t               step [CONTEXTS];
  logic                running_next [CONTEXTS];
  logic [3:0]          timer_next [CONTEXTS];
  logic [1:0]          chosen;
  logic [1:0]          chosen_next;
  logic                ready_next;

  // Next-cycle eligibility is worked out both ways, and the issue decision picks one at the end.
  logic [CONTEXTS-1:0] eligible_kept;
  logic [CONTEXTS-1:0] eligible_taken;
  logic [1:0]          chosen_kept;
  logic [1:0]          chosen_taken;
  logic                ready_kept;
  logic                ready_taken;

  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      running_next[context_index] = running[context_index];
      timer_next[context_index] = timer[context_index] - 4'(timer[context_index] != 4'd0);
      if (start[context_index]) begin
        running_next[context_index] = 1'b1;
        timer_next[context_index] = 4'd0;
      end else if (take && chosen == 2'(context_index)) begin
        running_next[context_index] = pc[context_index] != LAST_OP;
        timer_next[context_index] = step[context_index].wait_next;
      end else if (fail_now[context_index]) begin
        running_next[context_index] = 1'b0;
      end
      eligible_kept[context_index] = (start[context_index] | (running[context_index] & ~fail_now[context_index])) & (start[context_index] | (timer[context_index] <= 4'd2));
      eligible_taken[context_index] = eligible_kept[context_index];
      if (!start[context_index] && chosen == 2'(context_index)) begin
        eligible_taken[context_index] = (pc[context_index] != LAST_OP) & (step[context_index].wait_next <= 4'd1);
      end
    end
  end

  // oldest eligible context
  always_comb begin
    logic [1:0] index;
    chosen_kept = oldest;
    chosen_taken = oldest;
    ready_kept = 1'b0;
    ready_taken = 1'b0;
    index = oldest;
    for (int position = 0; position < CONTEXTS; position++) begin
      if (bit_at(eligible_kept, index) && !ready_kept) begin
        chosen_kept = index;
        ready_kept = 1'b1;
      end
      if (bit_at(eligible_taken, index) && !ready_taken) begin
        chosen_taken = index;
        ready_taken = 1'b1;
      end
      index = following(index);
    end
  end

  assign chosen_next = take ? chosen_taken : chosen_kept;
  assign ready_next = take ? ready_taken : ready_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      chosen <= 2'd0;
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        running[context_index] <= 1'b0;
        pc[context_index] <= 5'd0;
        timer[context_index] <= 4'd0;
      end
    end else begin
      ready <= ready_next;
      chosen <= chosen_next;
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        running[context_index] <= running_next[context_index];
        timer[context_index] <= timer_next[context_index];
        if (start[context_index]) begin
          pc[context_index] <= 5'd0;
        end else if (take && chosen == 2'(context_index)) begin
          pc[context_index] <= pc[context_index] + 5'd1;
        end
      end
    end
  end

  // the step each context issues next
  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (start[context_index]) begin
        step[context_index] <= schedule(5'd0);
      end else if (take && chosen == 2'(context_index)) begin
        step[context_index] <= schedule(pc[context_index] + 5'd1);
      end
    end
  end

  // operand selects for the op taken
  step_t chosen_step;

  always_comb begin
    chosen_step = step[0];
    for (int context_index = 1; context_index < CONTEXTS; context_index++) begin
      if (chosen == 2'(context_index)) begin
        chosen_step = step[context_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_context <= 3'(1) << chosen;
      a_select <= 14'(1) << chosen_step.a_word;
      a_negate <= chosen_step.a_negate;
      b_select <= chosen_step.b_one ? 14'd0 : 14'(1) << chosen_step.b_word;
      b_one <= chosen_step.b_one;
      c_select <= (chosen_step.c_zero | chosen_step.c_one) ? 15'd0 : 15'(1) << chosen_step.c_word;
      c_negate <= chosen_step.c_negate;
      c_one <= chosen_step.c_one;
      tag <= {KIND_INVERSE, chosen, 1'b0, chosen_step.destination, chosen_step.last};
    end
  end

endmodule
