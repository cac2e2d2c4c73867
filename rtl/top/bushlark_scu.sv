module bushlark_scu (
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic         obs_valid,
  output logic         obs_ready,
  input  logic [255:0] obs_data,
  output logic         readout_valid,
  input  logic         readout_ready,
  output logic [191:0] readout_data,
  output logic         readout_last,
  input  logic [287:0] map_in,
  output logic [287:0] map_out,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  import scu_pkg::*;

  // clocks and resets
  logic control_clk;
  logic core_reset_sync_n;
  logic control_reset_n;
  logic core_reset_n;

  clock_mux u_control_clock_mux (
    .functional_clk(ctrl_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .muxed_clk(control_clk)
  );

  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_sync_n)
  );

  reset_sync u_control_reset_sync (
    .clk(control_clk),
    .reset_in_n(ctrl_rst_n),
    .reset_out_n(control_reset_n)
  );

  // the partitions register this once more at their inputs
  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  // the partitions' reset also falls with the synchronizer's output, so that their own reset register
  // is low from the second edge of a reset on, whatever state they started in
  logic partition_reset_n;

  assign partition_reset_n = core_reset_n & core_reset_sync_n;

  // scan chains, of which the top's own on bits 3:0 are stitched after synthesis
  logic [3:0] point_engine_scan_out;
  logic [3:0] tile_scan_out [TILES];

  assign scan_out[3:0] = 4'd0;
  assign scan_out[7:4] = point_engine_scan_out;

  for (genvar t = 0; t < TILES; t++) begin : g_scan
    assign scan_out[8+4*t +: 4] = tile_scan_out[t];
  end

  // control registers
  logic [31:0] damping;
  logic [31:0] huber_threshold;
  logic clear_request;
  logic readout_request;
  logic clear_ack;
  logic readout_ack;
  logic s_valid;
  logic core_idle;
  logic input_closed;
  logic [31:0] obs_count;
  logic [31:0] lmk_count;
  logic [31:0] errors;
  logic [15:0] frame_errors;

  control_regs u_control_regs (
    .clk(control_clk),
    .rst_n(control_reset_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .damping(damping),
    .huber_threshold(huber_threshold),
    .clear_request(clear_request),
    .readout_request(readout_request),
    .clear_ack(clear_ack),
    .readout_ack(readout_ack),
    .s_valid(s_valid),
    .idle(core_idle),
    .core_reset(~core_reset_n),
    .input_closed(input_closed),
    .obs_count(obs_count),
    .lmk_count(lmk_count),
    .errors(errors),
    .frame_errors(frame_errors)
  );

  // observation input
  // The units behind the ports run on the registered core reset, one edge after the synchronizer's output, which
  // already holds obs_ready and readout_valid low. So that a unit takes a beat only where the port hands one over,
  // each takes the other side of its port's handshake through the same gate.
  logic input_valid;
  logic input_ready;
  logic pe_obs_valid;
  logic pe_obs_ready;
  logic [255:0] pe_obs_data;
  logic [31:0] cfg_damping;
  logic [31:0] cfg_huber_threshold;
  logic close_request;
  logic obs_idle;

  obs_input u_obs_input (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .obs_valid(input_valid),
    .obs_ready(input_ready),
    .obs_data(obs_data),
    .pe_valid(pe_obs_valid),
    .pe_ready(pe_obs_ready),
    .pe_data(pe_obs_data),
    .damping(damping),
    .huber_threshold(huber_threshold),
    .cfg_damping(cfg_damping),
    .cfg_huber_threshold(cfg_huber_threshold),
    .close_request(close_request),
    .input_closed(input_closed),
    .idle(obs_idle),
    .obs_count(obs_count),
    .frame_errors(frame_errors)
  );

  // the synchronizer output falls with rst_n, ahead of the registered core reset
  assign obs_ready = input_ready & core_reset_sync_n;
  assign input_valid = obs_valid & core_reset_sync_n;

  // point engine
  logic lmk_valid;
  logic lmk_ready;
  logic [4:0] lmk_count_field;
  logic [4:0] lmk_slot;
  logic [63:0] lmk_cameras;
  logic opr_req_valid;
  logic opr_req_ready;
  logic opr_req_kind;
  logic [4:0] opr_req_slot_a;
  logic [4:0] opr_req_slot_b;
  logic [1:0] opr_req_tag;
  logic opr_valid;
  logic opr_ready;
  logic [191:0] opr_data;
  logic [1:0] opr_tag;
  logic opr_last;
  logic opr_release;
  logic pe_idle;

  point_engine u_point_engine (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(point_engine_scan_out),
    .obs_valid(pe_obs_valid),
    .obs_ready(pe_obs_ready),
    .obs_data(pe_obs_data),
    .cfg_damping(cfg_damping),
    .cfg_huber_threshold(cfg_huber_threshold),
    .lmk_valid(lmk_valid),
    .lmk_ready(lmk_ready),
    .lmk_count(lmk_count_field),
    .lmk_slot(lmk_slot),
    .lmk_cameras(lmk_cameras),
    .opr_req_valid(opr_req_valid),
    .opr_req_ready(opr_req_ready),
    .opr_req_kind(opr_req_kind),
    .opr_req_slot_a(opr_req_slot_a),
    .opr_req_slot_b(opr_req_slot_b),
    .opr_req_tag(opr_req_tag),
    .opr_valid(opr_valid),
    .opr_ready(opr_ready),
    .opr_data(opr_data),
    .opr_tag(opr_tag),
    .opr_last(opr_last),
    .opr_release(opr_release),
    .status_idle(pe_idle),
    .status_landmarks(lmk_count),
    .status_errors(errors)
  );

  // pair scheduler
  logic answer_valid;
  logic answer_ready;
  logic [1:0] answer_tile;
  logic [1:0] answer_op;
  logic [5:0] answer_slot;
  logic scheduler_idle;
  logic [3:0] tile_release;

  pair_scheduler u_pair_scheduler (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .lmk_valid(lmk_valid),
    .lmk_ready(lmk_ready),
    .lmk_count(lmk_count_field),
    .lmk_slot(lmk_slot),
    .lmk_cameras(lmk_cameras),
    .opr_req_valid(opr_req_valid),
    .opr_req_ready(opr_req_ready),
    .opr_req_kind(opr_req_kind),
    .opr_req_slot_a(opr_req_slot_a),
    .opr_req_slot_b(opr_req_slot_b),
    .opr_req_tag(opr_req_tag),
    .opr_valid(opr_valid),
    .opr_ready(opr_ready),
    .opr_tag(opr_tag),
    .opr_last(opr_last),
    .opr_release(opr_release),
    .answer_valid(answer_valid),
    .answer_ready(answer_ready),
    .answer_tile(answer_tile),
    .answer_op(answer_op),
    .answer_slot(answer_slot),
    .tile_release(tile_release),
    .idle(scheduler_idle)
  );

  // readout
  logic links_owned;
  logic readout_link_valid;
  logic readout_link_ready;
  logic [1:0] readout_link_tile;
  logic [1:0] readout_link_op;
  logic [5:0] readout_link_slot;
  logic links_empty;
  logic [3:0] tiles_idle;
  logic [3:0] rdo_valid;
  logic [3:0] rdo_ready;
  logic [767:0] rdo_data;
  logic output_valid;
  logic output_last;
  logic output_ready;

  readout u_readout (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .clear_request(clear_request),
    .readout_request(readout_request),
    .clear_ack(clear_ack),
    .readout_ack(readout_ack),
    .close_request(close_request),
    .input_closed(input_closed),
    .obs_idle(obs_idle),
    .pe_idle(pe_idle),
    .scheduler_idle(scheduler_idle),
    .links_empty(links_empty),
    .tiles_idle(tiles_idle),
    .links_owned(links_owned),
    .link_valid(readout_link_valid),
    .link_ready(readout_link_ready),
    .link_tile(readout_link_tile),
    .link_op(readout_link_op),
    .link_slot(readout_link_slot),
    .rdo_valid(rdo_valid),
    .rdo_ready(rdo_ready),
    .rdo_data(rdo_data),
    .readout_valid(output_valid),
    .readout_ready(output_ready),
    .readout_data(readout_data),
    .readout_last(output_last),
    .s_valid(s_valid),
    .idle(core_idle)
  );

  assign readout_valid = output_valid & core_reset_sync_n;
  assign readout_last = output_last & core_reset_sync_n;
  assign output_ready = readout_ready & core_reset_sync_n;

  // one link head serves all four tiles, as the point engine's answers are already a single stream
  logic head_valid;
  logic head_ready;
  logic [1:0] head_tile;
  logic [1:0] head_op;
  logic [5:0] head_slot;
  logic [191:0] head_data;
  logic head_occupied;
  logic [3:0] tile_ready;
  logic [3:0] tile_empty;

  link_head u_link_head (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .answer_valid(answer_valid),
    .answer_ready(answer_ready),
    .answer_tile(answer_tile),
    .answer_op(answer_op),
    .answer_slot(answer_slot),
    .answer_data(opr_data),
    .readout_owns(links_owned),
    .readout_valid(readout_link_valid),
    .readout_ready(readout_link_ready),
    .readout_tile(readout_link_tile),
    .readout_op(readout_link_op),
    .readout_slot(readout_link_slot),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_tile(head_tile),
    .out_op(head_op),
    .out_slot(head_slot),
    .out_data(head_data),
    .occupied(head_occupied)
  );

  assign head_ready = tile_ready[head_tile];
  assign links_empty = ~head_occupied & (&tile_empty);

  // tile links and scatter tiles
  logic [3:0] tile_link_valid;
  logic [3:0] tile_link_ready;
  logic [1:0] tile_link_op [TILES];
  logic [5:0] tile_link_slot [TILES];
  logic [191:0] tile_link_data [TILES];

  tile_link u_tile_link0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .tile(2'd0),
    .head_valid(head_valid),
    .head_ready(tile_ready[0]),
    .head_tile(head_tile),
    .head_op(head_op),
    .head_slot(head_slot),
    .head_data(head_data),
    .link_valid(tile_link_valid[0]),
    .link_ready(tile_link_ready[0]),
    .link_op(tile_link_op[0]),
    .link_slot(tile_link_slot[0]),
    .link_data(tile_link_data[0]),
    .empty(tile_empty[0])
  );

  tile_link u_tile_link1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .tile(2'd1),
    .head_valid(head_valid),
    .head_ready(tile_ready[1]),
    .head_tile(head_tile),
    .head_op(head_op),
    .head_slot(head_slot),
    .head_data(head_data),
    .link_valid(tile_link_valid[1]),
    .link_ready(tile_link_ready[1]),
    .link_op(tile_link_op[1]),
    .link_slot(tile_link_slot[1]),
    .link_data(tile_link_data[1]),
    .empty(tile_empty[1])
  );

  tile_link u_tile_link2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .tile(2'd2),
    .head_valid(head_valid),
    .head_ready(tile_ready[2]),
    .head_tile(head_tile),
    .head_op(head_op),
    .head_slot(head_slot),
    .head_data(head_data),
    .link_valid(tile_link_valid[2]),
    .link_ready(tile_link_ready[2]),
    .link_op(tile_link_op[2]),
    .link_slot(tile_link_slot[2]),
    .link_data(tile_link_data[2]),
    .empty(tile_empty[2])
  );

  tile_link u_tile_link3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .tile(2'd3),
    .head_valid(head_valid),
    .head_ready(tile_ready[3]),
    .head_tile(head_tile),
    .head_op(head_op),
    .head_slot(head_slot),
    .head_data(head_data),
    .link_valid(tile_link_valid[3]),
    .link_ready(tile_link_ready[3]),
    .link_op(tile_link_op[3]),
    .link_slot(tile_link_slot[3]),
    .link_data(tile_link_data[3]),
    .empty(tile_empty[3])
  );

  scatter_tile u_tile0 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(tile_scan_out[0]),
    .link_valid(tile_link_valid[0]),
    .link_ready(tile_link_ready[0]),
    .link_op(tile_link_op[0]),
    .link_slot(tile_link_slot[0]),
    .link_data(tile_link_data[0]),
    .link_release(tile_release[0]),
    .rdo_valid(rdo_valid[0]),
    .rdo_ready(rdo_ready[0]),
    .rdo_data(rdo_data[191:0]),
    .status_idle(tiles_idle[0])
  );

  scatter_tile u_tile1 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(tile_scan_out[1]),
    .link_valid(tile_link_valid[1]),
    .link_ready(tile_link_ready[1]),
    .link_op(tile_link_op[1]),
    .link_slot(tile_link_slot[1]),
    .link_data(tile_link_data[1]),
    .link_release(tile_release[1]),
    .rdo_valid(rdo_valid[1]),
    .rdo_ready(rdo_ready[1]),
    .rdo_data(rdo_data[383:192]),
    .status_idle(tiles_idle[1])
  );

  scatter_tile u_tile2 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(tile_scan_out[2]),
    .link_valid(tile_link_valid[2]),
    .link_ready(tile_link_ready[2]),
    .link_op(tile_link_op[2]),
    .link_slot(tile_link_slot[2]),
    .link_data(tile_link_data[2]),
    .link_release(tile_release[2]),
    .rdo_valid(rdo_valid[2]),
    .rdo_ready(rdo_ready[2]),
    .rdo_data(rdo_data[575:384]),
    .status_idle(tiles_idle[2])
  );

  scatter_tile u_tile3 (
    .clk(clk),
    .rst_n(partition_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(tile_scan_out[3]),
    .link_valid(tile_link_valid[3]),
    .link_ready(tile_link_ready[3]),
    .link_op(tile_link_op[3]),
    .link_slot(tile_link_slot[3]),
    .link_data(tile_link_data[3]),
    .link_release(tile_release[3]),
    .rdo_valid(rdo_valid[3]),
    .rdo_ready(rdo_ready[3]),
    .rdo_data(rdo_data[767:576]),
    .status_idle(tiles_idle[3])
  );

  // map-update pass-through
  map_pipe u_map_pipe (
    .clk(clk),
    .map_in(map_in),
    .map_out(map_out)
  );

endmodule
