Bushlark-SCU integration notes
==============================

Bushlark-SCU is delivered as a hard macro of 360.828 x 172.53 um in three revisions, a faster speed grade with its
ECO, and a low-power revision of that grade. The final revision adds the Huber weighting stage to the point engine and
keeps the base revision's outline, every block pin and the outlines and places of the partitions. ECO 1 changes the final
revision's top so that a write clears OBS_COUNT and FRAME_ERRORS, and keeps the same outline and pins. The 1.0 GHz grade
is ECO 1's function laid out for a 1.000 ns core clock, with the same outline and pins, and ECO 2 changes its top so
that OBS_COUNT saturates. The low-power revision is ECO 2's function laid out anew at 1.000 ns with its FMA lanes'
stages behind clock gates; it misses two of its own targets (the power target and the clock targets, listed under
Low-power revision). Each drops into the same place in the chip. This page gives
what the chip must provide at the block's boundary and what it receives. Where the revisions differ, both are given, and
the differences are collected under Revisions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - requirement
   * - ``clk``
     - 900 MHz
     - the core clock; in scan shift it carries the 100 MHz scan clock
   * - ``ctrl_clk``
     - 450 MHz
     - the chip's divide-by-two of the core clock, each rising edge aligned with a rising edge of ``clk`` at the block's
       pins within 25 ps, either way

The AXI4-Lite master must run on the same ``ctrl_clk``. The block holds no divider. The 25 ps skew limit is part of the
block's timing: its constraints add it to the uncertainty of every path between the two clocks, so a larger skew breaks
setup or hold on those paths.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - minimum length
     - release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - any time; synchronized inside, bounded to 1.111 ns from the pin
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles
     - any time; synchronized inside, bounded to 1.111 ns from the pin

Either reset may be applied alone. A core reset leaves S undefined for software, so S must be cleared before the next window.

The core reset gates ``obs_ready``, ``readout_valid`` and ``readout_last`` low, and the control reset gates
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``. When its reset is asserted, each of
these outputs falls at once, not at a clock edge; a receiver that keeps running through the block's reset must take that
fall as asynchronous. The block counts a beat only at an edge at which its port shows the transfer, so a readout whose
last beat has not been taken when ``rst_n`` falls starts again from its first beat after the core reset, and one whose
last beat has been taken starts no other (interface manual, Requests that meet).

Port timing
-----------

The block was closed against the port delays below, which ``constraints/bushlark_scu/func.sdc`` and ``shift.sdc`` set.
Each delay counts from the clock edge as it reaches the block's registers, taken at the register nearest the mean
arrival of its clock. In the clean sign-off run of the base revision that mean lies about 347 ps behind the ``clk`` pin
at SS and 217 ps at FF, and 366 ps and 193 ps behind the ``ctrl_clk`` pin, measured flat over every register of the
hierarchy with the constraints' driving cell on the port. The Liberty views of ``make handoff`` carry the block's own
port timing at each corner and are what the chip's timing reads.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
   * - func
     - ``obs_valid``, ``obs_data``, ``obs_ready``
     - ``core_clk``
     - 445 / 0
     - 445 / 0
   * - func
     - ``readout_ready``, ``readout_valid``, ``readout_data``, ``readout_last``
     - ``core_clk``
     - 500 / 0
     - 500 / 0
   * - func
     - ``map_in``, ``map_out``
     - ``core_clk``
     - 555 / 0
     - 555 / 0
   * - func
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 555 / 0
     - 555 / 0
   * - func
     - AXI4-Lite ``axi_*``
     - ``ctrl_clk``
     - 1,220 / 0
     - 1,220 / 0
   * - func
     - ``rst_n``, ``ctrl_rst_n``
     - none (asynchronous)
     - none for the chip; the block bounds the path from the pin to its synchronizers to 1,111 ps
     -
   * - shift
     - every port but ``clk``
     - ``scan_clk``
     - 4,000 / 0
     - 4,000 / 0

The chip must meet the following at the block's pins:

* An input must settle no later than its maximum input delay after the clock edge, and must not change before the edge,
  because the minimum delay is 0.
* An output is valid at the latest one period less its maximum output delay after the edge. The maximum output delay is
  what the chip has for its wires and the setup of its capturing register.
* An output can change right at the edge, so the chip's capturing register must meet hold with no delay outside the
  block.
* The constraints drive every input through a ``BUFx2_ASAP7_75t_L`` and load every output with 4 fF. A weaker driver or a
  larger load must be timed with the Liberty views.

``ctrl_clk`` is not used in shift mode, since the test clock mux passes ``clk`` to the control registers. ``test_mode`` is
static in either mode. The map bus passes the block in exactly three ``clk`` cycles and its owner fixes the stages.

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the south and north edges, 0.024 um wide and 0.084 um
deep. VDD and VSS are the M9 straps of the power mesh (Supply and IR drop). The table gives each group with its place
along its edge, as the LEF view of the base revision's clean sign-off run holds it (1,189 signal pins and the two supply
pins). The final revision copies every pin of the base revision in shape, layer and place. ``make handoff`` checks this
by comparing the LEF views of both revisions (``scripts/compare_lef.py``), pin by pin, with the outline.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - direction
     - count
     - place along the edge (um)
   * - west
     - ``obs_data[255:0]``
     - in
     - 256
     - y 0.732 to 171.708
   * - west
     - ``obs_valid``, ``obs_ready``
     - in, out
     - 2
     - y 95.292, 128.796
   * - east
     - ``readout_data[191:0]``
     - out
     - 192
     - y 89.148 to 120.156
   * - east
     - ``readout_valid``, ``readout_ready``, ``readout_last``
     - out, in, out
     - 3
     - y 90.780, 91.164, 92.028
   * - south
     - ``map_in[287:0]``
     - in
     - 288
     - x 199.644 to 246.012
   * - south
     - ``scan_in[23:0]``
     - in
     - 24
     - x 0.732 to 59.964
   * - south
     - ``scan_out[23:0]``
     - out
     - 24
     - x 19.452 to 58.428
   * - south
     - ``scan_en``, ``ctrl_rst_n``, ``clk``, ``rst_n``, ``test_mode``
     - in
     - 5
     - x 19.260, 19.356, 20.604, 27.324, 32.892
   * - north
     - ``map_out[287:0]``
     - out
     - 288
     - x 202.428 to 248.412
   * - north
     - AXI4-Lite ``axi_*``
     - 65 in, 41 out
     - 106
     - x 0.732 to 99.996
   * - north
     - ``ctrl_clk``
     - in
     - 1
     - x 23.388
   * - all, M9
     - VDD, VSS
     - supply
     - 2
     - straps across the full height (Supply and IR drop)

Power
-----

The power in func mode is measured on the whole block in the sustained workload (``make power-run``): the top's bench
runs its workload on the routed netlists of the top, the point engine and the four tiles, and the toggles of every net
over the 87,554 cycles from the stream's first beat to the readout's are read into the power analysis with each level's extracted parasitics,
each corner in a session of its own. Every SRAM macro counts as the specification's 2.5 mW in all, leakage included, in
place of the power in its Liberty view. That view is a single one for every corner, and its power figures cannot be
relied on. The 15 macros therefore add 37.5 mW at every corner and in both modes. The activity is that of a zero-delay
simulation, so glitches are not counted, and one extraction serves every corner, so the corners differ in the cells'
Liberty alone (SS 0.63 V and 100 C, TT 0.7 V and 25 C, FF 0.77 V and 0 C).

.. list-table:: Power in func mode, measured in the sustained workload (mW)
   :header-rows: 1

   * - revision
     - corner
     - cells, dynamic
     - cells, leakage
     - SRAMs
     - total
   * - ECO 1, 900 MHz (the final revision's partitions)
     - SS
     - 30.57
     - 0.482
     - 37.50
     - 68.55
   * - ECO 1
     - TT
     - 38.71
     - 0.040
     - 37.50
     - 76.25
   * - ECO 1
     - FF
     - 50.03
     - 0.025
     - 37.50
     - 87.56
   * - 1.0 GHz grade
     - SS
     - 35.43
     - 0.698
     - 37.50
     - 73.63
   * - 1.0 GHz grade
     - TT
     - 44.62
     - 0.065
     - 37.50
     - 82.18
   * - 1.0 GHz grade
     - FF
     - 57.76
     - 0.039
     - 37.50
     - 95.30
   * - ECO 2
     - SS
     - 35.23
     - 0.758
     - 37.50
     - 73.49
   * - ECO 2
     - TT
     - 44.35
     - 0.076
     - 37.50
     - 81.93
   * - ECO 2
     - FF
     - 57.41
     - 0.046
     - 37.50
     - 94.96
   * - low-power revision
     - SS
     - 30.34
     - 0.519
     - 37.50
     - 68.36
   * - low-power revision
     - TT
     - 38.28
     - 0.043
     - 37.50
     - 75.82
   * - low-power revision
     - FF
     - 49.68
     - 0.026
     - 37.50
     - 87.21

The layouts are the signed-off ones of ``runs/last_beat_reset.rst``: ECO 1's and ECO 2's tops at commit 31fabdd, the
grade's and the low-power revision's tops at 8cdecba, with the grade's tile of 38bd56a and the low-power tile of 4f38a25
and the point engines of the release run, each with the partitions that it takes.

The base and final revisions were not measured this way, since the measurement runs ECO 1's or ECO 2's bench. The final
revision's cells are ECO 1's but for the 90 cells of ECO 1's counter clears, so ECO 1's figures are a close bound for it;
the base revision has no measured figure. Scan shift was not
simulated: ``make power-corners`` gives an estimate in which every scan register and scan input toggles at half the
shift rate, 0.5 transitions in each 10 ns cycle, as random fill gives, while every other input holds still with the
resets released and every clock gate open. It gave 16.17 mW of cells' dynamic power at TT for the base revision and 17.26
mW for the final one (53.70 and 54.79 mW with the SRAMs), and the grade's shift power is of the same order, since scan
runs at 100 MHz in every revision.

The sign-off's own power figure of each level comes from that level's own bench, and counts each SRAM at its Liberty
power (about 5.3 mW); its figures are therefore not the block's power.

Supply and IR drop
------------------

M8 and M9 carry the top's power mesh, straps 1.6 um wide with a VSS and a VDD strap in every 10.8 um (VSS centres at
x = 2.54 + 10.8k um, VDD at x = 5.74 + 10.8k um). The block's IR drop was signed off with the bumps below, in columns
over straps of their own net, each bump feeding its strap over a 16 um pad. The chip must feed the mesh at these
places.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - x (um)
     - y (um)
   * - VDD
     - 45
     - 5.74 + 43.2i, i = 0 to 8
     - 17.25 + 34.5j, j = 0 to 4
   * - VSS
     - 40
     - 24.14 + 43.2i, i = 0 to 7
     - 17.25 + 34.5j, j = 0 to 4

Sign-off computes the static IR drop with ideal supplies at these bumps, each taken as three points 6 um apart along its
strap on M9 (135 points for VDD and 120 for VSS, ``[power] sources`` in ``signoff/bushlark_scu.toml``). The specification
allows 3% per rail, shared as 2% for the top and 1% for each partition, since their drops add. The drop of the chip's own
grid and package up to the bumps lies outside this budget.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - measured, base revision (VDD, clean sign-off run)
   * - top
     - 2%
     - 1.28% (8.95 mV), worst over the point engine
   * - point engine
     - 1%
     - 0.11% (0.75 mV)
   * - scatter tile
     - 1%
     - 0.18% (1.24 mV)

The drop is computed at 0.7 V with each instance's power from the sign-off run at TT in func mode, which counts the
SRAMs as given under Power. In the final revision the drop is 1.39% at the top and 0.11% in the point engine, the tile
being the base's (sign-off runs of commit b0ae183).

Test
----

``test_mode`` is 1 for every scan mode and 0 in operation. ``scan_en`` enables shifting on all 24 chains and the test enable
of every clock gate. Chains invert at each stage (SDFH has a QN output), so chain k gives ``scan_in[k]`` back on
``scan_out[k]`` after L rising edges of ``clk``, complemented when L is odd, L being the number of registers in the chain.
Chain inputs and outputs are numbered in the interface manual.

.. list-table:: Registers in each chain
   :header-rows: 1

   * - chains
     - level
     - base
     - final
     - ECO 1
   * - 0, 2
     - top
     - 1,133
     - 1,157
     - 1,157
   * - 1, 3
     - top
     - 1,133
     - 1,157
     - 1,158
   * - 4, 6
     - point engine
     - 2,054
     - 2,288
     - 2,288
   * - 5, 7
     - point engine
     - 2,055
     - 2,289
     - 2,289
   * - 8, 12, 16, 20
     - tiles 0 to 3
     - 1,417
     - 1,417
     - 1,417
   * - 11:9, 15:13, 19:17, 23:21
     - tiles 0 to 3
     - 1,418
     - 1,418
     - 1,418

The lengths are those that ``make scan-check`` traced through each level's routed netlist, from ``scan_in`` to
``scan_out``, before it shifted a pattern through every chain, in the release run of commit 7c8d670. ECO 1 adds its two
clear registers to the top's chains. The longest chain sets the shift, so loading every chain at the 100 MHz scan clock takes 2,055 cycles (20.55 us) in the base
revision and 2,289 cycles (22.89 us) in the final revision and ECO 1.

Revisions
---------

The final revision changes only the point engine, and ECO 1 only the top's control registers and counters. The chip
sees them at the ports below. With HUBER_THRESHOLD at its reset value the final revision gives the base revision's
results bit for bit, but at the final revision's rate, because the stage runs whatever the threshold. ECO 1 gives the
final revision's results in every case in which software does not write OBS_COUNT or FRAME_ERRORS. Its hand-off views
are those of its own routed top, in ``build/handoff/eco1/``; the partitions' views are the final point engine's and the
base tile's.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - final
     - ECO 1
   * - REVISION register (0x024)
     - 0
     - 1
     - 2
   * - OBS_COUNT (0x014), FRAME_ERRORS (0x020)
     - read only
     - read only
     - a write with any byte enabled clears the counter (interface manual, Counter clears)
   * - HUBER_THRESHOLD (0x010)
     - stored and not used
     - the threshold k of the Huber weight, sampled with DAMPING; the reset value, +infinity, turns the weighting off
     - as final
   * - ``obs_data[223:192]`` of beats 0 and 1 (word 6)
     - ignored
     - residuals r0 and r1, read
     - as final
   * - latency of the weighting stage
     - none
     - an observation is offered to the landmark checks 67 cycles after its beat 1 is accepted, 78 for a landmark's
       first
     - as final
   * - ``obs_ready``
     - low while the input registers are full
     - also low while the top's input registers hold an observation that the weighting stage cannot yet take. With
       ``obs_valid`` high in every cycle, a second observation after an idle input is taken at once, and each later beat 0
       is accepted no sooner than 69 cycles after the one before, or 81 when the observation two before it is a
       landmark's first.
     - as final
   * - sustained workload (cycles per observation, target 96)
     - 83.64
     - 87.21
     - 87.21
   * - point engine utilization, placed (target)
     - 47.3% (47%)
     - 56.1% (56%)
     - the final point engine
   * - scan chains
     - as in Test
     - top and point engine longer (Test)
     - top chain 3 two registers longer than in the final revision (Test)
   * - outline, pins, partitions' outlines and places
     - as in Pins
     - the same
     - the same
   * - power in func mode
     - not measured
     - ECO 1's is a close bound (Power)
     - as in Power

1.0 GHz grade
-------------

The grade has ECO 1's function and registers, so software and the ports see ECO 1 in every cycle. It differs for the
chip in its clocks, its port budgets and its timing views. Its LEF view is equal to the base revision's in outline and
pins (``make handoff``), so the chip's floorplan and routing are unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz revisions
     - 1.0 GHz grade
   * - ``clk``, ``ctrl_clk``
     - 900 MHz, 450 MHz
     - 1,000 MHz, 500 MHz, aligned within the same 25 ps
   * - input and output delay, max (ps): ``obs_*``, readout, ``map_*`` and test ports, AXI4-Lite
     - 445, 500, 555, 1,220
     - 400, 450, 500, 1,100 (the same shares of the period); minimum delays 0 as before
   * - reset path from the pin to the synchronizers
     - 1,111 ps
     - 1,000 ps
   * - constraints in the hand-off
     - ``bushlark_scu_func.sdc``
     - the same name, written from ``constraints/bushlark_scu/func_1ghz.sdc``; the shift constraints are unchanged
   * - Liberty views
     - per revision
     - the grade's own, from its routed layout; the chip's timing must read these, not ECO 1's
   * - clock insertion delay, mean at the registers, SS / FF
     - ECO 1: ``core_clk`` 356.4 / 221.4 ps, ``ctrl_clk`` 388.0 / 211.2 ps (top at commit 31fabdd,
       ``runs/last_beat_reset.rst``)
     - ``core_clk`` 354.6 / 220.4 ps, ``ctrl_clk`` 338.8 / 190.6 ps (every register and macro pin of the hierarchy,
       ``make clock-tree`` on the top of commit 8cdecba; the top's own registers 337.7 / 209.6 ps, ahead of the
       partitions', spread over 17.5 ps at SS)
   * - Vt mix
     - LVT and RVT
     - LVT and RVT, with SLVT on 370 of the top's 27,517 cells (1.3%), 422 of the point engine's 40,029 (1.1%) and none
       in the tile; spare clusters of RVT cells at every level
   * - power in func mode at TT, measured in the sustained workload
     - ECO 1: 76.25 mW, 38.75 mW of it in cells
     - 82.18 mW, 44.68 mW of it in cells; 73.63 mW at SS and 95.30 mW at FF

The grade's hand-off views are in ``build/handoff/1ghz/``.

ECO 2
-----

ECO 2 has the grade's function but for two changes: OBS_COUNT stops at 0xFFFFFFFF and REVISION reads 3 (interface
manual, Saturating OBS_COUNT); every other register, port and cycle is the grade's. Its top is laid out from its own RTL
with the grade's partitions and settings. For the chip:

* The LEF view is the grade's and the base's in outline and pins (``make handoff`` compares it), so the chip's floorplan,
  routing and power connection stay as they are.
* The GDS, Liberty views, netlist and SPEF are ECO 2's own (``build/handoff/eco2/``) and replace the grade's. The
  constraints are the grade's (``func_1ghz.sdc``, ``shift.sdc``).
* Its top carries the grade's spare cells, free for a later change.
* Its clock tree, as laid out at commit 31fabdd: every ``core_clk`` register at 340.9 to 370.9 ps at SS and 212.0 to
  235.4 ps at FF, ``ctrl_clk`` 363.1 to 367.9 ps at SS; the own clock targets and flat timing are met. Its top has SLVT
  on 1,119 of its 28,056 cells (4.0%).

Low-power revision
------------------

The low-power revision has ECO 2's function, registers and cycle timing (REVISION reads 3, OBS_COUNT stops at
0xFFFFFFFF), and the grade's clocks, port budgets and constraints (``func_1ghz.sdc``, ``shift.sdc``). Its FMA lanes load
their pipeline stages through clock gates only while a stage holds an operation. For the chip:

* The LEF view equals the base's in outline and pins (``make handoff``), so the floorplan and the chip's routing are
  unchanged; the GDS, netlist, Liberty and SPEF are its own (``build/handoff/lp/``) and replace the grade's.
* Its func power at TT in the sustained workload is 75.82 mW with the SRAMs (38.32 mW in cells) with its top of commit
  8cdecba and its partitions of 4f38a25, against the grade's 82.18 mW; the table under Power gives every corner.
* The current steps more than the grade's between idle and busy: the tiles' gated lanes draw about 11 mW of the cells'
  power while they run about half the cycles, so when all eight lanes start from idle the block's current rises by up to
  about 20 mW (about 5 mW a tile) within the eight cycles that a lane takes to fill; the grade's lanes draw much of that
  while idle. This is an estimate from the measurement's figures, not a simulation with delays.
* Clock insertion delay at SS with its top of commit 8cdecba: the top's ``core_clk`` registers 353.7 to 374.6 ps, the
  point engine's 356.0 to 392.3 ps, the tiles' 371.7 to 403.7 ps (tiles 1 and 3 about 15 ps after tiles 0 and 2),
  ``ctrl_clk`` 357.5 to 361.7 ps; at FF every ``core_clk`` sink lies within 216.2 to 261.1 ps. The tiles' and the
  point engine's latencies miss the plan's targets, which is listed open; the chip's clock must allow for them.
* Vt mix: no SLVT in the top (26,921 cells) or the partitions; hold at FF is +4.9 ps inside the point engine, flat as
  alone.
* Static IR drop: 1.46% at the top, 0.19% in the point engine and 0.13% in a tile at the sign-off's power.

Views
-----

``make handoff`` builds the views of each revision in build/handoff, the low-power revision's in build/handoff/lp: GDS,
LEF, Liberty for the slow, typical and fast corners, the netlist, SPEF at SS and FF, and the SDC of each mode.
