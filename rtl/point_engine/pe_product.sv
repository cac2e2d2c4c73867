module pe_product (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         landmark_start,
  input  logic [1:0]   landmark_context,
  input  logic [4:0]   landmark_slot,
  input  logic [4:0]   landmark_count,
  output logic         landmark_free,
  output logic         landmark_done,
  output logic [1:0]   landmark_done_context,
  output logic         writer_idle,
  input  logic         go,
  input  logic         start,
  input  logic         start_lane,
  output logic         active,
  output logic         lane,
  output logic         startable,
  output logic [31:0]  operand_a,
  output logic [31:0]  operand_b,
  output logic [1:0]   mode,
  output logic [10:0]  tag,
  output logic [2:0]   product_read_context,
  output logic [5:0]   product_read_element,
  input  logic [31:0]  product_read_data,
  input  logic [10:0]  writeback_tag_0,
  input  logic [31:0]  writeback_result_0,
  input  logic [10:0]  writeback_tag_1,
  input  logic [31:0]  writeback_result_1,
  output logic [2:0]   stage_request,
  output logic [5:0]   stage_address,
  input  logic [2:0]   stage_grant,
  output logic         half_request,
  output logic [1:0]   half_macro,
  output logic [5:0]   half_address,
  input  logic         half_grant,
  output logic         write_request,
  output logic [1:0]   write_macro,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,
  input  logic         write_grant,
  input  logic [255:0] read_data [3]
);

  localparam logic [2:0] KIND_PRODUCT = 3'd3;

  // landmark in progress
  logic [1:0] context_index;
  logic [4:0] base_slot;
  logic [4:0] count;
  logic [3:0] observation;
  logic [4:0] slot;
  logic       last_observation;

  assign slot = base_slot + 5'(observation);
  assign last_observation = 5'(observation) == count - 5'd1;

  always_ff @(posedge clk) begin
    if (landmark_start) begin
      context_index <= landmark_context;
      base_slot <= landmark_slot;
      count <= landmark_count;
    end
  end

  // cross-block stage
  logic [2:0] stage_pending;
  logic [2:0] stage_inflight;
  logic       staging;
  logic       staged;
  logic [2:0] stage_clk;
  logic [191:0] stage_column [3];

  assign stage_request = stage_pending;
  assign stage_address = {slot, 1'b0};

  for (genvar macro = 0; macro < 3; macro++) begin : g_stage
    logic [191:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(stage_inflight[macro]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[macro])
    );

    always_ff @(posedge stage_clk[macro]) begin
      value <= read_data[macro][191:0];
    end

    assign stage_column[macro] = value;
  end

  // blocks
  // Each block is one column of Y, six chains of three steps.
  logic [1:0]  next_column;
  logic [1:0]  column;
  logic [4:0]  position;
  logic        last_op;
  logic        landmark_active;
  logic [1:0]  queued;

  assign last_op = position == 5'd17;
  assign startable = staged & ~active & (next_column != 2'd3) & (queued != 2'd2);
  assign landmark_free = ~landmark_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landmark_active <= 1'b0;
      active <= 1'b0;
      lane <= 1'b0;
      staging <= 1'b0;
      staged <= 1'b0;
      stage_pending <= 3'd0;
      stage_inflight <= 3'd0;
      next_column <= 2'd0;
      column <= 2'd0;
      position <= 5'd0;
      observation <= 4'd0;
    end else begin
      stage_inflight <= stage_grant;
      if (landmark_start) begin
        landmark_active <= 1'b1;
        observation <= 4'd0;
        staging <= 1'b1;
        stage_pending <= 3'b111;
        next_column <= 2'd0;
      end else begin
        stage_pending <= stage_pending & ~stage_grant;
        if (staging && stage_pending == 3'd0 && stage_inflight == 3'd0) begin
          staging <= 1'b0;
          staged <= 1'b1;
        end
        if (start) begin
          active <= 1'b1;
          lane <= start_lane;
          column <= next_column;
          next_column <= next_column + 2'd1;
          position <= 5'd1;
        end else if (go) begin
          active <= ~last_op;
          position <= position + 5'd1;
          if (last_op && column == 2'd2) begin
            staged <= 1'b0;
            next_column <= 2'd0;
            if (last_observation) begin
              landmark_active <= 1'b0;
            end else begin
              observation <= observation + 4'd1;
              staging <= 1'b1;
              stage_pending <= 3'b111;
            end
          end
        end
      end
    end
  end

  // op decode
  logic [4:0] issue_position;
  logic [1:0] issue_column;
  logic [1:0] issue_step;
  logic [2:0] issue_chain;
  logic [1:0] low;
  logic [1:0] high;
  logic [2:0] element;

  assign issue_position = start ? 5'd0 : position;
  assign issue_column = start ? next_column : column;

  always_comb begin
    if (issue_position >= 5'd12) begin
      issue_step = 2'd2;
      issue_chain = 3'(issue_position - 5'd12);
    end else if (issue_position >= 5'd6) begin
      issue_step = 2'd1;
      issue_chain = 3'(issue_position - 5'd6);
    end else begin
      issue_step = 2'd0;
      issue_chain = issue_position[2:0];
    end
  end

  // stored element of P
  assign low = issue_step < issue_column ? issue_step : issue_column;
  assign high = issue_step < issue_column ? issue_column : issue_step;

  always_comb begin
    case ({low, high})
      4'b0000: element = 3'd0;
      4'b0001: element = 3'd1;
      4'b0010: element = 3'd2;
      4'b0101: element = 3'd3;
      4'b0110: element = 3'd4;
      default: element = 3'd5;
    endcase
  end

  logic [17:0] a_select;
  logic [5:0]  element_select;
  logic [1:0]  issue_mode;
  logic [10:0] issue_tag;

  always_ff @(posedge clk) begin
    if (start || go) begin
      a_select <= 18'(1) << (5'd6 * 5'(issue_step) + 5'(issue_chain));
      element_select <= 6'(1) << element;
      issue_mode <= {1'b0, issue_step != 2'd0};
      if (issue_step == 2'd2) begin
        issue_tag <= {KIND_PRODUCT, 2'd0, 2'd0, issue_chain, issue_position == 5'd17};
      end else begin
        issue_tag <= 11'd0;
      end
    end
  end

  always_comb begin
    operand_a = 32'd0;
    for (int step = 0; step < 3; step++) begin
      for (int chain = 0; chain < 6; chain++) begin
        operand_a = operand_a | ({32{a_select[6*step+chain]}} & stage_column[step][32*chain +: 32]);
      end
    end
  end

  assign product_read_context = 3'(1) << context_index;
  assign product_read_element = element_select;
  assign operand_b = product_read_data;
  assign mode = issue_mode;
  assign tag = issue_tag;

  // Y column
  logic [1:0]  product_hit;
  logic [31:0] product_data;
  logic [2:0]  product_element;
  logic        product_last;
  logic [5:0]  product_clk;
  logic [31:0] product_column [6];

  assign product_hit[0] = writeback_tag_0[10:8] == KIND_PRODUCT;
  assign product_hit[1] = writeback_tag_1[10:8] == KIND_PRODUCT;
  assign product_data = product_hit[1] ? writeback_result_1 : writeback_result_0;
  assign product_element = product_hit[1] ? writeback_tag_1[3:1] : writeback_tag_0[3:1];
  assign product_last = (product_hit[0] & writeback_tag_0[0]) | (product_hit[1] & writeback_tag_1[0]);

  for (genvar index = 0; index < 6; index++) begin : g_product
    logic [31:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable((product_hit != 2'b00) & (product_element == 3'(index))),
      .test_enable(scan_en),
      .gated_clk(product_clk[index])
    );

    always_ff @(posedge product_clk[index]) begin
      value <= product_data;
    end

    assign product_column[index] = value;
  end

  // store writes
  logic [9:0] queue [2];
  logic       queue_head;
  logic       queue_tail;
  logic [9:0] head;
  logic       column_ready;
  logic       half_inflight;
  logic       half_valid;
  logic       half_clk;
  logic [63:0] half_value;
  logic       push;
  logic       pop;

  assign push = start;
  assign pop = write_grant;
  assign head = queue[queue_head];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= {slot, next_column, last_observation & (next_column == 2'd2), context_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queued <= 2'd0;
      column_ready <= 1'b0;
      half_inflight <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= ~queue_tail;
      end
      if (pop) begin
        queue_head <= ~queue_head;
      end
      queued <= queued + 2'(push) - 2'(pop);
      if (product_last) begin
        column_ready <= 1'b1;
      end else if (pop) begin
        column_ready <= 1'b0;
      end
      half_inflight <= half_grant;
      if (half_inflight) begin
        half_valid <= 1'b1;
      end else if (pop) begin
        half_valid <= 1'b0;
      end
    end
  end

  // The camera-row half that shares the Y word is read first, then both are written.
  clock_gate u_half_gate (
    .clk(clk),
    .enable(half_inflight),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    case (head[4:3])
      2'd0: half_value <= read_data[0][255:192];
      2'd1: half_value <= read_data[1][255:192];
      default: half_value <= read_data[2][255:192];
    endcase
  end

  assign half_request = column_ready & ~half_valid & ~half_inflight;
  assign half_macro = head[4:3];
  assign half_address = {head[9:5], 1'b1};
  assign write_request = column_ready & half_valid;
  assign write_macro = head[4:3];
  assign write_address = {head[9:5], 1'b1};

  always_comb begin
    write_data[255:192] = half_value;
    for (int index = 0; index < 6; index++) begin
      write_data[32*index +: 32] = product_column[index];
    end
  end

  assign landmark_done = pop & head[2];
  assign landmark_done_context = head[1:0];
  assign writer_idle = queued == 2'd0;

endmodule
