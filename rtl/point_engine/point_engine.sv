module point_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         obs_valid,
  output logic         obs_ready,
  input  logic [255:0] obs_data,
  input  logic [31:0]  cfg_damping,
  input  logic [31:0]  cfg_huber_threshold,
  output logic         lmk_valid,
  input  logic         lmk_ready,
  output logic [4:0]   lmk_count,
  output logic [4:0]   lmk_slot,
  output logic [63:0]  lmk_cameras,
  input  logic         opr_req_valid,
  output logic         opr_req_ready,
  input  logic         opr_req_kind,
  input  logic [4:0]   opr_req_slot_a,
  input  logic [4:0]   opr_req_slot_b,
  input  logic [1:0]   opr_req_tag,
  output logic         opr_valid,
  input  logic         opr_ready,
  output logic [191:0] opr_data,
  output logic [1:0]   opr_tag,
  output logic         opr_last,
  input  logic         opr_release,
  output logic         status_idle,
  output logic [31:0]  status_landmarks,
  output logic [31:0]  status_errors
);

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // reset, registered once at the boundary
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // lane results
  logic [10:0] writeback_tag_0;
  logic [31:0] writeback_result_0;
  logic [10:0] writeback_tag_1;
  logic [31:0] writeback_result_1;

  // input buffer
  logic         assembled;
  logic         offered;
  logic         receiving;
  logic         assembled_first;
  logic         assembled_last;
  logic [3:0]   assembled_camera;
  logic         assembled_outside;
  logic [15:0]  assembled_camera_select;
  logic [31:0]  assembled_damping;
  logic [383:0] assembled_camera_rows;
  logic [191:0] assembled_point_rows;
  logic         assembled_take;

  pe_input u_input (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_data(obs_data),
    .cfg_damping(cfg_damping),
    .cfg_huber_threshold(cfg_huber_threshold),
    .take(assembled_take),
    .assembled(assembled),
    .offered(offered),
    .receiving(receiving),
    .assembled_first(assembled_first),
    .assembled_last(assembled_last),
    .assembled_camera(assembled_camera),
    .assembled_outside(assembled_outside),
    .assembled_camera_select(assembled_camera_select),
    .assembled_damping(assembled_damping),
    .assembled_camera_rows(assembled_camera_rows),
    .assembled_point_rows(assembled_point_rows)
  );

  // landmark checks and bookkeeping
  logic        observation_occupied;
  logic        observation_stored;
  logic [1:0]  observation_stored_context;
  logic        observation_load;
  logic [4:0]  observation_slot;
  logic [1:0]  observation_context;
  logic        observation_first;
  logic        allocate_ready;
  logic [4:0]  ring_head;
  logic        allocate;
  logic [2:0]  damping_write;
  logic [2:0]  check_pass;
  logic [2:0]  check_fail;
  logic [2:0]  inverse_done;
  logic [2:0]  inverse_start;
  logic [1:0]  oldest;
  logic        product_free;
  logic        product_landmark_start;
  logic [1:0]  product_landmark_context;
  logic [4:0]  product_landmark_slot;
  logic [4:0]  product_landmark_count;
  logic        product_done;
  logic [1:0]  product_done_context;
  logic        taken_full;
  logic        discard_request;
  logic [4:0]  discard_slot;
  logic [4:0]  discard_count;
  logic        discard_accept;
  logic        landmark_idle;

  pe_landmark u_landmark (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .assembled(offered),
    .assembled_first(assembled_first),
    .assembled_last(assembled_last),
    .assembled_camera(assembled_camera),
    .assembled_outside(assembled_outside),
    .assembled_camera_select(assembled_camera_select),
    .take(assembled_take),
    .observation_occupied(observation_occupied),
    .observation_stored(observation_stored),
    .observation_stored_context(observation_stored_context),
    .load(observation_load),
    .load_slot(observation_slot),
    .load_context(observation_context),
    .load_first(observation_first),
    .allocate_ready(allocate_ready),
    .ring_head(ring_head),
    .allocate(allocate),
    .damping_write(damping_write),
    .writeback_tag_0(writeback_tag_0),
    .writeback_tag_1(writeback_tag_1),
    .check_pass(check_pass),
    .check_fail(check_fail),
    .inverse_done(inverse_done),
    .inverse_start(inverse_start),
    .oldest(oldest),
    .product_free(product_free),
    .product_start(product_landmark_start),
    .product_context(product_landmark_context),
    .product_slot(product_landmark_slot),
    .product_count(product_landmark_count),
    .product_done(product_done),
    .product_done_context(product_done_context),
    .lmk_valid(lmk_valid),
    .lmk_ready(lmk_ready),
    .lmk_count(lmk_count),
    .lmk_slot(lmk_slot),
    .lmk_cameras(lmk_cameras),
    .taken_full(taken_full),
    .discard_request(discard_request),
    .discard_slot(discard_slot),
    .discard_count(discard_count),
    .discard_accept(discard_accept),
    .status_landmarks(status_landmarks),
    .status_errors(status_errors),
    .idle(landmark_idle)
  );

  // ring slots of the operand store
  logic ring_idle;

  pe_ring u_ring (
    .clk(clk),
    .rst_n(reset_n),
    .allocate(allocate),
    .allocate_ready(allocate_ready),
    .head(ring_head),
    .taken(lmk_valid & lmk_ready),
    .taken_slot(lmk_slot),
    .taken_count(lmk_count),
    .taken_full(taken_full),
    .opr_release(opr_release),
    .discard_request(discard_request),
    .discard_slot(discard_slot),
    .discard_count(discard_count),
    .discard_accept(discard_accept),
    .idle(ring_idle)
  );

  // issue
  logic       inverse_ready;
  logic       inverse_take;
  logic       accumulate_active;
  logic       accumulate_lane;
  logic       accumulate_startable;
  logic       accumulate_go;
  logic       accumulate_start;
  logic       accumulate_start_lane;
  logic       product_active;
  logic       product_lane;
  logic       product_startable;
  logic       product_go;
  logic       product_start;
  logic       product_start_lane;
  logic [1:0] camera_active;
  logic [1:0] camera_available;
  logic [1:0] camera_start;
  logic [3:0] select_0;
  logic [3:0] select_1;
  logic [1:0] steal_window;

  pe_issue u_issue (
    .clk(clk),
    .rst_n(reset_n),
    .inverse_ready(inverse_ready),
    .accumulate_active(accumulate_active),
    .accumulate_lane(accumulate_lane),
    .accumulate_startable(accumulate_startable),
    .product_active(product_active),
    .product_lane(product_lane),
    .product_startable(product_startable),
    .camera_active(camera_active),
    .camera_available(camera_available),
    .inverse_take(inverse_take),
    .accumulate_go(accumulate_go),
    .accumulate_start(accumulate_start),
    .accumulate_start_lane(accumulate_start_lane),
    .product_go(product_go),
    .product_start(product_start),
    .product_start_lane(product_start_lane),
    .camera_start(camera_start),
    .select_0(select_0),
    .select_1(select_1),
    .steal_window(steal_window)
  );

  // accumulation of V and W
  logic [31:0]  accumulate_a;
  logic [31:0]  accumulate_b;
  logic [31:0]  accumulate_c;
  logic [1:0]   accumulate_mode;
  logic [10:0]  accumulate_tag;
  logic [2:0]   point_read_context;
  logic [5:0]   point_read_element;
  logic [31:0]  point_read_data;
  logic         observation_write_request;
  logic         observation_write_urgent;
  logic [1:0]   observation_write_macro;
  logic [5:0]   observation_write_address;
  logic [255:0] observation_write_data;
  logic         observation_write_grant;

  pe_observation u_observation (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .load(observation_load),
    .load_camera_rows(assembled_camera_rows),
    .load_point_rows(assembled_point_rows),
    .load_slot(observation_slot),
    .load_context(observation_context),
    .load_first(observation_first),
    .occupied(observation_occupied),
    .stored(observation_stored),
    .stored_context(observation_stored_context),
    .go(accumulate_go),
    .start(accumulate_start),
    .start_lane(accumulate_start_lane),
    .active(accumulate_active),
    .lane(accumulate_lane),
    .startable(accumulate_startable),
    .operand_a(accumulate_a),
    .operand_b(accumulate_b),
    .operand_c(accumulate_c),
    .mode(accumulate_mode),
    .tag(accumulate_tag),
    .point_read_context(point_read_context),
    .point_read_element(point_read_element),
    .point_read_data(point_read_data),
    .writeback_tag_0(writeback_tag_0),
    .writeback_result_0(writeback_result_0),
    .writeback_tag_1(writeback_tag_1),
    .writeback_result_1(writeback_result_1),
    .write_request(observation_write_request),
    .write_urgent(observation_write_urgent),
    .write_macro(observation_write_macro),
    .write_address(observation_write_address),
    .write_data(observation_write_data),
    .write_grant(observation_write_grant)
  );

  // landmark contexts and the inverse
  logic [2:0]  product_read_context;
  logic [5:0]  product_read_element;
  logic [31:0] product_read_data;
  logic [2:0]  inverse_context;
  logic [13:0] inverse_a_select;
  logic        inverse_a_negate;
  logic [13:0] inverse_b_select;
  logic        inverse_b_one;
  logic [14:0] inverse_c_select;
  logic        inverse_c_negate;
  logic        inverse_c_one;
  logic [31:0] inverse_a;
  logic [31:0] inverse_b;
  logic [31:0] inverse_c;
  logic [10:0] inverse_tag;

  pe_context u_context (
    .clk(clk),
    .scan_en(scan_en),
    .writeback_tag_0(writeback_tag_0),
    .writeback_result_0(writeback_result_0),
    .writeback_tag_1(writeback_tag_1),
    .writeback_result_1(writeback_result_1),
    .damping_write(damping_write),
    .damping(assembled_damping),
    .point_read_context(point_read_context),
    .point_read_element(point_read_element),
    .point_read_data(point_read_data),
    .product_read_context(product_read_context),
    .product_read_element(product_read_element),
    .product_read_data(product_read_data),
    .inverse_context(inverse_context),
    .inverse_a_select(inverse_a_select),
    .inverse_a_negate(inverse_a_negate),
    .inverse_b_select(inverse_b_select),
    .inverse_b_one(inverse_b_one),
    .inverse_c_select(inverse_c_select),
    .inverse_c_negate(inverse_c_negate),
    .inverse_c_one(inverse_c_one),
    .inverse_a(inverse_a),
    .inverse_b(inverse_b),
    .inverse_c(inverse_c)
  );

  pe_inverse u_inverse (
    .clk(clk),
    .rst_n(reset_n),
    .start(inverse_start),
    .oldest(oldest),
    .ready(inverse_ready),
    .take(inverse_take),
    .read_context(inverse_context),
    .a_select(inverse_a_select),
    .a_negate(inverse_a_negate),
    .b_select(inverse_b_select),
    .b_one(inverse_b_one),
    .c_select(inverse_c_select),
    .c_negate(inverse_c_negate),
    .c_one(inverse_c_one),
    .tag(inverse_tag),
    .writeback_tag_0(writeback_tag_0),
    .writeback_result_0(writeback_result_0),
    .writeback_tag_1(writeback_tag_1),
    .writeback_result_1(writeback_result_1),
    .check_pass(check_pass),
    .check_fail(check_fail),
    .done(inverse_done)
  );

  // Y
  logic [31:0]  product_a;
  logic [31:0]  product_b;
  logic [1:0]   product_mode;
  logic [10:0]  product_tag;
  logic         product_writer_idle;
  logic [2:0]   stage_request;
  logic [5:0]   stage_address;
  logic [2:0]   stage_grant;
  logic         half_request;
  logic [1:0]   half_macro;
  logic [5:0]   half_address;
  logic         half_grant;
  logic         product_write_request;
  logic [1:0]   product_write_macro;
  logic [5:0]   product_write_address;
  logic [255:0] product_write_data;
  logic         product_write_grant;
  logic [255:0] read_data [3];

  pe_product u_product (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .landmark_start(product_landmark_start),
    .landmark_context(product_landmark_context),
    .landmark_slot(product_landmark_slot),
    .landmark_count(product_landmark_count),
    .landmark_free(product_free),
    .landmark_done(product_done),
    .landmark_done_context(product_done_context),
    .writer_idle(product_writer_idle),
    .go(product_go),
    .start(product_start),
    .start_lane(product_start_lane),
    .active(product_active),
    .lane(product_lane),
    .startable(product_startable),
    .operand_a(product_a),
    .operand_b(product_b),
    .mode(product_mode),
    .tag(product_tag),
    .product_read_context(product_read_context),
    .product_read_element(product_read_element),
    .product_read_data(product_read_data),
    .writeback_tag_0(writeback_tag_0),
    .writeback_result_0(writeback_result_0),
    .writeback_tag_1(writeback_tag_1),
    .writeback_result_1(writeback_result_1),
    .stage_request(stage_request),
    .stage_address(stage_address),
    .stage_grant(stage_grant),
    .half_request(half_request),
    .half_macro(half_macro),
    .half_address(half_address),
    .half_grant(half_grant),
    .write_request(product_write_request),
    .write_macro(product_write_macro),
    .write_address(product_write_address),
    .write_data(product_write_data),
    .write_grant(product_write_grant),
    .read_data(read_data)
  );

  // camera terms
  logic         camera_request;
  logic         camera_queue_full;
  logic         rows_ready;
  logic [1:0]   camera_answer_tag;
  logic [2:0]   row_index;
  logic [191:0] row_data;
  logic         camera_done;
  logic [31:0]  camera_a [2];
  logic [31:0]  camera_b [2];
  logic [1:0]   camera_mode [2];
  logic [10:0]  camera_tag [2];
  logic [2:0]   camera_read_request;
  logic [5:0]   camera_read_address [3];
  logic [2:0]   camera_read_grant;
  logic         camera_idle;

  pe_camera u_camera (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .request(camera_request),
    .request_slot(opr_req_slot_a),
    .request_tag(opr_req_tag),
    .queue_full(camera_queue_full),
    .rows_ready(rows_ready),
    .answer_tag(camera_answer_tag),
    .row_index(row_index),
    .row_data(row_data),
    .answer_done(camera_done),
    .camera_start(camera_start),
    .camera_active(camera_active),
    .camera_available(camera_available),
    .operand_a(camera_a),
    .operand_b(camera_b),
    .mode(camera_mode),
    .tag(camera_tag),
    .writeback_tag_0(writeback_tag_0),
    .writeback_result_0(writeback_result_0),
    .writeback_tag_1(writeback_tag_1),
    .writeback_result_1(writeback_result_1),
    .read_request(camera_read_request),
    .read_address(camera_read_address),
    .read_grant(camera_read_grant),
    .read_data(read_data),
    .idle(camera_idle)
  );

  // operand answers
  logic       pair_request;
  logic [1:0] pair_macro;
  logic [5:0] pair_address;
  logic       pair_grant;
  logic       answer_idle;

  pe_answer u_answer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .opr_req_valid(opr_req_valid),
    .opr_req_ready(opr_req_ready),
    .opr_req_kind(opr_req_kind),
    .opr_req_slot_a(opr_req_slot_a),
    .opr_req_slot_b(opr_req_slot_b),
    .opr_req_tag(opr_req_tag),
    .camera_request(camera_request),
    .camera_queue_full(camera_queue_full),
    .rows_ready(rows_ready),
    .camera_tag(camera_answer_tag),
    .row_index(row_index),
    .row_data(row_data),
    .camera_done(camera_done),
    .pair_request(pair_request),
    .pair_macro(pair_macro),
    .pair_address(pair_address),
    .pair_grant(pair_grant),
    .read_data(read_data),
    .opr_valid(opr_valid),
    .opr_ready(opr_ready),
    .opr_data(opr_data),
    .opr_tag(opr_tag),
    .opr_last(opr_last),
    .idle(answer_idle)
  );

  // operand store
  logic [2:0]   sram_ce;
  logic [2:0]   sram_we;
  logic [5:0]   sram_address [3];
  logic [255:0] sram_wdata;

  pe_store u_store (
    .observation_write_request(observation_write_request),
    .observation_write_urgent(observation_write_urgent),
    .observation_write_macro(observation_write_macro),
    .observation_write_address(observation_write_address),
    .observation_write_data(observation_write_data),
    .observation_write_grant(observation_write_grant),
    .product_write_request(product_write_request),
    .product_write_macro(product_write_macro),
    .product_write_address(product_write_address),
    .product_write_data(product_write_data),
    .product_write_grant(product_write_grant),
    .half_request(half_request),
    .half_macro(half_macro),
    .half_address(half_address),
    .half_grant(half_grant),
    .camera_request(camera_read_request),
    .camera_address(camera_read_address),
    .camera_grant(camera_read_grant),
    .pair_request(pair_request),
    .pair_macro(pair_macro),
    .pair_address(pair_address),
    .pair_grant(pair_grant),
    .stage_request(stage_request),
    .stage_address(stage_address),
    .stage_grant(stage_grant),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_address(sram_address),
    .sram_wdata(sram_wdata)
  );

  sram_64x256 u_sram_0 (
    .clk(clk),
    .ce(sram_ce[0]),
    .we(sram_we[0]),
    .addr(sram_address[0]),
    .wdata(sram_wdata),
    .rdata(read_data[0])
  );

  sram_64x256 u_sram_1 (
    .clk(clk),
    .ce(sram_ce[1]),
    .we(sram_we[1]),
    .addr(sram_address[1]),
    .wdata(sram_wdata),
    .rdata(read_data[1])
  );

  sram_64x256 u_sram_2 (
    .clk(clk),
    .ce(sram_ce[2]),
    .we(sram_we[2]),
    .addr(sram_address[2]),
    .wdata(sram_wdata),
    .rdata(read_data[2])
  );

  // lanes
  pe_lane u_lane_0 (
    .clk(clk),
    .rst_n(reset_n),
    .select(select_0),
    .steal_window(steal_window[0]),
    .accumulate_a(accumulate_a),
    .accumulate_b(accumulate_b),
    .accumulate_c(accumulate_c),
    .accumulate_mode(accumulate_mode),
    .accumulate_tag(accumulate_tag),
    .product_a(product_a),
    .product_b(product_b),
    .product_mode(product_mode),
    .product_tag(product_tag),
    .camera_a(camera_a[0]),
    .camera_b(camera_b[0]),
    .camera_mode(camera_mode[0]),
    .camera_tag(camera_tag[0]),
    .inverse_a(inverse_a),
    .inverse_b(inverse_b),
    .inverse_c(inverse_c),
    .inverse_tag(inverse_tag),
    .result(writeback_result_0),
    .writeback_tag(writeback_tag_0)
  );

  pe_lane u_lane_1 (
    .clk(clk),
    .rst_n(reset_n),
    .select(select_1),
    .steal_window(steal_window[1]),
    .accumulate_a(accumulate_a),
    .accumulate_b(accumulate_b),
    .accumulate_c(accumulate_c),
    .accumulate_mode(accumulate_mode),
    .accumulate_tag(accumulate_tag),
    .product_a(product_a),
    .product_b(product_b),
    .product_mode(product_mode),
    .product_tag(product_tag),
    .camera_a(camera_a[1]),
    .camera_b(camera_b[1]),
    .camera_mode(camera_mode[1]),
    .camera_tag(camera_tag[1]),
    .inverse_a(inverse_a),
    .inverse_b(inverse_b),
    .inverse_c(inverse_c),
    .inverse_tag(inverse_tag),
    .result(writeback_result_1),
    .writeback_tag(writeback_tag_1)
  );

  assign status_idle = ~receiving & ~assembled & ~observation_occupied & landmark_idle & ring_idle & product_free & product_writer_idle & camera_idle & answer_idle;

endmodule
