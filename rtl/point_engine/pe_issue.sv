module pe_issue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       inverse_ready,
  input  logic       accumulate_active,
  input  logic       accumulate_lane,
  input  logic       accumulate_startable,
  input  logic       product_active,
  input  logic       product_lane,
  input  logic       product_startable,
  input  logic [1:0] camera_active,
  input  logic [1:0] camera_available,
  output logic       inverse_take,
  output logic       accumulate_go,
  output logic       accumulate_start,
  output logic       product_go,
  output logic       product_start,
  output logic       accumulate_start_lane,
  output logic       product_start_lane,
  output logic [1:0] camera_start,
  output logic [3:0] select_0,
  output logic [3:0] select_1,
  output logic [1:0] steal_window
);

  // lanes held by running blocks
  logic [1:0] occupied;

  assign occupied[0] = (accumulate_active & ~accumulate_lane) | (product_active & ~product_lane) | camera_active[0];
  assign occupied[1] = (accumulate_active & accumulate_lane) | (product_active & product_lane) | camera_active[1];

  // A slot is stolen from a block only when the last six cycles of its lane held no other steal,
  // so every dependent op finds its producer six or seven cycles back.
  logic [1:0] steal_now;
  logic [5:0] history [2];
  logic [1:0] stealable;

  for (genvar lane = 0; lane < 2; lane++) begin : g_stealable
    assign stealable[lane] = occupied[lane] & ~camera_active[lane] & ~steal_now[lane] & (history[lane][4:0] == 5'd0);
    assign steal_window[lane] = history[lane] != 6'd0;
  end

  // inverse op placement
  logic [1:0] inverse_on;

  always_comb begin
    inverse_on = 2'b00;
    if (inverse_ready) begin
      if (!occupied[0]) begin
        inverse_on = 2'b01;
      end else if (!occupied[1]) begin
        inverse_on = 2'b10;
      end else if (stealable[0]) begin
        inverse_on = 2'b01;
      end else if (stealable[1]) begin
        inverse_on = 2'b10;
      end
    end
  end

  assign inverse_take = inverse_on != 2'b00;

  // block starts
  // Camera terms go first, then products, then accumulation.
  logic [1:0] open;
  logic       product_start_0;
  logic       product_start_1;
  logic       accumulate_start_0;
  logic       accumulate_start_1;

  assign open = ~occupied & ~inverse_on;

  always_comb begin
    camera_start = 2'b00;
    product_start_0 = 1'b0;
    product_start_1 = 1'b0;
    accumulate_start_0 = 1'b0;
    accumulate_start_1 = 1'b0;
    if (open[0]) begin
      if (camera_available[0]) begin
        camera_start[0] = 1'b1;
      end else if (product_startable) begin
        product_start_0 = 1'b1;
      end else if (accumulate_startable) begin
        accumulate_start_0 = 1'b1;
      end
    end
    if (open[1]) begin
      if (camera_start[0] ? camera_available[1] : camera_available[0]) begin
        camera_start[1] = 1'b1;
      end else if (product_startable && !product_start_0) begin
        product_start_1 = 1'b1;
      end else if (accumulate_startable && !accumulate_start_0) begin
        accumulate_start_1 = 1'b1;
      end
    end
  end

  assign product_start = product_start_0 | product_start_1;
  assign accumulate_start = accumulate_start_0 | accumulate_start_1;
  assign product_start_lane = product_start_1;
  assign accumulate_start_lane = accumulate_start_1;

  // block advance
  logic [1:0] stolen;

  assign stolen = inverse_on & occupied;
  assign accumulate_go = accumulate_active & ~stolen[accumulate_lane];
  assign product_go = product_active & ~stolen[product_lane];

  // lane selects
  logic [3:0] select_next [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_select
    assign select_next[lane][0] = (accumulate_go & (accumulate_lane == 1'(lane))) | (lane == 0 ? accumulate_start_0 : accumulate_start_1);
    assign select_next[lane][1] = (product_go & (product_lane == 1'(lane))) | (lane == 0 ? product_start_0 : product_start_1);
    assign select_next[lane][2] = camera_active[lane] | camera_start[lane];
    assign select_next[lane][3] = inverse_on[lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_0 <= 4'd0;
      select_1 <= 4'd0;
      steal_now <= 2'b00;
      history[0] <= 6'd0;
      history[1] <= 6'd0;
    end else begin
      select_0 <= select_next[0];
      select_1 <= select_next[1];
      steal_now <= stolen;
      history[0] <= {history[0][4:0], steal_now[0]};
      history[1] <= {history[1][4:0], steal_now[1]};
    end
  end

endmodule
