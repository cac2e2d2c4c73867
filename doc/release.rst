Bushlark-SCU release 1.0
========================

Release 1.0 delivers both revisions of Bushlark-SCU at commit b0ae183: the base revision, and the final revision, which
adds Huber weighting of every observation in the point engine inside the base's outline and pins. Each revision was built
from a fresh clone of that commit with an empty build folder and signed off by one ``make signoff`` run
(``runs/signoff_release.rst``).

Delivered
---------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of both revisions, one module per file; the revision package selects the weighting
     - ``rtl/``, ``rtl/revision/base``, ``rtl/revision/final``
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
     - ``build/handoff/base/``, ``build/handoff/final/`` (built, not committed)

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

The project's own checks passed for both revisions in the same run: scan shift through all 24 chains, four-state reset on
the RTL and the synthesized and placed netlists, flat timing across the hierarchy and the clock targets. ``make handoff``
compared the two revisions' LEF views: 1,191 pins and the outline equal, PASS.

Open items
----------

* Power and IR-drop figures rest on the SRAMs' typical-only views and the specification's 2.5 mW for each macro, so they
  are estimates; the power at each corner and mode (``make power-corners``) propagates the partitions' activity from
  their pins, which reads high, and the shift-mode activity is assumed.
* The parasitics at SS, TT and FF are one extraction, so the corners differ only in the cells' views.
* Hold margins at FF are 8.8 to 11 ps at every level.
* Mutant survivors that no bench run catches are argued in ``runs/mutants.rst``, none by a formal proof; the top's
  survivor 100 shows only in cycle timing, which the interface manual does not specify.
* The top-level bench's runs take about 67 s together, over the 40 s that the sign-off command's guide asks for.
* The final revision's weight is monotone only to within 1.2e-5 (plan, Huber weighting), and its rate is 0.5 to 3.7
  cycles per observation above the base's on the same beats, within the target.
