Bushlark-SCU release 1.2
========================

Release 1.2 delivers the three revisions of Bushlark-SCU and its 1.0 GHz grade at commit e1cc785: the base revision;
the final revision, which adds Huber weighting of every observation in the point engine inside the base's outline and
pins; ECO 1, made as an ECO on the final revision's routed top, in which a write clears OBS_COUNT and FRAME_ERRORS and
REVISION reads 2; and the grade, ECO 1's function laid out anew at every level for a 1.000 ns core clock at SS in the
same outline and pins. Every level was built from a fresh clone of that commit with an empty build folder and signed
off by one ``make signoff`` run (``runs/signoff_release.rst``). Releases 1.0 and 1.1 stand, and the released revisions'
sign-off figures came out equal to theirs in every row of ``runs/signoff.csv``.

Delivered
---------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of the base and final revisions, one module per file; the revision package selects the weighting
     - ``rtl/``, ``rtl/revision/base``, ``rtl/revision/final``
   * - ECO 1: patches of the RTL and of the top-level bench, which make applies to a copy of the sources; the edits of
       the routed top and the ECO stage; the faults that its sign-off plants
     - ``eco/``, ``flow/eco.tcl``; the ECO's record in ``runs/eco1.rst``
   * - the 1.0 GHz grade: its constraints, its settings in the flow (``REVISION=1ghz``), its sign-off configurations
     - ``constraints/*/func_1ghz.sdc``, ``flow/``, ``signoff/*_1ghz.toml``; its record in ``runs/grade_1ghz.rst``
   * - specification: the plan with its floorplan, clocking, power, size and the grade; the interface manual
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
     - ``build/handoff/base/``, ``final/``, ``eco1/``, ``1ghz/`` (built, not committed)

Sign-off
--------

The release run, on a fresh clone of commit e1cc785 with an empty build folder::

    make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make power-corners REVISION=eco1 THREADS=4
    make power-corners REVISION=1ghz THREADS=4
    make cell-kinds REVISION=1ghz THREADS=4

``make signoff`` exited 0 after 7,081 s and ``make handoff`` exited 0. The hand-off rule then still copied the 900 MHz
func constraints into the grade's views; commit 56b772a mended that, and ``make handoff-revision REVISION=1ghz`` followed
by ``make compare-views`` on the same clone, fast-forwarded to 4a55ef3, rebuilt nothing and wrote the grade's own
constraints.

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
   * - ECO 1
     - bushlark_scu
     - ``SIGNOFF PASS bushlark_scu-eco1: 31 passed`` (the faults check is new)
   * - 1.0 GHz grade
     - scatter_tile
     - ``SIGNOFF PASS scatter_tile_1ghz: 29 passed``
   * - 1.0 GHz grade
     - point_engine
     - ``SIGNOFF PASS point_engine_1ghz: 29 passed``
   * - 1.0 GHz grade
     - bushlark_scu
     - ``SIGNOFF PASS bushlark_scu_1ghz: 30 passed``

The final revision and ECO 1 take the base tile's run, and ECO 1 the final point engine's. The project's own checks
passed for every revision in the same run: scan shift through all 24 chains, traced through the routed netlists,
four-state reset on the RTL and the synthesized and routed netlists, flat timing across the hierarchy and the clock
targets. ``make handoff`` compared the LEF views of the final revision, ECO 1 and the grade with the base's: 1,191 pins
and the outline equal, PASS for each.

Open items
----------

* Power and IR-drop figures rest on the SRAMs' typical-only views and the specification's 2.5 mW for each macro, so they
  are estimates; the power at each corner and mode (``make power-corners``) propagates the partitions' activity from
  their pins, which reads high, and the shift-mode activity is assumed.
* The parasitics at SS, TT and FF are one extraction, so the corners differ only in the cells' views.
* Hold margins at FF are 8.5 to 11 ps at every level.
* Mutant survivors that no bench run catches are argued in ``runs/mutants.rst``, none by a formal proof; the top's
  survivor 100 shows only in cycle timing, which the interface manual does not specify.
* The final revision's weight is monotone only to within 1.2e-5 (plan, Huber weighting), and its rate is 0.5 to 3.7
  cycles per observation above the base's on the same beats, within the target.
* The grade's power in func mode is 134.44 mW at TT, 16% above ECO 1's and 7% above the plan's estimate.
* A re-assertion of ``rst_n`` about two cycles after its release can release the partitions for one cycle; argued from
  the RTL and the netlists, not simulated with delays (``runs/own_checks.rst``).
* The simulator's warning SV-265, which a reading of release 1.1's reset check reported, was not seen in any log of this
  machine with the same simulator version, nor in a lint pass of the same file lists.

Corrections to release 1.1
--------------------------

* ECO 1's nine faults in its new logic were run by hand; its sign-off now plants them (``[[fault]]``) and sees each
  caught (``runs/mutants.rst``).
* ``make power-corners`` had not been run for ECO 1; its figures are now in ``runs/grade_1ghz.rst``.
* The flow's equivalence check of the final point engine ended with no answer (exit 2), since the job pointed the checker
  at the synthesis stages by a path that it ignores; it now proves the final and grade point engines equal to their
  RTL (``tools/README.rst``).
* CI ran its steps in series and took 23 min 21 s; it now runs independent steps side by side (``.ci/run`` on a fresh clone of 4a55ef3 with an empty HOME: 24 passed, 0 failed in 855 s, the top's three function checks setting the time).
