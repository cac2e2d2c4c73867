Design review
=============

Before design work the plan was read independently, with only the requirements and the plan at hand. The reading worked
concrete cases through it and reported the faults that it could show. A second reading of the plan added cases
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

Huber weighting
---------------

The final revision's weighting was read independently before its RTL was written, with only the requirements and the
plan. The status column gives what had been run when the fixes were written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26 10

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - H1
     - The final point engine overfills its frozen outline. Its core less the macros is 10,716 um2, and the base's
       5,035 um2 with the stage's 1,040 um2 after the scan swap give 6,075 um2, or 56.7% against the target of 56%. The
       Floorplan table gave about 5,800 um2 (54.1%), and the plan elsewhere about 4,000 cells for 56%.
     - medium
     - One estimate throughout. ``S`` is held in ``R0``, ``G`` and then ``C`` in ``R1`` and ``RHO`` in ``K``, and
       s <= k2 is formed by one comparator. This saves 128 scan flip-flops and brings the stage to about 6,900 cells and
       1,005 um2 (plan, Weighting stage), and the point engine to about 6,040 um2 and 56.4% (plan, Floorplan).
     - the final point engine's utilization check, ``make checks LEVEL=point_engine REVISION=final``, which holds the
       placed cells to 56% within 2 points
     - 56.0% after the scan swap (6,005 um2 over 10,715 um2) and 56.1% placed, check passes (``make checks``, trial
       layout of commit d9116f2)
   * - H2
     - The interface said that an infinite or NaN Jacobian word under c = +0 discards the landmark, which is false for a
       word in A. With lambda = 1, k = 5, r = (+inf, 0), A_k[0][0] = +inf and B rows (1, 0, 0) and (0, 1, 0), A_k[0][0]
       becomes fma(inf, +0, +0) = NaN and every word of B_k +0, so v = I, d = 1 and the landmark passes (LMK_COUNT +1,
       ERRORS unchanged) with NaN in S(c, c). The k = 0 rows of both tables left out the same case (k = 0, r = (1, 0)).
     - medium
     - Both outcome tables separate the two. An infinite or NaN word in B discards the landmark (ERRORS bits 31:24), and
       one in A lets it pass with NaN in the camera's diagonal block and its pair blocks, as in the base revision. The
       k = 0 rows refer to the same rule.
     - top bench run ``final_errors`` (k = 5 with an infinite word in A and then in B, k = 0 with one in A) and
       point-engine bench run ``final_special`` (the same three cases)
     - both runs pass (bench of both final configurations, commit 44e83e4)
   * - H3
     - c is not monotone. For k = 1, r = (0x401460BD, 0) gives s = 0x40ABFFFE and c = 0x3F28205D, and the next residual,
       r = (0x401460BE, 0), gives s = 0x40AC0000 and the larger c = 0x3F2820D2. s over a 64-fold range gives 187 such
       reversals, all at the seed table's interval edges. With r = (100, 0), k from 0x3FB504F3 to 0x3FB504F4 lowers c by
       1.17e-5.
     - low
     - The plan and the interface state that c is monotone only to within 1.2e-5, with reversals at the seed table's
       interval edges. A slope term in the seed would remove them, and is not used.
     - model test ``test_huber_factor_at_seed_interval_edge``, which holds s and c of the two residuals to the words
       above
     - model test passes
   * - H4
     - The plan gave a fourth landmark context a gain of 1.8 cycles per observation on one-observation landmarks. Their
       144 + 28 FMAs take 86.00 cycles on two lanes and the rate model gives 86.09, so that gain would go below the
       lanes' floor.
     - low
     - The gain is at most 0.09 cycles per observation (plan, Point engine).
     - ``python3 model/rate.py``: 86.09 cycles per observation for one keyframe, against 86.00 of lane work
     - model run gives 86.09
   * - H5
     - The interface said that with a clear or readout pending, ``obs_ready`` stays high until the open landmark's last
       beats are accepted. In the final revision, with CLEAR written after observation 0 of a three-observation landmark
       and observation 1 accepted in cycles t to t + 2, the stage holds the input registers, so beat 0 of observation 2
       cannot be accepted before t + 69 and ``obs_ready`` is low for about 66 cycles.
     - low
     - The interface says that the input does not close before the last observation's beats, and that ``obs_ready`` can
       still fall for flow control meanwhile, with INPUT_CLOSED at 0.
     - top bench run ``final_requests``: a clear and a readout each written inside a landmark, INPUT_CLOSED read as 0
       while a beat is held for 16 cycles and as 1 after the last beats
     - run passes (bench of the final top, commit 44e83e4)

The review found the rest sound. A landmark of n observations takes 69n + 11 cycles in the stage against 72n + 14 on the
lanes, or 80 against 86 cycles per observation for one-observation landmarks and 70.8 against 74.3 for six. That the
lanes never wait for the stage was not shown, and needs the sustained bench run of the final revision. The seed logic
met 500 ps in a trial synthesis, and the stage's other paths are like those of the inverse. No port or status field is
added. The seed table, the bounds on R and rho and every case of the outcome table follow from the plan, c stayed within
its bound over 3 million sampled cases (the lowest -3.280e-5), and the reset threshold gives the base revision's results
bit for bit.

As built, the stage takes 69n + 12 cycles a landmark, and the lanes do wait for it at times, since nothing buffers between
the stage and the landmark checks. How far the final revision's rate lies from the base's depends on the landmarks (plan,
Throughput).

ECO 1
-----

The interface text of ECO 1 (interface manual, Counter clears) was read independently before any RTL was written, with
only the requirements, the plan and the new text, and its cases were worked through cycle by cycle. W is
the edge at which the clearing write is accepted and P the first edge at which ``rst_n`` is high.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26 10

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - E1
     - A clear accepted at P+3, while CORE_RESET still reads 1, fell under the row "no effect after the reset", and a
       misaligned beat at P+4 = W+1 was then counted; the row for events at W+1 said it was not.
     - high
     - One rule: a counter clear loads 0 at W+1 and W+2 whether or not the core is in reset. The text gives the
       edges P to P+3 at which ``obs_ready`` is low and shows that a clear accepted at or before P+2 loses no event.
     - top bench run ``eco1_core_reset``: counter clears accepted at P-4, P, P+1, P+2 and P+3 with misaligned beats from P+4 on
     - run passes (bench of the ECO 1 top, commit 672a608)
   * - E2
     - The text took for granted that an event is in the counter from the edge at which its beat is accepted. With one
       cycle of latency a misaligned beat at W+2 would be counted.
     - high
     - The text states that each counter counts an event at the edge at which its beat is accepted, and how a read
       samples the counter.
     - top bench run ``eco1_registers``: events on both counters at W-3 to W+4, reads at W-2, W, W+2 and W+4, each landing edge asserted
     - run passes (bench of the ECO 1 top, commit 672a608)
   * - E3
     - A control reset between W and the write's response met "the transfer is lost" (Requests that meet) and "the clear
       takes effect in full" at once, and a control reset before W had no row.
     - medium
     - Two rows: after W the clear takes effect and no response is given; before W the write is not accepted.
     - top bench run ``eco1_control_reset``: a control reset after W, and one before W with the write held valid through it
     - run passes (bench of the ECO 1 top, commit 672a608)
   * - E4
     - The access code RC means a read that clears; the counters are cleared by a write.
     - medium
     - WC, with both counters named as core-domain registers.
     - top bench run ``eco1_registers``: repeated reads of both counters between events, compared with the model
     - run passes (bench of the ECO 1 top, commit 672a608)
   * - E5
     - ``rst_n`` asserted between W and W+2, both resets together, and ``ctrl_rst_n`` in the acceptance cycle had no
       outcome.
     - medium
     - Rows for each: the core reset holds the counter at 0 and the clear acts as otherwise; a control reset before W
       leaves the write unaccepted.
     - top bench runs ``eco1_core_reset`` (a core reset asserted between W and W+2, both resets together) and ``eco1_control_reset``
     - run passes (bench of the ECO 1 top, commit 672a608)
   * - E6
     - "Clear" already names CTRL.CLEAR, whose request is held through a core reset.
     - medium
     - "Counter clear" throughout, never held pending, with no effect on the input, and CTRL.CLEAR changes neither
       counter.
     - top bench run ``eco1_requests``: CTRL.CLEAR written between landmarks, each followed by a comparison of both counters with the model
     - run passes (bench of the ECO 1 top, commit 672a608)
   * - E7
     - The byte-enable rule could be read per byte (``axi_wstrb`` = 0001 clearing only bits 7:0).
     - low
     - Any bit of ``axi_wstrb`` at 1 clears every bit of the counter.
     - top bench run ``eco1_registers``: ``axi_wstrb`` 0, each single byte and 0xF, with data of every kind
     - run passes (bench of the ECO 1 top, commit 672a608)
   * - E8
     - The ``test_mode`` sentence specified half of a behaviour.
     - low
     - The counter clears are not specified with ``test_mode`` high.
     - none needed
     - text fixed
   * - E9
     - "Except the three below" stood over two items.
     - low
     - "Except the following".
     - none needed
     - text fixed
   * - E10
     - The table mixed events and conditions, edges and cycles, and gave no counter values.
     - low
     - Two tables, edges only, with the counter after W+2.
     - none needed
     - text fixed
   * - E11
     - The event of OBS_COUNT was looser than the register's definition.
     - low
     - An observation that OBS_COUNT counts, at the edge where its beat 2 is accepted.
     - none needed
     - text fixed
   * - E12
     - The plan did not describe ECO 1 or its path from the control clock to the counters.
     - low
     - Plan, ECO 1: the two registers, their one-cycle path and the layout change with its estimate.
     - the ECO's sign-off run (timing) and ``runs/eco1.rst``
     - SIGNOFF PASS (``runs/eco1.rst``)
   * - E13
     - The row for a clear in the first cycle after a core reset held with no margin, and only if the 4 cycles of the
       Resets section were counted from P.
     - low
     - The Resets section gives the edges P to P+3, to which the row refers.
     - top bench run ``eco1_core_reset``: counter clears accepted at P-4, P, P+1, P+2 and P+3 with misaligned beats from P+4 on
     - run passes (bench of the ECO 1 top, commit 672a608)

The bench that covers these was written from the interface manual apart from the RTL, and it catches
nine faults planted in a copy of the clear logic, which every sign-off of ECO 1 now plants itself (``[[fault]]`` in
``signoff/bushlark_scu_eco1.toml``, patches in ``eco/faults/``) (the increment winning over the clear in two forms, byte enables ignored,
one address clearing both counters, a load at W+1 only, loads one edge late, clear registers without their reset, a
saturated counter not cleared, and a read that clears). The mutant draw of the sign-off command put no mutant on the
new logic. The reading also found these cases sound: a write with no byte enabled, loads at W+1 and W+2, a read at W returning the
value before the clear, a read at W+2 returning 0, events from the read's edge through W+2 falling in neither window,
two clearing writes at least two ``ctrl_clk`` cycles apart, a write to one counter leaving the other, and REVISION
reading 2.

1.0 GHz grade
-------------

The grade's plan (plan, 1.0 GHz grade) was read independently before its layouts were judged, with only the requirements,
the plan and the grade's targets, and its budgets were worked through by hand. The covering runs are
the grade's sign-off runs and own checks in the release run of commit e1cc785 (``runs/grade_1ghz.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26 10

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - G1
     - The plan gave no partition port delays at 900 MHz, so "their shares" had no source. At 50% in and out, the
       point engine's port-to-port path from ``opr_req_kind`` to ``opr_req_ready`` would have 1,000 - 500 - 500 - 33 =
       -33 ps whatever the layout.
     - high
     - The plan states that the partitions keep the 40% that the top takes at 900 MHz (444 ps of 1,111), 400 ps at
       1,000, which leaves a port-to-port path 167 ps (188 ps at 900 MHz).
     - the grade point engine's sign-off timing, whose worst setup path at SS is that port-to-port path
     - met, +56.0 ps
   * - G2
     - The reference of the port delays was not named, and from the ideal edge the readout port would lose the
       insertion delay.
     - medium
     - The plan names the constraints' reference, the mean clock arrival at the registers (``at_mean_arrival``), which
       the sign-off's port budgets check.
     - the grade top's sign-off (timing, port budgets)
     - met
   * - G3
     - The six-cycle loop was not worked through at 1.000 ns.
     - medium
     - The plan gives the loop's six stage slacks on the released tile (together +531 ps), so the dependence holds without
       a further stage, and names the fallback of moving logic into the addend-select stage, which was not needed.
     - the grade tile's sign-off timing
     - met, +69.6 ps
   * - G4
     - A 10 ps hold margin was named that the released layouts did not meet and that nothing defines, and "hold does not
       depend on the period" did not hold at the ports.
     - medium
     - The plan names the flow's repair margins (20 ps setup, 10 ps hold), which the sign-off does not require, and
       says that the ports' min delays stay 0.
     - the grade's sign-off timing at FF in both modes
     - met, hold +10.0 ps tile, +8.5 ps point engine, +9.2 ps top
   * - G5
     - Hold between the clocks at FF was not given, and the Vt rules did not cover the ``ctrl_clk`` delay chain.
     - medium
     - The plan says the chain is part of the clock network, which repair leaves as built, and hold between the clocks
       is read flat across the hierarchy.
     - ``make flat-timing REVISION=1ghz`` and ``make clock-tree REVISION=1ghz``
     - met: flat hold +8.5 ps at FF, control registers' skew 3.3 ps at SS and FF
   * - G6
     - Placed utilization and the point engine's headroom under 58% were not given.
     - medium
     - The plan points to the utilization check on the grade's placement.
     - ``make checks LEVEL=point_engine REVISION=1ghz``
     - met, 56.3% (target 56)
   * - G7
     - "No SLVT at the top" did not follow from the trial, which needed 31 SLVT cells there.
     - low
     - The plan expects a small SLVT share at the top.
     - Vt mix of the grade's top
     - 155 SLVT cells of 26,145, 0.6% (limit 25%), release run of e1cc785
   * - G8
     - The IR figures named no run and no corner, and the estimate scaled the SRAMs too.
     - low
     - The plan names the runs and leaves the measured figures to the grade's sign-off.
     - the grade's sign-off (ir) and ``make power-corners REVISION=1ghz``
     - IR 1.50% top, 0.14% point engine, 0.15% tile; 134.44 mW in func mode at TT, 7% over the estimate
   * - G9
     - Shift-mode hold at FF with more LVT registers was not covered.
     - low
     - none in the plan
     - the grade's sign-off timing in shift mode at FF, and ``make flat-timing REVISION=1ghz``
     - met: shift hold at FF +10.0, +8.5 and +9.2 ps by level, +8.5 ps flat
   * - G10
     - The starting point's method (derates) and its agreement with the sign-off were shown only at the top, and SRAM paths
       were not marked as estimates.
     - low
     - The plan says that the script reads the grade's constraints, whose derates it applies.
     - none
     - text fixed
   * - G11
     - The tile's synthesized count read 17,644, 17,197 and 17,394 in three places.
     - low
     - The plan says which netlist each count is from.
     - none
     - text fixed

Spare cells and ECO 2
---------------------

The plan's sections on spare cells and ECO 2 (plan, 1.0 GHz grade, Spare cells, and ECO 2) and the interface manual's
ECO 2 section were read independently before the first ECO run, with only the requirements and those texts. The
reading worked ECO 2 through the spares, the counter's paths at 1.000 ns and the layers that the change touches. The
covering runs are the ECO stage's runs and ECO 2's sign-off in the release run of bdae8e6 (``runs/eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26 10

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - T1
     - A cluster holds two ``OR4x1``, so the twelve that ECO 2 needs come from six clusters, and the reach rule
       promises only the nearest within 25 um. On a square of clusters 35 um apart the fourth level-one gate would be
       35 to 50 um from the counter and a level-two gate up to 56 um.
     - high
     - The ECO takes each spare by query and records its distance, and the stage fails where no spare of a kind is
       free. The grade's clusters follow the registers of ``u_obs_input``, which put five clusters round the counter.
     - the ECO stage's spare list (``spares_used.rpt``)
     - level-one ``OR4x1`` 4.8 to 20.9 um, level two 21.6 and 22.0 um
   * - T2
     - Each QN net gains a spare input; at 4 ps per um behind a flip-flop a 50 um stub would leave the increment path
       (+81.2 ps in the plan's first figure) under the 20 ps margin.
     - high
     - The spares are at most 20.9 um from their bits, and the stage's and the sign-off's timing cover every path.
     - ECO 2's sign-off (slack) and the stage's reports
     - met, the increment +76.7 ps at SS after the ECO against +101.2 before
   * - T3
     - An ``OR2x2`` in series with the commit term costs 90 to 135 ps at 25 um, more than the commit path's slack, and
       the detect could take the nearest ``OR2x2`` first.
     - high
     - The gating takes its spares before the detect and goes in place of cells already on the path: a spare NOR
       replaces the hold term's inverter ahead of its buffer, a second NOR drives that inverter for the other loads,
       and each drives one load. An OR in series gave -11.5 ps at SS in a trial.
     - the ECO stage's runs E2 to E8 and ECO 2's sign-off
     - met, +9.8 ps setup at SS (release run of bdae8e6)
   * - T4
     - The stage routes every touched net again from scratch, so a tapped net on M6 or M7 (an address input, the
       buffered commit term) would change V5 to M7, which the frozen table holds.
     - high
     - The stage refuses any touched net with wires above M5. A tap moves to a buffered copy of the signal below M6,
       address bits 2 to 5 are taken behind their inverters, and the gate goes after the hold term's AND gate, whose
       commit input runs on M6 and M7.
     - ECO 2's sign-off (frozen, layers V5 to M9) and ``scripts/def_layers.py`` in the stage
     - met, only M1 to M5 and V1 to V4 changed
   * - T5
     - No bench run reaches 0xFFFFFFFF (2^32 observations, 371 s at 1 GHz), so a fault in the detect or the gating
       would pass the bench.
     - medium
     - A wrapper of the bench loads the counter on the RTL and on both netlists, and a k-induction proof covers every
       value; ECO 2's sign-off plants five faults in the new logic.
     - ``make eco2-saturation``, ``make eco2-formal``, ECO 2's sign-off (faults)
     - met, five faults caught
   * - T6
     - The spare registers take the clock of their nearest register, so one near ``u_control_regs`` may be on
       ``ctrl_clk``, and the flag must be on ``clk``.
     - low
     - The stage takes only a spare register whose clock root is the counter's.
     - ECO 2's sign-off (equiv, rtl)
     - met
   * - T7
     - A level-one to level-two wire of 79 um would bring the slew near the inputs' 320 ps limit.
     - low
     - The level-two gates are taken at the middle of their inputs.
     - ECO 2's sign-off (electrical)
     - met
   * - T8
     - The plan gave 3.6 to 4 ps per um behind a flip-flop against a table slope of 2.7 to 4.1, 35 to 100 ps for an
       OR at up to 25 um against 90 to 135, and about 2% of the placed cells for the point engine's 1.4%.
     - low
     - The figures are stated once each.
     - none
     - text fixed

The reading also found these sound: the counts of gates and nets against the goals, the decode of 0x024 and the
polarity of the detect and the gating, the flag cycle by cycle at the maximum, at a clear, at an event at W, after a
core reset and in test mode, the detect's own path and the REVISION path, hold on the new paths, and the spare
registers' cost in clock power and scan. A counter clear must last two ``clk`` edges for the flag to fall before
counting resumes, which holds in func mode since the clear is a ``ctrl_clk`` register; with ``test_mode`` high the
control domain runs on ``clk`` and the counter clears are not specified (interface manual, Counter clears).

Low-power revision
------------------

The plan's section on the low-power revision (plan, Low-power revision: Power, Clock gating, Flow timing against the
sign-off's, Cost) was read independently before the power patch was taken into the revision, with only the requirements
and the plan. A draft of the patch had by then been simulated and laid out once on the tile, as a trial. The reading
worked through the design's hazards: a gated stage's stale value, the accumulate-and-forward loop with an idle cycle or a
stolen slot, a gate's enable against its early clock, scan shift and reset through gated registers, hold at the gates, a
stage that keeps loading while the next one stalls, the clock targets, the power measurement and the flow's new margins.
The covering runs are the low-power revision's sign-off and own checks (``runs/lp.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26 10

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
     - status
   * - L1
     - The flow's timer takes a port delay's reference register at its early arrival with pessimism removed, the
       sign-off at its late arrival. That makes output setup and input hold pessimistic in the flow and input setup
       and output hold optimistic by about as much. An input path repaired to +15 ps on the scaled estimate, with
       7.5 ps of estimate pessimism left, reads about -14 ps at sign-off.
     - high
     - The plan no longer counts the 36 ps as margin kept at the ports. The power recovery keeps every cell in an input
       port's cone at its Vt, and the sign-off judges every port path at both corners.
     - the sign-off's slack at SS and FF at every level, flat timing
     - met, sign-off at every level and flat +18.0 ps setup, +4.9 ps hold
   * - L2
     - The 15 ps margin after global routing is a mean plus two deviations of the estimate's error on the top's
       registers, which leaves about one endpoint in 44 beyond it, and it rests on one partition's trial.
     - medium
     - The first layout of every level is signed off, and the flow's slack at each stage is set beside the sign-off's
       in the run record.
     - the sign-off's slack at every level, ``runs/lp.rst``
     - met, the tile's flow read 9.2 ps optimistic against its 15 ps
   * - L3
     - The post-route recovery trades slack that the sign-off leaves, with the flow's timer up to 4.9 ps from the
       sign-off's on the top's registers, and a smaller drive moves slews, gating checks and hold.
     - medium
     - The recovery keeps 20 ps of setup on the extracted wires, the level's hold margin and every limit, swaps Vt alone
       (no drive change), and leaves clock cells, clock gates and the inputs' cones as they are.
     - the sign-off's slack and electrical checks after recovery
     - met, the partitions alone swap; the top's recovery is off
   * - L4
     - The grade's clock steps (register lead 30 ps, control clock 20 ps ahead, SRAM pins 12 ps after the registers)
       were set on the unscaled estimate, and the scale also reaches clock wires, so the top's and the control
       registers could land 20 to 25 ps earlier than meant.
     - medium
     - The clock targets are measured on the revision's routed layouts, and an offset is set again from that layout
       where a target is missed.
     - ``make clock-tree REVISION=lp``, flat hold between the clocks
     - open, every sink 69.3 ps at SS and 54.1 ps at FF in the release run (``signoff/pending``)
   * - L5
     - Were the tile's valid bits behind a stage's gate, a stage after an item's last operation would reload it and
       write a stale row back over a later update.
     - medium
     - The tile's valid line stays on the free clock with the lane's reset, as the point engine's new valid pipes are;
       930 of each tile lane's 951 registers are gated, the valid and item fields are not.
     - the benches on RTL and netlists, the sign-off's gatesim
     - met
   * - L6
     - A gate's clock leads its registers by the gated branch, and no enable budget is given; the point engine's stage 0
       enable is a function of the lane's select.
     - medium
     - The sign-off times every gate's enable as a gating check at both corners in both modes.
     - the sign-off's slack (gating) at every level
     - met, gating checks pass at every level
   * - L7
     - The partitions' new gates are not held in place while the tree is built, so a moved gate could leave the spares'
       reach or lengthen its branch, and the tiles' 20 ps of skew is not shown with gated branches.
     - medium
     - The clock targets and the spare check are run on the revision's layouts.
     - ``make clock-tree REVISION=lp``, ``make checks`` (spares)
     - the tiles' skew (19.2 ps at FF) and the spares met; their latency missed, see L4
   * - L8
     - The target needs 8.89 mW saved (44.47 mW less 80%), and the plan's estimate is 8.3 to 9.5 mW.
     - medium
     - The saving is measured on the revision's first layout before more is changed.
     - ``make power-run REVISION=lp``
     - open, the target is missed (``signoff/pending``)
   * - L9
     - Only the ungated clock nets are held to the simulation; the gated ones, which carry the saving, are not, and the
       revision's window is taken from ECO 2's bench.
     - medium
     - The measurement reports each gate's mean enable from its output's toggles and the registers behind it, and the
       window is checked against the bench's own line (1,004 observations from cycle 327 to 87,077).
     - ``make power-run REVISION=lp``
     - met
   * - L10
     - Only the cells' power at TT is the target; integration also needs the totals with SRAMs at every corner, shift
       mode and the load step when the lanes resume.
     - low
     - The measurement gives cells and totals at SS, TT and FF, the integration notes give them per mode, and shift
       mode stays the estimate of ``make power-corners``.
     - ``make power-run``, ``make power-corners``, doc/integration.rst
     - met; shift mode stays an estimate
   * - L11
     - The valid pipes are 23 registers, not 30; not every lane register is gated; the chains are stitched anew by
       place, so their order does not stay.
     - low
     - The figures and wording are corrected in the plan.
     - the scan shift check through every chain
     - text fixed
