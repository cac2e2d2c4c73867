Clean sign-off of the base revision
===================================

``make signoff SIGNOFF_REVISIONS=base THREADS=8 SIGNOFF_FLAGS=--record`` was run once on a fresh clone of commit 51eae39,
with ``build/`` linked to a new, empty folder. It built every level from its RTL to GDS and views, ran ``signoff run`` on
each (six cores, ``-j 6``), then the scan shift, four-state reset, flat timing and clock tree checks. It took 53 minutes
of wall time (the layout at eight threads) and exited 0. ``--record`` wrote the new figures into ``runs/signoff.csv``,
since the clock trees of commit 333302f move them; the record check is therefore not applicable in this run.

.. code-block:: text

   SIGNOFF PASS scatter_tile-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS point_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scatter_tile: SCAN PASS
   point_engine: SCAN PASS
   bushlark_scu: SCAN PASS
   rtl seed 1: RESET PASS, exit 0 (build/netsim/base/reset/rtl_1.log)      ... and seeds 2 to 4, synth and place alike
   flat func SS setup: worst slack 41.2 ps, total negative slack 0.0 ps, groups asynchronous core_clk ctrl_clk
   flat func FF hold: worst slack 8.9 ps, total negative slack 0.0 ps, groups core_clk ctrl_clk
   PASS flat func SS / func FF / shift SS / shift FF
   clock func SS core_clk all: 30672 sinks, latency 318.2 to 361.8 ps, mean 347.3 ps, skew 43.5 ps (limits 400.0 and 55.0 ps) PASS
   PASS clock func SS / func FF / shift SS / shift FF

Figures
-------

The figures against those that ``runs/signoff.csv`` held from the stage-by-stage runs on the layouts of commit 356c755.
They do not match within the record check's 2%, because the clock trees changed between the two, and were recorded anew.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - 356c755, stage by stage
     - 51eae39, clean run
   * - scatter_tile
     - setup slack, SS (ps)
     - +58.4
     - +86.5
   * - scatter_tile
     - hold slack, FF (ps)
     - +9.5
     - +9.6
   * - scatter_tile
     - power (mW), IR drop
     - 21.56, 0.15%
     - 21.18, 0.18%
   * - point_engine
     - setup slack, SS (ps)
     - +71.5
     - +47.7
   * - point_engine
     - hold slack, FF (ps)
     - +7.4
     - +8.9
   * - point_engine
     - power (mW), IR drop
     - 25.14, 0.13%
     - 24.93, 0.11%
   * - bushlark_scu
     - setup slack, SS (ps)
     - +87.4
     - +60.0
   * - bushlark_scu
     - hold slack, FF (ps)
     - +9.7
     - +11.1
   * - bushlark_scu
     - power (mW), IR drop
     - 117.76, 1.29%
     - 115.93, 1.28%
   * - bushlark_scu
     - cycles per observation, sustained and highest
     - 83.57, 92.11
     - 83.57, 92.11
   * - flat
     - setup SS, hold FF (ps)
     - +50.8, +7.7
     - +41.2, +8.9

Clock trees
-----------

The run is the first with the clock trees of the plan's Clock trees section (LVT buffers, a BUFx24 root, the rule named at
each level). Their effect, each from ``make clock-tree`` and ``make cell-kinds`` on the signed-off layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - RVT trees (356c755)
     - LVT trees (51eae39)
   * - ``core_clk`` over all 30,672 registers at SS: latency, skew (ps)
     - 358.6 to 439.2, 80.6
     - 318.2 to 361.8, 43.5
   * - the same at FF
     - 199.3 to 254.9, 55.6
     - 194.3 to 231.0, 36.6
   * - top's own registers at SS: latency, skew (ps)
     - 405.2 to 439.2, 34.0
     - 318.2 to 343.3, 25.1
   * - hold buffers placed: top, point engine, each tile
     - 3,723, 2,845, 1,496
     - 2,429, 2,613, 1,188
   * - placed cells without taps and fill: top, point engine, each tile
     - 25,950, 32,752, 20,543
     - 25,649, 32,234, 20,237

The top's hold buffers fell by 1,294 and the design by 3,038 cells in all, while setup repair at the top rose from 4,584
to 5,444 cells; the cause of that rise was not analysed. Flat hold at FF gained 1.2 ps. Flat setup fell by 9.6 ps. Its
worst path is now a scan output in func mode (``scan_out[15]``, from the last chain register of tile 1, 41.2 ps), whose
555 ps budget counts from the register nearest the mean clock arrival, which the flat run picks among all registers of the
hierarchy (``runs/own_checks.rst``, open points); the top's own sign-off, which reads the partitions as views, gives +60.0
ps.

Not run in this record: the hand-off views (``make handoff``), which need the final revision's run too.
