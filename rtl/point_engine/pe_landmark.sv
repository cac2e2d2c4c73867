module pe_landmark (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        assembled,
  input  logic        assembled_first,
  input  logic        assembled_last,
  input  logic [3:0]  assembled_camera,
  input  logic        assembled_outside,
  input  logic [15:0] assembled_camera_select,
  output logic        take,
  input  logic        observation_occupied,
  input  logic        observation_stored,
  input  logic [1:0]  observation_stored_context,
  output logic        load,
  output logic [4:0]  load_slot,
  output logic [1:0]  load_context,
  output logic        load_first,
  input  logic        allocate_ready,
  input  logic [4:0]  ring_head,
  output logic        allocate,
  output logic [2:0]  damping_write,
  input  logic [10:0] writeback_tag_0,
  input  logic [10:0] writeback_tag_1,
  input  logic [2:0]  check_pass,
  input  logic [2:0]  check_fail,
  input  logic [2:0]  inverse_done,
  output logic [2:0]  inverse_start,
  output logic [1:0]  oldest,
  input  logic        product_free,
  output logic        product_start,
  output logic [1:0]  product_context,
  output logic [4:0]  product_slot,
  output logic [4:0]  product_count,
  input  logic        product_done,
  input  logic [1:0]  product_done_context,
  output logic        lmk_valid,
  input  logic        lmk_ready,
  output logic [4:0]  lmk_count,
  output logic [4:0]  lmk_slot,
  output logic [63:0] lmk_cameras,
  input  logic        taken_full,
  output logic        discard_request,
  output logic [4:0]  discard_slot,
  output logic [4:0]  discard_count,
  input  logic        discard_accept,
  output logic [31:0] status_landmarks,
  output logic [31:0] status_errors,
  output logic        idle
);

  import scu_pkg::*;

  localparam logic [2:0] KIND_POINT = 3'd1;
  localparam logic [2:0] PHASE_FREE = 3'd0;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd1;
  localparam logic [2:0] PHASE_INVERSE = 3'd2;
  localparam logic [2:0] PHASE_WAIT = 3'd3;
  localparam logic [2:0] PHASE_PRODUCT = 3'd4;
  localparam logic [2:0] PHASE_DESCRIPTOR = 3'd5;
  localparam logic [2:0] PHASE_DISCARD = 3'd6;

  // error fields
  localparam logic [1:0] ERROR_COUNT = 2'd0;
  localparam logic [1:0] ERROR_REPEATED = 2'd1;
  localparam logic [1:0] ERROR_OUTSIDE = 2'd2;
  localparam logic [1:0] ERROR_SINGULAR = 2'd3;

  localparam int CONTEXTS = scu_pkg::LANDMARK_CONTEXTS;

  function automatic logic [1:0] following(logic [1:0] index);
    return index == 2'(CONTEXTS - 1) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic bit_at(logic [CONTEXTS-1:0] flags, logic [1:0] index);
    logic [CONTEXTS-1:0] shifted;
    shifted = flags >> index;
    return shifted[0];
  endfunction

  // contexts by age
  function automatic logic [2:0] oldest_of(logic [CONTEXTS-1:0] mask, logic [1:0] from);
    logic [2:0] found;
    logic [1:0] index;
    found = 3'd0;
    index = from;
    for (int step = 0; step < CONTEXTS; step++) begin
      if (bit_at(mask, index) && !found[2]) begin
        found = {1'b1, index};
      end
      index = following(index);
    end
    return found;
  endfunction

  logic [2:0]          phase [CONTEXTS];
  logic [CONTEXTS-1:0] closed;
  logic [CONTEXTS-1:0] error_valid;
  logic [1:0]          error_code [CONTEXTS];
  logic [CONTEXTS-1:0] point_pending;
  logic [CONTEXTS-1:0] cross_pending;
  logic [1:0]          cross_count [CONTEXTS];
  logic [CONTEXTS-1:0] singular;
  logic [4:0]          first_slot [CONTEXTS];
  logic [4:0]          count [CONTEXTS];
  logic [63:0]         cameras [CONTEXTS];
  logic [1:0]  allocation;

  assign oldest = allocation;

  logic        open;
  logic [1:0]  open_context;

  // records by context
  logic        allocation_free;
  logic [4:0]  open_record;
  logic [10:0] product_record;
  logic [9:0]  descriptor_record;
  logic [63:0] descriptor_cameras;
  logic [12:0] discard_record;
  logic [2:0]  next_product;
  logic [2:0]  next_descriptor;
  logic [2:0]  next_discard;

  always_comb begin
    allocation_free = 1'b0;
    open_record = 5'd0;
    product_record = 11'd0;
    descriptor_record = 10'd0;
    descriptor_cameras = 64'd0;
    discard_record = 13'd0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (allocation == 2'(context_index)) begin
        allocation_free = phase[context_index] == PHASE_FREE;
      end
      if (open_context == 2'(context_index)) begin
        open_record = count[context_index];
      end
      if (next_product[1:0] == 2'(context_index)) begin
        product_record = {(phase[context_index] == PHASE_WAIT) & ~cross_pending[context_index], first_slot[context_index], count[context_index]};
      end
      if (next_descriptor[1:0] == 2'(context_index)) begin
        descriptor_record = {first_slot[context_index], count[context_index]};
        descriptor_cameras = cameras[context_index];
      end
      if (next_discard[1:0] == 2'(context_index)) begin
        discard_record = {error_code[context_index], singular[context_index], first_slot[context_index], count[context_index]};
      end
    end
  end

  // landmark checks
  logic        fresh;
  logic [4:0]  total;
  logic [15:0] seen;
  logic        too_many;
  logic        outside;
  logic        repeated;
  logic        truncate;
  logic        begin_landmark;
  logic        proceed;
  logic        now_too_many;
  logic        now_outside;
  logic        now_repeated;
  logic        flagged;
  logic        store;
  logic        drop;
  logic        close;
  logic [1:0]  close_code;

  assign truncate = assembled & assembled_first & open & ~fresh;
  assign begin_landmark = assembled & assembled_first & ~open & ~fresh & allocation_free;
  assign proceed = assembled & (~assembled_first | fresh);
  assign now_too_many = too_many | (total >= 5'd16);
  assign now_outside = outside | assembled_outside;
  assign now_repeated = repeated | (~assembled_outside & ((seen & assembled_camera_select) != 16'd0));
  assign flagged = now_too_many | now_outside | now_repeated;
  assign store = proceed & open & ~flagged & ~observation_occupied & allocate_ready;
  assign drop = proceed & (~open | flagged);
  assign take = store | drop;
  assign close = take & open & assembled_last;

  always_comb begin
    if (now_too_many) begin
      close_code = ERROR_COUNT;
    end else if (now_outside) begin
      close_code = ERROR_OUTSIDE;
    end else begin
      close_code = ERROR_REPEATED;
    end
  end

  assign load = store;
  assign load_slot = ring_head;
  assign load_context = open_context;
  assign load_first = open_record[4:0] == 5'd0;
  assign allocate = store;
  assign damping_write = begin_landmark ? 3'(1) << allocation : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_context <= 2'd0;
      fresh <= 1'b0;
      allocation <= 2'd0;
      total <= 5'd0;
      seen <= 16'd0;
      too_many <= 1'b0;
      outside <= 1'b0;
      repeated <= 1'b0;
    end else begin
      if (truncate) begin
        open <= 1'b0;
      end
      if (begin_landmark) begin
        open <= 1'b1;
        open_context <= allocation;
        fresh <= 1'b1;
        allocation <= following(allocation);
        total <= 5'd0;
        seen <= 16'd0;
        too_many <= 1'b0;
        outside <= 1'b0;
        repeated <= 1'b0;
      end
      if (take) begin
        fresh <= 1'b0;
        total <= (total == 5'd17) ? total : total + 5'd1;
        too_many <= now_too_many;
        outside <= now_outside;
        repeated <= now_repeated;
        if (!assembled_outside) begin
          seen <= seen | assembled_camera_select;
        end
        if (assembled_last) begin
          open <= 1'b0;
        end
      end
    end
  end

  // cross blocks not yet stored
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_cross_pending
    assign cross_pending[context_index] = cross_count[context_index] != 2'd0;
  end

  // lane events
  logic [CONTEXTS-1:0] point_done;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_point_done
    assign point_done[context_index] = ((writeback_tag_0[10:8] == KIND_POINT) & writeback_tag_0[0] & (writeback_tag_0[7:6] == 2'(context_index))) | ((writeback_tag_1[10:8] == KIND_POINT) & writeback_tag_1[0] & (writeback_tag_1[7:6] == 2'(context_index)));
  end

  // products in landmark order
  logic [CONTEXTS-1:0] unreduced;
  logic       product_go;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_unreduced
    assign unreduced[context_index] = (phase[context_index] == PHASE_ACCUMULATE) | (phase[context_index] == PHASE_INVERSE) | (phase[context_index] == PHASE_WAIT);
  end

  assign next_product = oldest_of(unreduced, allocation);
  assign product_go = product_free & next_product[2] & product_record[10];
  assign product_start = product_go;
  assign product_context = next_product[1:0];
  assign product_slot = product_record[9:5];
  assign product_count = product_record[4:0];

  // descriptors in landmark order
  logic [CONTEXTS-1:0] described;
  logic        describe;
  logic [63:0] descriptor_raw;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_described
    assign described[context_index] = phase[context_index] == PHASE_DESCRIPTOR;
  end

  assign next_descriptor = oldest_of(described, allocation);
  assign describe = ~lmk_valid & ~taken_full & next_descriptor[2];

  always_ff @(posedge clk) begin
    if (describe) begin
      lmk_count <= descriptor_record[4:0];
      lmk_slot <= descriptor_record[9:5];
      descriptor_raw <= descriptor_cameras;
    end
  end

  // cameras past the count
  for (genvar observation = 0; observation < 16; observation++) begin : g_descriptor_camera
    assign lmk_cameras[4*observation +: 4] = 5'(observation) < lmk_count ? descriptor_raw[4*observation +: 4] : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lmk_valid <= 1'b0;
    end else if (describe) begin
      lmk_valid <= 1'b1;
    end else if (lmk_ready) begin
      lmk_valid <= 1'b0;
    end
  end

  // discard stage
  // A context in the stage is marked, so that it is never chosen twice.
  logic [CONTEXTS-1:0] discardable;
  logic                discard_load;
  logic [1:0]          discard_context;
  logic [1:0]          discard_code;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_discardable
    assign discardable[context_index] = singular[context_index] | ((phase[context_index] == PHASE_ACCUMULATE) & closed[context_index] & error_valid[context_index] & ~point_pending[context_index] & ~cross_pending[context_index]);
  end

  assign next_discard = oldest_of(discardable, allocation);
  assign discard_load = ~discard_request & next_discard[2];

  always_ff @(posedge clk) begin
    if (discard_load) begin
      discard_context <= next_discard[1:0];
      discard_slot <= discard_record[9:5];
      discard_count <= discard_record[4:0];
      discard_code <= discard_record[10] ? ERROR_SINGULAR : discard_record[12:11];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_request <= 1'b0;
    end else if (discard_load) begin
      discard_request <= 1'b1;
    end else if (discard_accept) begin
      discard_request <= 1'b0;
    end
  end

  // context state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        phase[context_index] <= PHASE_FREE;
        closed[context_index] <= 1'b0;
        error_valid[context_index] <= 1'b0;
        point_pending[context_index] <= 1'b0;
        cross_count[context_index] <= 2'd0;
        singular[context_index] <= 1'b0;
      end
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        if (begin_landmark && allocation == 2'(context_index)) begin
          phase[context_index] <= PHASE_ACCUMULATE;
          closed[context_index] <= 1'b0;
          error_valid[context_index] <= 1'b0;
        end
        if ((truncate || close) && open_context == 2'(context_index)) begin
          closed[context_index] <= 1'b1;
          error_valid[context_index] <= truncate | flagged;
        end
        if (store && open_context == 2'(context_index)) begin
          point_pending[context_index] <= 1'b1;
        end else if (point_done[context_index]) begin
          point_pending[context_index] <= 1'b0;
        end
        cross_count[context_index] <= cross_count[context_index] + 2'(store && open_context == 2'(context_index)) - 2'(observation_stored && observation_stored_context == 2'(context_index));
        if (inverse_start[context_index]) begin
          phase[context_index] <= PHASE_INVERSE;
        end
        if (check_fail[context_index]) begin
          singular[context_index] <= 1'b1;
        end
        if (inverse_done[context_index]) begin
          phase[context_index] <= PHASE_WAIT;
        end
        if (product_go && product_context == 2'(context_index)) begin
          phase[context_index] <= PHASE_PRODUCT;
        end
        if (product_done && product_done_context == 2'(context_index)) begin
          phase[context_index] <= PHASE_DESCRIPTOR;
        end
        if (describe && next_descriptor[1:0] == 2'(context_index)) begin
          phase[context_index] <= PHASE_FREE;
        end
        if (discard_load && next_discard[1:0] == 2'(context_index)) begin
          phase[context_index] <= PHASE_DISCARD;
          singular[context_index] <= 1'b0;
        end
        if (discard_accept && discard_context == 2'(context_index)) begin
          phase[context_index] <= PHASE_FREE;
        end
      end
    end
  end

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_start
    assign inverse_start[context_index] = (phase[context_index] == PHASE_ACCUMULATE) & closed[context_index] & ~error_valid[context_index] & ~point_pending[context_index];
  end

  // landmark records
  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (begin_landmark && allocation == 2'(context_index)) begin
        first_slot[context_index] <= ring_head;
        count[context_index] <= 5'd0;
      end
      if ((truncate || close) && open_context == 2'(context_index)) begin
        error_code[context_index] <= truncate ? ERROR_COUNT : close_code;
      end
      if (store && open_context == 2'(context_index)) begin
        count[context_index] <= count[context_index] + 5'd1;
      end
    end
  end

  // observation cameras
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_cameras
    for (genvar observation = 0; observation < 16; observation++) begin : g_observation
      logic       camera_clk;
      logic [3:0] value;

      clock_gate u_gate (
        .clk(clk),
        .enable(store & (open_context == 2'(context_index)) & (count[context_index] == 5'(observation))),
        .test_enable(scan_en),
        .gated_clk(camera_clk)
      );

      always_ff @(posedge camera_clk) begin
        value <= assembled_camera;
      end

      assign cameras[context_index][4*observation +: 4] = value;
    end
  end

  // counters
  logic [7:0] error_field [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_landmarks <= 32'd0;
      for (int field = 0; field < 4; field++) begin
        error_field[field] <= 8'd0;
      end
    end else begin
      if (check_pass != 3'd0) begin
        status_landmarks <= status_landmarks + 32'd1;
      end
      if (discard_accept && error_field[discard_code] != 8'd255) begin
        error_field[discard_code] <= error_field[discard_code] + 8'd1;
      end
    end
  end

  assign status_errors = {error_field[3], error_field[2], error_field[1], error_field[0]};

  logic [CONTEXTS-1:0] busy;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_busy
    assign busy[context_index] = phase[context_index] != PHASE_FREE;
  end

  assign idle = (busy == '0) & ~open & ~lmk_valid;

endmodule
