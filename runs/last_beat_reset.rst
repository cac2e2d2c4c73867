A core reset at a readout's last beat
=====================================

The cause
---------

The top gates ``obs_ready``, ``readout_valid`` and ``readout_last`` with the core reset synchronizer's output, which
falls with ``rst_n``, while the observation input and the readout run on the registered core reset, one edge later.
Before the mend both units took the ungated side of their port's handshake (``obs_valid``, ``readout_ready``). When
``rst_n`` was low at the edge that would take a readout's last beat, the port showed no transfer, but the readout
counted the beat as taken, ended the readout and acknowledged the request, so nothing was left pending after the
reset and the receiver had 815 of 816 beats. The observation input took a beat at that edge in the same way; the
beat and the counters that it moved are cleared by the same reset, so no port showed it.

The mend (``rtl/top/bushlark_scu.sv``) gives each unit the other side of its handshake through the same gate as its
port: ``obs_valid & core_reset_sync_n`` to the observation input and ``readout_ready & core_reset_sync_n`` to the
readout. A unit now takes a beat exactly where its port hands one over. The top is shared by every revision; the
ECO patches apply to it unchanged but for one hunk offset in ``eco/eco1_rtl.patch``.

The case
--------

The top bench and its case files are locked, so the case is a new case file of the same bench,
``last_beat_reset`` (``tests/gen_cases.py``), run as an extra bench run at every revision's top
(``signoff/bushlark_scu*.toml``). With ``readout_ready`` high throughout, a readout of one landmark is started
three times; after the bench counts the 815th beat it waits 0, 1 or 2 edges and ``rst_n`` falls at the next falling
edge for 8 cycles. The readout unit offers the last beat two edges after the 815th is taken, so a wait of 1 holds
``rst_n`` low at the edge that would take it, 0 one cycle earlier, and 2 falls half a cycle after the edge that took
it. The first two expect the readout to start again from its first beat, the third no other readout.

Bench runs of the case, Verilator 5.046, the RTL before the mend (commit 0081ffc) and after it, each revision's
bench and period (the grade's ECO 1 bench at 1.000 ns; ECO 2's bench for ECO 2 and the low-power revision):

.. list-table::
   :header-rows: 1

   * - revision
     - before the mend
     - after
   * - base, final, ECO 1 (1.111 ns)
     - BENCH FAIL: readout 3 did not complete (the restart after the cut at 815 beats never came)
     - BENCH PASS, 17,960 cycles (base)
   * - grade, ECO 2, low-power (1.000 ns)
     - BENCH FAIL, the same error
     - BENCH PASS

In every run the bench printed "cut by a core reset after 815 beats" for the first two readouts, so each race
reached the last beat. ``signoff run --only lock,design,bench`` on the mended sources: base, final, ECO 1, ECO 2 and
the low-power revision pass all 16 bench items (the grade shares ECO 1's bench files and cases).

Layouts and sign-off
--------------------

The mend changes the top of every revision and nothing in the partitions, so each revision's top was laid out again
on the partitions of its earlier sign-off runs (``runs/clock_targets.rst``), whose inputs are unchanged, on the
release run's clone (``/var/cache`` build folder, THREADS=4, about 2 minutes a top), and signed off one at a time
(``signoff run -j 12 --record``) with its own checks. Trials were laid out beside the real results in folders of their
own and timed by the own clock check's script on the flow's own extraction of the top, which read the final
revision's top 3.7 to 8.2 ps earlier than the sign-off's extraction.

First layouts at commit 8cdecba
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Base: SIGNOFF PASS (29 passed); scan shift through all 24 chains, four-state reset, flat timing (+46.7 ps at SS,
  +8.9 ps at FF) and every clock target pass.
* Grade: SIGNOFF PASS (30 passed); scan, reset, flat timing (+52.8 / +7.7 ps) and every clock target pass; the top's
  own registers now spread over 17.5 ps at SS, where the layout of 38bd56a spread them over 40.7.
* Final revision: SIGNOFF PASS (30 passed); scan, reset and flat timing (+60.2 / +8.8 ps) pass, but the whole tree came
  about 30 ps later than at 0e92224: the top's registers to 383.4 ps at SS (380) and 242.1 ps at FF (240), the point
  engine's to 252.1 ps at FF (250), the control registers to 422.7 ps at SS (410) and 231.1 ps at FF (225).
* ECO 1: SIGNOFF PASS (31 passed) with setup +5.1 ps. On the flow's extraction its own registers spread from 338.3 to
  399.8 ps at SS: in the register lead's second round the subtree under ``clkbuf_4_2_0_clk`` (1,652 registers) was fed
  from ``clknet_3_0_0_clk``, the output of a buffer that the first round had just led, which moved it 61.6 ps later on
  the estimate; the lead kept the change because it kept the nearest of its candidates, however far.
* ECO 2 (not signed off): on the flow's extraction its own registers came at 300.3 to 322.6 ps at SS, the partitions'
  at 356.1 to 386.1 (every sink over 85.7 ps against 55). The lead had fed the subtree of all 4,812 of its registers
  from ``clknet_0_clk``, 203 um away, for -29.6 ps on the estimate; routed, the move was about twice that.
* Low-power revision: SIGNOFF PASS (30 passed); scan, reset, ECO 2's proof and bench wrapper and flat timing (+25.4 /
  +4.9 ps) pass; the clock targets are missed as before, by less: tiles 1 and 3 to 403.7 ps at SS (400) and 261.1 ps
  at FF (255), the point engine to 392.3 ps at SS (390), every sink over 50.0 ps; the tree reached tiles 1 and 3 15 ps
  after tiles 0 and 2.

Trials
~~~~~~

.. list-table:: Trials on the flow's extraction, clock figures at SS (ps)
   :header-rows: 1

   * - trial
     - change
     - top's registers
     - every sink
     - result
   * - final T1
     - way to the partitions sized, control clock aimed 20 ps early (ECO 1's settings)
     - 340.1 to 363.6, control 376.5
     - 29.4
     - every target met; taken
   * - final T3
     - as T1, without a lead
     - 349.7 to 369.4
     - 33.0
     - met with less margin; not taken
   * - ECO 1 T1
     - feeds bounded to 40 um
     - -
     - -
     - no subtree had a feed within reach (the feeds are 100 to 200 um away); dropped
   * - ECO 1 T2
     - a lead change kept only if it brings the registers nearer the lead
     - 316.1 to 359.6
     - 63.3
     - the bad second round gone, but the first round's feed from 148 um away led 3,089 registers too far
   * - ECO 1 T3
     - as T2, without a lead
     - 344.1 to 367.4
     - 35.8
     - every target met; taken
   * - ECO 2 T2
     - as ECO 1 T3
     - 336.0 to 353.9
     - 30.1
     - every target met; taken
   * - low-power T1
     - way to the partitions sized
     - 338.3 to 366.7; tiles to 395.3, point engine 379.2
     - 57.1 (FF 49.1)
     - every latency met, every sink 2.1 ps over; taken at 85f6df2, whose sign-off failed (below), and reverted
   * - low-power T2
     - as T1 with a lead of 20 ps
     - 357.0 to 377.8; point engine 392.5
     - 41.5
     - the point engine 2.5 ps over; not taken

Commit 31fabdd carries the lead's rule, the final revision's sized way and early control clock, and no lead for the
ECO tops. The rule leaves the base's, the grade's and the low-power revision's leads as they were, since none of their
rounds moved registers away from the lead. Commit 85f6df2 sized the low-power top's way too; laid out with it, the top
signed off FAIL on the electrical check's port-buffer rule (``axi_araddr[3]`` reached four cells with no buffer
between): the setup repair after the tree had taken out the buffer that placement put behind the port. Commit 6d69634
takes that change back, and the low-power top was laid out again at its earlier settings.

Sign-off of the tops
~~~~~~~~~~~~~~~~~~~~

The final revision's, ECO 1's and ECO 2's tops laid out at 31fabdd came out byte for byte as their trials (final T1,
ECO 1 T3, ECO 2 T2). The low-power top laid out again at 6d69634 and the base's and the grade's tops laid out again with
the flow of 6d69634 in folders of their own came out byte for byte as at 8cdecba, so their sign-off runs stand.

.. code-block:: text

   SIGNOFF PASS bushlark_scu-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-final: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu-eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS bushlark_scu-eco2: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF FAIL bushlark_scu_lp (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bushlark_scu_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

The FAIL is the low-power top of 85f6df2, the last line its top of 6d69634. Scan shift through all 24 chains, four-state
reset (``make scan-check reset-check``) and flat timing passed in every revision, ECO 2's proof and bench wrapper in ECO 2
and the low-power revision; ``make clock-tree`` passed in every revision but the low-power one.

.. list-table:: Sign-off and own checks of the tops (ps; clock figures at SS / FF, limits in brackets)
   :header-rows: 1

   * - revision, commit
     - setup SS, hold FF (sign-off)
     - flat setup SS, hold FF
     - top's registers, latest (380 / 240) and skew (35 / 30)
     - every sink, latest (400 / 255) and skew (55 / 45)
     - control registers, latest (410 / 225)
   * - base, 8cdecba
     - +67.9, +9.3
     - +46.7, +8.9
     - 373.6 / 238.3; 20.4 / 22.3
     - 389.5 / 249.3; 39.3 / 34.9
     - 393.6 / 215.2
   * - final, 31fabdd
     - +50.6, +9.7
     - +50.5, +8.8
     - 367.3 / 232.8; 23.5 / 18.1
     - 372.7 / 240.2; 28.9 / 25.5
     - 376.7 / 206.9
   * - ECO 1, 31fabdd
     - +67.1, +9.4
     - +60.2, +8.8
     - 374.6 / 232.7; 29.5 / 18.2
     - 374.6 / 232.7; 40.3 / 25.4
     - 389.3 / 212.4
   * - grade, 8cdecba
     - +70.3, +9.8
     - +52.8, +7.7
     - 347.5 / 217.7; 17.5 / 14.7
     - 375.2 / 237.5; 45.2 / 34.5
     - 340.3 / 191.6
   * - ECO 2, 31fabdd
     - +70.5, +10.0
     - +52.8, +7.7
     - 358.0 / 225.5; 16.8 / 13.0
     - 370.9 / 235.4; 29.9 / 23.4
     - 367.9 / 202.1
   * - low-power, 8cdecba and 6d69634
     - +55.8, +10.0
     - +25.4, +4.9
     - 374.6 / 233.9; 20.9 / 17.7
     - 403.7 / 261.1 (missed); 50.0 / 44.8
     - 361.7 / 191.7

In the low-power revision tiles 1 and 3 reach 403.7 ps at SS (400) and 261.1 ps at FF (255) and the point engine 392.3
ps at SS (390); every other group meets its targets. The SLVT share of the tops is 1.3% in the grade (370 cells), 4.0% in
ECO 2 (1,119) and 0% in the low-power revision (``make checks``); the grade's top carries 682 spare cells, ECO 2's 748.

Power
~~~~~

``make power-run`` on the new tops, each with the partitions of its sign-off run, the simulation at two threads (34 to
41 minutes), cells and SRAMs in mW:

.. list-table:: Power in func mode, the sustained workload (mW)
   :header-rows: 1

   * - revision, top
     - cells at SS / TT / FF
     - cells' leakage at SS
     - total with the SRAMs at SS / TT / FF
   * - ECO 1, 31fabdd
     - 31.05 / 38.75 / 50.06
     - 0.482
     - 68.55 / 76.25 / 87.56
   * - grade, 8cdecba
     - 36.13 / 44.68 / 57.80
     - 0.698
     - 73.63 / 82.18 / 95.30
   * - ECO 2, 31fabdd
     - 35.99 / 44.43 / 57.46
     - 0.758
     - 73.49 / 81.93 / 94.96
   * - low-power, 8cdecba
     - 30.86 / 38.32 / 49.71
     - 0.519
     - 68.36 / 75.82 / 87.21

The low-power revision's cells draw 85.8% of the grade's at TT against the target of 80%, which stays open; the tops'
own cells move the totals by 0.6 mW at most against the layouts before the mend (``runs/clock_targets.rst``).

CI
~~

``.ci/run`` on a fresh clone with an empty HOME: of 6d69634, 37 passed, 0 failed in 1,400 s; of d4c547c (the records
and documents above), 37 passed, 0 failed in 1,291 s.
