1.0 GHz grade
=============

The grade is ECO 1's function laid out anew at every level for a 1.000 ns core clock at SS (plan, 1.0 GHz grade). Each
level is built with ``REVISION=1ghz`` from ECO 1's patched sources (``build/eco1/src``) through synthesis at 1.000 ns,
the base revision's floorplan, pins, power grid and 24 scan chains, a clock tree, repair and routing, and is signed off
with ``signoff/LEVEL_1ghz.toml``. Synthesis maps to LVT and RVT only, and layout repairs setup in two rounds at the clock
tree and at global routing, the second with SLVT allowed, only where the first leaves the flow's 20 ps margin unmet
(``flow/repair.tcl``). The figures below are those of the release run of commit e1cc785 (``runs/signoff_release.rst``)
unless a run is named.

Starting point
--------------

The released layouts, timed against the grade's constraints by ``scripts/grade_start.tcl`` on their sign-off runs (plan,
1.0 GHz grade), failed setup at SS in the FMA lanes of both partitions and on ECO 1's counters at the top. Hold at FF and
shift mode were met.

.. list-table:: Released layouts at 1.000 ns, func mode
   :header-rows: 1

   * - level
     - setup at SS, WNS and TNS (ps)
     - failing endpoints
     - hold at FF (ps)
   * - tile (base)
     - -24.6, -1,022.0
     - 126 of 9,330
     - +9.6
   * - point engine (final)
     - -50.8, -2,619.6
     - 171 of 19,423
     - +8.8
   * - top (ECO 1)
     - -39.0, -150.2
     - 9 of 10,967
     - +10.1
   * - flat, every level
     - -50.8, -6,854.7
     - 684 of 65,423
     - +8.8

Runs
----

Run G1 built all three levels at six threads. Synthesis at 1.000 ns closed most of the partitions' gap on its own: the
tile met the margin at the clock tree (+39.6 ps) and at global routing (+52.4 ps) without SLVT, and the point engine too
(+33.0 and +31.2 ps). The top missed at the clock tree by 26.3 ps after the first round, on ports that the func mode times
at half the period, such as ``scan_in[12]`` to ``u_tile1/scan_in[0]`` and ``u_tile1/scan_out[3]`` to ``scan_out[15]``:
wires of 200 to 300 um from the south-west pins to the far tiles, buffered five times. The second round closed them with
SLVT buffers (+10.8 ps). The final stage then stopped, since the fill had no SLVT fillers::

    [ERROR DPL-0050] No fillers found for SLVTN.

Run G2 added the SLVT fillers to the grade's fill, and kept the scan flops barred in the second round, which in G1 had
freed every SLVT cell, the scan flops' among them. At eight threads the tile and the point engine came out with the same
DEFs as in G1 (neither has an SLVT cell). The top's second rounds gave +10.6 ps at the clock tree and +19.3 ps at global
routing, and the routed top had 842 SLVT cells (3.1%), one of them the core reset synchronizer's output register
(``DFFASRHQNx1``, not a scan flop), whose recovery path the second round sped up. Sign-off passed every check at every
level but ``record`` (no row yet) and, at the top, ``levels`` (the partitions' runs had failed ``record``). The tile's
first sign-off had also failed ``rtl``::

    fail registers: 4 of 4627 registers' next states differ from the RTL: g_lane[0].u_lane.u_fma.product_3[46],
    g_lane[0].u_lane.u_fma.product_3[47], g_lane[1].u_lane.u_fma.product_2[46], g_lane[1].u_lane.u_fma.product_2[47]

The flow's equivalence check proves the placed tile equal to the RTL with registers free (``make equivalence
LEVEL=scatter_tile REVISION=1ghz``, EQUIVALENT), so the two registers are listed under ``[[retimed]]``, as the base tile's
two are.

The clock targets failed on G2's top. The partitions' trees are about 10 ps longer than the released ones (tile 181.9
against 170.6 ps at SS, point engine 217.6 against 212.0 ps, sign-off ``clock_latency_ns``), and the top, whose tree was
bounded to 20 ps of skew as the final revision's, balanced its registers to them and delivered the far tiles' pins 12 ps
later than the final top did:

.. list-table:: Clock arrival over the top's registers at SS (ps), ``make clock-tree`` on G2 and trials
   :header-rows: 1

   * - top tree
     - ``core_clk``, top registers
     - every ``core_clk`` register
     - ``ctrl_clk``
   * - bounded to 20 ps (G2)
     - 366.9 to 392.6, skew 25.6 (target 380, 35)
     - skew 35.3 (55)
     - 422.7 to 427.6 (410)
   * - not bounded (trial a)
     - 342.8 to 366.7, skew 23.9
     - 303.2 to 371.3, skew 68.0 (55)
     - 373.7 to 380.3
   * - bounded to 30 ps (trial b)
     - 344.9 to 362.7, skew 17.7
     - 340.9 to 369.7, skew 28.7
     - 375.8 to 380.7
   * - bounded to 40 ps (trial c)
     - 339.2 to 361.5, skew 22.3
     - 332.0 to 362.9, skew 30.9
     - 379.1 to 384.1

Unbounded, the tree builder spread the partitions' pins over 50 ps (138.8 to 189.5 ps). The trials were built at four
threads and timed on the flow's own extraction. The grade's top takes the bound of 30 ps, which gave the least skew; at
FF trial b's top registers lay at 207.5 to 225.3 ps (240) and the control registers at 207.3 to 210.7 ps (225). Flat
timing of trial b at 1.000 ns met setup by 49.0 ps at SS and hold by 8.5 ps at FF. Two faults of the project's own
checks were found on the way and mended before the release run: the scan tracer had no models of SLVT cells, and
stopped on the first SLVT buffer of a chain (``SCAN FAIL: bushlark_scu chain 1 stops at net _04578_``), and flat timing
read the 900 MHz constraints for every revision (``runs/own_checks.rst``).

Release run
-----------

One ``make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a fresh clone of commit e1cc785 built the grade
after the three released revisions and gave SIGNOFF PASS at its three levels (29, 29 and 30 checks). The top took the
30 ps bound, and at eight threads its repair and figures came out as in trial b: -43.3 ps after the first round at the
clock tree and +6.3 ps after the second, +24.2 ps at global routing without SLVT, and 155 SLVT cells.

.. list-table:: Before and after, sign-off figures (ps, mW)
   :header-rows: 1

   * - level
     - setup at SS, released layout at 1.000 ns
     - setup at SS, grade
     - hold at FF, grade (released at 900 MHz)
     - IR drop, grade (released)
     - power in the sign-off run, grade (released)
   * - tile
     - -24.6
     - +69.6
     - +10.0 (+9.6)
     - 0.154% (0.177%)
     - 22.42 (21.18)
   * - point engine
     - -50.8
     - +56.0
     - +8.5 (+8.9)
     - 0.136% (0.110%)
     - 29.22 (27.07)
   * - top
     - -39.0
     - +49.6
     - +9.2 (+10.4)
     - 1.497% (1.387%)
     - 126.12 (117.91)
   * - flat, every level
     - -50.8
     - +38.2
     - +8.5 (+8.8)
     -
     -

The worst setup path of the point engine at SS is the port-to-port path from ``opr_req_kind`` to ``opr_req_ready``
(+56.0 ps of its 167 ps), the tile's runs from ``round_6`` to ``result`` in lane 0, the last stage of the
accumulate-and-forward loop (+69.6 ps), and the top's are the scan ports that the func mode times at half the period.
Hold at FF is set by the tile's operand registers (+10.0 ps), the point engine's ``camera_row_1`` to
``assembled_point_rows`` (+8.5 ps) and the observation input's slot registers at the top (+9.2 ps). In shift mode hold is
the same as in func mode at every level.

The own checks passed: scan shift through all 24 chains of the routed netlists (top chains up to 1,156, point engine
2,289, tiles 1,126), four-state reset on the RTL, synthesized and routed netlists, flat timing at 1.000 ns in both modes
at both corners, and the clock targets:

.. list-table:: Clock arrival at SS / FF (ps), ``make clock-tree REVISION=1ghz``
   :header-rows: 1

   * - registers
     - insertion delay, grade
     - skew, grade
     - targets
   * - top, ``core_clk``
     - 347.1 to 367.6 / 211.2 to 229.5
     - 20.4 / 18.4
     - 380 / 240, skew 35 / 30
   * - every ``core_clk`` register
     - 345.4 to 374.1 / 211.2 to 237.6
     - 28.7 / 26.4
     - 400 / 255, skew 55 / 45
   * - control registers, ``ctrl_clk``
     - 378.3 to 381.6 / 209.0 to 212.3
     - 3.3 / 3.3
     - 410 / 225, skew 15 / 10

``make handoff`` wrote the grade's views beside the others and found its LEF view equal to the base's in outline and all
1,191 pins. The run took 7,081 s for all four revisions.

Vt mix and cells
----------------

``make checks`` counts the Vt mix on each level's final layout (taps and fill left out), and ``make cell-kinds`` the
placed cells by kind. The final revision's figures are those of its release run; the grade's tile and point engine have
no SLVT, and the top's 155 SLVT cells are mostly buffers on the long port wires (78 of them, BUFx2 to BUFx12f),
with inverters and gates beside them. One of them is a register, the core reset synchronizer's output
(``DFFASRHQNx1``), which is no scan flop and which the top's repair may therefore size, against the plan's rule that
registers keep their synthesized Vt.

.. list-table:: Vt mix and cells
   :header-rows: 1

   * - level
     - cells, LVT, RVT, SLVT (share)
     - synthesized logic, grade (final)
     - hold buffers, grade (final)
     - setup repair, grade (final)
     - clock tree, grade (final)
   * - tile
     - 20,355: 3,095, 17,260, 0
     - 17,373 (17,197)
     - 1,181 (1,188)
     - 1,060 (1,055)
     - 193 (239)
   * - point engine
     - 39,442: 6,357, 33,085, 0
     - 33,427 (33,320)
     - 2,132 (2,061)
     - 2,418 (1,789)
     - 604 (508)
   * - top
     - 26,145: 3,101, 22,889, 155 (0.6%)
     - 13,045 (13,158)
     - 3,279 (3,917)
     - 5,021 (5,239)
     - 283 (315)

The grade holds 147,007 placed cells (top 26,145, point engine 39,442, tiles 20,355 each), against 146,770 in ECO 1.
Utilization is 54.5% in the tile and 56.3% in the point engine (targets 54 and 56).

Power
-----

``make power-corners REVISION=1ghz`` gives the flat hierarchy's power with the workload's activity in func mode and an
assumed activity in shift mode, as for the other revisions (integration notes, Power). The same run for ECO 1, which
release 1.1 had not made, gave its figures below.

.. list-table:: Power of the flat hierarchy (mW), func mode
   :header-rows: 1

   * - corner
     - ECO 1 at 900 MHz: total, cells' dynamic, leakage
     - grade at 1.0 GHz: total, cells' dynamic, leakage
   * - SS
     - 99.82, 61.83, 0.488
     - 115.00, 76.91, 0.592
   * - TT
     - 115.83, 78.29, 0.041
     - 134.44, 96.89, 0.053
   * - FF
     - 139.25, 101.73, 0.025
     - 163.60, 126.07, 0.031

The cells' dynamic power rises 24% at TT, of which the clock accounts for 11%; the rest comes from the repair cells and
the propagated activity inside the partitions, which reads high (``runs/own_checks.rst``). Leakage rises 21% at SS and
29% at TT with the LVT share and the top's SLVT cells. The plan's estimate (108.7 and 125.7 mW at SS and TT) was 6 to 7%
low. In shift mode the grade draws 51.74, 54.83 and 60.09 mW (ECO 1: 51.57, 54.79 and 60.03 mW).

What was not run
----------------

The plan's Vt trial estimated hold at FF and power on the released layouts only. No ECO stage was needed: every level
met timing after its own repair. The trials' figures are on the flow's extraction, not the sign-off's.

Spare cells (release 1.3)
-------------------------

Release 1.3 builds the grade again from its own synthesis with spare clusters at every level (plan, 1.0 GHz grade,
Spare cells). The synthesized netlists are release 1.2's byte for byte; the spares come in at placement, and every
later stage follows from there. The figures are those of the release run of commit bdae8e6 (``runs/signoff_release.rst``)
against release 1.2's run of e1cc785.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, 1.2 / 1.3
     - point engine, 1.2 / 1.3
     - top, 1.2 / 1.3
   * - spare clusters, cells
     - none / 16, 352
     - none / 33, 726
     - none / 33, 726
   * - spares' share of the placed cells
     - 1.69%
     - 1.81%
     - 2.58%
   * - placed cells
     - 20,355 / 20,770
     - 39,442 / 40,029
     - 26,145 / 28,183
   * - utilization, synthesized cells / with spares / with every cell of layout
     - 54.5 / -, 57.3% / 54.5, 55.3, 58.1%
     - 56.3 / -, 58.9% / 56.3, 57.1, 59.7%
     - 17.1 / -, 23.2% / 17.1, 17.7, 23.8%
   * - setup at SS (sign-off)
     - +69.6 / +51.8 ps
     - +56.0 / +67.9 ps
     - +49.6 / +29.2 ps
   * - hold at FF (sign-off)
     - +10.0 / +10.5 ps
     - +8.5 / +7.7 ps
     - +9.2 / +10.7 ps
   * - SLVT cells
     - 0 / 0
     - 0 / 422 (1.1%)
     - 155 (0.6%) / 137 (0.5%)
   * - power in func mode at TT (sign-off)
     - 22.42 / 22.43 mW
     - 29.22 / 29.61 mW
     - 126.12 / 126.68 mW
   * - wire length
     - 144,990 / 145,640 um
     - 318,700 / 329,270 um
     - 313,060 / 316,250 um

The spares cost little area: 2.58 um2 a cluster, 41, 85 and 85 um2 by level, 0.6 to 0.8 points of utilization, which
the target leaves out since it counts the synthesized cells. Their leakage is that of 22 RVT cells a cluster
(``make power-corners``, below). ``make power-corners REVISION=1ghz`` gives the flat hierarchy 135.31 mW in func mode at
TT against release 1.2's 134.44 mW, and leakage at SS 0.638 mW against 0.592 mW, most of the rise from the point
engine's new SLVT cells. The 66 spare registers of each partition and of the top are sinks of the trees and
links of the chains: the tile's chains hold 4,536 registers against 4,504 before, the point engine's 9,220 against
9,154, and the top's 4,688 against 4,622. The placements moved round the clusters, so every later stage differs from release 1.2:
the point engine's first setup round then left the margin unmet, and its second round took 422 SLVT cells, where release
1.2's had none; its hold at FF fell to +7.7 ps. The top grew by 2,038 placed cells, 726 of them spares and most of the
rest hold and repair buffers; its setup at SS fell from +49.6 to +29.2 ps on the port paths into the counter.

Two faults of the flow showed on the first layouts with spares and were mended before the release run: the dead-cell
sweep after placement stopped on the dont_touch spares (``ODB-0362 Attempt to destroy dont_touch instance
spare_c00_inv_0``), and now keeps them; and the spare registers of the top's control clock met the constraints read
before they existed (``There are 2 register/latch pins with multiple clocks``), so the constraints are read again after
the spares are built. A first reach held over every cell put 73 clusters (1,606 cells) at the top, 53 of them for the
buffers of long wires between blocks; the reach is now held over the registers, which gave 33. In the second repair
round registers, latches and clock gates now keep their Vt, so the core reset synchronizer's output register is no
longer SLVT. The tile's ``rtl`` check paired bits 47:46 of the other lane's product registers on the new layout
(``4 of 4658 registers' next states differ from the RTL: g_lane[0].u_lane.u_fma.product_2[46] ...``), so its
``[[retimed]]`` entry names the product registers of both lanes.

The own clock targets (``make clock-tree REVISION=1ghz``, ``scripts/clock_targets.tcl``) are missed with spares,
where release 1.2 met them, so the grade was not signed off from the first release run of 1.3 (rows of
``signoff/pending``, removed once the second run met the targets):

.. list-table:: Clock insertion and skew at SS, func mode, every register and macro pin (ps)
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
     - targets
   * - top ``core_clk``
     - 347.1 to 367.6, skew 20.4
     - 369.4 to 399.2, skew 29.8
     - 380, 35
   * - tile (each)
     - skew 18.3
     - skew 61.9 (``u_sram1.u_macro/clk`` 387.1 in ``u_tile0``, the registers 325.2 to 340.7)
     - 400, 20
   * - every ``core_clk`` sink
     - 345.4 to 374.1, skew 28.7
     - 325.2 to 400.7, skew 75.5
     - 400, 55

At FF the top reaches 254.4 ps (target 240) and the tiles' skew 62.8 ps. In each tile one SRAM's clock pin now comes
46 ps after the registers: the tree builder puts the SRAMs on a macro tree of their own, and with the placement moved
round the spares that tree came out late. At the top the 64 spare registers of ``core_clk`` in the strips lengthened
the tree bounded to 30 ps by about 30 ps. Sign-off timing, which times the SRAMs' own arcs, passes at every level, and
so does flat timing. Two attempts were made on the tile after the release run, on a copy of the grade, each timed in
the tile alone at SS with propagated clocks (clock arrival at each register's and SRAM's clock pin):

.. list-table::
   :header-rows: 1

   * - attempt
     - registers (ps)
     - SRAMs (ps)
     - result
   * - release run
     - 188.5 to about 210
     - 188.5, 195.2, 253.2
     - one SRAM 43 ps late
   * - 1: SRAM clock pins held off the tree builder, hung on the nearest leaf net afterwards
     - 196.8 to 214
     - 246.9, 248.1, 259.7
     - worse: a leaf net cannot drive an SRAM's clock pin and its wire in time
   * - 2: a clock buffer (``BUFx12f``) of its own for each SRAM, driven by the parent of its nearest leaf
     - 190.6 to 209.9
     - 185.3, 195.8, 205.5
     - every sink within 24.5 ps (target 20), but hold at FF fell to +4.4 ps on the flow's timing

Neither was kept. The second is the way on: with the buffers' drive and place chosen so that the SRAMs land inside the
registers' spread and hold repair run after them, it should meet the tile's target. At the top, the spare registers
would go only where a module's registers are, or be tied off and joined to a leaf by the ECO that takes them.

Release 1.2's grade stays buildable from commit e1cc785, whose flow has no spares.

Clock targets with spares
-------------------------

A third attempt, on a copy of the grade's build (partitions and top from the release run of 1.3, each stage run again
from the clock tree at four threads), found the causes that the plan's section Clock trees with spares gives and took
the fixes there. Each trial was routed and extracted; the tile's figures alone are those of its routed layout at SS with
propagated clocks (``report_arrival`` on the flow's extraction, the clock port ideal), and the flat figures are
``make clock-tree REVISION=1ghz`` on parasitics written by ``signoff run --only parasitics`` for the trial's tile and top
and the release run's point engine. These trial runs are not sign-off runs; the figures of the release are those of its
release run.

.. list-table:: Tile: SRAM clock pins (ps, SS)
   :header-rows: 1

   * - trial
     - registers, tile alone
     - SRAM clock pins, tile alone
     - tile skew, flat SS / FF
   * - release run of 1.3
     - 191.9 to 209.5
     - 188.5, 195.2, 253.2
     - 61.9 / 62.8
   * - T9-1: a buffer of its own for each SRAM pin on the nearest row along a free way, feed and size chosen by the
       estimated arrival, aiming at the registers' mean
     - 186.9 to 209.3
     - 182.5, 186.4, 195.2
     - not run
   * - T9-2: as T9-1, aiming 12 ps after the mean (the registers' rise from estimate to routed wires in T9-1)
     - 186.5 to 209.8
     - 197.3, 201.2, 207.0
     - 22.5 / 21.9
   * - T9-3: the SRAM buffers placed before the tree, for the builder to balance
     - the tree's estimate 197.4 to 211.4, 16 ps over T9-2's
     - not routed
     - not run
   * - T9-4: SRAM pins held off the builder, then T9-2's buffers
     - 197.7 to 222.5
     - 197.1 to 205.0 on the estimate
     - not run
   * - T9-5: T9-2, and the tree buffers whose load the SRAMs' move changed take the size that keeps their output arrival
     - 191.5 to 210.5
     - 197.1, 199.5, 202.1
     - 15.2 / 16.3

In T9-2 the registers beside the removed macro-tree buffers came 5 to 8 ps early, since their buffer
(``clkbuf_4_2__f_clk``) had lost two of its four loads; T9-5 resizes that buffer and the others whose output arrival
moved by more than 1 ps (26 in two rounds), and is the tile that was kept. Tile alone after T9-5: setup +73.2 ps at SS,
hold +10.1 ps at FF on a full ``signoff run`` of the trial (29 checks passed; ``record`` failed, as it must on figures that
differ from ``runs/signoff.csv``).

The point engine was tried bounded to 20 ps of skew: its registers' spread fell from 35.2 to 28.7 ps on its own, but
its latest register came 3.2 ps later (256.0 to 259.2 ps) and its setup on the second group fell to +5.7 ps, so its tree
was left as released.

.. list-table:: Top: with T9-5's tile, flat, func mode (ps; targets top 380 / 240, skew 35 / 30; every sink 400 / 255,
   skew 55 / 45; control 410 / 225)
   :header-rows: 1

   * - trial
     - top ``core_clk``, SS
     - top ``core_clk``, FF
     - every sink, skew SS / FF
     - ``ctrl_clk`` SS / FF
   * - top rebuilt on T9-5's views, as released
     - 363.6 to 393.8, skew 30.2
     - 229.9 to 246.8
     - 42.0 / 27.8
     - 411.0 / 227.7
   * - T9-6: clock gates held, lead of 20 ps (flow/register_lead.tcl)
     - 351.6 to 382.1, skew 30.5
     - 211.7 to 240.1
     - 41.6 / 39.6
     - 411.1 / 227.6
   * - T9-7: lead of 25 ps with a second round, control clock 20 ps ahead
     - 335.4 to 376.5, skew 41.1
     - 200.1 to 236.7, skew 36.6
     - 54.2 / 48.7
     - 385.5 / 215.0
   * - T9-8: T9-7 with a lead of 30 ps and the tree bounded to 20 ps
     - 339.0 to 364.1, skew 25.1
     - 208.3 to 223.6, skew 15.3
     - 48.1 / 40.9
     - 360.9 / 202.8

The top rebuilt as released failed the spare check besides (``a register lies 42.7 um from the nearest cluster``): the
builder had moved the readout's clock gates ``u_readout.u_skid_gate.u_icg`` and ``u_readout.u_main_gate.u_icg`` from
(255, 89) to (326, 90) and (341, 105) um. Held in place (every trial from T9-6 on), the gates cost the tree about 12 ps on
the estimate (mean 409.1 against 397 ps), which the lead takes back. Trials of the lead that took out buffers only where a
chain of single-load buffers stood beside its load moved only part of the registers (4,468 of 4,694 in one, 1,276 in
another) and spread the top's registers over 68 ps; the lead therefore also feeds a subtree's root from an earlier net. Two
ideas were judged on the tree's estimate and dropped: spare registers of the top off the tree (the top's registers came
19 ps later, 414 against 395 ps) and the trunk's buffers upsized (6 ps at most). T9-8's top and its ECO 2 were then run
through sign-off on the copy: see the release run below.

The two steps stop the flow where they cannot do what they are for, and were seen doing so on the way: the lead on a
subtree with no buffer to take out and no earlier net (``register lead: 1697 registers under clkbuf_4_2__f_clk have no
buffer to take out and no earlier net to take``), on a cell outside the tree taken as a subtree (``rebuffer1776 is taken
as a subtree``), and on a count of registers brought ahead that did not add up (``4803 of 4694 registers were brought
ahead``, which counted the control registers behind the test clock mux twice and now counts each register once). A
cell behind a clock gate is never fed from an ungated net; an early version that did so, for single registers, was seen
in a trial's log and stopped before routing.

Release run of 9df9d55
~~~~~~~~~~~~~~~~~~~~~~

The second release run of 1.3 (``runs/signoff_release.rst``) built the grade from its synthesis with these steps and
came out as the trials did: the tile's final DEF is byte-identical to T9-5's, and the top's clock-tree database to
T9-8's built again at eight threads. SIGNOFF PASS at the three levels (29, 29 and 30 checks), and every own check passed:

.. list-table:: The grade with spares, release runs of 1.3 (``make clock-tree`` and sign-off)
   :header-rows: 1

   * - figure
     - first run (bdae8e6)
     - second run (9df9d55)
     - target
   * - top ``core_clk`` at SS / FF (ps)
     - 369.4 to 399.2, skew 29.8 / 227.4 to 254.4, skew 27.0
     - 339.0 to 364.1, skew 25.1 / 208.3 to 223.6, skew 15.3
     - 380, 35 / 240, 30
   * - each tile's skew at SS / FF (ps)
     - 61.9 / 62.8
     - 15.2 / 16.3
     - 20 / 20
   * - point engine at SS (ps)
     - 350.6 to 380.5, skew 29.9
     - 357.2 to 387.1, skew 29.9
     - 390, 40
   * - every ``core_clk`` sink at SS / FF (ps)
     - 325.2 to 400.7, skew 75.5 / 200.6 to 278.5, skew 77.9
     - 339.0 to 387.1, skew 48.1 / 208.3 to 249.2, skew 40.9
     - 400, 55 / 255, 45
   * - ``ctrl_clk`` at SS / FF (ps)
     - 400.9 to 406.1 / 220.5 to 224.9
     - 356.0 to 360.9 / 199.8 to 202.8
     - 410 / 225
   * - setup at SS, sign-off (ps): tile, point engine, top
     - +51.8, +67.9, +29.2
     - +73.2, +67.9, +50.5
     - met
   * - hold at FF, sign-off (ps): tile, point engine, top
     - +10.5, +7.7, +10.7
     - +10.1, +7.7, +8.7
     - met
   * - flat timing, setup SS / hold FF (ps)
     - +16.2 / +7.7
     - +32.1 / +7.7
     - met
   * - SLVT cells: tile, point engine, top
     - 0, 422 (1.1%), 137 (0.5%)
     - 0, 422 (1.1%), 486 (1.7%)
     - at most 25%
   * - spares: tile, point engine, top
     - 352, 726, 726
     - 352, 726, 748 (34 clusters)
     - at least 1% of placed cells
   * - static IR drop: tile, point engine, top
     - 0.18%, 0.12%, 1.52%
     - 0.14%, 0.13%, 1.52%
     - 1%, 1%, 2%

The point engine is the same layout as in the first run (its flow did not change). The top's placement follows the
tile's new views: its spares took one cluster more for the reach, and the register lead took one buffer out and fed
three subtree roots earlier (``register lead: 1 buffers taken out and 3 cells fed earlier for 4694 of 4694 registers, 8
kept, their mean arrival 409.1 -> 377.1 ps``, the eight on leaf nets behind clock gates that also reach a partition);
the control clock's balance took seven ``BUFx2`` where it had taken nine. The top's second setup round took 486 SLVT cells
against 137 in the first run; which paths they serve was not traced. The flow's own timing of the top read -38.0 ps
after the second round at the clock tree and -2.1 ps after the second round at global routing
(``repair: setup slack -2.1 after the second round``), against +50.5 ps in sign-off on the extracted wires.
