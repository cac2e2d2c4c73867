module pe_observation (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [383:0] load_camera_rows,
  input  logic [191:0] load_point_rows,
  input  logic [4:0]   load_slot,
  input  logic [1:0]   load_context,
  input  logic         load_first,
  output logic         occupied,
  output logic         stored,
  output logic [1:0]   stored_context,
  input  logic         go,
  input  logic         start,
  input  logic         start_lane,
  output logic         active,
  output logic         lane,
  output logic         startable,
  output logic [31:0]  operand_a,
  output logic [31:0]  operand_b,
  output logic [31:0]  operand_c,
  output logic [1:0]   mode,
  output logic [10:0]  tag,
  output logic [2:0]   point_read_context,
  output logic [5:0]   point_read_element,
  input  logic [31:0]  point_read_data,
  input  logic [10:0]  writeback_tag_0,
  input  logic [31:0]  writeback_result_0,
  input  logic [10:0]  writeback_tag_1,
  input  logic [31:0]  writeback_result_1,
  output logic         write_request,
  output logic         write_urgent,
  output logic [1:0]   write_macro,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,
  input  logic         write_grant
);

  localparam logic [2:0] KIND_POINT = 3'd1;
  localparam logic [2:0] KIND_CROSS = 3'd2;

  // active observation
  logic         load_clk;
  logic [383:0] camera_rows;
  logic [191:0] point_rows;
  logic [4:0]   slot;
  logic [1:0]   context_index;
  logic         first;

  clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    camera_rows <= load_camera_rows;
    point_rows <= load_point_rows;
    slot <= load_slot;
    context_index <= load_context;
    first <= load_first;
  end

  // blocks
  // Block 0 is the point block and blocks 1 to 3 are the cross-block columns.
  logic [2:0] next_block;
  logic [1:0] block;
  logic [3:0] position;
  logic       last_op;

  assign last_op = position == 4'd11;
  assign startable = occupied & ~active & (next_block != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      lane <= 1'b0;
      next_block <= 3'd0;
      block <= 2'd0;
      position <= 4'd0;
    end else if (load) begin
      next_block <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      lane <= start_lane;
      block <= next_block[1:0];
      next_block <= next_block + 3'd1;
      position <= 4'd1;
    end else if (go) begin
      active <= ~last_op;
      position <= position + 4'd1;
    end
  end

  // op decode
  logic [1:0] issue_block;
  logic [3:0] issue_position;
  logic       issue_round;
  logic [2:0] issue_chain;
  logic [1:0] element_row;
  logic [1:0] element_column;
  logic [4:0] a_index;
  logic [2:0] b_index;

  assign issue_block = start ? next_block[1:0] : block;
  assign issue_position = start ? 4'd0 : position;
  assign issue_round = issue_position >= 4'd6;
  assign issue_chain = issue_round ? 3'(issue_position - 4'd6) : issue_position[2:0];

  always_comb begin
    case (issue_chain)
      3'd0: {element_row, element_column} = {2'd0, 2'd0};
      3'd1: {element_row, element_column} = {2'd0, 2'd1};
      3'd2: {element_row, element_column} = {2'd0, 2'd2};
      3'd3: {element_row, element_column} = {2'd1, 2'd1};
      3'd4: {element_row, element_column} = {2'd1, 2'd2};
      default: {element_row, element_column} = {2'd2, 2'd2};
    endcase
  end

  // Operand a comes from the camera rows (0 to 11) or the point rows (12 to 17), b from the point rows.
  always_comb begin
    if (issue_block == 2'd0) begin
      a_index = 5'd12 + (issue_round ? 5'd3 : 5'd0) + 5'(element_row);
      b_index = (issue_round ? 3'd3 : 3'd0) + 3'(element_column);
    end else begin
      a_index = (issue_round ? 5'd6 : 5'd0) + 5'(issue_chain);
      b_index = (issue_round ? 3'd3 : 3'd0) + 3'(issue_block - 2'd1);
    end
  end

  logic [17:0] a_select;
  logic [5:0]  b_select;
  logic [5:0]  element_select;
  logic        read_point;
  logic [1:0]  issue_mode;
  logic [10:0] issue_tag;

  always_ff @(posedge clk) begin
    if (start || go) begin
      a_select <= 18'(1) << a_index;
      b_select <= 6'(1) << b_index;
      element_select <= 6'(1) << issue_chain;
      read_point <= (issue_block == 2'd0) & ~issue_round & ~first;
      issue_mode <= {1'b0, issue_round};
      if (!issue_round) begin
        issue_tag <= 11'd0;
      end else if (issue_block == 2'd0) begin
        issue_tag <= {KIND_POINT, context_index, 2'd0, issue_chain, issue_position == 4'd11};
      end else begin
        issue_tag <= {KIND_CROSS, 2'd0, 2'd0, issue_chain, issue_position == 4'd11};
      end
    end
  end

  // operands
  logic [31:0] words [18];

  for (genvar index = 0; index < 12; index++) begin : g_camera_word
    assign words[index] = camera_rows[32*index +: 32];
  end

  for (genvar index = 0; index < 6; index++) begin : g_point_word
    assign words[12+index] = point_rows[32*index +: 32];
  end

  always_comb begin
    operand_a = 32'd0;
    for (int index = 0; index < 18; index++) begin
      operand_a = operand_a | ({32{a_select[index]}} & words[index]);
    end
    operand_b = 32'd0;
    for (int index = 0; index < 6; index++) begin
      operand_b = operand_b | ({32{b_select[index]}} & words[12+index]);
    end
  end

  assign point_read_context = 3'(1) << context_index;
  assign point_read_element = element_select;
  assign operand_c = {32{read_point}} & point_read_data;
  assign mode = issue_mode;
  assign tag = issue_tag;

  // cross-block column
  logic [1:0]  cross_hit;
  logic [31:0] cross_data;
  logic [2:0]  cross_element;
  logic        cross_last;
  logic [5:0]  cross_clk;
  logic [31:0] cross_column [6];

  assign cross_hit[0] = writeback_tag_0[10:8] == KIND_CROSS;
  assign cross_hit[1] = writeback_tag_1[10:8] == KIND_CROSS;
  assign cross_data = cross_hit[1] ? writeback_result_1 : writeback_result_0;
  assign cross_element = cross_hit[1] ? writeback_tag_1[3:1] : writeback_tag_0[3:1];
  assign cross_last = (cross_hit[0] & writeback_tag_0[0]) | (cross_hit[1] & writeback_tag_1[0]);

  for (genvar index = 0; index < 6; index++) begin : g_cross
    clock_gate u_gate (
      .clk(clk),
      .enable((cross_hit != 2'b00) & (cross_element == 3'(index))),
      .test_enable(scan_en),
      .gated_clk(cross_clk[index])
    );

    logic [31:0] value;

    always_ff @(posedge cross_clk[index]) begin
      value <= cross_data;
    end

    assign cross_column[index] = value;
  end

  // Columns finish in block order across observations, so a count of finished columns names each
  // one. The last column is written after the observation has left, from a copy of its camera-row half.
  logic [1:0]  finished;
  logic        column_0_pending;
  logic        column_1_pending;
  logic        column_0_written;
  logic        column_1_written;
  logic        last_pending;
  logic [2:0]  halves_pending;
  logic [1:0]  half_macro;
  logic        last_clk;
  logic [4:0]  last_slot;
  logic [1:0]  last_context;
  logic [63:0] last_half;
  logic        write_last;
  logic        write_column_0;
  logic        write_column_1;

  clock_gate u_last_gate (
    .clk(clk),
    .enable(start & (next_block == 3'd3)),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_slot <= slot;
    last_context <= context_index;
    last_half <= camera_rows[319:256];
  end

  always_comb begin
    if (halves_pending[0]) begin
      half_macro = 2'd0;
    end else if (halves_pending[1]) begin
      half_macro = 2'd1;
    end else begin
      half_macro = 2'd2;
    end
  end

  assign write_last = last_pending;
  assign write_column_0 = ~last_pending & column_0_pending;
  assign write_column_1 = ~last_pending & ~column_0_pending & column_1_pending;
  assign write_urgent = last_pending | column_0_pending | column_1_pending;
  assign write_request = write_urgent | (halves_pending != 3'd0);

  always_comb begin
    write_data = 256'd0;
    write_macro = half_macro;
    write_address = {slot, 1'b1};
    if (write_last) begin
      write_macro = 2'd2;
      write_address = {last_slot, 1'b0};
      write_data[255:192] = last_half;
    end else if (write_column_0) begin
      write_macro = 2'd0;
      write_address = {slot, 1'b0};
      write_data[255:192] = camera_rows[63:0];
    end else if (write_column_1) begin
      write_macro = 2'd1;
      write_address = {slot, 1'b0};
      write_data[255:192] = camera_rows[191:128];
    end else begin
      case (half_macro)
        2'd0: write_data[255:192] = camera_rows[127:64];
        2'd1: write_data[255:192] = camera_rows[255:192];
        default: write_data[255:192] = camera_rows[383:320];
      endcase
    end
    if (write_urgent) begin
      for (int index = 0; index < 6; index++) begin
        write_data[32*index +: 32] = cross_column[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 2'd0;
      column_0_pending <= 1'b0;
      column_1_pending <= 1'b0;
      column_0_written <= 1'b0;
      column_1_written <= 1'b0;
      last_pending <= 1'b0;
      halves_pending <= 3'd0;
    end else begin
      if (cross_last) begin
        finished <= finished == 2'd2 ? 2'd0 : finished + 2'd1;
      end
      if (cross_last && finished == 2'd0) begin
        column_0_pending <= 1'b1;
      end else if (write_grant && write_column_0) begin
        column_0_pending <= 1'b0;
      end
      if (cross_last && finished == 2'd1) begin
        column_1_pending <= 1'b1;
      end else if (write_grant && write_column_1) begin
        column_1_pending <= 1'b0;
      end
      if (cross_last && finished == 2'd2) begin
        last_pending <= 1'b1;
      end else if (write_grant && write_last) begin
        last_pending <= 1'b0;
      end
      if (load) begin
        column_0_written <= 1'b0;
        column_1_written <= 1'b0;
        halves_pending <= 3'b111;
      end else begin
        if (write_grant && write_column_0) begin
          column_0_written <= 1'b1;
        end
        if (write_grant && write_column_1) begin
          column_1_written <= 1'b1;
        end
        if (write_grant && !write_urgent) begin
          halves_pending[half_macro] <= 1'b0;
        end
      end
    end
  end

  // release
  logic done;

  assign done = occupied & (next_block == 3'd4) & ~active & column_0_written & column_1_written & (halves_pending == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 1'b0;
    end else if (load) begin
      occupied <= 1'b1;
    end else if (done) begin
      occupied <= 1'b0;
    end
  end

  assign stored = write_grant & write_last;
  assign stored_context = last_context;

endmodule
