module pair_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lmk_valid,
  output logic        lmk_ready,
  input  logic [4:0]  lmk_count,
  input  logic [4:0]  lmk_slot,
  input  logic [63:0] lmk_cameras,
  output logic        opr_req_valid,
  input  logic        opr_req_ready,
  output logic        opr_req_kind,
  output logic [4:0]  opr_req_slot_a,
  output logic [4:0]  opr_req_slot_b,
  output logic [1:0]  opr_req_tag,
  input  logic        opr_valid,
  output logic        opr_ready,
  input  logic [1:0]  opr_tag,
  input  logic        opr_last,
  output logic        opr_release,
  output logic        answer_valid,
  input  logic        answer_ready,
  output logic [1:0]  answer_tile,
  output logic [1:0]  answer_op,
  output logic [5:0]  answer_slot,
  input  logic [3:0]  tile_release,
  output logic        idle
);

  import scu_pkg::*;

  // descriptor queue, a ring of LANDMARKS_IN_FLIGHT entries with a wrap bit on each pointer
  logic [3:0] head;
  logic [3:0] tail;
  logic lmk_take;
  logic [73:0] entries [LANDMARKS_IN_FLIGHT];
  logic [LANDMARKS_IN_FLIGHT-1:0] entry_clk;

  assign lmk_ready = ~((head[2:0] == tail[2:0]) & (head[3] != tail[3]));
  assign lmk_take = lmk_valid & lmk_ready;

  for (genvar e = 0; e < LANDMARKS_IN_FLIGHT; e++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(lmk_take & (tail[2:0] == 3'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [73:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= {lmk_count, lmk_slot, lmk_cameras};
    end

    assign entries[e] = entry;
  end

  // pointers
  logic [TILES-1:0] load_request;
  logic [TILES-1:0] load_grant;
  logic [3:0] load_index [TILES];
  logic [TILES-1:0] item_valid;
  logic [TILES-1:0] item_take;
  logic [TILES-1:0] item_camera_term;
  logic [4:0] item_slot_a [TILES];
  logic [4:0] item_slot_b [TILES];
  logic [3:0] item_camera_a [TILES];
  logic [3:0] item_camera_b [TILES];
  logic [TILES-1:0] answer_done;
  logic [3:0] oldest_landmark [TILES];
  logic [73:0] load_entry;

  for (genvar t = 0; t < TILES; t++) begin : g_pointer
    issue_pointer u_pointer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .tile(2'(t)),
      .queue_tail(tail),
      .load_request(load_request[t]),
      .load_index(load_index[t]),
      .load_grant(load_grant[t]),
      .load_count(load_entry[73:69]),
      .load_slot(load_entry[68:64]),
      .load_cameras(load_entry[63:0]),
      .item_valid(item_valid[t]),
      .item_take(item_take[t]),
      .item_camera_term(item_camera_term[t]),
      .item_slot_a(item_slot_a[t]),
      .item_slot_b(item_slot_b[t]),
      .item_camera_a(item_camera_a[t]),
      .item_camera_b(item_camera_b[t]),
      .answer_done(answer_done[t]),
      .oldest_landmark(oldest_landmark[t])
    );
  end

  // one descriptor read a cycle, lowest tile first
  logic [2:0] read_index;

  always_comb begin
    load_grant = '0;
    read_index = 3'd0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (load_request[t]) begin
        load_grant = TILES'(1) << t;
        read_index = load_index[t][2:0];
      end
    end
  end

  assign load_entry = entries[read_index];

  // credits of each tile
  // A tile holds OPERAND_ENTRIES items, and a credit is one of its entries that no request has claimed. An item is
  // requested only against a credit, and the tile returns the credit when it frees the entry, so every answer finds
  // its entry free and its beats leave the shared link head at once: a busy tile never stalls the other tiles'
  // answers. Clears and reads take entries only while no update is in flight.
  logic [1:0] credits [TILES];
  logic [TILES-1:0] eligible;

  for (genvar t = 0; t < TILES; t++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[t] <= 2'(OPERAND_ENTRIES);
      end else begin
        credits[t] <= credits[t] - 2'(item_take[t]) + 2'(tile_release[t]);
      end
    end

    assign eligible[t] = item_valid[t] & (credits[t] != 2'd0);
  end

  // operand requests, round robin over the tiles
  logic request_valid;
  logic request_free;
  logic [1:0] last_tag;
  logic pick_valid;
  logic [1:0] pick;

  assign request_free = ~request_valid | opr_req_ready;

  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    for (int step = TILES; step >= 1; step--) begin
      if (eligible[2'(last_tag + 2'(step))]) begin
        pick_valid = 1'b1;
        pick = 2'(last_tag + 2'(step));
      end
    end
  end

  always_comb begin
    item_take = '0;
    if (request_free && pick_valid) begin
      item_take[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      last_tag <= 2'd3;
    end else if (request_free) begin
      request_valid <= pick_valid;
      if (pick_valid) begin
        last_tag <= pick;
      end
    end
  end

  logic [3:0] request_camera_a;
  logic [3:0] request_camera_b;

  always_ff @(posedge clk) begin
    if (request_free && pick_valid) begin
      opr_req_kind <= item_camera_term[pick];
      opr_req_slot_a <= item_slot_a[pick];
      opr_req_slot_b <= item_slot_b[pick];
      opr_req_tag <= pick;
      request_camera_a <= item_camera_a[pick];
      request_camera_b <= item_camera_b[pick];
    end
  end

  assign opr_req_valid = request_valid;

  // where each tile's answer goes, set when its request is taken
  logic [5:0] request_block_slot;
  logic [1:0] route_op [TILES];
  logic [5:0] route_slot [TILES];

  block_owner u_request_owner (
    .row_camera(request_camera_a),
    .column_camera(request_camera_b),
    .tile(),
    .slot(request_block_slot)
  );

  always_ff @(posedge clk) begin
    if (request_valid && opr_req_ready) begin
      route_op[opr_req_tag] <= opr_req_kind ? 2'd0 : 2'd1;
      route_slot[opr_req_tag] <= request_block_slot;
    end
  end

  // answers, tagged with their tile, to the head of the links
  assign answer_valid = opr_valid;
  assign answer_tile = opr_tag;
  assign answer_op = route_op[opr_tag];
  assign answer_slot = route_slot[opr_tag];
  assign opr_ready = answer_ready;

  for (genvar t = 0; t < TILES; t++) begin : g_answer
    assign answer_done[t] = opr_valid & answer_ready & opr_last & (opr_tag == 2'(t));
  end

  // release the oldest landmark once every pointer has left it
  logic release_now;
  logic [TILES-1:0] passed;

  for (genvar t = 0; t < TILES; t++) begin : g_passed
    assign passed[t] = oldest_landmark[t] != head;
  end

  assign release_now = (head != tail) & (&passed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      opr_release <= 1'b0;
    end else begin
      head <= head + {3'd0, release_now};
      tail <= tail + {3'd0, lmk_take};
      opr_release <= release_now;
    end
  end

  assign idle = head == tail;

endmodule
