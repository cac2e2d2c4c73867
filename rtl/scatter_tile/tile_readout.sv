module tile_readout (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         read,
  input  logic [7:0]   base,
  output logic         done,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  input  logic [63:0]  read_data [3],
  output logic         rdo_valid,
  input  logic         rdo_ready,
  output logic [191:0] rdo_data
);

  import scu_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    READ,
    LOAD,
    SEND
  } state_t;

  state_t     state;
  logic [7:0] address;
  logic [2:0] row;
  logic       taken;
  logic       clear_end;

  assign taken = (state == SEND) & rdo_ready;
  assign clear_end = (state == CLEAR) & (address == 8'(TILE_ROWS - 1));
  assign done = clear_end | (taken & (row == 3'd5));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= read ? READ : CLEAR;
          end
        end
        CLEAR: begin
          if (clear_end) begin
            state <= IDLE;
          end
        end
        READ: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= SEND;
        end
        SEND: begin
          if (taken) begin
            state <= (row == 3'd5) ? IDLE : READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      address <= read ? base : 8'd0;
      row <= 3'd0;
    end else if ((state == CLEAR) | taken) begin
      address <= address + 8'd1;
      row <= row + 3'd1;
    end
  end

  // the row is zeroed in the cycle it is loaded for sending. nothing else reaches the macros
  // while a read runs, so this cannot be told apart from a write after the transfer.
  assign mem_ce = (state == CLEAR) | (state == READ) | (state == LOAD);
  assign mem_we = (state == CLEAR) | (state == LOAD);
  assign mem_addr = address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rdo_valid <= 1'b0;
    end else if (state == LOAD) begin
      rdo_valid <= 1'b1;
    end else if (taken) begin
      rdo_valid <= 1'b0;
    end
  end

  logic data_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(state == LOAD),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdo_data <= {read_data[2], read_data[1], read_data[0]};
  end

endmodule
