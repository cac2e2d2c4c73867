ECO 1 on the final revision's routed top
========================================

ECO 1 adds the counter clears and REVISION 2 (interface manual, Counter clears; plan, ECO 1) as a scripted stage on the
final top's routed database, ``build/bushlark_scu/final/final/final.odb``. ``make final LEVEL=bushlark_scu
REVISION=eco1`` runs it: ``flow/eco.tcl`` loads the database, applies the edits of ``eco/eco1.tcl``, places each new cell
in the fillers nearest to where it belongs, routes the touched nets again, extracts, times both modes at SS and FF and
repairs hold and setup on the touched nets, then writes ``build/bushlark_scu/eco1/final/``. The partitions are the final
point engine's and the base tile's signed-off layouts. The figures below are those of the release run of commit
8039c16 (``runs/signoff_release.rst``).

The edits
---------

Every edit finds its objects by query: the input buffers of the AXI4-Lite ports, the control registers ``write_ready``
and ``read_response``, the control reset synchronizer's output, the 48 counter registers and the read data registers 0
and 1. The two clear registers are SDFHx1 cells on the clock leaf net of the control register nearest to
``write_ready``, with its scan enable, stitched into top chain 3 ahead of it, and placed beside that leaf's driver. Each
counter input gets an AND2 beside its register. The patched RTL is synthesized by the same script
(``build/bushlark_scu/eco1/synth/netlist.v``), and the sign-off's equivalence check proves the ECO's netlist equal to it
register by register; its RTL check compares the netlist with the patched sources.

Repair may change only the new cells and the nets that the edits touched: every other cell and net is held with
dont_touch while it runs, repair keeps to cells of the same footprint and moves none, and the clock tree's nets are held
too. A clock net keeps its wires and the router joins the new sinks to them; every other touched net loses its wires and
is routed again.

.. list-table:: ECO stage
   :header-rows: 1

   * - item
     - estimate (plan, ECO 1)
     - ECO stage
     - sign-off figure
   * - cells added
     - about 90 (80 logic)
     - 105: 69 of the edits (2 flip-flops, 67 gates), 21 repair buffers (10 for hold, 11 for slew and load), 15 fillers
     - 90 (``cells_added``, fillers not counted), goal at most 180
   * - cells removed
     - about 200 fillers
     - 311 fillers, no other cell
     - 0 (``cells_removed``, fillers not counted)
   * - cells resized, moved
     - none
     - none of the start's (3 of the new cells were resized)
     - 0 and 0 (``cells_resized``, ``cells_moved``), goal 0 moved
   * - nets routed again
     - about 180
     - 173 touched by the edits and the repair
     - 197 (``nets_rerouted``), goal at most 360
   * - run time, eight threads
     - 
     - 26 s (stage log), against 2 minutes 12 s for ``make final LEVEL=bushlark_scu REVISION=final`` from synthesis to
       GDS, both on a loaded machine, which rebuilt the final top's DEF byte for byte
     - 

The router changes more nets than the stage took apart, since it moves neighbouring wires to make way.

Timing before and after
-----------------------

Setup and hold are the sign-off's, worst over both modes. The ports' paths are from the sign-off's SS report where it
lists them, and from the stage's own extraction (``build/bushlark_scu/eco1/eco/paths_before.rpt`` and
``paths_after.rpt``) for both.

.. list-table::
   :header-rows: 1

   * - figure
     - final revision
     - ECO 1
   * - setup, func at SS (sign-off)
     - +86.3 ps
     - +72.1 ps
   * - hold, FF (sign-off)
     - +10.4 ps
     - +10.4 ps
   * - ``readout_ready`` to ``u_readout.readout_taken``, setup at SS, sign-off
     - +86.3 ps
     - not among the five worst of its group (over +81.5 ps)
   * - the same, the stage's extraction
     - +94.8 ps
     - +93.5 ps
   * - ``obs_valid`` to ``u_obs_input.obs_count``, setup at SS, sign-off
     - +106.3 ps (bit 7)
     - +73.5 ps (bit 7); the worst, +72.1 ps, is the counter itself (bit 0 to bit 30)
   * - the same, the stage's extraction
     - +105.7 ps (bit 1)
     - +74.7 ps (bit 7)
   * - control clock to core clock, worst hold at SS and FF after the edits, the stage's extraction
     - 
     - -3.2 ps and -2.1 ps, met after 10 hold buffers
   * - latest control register's clock (``damping[11]``) at SS, the stage's extraction
     - 441.7 ps
     - 447.5 ps

The counters' inputs lose about 33 ps to the AND gate and its wires, and the counter paths become the top's worst at
SS. The readout path, which the ECO does not touch, moves by 1.3 ps with the rerouted neighbours.

The first layout of the stage placed the clear registers beside the counters, 20 um from their clock leaf's driver, and
took every touched net apart, the clock leaf among them. It passed sign-off (setup +61.8 ps), but the control clock's
skew over its registers rose from 7.1 to 16.6 ps at SS and from 4.5 to 10.3 ps at FF, over the plan's 15 and 10 ps
(``make clock-tree``). The registers now stand beside the leaf's driver, the AND gates beside the registers they feed,
and the clock net keeps its wires (12.3 ps at SS and 7.0 ps at FF in the release run).

Frozen table seen failing
-------------------------

A copy of the first layout's DEF with one start cell moved by one site (``output8513``, a BUFx2, swapped with the filler
beside it) was judged by ``signoff run signoff/bushlark_scu_eco1.toml -D variant=eco1_moved --only frozen --out
build/signoff/frozen_moved``:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 77 s
           fail placement: 1 changes: output8513 (was 18.63 0.54 MY, is 18.684 0.54 MY)
           note: clock_tree: frozen.except allows 2 changes
   SIGNOFF FAIL bushlark_scu-eco1_moved (not signed off): 0 passed; failed: frozen; ...

The first sign-off run of the ECO listed the removed fillers under ``except``, and the frozen check failed on them
(``348 frozen.except names that match no change``), since it counts no filler. The list now holds only the two clear
registers, which join the clock tree, and ``scripts/eco_except.py`` writes it from the stage's record, refusing any
removed cell that is not a filler.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bushlark_scu-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: cells_added 90, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 197
   goals: cells_added at most 180, nets_rerouted at most 360, cells_moved at most 0, PASS
   bushlark_scu: SCAN PASS (top chain 3 of 1157 registers)
   flat func SS setup: worst slack 60.2 ps; flat func FF hold: worst slack 8.8 ps
   clock func SS ctrl_clk top: 107 sinks, latency 390.1 to 402.4 ps, skew 12.3 ps (limits 410.0 and 15.0 ps) PASS
   clock func FF ctrl_clk top: 107 sinks, latency 203.7 to 210.7 ps, skew 7.0 ps (limits 225.0 and 10.0 ps) PASS
   base against eco1: compare views: bushlark_scu, 1191 and 1191 pins, PASS compare views

Not run for ECO 1: ``make power-corners`` and ``make cell-kinds``.
