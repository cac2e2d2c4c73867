module tile_lane
  import scu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          checks_enabled,
  input  logic [FMA_LATENCY + 1:0]      valid,
  input  logic [FMA_LATENCY + 1:0][2:0] position,
  input  logic [FMA_ADDEND_CYCLE:0]     first,
  input  logic [FMA_LATENCY + 1:0]      last_pass,
  input  logic                          pair,
  input  logic [1:0]                    entry,
  input  logic [2:0]                    row,
  input  logic [7:0]                    base,
  input  logic [1:0]                    pass,
  input  logic [191:0]                  beats [OPERAND_ENTRIES][6],
  input  logic [63:0]                   read_data [3],
  output logic [2:0]                    mem_ce,
  output logic [2:0]                    mem_we,
  output logic [7:0]                    mem_addr [3],
  output logic [63:0]                   mem_wdata [3]
);

  localparam int WRITE_STAGE = FMA_LATENCY + 1;

  logic [2:0] element;

  assign element = position[0];

  // operands
  logic [2:0]   a_beat;
  logic [2:0]   a_word;
  logic [191:0] a_row;
  logic [191:0] b_row;
  logic [31:0]  a_value;
  logic [31:0]  b_value;
  logic [31:0]  a;
  logic [31:0]  b;

  assign a_beat = pair ? {pass, 1'b0} : row;
  assign a_word = pair ? row : element;

  // the item's entry, by an explicit select since the index has a code with no entry
  logic [191:0] item_beats [6];

  always_comb begin
    item_beats = beats[0];
    for (int e = 1; e < OPERAND_ENTRIES; e++) begin
      if (entry == 2'(e)) begin
        item_beats = beats[e];
      end
    end
  end

  always_comb begin
    case (a_beat)
      3'd0: a_row = item_beats[0];
      3'd1: a_row = item_beats[1];
      3'd2: a_row = item_beats[2];
      3'd3: a_row = item_beats[3];
      3'd4: a_row = item_beats[4];
      default: a_row = item_beats[5];
    endcase
  end

  always_comb begin
    case (pass)
      2'd0: b_row = item_beats[1];
      2'd1: b_row = item_beats[3];
      default: b_row = item_beats[5];
    endcase
  end

  always_comb begin
    case (a_word)
      3'd0: a_value = a_row[31:0];
      3'd1: a_value = a_row[63:32];
      3'd2: a_value = a_row[95:64];
      3'd3: a_value = a_row[127:96];
      3'd4: a_value = a_row[159:128];
      default: a_value = a_row[191:160];
    endcase
  end

  always_comb begin
    case (element)
      3'd0: b_value = b_row[31:0];
      3'd1: b_value = b_row[63:32];
      3'd2: b_value = b_row[95:64];
      3'd3: b_value = b_row[127:96];
      3'd4: b_value = b_row[159:128];
      default: b_value = b_row[191:160];
    endcase
  end

  assign a = pair ? {~a_value[31], a_value[30:0]} : a_value;
  assign b = pair ? b_value : FP32_ONE;

  // row address, carried to the write-back
  logic [7:0] address [1:WRITE_STAGE];

  always_ff @(posedge clk) begin
    address[1] <= base + {5'b0, row};
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      address[stage] <= address[stage - 1];
    end
  end

  // row read, one macro for each even element of the first pass
  logic [2:0] read_request;

  for (genvar macro = 0; macro < 3; macro++) begin : g_read
    assign read_request[macro] = valid[1] & first[1] & ~position[1][0] & (position[1][2:1] == macro);
  end

  // addend select
  localparam int SELECT = FMA_ADDEND_CYCLE;

  logic [31:0] odd_word;
  logic [63:0] read_pair;
  logic [31:0] c;
  logic [31:0] result;

  always_comb begin
    case (position[SELECT][2:1])
      2'd0: read_pair = read_data[0];
      2'd1: read_pair = read_data[1];
      default: read_pair = read_data[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (first[SELECT] & ~position[SELECT][0]) begin
      odd_word <= read_pair[63:32];
    end
  end

  always_comb begin
    if (!first[SELECT]) begin
      c = result;
    end else if (position[SELECT][0]) begin
      c = odd_word;
    end else begin
      c = read_pair[31:0];
    end
  end

  fp32_fma u_fma (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
    .result(result)
  );

  // write-back, one macro after each odd element of the last pass
  logic        capture;
  logic [31:0] even_result;
  logic [31:0] odd_result;
  logic [2:0]  write_request;

  assign capture = valid[FMA_LATENCY] & last_pass[FMA_LATENCY];

  always_ff @(posedge clk) begin
    if (capture & ~position[FMA_LATENCY][0]) begin
      even_result <= result;
    end
    if (capture & position[FMA_LATENCY][0]) begin
      odd_result <= result;
    end
  end

  for (genvar macro = 0; macro < 3; macro++) begin : g_write
    assign write_request[macro] = valid[WRITE_STAGE] & last_pass[WRITE_STAGE] & position[WRITE_STAGE][0] & (position[WRITE_STAGE][2:1] == macro);
    assign mem_ce[macro] = read_request[macro] | write_request[macro];
    assign mem_we[macro] = write_request[macro];
    assign mem_addr[macro] = ({8{read_request[macro]}} & address[1]) | ({8{write_request[macro]}} & address[WRITE_STAGE]);
    assign mem_wdata[macro] = {64{write_request[macro]}} & {odd_result, even_result};
  end

  // a row comes back to its lane at least twelve cycles after it started, when its write-back has
  // already reached the macros, so no in-flight value is ever forwarded. the assertion checks this.
  for (genvar macro = 0; macro < 3; macro++) begin : g_order_check
    for (genvar stage = 2; stage < WRITE_STAGE; stage++) begin : g_stage
      stale_read : assert property (@(posedge clk) disable iff (checks_enabled !== 1'b1)
        !(read_request[macro] & valid[stage] & last_pass[stage] & (position[stage] == 3'(2 * macro + 1)) & (address[stage] == address[1])));
    end
  end

endmodule
