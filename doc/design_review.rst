Design review
=============

The plan was reviewed before design work by engineers who had no part in it and who had only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show. A second reading of the plan added cases
S1 to S3. Each finding below is fixed in the plan or the interface manual, and each has a test or run that covers it. The
status column gives the state at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26 10

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - R1
     - A readout or clear requested inside a landmark deadlocks: the input closes with beats of the landmark still to come,
       and the readout waits for the landmark forever. A clear that did not wait would leave old-plus-update values in rows
       already read by a lane.
     - high
     - Requests are held until a landmark boundary. The open landmark's remaining beats are accepted, then ``obs_ready``
       falls, the tiles drain and the operation runs (interface manual, Operation).
     - top bench run ``requests``: a clear and a readout written in every beat of a landmark and between landmarks, checked
       against the model
     - bench passes
   * - R2
     - Camera terms U_k had no storage: formed during accumulation, they would change S for a landmark discarded later, and
       U of one landmark could reach block (c, c) ahead of the pairs of the landmark before it. Flops for U would cost about
       10,700 registers.
     - high
     - A_k is kept in bits 255:192 of the six operand words of its slot. U_k is formed on the pair scheduler's request, only
       for a landmark whose descriptor has been issued, ahead of the landmark's pairs.
     - top bench run ``errors``: a 17-observation landmark, a repeated camera at the last observation, a camera index of 16,
       a singular and a non-finite point block, a truncated landmark, each leaving S unchanged; back-to-back landmarks that
       share a camera, bit-exact
     - bench passes
   * - R3
     - Ownership by packed index mod 4 overloads one tile: keyframes {0, 8} put blocks (0,0), (0,8) and (8,8) in tile 0
       (99 cycles per observation), and {0, 1, 6, 9, 10, 14} put 11 pairs in tile 1 (105).
     - high
     - A fixed 136-entry ownership table, 34 blocks a tile, found by a seeded search and checked over every set of one to
       six keyframes at 90 cycles per observation or fewer in the busiest tile.
     - ``model/ownership.py`` (exhaustive check, seen to fail on the mod-4 table); top bench runs repeating {i, i + 8},
       consecutive keyframes and the table's worst six-keyframe set
     - model check and bench pass
   * - R4
     - Two fixed landmark buffers put the inverse latency on the rate for short landmarks: 102 to 106 cycles per observation
       for two-observation landmarks and at least 102 for one-observation landmarks.
     - high
     - The operand store is a ring of 32 slots with several landmarks in flight, each with its own V and P registers. The
       inverse is issued by dependence depth (11 FMAs and a seed cycle) in the gaps of the lanes. The rate covers one to six
       keyframes.
     - top bench run ``workload`` (sustained, including one-observation landmarks) and the repeated one- and two-keyframe
       runs, each at 96 cycles or fewer
     - bench passes
   * - R5
     - A divided control clock without a port and a fixed phase: a master on ``clk`` cannot tell a control edge, so the
       AXI4-Lite budget fails by over 140 ps on the wrong phase, and a divider reset by either reset stops a domain that
       must keep running.
     - high
     - ``ctrl_clk`` arrives on its own port from the chip's divider, with rising edges aligned with ``clk``; the block holds
       no divider, and a test-mode clock mux passes ``clk`` for shift.
     - top bench runs ``core_reset`` and ``control_reset`` (each reset alone in mid-traffic, an AXI4-Lite access in the
       first cycle allowed after it) and ``cold`` (both resets at their minimum lengths from a random start); sign-off
       timing of every path between ``core_clk`` and ``ctrl_clk`` at both corners
     - bench and sign-off timing pass
   * - R6
     - Rotated tile SRAMs turn their M4 supply stripes parallel to the partition's M5 straps, and abutted SRAMs face their
       pins into a neighbour's obstruction.
     - medium
     - Three macros in a row along the tile's outer edge in R0 (the south tiles are mirrored), pins west, a pin-access
       channel of about 3 um west of each, and room for about five hold buffers an SRAM input.
     - the first tile floorplan and placement run (runs/), with its congestion and the check of macro orientation in the
       floorplan script
     - routed and signed off
   * - S1
     - A clear held only to the landmark boundary does not wait for accepted landmarks: with 32 observations in the ring,
       their camera terms and pairs land on rows that the clear has already zeroed.
     - high
     - A clear, like a readout, starts only when every accepted observation has been applied or discarded, and ``obs_ready``
       stays low until it ends (interface manual, Operation).
     - top bench run ``requests``: a clear written with the ring full of accepted observations, S compared with zero
     - bench passes
   * - S2
     - The skew between the ``clk`` and ``ctrl_clk`` ports was taken as zero. A chip that delivers ``ctrl_clk`` 30 ps late
       breaks a core-to-control hold path signed off with 5 ps of slack by 17 ps.
     - high
     - The integration notes give the chip a limit of 25 ps of skew between the two ports in either direction, and the
       top's constraints add it to the setup and hold uncertainty between the two clocks in both directions.
     - sign-off timing of the paths between ``core_clk`` and ``ctrl_clk`` with the added uncertainty, at both corners
     - sign-off timing passes
   * - S3
     - A core reset inside an observation leaves the input one beat out of step: a source that holds beat 1 through the
       reset has it taken as beat 0, and every later observation is assembled from the wrong beats.
     - high
     - Every beat carries its position (control word bits 1:0) and the first-observation flag. After a core reset, and after
       any misaligned beat, the input drops beats until a beat 0 with ``first`` set (interface manual, Framing).
     - top bench run ``core_reset``: a core reset after each beat of an observation, with the source holding its beat, then
       a new landmark checked against the model
     - bench passes
