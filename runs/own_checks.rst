Own checks on the signed-off layouts
====================================

The checks that the sign-off command does not make were run on the base revision's layouts of commit 356c755, after the
three sign-off runs had passed. The flat timing, clock tree and cell checks were run again later, with the scripts that
stand beside this record, on the same layouts and the same sign-off runs (``build/signoff/bushlark_scu-base``,
``point_engine-base`` and ``scatter_tile-base``).

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - scan shift through all 24 chains, with the inversion at each SDFH stage
     - ``make scan-check``
     - SCAN PASS at every level; chains of 1,126 (tiles), 2,054 to 2,055 (point engine) and 1,131 to 1,132 (top)
   * - four-state reset, both resets at their minimum lengths from an unknown state
     - ``make reset-check``
     - RESET PASS on the RTL, the synthesized and the placed netlists, four seeds each
   * - flat timing across the hierarchy, every copy from its level's sign-off run
     - ``make flat-timing``
     - PASS in both modes at both corners; worst setup +50.8 ps (func, SS), worst hold +7.7 ps (shift, FF)
   * - clock insertion delay and skew of each register group
     - ``make clock-tree``
     - PASS against the provisional limits; core clock 358.6 to 439.2 ps over all 30,672 sinks at SS, skew 80.6 ps
   * - placed cells by kind
     - ``make cell-kinds``
     - PASS; every instance of the three final databases classified, each total equal to the timing network's count
   * - power of the flat hierarchy at SS, TT and FF, in func mode with the workload's activity and in shift mode with
       an assumed one
     - ``make power-corners``
     - PASS in all six sessions, on the clean sign-off runs of commit 51eae39. Func 97.40, 112.85 and 135.35 mW, shift
       (estimate) 50.68, 53.70 and 58.59 mW, at SS, TT and FF
   * - utilization, Vt mix, floorplan and scan targets
     - ``make checks LEVEL=NAME``
     - tile 54.5%, point engine 47.4% of synthesized cells; SLVT 0% at every level; pin sides, macro orientation,
       keep-outs, chains and layers as the settings give

Flat timing
-----------

Each mode is timed at each corner in a session of its own. The top, the point engine and the four tiles are read from the
routed netlists of their levels' sign-off runs, and each copy gets the parasitics of its own run at the session's corner,
the partitions' under their instance names. A run must be of the level it stands for and must have passed as a whole
(verdict PASS). ``FLAT_RUN_<level>`` names another run folder for a level, for instance the base revision's tile under the
final revision's top. Clocks are propagated. The top's constraints of the mode time every register, and the SRAM macros
then get the 10% cell derate (early 0.90, late 1.10) that the partitions' constraints give them, because the top's
constraints cannot name the macros. On the read path of ``u_tile0/u_sram0.u_macro`` (func, SS) the macro's delay to
``rd_out[31]`` is 239.80 ps with the derate and 228.90 ps under the top's 5% alone.

A session fails when a level's run, routed netlist or parasitics of the corner are missing, when a driver whose net
reaches a pin or port has no parasitics, when either side of a partition pin lacks parasitics in its own file, when a
clock of the mode reaches no timed setup or hold endpoint, when the worst slack is not a number, and when a report line
cannot be read. The parasitic annotation report alone misses a partition pin whose far side lacks parasitics. With 30
port nets taken out of the tile's file it still counted every driver as annotated, and the wire capacitance of the net into
``u_tile0/link_data[18]`` fell from 0.425 to 0.326 fF. The script therefore looks up both sides of each of the 2,324
partition pins in the files themselves. The 164 drivers without parasitics in the passing run are on nets that reach
nothing (56 unused bits of ``obs_data``, ``axi_araddr`` and ``axi_awaddr``, and 108 unloaded carry outputs of full
adders), and are counted apart.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
     - total negative slack (ps)
   * - func
     - SS
     - +50.8
     - +26.5
     - 0
   * - func
     - FF
     - +267.2
     - +8.6
     - 0
   * - shift
     - SS
     - +5,280.2
     - +26.5
     - 0
   * - shift
     - FF
     - +5,617.2
     - +7.7
     - 0

The worst slacks are those of the earlier run, whose paths do not pass through an SRAM. The flat setup slack (+50.8 ps)
is below the top's own (+87.4 ps), which times the partitions by their views, so the partitions keep the margin that they
have. The first flat run of ``make flat-timing`` had read no parasitics, because the target passed the corner's role (slow,
fast) where the script looks for sign-off's parasitics by corner name (SS, FF), and showed a hold miss of 11.9 ps at the
fast corner on unannotated wires. That script fell back to placed netlists and ideal clocks and passed an infinite slack,
which the present one refuses.

Clock insertion delay and skew
------------------------------

``make clock-tree`` loads the same flat design, by the same script, in each mode at each corner. The sinks are the clock
pins of the flip-flops and SRAM macros. Clock gates and the control clock mux pass the clock on and are not sinks, and
the design has no latches. The latency of a sink is taken midway between the early and late arrival of the edge that
triggers it, less that edge's time at the source, and counts from the clock port with the BUFx2 driving cell that the
constraints set there. The skew of a group is its largest less its smallest latency. The limits of each clock, group and
corner stand in ``scripts/clock_targets.tcl``. They are provisional, 10% above the figures below and rounded up to the
picosecond, and ``CLOCK_TARGETS`` names another file for a trial.

.. list-table:: Core clock (func), latency in ps
   :header-rows: 1

   * - group
     - sinks
     - SS min
     - SS max
     - SS mean
     - SS skew
     - FF min
     - FF max
     - FF mean
     - FF skew
   * - top
     - 4,423
     - 405.2
     - 439.2
     - 418.1
     - 34.0
     - 226.6
     - 254.9
     - 234.2
     - 28.3
   * - u_point_engine
     - 8,221
     - 388.9
     - 428.8
     - 407.9
     - 39.9
     - 219.1
     - 244.3
     - 227.9
     - 25.1
   * - u_tile0
     - 4,507
     - 389.4
     - 413.6
     - 402.1
     - 24.2
     - 215.1
     - 234.9
     - 221.1
     - 19.9
   * - u_tile1
     - 4,507
     - 411.8
     - 436.1
     - 424.6
     - 24.2
     - 234.0
     - 253.9
     - 240.0
     - 19.9
   * - u_tile2
     - 4,507
     - 358.6
     - 382.8
     - 371.3
     - 24.2
     - 199.3
     - 219.2
     - 205.3
     - 19.9
   * - u_tile3
     - 4,507
     - 412.1
     - 436.3
     - 424.8
     - 24.2
     - 234.3
     - 254.1
     - 240.3
     - 19.9
   * - all
     - 30,672
     - 358.6
     - 439.2
     - 408.1
     - 80.6
     - 199.3
     - 254.9
     - 228.1
     - 55.6

The control clock reaches the 105 control registers at 458.1 to 468.4 ps at SS (skew 10.3 ps) and at 231.8 to 237.6 ps at
FF (skew 5.8 ps). In shift mode the scan clock gives the core clock's figures in every group. Its top group holds the
control registers too, 4,528 sinks, with the same least and largest latency (mean 418.2 ps at SS, 234.3 ps at FF), and all
30,777 sinks together.

.. list-table:: Arrival at the partitions' clock pins, in ps
   :header-rows: 1

   * - pin
     - SS
     - FF
   * - ``u_point_engine/clk``
     - 162.8
     - 96.6
   * - ``u_tile0/clk``
     - 189.6
     - 106.6
   * - ``u_tile1/clk``
     - 208.1
     - 123.3
   * - ``u_tile2/clk``
     - 155.4
     - 88.9
   * - ``u_tile3/clk``
     - 208.3
     - 123.5

The tiles' trees are alike, so their groups differ by the arrival at their clock pins alone, and tile 2, closest to the
clock port, spreads the whole hierarchy by about 50 ps at SS.

Placed cells by kind
--------------------

``make cell-kinds`` reads each level's final database and classifies every instance by its name and master. The cells
that the flow adds carry a prefix and a serial number (``hold``, ``rebuffer`` and ``remap`` for the logic that setup
repair rebuilds, ``load_slew``, ``max_length`` and ``wire`` for repeaters, ``input`` and ``output``, ``clkbuf_`` and
``ctrl_clk_balance``), fill and taps carry those of their rows, and synthesis names its cells ``_N_`` or after the RTL
register and hierarchy. Tie cells are classified by their master, since repair names each copy after the instance that it
feeds. The script prints every name prefix with its kind and count, and fails on an instance that no rule classifies, on
an unplaced instance, and on a total that differs from the timing network's count of instances. The table is written to
``build/netsim/cells/cell_kinds.rst``.

.. list-table::
   :header-rows: 1

   * - kind
     - scatter_tile
     - point_engine
     - bushlark_scu
   * - synthesized logic
     - 17,176
     - 26,646
     - 13,052
   * - hold buffers
     - 1,496
     - 2,845
     - 3,723
   * - setup repair
     - 1,117
     - 1,939
     - 4,584
   * - repeaters and slew repair
     - 38
     - 6
     - 3,379
   * - port buffers
     - 405
     - 601
     - 885
   * - clock tree
     - 199
     - 603
     - 271
   * - tie cells
     - 112
     - 112
     - 56
   * - macros and partitions
     - 3
     - 3
     - 5
   * - taps and endcaps
     - 896
     - 1,861
     - 5,154
   * - fill
     - 65,866
     - 170,555
     - 321,288
   * - all instances
     - 87,308
     - 205,171
     - 352,397

Power at each corner
--------------------

``make power-corners`` was run with ``FLAT_RUN_<level>`` naming each level's run of the clean sign-off of commit 51eae39
(``runs/signoff_base.rst``). Its figures and the method are in the integration notes (Power). Each session loads the
flat design as flat timing does, with the same checks on the runs, netlists and parasitics, sets the activity of its
mode, and adds up the power of every cell by level from the tool's instance report, which must agree with the design's
total within 0.1%. Each SRAM then counts as 2.5 mW in place of its Liberty power. A session fails when a library of its
corner is missing or belongs to another corner, when the workload's activity record is missing, holds a line or a value
that cannot be read, names a pin or port that the flat design lacks, or leaves a pin of the top's cells without a
value, when a value read back differs from the one set, when the design holds other than 15 SRAMs, and when the total is
not a positive number. The six sessions took about a minute at four threads. The trials under Checks seen to fail name
the same runs for the other levels.

At TT in func mode the top's own cells draw 6.28 mW, against 6.27 mW in the top's sign-off run, which reads the same
record. Inside the partitions the activity is propagated, and it is higher than the partitions' own sign-off runs
record on their benches. The point engine's cells draw 14.96 mW against 9.66 mW there, and a tile's 13.45 mW against
5.99 mW. At the write enable of ``u_tile0/u_sram0`` propagation gives 1.48e9 transitions a second where the tile's bench
records 2.79e8.

Checks seen to fail
-------------------

Each check was run once on a bad input, through its make target. TRIAL stands for the trial's run folder or file. A trial
run folder holds links to the real run's files with one left out, or a copy of its parasitics with nets cut out.

.. list-table::
   :header-rows: 1

   * - bad input
     - command
     - result (each session exits 1)
   * - point engine run without its parasitics
     - ``make flat-timing FLAT_RUN_point_engine=TRIAL``
     - ``flat func SS: point_engine: no SS parasitics TRIAL/parasitics/SS.spef``
   * - point engine run without its routed netlist
     - ``make flat-timing FLAT_RUN_point_engine=TRIAL``
     - ``flat func SS: point_engine: no routed netlist TRIAL/layout/final.v``
   * - the point engine's early run (verdict PARTIAL)
     - ``make flat-timing FLAT_RUN_point_engine=build/signoff/point_engine-base.early``
     - ``... is not a passed sign-off run of point_engine (top point_engine, verdict PARTIAL ...)``
   * - tile parasitics without 30 inner nets
     - ``make flat-timing FLAT_RUN_scatter_tile=TRIAL``
     - ``flat func SS: 120 drivers lack parasitics, among them u_tile0/u_sram1.u_macro/rd_out[24], ...``
   * - tile parasitics without 30 port nets
     - ``make flat-timing FLAT_RUN_scatter_tile=TRIAL``
     - ``flat func SS: 120 sides of partition pins lack parasitics, among them u_tile0/link_data[191] in ...``
   * - top parasitics without the nets of ``u_tile0/rdo_data[10]`` to ``[19]``
     - ``make flat-timing FLAT_RUN_bushlark_scu=TRIAL``
     - ``flat func SS: 10 sides of partition pins lack parasitics, among them u_tile0/rdo_data[19] in ...``
   * - constraints that make every path false
     - ``make flat-timing FLAT_SDC=TRIAL.sdc``
     - ``flat func SS: no setup path is timed (worst slack INF)``
   * - constraints that make the control clock's paths false
     - ``make flat-timing FLAT_SDC=TRIAL.sdc``
     - ``flat func SS: no setup endpoint of ctrl_clk``
   * - limits of 380 ps on tile 2 and of 35 ps skew on the point engine at SS
     - ``make clock-tree CLOCK_TARGETS=TRIAL.tcl``
     - ``FAIL clock func SS: core_clk u_point_engine, core_clk u_tile2 over the limits`` (and shift at SS)
   * - limits without the control clock
     - ``make clock-tree CLOCK_TARGETS=TRIAL.tcl``
     - ``clock func SS: no target for ctrl_clk top at SS in TRIAL.tcl``
   * - the core clock alone, stopped at the control registers
     - ``make clock-tree FLAT_SDC=TRIAL.sdc``
     - ``clock func SS: 103 of 30777 register clock pins see no clock, among them u_control_regs.axi_rdata[0]...``
   * - tile database with a hold buffer renamed and a repair buffer unplaced
     - ``make cell-kinds CELL_DB_scatter_tile=TRIAL.odb``
     - ``FAIL cells: scatter_tile: 1 instances match no rule, among them spare_cell_1 (CORE BUFx4_ASAP7_75t_R);
       scatter_tile: 1 instances are not placed, among them rebuffer1; scatter_tile: the kinds add up to 87307 cells,
       the network holds 87308``
   * - the top's placed database held against a copy of the base DEF with ``u_tile1`` moved by 1,000 um in x
     - ``make check-floorplan_targets LEVEL=bushlark_scu FROZEN_START=TRIAL.def``
     - ``FAIL floorplan targets: partition u_tile1 has moved from the frozen layout's place`` (the unaltered DEF:
       ``frozen: die and 5 partitions compared``, PASS)
   * - the top's LEF view against a copy with the pin ``obs_data[5]`` moved by one track, and against one with the
       width changed to 360.9 um
     - ``python3 scripts/compare_lef.py BASE.lef TRIAL.lef``
     - ``FAIL compare views: pin obs_data[5] differs in direction, use, layer or shape`` and ``FAIL compare views:
       outline (('360.828', '172.53'), ...) against (('360.9', '172.53'), ...)``, exit 1 (the LEF against itself: PASS,
       1,191 pins)
   * - the top's run without its activity record
     - ``make power-corners POWER_CORNERS=TT FLAT_RUN_bushlark_scu=TRIAL``
     - ``power func TT: no workload activity TRIAL/activity/activity.tcl``. The shift session reads no record and
       passes, and the target fails.
   * - the record with one toggle rate replaced by ``nan``
     - ``make power-corners POWER_CORNERS=TT FLAT_RUN_bushlark_scu=TRIAL``
     - ``power func TT: unreadable activity of u_tile_link3.link_valid$_DFFE_PP_.D in TRIAL/activity/activity.tcl``,
       the shift session as above
   * - the record without the pins of ``u_obs_input``
     - ``make power-corners POWER_CORNERS=TT FLAT_RUN_bushlark_scu=TRIAL``
     - ``power func TT: 3411 pins of the top's cells have no recorded activity, among them
       u_obs_input.cfg_damping[0]$_DFF_P_.QN, ...``, the shift session as above
   * - a library folder without the TT views
     - ``make power-corners POWER_CORNERS=TT LIB_DIR=TRIAL``
     - ``power func TT: 10 libraries are missing, among them TRIAL/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz, ...``,
       and the same in shift

Scan and reset on the routed netlists
-------------------------------------

``make scan-check`` and ``make reset-check`` simulate each level's routed netlist (``final/final.v``), which holds the
clock tree, the hold and repair buffers and the router's repairs, for each revision: base (tile, point engine, top),
final (point engine and top, with the base tile) and ECO 1 (top, with the final point engine and the base tile). The scan
check traces every chain from its ``scan_in`` bit through the SI and QN pins of the scan cells, and through any buffer,
inverter or assignment on a link, to its ``scan_out`` bit; at the top a chain continues through a partition's scan port
into that partition's traced chain. It fails when a chain stops, forks, meets a register twice or ends at another bit,
when a scan register is on no chain, and when the traced lengths do not add up to the scan cells. The lengths and the
polarity of each chain (the stages' inversions and those of link inverters) set the bench's expectations. The tracing
found four link inverters on each of tile chain 1 and point-engine chain 2. The reset check's views are the RTL, the
synthesized and the routed netlists. Cells without a function in the routed netlists (fillers, taps) get empty models.
The runs of record are those of the release run (``runs/signoff_release.rst``).

The new checks were seen to fail on these inputs (each exits 1):

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - tile netlist with the SI of ``element_held[13]`` moved to a logic net
     - ``SCAN FAIL: scatter_tile chain 2 stops at net _01654_ after 175 registers, which reaches no scan input and no
       scan_out bit through buffers and inverters`` (the same under the top)
   * - the same SI moved to a buffered copy of a chain net
     - ``SCAN FAIL: scatter_tile chain 2 forks at net _01652_ after 173 registers, ...``
   * - one SDFH added with its SI on a logic net
     - ``SCAN FAIL: scatter_tile: 1 scan registers are on no chain, among them spare_scan``
   * - the bench's setup with chain 2 given as 1,125 registers
     - ``chain 2 (chain 2): 1125 registers expected, ... gives scan_in[2] back after 1126 cycles``, ``SCAN FAIL: 1 of 4
       chains``
   * - chain 1 given as inverted
     - ``chain 1 (chain 1): 1126 registers expected, inverted, ... not inverted``, ``SCAN FAIL: 1 of 4 chains``

A register on two chains, a chain ending at another ``scan_out`` bit and lengths that do not add up were not produced
by any trial, so those failures were not seen. Both benches run without delays, so clock and hold timing of the routed
netlists are left to the timing checks.

Reset of the partitions
-----------------------

The top drives the ``rst_n`` pin of the point engine and of each tile with ``partition_reset_n``, the AND of two
core-domain signals (``bushlark_scu.sv``). ``core_reset_sync_n`` is the output of the core reset synchronizer
(``reset_sync.sv``), whose two flip-flops are cleared through their reset pins by ``rst_n`` and shift in a 1 at rising
edges of ``clk``. ``core_reset_n`` is the same signal registered once more, in a flip-flop without reset. In the routed
netlist of ECO 1 (``build/bushlark_scu/eco1/final/final.v``) the AND is one AND2x2 cell (``_14956_``), fed through
inverters from the QN outputs of ``u_core_reset_sync.reset_out_n`` and ``core_reset_n``, and its output reaches the five
partition pins through buffers alone. This part of the RTL is the same in every revision.

.. list-table:: Changes of the AND's inputs, with P the first rising edge of ``clk`` at which ``rst_n`` is high
   :header-rows: 1

   * - input
     - rises
     - falls
   * - ``core_reset_sync_n``
     - at P+1
     - when ``rst_n`` falls, at any time, through the reset pins of the synchronizer
   * - ``core_reset_n``
     - at P+2
     - at the first rising edge of ``clk`` after ``core_reset_sync_n`` fell

``core_reset_n`` copies ``core_reset_sync_n`` one edge later, so the two inputs move in opposite directions only when
``rst_n`` falls again near P+2, where ``core_reset_n`` rises, after being high for about two cycles. At a release the
AND rises once, after P+2. At an assertion it falls with ``rst_n``, and the fall of ``core_reset_n`` an edge later
changes nothing. In the remaining case the AND is high from P+2 until the fall of ``rst_n`` reaches it, which is less
than a cycle if ``rst_n`` falls before P+3. The interface manual sets no shortest time between a release of ``rst_n``
and its next assertion (Resets), so this input is allowed.

The partitions read the pin only at rising edges of ``clk``. In ``point_engine.sv`` and ``scatter_tile.sv``, ``rst_n``
is the D input of one flip-flop, ``reset_n``, and every register of the partition that has a reset takes ``reset_n`` as
a synchronous reset. The tile also ANDs ``rst_n`` into ``checks_enabled``, which only disables its assertions. In the
routed netlists of both partitions (``build/point_engine/final/final/final.v`` and
``build/scatter_tile/base/final/final.v``) the pin passes an input buffer and three hold buffers to the D pin of
``reset_n`` and reaches nothing else, and neither netlist holds a flip-flop with an asynchronous reset or set. In the
whole design only the four flip-flops of the top's two synchronizers have one.

A pulse that lies between two edges of ``clk`` is therefore never sampled. The interval of the case above is sampled
only if it reaches P+3. The partitions' ``reset_n`` is then 1 in the cycle after P+3, just as the top's own
``core_reset_n`` is 1 in the cycle after P+2. If the fall reaches a partition within the setup and hold window of an
edge, at P+3 or at any assertion, its ``reset_n`` can settle to either value at that edge. In every case the AND is 0
from the next edge for as long as ``rst_n`` stays low, and a core reset of the minimum 8 cycles (interface manual,
Resets) resets every register again. S and the operand store are undefined after a core reset in any case. So no pulse
on the pin changes a partition's state after a core reset of the minimum length.

In scan shift, ``core_reset_n`` is a scan flip-flop and holds chain data. The pin then follows that data while the
synchronizer's output is high, and the partitions' ``reset_n`` flip-flops, which are on their own chains, hold chain
data too.

This follows from the RTL and the netlists alone. The reset check simulates without delays, so no run showed the
interval or the settling at a sampling edge, and no simulation with delays was run. The reset check's logs of ECO 1
(``build/netsim/eco1/reset/``, 12 runs) hold no simulator warning about these nets. Their only warnings are about
missing time units.

1.0 GHz grade
-------------

The release run of commit e1cc785 ran every own check on the grade (``REVISION=1ghz``), each level from its own sign-off
run (``build/signoff/LEVEL_1ghz``): scan shift through all 24 chains (SCAN PASS at every level), four-state reset on the
RTL, synthesized and routed netlists with four seeds each (RESET PASS), flat timing at 1.000 ns (setup +38.2 ps at SS,
hold +8.5 ps at FF in both modes) and the clock targets (PASS in both modes at both corners; figures in
``runs/grade_1ghz.rst``).

Two faults of these checks showed on the grade's first layouts and were mended before the release run:

* The scan tracer learns buffers and inverters from the cells' models, which held LVT and RVT only, so it stopped at the
  first SLVT buffer of a chain and failed, as it must on a net that it cannot follow::

      bushlark_scu: SCAN FAIL: bushlark_scu chain 1 stops at net _04578_ after 594 registers, which reaches no scan
      input and no scan_out bit through buffers and inverters

  The reset check failed on the same netlists for want of the SLVT fillers' models. The grade now adds models of the
  SLVT cells and fillers from files of their own (``cells_slvt.v``, ``physical_slvt.v``), and the models of LVT and RVT
  stay as they were.
* Flat timing, clock arrival and power read ``constraints/bushlark_scu/func.sdc`` in every revision, so a first flat run
  of the grade timed it at 1.111 ns (setup +105.0 ps at SS) without failing. They now read the revision's own func
  constraints and print the file (``flat constraints: constraints/bushlark_scu/func_1ghz.sdc``).

``make power-corners`` was run for ECO 1 and for the grade on the release run's sign-off runs; the figures are in
``runs/grade_1ghz.rst``.

Spares and ECO 2
----------------

``make checks`` on the grade's final layouts counts the spare cells of each level (``scripts/spares.tcl``): at least 1%
of the placed cells, every one RVT, free gates with every input on a spare tie cell and no load, registers with a clock,
an enable and a chain input, and every register within the reach of a cluster, with 5 um for legalization. It gives the
utilization with and without the spares as well (``scripts/utilization.tcl``). Run on the release 1.2 grade tile, which
has no spares, it fails::

    FAIL spares: no spare cells

ECO 2 adds two checks of its own, which ``make signoff`` runs with the others of that revision:

* ``make eco2-formal`` proves the counter's next state and the commit spacing on ``obs_input`` by k-induction
  (SymbiYosys, smtbmc with z3, ``tests/formal``). Its script fails on a missing tool or source, a time-out and an
  undecided proof as well as on a counterexample; each of the four counter faults of ECO 2's sign-off gives an
  induction counterexample (``FORMAL FAIL prove:UNKNOWN (u_obs_count_props.event_increments) after 1 s`` for a detect with bit 17 missing), since
  the base case can never reach 0xFFFFFFFF from reset.
* ``make eco2-saturation`` runs a wrapper of the top bench that loads the counter by deposit (the RTL's ``obs_count``,
  and on each netlist the state of the 32 counter flip-flops, found by ``scripts/eco2_deposit.py``) and checks every
  case of the interface manual's ECO 2 table and a load of 0xFFFFFFFF minus 2^i for each bit i. It passes on ECO 2's
  RTL, synthesized and final netlists, and fails on the grade's netlists, which wrap (``register 014: expected
  ffffffff ... read 00000000``), and on each of the five planted faults. The deposit script fails unless it finds
  exactly the 32 counter flip-flops.

The scan shift through every chain of ECO 2's routed netlist passes with the flag register, a spare register that
stays on its chain, and the four-state reset passes on ECO 2's RTL, synthesized and routed netlists.

Open points
-----------

* The SS, TT and FF parasitics of each sign-off run are one extraction written under each corner's name, so the flat run
  and the clock figures at FF differ from those at SS in the cells' Liberty alone. The flat run notes this in its log.
* The SRAM macros have one Liberty view, which serves both corners.
* The top's constraints refer the port delays to the register nearest the mean clock arrival. In the flat design that
  mean is taken over every register of the hierarchy, and the core clock's reference at SS is
  ``u_point_engine/u_input.camera_row_1[162]`` at 408.1 ps, where the top's sign-off took
  ``u_obs_input.slot0_camera[3]``, which the flat design reaches at 418.1 ps. The flat slacks of the core clock's port
  paths are therefore 10 ps off those of sign-off. The control clock's reference is the same in both.
* No trial produced a report line that the scripts cannot read, so that failure was not seen.
* No database holds a clone of a clock gate, so the rule for them matched nothing.
* No trial gave a power total of zero or not a number, nor a design without its 15 SRAMs, so those failures of
  ``make power-corners`` were not seen.
* When ``rst_n`` is asserted again about two cycles after its release, the partitions' ``reset_n`` can be 1 for one
  cycle, and at any assertion it can settle either way at the first edge (Reset of the partitions). Both are argued
  from the RTL and the netlists, and no simulation with delays shows them.
