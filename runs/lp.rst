Low-power revision
==================

The low-power revision (``REVISION=lp``) is ECO 2's function with the FMA lanes' pipeline stages behind clock gates
(plan, Low-power revision), laid out anew at every level at 1.000 ns with the estimate scaled to the extraction, 15 ps of
setup repair after global routing, a post-route Vt recovery and the grade's spares and clock steps. This record gives the
power measurement of the released revisions, the runs that decided the revision's flow, its sign-off and own checks,
and the power target, which is missed.

Power of the released revisions
-------------------------------

``make power-run`` was run for ECO 1, the grade and ECO 2 on the sign-off runs of the release run of 9df9d55
(release 1.3), with ``FLAT_RUN_<level>`` naming that build's run folders. Each simulation of ``eco1_workload`` or
``eco2_workload`` on the six routed netlists took 1,634 to 1,754 s at two threads (about 19 ms a cycle, 7 GB), and each
corner's session 25 to 29 s. Every pin took its activity from the simulation (100%); 0.98% of the pin time was unknown,
mostly readout registers that the window ends before. A start from random values instead of X (``POWER_START=random``)
gave 44.49 mW of cells at TT for the grade against 44.47 mW.

.. list-table:: Measured power in func mode (mW)
   :header-rows: 1

   * - revision
     - corner
     - cells
     - cells, leakage
     - total with SRAMs
     - top's cells
     - point engine's
     - each tile's
   * - ECO 1, 900 MHz
     - SS / TT / FF
     - 31.82 / 39.71 / 51.38
     - 0.459 / 0.038 / 0.024
     - 69.32 / 77.21 / 88.88
     - 4.98 / 6.13 / 7.84
     - 9.59 / 12.01 / 15.55
     - 5.33 to 5.47 at TT
   * - grade and ECO 2
     - SS / TT / FF
     - 35.82 / 44.47 / 57.51
     - 0.619 / 0.060 / 0.036
     - 73.32 / 81.97 / 95.01
     - 6.20 / 7.59 / 9.73
     - 11.06 / 13.74 / 17.81
     - 5.71 to 5.88 at TT

The grade and ECO 2 give the same figures, since ECO 2 changes only the counter's saturation, which the workload does
not reach. ``make power-corners``, which propagates the partitions' activity from their pins, gave the grade 98.2 mW of
cells at TT, more than twice the measurement. The sign-off's own figures of each level (``power_mw`` less its SRAMs'
Liberty power) are 7.57 mW for the grade top's cells, 13.50 mW for its point engine and 6.45 mW for a tile: the top's
agree within 0.3%, since its sign-off runs the same workload, and the partitions' differ because each runs its own bench,
whose cases work the tile's lanes harder (the tiles 10% less here, the point engine 2% more). The sign-off's totals count
each SRAM at its Liberty power, about 5.3 mW, where this measurement takes the specification's 2.5 mW.

The measurement's own checks were seen to fail: with the point engine's scope renamed in a copy of ECO 2's activity file
the TT session stopped at 71.74% of the pins annotated (``only 71.74% of the pins take their activity from the
simulation``), and with one register's clock toggles raised from 45,332 to 60,000 it stopped on that register (``clocked
in 0.3458 of the cycles, its gate enabled in 0.2613``).

Runs that decided the flow
--------------------------

All runs were made with ``make final`` at four or eight threads; a tile takes about 1.5 minutes to its GDS, the point
engine 3 and the top 6 to 10.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - P1, tile
     - the power patch with the grade's flow
     - the sign-off's equiv found ``u_sram1.u_macro/clk`` on another net than in the synthesized netlist, and the bench
       failed on the final netlist in every case (a row read back with a stale word): the SRAM clock step had fed SRAM 1's
       buffer from the nearest early tree net, which was a lane stage's gated branch. Feeds behind a clock gate are now
       refused (``flow/macro_clock.tcl``).
   * - P2, tile
     - the estimate scaled to the extraction (0.85 R, 0.86 C)
     - flow's final report +34.8 ps, 5,512 um2 of cells and macros in its report, against +30.2 ps and 5,568 um2 in P1
   * - P3, tile
     - the layout tool's own estimate from the extraction rules in place of the scale
     - +31.4 ps and 5,569 um2; not taken, the scale is kept
   * - P4, all levels
     - P2's flow with the macro clock fix, without recovery
     - every level passed every sign-off check but the record (the rows were not written yet); flat timing and the clock
       targets were not run; measured power below
   * - P5, all levels
     - P4 with the post-route recovery
     - tile and point engine SIGNOFF PASS; the top passed, then missed the clock targets (all sinks 46.4 ps at FF
       against 45) and flat setup (-4.0 ps, ``u_point_engine/u_camera.state[0]`` to ``u_readout.quiet_count[1]``,
       launched at 382.0 ps and captured at 321.5 ps)
   * - P6, top
     - P5 with the top's register lead at 20 ps in place of 30
     - SIGNOFF PASS; the top's mean arrival 8 ps later at SS, but its earliest register 1.8 ps earlier at FF: every
       sink within 47.8 ps at FF, flat setup -7.1 ps on the same path
   * - P7, top
     - the grade's estimate, 20 ps after global routing and the 30 ps lead at the top, recovery off there
     - SIGNOFF PASS; the partitions' clock pins came about 10 ps later (the point engine's 119.4 ps at FF against
       109.4): the point engine's registers reached 396.1 ps at SS (390), every sink 68.9 ps at SS and 51.2 ps at FF,
       flat setup -20.7 ps and hold -1.8 ps
   * - P8, top
     - P5's top settings (scaled estimate, 15 ps, 30 ps lead) with its recovery off
     - the layout of P5 up to routing, identical in the tree's steps; SIGNOFF PASS; flat setup +18.0 ps at SS and hold
       +4.9 ps at FF; every clock target met but every sink within 46.4 ps at FF (45), which stays open
   * - C1, tile
     - smaller clock buffers (up to ``BUFx8`` and a ``BUFx12f`` root) on P5's tile
     - 371 tree buffers against 264, insertion about the same; the tile's clock power under its own bench 1.097 mW
       against 1.181 mW (-7%), about 0.3 mW over the four tiles; not taken

Flow timing against the sign-off's
----------------------------------

The grade's stage databases of the release run of 9df9d55 were timed in sessions of their own with the flow's corners and
constraints, against the sign-off's timing of the routed level, on the union of each side's worst 200 endpoints matched
by pin name (flow minus sign-off, ps). The sign-off's own timing was run again and gave its reported worst slacks
exactly.

.. list-table::
   :header-rows: 1

   * - level (sign-off)
     - placement: flow WNS, mean and spread of the difference
     - clock tree
     - global route
   * - tile (+73.2)
     - +18.1, -11.8, 34.4
     - +42.5, -34.3, 20.4
     - +55.6, -17.4, 5.5
   * - point engine (+67.9)
     - +25.6, -29.5, 48.6
     - +15.7, -16.2, 43.5
     - +26.2, -25.5, 33.6
   * - top (+50.5)
     - -166.4, +6.2, 61.5
     - -39.5, -4.4, 44.3
     - -5.4, -25.8, 15.0

Timed on the routed netlists, the flow's timer read the sign-off's own extraction within -1.4 ps (tile), -1.2 ps (point
engine) and -0.9 ps (the top's registers) on average, so the cells, derates (5% in both) and uncertainty agree; the
top's ports read 28.6 ps worse, since the flow's timer takes a port's reference register at its early arrival with
pessimism removed and the sign-off at its late arrival. The global route's estimate read -17.4, -25.5 and -25.8 ps, with
15 to 17% more capacitance than the extraction and 15 to 22% more resistance a micron. Scaled by 0.85 and 0.86 it read
-7.8, -7.9 and -7.2 ps on the same netlists; 0.75 and 0.80 went optimistic (top +5.0 ps at global route). Of the grade
top's 486 SLVT cells, 361 came in the clock-tree stage's second round and 268 after global routing (218 of the first
remaining); every one lies on a path with +50.5 ps or more at sign-off (median +121.2 ps), and with all of them swapped
back to LVT only 12 pair-scheduler endpoints fail, by 11.4 ps, through 30 of them.

On the point engine from the release's power grid through global routing, the scaled estimate with 15 ps after global
routing met both rounds' margins with no SLVT cell (the release: 422) and 5,357 LVT cells against 5,681. The low-power
revision's levels came out with 0, 0 and 73 SLVT cells.

Power recovery
--------------

``flow/recover.tcl`` on the grade's routed databases (a trial, not the grade's flow) swapped 2,210 cells in the tile,
4,358 in the point engine and 2,865 at the top to a higher Vt; SS leakage fell 22%, 25% and 49% and the cells' power at
TT 0.43, 0.50 and 0.48% with the default activity, and two runs gave the same DEF. One drive step smaller on 816 tile cells
saved 0.2% more and broke 38 slew and capacitance limits before any new routing, so the stage swaps Vt alone. In the
kit's TT views RVT cells take about 9% less internal energy than LVT at a middle slew and load, and leak a tenth.

On the low-power revision's own levels (P5) the stage swapped 1,656, 4,525 and 1,480 cells (78 SLVT to RVT at the top)
and brought SS leakage from 68.2 to 57.9 uW in the tile, 146.2 to 118.7 uW in the point engine and 106.8 to 82.7 uW at the
top, with the flow's setup at its 20 ps floor and hold unchanged.

Sign-off and own checks
-----------------------

The revision is P5's partitions with P8's top, built at commit e03beca in the working build; its sign-off runs are
those of ``signoff run --record`` on each level. make rebuilds a partition's timing views only when they are missing, so
the working build's tops P5 to P8 were built and signed off against the views of P4's partitions, written before the
recovery; flat timing, which reads the partitions' netlists and parasitics, is not affected. The release run of e03beca
(``runs/signoff_release.rst``), from an empty folder, built the same partitions byte for byte but a different top: it
signed off with +37.0 ps of setup and +5.9 ps of hold (7.27 mW of its cells on its own bench against 7.09 mW), and its
clock targets failed widely (every sink within 69.3 ps at SS and 54.1 ps at FF, the point engine's latest register at
397.7 ps, tiles 1 and 3 at 401.4 ps, the top's own skew 36.1 ps). The clock figures and the power below are those of the
working build's top; the release run's are the revision's as it builds from the repository.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - cells' power, own bench (mW)
     - placed cells
     - SLVT
     - IR drop
   * - scatter_tile_lp
     - PASS, 29 checks
     - +26.9
     - +9.6
     - 5.25 (grade 6.45)
     - 20,543
     - 0
     - 0.15%
   * - point_engine_lp
     - PASS, 29 checks
     - +27.3
     - +4.9
     - 12.33 (grade 13.50)
     - 40,682
     - 0
     - 0.19%
   * - bushlark_scu_lp
     - PASS, 30 checks
     - +32.7
     - +10.7
     - 7.09 (grade 7.57)
     - 26,420
     - 153 (0.6%)
     - 1.46%

Coverage: tile lines 98.6%, branches 98.4%; point engine 100% and 100%; top 100% and 99.58%. Mutants: tile 96.7%
(controls 100%), point engine 96.7% (95%), top 90.0% (80%), the survivors in ``runs/mutants.rst``. The bench gives 86.40
cycles per observation sustained.

The own checks on these layouts:

* ``make checks``: utilization 54.3% in the tile (55.0% with the spares) and 56.6% in the point engine (57.3%); Vt mix
  0% SLVT in the partitions; floorplan targets and four scan chains a level; spares 320, 660 and 640 free cells in
  clusters within 24.9, 24.2 and 22.4 um of every register (reach 25 um) at the tile, the point engine and the top (the
  top's figures are P5's, whose clusters P8 keeps).
* ``make scan-check REVISION=lp``: every chain of the three routed netlists traced and shifted, 4,536 registers in the
  tile, 9,243 in the point engine and 4,687 at the top, SCAN PASS at each level.
* ``make reset-check REVISION=lp``: RESET PASS on the RTL, the synthesized and the routed netlists, four seeds each.
* ``make eco2-formal REVISION=lp`` and ``make eco2-saturation REVISION=lp``: FORMAL PASS on the copy's counter, and
  SATURATION PASS on the RTL, the synthesized and the routed netlists (40 loads of OBS_COUNT each).
* ``make flat-timing REVISION=lp``: setup +18.0 ps at SS, hold +4.9 ps at FF in func mode; shift mode +5,344.7 ps and
  +4.9 ps.
* ``make clock-tree REVISION=lp``: the top's core_clk 339.8 to 358.3 ps at SS (380) and 206.1 to 231.2 ps at FF (240),
  the point engine 342.9 to 379.2 ps (390), the tiles' skew 18.0 ps at SS and 19.2 ps at FF (20), every sink 44.0 ps at
  SS (55) and 46.4 ps at FF (45, missed), ctrl_clk 348.3 to 350.7 ps at SS (410) and 182.7 to 184.8 ps at FF (225).
* ``make cell-kinds REVISION=lp``: PASS.

Of the review's findings (``doc/design_review.rst``, Low-power revision): L1, L3 and L6 are met by the sign-off's slack
and gating checks at both corners at every level, and no input cone is swapped; L2: the flow's final report read the
tile +36.1 ps, the point engine +28.7 ps and the top +23.0 ps on its own extraction, against +26.9, +27.3 and +32.7 ps at
sign-off, so the tile's reading was 9.2 ps optimistic and the margins held; L4 and L7: the tiles' 20 ps and every target but every sink's 45 ps at FF are
met, the spare check passes at every level; L8: the saving is measured below and misses the target; L9: the measurement
reports each gate and checks every gated register against its gate; L10: the integration notes give cells and totals at
three corners, shift mode stays an estimate.

Measured power
--------------

``make power-run REVISION=lp`` on these sign-off runs: the simulation took 2,506 s at two threads beside the release run,
every pin took its activity from the simulation, and the window line matched (1,004 observations from cycle 327 to
87,077). 339 clock gates hold 28,640 of the 31,820 registers (90.0%, against 18,714 behind 225 gates in the grade), clocked
in 19.2% of the cycles on average; every gated register's clock toggles matched its gate's enable within 1%.

.. list-table:: The low-power revision against the grade, func mode (mW)
   :header-rows: 1

   * - figure
     - grade
     - low-power revision
   * - cells at SS / TT / FF
     - 35.82 / 44.47 / 57.51
     - 29.93 / 37.25 / 48.26
   * - total with the SRAMs at SS / TT / FF
     - 73.32 / 81.97 / 95.01
     - 67.43 / 74.75 / 85.76
   * - cells' leakage at SS / TT
     - 0.619 / 0.060
     - 0.466 / 0.039
   * - top's cells, point engine's, each tile's at TT
     - 7.59, 13.74, 5.71 to 5.88
     - 7.11, 12.64, 4.25 to 4.52
   * - clock tree, registers, other logic, repair and hold, spares at TT
     - 9.07, 20.73, 9.07, 5.29, 0.32
     - 7.98, 15.38, 8.76, 4.81, 0.31
   * - LVT, RVT, SLVT cells' power at TT
     - 13.33, 30.83, 0.31
     - 9.79, 27.41, 0.05

Against ECO 1 at 900 MHz (39.71 mW of cells at TT, 77.21 mW in all), the low-power revision at 1.0 GHz draws 6% less in
its cells and 3% less in all.

Power target
------------

The target is the cells' power of the whole hierarchy at TT in the sustained workload at most 80% of the grade's,
35.58 mW against 44.47 mW. Three changes were made or tried, each measured:

.. list-table::
   :header-rows: 1

   * - attempt
     - cells at TT (mW)
     - share of the grade's
   * - 1: stage clock gates with the flow's new margins (P4)
     - 37.37
     - 84.0%
   * - 2: with the post-route Vt recovery in the partitions (P5's partitions, P8's top)
     - 37.25
     - 83.8%
   * - 3: smaller clock buffers in the tiles (C1, trial on one tile)
     - about 0.3 mW less than attempt 2
     - about 83%

In P4 the tiles' cells fell from 5.71 to 5.88 mW to 4.27 to 4.54 mW each (-24%), the point engine's from 13.74 to 12.70 mW
(-8%) and the top's from 7.59 to 7.11 mW (-6%). 28,640 of 31,820 registers sit behind 339 gates, clocked in 19.2% of the
cycles on average. The tiles' FMA stages are clocked in 48 to 49% of the cycles, so their registers' clock pins and leaf
buffers draw half what they did, but the logic between stages switches as before while the stage holds an operation, and
the FMA lanes still take 10.9 mW. The point engine's lanes are clocked in 83 to 92% of the cycles and gain little, and
the map pass-through (3.95 mW), the clock trunks above the gates and the repair buffers do not change. What remains is
work that the lanes do; a further cut would need fewer operations or narrower data, which is a change of the architecture,
not of this revision. The target stays open in ``signoff/pending``.
