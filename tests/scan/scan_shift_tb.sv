`timescale 1ns/1ps

module scan_shift_tb;

  import scan_setup::*;

  localparam int PATTERN_BITS = 512;
  localparam int CYCLES = LONGEST + PATTERN_BITS;
  localparam int SHORTEST_WINDOW = 256;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  bit [31:0] state [CHAINS];

  scan_dut dut (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan clock, 100 MHz
  initial begin
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  initial begin
    #((CYCLES + 100) * 10);
    $fatal(1, "SCAN FAIL: watchdog");
  end

  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // 1 if output chain out gives input chain in back after delay cycles with the stated inversion, an
  // unknown output bit counting as a difference
  function automatic bit reproduces(int out, int in, int delay, bit inverted);
    for (int n = delay; n < CYCLES; n++) begin
      if (seen[out][n] !== (sent[in][n - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string diagnose(int out);
    for (int in = 0; in < CHAINS; in++) begin
      for (int delay = 1; delay <= CYCLES - SHORTEST_WINDOW; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (reproduces(out, in, delay, inverted[0])) begin
            return $sformatf("gives scan_in[%0d] back after %0d cycles, %s", in, delay,
                             inverted ? "inverted" : "not inverted");
          end
        end
      end
    end
    return "gives back no input pattern";
  endfunction

  initial begin
    int failures;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
    end

    // Each bit is driven before its rising edge and the output is read at the falling edge before the
    // next, so seen[n] holds what n rising edges made of the bits sent before them.
    for (int n = 0; n < CYCLES; n++) begin
      if (n > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][n] = scan_out[chain];
        sent[chain][n] = next_bit(chain);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][n];
      end
    end

    // A chain of L registers gives the pattern back after L cycles, complemented when the trace counts an
    // odd number of inversions in its stages and links.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (reproduces(chain, chain, LENGTHS[chain], INVERTED[chain])) begin
        $display("chain %0d (%s): %0d registers, pattern back after %0d cycles%s", chain, OWNERS[chain],
                 LENGTHS[chain], LENGTHS[chain], INVERTED[chain] ? ", inverted" : "");
      end else begin
        $display("chain %0d (%s): %0d registers expected, %s, output %s", chain, OWNERS[chain], LENGTHS[chain],
                 INVERTED[chain] ? "inverted" : "not inverted", diagnose(chain));
        failures++;
      end
    end

    $display("%0d chains, %0d scan registers, %0d cycles shifted", CHAINS, SCAN_REGISTERS, CYCLES);
    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
