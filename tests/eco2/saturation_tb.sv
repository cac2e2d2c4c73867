`timescale 1ns/1ps

module saturation_tb;

  bushlark_scu_tb bench ();

  // loads of OBS_COUNT into the view, as scripts/eco2_deposit.py writes them
  always @(bench.deposits_requested) begin
    if (bench.deposits_requested != bench.deposits_done) begin
      `include "obs_count_deposit.svh"
      if (bench.trace) $display("cycle %0d: OBS_COUNT loaded with %h", bench.cycle, bench.deposit_value);
      bench.deposits_done = bench.deposits_requested;
    end
  end

  // The bench ends the run with $finish, so the verdict is given here.
  final begin
    $display("%0d loads of OBS_COUNT in case %s", bench.deposits_done, bench.test_name);
    if (bench.passed && bench.test_name == "eco2_saturation" && bench.deposits_done > 0)
      $display("SATURATION PASS");
    else
      $display("SATURATION FAIL");
  end

endmodule
