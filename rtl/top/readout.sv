module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_request,
  input  logic         readout_request,
  output logic         clear_ack,
  output logic         readout_ack,
  output logic         close_request,
  input  logic         input_closed,
  input  logic         obs_idle,
  input  logic         pe_idle,
  input  logic         scheduler_idle,
  input  logic         links_empty,
  input  logic [3:0]   tiles_idle,
  output logic         links_owned,
  output logic         link_valid,
  input  logic         link_ready,
  output logic [1:0]   link_tile,
  output logic [1:0]   link_op,
  output logic [5:0]   link_slot,
  input  logic [3:0]   rdo_valid,
  output logic [3:0]   rdo_ready,
  input  logic [767:0] rdo_data,
  output logic         readout_valid,
  input  logic         readout_ready,
  output logic [191:0] readout_data,
  output logic         readout_last,
  output logic         s_valid,
  output logic         idle
);

  logic clear_taken;
  logic readout_taken;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLOSE,
    STATE_DRAIN,
    STATE_CLEAR,
    STATE_CLEAR_WAIT,
    STATE_READ
  } state_t;

  state_t state;
  logic clear_end;
  logic readout_end;
  logic start_read;

  // requests from the control registers, four-phase
  logic clear_take;
  logic readout_take;

  assign clear_take = clear_request & ~clear_ack & ~clear_taken;
  assign readout_take = readout_request & ~readout_ack & ~readout_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_taken <= 1'b0;
      clear_ack <= 1'b0;
      readout_taken <= 1'b0;
      readout_ack <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      clear_taken <= (clear_taken | clear_take) & ~clear_end;
      clear_ack <= clear_end | (clear_ack & clear_request);
      readout_taken <= (readout_taken | readout_take) & ~readout_end;
      readout_ack <= readout_end | (readout_ack & readout_request);
      s_valid <= s_valid | clear_end;
    end
  end

  // a request not yet taken closes the input as well, to keep beats from slipping in ahead of it
  assign close_request = clear_taken | readout_taken | (clear_request & ~clear_ack) | (readout_request & ~readout_ack);

  // everything behind the input must stay empty for QUIET_CYCLES in a row, which covers status flags that the
  // partitions register before they show them
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  logic quiet_now;
  logic [2:0] quiet_count;
  logic quiet;

  assign quiet_now = obs_idle & pe_idle & scheduler_idle & links_empty & (&tiles_idle) & ~link_valid;
  assign quiet = quiet_count == QUIET_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 3'd0;
      idle <= 1'b0;
    end else begin
      if (!quiet_now) begin
        quiet_count <= 3'd0;
      end else if (!quiet) begin
        quiet_count <= quiet_count + 3'd1;
      end
      idle <= quiet & ~clear_taken & ~readout_taken;
    end
  end

  // sequence, with a clear sent to the tiles one after the other through the link head
  logic [1:0] clear_tile;
  logic clear_sent;

  assign clear_sent = (state == STATE_CLEAR) & link_ready;
  assign clear_end = (state == STATE_CLEAR_WAIT) & quiet;
  assign start_read = ((state == STATE_DRAIN) & quiet & ~clear_taken) | (clear_end & readout_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      clear_tile <= 2'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (clear_taken || readout_taken) begin
            state <= STATE_CLOSE;
          end
        end
        STATE_CLOSE: begin
          if (input_closed) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (quiet) begin
            state <= clear_taken ? STATE_CLEAR : STATE_READ;
          end
          clear_tile <= 2'd0;
        end
        STATE_CLEAR: begin
          if (clear_sent) begin
            clear_tile <= clear_tile + 2'd1;
            if (clear_tile == 2'd3) begin
              state <= STATE_CLEAR_WAIT;
            end
          end
        end
        STATE_CLEAR_WAIT: begin
          if (quiet) begin
            state <= readout_taken ? STATE_READ : STATE_IDLE;
          end
        end
        STATE_READ: begin
          if (readout_end) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign links_owned = (state == STATE_CLEAR) | (state == STATE_READ);

  // read issue in packed block order, up to READ_AHEAD blocks ahead of the one being sent
  localparam logic [2:0] READ_AHEAD = 3'd4;

  logic [3:0] issue_row;
  logic [3:0] issue_column;
  logic issue_done;
  logic [1:0] issue_tile;
  logic [5:0] issue_slot;
  logic issue_valid;
  logic issue_take;
  logic [1:0] pending_tiles [4];
  logic [2:0] pending_head;
  logic [2:0] pending_tail;
  logic [2:0] pending_count;

  block_owner u_read_owner (
    .row_camera(issue_row),
    .column_camera(issue_column),
    .tile(issue_tile),
    .slot(issue_slot)
  );

  assign pending_count = pending_tail - pending_head;
  assign issue_valid = (state == STATE_READ) & ~issue_done & (pending_count != READ_AHEAD);
  assign issue_take = issue_valid & link_ready;
  assign link_valid = (state == STATE_CLEAR) | issue_valid;
  assign link_tile = (state == STATE_CLEAR) ? clear_tile : issue_tile;
  assign link_op = (state == STATE_CLEAR) ? 2'd2 : 2'd3;
  assign link_slot = issue_slot;

  // rows of the block at the head of the pending list
  logic [1:0] current_tile;
  logic have_block;
  logic [2:0] row_count;
  logic [9:0] beat_count;
  logic upstream_ready;
  logic row_take;

  assign current_tile = pending_tiles[pending_head[1:0]];
  assign have_block = pending_count != 3'd0;
  assign row_take = (state == STATE_READ) & have_block & upstream_ready & rdo_valid[current_tile];

  always_comb begin
    rdo_ready = 4'd0;
    if (state == STATE_READ && have_block && upstream_ready) begin
      rdo_ready[current_tile] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_read) begin
      issue_row <= 4'd0;
      issue_column <= 4'd0;
      issue_done <= 1'b0;
      pending_head <= 3'd0;
      pending_tail <= 3'd0;
      row_count <= 3'd0;
      beat_count <= 10'd0;
    end else begin
      if (issue_take) begin
        pending_tail <= pending_tail + 3'd1;
        if (issue_column != 4'd15) begin
          issue_column <= issue_column + 4'd1;
        end else if (issue_row != 4'd15) begin
          issue_row <= issue_row + 4'd1;
          issue_column <= issue_row + 4'd1;
        end else begin
          issue_done <= 1'b1;
        end
      end
      if (row_take) begin
        beat_count <= beat_count + 10'd1;
        if (row_count == 3'd5) begin
          row_count <= 3'd0;
          pending_head <= pending_head + 3'd1;
        end else begin
          row_count <= row_count + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      pending_tiles[pending_tail[1:0]] <= issue_tile;
    end
  end

  // output stage, with a skid register to give the tiles a registered ready
  logic main_valid;
  logic skid_valid;
  logic take_out;
  logic main_load;
  logic skid_load;
  logic [192:0] in_row;
  logic [192:0] main_row;
  logic [192:0] skid_row;

  assign upstream_ready = ~skid_valid;
  assign in_row = {beat_count == 10'd815, rdo_data[192*current_tile +: 192]};
  assign take_out = main_valid & readout_ready;
  assign main_load = (~main_valid | take_out) & (skid_valid | row_take);
  assign skid_load = row_take & main_valid & ~take_out;
  assign readout_end = take_out & main_row[192];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= skid_valid | row_take | (main_valid & ~take_out);
      skid_valid <= skid_load | (skid_valid & main_valid & ~take_out);
    end
  end

  logic main_clk;
  logic skid_clk;

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_row <= skid_valid ? skid_row : in_row;
  end

  always_ff @(posedge skid_clk) begin
    skid_row <= in_row;
  end

  assign readout_valid = main_valid;
  assign readout_data = main_row[191:0];
  assign readout_last = main_valid & main_row[192];

endmodule
