Scatter tile, base revision
===========================

The tile was taken from its placement (17,394 synthesized cells, 4,504 scan registers) through the clock
tree, global and detailed routing and fill to its GDS, with ``make final views LEVEL=scatter_tile``, and
then through ``signoff run signoff/scatter_tile.toml``. The layout needed no change between the two
sign-off runs beyond the removal of dead cells, and took 80 seconds on eight threads.

Layout
------

The tree has 4,507 sinks, 199 buffers on seven levels, and a latency of 224 to 240 ps at the slow corner.
Hold repair after the tree sees both modes at both corners and adds about 1,000 buffers, most of them on
the scan paths between neighbouring registers. The global route leaves 222 tracks above the 30% reserve
on M2 to M5, at the south mouths of the SRAM channels and in the strip above the SRAM row, where the
address and write-enable wires of the middle and east SRAMs cross from the logic west of the row. No edge
is short of real tracks, and the detailed route was clean after six iterations.

::

    [INFO GRT-9010] 184 gcell edges exceed the adjusted capacity by 222 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (62.7, 34.2) (65.0, 36.5) um: 112% of what detailed routing can fill

First sign-off run
------------------

Everything but three checks passed. The failing lines were these.

::

    FAIL  structure  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
                     fail drivers: 4 nets with drivers that can fight ...: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  rtl        fail registers: 2 of 4630 registers' next states differ from the RTL:
                     g_lane[0].u_lane.u_fma.product_2[46], g_lane[0].u_lane.u_fma.product_2[47]
                     note: 1 registers of the RTL have no partner: g_lane[0].u_lane.u_fma.rows_1[190]
    ERROR record     runs/signoff.csv has no row for scatter_tile-base

The scan stitch moves each scan output from its tie to the last register of its chain, but the buffers
between the tie and the port stay behind on a net that keeps the port's name. Read back from the DEF, that
net and the port become one with two drivers. The clock-tree stage now removes every combinational cell
that drives nothing, with its net, before the tree is built (five cells in each partition).

The tile carries ``test_mode`` for the top's test logic and reads nothing from it, so the port is listed
under ``[[allow]]``. Synthesis ties the input of lane 0's register ``rows_1[3][46]`` low, since that bit is
constant there, and the proof then finds no partner for it. The placed netlist is proved equal to the RTL
by the flow's own equivalence check, and the final netlist equal to the synthesized one by ``equiv``, so the
two registers of lane 0 are listed under ``[[retimed]]``. The record was written with ``--record``.

Second sign-off run
-------------------

``SIGNOFF PASS scatter_tile-base: 27 passed`` in 9.5 minutes with four cores.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, SS (ps)
     - +53.6
     - +58.4
   * - hold slack, func and shift, FF (ps)
     - +9.7
     - +9.5
   * - hold slack, SS (ps)
     - +33.5
     - +33.9
   * - clock slew at typical (ps)
     - 32.2
     - 32.1
   * - clock skew (ps)
     - 17.1
     - 17.0
   * - port registers off the mean arrival (ps)
     - 9.0
     - 8.0
   * - IR drop (%)
     - 0.15
     - 0.15
   * - router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
   * - placed cells, cell area (um2)
     - 20,561, 3,359
     - 20,543, 3,355
   * - power at SS (mW)
     - 21.6
     - 21.6

The tile's RTL changed after this run, so the tile was synthesized and laid out again, now with the router
check of the route stage, which found nothing. A third run passed with the same figures, and it is the one
that the top's levels check reads.

Flat timing with the top is in the top's record. The SRAM paths rest on the
macro's typical-only view with its 10% derate, so their slacks are estimates.
