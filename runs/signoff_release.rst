Release sign-off runs
=====================

``make signoff`` builds and signs off the base revision and then the final revision, whose
point engine and top start from the base's layouts ([frozen] pins and outline, the partitions' places held by the floorplan
check) and whose top takes the base tile. It was run twice, each time on a fresh clone with an empty build folder.

Run of d9116f2
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: 1 hour 42 minutes (layout at eight threads, ``signoff run -j 6`` from
the Makefile's SIGNOFF_CORES). Every level of both revisions gave SIGNOFF PASS, and
scan shift, four-state reset and flat timing passed for both, but the clock check failed for the final revision, so
``make signoff`` exited 2.

.. code-block:: text

   SIGNOFF PASS scatter_tile-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS point_engine-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   clock func FF core_clk top: 4519 sinks, latency 196.8 to 226.8 ps, mean 209.0 ps, skew 30.0 ps (limits 240.0 and 30.0 ps) FAIL
   FAIL clock func FF: core_clk top over the limits
   FAIL clock shift FF: scan_clk top over the limits

The base revision's figures were those of the clean base run of 51eae39 (``signoff_base.rst``) in every entry of
``runs/signoff.csv``. The final top's own registers spread over 30.0 ps at FF against the plan's 30 ps, while every other
group met its targets. Commit b0ae183 bounds the final top's tree to 20 ps of skew (plan, Clock trees); a trial of that
top alone measured 14.4 ps at FF and 25.0 ps at SS over its registers, with every group within its targets.

Run of b0ae183
--------------

``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``: 58 minutes (layout at eight threads,
``signoff run -j 12``), exit 0, followed by ``make handoff`` (exit 0).

.. code-block:: text

   SIGNOFF PASS scatter_tile-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS point_engine-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   clock func FF core_clk top: 4519 sinks, latency 211.0 to 225.5 ps, mean 220.1 ps, skew 14.4 ps (limits 240.0 and 30.0 ps) PASS
   clock func SS core_clk all: 31704 sinks, latency 339.0 to 366.7 ps, mean 354.4 ps, skew 27.6 ps (limits 400.0 and 55.0 ps) PASS
   compare views: bushlark_scu, 1191 and 1191 pins
   PASS compare views

Scan shift through all chains, four-state reset on the RTL and both netlists, flat timing and the clock targets passed for
both revisions. Every figure of ``runs/signoff.csv`` other than the final top's equals that of the run of d9116f2, and
the base revision's equal those of 51eae39.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup slack at SS: top, point engine, tile (ps)
     - +60.0, +47.7, +86.5
     - +86.3, +60.3, the base tile
   * - hold slack at FF: top, point engine, tile (ps)
     - +11.1, +8.9, +9.6
     - +10.4, +8.9
   * - flat timing: setup at SS, hold at FF (ps)
     - +41.2, +8.9
     - +60.2, +8.8
   * - cycles per observation: sustained, highest
     - 83.57, 92.11
     - 86.40, 93.08
   * - static IR drop: top, point engine, tile
     - 1.28%, 0.11%, 0.18%
     - 1.39%, 0.11%
   * - power at TT in func mode, ``make power-corners`` (estimate)
     - 112.85 mW
     - 115.83 mW
   * - point engine utilization, synthesized cells after the scan swap
     - 47.3%
     - 56.1%
   * - placed cells without taps and fill: top, point engine, each tile
     - 25,649, 32,234, 20,237
     - 27,216, 38,516, the base tile
   * - coverage at the top, lines and branches; mutants, all and control
     - 100%, 99.56%; 93.3%, 80%
     - 100%, 99.58%; 93.3%, 80%

Release 1.1: runs of 76f5db5 and 8039c16
--------------------------------------------

From release 1.1 ``make signoff`` builds and signs off three revisions, base, final and ECO 1, and the scan and reset
checks simulate each level's routed netlist. Each run below was made on a fresh clone with an empty build folder.

``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on 76f5db5 (1 hour 22 minutes, with CI running beside
it) gave SIGNOFF PASS at the five levels of the base and final revisions, with every figure of release 1.0, and the own
checks passed for both. ECO 1's run failed in design, bench, gate simulation, coverage, mutants, power, IR drop and goals
on ``there is no file build/eco1/src/tb/bushlark_scu_tb.sv``: ``make signoff`` built ECO 1's patched RTL for synthesis but
never the patched bench, which only ``make eco-sources`` wrote. Commit 8039c16 makes ``signoff-revision`` run
``make eco-sources`` first. In the same clone, ``make eco-sources``, ``signoff run -j 4 --record
signoff/bushlark_scu_eco1.toml`` and the own checks of ECO 1 then passed (SIGNOFF PASS, 30 passed).

``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on 8039c16: 1 hour 22 minutes, exit 0, followed by
``make handoff THREADS=8`` (exit 0). Every level of the three revisions gave SIGNOFF PASS, the base and final figures
equal those of release 1.0 in every entry of ``runs/signoff.csv``, and the own checks passed for every revision.

.. code-block:: text

   SIGNOFF PASS scatter_tile-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS point_engine-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   scan-check: SCAN PASS at every level of every revision, on the routed netlists
   reset-check: RESET PASS on the RTL, synthesized and routed netlists, four seeds each, every revision
   flat func SS setup: base +41.2 ps, final +60.2 ps, ECO 1 +60.2 ps; flat func FF hold: +8.9, +8.8, +8.8 ps
   clock func SS ctrl_clk top: base and final skew 7.1 ps, ECO 1 12.3 ps (limit 15.0 ps), PASS
   base against final: compare views: bushlark_scu, 1191 and 1191 pins, PASS
   base against eco1: compare views: bushlark_scu, 1191 and 1191 pins, PASS

ECO 1's own figures and the paths that it touches are in ``runs/eco1.rst``.


Release 1.2: run of e1cc785
---------------------------

From release 1.2 ``make signoff`` builds and signs off the 1.0 GHz grade after the three revisions. The run was made on
a fresh clone of e1cc785 with an empty build folder, on a 15-core machine with nothing else running but the writing of
documents. A first run, of 72d6e61, was stopped in the base point engine's sign-off, when a trial showed the
grade's top over the clock targets (``runs/grade_1ghz.rst``).

``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``: 7,081 s, exit 0, followed by ``make handoff
THREADS=8`` (exit 0), ``make power-corners`` for ECO 1 and the grade and ``make cell-kinds REVISION=1ghz`` (exit 0 each).
Every level of the four gave SIGNOFF PASS. ``--record`` rewrote ``runs/signoff.csv`` with no change to a row of the base,
final or ECO 1 levels, and added the grade's rows. The own checks passed for every revision.

.. code-block:: text

   SIGNOFF PASS scatter_tile-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS point_engine-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS scatter_tile_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   scan-check: SCAN PASS at every level of every revision, on the routed netlists
   reset-check: RESET PASS on the RTL, synthesized and routed netlists, four seeds each, every revision
   flat func SS setup: base +41.2 ps, final +60.2 ps, ECO 1 +60.2 ps, grade +38.2 ps (at 1.000 ns)
   flat func FF hold: base +8.9 ps, final +8.8 ps, ECO 1 +8.8 ps, grade +8.5 ps
   clock-tree: PASS for every revision; grade top core_clk 347.1 to 367.6 ps at SS (380), skew 28.7 ps over every register
   base against final, eco1, 1ghz: compare views: bushlark_scu, 1191 and 1191 pins, PASS

The hand-off rule of e1cc785 copied the 900 MHz func constraints into the grade's views. After commit 56b772a, which
writes the grade's own, the same clone was fast-forwarded to 4a55ef3 (documents and that rule) and ``make
handoff-revision REVISION=1ghz`` and ``make compare-views`` were run again: nothing was rebuilt, the grade's
``bushlark_scu_func.sdc`` equals ``constraints/bushlark_scu/func_1ghz.sdc``, and the three comparisons passed.

Release 1.3: run of bdae8e6
---------------------------

A fresh clone of commit bdae8e6 with an empty build folder and the lock beside it::

    make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make power-corners REVISION=1ghz THREADS=4
    make power-corners REVISION=eco2 THREADS=4
    make cell-kinds REVISION=1ghz THREADS=4
    make cell-kinds REVISION=eco2 THREADS=4

``make signoff`` ran 8,111 s and exited 2: every level gave SIGNOFF PASS, and every own check passed but the clock
targets of the grade and of ECO 2. ``make handoff`` exited 0 and found every later revision's LEF equal to the base's
(1,191 pins). The first ``make cell-kinds`` failed on the spares, which it had no kind for, and on one repair buffer
(``max_cap2612``); commits 20d8fa4 and the next gave them kinds, and on the same clone, fast-forwarded, both counts
passed without rebuilding anything. CI ran beside the release run on its own fresh clone of bdae8e6 with an empty HOME
(``.ci/run``): 28 passed, 0 failed in 1,011 s.

.. code-block:: text

   SIGNOFF PASS scatter_tile-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS point_engine-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS scatter_tile_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco2: 31 passed; not applicable: antenna, rebuilt, record

With ``--record`` the record check is not run; it rewrote ``runs/signoff.csv``, whose base, final and ECO 1 rows came
out equal to release 1.2's (and so to release 1.1's) in every figure, while the grade's rows changed with the spares and
ECO 2's were added.

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - revision
     - scan shift
     - four-state reset
     - flat timing, setup SS / hold FF (ps)
     - clock targets
   * - base
     - PASS
     - PASS (12 runs)
     - +41.2 / +8.9
     - PASS
   * - final
     - PASS
     - PASS
     - +60.2 / +8.8
     - PASS
   * - ECO 1
     - PASS
     - PASS
     - +60.2 / +8.8
     - PASS
   * - grade with spares
     - PASS
     - PASS
     - +16.2 / +7.7
     - FAIL: tiles' skew 61.9 ps (20), top ``core_clk`` 399.2 ps (380) at SS
   * - ECO 2
     - PASS
     - PASS
     - +21.4 / +7.7
     - FAIL: the grade's figures

ECO 2's proof (``FORMAL PASS``) and its bench wrapper on the RTL, the synthesized and the final netlists (``SATURATION
PASS`` on each) passed in the same run. The clock misses stood in ``signoff/pending`` until the run of 9df9d55; their causes and the two attempts
made since are in ``runs/grade_1ghz.rst``.

Release 1.3: run of 9df9d55
---------------------------

The grade's clock-tree stage was changed after the run of bdae8e6 (plan, Clock trees with spares; trials in
``runs/grade_1ghz.rst``), and release 1.3 was run again on a fresh clone of commit 9df9d55 with an empty build folder
and the lock beside it, with the same commands::

    make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make power-corners REVISION=1ghz THREADS=4
    make power-corners REVISION=eco2 THREADS=4
    make cell-kinds REVISION=1ghz THREADS=4
    make cell-kinds REVISION=eco2 THREADS=4

``make signoff`` ran 7,908 s and exited 0: every level gave SIGNOFF PASS, and every own check passed, the clock
targets of the grade and of ECO 2 among them. ``make handoff`` exited 0 and found every later revision's LEF equal to
the base's (1,191 pins); the views had been written by the sign-off run. ``make power-corners`` exited 0 for both. ``make
cell-kinds`` failed for both on the tile's three SRAM clock buffers, which matched no kind (``FAIL cells: scatter_tile: 3
instances match no rule, among them macro_clkbuf_0``); with ``scripts/cell_kinds.tcl`` giving them the clock tree's
kind, as the next commit does, both passed on the same clone with nothing rebuilt. CI on its own fresh clone of faf369d
with an empty HOME (``.ci/run``), whose later commits change the layout script's trial commands, documents and this
cell rule, passed 28 steps, 0 failed, in 1,430 s beside the release run, and on a fresh clone of b9f1fac, whose later
commits change one record and one comment, 28 passed, 0 failed, in 922 s.

.. code-block:: text

   SIGNOFF PASS scatter_tile-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS point_engine-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS scatter_tile_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco2: 31 passed; not applicable: antenna, rebuilt, record

With ``--record`` the record check is not run; it rewrote ``runs/signoff.csv``. The base, final and ECO 1 rows came out
equal to the first run's (and so to release 1.1's) in every figure, and the grade's and ECO 2's changed with the new
trees.

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - revision
     - scan shift
     - four-state reset
     - flat timing, setup SS / hold FF (ps)
     - clock targets
   * - base
     - PASS
     - PASS
     - +41.2 / +8.9
     - PASS
   * - final
     - PASS
     - PASS
     - +60.2 / +8.8
     - PASS
   * - ECO 1
     - PASS
     - PASS
     - +60.2 / +8.8
     - PASS
   * - grade with spares
     - PASS
     - PASS
     - +32.1 / +7.7
     - PASS: top ``core_clk`` 339.0 to 364.1 ps at SS, tiles' skew 15.2 ps, every sink within 48.1 ps
   * - ECO 2
     - PASS
     - PASS
     - +16.4 / +7.7
     - PASS: the grade's figures, ``ctrl_clk`` 356.6 to 361.4 ps at SS

ECO 2's proof (``FORMAL PASS``) and its bench wrapper on the RTL, the synthesized and the final netlists (``SATURATION
PASS`` on each) passed in the same run. ``signoff/pending`` is empty and removed.

Release 1.4: run of e03beca, not complete
-----------------------------------------

The release run of 1.4 was started on a fresh clone of commit c0079aa with an empty build folder and the lock beside it::

    make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

While the grade's tile was in its clock-tree stage, the clone was moved to commit e03beca, whose changes from c0079aa
are the low-power revision's top settings, its recovery switch and the plan. Every stage after that read e03beca's
files and every one before it c0079aa's, which differ only in what the low-power revision reads; the grade's and ECO 2's
figures came out equal to release 1.3's. ``make signoff`` exited 2 after 11,254 s. Every one of the 16 levels
gave SIGNOFF PASS, and every own check of base, final, ECO 1, the grade and ECO 2 passed (the grade's top ``core_clk``
339.0 to 364.1 ps at SS, every sink within 48.1 ps at SS and 40.9 ps at FF, as in release 1.3); ``--record`` rewrote
their rows of ``runs/signoff.csv`` unchanged. The low-power revision's partitions came out byte for byte as in the working
build, and its scan shift, four-state reset, flat timing (+12.7 ps setup at SS, +4.9 ps hold at FF), ECO 2's proof and
bench wrapper passed, but its clock targets failed: the top's own skew 36.1 ps at SS (35), the point engine's latest
register 397.7 ps (390), tiles 1 and 3 up to 401.4 ps (400), every sink within 69.3 ps at SS (55) and 54.1 ps at FF (45).
Its top differs from the working build's, whose top had been built against partition views left from an earlier layout
(``runs/lp.rst``); the release run's top signed off with +37.0 ps of setup and +5.9 ps of hold. ``make handoff`` was not
run on this clone, so release 1.4 is not made. CI on a fresh clone of 59220dd with an empty HOME (``.ci/run``),
beside the release run, passed 35 steps, 0 failed, in 1,496 s; the first CI run, of e03beca, failed its new low-power
tile step on a start layout that the base revision's call could not make from an empty folder, which a9929f6 mends.

.. code-block:: text

   SIGNOFF PASS scatter_tile-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS point_engine-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS scatter_tile_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco2: 31 passed; not applicable: antenna, rebuilt, record

   SIGNOFF PASS scatter_tile_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
   FAIL clock func SS: core_clk top, core_clk u_point_engine, core_clk u_tile1, core_clk u_tile3, core_clk all over the limits

Release 1.4: run of 7c8d670
---------------------------

The tiles of three operand entries, the top's credits and ECO 1 and ECO 2 laid out from their RTL change every level. A
fresh clone of commit ac03a2e with an empty build folder and the lock beside it built every level's layout at four
threads (``make final views`` for each level, three chains side by side, the base's partitions first); the layouts came
out byte for byte as the working build's at the same commit. The clone then moved to commit 7c8d670, whose changes are
the bench cases, the top's extra bench run, the tiles' credit bench and documents, so that nothing was laid out again,
and ran::

    make signoff THREADS=4 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record

.. code-block:: text

   SIGNOFF PASS scatter_tile-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS point_engine-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco1: 31 passed; not applicable: antenna, rebuilt, record

The base tile's final netlist is EQUIVALENT to the RTL by the flow's equivalence check, as its six retimed bits ask.
The own checks of the base, final and ECO 1 revisions: scan shift through all 24 chains (SCAN PASS at every level),
four-state reset on the RTL, the synthesized and the final netlists (12 runs each, RESET PASS), flat timing (base +46.7
ps setup at SS and +8.9 ps hold at FF, final and ECO 1 +60.2 and +8.8 ps) passed. ``make checks`` failed on the tiles'
utilization, 63.5% against 54% (listed in ``signoff/pending``). The clock targets failed:

.. code-block:: text

   base  clock func SS core_clk all: 35348 sinks, latency 310.8 to 381.7 ps, skew 70.9 ps (limits 400.0 and 55.0 ps) FAIL
   base  clock func SS core_clk pin u_tile0/clk: arrival 139.0 ps
   base  clock func SS core_clk pin u_tile1/clk: arrival 192.4 ps
   final clock func FF core_clk top: 4527 sinks, latency 225.3 to 241.2 ps, skew 15.8 ps (limits 240.0 and 30.0 ps) FAIL
   eco1  clock func SS core_clk top: 4527 sinks, latency 375.4 to 404.6 ps, skew 29.1 ps (limits 380.0 and 35.0 ps) FAIL
   eco1  clock func SS ctrl_clk top: 107 sinks, latency 436.6 to 439.9 ps, skew 3.2 ps (limits 410.0 and 15.0 ps) FAIL

Their causes and the trials of commit cee9edf's tree settings are in ``runs/rate.rst``. ``--record`` rewrote the rows of
``runs/signoff.csv`` for every level that it signed off. CI on a fresh clone of ef76a64 with an empty HOME
(``.ci/run``), beside the release run, passed 37 steps, 0 failed, in 2,247 s; the first CI run, of 7c8d670, failed its
tile step on the utilization miss, which scripts/listed_checks.sh now passes as the listed miss alone.

The grade's tile then failed at 7c8d670 (``SIGNOFF FAIL scatter_tile_1ghz``): the scan enable reached 342 ps at SS at a
clock gate's SE pin (20 pins over 320 ps, ``electrical``), since the tile has a quarter more registers, and its final
netlist failed the rtl comparison on product_2[47:46] of both lanes, which the grade tile's sign-off file had stopped
listing when a netlist of 0c27827 passed without them. The run was stopped there. Commit ef3a9ab repairs the grade
tiles' slew with 20% in hand, as the point engine's, and 0810bae lists the four bits. The clone moved to 0810bae, whose other changes since 7c8d670 are the tops' tree settings (cee9edf, which leave
the grade's, ECO 2's and the low-power tops' arguments as they were) and documents; the grade's and the low-power tiles
and the tops of the three revisions that follow were laid out again there, and::

    make signoff THREADS=4 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record SIGNOFF_REVISIONS="1ghz eco2 lp"

signed them off in turn.


.. code-block:: text

   SIGNOFF PASS scatter_tile_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The grade tile's final netlist is EQUIVALENT to the RTL by the flow's equivalence check. The grade's scan shift, reset
(12 runs) and flat timing (+38.9 ps setup at SS, +7.7 ps hold at FF) passed; its clock targets were met at FF but
missed at SS, where each tile's registers spread over 24.0 ps (20) and every sink over 55.7 ps (55):

.. code-block:: text

   clock func SS core_clk u_tile0: 5718 sinks, latency 344.1 to 368.1 ps, skew 24.0 ps (limits 400.0 and 20.0 ps) FAIL
   clock func SS core_clk all: 36702 sinks, latency 330.7 to 386.4 ps, skew 55.7 ps (limits 400.0 and 55.0 ps) FAIL
   clock func FF core_clk all: 36702 sinks, latency 205.2 to 243.6 ps, skew 38.4 ps (limits 255.0 and 45.0 ps) PASS

``SIGNOFF PASS bushlark_scu-eco2: 31 passed; not applicable: antenna, rebuilt, record``, with its five planted faults
caught. ECO 2's scan shift, reset (12 runs), flat timing (+37.3 ps setup at SS, +7.7 ps hold at FF), proof (FORMAL PASS)
and bench wrapper at the counter's maximum on the RTL, the synthesized and the final netlists (SATURATION PASS on each)
passed; its clock targets were missed at SS as the grade's, and at FF every sink spread over 46.2 ps (45).

CI on a fresh clone of 601092b with an empty HOME (``.ci/run``), beside the second part of the run, passed 37 steps, 0
failed, in 1,673 s.


.. code-block:: text

   SIGNOFF PASS scatter_tile_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

The low-power revision's scan shift, reset (12 runs), proof (FORMAL PASS) and bench wrapper (SATURATION PASS on the
RTL, the synthesized and the final netlists) passed. Flat timing missed setup at SS on two paths in func mode, from the
last scan register of tiles 1 and 3, whose clocks come at 393.9 ps, to their ``scan_out`` ports:

.. code-block:: text

   scan_out[15] (output)                 806.66  815.65   -8.99 (VIOLATED)
   scan_out[23] (output)                 806.66  812.40   -5.74 (VIOLATED)

with hold at FF +4.9 ps and shift mode met. The clock targets were missed: each tile's registers spread over 33.9 ps at
SS and 25.3 ps at FF (20), every sink over 46.8 ps at FF (45); at SS every sink lay within 48.7 ps (55), the point
engine's latest register at 370.5 ps (390) and the tiles' at 380.1 ps (400). ``make signoff`` exited 2 after 6,065 s.
The top's mutants were 86.7% (controls 85%), its survivors 5, 6, 9, 14, 95, 97 and 107 (``runs/mutants.rst``).
