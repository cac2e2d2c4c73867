module issue_pointer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  tile,
  input  logic [3:0]  queue_tail,
  output logic        load_request,
  output logic [3:0]  load_index,
  input  logic        load_grant,
  input  logic [4:0]  load_count,
  input  logic [4:0]  load_slot,
  input  logic [63:0] load_cameras,
  output logic        item_valid,
  input  logic        item_take,
  output logic        item_camera_term,
  output logic [4:0]  item_slot_a,
  output logic [4:0]  item_slot_b,
  output logic [3:0]  item_camera_a,
  output logic [3:0]  item_camera_b,
  input  logic        answer_done,
  output logic [3:0]  oldest_landmark
);

  logic [3:0] landmark;
  logic loaded;

  // copy of the descriptor being walked
  logic descriptor_clk;
  logic [4:0] count;
  logic [4:0] base_slot;
  logic [63:0] camera_bits;
  logic [3:0] cameras [16];

  clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(load_grant),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    count <= load_count;
    base_slot <= load_slot;
    camera_bits <= load_cameras;
  end

  for (genvar k = 0; k < 16; k++) begin : g_camera
    assign cameras[k] = camera_bits[4*k +: 4];
  end

  assign load_request = ~loaded & (landmark != queue_tail);
  assign load_index = landmark;

  // next row to load, the camera terms first and then pair rows a = 0 .. n-1
  logic upcoming_valid;
  logic upcoming_pairs;
  logic [3:0] upcoming_row;
  logic [3:0] upcoming_camera;

  // ownership of the upcoming row, by column camera
  logic [1:0] row_tile [16];
  logic [1:0] diagonal_tile [16];
  logic [15:0] column_owned;

  for (genvar j = 0; j < 16; j++) begin : g_column
    // only the tile is needed here, the block slot is looked up for the request
    block_owner u_row_owner (
      .row_camera(upcoming_camera),
      .column_camera(4'(j)),
      .tile(row_tile[j]),
      .slot()
    );

    block_owner u_diagonal_owner (
      .row_camera(4'(j)),
      .column_camera(4'(j)),
      .tile(diagonal_tile[j]),
      .slot()
    );

    always_comb begin
      if (upcoming_pairs) begin
        column_owned[j] = ({1'b0, upcoming_camera} <= 5'(j)) & (row_tile[j] == tile);
      end else begin
        column_owned[j] = diagonal_tile[j] == tile;
      end
    end
  end

  logic [15:0] vector;

  for (genvar b = 0; b < 16; b++) begin : g_vector
    assign vector[b] = (5'(b) < count) & column_owned[cameras[b]];
  end

  // walk over the loaded row
  logic [15:0] remaining;
  logic current_pairs;
  logic [3:0] current_row;
  logic [3:0] current_camera;
  logic [15:0] first_bit;
  logic [3:0] first_index;
  logic [3:0] first_camera;

  always_comb begin
    first_bit = 16'd0;
    first_index = 4'd0;
    first_camera = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (remaining[b]) begin
        first_bit = 16'd1 << b;
        first_index = 4'(b);
        first_camera = cameras[b];
      end
    end
  end

  logic held;
  logic item_free;
  logic emit;
  logic row_done;
  logic refill;
  logic exhausted;

  // an item is not refilled in the cycle it is taken, which keeps the request arbiter off this path
  assign item_free = ~held;
  assign emit = (remaining != 16'd0) & item_free;
  assign row_done = (remaining & ~first_bit) == 16'd0;
  assign refill = loaded & upcoming_valid & ((remaining == 16'd0) | (emit & row_done));
  assign exhausted = loaded & ~upcoming_valid & (remaining == 16'd0);

  logic [3:0] next_row;
  logic next_valid;

  assign next_row = upcoming_pairs ? upcoming_row + 4'd1 : 4'd0;
  assign next_valid = ~upcoming_pairs | ({1'b0, upcoming_row} + 5'd1 < count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landmark <= 4'd0;
      loaded <= 1'b0;
      upcoming_valid <= 1'b0;
      upcoming_pairs <= 1'b0;
      upcoming_row <= 4'd0;
      remaining <= 16'd0;
    end else if (load_grant) begin
      loaded <= 1'b1;
      upcoming_valid <= 1'b1;
      upcoming_pairs <= 1'b0;
      upcoming_row <= 4'd0;
      remaining <= 16'd0;
    end else if (exhausted) begin
      landmark <= landmark + 4'd1;
      loaded <= 1'b0;
    end else if (refill) begin
      upcoming_valid <= next_valid;
      upcoming_pairs <= 1'b1;
      upcoming_row <= next_row;
      remaining <= vector;
    end else if (emit) begin
      remaining <= remaining & ~first_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      upcoming_camera <= cameras[next_row];
      current_pairs <= upcoming_pairs;
      current_row <= upcoming_row;
      current_camera <= upcoming_camera;
    end
  end

  // next item, waiting for its request
  logic item_camera_term_q;
  logic [3:0] item_landmark;
  logic [3:0] index_a;

  assign index_a = current_pairs ? current_row : first_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (emit) begin
      held <= 1'b1;
    end else if (item_take) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      item_camera_term_q <= ~current_pairs;
      item_slot_a <= base_slot + {1'b0, index_a};
      item_slot_b <= base_slot + {1'b0, first_index};
      item_camera_a <= current_pairs ? current_camera : first_camera;
      item_camera_b <= first_camera;
      item_landmark <= landmark;
    end
  end

  assign item_camera_term = item_camera_term_q;

  // the request in flight
  logic outstanding;
  logic [3:0] outstanding_landmark;

  assign item_valid = held & ~outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (item_take) begin
      outstanding <= 1'b1;
    end else if (answer_done) begin
      outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (item_take) begin
      outstanding_landmark <= item_landmark;
    end
  end

  assign oldest_landmark = outstanding ? outstanding_landmark : held ? item_landmark : landmark;

endmodule
