module pe_camera (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic [4:0]   request_slot,
  input  logic [1:0]   request_tag,
  output logic         queue_full,
  output logic         rows_ready,
  output logic [1:0]   answer_tag,
  input  logic [2:0]   row_index,
  output logic [191:0] row_data,
  input  logic         answer_done,
  input  logic [1:0]   camera_start,
  output logic [1:0]   camera_active,
  output logic [1:0]   camera_available,
  output logic [31:0]  operand_a [2],
  output logic [31:0]  operand_b [2],
  output logic [1:0]   mode [2],
  output logic [10:0]  tag [2],
  input  logic [10:0]  writeback_tag_0,
  input  logic [31:0]  writeback_result_0,
  input  logic [10:0]  writeback_tag_1,
  input  logic [31:0]  writeback_result_1,
  output logic [2:0]   read_request,
  output logic [5:0]   read_address [3],
  input  logic [2:0]   read_grant,
  input  logic [255:0] read_data [3],
  output logic         idle
);

  localparam logic [2:0] KIND_CAMERA = 3'd4;
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_READ = 2'd1;
  localparam logic [1:0] STATE_COMPUTE = 2'd2;
  localparam logic [1:0] STATE_OUTPUT = 2'd3;

  // upper-triangle elements, row by row
  function automatic logic [5:0] element_pair(logic [4:0] element);
    case (element)
      5'd0: return {3'd0, 3'd0};
      5'd1: return {3'd0, 3'd1};
      5'd2: return {3'd0, 3'd2};
      5'd3: return {3'd0, 3'd3};
      5'd4: return {3'd0, 3'd4};
      5'd5: return {3'd0, 3'd5};
      5'd6: return {3'd1, 3'd1};
      5'd7: return {3'd1, 3'd2};
      5'd8: return {3'd1, 3'd3};
      5'd9: return {3'd1, 3'd4};
      5'd10: return {3'd1, 3'd5};
      5'd11: return {3'd2, 3'd2};
      5'd12: return {3'd2, 3'd3};
      5'd13: return {3'd2, 3'd4};
      5'd14: return {3'd2, 3'd5};
      5'd15: return {3'd3, 3'd3};
      5'd16: return {3'd3, 3'd4};
      5'd17: return {3'd3, 3'd5};
      5'd18: return {3'd4, 3'd4};
      5'd19: return {3'd4, 3'd5};
      default: return {3'd5, 3'd5};
    endcase
  endfunction

  function automatic int element_of(int row, int column);
    int low;
    int high;
    low = row < column ? row : column;
    high = row < column ? column : row;
    return low * 6 - low * (low - 1) / 2 + high - low;
  endfunction

  // request queue
  logic [6:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queued;
  logic [4:0] slot;

  assign queue_full = queued == 3'd4;
  assign slot = queue[queue_head][6:2];
  assign answer_tag = queue[queue_head][1:0];

  always_ff @(posedge clk) begin
    if (request) begin
      queue[queue_tail] <= {request_slot, request_tag};
    end
  end

  // camera rows from the store
  logic [1:0] state;
  logic [5:0] read_pending;
  logic [2:0] read_inflight;
  logic [2:0] read_half;
  logic [5:0] half_clk;
  logic [31:0] words [12];

  for (genvar macro = 0; macro < 3; macro++) begin : g_read
    assign read_request[macro] = read_pending[2*macro] | read_pending[2*macro+1];
    assign read_address[macro] = {slot, ~read_pending[2*macro]};
  end

  for (genvar half = 0; half < 6; half++) begin : g_half
    logic [63:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(read_inflight[half/2] & (read_half[half/2] == 1'(half % 2))),
      .test_enable(scan_en),
      .gated_clk(half_clk[half])
    );

    always_ff @(posedge half_clk[half]) begin
      value <= read_data[half/2][255:192];
    end

    assign words[2*half] = value[31:0];
    assign words[2*half+1] = value[63:32];
  end

  // Three blocks of seven two-step chains cover the 21 elements. The spacing of seven lets the
  // second step take the first from the delayed result, so a camera-term block is never stolen from.
  logic [1:0] next_block;
  logic [1:0] blocks_done;
  logic [1:0] finished;
  logic [1:0] block [2];
  logic [3:0] position [2];

  assign camera_available[0] = (state == STATE_COMPUTE) & (next_block != 2'd3);
  assign camera_available[1] = (state == STATE_COMPUTE) & (next_block == 2'd0 || next_block == 2'd1);
  assign rows_ready = state == STATE_OUTPUT;
  assign idle = (state == STATE_IDLE) & (queued == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queued <= 3'd0;
      state <= STATE_IDLE;
      read_pending <= 6'd0;
      read_inflight <= 3'd0;
      read_half <= 3'd0;
      next_block <= 2'd0;
      blocks_done <= 2'd0;
      camera_active <= 2'b00;
      block[0] <= 2'd0;
      block[1] <= 2'd0;
      position[0] <= 4'd0;
      position[1] <= 4'd0;
    end else begin
      if (request) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (answer_done) begin
        queue_head <= queue_head + 2'd1;
      end
      queued <= queued + 3'(request) - 3'(answer_done);
      read_inflight <= read_grant;
      for (int macro = 0; macro < 3; macro++) begin
        if (read_grant[macro]) begin
          read_half[macro] <= ~read_pending[2*macro];
          if (read_pending[2*macro]) begin
            read_pending[2*macro] <= 1'b0;
          end else begin
            read_pending[2*macro+1] <= 1'b0;
          end
        end
      end
      case (state)
        STATE_IDLE: begin
          if (queued != 3'd0) begin
            state <= STATE_READ;
            read_pending <= 6'b111111;
          end
        end
        STATE_READ: begin
          if (read_pending == 6'd0 && read_inflight == 3'd0) begin
            state <= STATE_COMPUTE;
            next_block <= 2'd0;
            blocks_done <= 2'd0;
          end
        end
        STATE_COMPUTE: begin
          next_block <= next_block + 2'(camera_start[0]) + 2'(camera_start[1]);
          blocks_done <= blocks_done + 2'(finished[0]) + 2'(finished[1]);
          if (blocks_done + 2'(finished[0]) + 2'(finished[1]) == 2'd3) begin
            state <= STATE_OUTPUT;
          end
        end
        default: begin
          if (answer_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
      for (int lane = 0; lane < 2; lane++) begin
        if (camera_start[lane]) begin
          camera_active[lane] <= 1'b1;
          block[lane] <= next_block + 2'(lane == 1 && camera_start[0]);
          position[lane] <= 4'd1;
        end else if (camera_active[lane]) begin
          camera_active[lane] <= position[lane] != 4'd13;
          position[lane] <= position[lane] + 4'd1;
        end
      end
    end
  end

  // op decode
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]  issue_block;
    logic [3:0]  issue_position;
    logic        issue_round;
    logic [2:0]  issue_chain;
    logic [4:0]  issue_element;
    logic [5:0]  pair;
    logic [11:0] a_select;
    logic [11:0] b_select;
    logic        forward;
    logic [10:0] issue_tag;

    assign issue_block = camera_start[lane] ? next_block + 2'(lane == 1 && camera_start[0]) : block[lane];
    assign issue_position = camera_start[lane] ? 4'd0 : position[lane];
    assign issue_round = issue_position >= 4'd7;
    assign issue_chain = issue_round ? 3'(issue_position - 4'd7) : issue_position[2:0];
    assign issue_element = 5'd7 * 5'(issue_block) + 5'(issue_chain);
    assign pair = element_pair(issue_element);

    always_ff @(posedge clk) begin
      if (camera_start[lane] || camera_active[lane]) begin
        a_select <= 12'(1) << (4'(issue_round ? 6 : 0) + 4'(pair[5:3]));
        b_select <= 12'(1) << (4'(issue_round ? 6 : 0) + 4'(pair[2:0]));
        forward <= issue_round;
        issue_tag <= issue_round ? {KIND_CAMERA, 2'd0, issue_element, issue_position == 4'd13} : 11'd0;
      end
    end

    always_comb begin
      operand_a[lane] = 32'd0;
      operand_b[lane] = 32'd0;
      for (int index = 0; index < 12; index++) begin
        operand_a[lane] = operand_a[lane] | ({32{a_select[index]}} & words[index]);
        operand_b[lane] = operand_b[lane] | ({32{b_select[index]}} & words[index]);
      end
    end

    assign mode[lane] = {forward, 1'b0};
    assign tag[lane] = issue_tag;
  end

  // U buffer
  logic [1:0]  hit;
  logic [4:0]  hit_element [2];
  logic [31:0] element_data [3];
  logic [20:0] element_clk;
  logic [31:0] elements [21];

  assign hit[0] = writeback_tag_0[10:8] == KIND_CAMERA;
  assign hit[1] = writeback_tag_1[10:8] == KIND_CAMERA;
  assign hit_element[0] = writeback_tag_0[5:1];
  assign hit_element[1] = writeback_tag_1[5:1];
  assign finished[0] = hit[0] & writeback_tag_0[0];
  assign finished[1] = hit[1] & writeback_tag_1[0];

  logic [1:0] lane_1_group;

  assign lane_1_group = hit_element[1] < 5'd7 ? 2'd0 : hit_element[1] < 5'd14 ? 2'd1 : 2'd2;

  for (genvar group = 0; group < 3; group++) begin : g_group
    assign element_data[group] = (hit[1] & (lane_1_group == 2'(group))) ? writeback_result_1 : writeback_result_0;
  end

  for (genvar element = 0; element < 21; element++) begin : g_element
    logic [31:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable((hit[0] & (hit_element[0] == 5'(element))) | (hit[1] & (hit_element[1] == 5'(element)))),
      .test_enable(scan_en),
      .gated_clk(element_clk[element])
    );

    always_ff @(posedge element_clk[element]) begin
      value <= element_data[element / 7];
    end

    assign elements[element] = value;
  end

  // symmetric rows
  logic [5:0] row_select;

  assign row_select = 6'(1) << row_index;

  always_comb begin
    row_data = 192'd0;
    for (int row = 0; row < 6; row++) begin
      for (int column = 0; column < 6; column++) begin
        row_data[32*column +: 32] = row_data[32*column +: 32] | ({32{row_select[row]}} & elements[element_of(row, column)]);
      end
    end
  end

endmodule
