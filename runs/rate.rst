Rate on repeated keyframe sets
==============================

Cause
-----

The top fed the four tile links from one link head, a two-entry skid stage whose ready was that of the tile its beat was
for, and each tile link was a single register. A tile takes an item only into a free operand entry, and it had two. Its
issue pointer requested the next item as soon as the last beat of the previous answer had entered the head. A tile that
computed one item and held the next therefore let the beats of its third item fill its link and the head, and the point
engine's answer port stopped for every tile until that tile freed an entry, up to a pair's 54 cycles. The bench's
``repeat_worst`` case took its keyframe set from the ownership table's model, which counts only the tiles' own work and
did not show this.

Before the mend (commit 54b0871), the rate harness (``tests/rate/rate_tb.sv``, ``scripts/rate_search.py``, RTL in
Verilator, 40 landmarks of one set in a fixed order, cycles from the first beat of landmark 21 to that of landmark 40)
measured every set of one to six of the 16 cameras, each starting at both phases of ``ctrl_clk``. The base revision's
slowest was {3, 7, 8, 9, 11, 12} at 127.99 cycles per observation, and 424 sets were above 90. The bench's new case
``repeat_busy`` (40 landmarks of cameras 8, 9, 10, 13, 14, 15 in the base, 0, 2, 3, 5, 13, 15 in the final revision's
line) failed at 109.27 in the base and 114.12 in ECO 2.

Mends tried
-----------

.. list-table::
   :header-rows: 1

   * - commit
     - mend
     - result
   * - a769fcc, e37ef9b
     - each tile link an output register with a five-beat queue behind it (a whole answer), and a tile's next item
       requested only after the tile has taken the last beat of the answer before
     - bench: ``repeat_busy`` 85.90 (base), 85.36 (ECO 2); sustained 83.74 and 87.33. Top synthesis 19,742 cells
       against 13,079. Layout: see the runs below; the channels did not take the queues
   * - (not committed)
     - the credit alone, with two operand entries and the single link register: a tile's item requested only while the
       tile shows a free entry and none of its answers is on the way
     - bench: 120 landmarks of {1, 3, 4, 11, 12} at 104.47, since the item after next is then requested only when the
       tile starts the next one, and a camera term's 18 cycles cannot hide the point engine's round trip
   * - 780e8bb, 0c27827
     - the same credit with three operand entries in each tile
     - bench: ``repeat_busy`` 85.32 (base), 84.75 (ECO 2); sustained 83.67 and 87.15. Base tile 63.6% utilization (63.5% at ac03a2e)
       against 54%. With one request on the way a tile takes one item a round trip, which camera terms outrun: 40
       landmarks of {0, 6, 7, 14, 15} gave 96.84 in the bench (94.40 in the harness's steady state), against 92.68
       before the mend
   * - ac03a2e
     - three operand entries, and three credits a tile at the top: a request claims one, and the tile returns it with a
       pulse on a new output, ``link_release``, when it frees the entry
     - bench: {0, 6, 7, 14, 15} 89.63, {3, 4, 5, 11, 12} 88.78, {3, 7, 8, 9, 11, 12} 81.71, sustained 83.64

Layouts of the top with the queue at the top (flow figures, func mode, no sign-off run):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - base, a769fcc, 8 threads
     - routed, setup +19.4 ps at SS and hold +7.0 ps at FF; first routes 69,778 tracks over
   * - base, e37ef9b, 4 and 8 threads
     - the same netlist but for the queue's read select: first routes 101,792 tracks over and 3,854 left after the
       router's passes, then 75,722 buffers from slew repair and setup at -16 ns; stopped
   * - grade, e37ef9b
     - routed at -51.0 ps of setup at SS and +1.7 ps of hold at FF
   * - low-power, e37ef9b
     - the route stage failed
   * - base, queues of tiles 1 and 3 held in the east strip
     - trial route of the placement: 208,454 tracks over at first and 52,208 at the end, along the channel between
       tiles 1 and 3
   * - base, 780e8bb, 4 threads
     - routed, setup +39.7 ps at SS and hold +9.3 ps at FF, 83% of the core

A trial route of the freely placed queues (e37ef9b) put 813 of its 1,853 overflowing tracks in the 20 um square where
the channel between the tile rows meets the channel between the tile columns, where the queues of tiles 1 and 3 had
gathered. Nothing of the top crosses a partition, so every link and readout wire runs in the 10 um channels, and the
wires to the east tiles already fill the channel between the tile rows. Held in the east strip, the queues only added
their own wires to that channel. The storage therefore went into the tiles, which costs their utilization target.

The harness's figures and the bench's differ: the harness counts the steady state from landmark 21 to landmark 40, and
the bench counts from the first beat to the readout's first beat, so it adds the last landmark's latency and the fill.
A set therefore reads up to about 2.5 cycles per observation more in the bench, and the bench's limit of 96 holds for
that figure.

Clock targets of the new tops
-----------------------------

In the release run of 7c8d670 every level of the base and final revisions gave SIGNOFF PASS, but ``make clock-tree``
failed on both. The base top's tree, which was not bounded, reached the clock pins of tiles 0 and 2 at 139.0 ps and
those of tiles 1 and 3 at 192.4 ps at SS, so the tiles' registers spread from 310.8 to 381.7 ps and every ``core_clk``
sink lay within 70.9 ps at SS (55) and 49.2 ps at FF (45). The final top's tree, bounded to 20 ps, put its own registers
at up to 241.2 ps at FF (240), since the builder balances them to the partitions' latest register. Commit cee9edf bounds
every top's tree and brings the 900 MHz tops' own registers 20 ps ahead on the tree's estimate, as the grade's are by 30.
The trials below were laid out in the working build and timed by ``scripts/clock_tree.tcl`` on the flow's own extraction
of the top, with the partitions' runs of the release run. Their sign-off runs, at commit 0e92224, are in
``clock_targets.rst``.

.. list-table::
   :header-rows: 1

   * - top
     - settings
     - every sink, SS / FF (55 / 45)
     - top's registers at SS (380)
   * - base, release run (sign-off parasitics)
     - unbounded, no lead
     - 70.9 / 49.2 ps
     - 345.7 to 376.6 ps
   * - base, release run's layout (flow extraction)
     - unbounded, no lead
     - 68.0 / 46.9 ps
     - 346.3 to 373.4 ps
   * - base
     - bounded to 20 ps, no lead
     - 48.2 / 34.7 ps
     - 368.2 to 390.2 ps, and up to 247.2 ps at FF (240)
   * - base
     - bounded to 20 ps, 20 ps lead
     - 33.7 / 30.4 ps
     - 346.9 to 369.5 ps; flow setup +37.6 ps, hold +11.4 ps
   * - final, release run (sign-off parasitics)
     - bounded to 20 ps, no lead
     - 31.0 / 25.3 ps
     - 357.1 to 378.1 ps, and up to 241.2 ps at FF (240)
   * - final
     - bounded to 20 ps, 20 ps lead
     - 45.8 / 32.9 ps
     - 323.3 to 345.6 ps, 200.3 to 216.3 ps at FF
