module control_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic [31:0] damping,
  output logic [31:0] huber_threshold,
  output logic        clear_request,
  output logic        readout_request,
  input  logic        clear_ack,
  input  logic        readout_ack,
  input  logic        s_valid,
  input  logic        idle,
  input  logic        core_reset,
  input  logic        input_closed,
  input  logic [31:0] obs_count,
  input  logic [31:0] lmk_count,
  input  logic [31:0] errors,
  input  logic [15:0] frame_errors
);

  import scu_revision_pkg::*;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_DAMPING = 10'h003;
  localparam logic [9:0] ADDRESS_HUBER_THRESHOLD = 10'h004;
  localparam logic [9:0] ADDRESS_OBS_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_LMK_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_ERRORS = 10'h007;
  localparam logic [9:0] ADDRESS_FRAME_ERRORS = 10'h008;
  localparam logic [9:0] ADDRESS_REVISION = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h4253_4355;
  localparam logic [31:0] HUBER_RESET = 32'h7F80_0000;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged[8*byte_index +: 8] = strobe[byte_index] ? new_value[8*byte_index +: 8] : old_value[8*byte_index +: 8];
    end
    return merged;
  endfunction

  // write channel
  // the readies rise in the cycle after both valids are seen, because the port budget leaves no time for a path
  // from valid to ready
  logic write_ready;
  logic write_response;
  logic write_now;
  logic [9:0] write_address;

  assign axi_awready = rst_n & write_ready;
  assign axi_wready = rst_n & write_ready;
  assign write_now = write_ready & axi_awvalid & axi_wvalid;
  assign write_address = axi_awaddr[11:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= ~write_ready & axi_awvalid & axi_wvalid & ~write_response;
      write_response <= write_now | (write_response & ~axi_bready);
    end
  end

  assign axi_bvalid = rst_n & write_response;
  assign axi_bresp = 2'b00;

  // read-write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      damping <= 32'd0;
      huber_threshold <= HUBER_RESET;
    end else if (write_now) begin
      if (write_address == ADDRESS_DAMPING) begin
        damping <= merge_bytes(damping, axi_wdata, axi_wstrb);
      end
      if (write_address == ADDRESS_HUBER_THRESHOLD) begin
        huber_threshold <= merge_bytes(huber_threshold, axi_wdata, axi_wstrb);
      end
    end
  end

  // requests to the core
  logic ctrl_write;
  logic clear_pending;
  logic readout_pending;

  assign ctrl_write = write_now & (write_address == ADDRESS_CTRL) & axi_wstrb[0];

  control_request u_clear_request (
    .clk(clk),
    .rst_n(rst_n),
    .write_one(ctrl_write & axi_wdata[0]),
    .ack(clear_ack),
    .request(clear_request),
    .pending(clear_pending)
  );

  control_request u_readout_request (
    .clk(clk),
    .rst_n(rst_n),
    .write_one(ctrl_write & axi_wdata[1]),
    .ack(readout_ack),
    .request(readout_request),
    .pending(readout_pending)
  );

  // read channel
  logic read_response;
  logic read_take;
  logic [31:0] read_value;

  assign axi_arready = rst_n & ~read_response;
  assign read_take = axi_arvalid & axi_arready;

  always_comb begin
    case (axi_araddr[11:2])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {30'd0, readout_pending, clear_pending};
      ADDRESS_STATUS: read_value = {28'd0, input_closed, core_reset, idle, s_valid};
      ADDRESS_DAMPING: read_value = damping;
      ADDRESS_HUBER_THRESHOLD: read_value = huber_threshold;
      ADDRESS_OBS_COUNT: read_value = obs_count;
      ADDRESS_LMK_COUNT: read_value = lmk_count;
      ADDRESS_ERRORS: read_value = errors;
      ADDRESS_FRAME_ERRORS: read_value = {16'd0, frame_errors};
      ADDRESS_REVISION: read_value = REVISION;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_response <= 1'b0;
    end else begin
      read_response <= read_take | (read_response & ~axi_rready);
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_rvalid = rst_n & read_response;
  assign axi_rresp = 2'b00;

endmodule
