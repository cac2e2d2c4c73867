module pe_answer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         opr_req_valid,
  output logic         opr_req_ready,
  input  logic         opr_req_kind,
  input  logic [4:0]   opr_req_slot_a,
  input  logic [4:0]   opr_req_slot_b,
  input  logic [1:0]   opr_req_tag,
  output logic         camera_request,
  input  logic         camera_queue_full,
  input  logic         rows_ready,
  input  logic [1:0]   camera_tag,
  output logic [2:0]   row_index,
  input  logic [191:0] row_data,
  output logic         camera_done,
  output logic         pair_request,
  output logic [1:0]   pair_macro,
  output logic [5:0]   pair_address,
  input  logic         pair_grant,
  input  logic [255:0] read_data [3],
  output logic         opr_valid,
  input  logic         opr_ready,
  output logic [191:0] opr_data,
  output logic [1:0]   opr_tag,
  output logic         opr_last,
  output logic         idle
);

  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_PAIR = 2'd1;
  localparam logic [1:0] SOURCE_CAMERA = 2'd2;

  // Camera-term requests wait in the camera-term unit, and one pair request is held here.
  logic       pair_valid;
  logic [4:0] slot_a;
  logic [4:0] slot_b;
  logic [1:0] pair_tag;
  logic       accept;

  assign opr_req_ready = rst_n & (opr_req_kind ? ~camera_queue_full : ~pair_valid);
  assign accept = opr_req_valid & opr_req_ready;
  assign camera_request = accept & opr_req_kind;

  always_ff @(posedge clk) begin
    if (accept && !opr_req_kind) begin
      slot_a <= opr_req_slot_a;
      slot_b <= opr_req_slot_b;
      pair_tag <= opr_req_tag;
    end
  end

  // answer in progress
  logic [1:0] source;
  logic [2:0] beat;
  logic       inflight;
  logic [1:0] inflight_macro;
  logic       inflight_last;
  logic [1:0] count;
  logic       write;
  logic       read;
  logic       camera_write;

  // pair beats
  // Y of observation a lies in the odd word of its slot and W of b in the even one.
  assign pair_request = (source == SOURCE_PAIR) & (beat != 3'd6) & (2'(count) + 2'(inflight) < 2'd2);
  assign pair_macro = beat[2:1];
  assign pair_address = beat[0] ? {slot_b, 1'b0} : {slot_a, 1'b1};
  assign camera_write = (source == SOURCE_CAMERA) & (count != 2'd2);
  assign camera_done = camera_write & (beat == 3'd5);
  assign row_index = beat;
  assign write = inflight | camera_write;
  assign read = opr_valid & opr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      source <= SOURCE_NONE;
      beat <= 3'd0;
      inflight <= 1'b0;
      inflight_macro <= 2'd0;
      inflight_last <= 1'b0;
    end else begin
      if (accept && !opr_req_kind) begin
        pair_valid <= 1'b1;
      end else if (inflight && inflight_last) begin
        pair_valid <= 1'b0;
      end
      inflight <= pair_request & pair_grant;
      if (pair_request && pair_grant) begin
        inflight_macro <= pair_macro;
        inflight_last <= beat == 3'd5;
        beat <= beat + 3'd1;
      end
      if (camera_write) begin
        beat <= beat + 3'd1;
      end
      if (source == SOURCE_NONE && !inflight) begin
        beat <= 3'd0;
        if (rows_ready) begin
          source <= SOURCE_CAMERA;
        end else if (pair_valid) begin
          source <= SOURCE_PAIR;
        end
      end else if ((source == SOURCE_PAIR && pair_request && pair_grant && beat == 3'd5) || camera_done) begin
        source <= SOURCE_NONE;
      end
    end
  end

  // output queue
  logic [191:0] write_data;
  logic [1:0]   write_tag;
  logic         write_last;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_clk;
  logic [194:0] entries [2];

  logic [191:0] pair_data;

  always_comb begin
    case (inflight_macro)
      2'd0: pair_data = read_data[0][191:0];
      2'd1: pair_data = read_data[1][191:0];
      default: pair_data = read_data[2][191:0];
    endcase
  end

  assign write_data = inflight ? pair_data : row_data;
  assign write_tag = inflight ? pair_tag : camera_tag;
  assign write_last = inflight ? inflight_last : beat == 3'd5;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [194:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(write & (write_pointer == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      value <= {write_last, write_tag, write_data};
    end

    assign entries[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(write) - 2'(read);
      if (write) begin
        write_pointer <= ~write_pointer;
      end
      if (read) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign opr_valid = count != 2'd0;
  assign opr_data = entries[read_pointer][191:0];
  assign opr_tag = entries[read_pointer][193:192];
  assign opr_last = entries[read_pointer][194];
  assign idle = ~pair_valid & (source == SOURCE_NONE) & ~inflight & (count == 2'd0);

endmodule
