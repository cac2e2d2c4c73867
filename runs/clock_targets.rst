Clock targets of the three-entry layouts
========================================

The release run of 7c8d670 and 0810bae (``signoff_release.rst``) signed off every level, but ``make clock-tree`` failed
in all six revisions, and the low-power revision missed flat setup by 9.0 ps. This record holds the causes, the changes
and the runs that followed. Sign-off runs were made on the release run's clone (``/var/cache`` build folder, THREADS=4,
``signoff run -j 11`` or ``-j 12 --record``), one at a time; trials were laid out in the working build at THREADS=4 and
timed on the flow's own extraction, which read the release run's grade tile within 1.2 ps of the sign-off's.

Base, final and ECO 1 tops with the bounded tree
------------------------------------------------

Commit cee9edf bounds every top's tree to 20 ps of skew and brings the 900 MHz tops' own registers 20 ps ahead
(``rate.rst``, Clock targets of the new tops). The three tops were laid out again at commit 0e92224 (2 minutes each) on
the partitions of the release run of 7c8d670, whose inputs are unchanged, and signed off with their own checks.

.. code-block:: text

   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco1: 31 passed; not applicable: antenna, rebuilt, record
   clock func SS core_clk all: 35348 sinks, latency 346.6 to 382.1 ps, mean 367.0 ps, skew 35.5 ps (limits 400.0 and 55.0 ps) PASS
   clock func FF core_clk top: 4527 sinks, latency 205.2 to 222.6 ps, mean 212.4 ps, skew 17.4 ps (limits 240.0 and 30.0 ps) PASS
   clock func SS core_clk top: 4527 sinks, latency 358.3 to 394.7 ps, mean 377.8 ps, skew 36.5 ps (limits 380.0 and 35.0 ps) FAIL

The first two clock lines are the base's and the final revision's, the third ECO 1's. Scan shift through all 24 chains,
four-state reset (12 runs) and flat timing passed in all three revisions, and every clock target of the base and final
revisions was met.

.. list-table:: Clock figures at SS / FF (ps), limits in brackets
   :header-rows: 1

   * - group
     - base
     - final
     - ECO 1
   * - top's registers, latest (380 / 240)
     - 372.1 / 237.6
     - 352.6 / 222.6
     - 394.7 / 248.7
   * - top's registers, skew (35 / 30)
     - 25.5 / 25.1
     - 21.7 / 17.4
     - 36.5 / 23.2
   * - each tile, latest (400 / 255)
     - 382.1 / 245.2
     - 367.3 / 237.7
     - 410.9 / 263.8
   * - every ``core_clk`` register, skew (55 / 45)
     - 35.5 / 32.8
     - 43.0 / 32.5
     - 52.6 / 38.8
   * - control registers, latest (410 / 225)
     - 383.4 / 210.6
     - 370.8 / 195.6
     - 415.4 / 218.0
   * - flat setup at SS, hold at FF
     - +46.7 / +8.9
     - +60.2 / +8.8
     - +60.2 / +8.8

ECO 1's whole tree came about 35 ps later than the final revision's, although both take the same partitions and
floorplan. On the tree stage's estimate, the path to tile 1's clock pin passes the same five buffers in both, but reaches
the pin at 255.3 ps against 199.4: the builder gave the trunk smaller cells (``clkbuf_1_0_0_clk`` BUFx10 against
BUFx12f) and hung the tiles' branch on ``clkbuf_3_2__f_clk`` together with two far branches of top registers, 33.4 fF of
wire against 4.4 fF. The tree is balanced to its latest sink, so the top's registers and the control clock followed.
The register lead then moved ECO 1's subtrees by -18.2 to -32.9 ps where it aimed at -20, which spread the top's
registers over 36.5 ps.

A trial sized the buffers on the way to the partitions' pins for the earliest latest pin after the register lead
(working build, tree stage's estimate): tile 1's pin came 16 ps earlier (239.3 ps) and the top's registers' mean 17 ps
earlier (394.4 ps), still about 30 ps after the final revision's, and their spread grew to 38.7 ps. It would likely
have met the latency targets but not the top's skew, so it was not taken, and ECO 1's clock targets stay open
(``signoff/pending``).

Tiles at 1.000 ns
-----------------

The grade tile's registers spread over 24.0 ps at SS in the release run of 0810bae, and the low-power tile's over 33.9
ps (20). Read on the release run's tiles with the sign-off's parasitics:

* In the grade tile the SRAM clock pins were the extremes: +13.8, -3.7 and -13.4 ps from the registers' mean, while the
  registers spread over 16.5 ps. ``flow/macro_clock.tcl`` estimated the SRAMs' new clock nets with the signal wires'
  values, since the timer does not count them in its clock network: on the final database that estimate read the two
  42 um wires up the channels 9 to 13 ps slower than the extraction, and with the clock's M5 values it read within 3 ps.
  The tree buffers that the script resized afterwards moved the SRAMs' feeds again, and a buffer sized by its own output
  arrival passed a slower slew on: the leaves behind ``clkbuf_3_1_0_clk`` (BUFx24 to BUFx6f) came 10 ps late.
* In the low-power tile the gated lane branches came up to 18 ps after the registers' mean (``u_odd_gate``: an extra
  buffer level over 4 to 7 registers a leaf) and the light leaves by the SRAMs 16 ps before it.

Commit 2540422: the SRAM buffers are chosen with every wire at the clock's M5 values and sized again after the tree
buffers; a resized tree buffer keeps the arrival at a register behind it; the SRAM pins aim 5 ps after the registers'
mean, since routed they came 4 to 6 ps before their estimated place; the low-power tile's tree is bounded to 20 ps.

.. list-table:: Trials, spread of the registers and SRAM pins on the flow's extraction (ps)
   :header-rows: 1

   * - trial
     - grade tile
     - low-power tile
   * - release run's layouts
     - 28.5 (registers 17.2)
     - 38.1 (registers 33.3)
   * - clock values for the SRAM nets, aim at the mean
     - 15.7
     - 38.1
   * - and the low-power tree bounded to 20 ps
     - -
     - 21.3, mean latency +3 ps
   * - bounded to 15 ps
     - -
     - 47.6, mean latency +27 ps
   * - grade tree bounded to 20 ps
     - 11.7, mean latency +36 ps
     - -
   * - aim 5 ps after the mean, more feeds and sizes, tree buffers sized by a register behind them (2540422)
     - 15.4
     - 19.3

The same commit gives the tiles' ``scan_out`` ports 700 ps outside at 1.000 ns. The tile had given them the 400 ps of a
registered link, but they run without a register to the top's ports, whose 500 ps outside and about 140 ps of wire
leave less, and the low-power tile's power recovery slowed its last scan register's output: the top's
``scan_out[15]`` and ``[23]`` missed flat setup by 9.0 ps at SS, which the low-power top's own flow had read as
-22.8 ps.

Scan enable and SRAM data slew
------------------------------

The first sign-off of the grade tile after 2540422 failed its electrical check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 87 s
           fail slew/func/SS: 1 pins over; worst u_readout.u_gate.u_icg/SE 0.3347 ns (at most 0.32)

Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so the timer gives their nets no slew and design repair
never sees them, while the sign-off reads slew at every pin. Commit 38bd56a lifts the case analysis in the func mode
around design repair in the grade tile's tree and route stages (``repair_design_free``); the trial passed the electrical
check alone (``signoff run --only electrical``, 13 of 13) and the grade tile then signed off
(``SIGNOFF PASS scatter_tile_1ghz: 29 passed``). ``repair_design -case_ports`` left the layout unchanged.

The low-power tile of 2540422 failed the same check on eight pins of the scan enable's buffers (up to 347.4 ps). With
the case analysis lifted there as well, three SRAM write-data nets left the route stage at up to 378.9 ps: design repair
on the global routes had met every limit, and the hold buffers, legalization and incremental routes that follow took
them over. Lifted in the tree stage alone, 28 spare registers' SE pins read up to 416.1 ps.

Grade and ECO 2 at 38bd56a
--------------------------

The grade tile, the grade top and ECO 2's top were laid out again at 38bd56a on the clone, the grade point engine being
the release run's (its inputs are unchanged), and signed off one at a time with their own checks.

.. code-block:: text

   SIGNOFF PASS scatter_tile_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco2: 31 passed; not applicable: antenna, rebuilt, record
   clock func SS core_clk top: 4607 sinks, latency 324.1 to 364.8 ps, mean 341.8 ps, skew 40.7 ps (limits 380.0 and 35.0 ps) FAIL
   clock func SS core_clk u_tile1: 5718 sinks, latency 391.6 to 405.5 ps, mean 398.8 ps, skew 13.9 ps (limits 400.0 and 20.0 ps) FAIL
   flat func SS setup: worst slack -5.8 ps, total negative slack -5.8 ps, groups asynchronous core_clk ctrl_clk

The first clock line is the grade's, the second and the flat line ECO 2's. The grade tile's equivalence run on its final
netlist (four retimed bits) gave EQUIVALENT. Scan shift, four-state reset, ECO 2's proof and its bench wrapper at the
counter's maximum passed; flat timing passed for the grade and failed for ECO 2.

.. list-table:: Clock figures at SS / FF (ps), limits in brackets
   :header-rows: 1

   * - group
     - grade
     - ECO 2
   * - top's registers, latest (380 / 240)
     - 364.8 / 224.1
     - 382.8 / 247.4
   * - top's registers, skew (35 / 30)
     - 40.7 / 26.0
     - 19.8 / 15.4
   * - point engine, latest (390 / 250)
     - 374.3 / 237.0
     - 400.3 / 260.3
   * - each tile, latest (400 / 255), skew (20 / 20)
     - 375.0 / 240.7, 13.9 / 15.3
     - 405.5 / 265.6, 13.9 / 15.3
   * - every ``core_clk`` register, skew (55 / 45)
     - 52.1 / 43.6
     - 42.6 / 33.6
   * - flat setup at SS, hold at FF
     - +36.8 / +7.7
     - -5.8 / +6.4

The tiles now meet their skew in both. The grade top's own registers spread over 40.7 ps: on the tree stage's estimate
the register lead took ``clkbuf_5_0__f_clk`` out of the subtree under ``clkbuf_4_0_0_clk`` and then fed that subtree from
an earlier net through a BUFx4f, after which its registers lay from 358 to 388 ps, where the other subtree's came to
about 360. A lead of 20 ps in place of 30 (trial, tree stage's estimate) spread them from 350.8 to 411.0 ps, and a
candidate score that also counts the spread a move adds left every choice as it was; neither is taken. ECO 2's tree came
about 20 ps after the grade's everywhere, as ECO 1's after the final revision's, so its skews meet their targets and its
latencies do not. Its flat setup miss is a port path, ``obs_data[225]`` to ``u_obs_input.ready``, whose input delay counts
from a register of the late tree: 415.3 ps at launch against 345.1 ps at capture with the 5% derates.

Low-power revision at 4cc1d96 and 4f38a25
-----------------------------------------

The low-power tile laid out at 4cc1d96 failed its sign-off on the clock slew at the registers, and its top on the
``levels`` check that follows from it:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 275 s
           fail slew/func/TT: 65.83 ps (at most 60), g_lane[0].u_lane.even_result[31]$_DFF_P_/CLK; 9 of 5711 pins over

Bounded to 20 ps, the tree drove the 32 registers behind ``g_lane[0].u_lane.u_even_gate`` from one BUFx24. Commit
4f38a25 limits the slew at the tile's registers to 50 ps (the builder aims at four fifths of it); a trial passed the
clock and electrical checks alone, and the tile's mean insertion delay rose from 228.8 to 247.8 ps on the flow's
extraction. The tile and the top were laid out again at 4f38a25 on the release run's point engine.

.. code-block:: text

   SIGNOFF PASS scatter_tile_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func SS setup: worst slack 25.4 ps, total negative slack 0.0 ps, groups asynchronous core_clk ctrl_clk
   clock func SS core_clk u_tile1: 5714 sinks, latency 405.3 to 422.1 ps, mean 411.5 ps, skew 16.8 ps (limits 400.0 and 20.0 ps) FAIL
   clock func SS core_clk top: 4594 sinks, latency 348.8 to 398.0 ps, mean 372.5 ps, skew 49.2 ps (limits 380.0 and 35.0 ps) FAIL

Scan shift, four-state reset, ECO 2's proof and its bench wrapper passed, and flat timing passed in both modes (hold
+4.9 ps at FF, inside the point engine as alone). The scan outputs that missed by 9.0 ps now meet with the tiles' 700 ps
budget. The clock targets are missed further than before: the tiles' registers come about 20 ps later, the top's tree
reaches tiles 1 and 3 13 ps after tiles 0 and 2 (187.1 against 173.9 ps), and the register lead left the top's own
registers over 49.2 ps. Every sink lies within 73.5 ps at SS and 59.4 ps at FF (55 and 45).

ECO tops at 38e5ecb
-------------------

Commit 38e5ecb sizes the ECO tops' tree buffers on the way to the partitions' pins for the earliest latest pin, after the
register lead (plan, Clock trees with spares). On the tree stage's estimate it brought ECO 1's latest partition pin from
255.4 to 239.4 ps and ECO 2's from 247.4 to 219.3 ps. Both tops were laid out again on the clone and signed off, with
their own checks.

.. code-block:: text

   SIGNOFF PASS bushlark_scu-eco1: 31 passed; not applicable: antenna, rebuilt, record
   clock func SS core_clk top: 4527 sinks, latency 342.1 to 378.3 ps, mean 361.8 ps, skew 36.2 ps (limits 380.0 and 35.0 ps) FAIL
   clock func SS ctrl_clk top: 107 sinks, latency 411.9 to 414.7 ps, mean 413.1 ps, skew 2.8 ps (limits 410.0 and 15.0 ps) FAIL

ECO 1's tiles now reach 395.4 ps at SS and 253.1 ps at FF (400 and 255), every sink lies within 53.4 and 39.3 ps, and
scan, reset and flat timing (+60.2 ps at SS, +8.8 ps at FF) pass. Two targets stay missed: the top's own registers spread
over 36.2 ps, as before the change, and the control registers come to 414.7 ps. The control clock's chain of BUFx2 cells
ended 10.7 ps after the core clock's mean on the estimate (11 cells of 22.8 ps), and the extraction put it 37 ps after
the mean of every core register.

.. code-block:: text

   SIGNOFF PASS bushlark_scu-eco2: 31 passed; not applicable: antenna, rebuilt, record
   clock func SS core_clk all: 36687 sinks, latency 343.7 to 380.6 ps, mean 363.9 ps, skew 36.9 ps (limits 400.0 and 55.0 ps) PASS
   flat func SS setup: worst slack 14.1 ps, total negative slack 0.0 ps, groups asynchronous core_clk ctrl_clk

ECO 2 meets every clock target in both modes at both corners, and its flat timing passes (+14.1 ps at SS, +7.7 ps at
FF), with scan, reset, its proof and its bench wrapper. The top's own registers lie from 343.7 to 366.6 ps at SS (22.9 ps
of skew), the point engine's to 380.6 ps and the tiles' to 376.1 ps.

.. list-table:: ECO tops at 38e5ecb against their runs at 0e92224 and 38bd56a, SS / FF (ps)
   :header-rows: 1

   * - group
     - ECO 1 before
     - ECO 1 at 38e5ecb
     - ECO 2 before
     - ECO 2 at 38e5ecb
   * - top's registers, latest (380 / 240)
     - 394.7 / 248.7
     - 378.3 / 237.4
     - 382.8 / 247.4
     - 366.6 / 232.6
   * - top's registers, skew (35 / 30)
     - 36.5 / 23.2
     - 36.2 / 23.4
     - 19.8 / 15.4
     - 22.9 / 17.4
   * - point engine, latest (390 / 250)
     - 386.6 / 249.4
     - 379.3 / 240.9
     - 400.3 / 260.3
     - 380.6 / 242.4
   * - tiles, latest (400 / 255)
     - 410.9 / 263.8
     - 395.4 / 253.1
     - 405.5 / 265.6
     - 376.1 / 243.0
   * - control registers, latest (410 / 225)
     - 415.4 / 218.0
     - 414.7 / 217.5
     - 387.0 / 214.5
     - 385.8 / 213.2
   * - flat setup at SS, hold at FF
     - +60.2 / +8.8
     - +60.2 / +8.8
     - -5.8 / +6.4
     - +14.1 / +7.7

ECO 1 at 285de9a
----------------

ECO 1's control clock now aims 20 ps before the core clock's mean, as the grade's does: the chain took 10 BUFx2 in
place of 11 and ended 12.1 ps before the mean on the estimate.

.. code-block:: text

   SIGNOFF PASS bushlark_scu-eco1: 31 passed; not applicable: antenna, rebuilt, record
   clock func SS core_clk top: 4527 sinks, latency 341.2 to 376.9 ps, mean 362.2 ps, skew 35.7 ps (limits 380.0 and 35.0 ps) FAIL
   clock func SS ctrl_clk top: 107 sinks, latency 390.7 to 394.2 ps, mean 392.7 ps, skew 3.6 ps (limits 410.0 and 15.0 ps) PASS

The control registers meet their latency, and scan, reset and flat timing (+60.2 ps at SS, +8.8 ps at FF, hold between
the clocks +18.4 ps at SS) pass. The top's own registers still spread over 35.7 ps against 35: on the tree stage's
estimate the lead moved ECO 1's subtrees by -16.4 to -20.3 ps, and the sizing of the way to the partitions moved those
that share its buffers again, so they lay from 376 to 406 ps. This stays open.

Power on the new layouts
------------------------

``make power-run`` was run on the clone for each revision once its levels were signed off, the simulation at two to six
threads (about 40 minutes at two) and each corner in a session of its own. ECO 1's and the grade's figures replace those
of the layouts of e03beca.

.. list-table:: Cells' power in the sustained workload at TT (mW), SRAMs apart
   :header-rows: 1

   * - revision
     - layouts
     - cells
     - of which the clock tree
     - tiles, each
     - point engine
   * - ECO 1, 900 MHz
     - top 285de9a
     - 38.62
     - -
     - -
     - -
   * - 1.0 GHz grade
     - tile and top 38bd56a
     - 44.52
     - 9.05 (2,418 cells)
     - 5.83 to 6.00
     - 13.67
   * - ECO 2
     - top 38e5ecb
     - 44.98
     - -
     - -
     - -
   * - low-power revision
     - tile and top 4f38a25
     - 38.47 (86.4%)
     - 9.01 (3,586 cells)
     - 4.55 to 4.83
     - 12.54

The low-power revision's gated lanes keep their saving in the tiles (21%) and the point engine (8%), but its tiles'
trees, bounded to 20 ps with the slew at the registers limited for the sign-off's clock slew, now hold 1,168 more clock
cells across the hierarchy than the grade's, and the whole tree draws as much as the grade's. On the layouts of e03beca
the revision drew 83.8% of the grade's; it now draws 86.4% against the target of 80%.

CI
--

``.ci/run`` on a fresh clone of commit 7d1ff44 with an empty HOME: 37 passed, 0 failed in 1,168 s. The later commits
change the pending rows' text alone.
