Top level, base revision
========================

The top (13,007 synthesized cells, the point engine and four tiles as blocks) was placed on the views of
the routed partitions and taken through the same stages with ``make final LEVEL=bushlark_scu``, in under
two minutes on six threads.

Clock tree
----------

The tree of ``clk`` has 4,536 sinks, the five partition clock pins among them. It waits for the partitions'
own latency (about 240 ps in a tile and 270 ps in the point engine at the slow corner), so the top's
registers are reached at 480 to 500 ps and the partition pins at 216 to 269 ps.

The first tree reached the control registers at 185 ps. They sit behind the test clock mux in the north of
the west strip, which ``ctrl_clk`` enters from its own port, and the control and core clocks are timed
together as synchronous. Hold repair then had to pad every path between the two clocks, and every scan
path between a control and a core register, since the scan inputs are timed in func mode too.

::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS     | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -309.636 | -51039.293 | u_obs_input.cfg_damping\[29\]$_DFF_P_/SI

The clock-tree stage now delays a clock that is timed with another behind its port, one BUFx2 at a time,
until its mean arrival at the slow corner is within 10 ps of the other's. The table compares two trial runs
on the same placement. In the last layout twelve buffers behind ``ctrl_clk`` brought the control registers to
462 ps against 456 ps by the placement's estimates, and sign-off reads 466 ps against 418 ps on the routed
wires.

.. list-table::
   :header-rows: 1

   * - figure
     - before the balance
     - after
   * - worst hold before repair (ps)
     - -309.6
     - -65.5
   * - hold endpoints before repair
     - 1,213
     - 1,241
   * - total hold slack before repair (ns)
     - -51.0
     - -40.1
   * - hold buffers after the tree
     - 2,841
     - 2,379
   * - control clock mean arrival, SS (ps)
     - 185
     - 463 (placed)

The worst hold miss is now on an input, and the count of failing endpoints barely changed, because the
hold buffers that remain are on the inputs. ``obs_data``, ``map_in`` and ``axi_wdata`` have a minimum
input delay of 0 against the mean arrival, whose register is timed early while the capturing register is
timed late. With 5% derates on a 250 ps tree at the fast corner and no common-path credit for an input
delay, every input needs about 45 ps of delay, three BUFx4 cells. The global-route repair adds another
1,300 to 1,500 buffers.

Route
-----

The global route leaves 28 to 36 tracks above the 30% reserve on M2 to M7, at the east strip, and none short
of real tracks. The detailed route and the router check end clean.

Sign-off
--------

On this layout ``signoff run signoff/bushlark_scu.toml --only timing,logic`` passed every check, once the
unread and constant ports that the interface manual leaves unused were listed under ``[[allow]]``: bits 1:0
of the AXI4-Lite addresses, the reserved bits of ``obs_data`` and the response codes, which are always OKAY.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, SS (ps)
     - +61.8
     - +5,364
   * - hold slack, SS (ps)
     - +20.5
     - +30.9
   * - hold slack, FF (ps)
     - +6.4
     - +6.5
   * - clock skew of the top's registers (ps)
     - 32.7
     -
   * - port registers off the mean arrival (ps)
     - 17.2
     -
   * - clock slew at typical (ps)
     - 32.1
     -

The top is timed by the partitions' Liberty views, not flat, so paths inside the partitions are not part
of these figures.

First whole run
---------------

``signoff run signoff/bushlark_scu.toml --record`` took 27 minutes and failed on five checks. Levels, goals
(83.6 cycles an observation against the bound of 96), timing, layout and LVS passed, with an IR drop of
1.08% against the 2% bound.

::

    FAIL  bench    fail run/test=core_reset: BENCH FAIL with 7 errors, after: error at cycle 72602:
                   readout 4 did not complete (300 beats of it taken)
    FAIL  drc      fail rule/M6.W.2: 823 of 'Max. vertical width of M6 : 640nm' at (1.54, 110.54) ...
                   fail rule/V7.M7.EN.1: 109 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Coverage, mutants and gatesim failed on the same bench run, which fails on the RTL too, so it is no fault
of the layout. The RTL of the top changed during the run.

Both DRC rules are broken in the via stacks that join the M5 straps to the M8 straps. A stack takes the
size of the crossing, so its M6 piece is 46 nm wide and up to 1.46 um tall, while M6 runs horizontally
and may be at most 640 nm wide across. Where a stack has one more V7 cut than V6 cuts, the outer V7 cut has
no M7 around it. The grid now steps through M6 and M7 straps of their own: M6 straps 0.288 um wide and M7
straps 0.544 um wide, a pair every 10.8 um, the M7 straps under the M9 straps. Both widths are odd
multiples of the layers' 32 nm minimum, as the deck asks.

A trial of the new grid on the same placement, ``--only drc,lvs,grid,ir,routing``, passed all five checks
with no marker beyond the stock rules and an IR drop of 1.29%, against 1.08% before. The M6 and M7 straps
take about 6% and 11% of those layers' tracks, which the top used at 17% and 10%.

Second whole run
----------------

The top was laid out again on the new grid and on the top's RTL of that time, in which the readout's
restart after a core reset had been mended. ``signoff run signoff/bushlark_scu.toml --record`` then gave
``SIGNOFF PASS bushlark_scu-base: 29 passed`` in 33 minutes with four cores, the levels check reading the
passing runs of both partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, SS (ps)
     - +61.8
     - +87.4
   * - hold slack, FF (ps)
     - +6.4
     - +9.7
   * - DRC markers beyond stock
     - 932
     - 0
   * - IR drop (%)
     - 1.08
     - 1.29
   * - mean arrival, core and control clock, SS (ps)
     - 412, 474
     - 418, 466
   * - clock skew of the top's registers (ps)
     - 32.7
     - 34.0
   * - port registers off the mean arrival (ps)
     - 17.2
     - 13.0
   * - placed cells, cell area (um2)
     - 26,035, 3,639
     - 25,950, 3,647
   * - cells of all levels
     - 109,369
     - 109,441
   * - cycles an observation (bound 96)
     - 83.6
     - 83.6

Flat timing
-----------

``scripts/flat_timing.tcl`` was run on the netlists and SPEF files of the three passing sign-off runs, each
mode and corner in a run of its own, with the results in the back end's scratch folder. It reads a
level's parasitics as ``CORNER.spef``, so it was given the corners as ``SS`` and ``FF``, the names under
which sign-off writes them. The Makefile's ``flat-timing`` target passes ``slow`` and ``fast``, for which no
file exists, and then times the partitions without their wires.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +50.8
     - +26.5
   * - func, FF
     - +267.2
     - +8.6
   * - shift, SS
     - +5,280.2
     - +26.5
   * - shift, FF
     - +5,617.2
     - +7.7

Not checked: the hand-off views of the top were written but are read by nothing here. The SRAM paths rest
on the macros' typical-only views, so their slacks are estimates.
