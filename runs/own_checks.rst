Own checks on the signed-off layouts
====================================

The checks that the sign-off command does not make were run on the base revision's layouts of commit 356c755, after the
three sign-off runs had passed.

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
   * - flat timing across the hierarchy, each copy with its own parasitics
     - ``make flat-timing``
     - func SS setup +50.8 ps, hold +26.5 ps; func FF hold +8.6 ps; shift FF hold +7.7 ps; shift SS hold +26.5 ps
   * - utilization, Vt mix, floorplan and scan targets
     - ``make checks LEVEL=NAME``
     - tile 54.5%, point engine 47.4% of synthesized cells; SLVT 0% at every level; pin sides, macro orientation,
       keep-outs, chains and layers as the settings give

The first flat run of ``make flat-timing`` read no parasitics, because the target passed the corner's role (slow, fast)
where the script looks for sign-off's parasitics by corner name (SS, FF). It then showed a hold miss of 11.9 ps at the fast
corner on unannotated wires. The target now passes the corner name, every copy is annotated, and the figures above are from
that run. The flat setup slack (+50.8 ps) is below the top's own (+87.4 ps), which times the partitions by their views, so
the partitions keep the margin that they have.
