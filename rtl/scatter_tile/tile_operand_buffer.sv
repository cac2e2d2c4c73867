module tile_operand_buffer
  import scu_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [6 * OPERAND_ENTRIES-1:0] load,
  input  logic [191:0]                   data,
  output logic [191:0]                   beats [OPERAND_ENTRIES][6]
);

  // entries of six beats, each beat behind its own gate
  for (genvar entry = 0; entry < OPERAND_ENTRIES; entry++) begin : g_entry
    for (genvar beat = 0; beat < 6; beat++) begin : g_beat
      logic         beat_clk;
      logic [191:0] held;

      clock_gate u_gate (
        .clk(clk),
        .enable(load[6 * entry + beat]),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        held <= data;
      end

      assign beats[entry][beat] = held;
    end
  end

endmodule
