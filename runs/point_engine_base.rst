Point engine, base revision
===========================

The point engine (26,877 synthesized cells, 8,217 scan registers, three SRAMs in a column on the east
edge) was taken through the same stages as the tile with ``make final views LEVEL=point_engine``, in two
and a half minutes on eight threads. The tree has 8,221 sinks, a latency of 249 to 280 ps at the slow
corner and 30 ps of skew. Hold repair adds about 1,900 buffers after the tree and 900 more on the global
routes, again mostly on scan paths. The global route leaves 459 tracks above the 30% reserve and none short
of real tracks, and the detailed route ends clean.

First sign-off run
------------------

::

    FAIL  structure  fail unread_input: 84 unread inputs ...: cfg_huber_threshold[0], ... and 79 more
    FAIL  rtl        fail outputs: 1 of 338 outputs differ from the RTL: status_idle
    FAIL  routing    fail rules/Lef58CutSpacingTable/V4: 1 ...: _09819_ and net4956 at 61.428 142.836 um
    FAIL  gatesim    ... error at cycle 11: status_idle is high 2 cycles after an observation beat was accepted

The RTL of the observation input changed while the layout was built from the netlist before it, so the
netlists no longer matched the RTL in ``status_idle``. The layout was rebuilt from a new synthesis.

The unread inputs are those that the interface manual leaves unused in the base revision: ``test_mode``,
the Huber threshold, the reserved word (bits 223:192) of each observation beat and the reserved fields of
its control word (bits 231:228 and 255:240). They are listed under ``[[allow]]``.

The router's last iteration had counted no violation, but a fresh check of the die found two vias on V4,
on the wires to neighbouring pins at the west edge of ``u_sram_2``, closer than the cut-spacing table
allows. Routing the two nets again made it worse, since their pins leave no room. The route stage now
checks the die with ``drt::check_drc`` after the detailed route, and routes again every net with a pin
within 2 um of a marker (48 nets here), which cleared it in one round. The check then runs in every level
and found nothing in the later runs.

Second sign-off run
-------------------

``SIGNOFF PASS point_engine-base: 27 passed`` in 19 minutes with four cores, on the new synthesis
(26,837 cells). The hold slack of the first run, 2.9 ps at the fast corner on a scan path between two
leaves of the tree, rose to 7.4 ps with the new placement. The repair margin was left at 10 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, SS (ps)
     - +69.4
     - +71.5
   * - hold slack, FF (ps)
     - +2.9
     - +7.4
   * - router violations
     - 1
     - 0
   * - clock slew at typical (ps)
     - 30.4
     - 30.5
   * - clock skew (ps)
     - 44.9
     - 40.0
   * - IR drop (%)
     - 0.13
     - 0.13
   * - placed cells, cell area (um2)
     - 32,801, 5,623
     - 32,752, 5,604
