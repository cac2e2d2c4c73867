`timescale 1ns/1ps

module reset_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CONTROL_RESET_CYCLES = 4;
  localparam int CORE_QUIET_CYCLES = 4;
  localparam int CONTROL_QUIET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 64;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int REPORTED_FAILURES = 20;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DAMPING = 12'h00c;
  localparam logic [11:0] ADDRESS_HUBER_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDRESS_OBS_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_LMK_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h01c;
  localparam logic [11:0] ADDRESS_FRAME_ERRORS = 12'h020;
  localparam logic [11:0] ADDRESS_REVISION = 12'h024;

  // Data inputs stay unknown whenever their valid is low, so that none of them can make a control output
  // known by chance.
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ctrl_rst_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 'x;
  logic [23:0] scan_out;
  logic obs_valid = 1'b0;
  logic obs_ready;
  logic [255:0] obs_data = 'x;
  logic readout_valid;
  logic readout_ready = 1'b0;
  logic [191:0] readout_data;
  logic readout_last;
  logic [287:0] map_in = '0;
  logic [287:0] map_out;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = 'x;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = 'x;
  logic [3:0] axi_wstrb = 'x;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = 'x;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  bushlark_scu dut (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_data(obs_data),
    .readout_valid(readout_valid),
    .readout_ready(readout_ready),
    .readout_data(readout_data),
    .readout_last(readout_last),
    .map_in(map_in),
    .map_out(map_out),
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
    .axi_rresp(axi_rresp)
  );

  // clocks: ctrl_clk rises with every second rising edge of clk
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED_FAILURES) begin
      $error("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "RESET FAIL: watchdog");
  end

  // reset windows, in edges counted from each release at the port
  bit core_released = 1'b0;
  bit control_released = 1'b0;
  int core_edges = 0;
  int control_edges = 0;

  always @(posedge clk) begin
    if (core_released) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge ctrl_clk) begin
    if (control_released) begin
      control_edges <= control_edges + 1;
    end
  end

  // map pass-through, driven known from the start
  logic [287:0] map_history [3];
  int map_edges = 0;

  always @(negedge clk) begin
    map_history[2] = map_history[1];
    map_history[1] = map_history[0];
    map_history[0] = map_in;
    map_edges++;
    if (map_edges > 3 && map_out !== map_history[2]) begin
      fail("map_out is not map_in of three cycles before");
    end
    for (int word = 0; word < 9; word++) begin
      map_in[32*word +: 32] = $urandom;
    end
  end

  // Outputs are read at the falling edge of clk, half a cycle away from every rising edge of either clock.
  always @(negedge clk) begin
    if (core_released) begin
      if ($isunknown({obs_ready, readout_valid, readout_last})) begin
        fail($sformatf("core control output unknown: obs_ready %b, readout_valid %b, readout_last %b",
                       obs_ready, readout_valid, readout_last));
      end
      if (readout_valid === 1'b1 && $isunknown(readout_data)) begin
        fail("readout_data unknown while readout_valid is high");
      end
      if (core_edges < CORE_QUIET_CYCLES && (obs_ready !== 1'b0 || readout_valid !== 1'b0)) begin
        fail($sformatf("obs_ready %b or readout_valid %b not low %0d edges after the core reset",
                       obs_ready, readout_valid, core_edges));
      end

      // partitions
      if ($isunknown({dut.u_point_engine.status_idle, dut.u_point_engine.status_landmarks,
                      dut.u_point_engine.status_errors})) begin
        fail($sformatf("point engine status unknown: idle %b, landmarks %h, errors %h",
                       dut.u_point_engine.status_idle, dut.u_point_engine.status_landmarks,
                       dut.u_point_engine.status_errors));
      end
      if (dut.u_point_engine.status_landmarks !== 32'd0 || dut.u_point_engine.status_errors !== 32'd0) begin
        fail("point engine counters not zero after the core reset");
      end
      if ($isunknown({dut.u_point_engine.lmk_valid, dut.u_point_engine.opr_valid})) begin
        fail($sformatf("point engine valid unknown: lmk_valid %b, opr_valid %b", dut.u_point_engine.lmk_valid,
                       dut.u_point_engine.opr_valid));
      end
      // A partition's ready may follow the data of a request while its valid is low, so it is judged
      // only while that valid is not low.
      if ((dut.u_point_engine.obs_valid !== 1'b0 && $isunknown(dut.u_point_engine.obs_ready)) ||
          (dut.u_point_engine.opr_req_valid !== 1'b0 && $isunknown(dut.u_point_engine.opr_req_ready))) begin
        fail($sformatf("point engine ready unknown: obs_valid %b, obs_ready %b, opr_req_valid %b, opr_req_ready %b",
                       dut.u_point_engine.obs_valid, dut.u_point_engine.obs_ready,
                       dut.u_point_engine.opr_req_valid, dut.u_point_engine.opr_req_ready));
      end
      if ($isunknown({dut.u_tile0.status_idle, dut.u_tile0.rdo_valid, dut.u_tile1.status_idle, dut.u_tile1.rdo_valid,
                      dut.u_tile2.status_idle, dut.u_tile2.rdo_valid, dut.u_tile3.status_idle, dut.u_tile3.rdo_valid})) begin
        fail($sformatf("tile status_idle or rdo_valid unknown: %b%b %b%b %b%b %b%b",
                       dut.u_tile0.status_idle, dut.u_tile0.rdo_valid, dut.u_tile1.status_idle, dut.u_tile1.rdo_valid,
                       dut.u_tile2.status_idle, dut.u_tile2.rdo_valid, dut.u_tile3.status_idle, dut.u_tile3.rdo_valid));
      end
      if ((dut.u_tile0.link_valid !== 1'b0 && $isunknown(dut.u_tile0.link_ready)) ||
          (dut.u_tile1.link_valid !== 1'b0 && $isunknown(dut.u_tile1.link_ready)) ||
          (dut.u_tile2.link_valid !== 1'b0 && $isunknown(dut.u_tile2.link_ready)) ||
          (dut.u_tile3.link_valid !== 1'b0 && $isunknown(dut.u_tile3.link_ready))) begin
        fail("tile link_ready unknown while link_valid is not low");
      end
    end

    if (control_released) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        fail($sformatf("AXI4-Lite control output unknown: awready %b, wready %b, bvalid %b, arready %b, rvalid %b",
                       axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
      end
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) begin
        fail("axi_bresp unknown while axi_bvalid is high");
      end
      if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) begin
        fail($sformatf("axi_rdata %h or axi_rresp %b unknown while axi_rvalid is high", axi_rdata, axi_rresp));
      end
      if (control_edges < CONTROL_QUIET_CYCLES &&
          {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite readies or responses not low %0d ctrl_clk edges after the control reset",
                       control_edges));
      end
    end
  end

  // axi4-lite master
  // Inputs change at the falling edge of clk that follows a rising edge of ctrl_clk, and handshakes are read
  // at the falling edge before the next rising edge.
  task automatic after_control_edge();
    do @(negedge clk); while (ctrl_clk !== 1'b1);
  endtask

  task automatic before_control_edge();
    do @(negedge clk); while (ctrl_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    after_control_edge();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    do before_control_edge(); while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
    after_control_edge();
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    do before_control_edge(); while (axi_bvalid !== 1'b1);
    if (axi_bresp !== 2'b00) begin
      fail($sformatf("write to %h answered %b", address, axi_bresp));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    after_control_edge();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do before_control_edge(); while (axi_arready !== 1'b1);
    after_control_edge();
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    do before_control_edge(); while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    if (axi_rresp !== 2'b00) begin
      fail($sformatf("read of %h answered %b", address, axi_rresp));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    axi_read(address, data);
    $display("register %h reads %h", address, data);
    if ($isunknown(data)) begin
      fail($sformatf("register %h reads %h", address, data));
    end else if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  // Release phases are kept off the edges of both clocks.
  function automatic real phase(int choices);
    real offsets [4] = '{0.15, 0.35, 0.65, 0.85};
    int choice;
    choice = $urandom_range(choices - 1);
    return (choice / 4 + offsets[choice % 4]) * PERIOD_NS;
  endfunction

  // Both resets fall from unknown before the first clock edge, which clears the synchronizers at once. No
  // edge is then taken with a synchronizer's output unknown, where an if on the reset would pick its else.
  initial begin
    readout_ready = $urandom_range(1);
    $display("start: both resets asserted from an unknown level, readout_ready %b", readout_ready);
    #(PERIOD_NS / 8.0);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(phase(4));
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("%0.3f ns: core reset released after %0d rising edges of clk", $realtime, CORE_RESET_CYCLES);
      end
      begin
        repeat (CONTROL_RESET_CYCLES) @(posedge ctrl_clk);
        #(phase(8));
        ctrl_rst_n = 1'b1;
        control_released = 1'b1;
        $display("%0.3f ns: control reset released after %0d rising edges of ctrl_clk", $realtime,
                 CONTROL_RESET_CYCLES);
      end
    join

    // registers after both resets
    wait (core_edges >= CORE_QUIET_CYCLES && control_edges >= CONTROL_QUIET_CYCLES);
    expect_register(ADDRESS_ID, 32'hffffffff, 32'h42534355);
    expect_register(ADDRESS_CTRL, 32'h00000003, 32'h0);
    expect_register(ADDRESS_DAMPING, 32'hffffffff, 32'h0);
    expect_register(ADDRESS_HUBER_THRESHOLD, 32'hffffffff, 32'h7f800000);
    expect_register(ADDRESS_OBS_COUNT, 32'hffffffff, 32'h0);
    expect_register(ADDRESS_LMK_COUNT, 32'hffffffff, 32'h0);
    expect_register(ADDRESS_ERRORS, 32'hffffffff, 32'h0);
    expect_register(ADDRESS_FRAME_ERRORS, 32'h0000ffff, 32'h0);
    expect_register(ADDRESS_REVISION, 32'h0, 32'h0);
    axi_write(ADDRESS_DAMPING, 32'h3c23d70a);
    expect_register(ADDRESS_DAMPING, 32'hffffffff, 32'h3c23d70a);

    // IDLE set and S_VALID, CORE_RESET and INPUT_CLOSED clear once the core has settled
    repeat (SETTLE_CYCLES) @(posedge clk);
    expect_register(ADDRESS_STATUS, 32'h0000000f, 32'h00000002);
    repeat (SETTLE_CYCLES) @(negedge clk);

    if (failures > 0) begin
      $display("RESET FAIL: %0d failed checks", failures);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
