Layout runs
===========

Each row is one run of the layout flow of a level, with the figures of the sign-off run on its result where
one was made. Setup and hold are the worst slacks over both modes, setup at the slow and hold at the fast
corner, from the sign-off timing on extracted parasitics. Overflow counts the global-route edges that have
no free track (not read for the 1.0 GHz grade's runs, shown as -). DRC counts the markers of rules that stock blocks do not break. Area is the placed
standard-cell area, without fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - sign-off
   * - 1
     - scatter_tile
     - GDS
     - +53.6
     - 0
     - +9.7
     - 0
     - 0
     - 3,359
     - FAIL (structure, rtl, record)
   * - 2
     - scatter_tile
     - GDS
     - +58.4
     - 0
     - +9.5
     - 0
     - 0
     - 3,355
     - PASS
   * - 3
     - point_engine
     - GDS
     - +69.4
     - 0
     - +2.9
     - 0
     - 0
     - 5,623
     - FAIL (structure, routing, rtl, gatesim)
   * - 4
     - point_engine
     - GDS
     - +71.5
     - 0
     - +7.4
     - 0
     - 0
     - 5,604
     - PASS
   * - 4a
     - scatter_tile
     - GDS
     - +58.4
     - 0
     - +9.5
     - 0
     - 0
     - 3,355
     - PASS
   * - 5
     - bushlark_scu
     - GDS
     - +61.8
     - 0
     - +6.4
     - 0
     - 932
     - 3,639
     - FAIL (bench, coverage, mutants, gatesim, drc)
   * - 6
     - bushlark_scu
     - GDS
     -
     -
     -
     - 0
     - 0
     -
     - trial of the M6 and M7 straps: drc, lvs, grid, ir, routing PASS
   * - 7
     - bushlark_scu
     - GDS
     - +87.4
     - 0
     - +9.7
     - 0
     - 0
     - 3,647
     - PASS
   * - 8
     - scatter_tile
     - GDS
     - +86.5
     - 0
     - +9.6
     - 0
     - 0
     - 3,352
     - PASS, clean run of 51eae39
   * - 9
     - point_engine
     - GDS
     - +47.7
     - 0
     - +8.9
     - 0
     - 0
     - 5,579
     - PASS, clean run of 51eae39
   * - 10
     - bushlark_scu
     - GDS
     - +60.0
     - 0
     - +11.1
     - 0
     - 0
     - 3,588
     - PASS, clean run of 51eae39
   * - 11
     - point_engine (final)
     - GDS
     - +60.3
     - 0
     - +8.9
     - 0
     - 0
     - 6,495
     - PASS, release run of b0ae183
   * - 12
     - bushlark_scu (final)
     - GDS
     - +86.3
     - 0
     - +10.4
     - 0
     - 0
     - 3,755
     - PASS, release run of b0ae183
   * - 13
     - scatter_tile (1.0 GHz, G1 and G2)
     - GDS
     - +69.6
     - 0
     - +10.0
     - -
     - 0
     - 3,342
     - PASS, release run of e1cc785 (G2's DEF, the same at six and eight threads)
   * - 14
     - point_engine (1.0 GHz, G1 and G2)
     - GDS
     - +56.0
     - 0
     - +8.5
     - -
     - 0
     - 6,567
     - PASS, release run of e1cc785 (the same DEF as G1 and G2)
   * - 15
     - bushlark_scu (1.0 GHz, G1)
     - route
     - -
     - -
     - -
     - -
     - -
     - -
     - stopped at fill: no SLVT fillers
   * - 16
     - bushlark_scu (1.0 GHz, G2)
     - GDS
     - +47.1
     - 0
     - +11.1
     - -
     - 0
     - 3,837
     - FAIL (record, levels); clock targets missed at the top (tree bounded to 20 ps)
   * - 17
     - bushlark_scu (1.0 GHz, trials a, b, c)
     - GDS
     - -
     - -
     - -
     - -
     - -
     - -
     - clock trials with no bound and bounds of 30 and 40 ps, on the flow's extraction
   * - 18
     - bushlark_scu (1.0 GHz)
     - GDS
     - +49.6
     - 0
     - +9.2
     - -
     - 0
     - 3,698
     - PASS, release run of e1cc785 (tree bounded to 30 ps)
   * - 19
     - scatter_tile (grade with spares)
     - GDS
     - +51.8
     - 0
     - +10.5
     - -
     - 0
     - 3,381
     - PASS, release run of bdae8e6; clock targets missed (SRAM clock 46 ps late)
   * - 20
     - point_engine (grade with spares)
     - GDS
     - +67.9
     - 0
     - +7.7
     - -
     - 0
     - 6,652
     - PASS, release run of bdae8e6
   * - 21
     - bushlark_scu (grade with spares)
     - GDS
     - +29.2
     - 0
     - +10.7
     - -
     - 0
     - 3,880
     - PASS, release run of bdae8e6; clock targets missed (insertion 399.2 ps)
   * - 22
     - bushlark_scu (ECO 2, E2)
     - ECO
     - -11.5
     - -
     - +0.8
     - -
     - -
     - -
     - stage only: an OR in series with the hold term
   * - 23
     - bushlark_scu (ECO 2, E5)
     - ECO
     - +8.5
     - 0
     - +17.7
     - -
     - 0
     - -
     - sign-off stopped part-way when the layout was replaced; its timing gave +1.8 ps at SS
   * - 24
     - bushlark_scu (ECO 2, E8)
     - GDS
     - +16.6
     - 0
     - +10.8
     - -
     - 0
     - -
     - FAIL equiv (bit 1 takes the commit term straight in), then fixed in E9
   * - 25
     - bushlark_scu (ECO 2, E9)
     - GDS
     - +9.8
     - 0
     - +10.7
     - -
     - 0
     - 3,880
     - PASS, release run of bdae8e6; 87 nets rerouted, no cell changed
   * - 26
     - scatter_tile (grade, T9-5)
     - GDS
     - +73.2
     - 0
     - +10.1
     - -
     - 0
     - 3,358
     - 29 passed, FAIL record only (figures differ from runs/signoff.csv); a trial on a copy, SRAM clock buffers
   * - 27
     - bushlark_scu (grade, T9-8)
     - GDS
     - +50.5
     - 0
     - +8.7
     - -
     - 0
     - 3,908
     - 27 passed, FAIL record; power, ir and levels stopped on the tile's run folder, which a tile run beside it had
       emptied; a trial on a copy, register lead
   * - 28
     - scatter_tile (grade)
     - GDS
     - +73.2
     - 0
     - +10.1
     - -
     - 0
     - 3,358
     - PASS, release run of 9df9d55; the same layout as run 26
   * - 29
     - point_engine (grade)
     - GDS
     - +67.9
     - 0
     - +7.7
     - -
     - 0
     - 6,652
     - PASS, release run of 9df9d55; the same layout as in the first release run of 1.3
   * - 30
     - bushlark_scu (grade)
     - GDS
     - +50.5
     - 0
     - +8.7
     - -
     - 0
     - 3,908
     - PASS, release run of 9df9d55; the same layout as run 27; clock targets met
   * - 31
     - bushlark_scu (ECO 2, E10)
     - GDS
     - +37.9
     - 0
     - +8.7
     - -
     - 0
     - 3,908
     - PASS, release run of 9df9d55; 87 nets rerouted, no cell changed
   * - 32
     - scatter_tile (low-power, P4)
     - GDS
     - +41.9
     - 0
     - +9.6
     - -
     - 0
     - 3,378
     - FAIL (record only, no row yet); cells 5.27 mW on its bench
   * - 33
     - point_engine (low-power, P4)
     - GDS
     - +32.2
     - 0
     - +4.9
     - -
     - 0
     - 6,713
     - FAIL (record only); cells 12.39 mW
   * - 34
     - bushlark_scu (low-power, P4)
     - GDS
     - +32.7
     - 0
     - +10.7
     - -
     - 0
     - 3,737
     - FAIL (levels, record only); hierarchy 37.37 mW of cells at TT
   * - 35
     - scatter_tile (low-power, P5, recovery)
     - GDS
     - +26.9
     - 0
     - +9.6
     - -
     - 0
     - 3,378
     - PASS; 1,656 cells to RVT
   * - 36
     - point_engine (low-power, P5, recovery)
     - GDS
     - +27.3
     - 0
     - +4.9
     - -
     - 0
     - 6,713
     - PASS; 4,525 cells to RVT
   * - 37
     - bushlark_scu (low-power, P5 and P6)
     - GDS
     - -
     - 0
     - -
     - -
     - 0
     - -
     - PASS both; every sink 46.4 and 47.8 ps at FF (45), flat setup -4.0 and -7.1 ps
   * - 38
     - bushlark_scu (low-power, P7)
     - GDS
     - -
     - 0
     - -
     - -
     - 0
     - -
     - PASS; the point engine's registers to 396.1 ps (390), every sink 51.2 ps at FF, flat -20.7 ps setup
   * - 39
     - bushlark_scu (low-power, P8)
     - GDS
     - +32.7
     - 0
     - +10.7
     - -
     - 0
     - 3,737
     - PASS; flat +18.0 / +4.9 ps; every sink 46.4 ps at FF (45), open
   * - 40
     - bushlark_scu (base, six-beat tile link queue, a769fcc)
     - GDS
     - +19.4 (flow)
     - 0
     - +7.0 (flow)
     - 0
     - -
     - -
     - not run; the flow's own timing
   * - 41
     - bushlark_scu (base, queue read by select, e37ef9b)
     - route, stopped
     - -16,374 (flow)
     - -
     - -
     - 3,854
     - -
     - -
     - not run; 75,722 slew buffers after global routing
   * - 42
     - bushlark_scu (grade, e37ef9b)
     - GDS
     - -51.0 (flow)
     - -
     - +1.7 (flow)
     - -
     - -
     - -
     - not run
   * - 43
     - bushlark_scu (low-power, e37ef9b)
     - route, failed
     - -
     - -
     - -
     - -
     - -
     - -
     - not run
   * - 44
     - bushlark_scu (base, queues in the east strip)
     - place
     - -
     - -
     - -
     - 52,208 (trial route)
     - -
     - -
     - not run
   * - 45
     - bushlark_scu (base, three operand entries a tile, 0c27827)
     - GDS
     - +39.7 (flow)
     - 0
     - +9.3 (flow)
     - 0
     - -
     - -
     - see the release run
   * - 46
     - bushlark_scu (base, tree bounded and registers led, 0e92224)
     - GDS
     - +95.3
     - 0
     - +10.7
     - -
     - 0
     - 3,658
     - PASS; clock targets met
   * - 47
     - bushlark_scu (final, 0e92224)
     - GDS
     - +81.6
     - 0
     - +10.5
     - -
     - 0
     - 3,808
     - PASS; clock targets met
   * - 48
     - bushlark_scu (ECO 1, 0e92224)
     - GDS
     - +92.9
     - 0
     - +9.6
     - -
     - 0
     - 3,852
     - PASS; clock targets missed
   * - 49
     - scatter_tile (grade, SRAM clock and scan enable repair, 38bd56a)
     - GDS
     - +52.8
     - 0
     - +9.9
     - -
     - 0
     - 3,958
     - PASS (at 2540422: FAIL, electrical)
   * - 50
     - bushlark_scu (grade, 38bd56a)
     - GDS
     - +55.1
     - 0
     - +9.3
     - -
     - 0
     - 3,982
     - PASS; the top's registers' skew missed
   * - 51
     - bushlark_scu (ECO 2, 38bd56a)
     - GDS
     - +15.7
     - 0
     - +6.4
     - -
     - 0
     - 3,913
     - PASS; latency targets and flat setup missed
   * - 52
     - scatter_tile (low-power, tree bounded with a slew limit, 4f38a25)
     - GDS
     - +26.4
     - 0
     - +10.8
     - -
     - 0
     - 4,027
     - PASS (at 4cc1d96: FAIL, clocks)
   * - 53
     - bushlark_scu (low-power, 4f38a25)
     - GDS
     - +67.0
     - 0
     - +10.5
     - -
     - 0
     - 3,777
     - PASS; clock targets missed, flat timing met
   * - 54
     - bushlark_scu (ECO 1, partition paths sized, 38e5ecb)
     - GDS
     - +88.7
     - 0
     - +9.6
     - -
     - 0
     - 3,848
     - PASS; two clock targets missed
   * - 55
     - bushlark_scu (ECO 2, partition paths sized, 38e5ecb)
     - GDS
     - +24.4
     - 0
     - +10.5
     - -
     - 0
     - 3,937
     - PASS; every own check met
   * - 56
     - bushlark_scu (ECO 1, control clock aimed 20 ps early, 285de9a)
     - GDS
     - +95.3
     - 0
     - +9.7
     - -
     - 0
     - 3,849
     - PASS; the top's registers' skew missed by 0.7 ps
   * - 57
     - bushlark_scu (base, ports' handshakes through the reset gate, 8cdecba)
     - GDS
     - +67.9
     - 0
     - +9.3
     - -
     - 0
     - 3,652
     - PASS; every own check passes
   * - 58
     - bushlark_scu (final, 8cdecba)
     - GDS
     - +84.8
     - 0
     - +11.2
     - -
     - 0
     - 3,928
     - PASS; the tree about 30 ps late: top and control registers over their insertion delay
   * - 59
     - bushlark_scu (ECO 1, 8cdecba)
     - GDS
     - +5.1
     - 0
     - +11.2
     - -
     - 0
     - 3,965
     - PASS; own checks not run, the top's registers over 61.5 ps on the flow's extraction
   * - 60
     - bushlark_scu (1.0 GHz grade, 8cdecba)
     - GDS
     - +70.3
     - 0
     - +9.8
     - -
     - 0
     - 3,821
     - PASS; every own check passes
   * - 61
     - bushlark_scu (low-power, 8cdecba)
     - GDS
     - +55.8
     - 0
     - +10.0
     - -
     - 0
     - 3,760
     - PASS; clock targets missed
   * - 62
     - bushlark_scu (final, way to the partitions sized, 31fabdd)
     - GDS
     - +50.6
     - 0
     - +9.7
     - -
     - 0
     - 3,895
     - PASS; every own check passes
   * - 63
     - bushlark_scu (ECO 1, no lead, 31fabdd)
     - GDS
     - +67.1
     - 0
     - +9.4
     - -
     - 0
     - 3,735
     - PASS; every own check passes
   * - 64
     - bushlark_scu (ECO 2, no lead, 31fabdd)
     - GDS
     - +70.5
     - 0
     - +10.0
     - -
     - 0
     - 3,867
     - PASS; every own check passes
   * - 65
     - bushlark_scu (low-power, way to the partitions sized, 85f6df2)
     - GDS
     - +56.7
     - 0
     - +9.0
     - -
     - 0
     - 3,747
     - FAIL (electrical: no buffer behind axi_araddr[3])
   * - 66
     - bushlark_scu (low-power, back at the settings of 8cdecba, 6d69634)
     - GDS
     - +55.8
     - 0
     - +10.0
     - -
     - 0
     - 3,760
     - PASS; the layout of 8cdecba, byte for byte; clock targets missed

The records of the runs that decided something:

* ``scatter_tile_base.rst``: the tile from placement to sign-off.
* ``point_engine_base.rst``: the point engine, and the router check that its first run called for.
* ``bushlark_scu_base.rst``: the top on the partitions' routed views, and the balance of its two clocks.
* ``signoff_base.rst``: the base revision's clean ``make signoff`` with the plan's clock trees.
* ``signoff_release.rst``: the release runs of ``make signoff``, the final top's clock skew and its fix.
* ``eco1.rst``: ECO 1, the scripted change of the final revision's routed top.
* ``grade_1ghz.rst``: the 1.0 GHz grade, from the released layouts' timing at 1.000 ns to its release run, and the grade
  with spares.
* ``eco2.rst``: ECO 2, the metal-only change of the grade's routed top from its spares.
* ``lp.rst``: the power of the released revisions measured in the sustained workload, and the low-power revision.
* ``rate.rst``: the rate on repeated keyframe sets, the mends tried and the layouts of the top with a queue in each tile
  link.
* ``clock_targets.rst``: the clock targets of the three-entry layouts, the tiles' clock and slew changes at 1.000 ns,
  and the sign-off runs of the changed levels.
* ``last_beat_reset.rst``: the ports' handshakes through the reset gate, the case that catches the fault, and every
  top laid out again, with the clock trials that the new trees called for.
