module pe_store (
  input  logic         observation_write_request,
  input  logic         observation_write_urgent,
  input  logic [1:0]   observation_write_macro,
  input  logic [5:0]   observation_write_address,
  input  logic [255:0] observation_write_data,
  output logic         observation_write_grant,
  input  logic         product_write_request,
  input  logic [1:0]   product_write_macro,
  input  logic [5:0]   product_write_address,
  input  logic [255:0] product_write_data,
  output logic         product_write_grant,
  input  logic         half_request,
  input  logic [1:0]   half_macro,
  input  logic [5:0]   half_address,
  output logic         half_grant,
  input  logic [2:0]   camera_request,
  input  logic [5:0]   camera_address [3],
  output logic [2:0]   camera_grant,
  input  logic         pair_request,
  input  logic [1:0]   pair_macro,
  input  logic [5:0]   pair_address,
  output logic         pair_grant,
  input  logic [2:0]   stage_request,
  input  logic [5:0]   stage_address,
  output logic [2:0]   stage_grant,
  output logic [2:0]   sram_ce,
  output logic [2:0]   sram_we,
  output logic [5:0]   sram_address [3],
  output logic [255:0] sram_wdata
);

  // One write goes in a cycle, over one data bus. Finished cross-block columns come first,
  // then Y words, then the camera-row halves written at arrival.
  logic         observation_first;
  logic [1:0]   write_macro;
  logic [5:0]   write_address;
  logic         writing;

  assign observation_first = observation_write_request & (observation_write_urgent | ~product_write_request);
  assign observation_write_grant = observation_first;
  assign product_write_grant = product_write_request & ~observation_first;
  assign writing = observation_write_request | product_write_request;
  assign write_macro = observation_first ? observation_write_macro : product_write_macro;
  assign write_address = observation_first ? observation_write_address : product_write_address;
  assign sram_wdata = observation_first ? observation_write_data : product_write_data;

  // reads on the other macros
  // Y halves come first, then camera rows, pair beats and cross-block stages.
  logic [2:0] half_on;
  logic [2:0] pair_on;

  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    logic write_here;

    assign write_here = writing & (write_macro == 2'(macro));
    assign half_on[macro] = ~write_here & half_request & (half_macro == 2'(macro));
    assign camera_grant[macro] = ~write_here & ~half_on[macro] & camera_request[macro];
    assign pair_on[macro] = ~write_here & ~half_on[macro] & ~camera_request[macro] & pair_request & (pair_macro == 2'(macro));
    assign stage_grant[macro] = ~write_here & ~half_on[macro] & ~camera_request[macro] & ~pair_on[macro] & stage_request[macro];
    assign sram_ce[macro] = write_here | half_on[macro] | camera_request[macro] | pair_on[macro] | stage_request[macro];

    assign sram_we[macro] = write_here;

    always_comb begin
      if (write_here) begin
        sram_address[macro] = write_address;
      end else if (half_on[macro]) begin
        sram_address[macro] = half_address;
      end else if (camera_request[macro]) begin
        sram_address[macro] = camera_address[macro];
      end else if (pair_on[macro]) begin
        sram_address[macro] = pair_address;
      end else begin
        sram_address[macro] = stage_address;
      end
    end
  end

  assign half_grant = half_on != 3'd0;
  assign pair_grant = pair_on != 3'd0;

endmodule
