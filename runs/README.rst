Layout runs
===========

Each row is one run of the layout flow of a level, with the figures of the sign-off run on its result where
one was made. Setup and hold are the worst slacks over both modes, setup at the slow and hold at the fast
corner, from the sign-off timing on extracted parasitics. Overflow counts the global-route edges that have
no free track. DRC counts the markers of rules that stock blocks do not break. Area is the placed
standard-cell area, without fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - sign-off
   * - 1
     - scatter_tile
     - GDS
     - +53.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,359
     - FAIL (structure, rtl, record)
   * - 2
     - scatter_tile
     - GDS
     - +58.4
     - 0
     - +9.5
     - 0
     - 0
     - 3,355
     - PASS
   * - 3
     - point_engine
     - GDS
     - +69.4
     - 0
     - +2.9
     - 0
     - 0
     - 5,623
     - FAIL (structure, routing, rtl, gatesim)
   * - 4
     - point_engine
     - GDS
     - +71.5
     - 0
     - +7.4
     - 0
     - 0
     - 5,604
     - PASS
   * - 4a
     - scatter_tile
     - GDS
     - +58.4
     - 0
     - +9.5
     - 0
     - 0
     - 3,355
     - PASS
   * - 5
     - bushlark_scu
     - GDS
     - +61.8
     - 0
     - +6.4
     - 0
     - 932
     - 3,639
     - FAIL (bench, coverage, mutants, gatesim, drc)
   * - 6
     - bushlark_scu
     - GDS
     -
     -
     -
     - 0
     - 0
     -
     - trial of the M6 and M7 straps: drc, lvs, grid, ir, routing PASS
   * - 7
     - bushlark_scu
     - GDS
     - +87.4
     - 0
     - +9.7
     - 0
     - 0
     - 3,647
     - PASS
   * - 8
     - scatter_tile
     - GDS
     - +86.5
     - 0
     - +9.6
     - 0
     - 0
     - 3,352
     - PASS, clean run of 51eae39
   * - 9
     - point_engine
     - GDS
     - +47.7
     - 0
     - +8.9
     - 0
     - 0
     - 5,579
     - PASS, clean run of 51eae39
   * - 10
     - bushlark_scu
     - GDS
     - +60.0
     - 0
     - +11.1
     - 0
     - 0
     - 3,588
     - PASS, clean run of 51eae39
   * - 11
     - point_engine (final)
     - GDS
     - +60.3
     - 0
     - +8.9
     - 0
     - 0
     - 6,495
     - PASS, release run of b0ae183
   * - 12
     - bushlark_scu (final)
     - GDS
     - +86.3
     - 0
     - +10.4
     - 0
     - 0
     - 3,755
     - PASS, release run of b0ae183

The records of the runs that decided something:

* ``scatter_tile_base.rst``: the tile from placement to sign-off.
* ``point_engine_base.rst``: the point engine, and the router check that its first run called for.
* ``bushlark_scu_base.rst``: the top on the partitions' routed views, and the balance of its two clocks.
* ``signoff_base.rst``: the base revision's clean ``make signoff`` with the plan's clock trees.
* ``signoff_release.rst``: both revisions' ``make signoff``, the final top's clock skew and its fix.
