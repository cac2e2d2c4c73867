module link_head (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         answer_valid,
  output logic         answer_ready,
  input  logic [1:0]   answer_tile,
  input  logic [1:0]   answer_op,
  input  logic [5:0]   answer_slot,
  input  logic [191:0] answer_data,
  input  logic         readout_owns,
  input  logic         readout_valid,
  output logic         readout_ready,
  input  logic [1:0]   readout_tile,
  input  logic [1:0]   readout_op,
  input  logic [5:0]   readout_slot,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_tile,
  output logic [1:0]   out_op,
  output logic [5:0]   out_slot,
  output logic [191:0] out_data,
  output logic         occupied
);

  // only tile, op and slot are switched, as clear and read operations carry no data
  logic in_valid;
  logic in_ready;
  logic [201:0] in_beat;

  assign in_valid = readout_owns ? readout_valid : answer_valid;
  assign in_beat[201:200] = readout_owns ? readout_tile : answer_tile;
  assign in_beat[199:198] = readout_owns ? readout_op : answer_op;
  assign in_beat[197:192] = readout_owns ? readout_slot : answer_slot;
  assign in_beat[191:0] = answer_data;
  assign answer_ready = ~readout_owns & in_ready;
  assign readout_ready = readout_owns & in_ready;

  logic main_valid;
  logic skid_valid;
  logic take_in;
  logic take_out;
  logic main_load;
  logic skid_load;

  // skid handshake
  assign in_ready = ~skid_valid;
  assign take_in = in_valid & ~skid_valid;
  assign take_out = main_valid & out_ready;
  assign main_load = (~main_valid | take_out) & (skid_valid | take_in);
  assign skid_load = take_in & main_valid & ~take_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= skid_valid | take_in | (main_valid & ~take_out);
      skid_valid <= skid_load | (skid_valid & main_valid & ~take_out);
    end
  end

  // beat registers
  logic main_clk;
  logic skid_clk;
  logic [201:0] main_beat;
  logic [201:0] skid_beat;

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
    main_beat <= skid_valid ? skid_beat : in_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_beat;
  end

  assign out_valid = main_valid;
  assign out_tile = main_beat[201:200];
  assign out_op = main_beat[199:198];
  assign out_slot = main_beat[197:192];
  assign out_data = main_beat[191:0];
  assign occupied = main_valid;

endmodule
