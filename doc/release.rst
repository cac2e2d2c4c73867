Bushlark-SCU release 1.3
========================

Release 1.3 delivers Bushlark-SCU at commit dbc0c94: the base revision; the final revision, which adds Huber weighting of
every observation in the point engine inside the base's outline and pins; ECO 1, made on the final revision's routed
top, in which a write clears OBS_COUNT and FRAME_ERRORS and REVISION reads 2; the 1.0 GHz grade, ECO 1's function laid
out anew at every level for a 1.000 ns core clock at SS, now with spare cells at every level; and ECO 2, made in metal
alone on the grade's routed top from its spares, in which OBS_COUNT stops at 0xFFFFFFFF and REVISION reads 3. Every
level was built from a fresh clone of commit 9df9d55 with an empty build folder by one ``make signoff`` run
(``runs/signoff_release.rst``), in which every level gave SIGNOFF PASS and every own check passed, so all five
revisions are signed off. Commit dbc0c94 follows it with the rule that counts the grade's new clock buffers as clock
tree (``scripts/cell_kinds.tcl``) and without the first run's two pending rows, which are the project's own and which no
check reads; ``make cell-kinds`` was run at dbc0c94 on the same clone with nothing rebuilt and passed, and the other
commands below were run at 9df9d55 and read nothing that dbc0c94 changed. An earlier text of this note named 9df9d55,
at which ``make cell-kinds`` fails. The base, final and ECO 1 revisions came out with sign-off figures equal to release 1.1's in every row of
``runs/signoff.csv``. A first release run of 1.3, of commit bdae8e6, missed the own clock targets of the grade and of
ECO 2; the grade's clock-tree stage now takes the three steps of the plan's section Clock trees with spares, and this
run meets them. Release 1.2's grade, without spares, stays buildable from its commit e1cc785.

Release 1.4, not made
---------------------

Release 1.4 is to carry the low-power revision (``REVISION=lp``), the mend of the rate on repeated keyframe sets in
every revision (each tile holds three items and returns a credit to the top when it frees an entry, so that one busy
tile no longer stalls every tile's answers at the shared link head; plan, Pair scheduler; ``runs/rate.rst``), and the
mend of a core reset at a readout's last beat (the readout and the observation input take their ports' handshakes
through the ports' reset gate, so that a readout whose last beat the port did not hand over starts again after the
reset; ``runs/last_beat_reset.rst``). The rate's mend changes the tile and the top of every revision, so every level
was laid out again and signed off in a release run on a fresh clone (``runs/signoff_release.rst``, commits 7c8d670 and
0810bae); the clock settings of the tops and tiles were then changed and the changed levels signed off one at a time on
the same clone (``runs/clock_targets.rst``). The reset mend changes every top, so each top was laid out again on the
partitions of those runs and signed off with its own checks: the base's, the grade's and the low-power revision's tops
at 8cdecba, the final revision's, ECO 1's and ECO 2's at 31fabdd. Every level gives SIGNOFF PASS; the base and final
revisions, ECO 1, the grade and ECO 2 meet every own check but the tiles' utilization, which fails in every revision
(63.5% against 54%), and the low-power revision meets its flat timing but misses its clock targets and its power. These
stand in ``signoff/pending``, and no single commit has a release run of all six revisions, so release 1.4 names no
commit.

Delivered
---------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of the base and final revisions, one module per file; the revision package selects the weighting
     - ``rtl/``, ``rtl/revision/base``, ``rtl/revision/final``
   * - ECO 1 and ECO 2: patches of the RTL and of the top-level bench, which make applies to copies of the sources; the
       edits of the routed tops and their stages; the faults that their sign-offs plant
     - ``eco/``, ``flow/eco.tcl``, ``flow/eco_metal.tcl``; the records ``runs/eco1.rst`` and ``runs/eco2.rst``
   * - ECO 2's proof of the counter and the bench wrapper that loads it
     - ``tests/formal``, ``tests/eco2``, ``make eco2-formal eco2-saturation``
   * - the 1.0 GHz grade: its constraints, its settings in the flow (``REVISION=1ghz``) with the spare cells and the steps
       of its clock trees, its sign-off configurations
     - ``constraints/*/func_1ghz.sdc``, ``flow/``, ``flow/spares.tcl``, ``flow/macro_clock.tcl``,
       ``flow/register_lead.tcl``, ``signoff/*_1ghz.toml``; its record in ``runs/grade_1ghz.rst``
   * - specification: the plan with its floorplan, clocking, power, size, the grade, the spare cells, the grade's clock
       trees with spares and ECO 2; the interface manual
     - ``doc/plan.rst``, ``doc/interface.rst``
   * - integration notes and design review
     - ``doc/integration.rst``, ``doc/design_review.rst``
   * - reference model, testbenches and their cases
     - ``model/``, ``tb/``, ``tests/``
   * - constraints by level and mode, the layout flow, the project's own checks
     - ``constraints/``, ``flow/``, ``scripts/``, ``tools/``
   * - sign-off configurations of every level and revision
     - ``signoff/``
   * - hand-off views, written by ``make handoff`` from the layouts: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at
       SS and FF, and the SDC of each mode
     - ``build/handoff/base/``, ``final/``, ``eco1/``, ``1ghz/``, ``eco2/`` (built, not committed)

Sign-off
--------

The release run, on a fresh clone of commit 9df9d55 with an empty build folder and the lock beside it::

    make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make power-corners REVISION=1ghz THREADS=4
    make power-corners REVISION=eco2 THREADS=4
    make cell-kinds REVISION=1ghz THREADS=4
    make cell-kinds REVISION=eco2 THREADS=4

``make signoff`` exited 0 after 7,908 s and ``make handoff`` exited 0. The cell counts failed first on the tile's three
SRAM clock buffers, which had no kind; with the rule of the next commit, on the same clone, both passed with nothing
rebuilt.

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - verdict of the release run
   * - base
     - scatter_tile, point_engine, bushlark_scu
     - ``SIGNOFF PASS``: 28, 28 and 29 passed
   * - final
     - point_engine, bushlark_scu
     - ``SIGNOFF PASS``: 29 and 30 passed
   * - ECO 1
     - bushlark_scu
     - ``SIGNOFF PASS bushlark_scu-eco1: 31 passed``
   * - 1.0 GHz grade with spares
     - scatter_tile_1ghz, point_engine_1ghz, bushlark_scu_1ghz
     - ``SIGNOFF PASS``: 29, 29 and 30 passed
   * - ECO 2
     - bushlark_scu
     - ``SIGNOFF PASS bushlark_scu-eco2: 31 passed``

The project's own checks passed for every revision in the same run: scan shift through every chain traced through the
routed netlists, four-state reset on the RTL and the synthesized and routed netlists, flat timing, and the clock targets
(the grade's top ``core_clk`` 339.0 to 364.1 ps at SS against 380, each tile's skew 15.2 ps against 20, every sink
within 48.1 ps against 55), with ECO 2's proof and its bench wrapper on the RTL and both netlists. ``make handoff``
compared the LEF views of the final revision, ECO 1, the grade and ECO 2 with the base's: 1,191 pins and the outline
equal, PASS for each. CI on its own fresh clone of faf369d with an empty HOME (``.ci/run``), whose later commits change
the layout script's trial commands, the cell rule and documents, passed 28 steps, 0 failed, in 1,430 s beside the
release run, and on a fresh clone of b9f1fac, the records of this release, 28 passed, 0 failed, in 922 s.

The first release run of 1.3
----------------------------

The note of release 1.3 first named commit bdae8e6. Its release run gave SIGNOFF PASS at every level but ``make signoff``
exited 2, since the grade and ECO 2 missed the own clock targets (a tile SRAM's clock pin 46 ps after the registers,
the top's registers at 399.2 ps at SS against 380); the grade and ECO 2 were therefore not signed off from it. Its base,
final and ECO 1 figures equal this run's. ``runs/signoff_release.rst`` keeps both runs.

Open items
----------

* Power and IR-drop figures rest on the SRAMs' typical-only views and the specification's 2.5 mW for each macro, so they
  are estimates; the power at each corner and mode (``make power-corners``) propagates the partitions' activity from
  their pins, which reads high, and the shift-mode activity is assumed.
* The parasitics at SS, TT and FF are one extraction, so the corners differ only in the cells' views.
* Hold margins at FF are 7.7 to 11 ps at every level, the grade's point engine the least; flat timing of ECO 2 leaves
  +16.4 ps of setup at SS.
* The grade's clock steps aim on the tree's estimate with offsets read off this layout's trials (12 ps for the tile's
  SRAMs, a 30 ps lead and a 20 ps control-clock offset at the top); a grade laid out again must be checked against the
  targets, as ``make signoff`` does.
* Mutant survivors that no bench run catches are argued in ``runs/mutants.rst``, none by a formal proof. No mutant fell on
  ECO 1's or ECO 2's new logic, which their planted faults cover; the bench alone cannot tell ECO 2 from ECO 1 below the
  counter's maximum.
* ECO 2's flag depends on events at least two edges apart and on a counter clear of two edges; the first is proved on
  ``obs_input`` and asserted in the RTL, the second is assumed in the proof and holds in func mode.
* The free spares of ECO 2's final database are not marked dont_touch, since it is read back from the DEF.
* The final revision's weight is monotone only to within 1.2e-5 (plan, Huber weighting).
* A re-assertion of ``rst_n`` about two cycles after its release can release the partitions for one cycle; argued from
  the RTL and the netlists, not simulated with delays (``runs/own_checks.rst``).

Corrections to release 1.2
--------------------------

* The release note said that SV-265 was seen in no log. It is the synthesis tool's warning, not the simulator's, and it
  stands five times in each revision's top synthesis log, once for each partition's ``rst_n`` ("a change of clk makes
  registers turn that meet in the set or reset of the pin u_point_engine/rst_n ... simulators and cells may see a
  pulse"). The partitions' ``rst_n`` is the AND of ``core_reset_n`` and the synchronizer's output, which
  ``runs/own_checks.rst`` (Reset of the partitions) explains and which answers the warning.
* The design review said that people had made its readings; they were independent readings with only the requirements
  and the plan, and the text now says so. Its G7 gives the release run's SLVT figure (155 cells, 0.6%).
* The grade top's core reset synchronizer output register had taken SLVT in the second setup round; registers, latches
  and clock gates now keep their Vt in that round, and no register of the grade is SLVT.
* The plan says what the test ports reach in func mode and why they are timed at half the period (plan, Test ports in
  func mode).
