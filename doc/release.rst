Bushlark-SCU release 1.1
========================

Release 1.1 delivers the three revisions of Bushlark-SCU at commit 8039c16: the base revision; the final revision,
which adds Huber weighting of every observation in the point engine inside the base's outline and pins; and ECO 1, the
first change after sign-off, made as an ECO on the final revision's routed top, in which a write clears OBS_COUNT and
FRAME_ERRORS and REVISION reads 2. Every revision was built from a fresh clone of that commit with an empty build folder
and signed off by one ``make signoff`` run (``runs/signoff_release.rst``). Release 1.0 (commit b0ae183, the base and
final revisions) stands, and its layouts are rebuilt unchanged.

Delivered
---------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of the base and final revisions, one module per file; the revision package selects the weighting
     - ``rtl/``, ``rtl/revision/base``, ``rtl/revision/final``
   * - ECO 1: patches of the RTL and of the top-level bench, which make applies to a copy of the sources; the edits of
       the routed top and the ECO stage
     - ``eco/``, ``flow/eco.tcl``; the ECO's record in ``runs/eco1.rst``
   * - specification: the plan with its floorplan, clocking, power and size; the interface manual
     - ``doc/plan.rst``, ``doc/interface.rst``
   * - integration notes and design review
     - ``doc/integration.rst``, ``doc/design_review.rst``
   * - reference model, testbenches and their cases
     - ``model/``, ``tb/``, ``tests/``
   * - constraints by level and mode, the layout flow, the project's own checks
     - ``constraints/``, ``flow/``, ``scripts/``, ``tools/``
   * - sign-off configurations of every level and revision
     - ``signoff/``
   * - hand-off views, written by ``make handoff`` from the signed-off layouts: GDS, LEF, Liberty at SS, TT and FF,
       netlist, SPEF at SS and FF, and the SDC of each mode
     - ``build/handoff/base/``, ``build/handoff/final/``, ``build/handoff/eco1/`` (built, not committed)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - verdict of the release run
   * - base
     - scatter_tile
     - ``SIGNOFF PASS scatter_tile-base: 28 passed``
   * - base
     - point_engine
     - ``SIGNOFF PASS point_engine-base: 28 passed``
   * - base
     - bushlark_scu
     - ``SIGNOFF PASS bushlark_scu-base: 29 passed``
   * - final
     - point_engine
     - ``SIGNOFF PASS point_engine-final: 29 passed``
   * - final
     - bushlark_scu
     - ``SIGNOFF PASS bushlark_scu-final: 30 passed``
   * - final
     - scatter_tile
     - ``the base's run, since the tile's RTL is the same``
   * - ECO 1
     - bushlark_scu
     - ``SIGNOFF PASS bushlark_scu-eco1: 30 passed``
   * - ECO 1
     - point_engine, scatter_tile
     - ``the final point engine's and the base tile's runs, which the ECO does not change``

The project's own checks passed for every revision in the same run: scan shift through all 24 chains, traced through the
routed netlists, four-state reset on the RTL and the synthesized and routed netlists, flat timing across the hierarchy
and the clock targets. ``make handoff`` compared the final revision's and ECO 1's LEF views with the base's: 1,191 pins and
the outline equal, PASS for both.

Open items
----------

* Power and IR-drop figures rest on the SRAMs' typical-only views and the specification's 2.5 mW for each macro, so they
  are estimates; the power at each corner and mode (``make power-corners``) propagates the partitions' activity from
  their pins, which reads high, and the shift-mode activity is assumed.
* The parasitics at SS, TT and FF are one extraction, so the corners differ only in the cells' views.
* Hold margins at FF are 8.8 to 11 ps at every level.
* Mutant survivors that no bench run catches are argued in ``runs/mutants.rst``, none by a formal proof; the top's
  survivor 100 shows only in cycle timing, which the interface manual does not specify.
* ECO 1's new logic drew no mutant in the sign-off's draw; it rests on its bench runs and nine faults planted by hand
  (``runs/mutants.rst``). ``make power-corners`` was not run for ECO 1.
* The final revision's weight is monotone only to within 1.2e-5 (plan, Huber weighting), and its rate is 0.5 to 3.7
  cycles per observation above the base's on the same beats, within the target.

Corrections to release 1.0
--------------------------

* Release 1.0 gave the top-level bench's runs as taking about 67 s together. The sign-off's own figure of simulation time
  (``rtl_simulation_s``) for all twelve runs of the top bench is 10.3 s in the base revision, 16.5 s in the final
  revision and 20.9 s in ECO 1 in the release run of 1.1, within the 40 s of its guide. The 67 s was not reproduced
  and is withdrawn.
* Release 1.0's scan-shift and reset checks simulated the placed netlists, not the routed ones that were signed off and
  handed off. From release 1.1 they simulate each level's routed netlist (``runs/own_checks.rst``).

