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
