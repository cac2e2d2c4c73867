Mutant survivors
================

Each level's sign-off run draws 30 mutants over all modules and 20 more in control logic (the standard draw, no seed
given), and counts a mutant as caught when a bench run fails or hangs on it. The scores below are from the runs
``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants --out build/mutants/final_LEVEL`` on the
benches and cases of this revision, with the RTL of the base revision unchanged. The scores before them are from the
previous sign-off runs of the same draw (``--out build/signoff/cov_LEVEL``), on the benches as they stood then.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - control, before
     - all, now
     - control, now
     - survivors now
   * - scatter_tile
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 20 of 20
     - 2
   * - point_engine
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - 21, 98
   * - bushlark_scu
     - 28 of 30
     - 16 of 20
     - 28 of 30
     - 16 of 20
     - 6, 9, 91, 98, 100, 109

Four earlier survivors were caught by cases added before this revision: tile 14 (cancellation down to one bit in both
lanes), tile 95 (``status_idle`` checked in each of the last 64 cycles), top 25 (``readout_ready`` held low at row 3 of
every block) and top 96 (CLEAR and READOUT written during a core reset, CTRL read back).

Caught in this revision
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - case that catches it
   * - scatter_tile
     - 99
     - ``u_sequencer.phase`` inverted at its output
     - the parity sweep at the end of case ``forward`` (runs ``+case=forward`` and ``+case=forward +link_gaps=50
       +rdo_stalls=50 +seed=3``)
   * - scatter_tile
     - 25
     - ``u_sequencer.entry_full[1]`` stuck at 0 in the logic of ``after_full`` (``tile_sequencer.sv:73``)
     - the credit bench ``tests/tile/tile_credit_tb.sv`` (run ``+round_trip=30 +operations=120 +seed=1``, and the two
       mixed runs with round trips of 30 and 12 to 18 cycles)
   * - scatter_tile
     - 95
     - bit 0 of the constant in ``write_entry == 2'(e)`` inverted in the logic of ``write_full``
       (``tile_sequencer.sv:67``)
     - the credit bench, in all four of its runs

The mutation inverts the register's output wherever it is read, and the register's next value is the inverse of that
output, so ``phase`` holds its reset value of 0 and the mutated ``phase`` reads 1 in every cycle. The rule that a new
item starts only on an even cycle is then gone. Items that follow each other without a gap are unaffected, since the
next one starts from ``next_update`` at the end of the one before. An item that starts after a gap at an odd distance
from the previous item's start reads its rows in the cycles in which that item's write-backs are still due. Lane 1 of
the new item then reads macro 0 in the same cycle as lane 0 of the old item writes it, and likewise on macros 1 and 2.
The macro port takes the OR of the two addresses with the write enable set, so the old item's row is written to a wrong
address and the new item adds to a stale row.

The earlier reason, that the mutant only starts items a cycle later, was wrong. The collision did occur in the gapped
run of ``forward``, seen as a ``port_conflict`` failure in an RTL copy with the same start rule. At the first collision
the lost write-back carried infinities that the row already held, and the row that started from a stale value was NaN by
the next read, so the reads matched the model. The random tile cases draw about 8% of their operand words as infinities,
NaNs, zeros, subnormals or values near 2^64 and 2^-64 (``block_value``), which makes such masking common.

The parity sweep offers a camera term to slot 3 and then an update of slot 20 (a camera term and a pair in turn), with
the sixth beat of the second held back 0 to 24 cycles, and reads both slots after each pair. The first beat of each pair
is held 60 cycles, which lets the reads before it finish when the readout port is never stalled. The words are ordinary
values of magnitude below 2^4, about 3% of them +0. The holds are written by ``tests/gen_cases.py`` into
``scatter_tile_CASE.holds.hex`` beside each tile case, and the bench offers a held beat no earlier than its hold after
the beat before it was taken. On the mutant, both ``forward`` runs fail at the reads of the sweep (rows 4 and 5 of the
first slot read as +0); on the RTL both pass. The other tile cases are unchanged, apart from an empty holds file each.

Tile 25 and 95 are from the draw of the tile with three operand entries (``signoff run -j 2 signoff/scatter_tile.toml
--only lock,design,bench,coverage,mutants``), where both survived the case bench. Neither changes a result. With 25 an
item in entry 1 does not follow the item ahead of it directly but waits for the next even cycle, two cycles later. With
95 ``link_ready`` shows the full flag of entry 1 while the write entry is 0 and that of entry 0 while it is 1, so it
stays low with the write entry free until an older entry is released as well.

The credit bench drives the tile as the top does. It requests an operation only while ``link_ready`` is high and none
of its own is on the way, offers the six beats back to back a round trip after the request (``+round_trip``, plus up to
``+jitter`` cycles), and takes the credit back in the cycle after the last beat. From the ports alone it bounds the cycle
in which each entry is free again. An operation of lane cost L (54 cycles for a pair, 18 for a camera term) whose last
beat is taken in cycle a frees its entry no earlier than max(a + L + 4, F + L) and no later than max(a + L + 5, F + L),
where F is the same bound for the operation before. The 4 or 5 cycles are one to mark the entry full, one or two to
start on an even cycle, and the last lane's two cycles behind lane 0 before the release registers. ``status_idle`` rises
10 cycles after the last release. A run fails when ``link_ready`` is low with fewer than three operations held (4
cycles, ``+margin``, past the latest bound for the operation that holds the next entry), high before the earliest bound,
or low within an operation, and when ``status_idle`` rises outside the bounds. A stream of pairs whose round trip is at
most 48 cycles keeps the lanes busy, so it must also end within 54 cycles a pair plus 20 and the margin, counted from the
first beat to ``status_idle``.

.. list-table::
   :header-rows: 1

   * - run (first beat to ``status_idle``)
     - RTL
     - mutant 25
     - mutant 95
   * - 120 pairs, round trip 30
     - 6,500 cycles (54 x 120 + 20), every release at the latest bound
     - 6,580, ``link_ready`` still low at cycle 485, four cycles past the bound for operation 7
     - 8,100, ``link_ready`` low with one operation held at cycle 45
   * - 150 operations, 40% camera terms, round trip 30
     - 6,142 (bound 6,142)
     - fails at cycle 449
     - fails at cycle 45
   * - 150 operations, 30% camera terms, round trip 12 to 18
     - 6,500 (bound 6,500)
     - fails at cycle 399
     - fails at cycle 31
   * - 90 operations, 20% camera terms, round trip 60 to 69
     - 6,357 (bound 6,357)
     - passes, since the sender sets the rate
     - fails at cycle 84

The mutants were applied by hand to copies of the RTL outside the repository, and the bench was run on them in Verilator
and in the four-state simulator with the same failures. The mutant figures of the first row are from runs with the checks
relaxed. In 990 further runs of the RTL, with round trips of 1 to 80 cycles, 0 to 100% camera terms, jitter and other
seeds, and no margin, every run passed and each release fell on the latest bound or one cycle before it. The sign-off
run (``--out build/signoff/fn_tile_credit``) then caught both in the first credit run, 29 of 30 over all modules and 20
of 20 in control logic, with 12 (``command_busy`` stuck at 0) the only survivor. The low-power tile's draw places the
same two changes at 23 and 95 (``signoff run -j 2 signoff/scatter_tile_lp.toml --only
lock,design,bench,coverage,mutants``), and the credit bench catches both there as well, as it does 25 and 95 of the
1.0 GHz grade's tile.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - verdict
   * - scatter_tile
     - 2
     - ``u_sequencer.command_busy`` stuck at 0 (``tile_sequencer.sv:94``)
     - no output changes under any input
   * - bushlark_scu
     - 91
     - bit 1 of ``entry_op[~read_entry]`` stuck at 0 in ``u_tile0.u_sequencer.next_update`` (``tile_sequencer.sv:84``)
     - no output of the top changes
   * - point_engine
     - 21
     - ``store & (open_context == 1)`` stuck at 1 in the enable of ``g_cameras[1].g_observation[12]``
       (``pe_landmark.sv:422``)
     - no output changes under any input that the interface manual allows
   * - point_engine
     - 98
     - ``store & (open_context == 0)`` inverted in the enable of ``g_cameras[0].g_observation[14]``
       (``pe_landmark.sv:422``)
     - no output changes under any input that the interface manual allows
   * - bushlark_scu
     - 98
     - ``product_element == 5`` stuck at 1 in the enable of ``u_product.g_product[5]`` (``pe_product.sv:251``)
     - no output changes
   * - bushlark_scu
     - 6
     - ``u_point_engine.u_answer.idle`` stuck at 1 (``pe_answer.sv:172``)
     - no output of the top changes
   * - bushlark_scu
     - 9
     - bit 1 of the reset value of ``u_point_engine.u_camera.read_pending`` inverted (``pe_camera.sv:135``)
     - no output changes
   * - bushlark_scu
     - 100
     - ``camera_start[0]`` inverted in the next-state logic of ``u_point_engine.u_camera.position[0]`` only
       (``pe_camera.sv:135``)
     - shows only as cycle timing, which the specification does not give
   * - bushlark_scu
     - 109
     - ``writeback_tag_0[5:1] == 12`` stuck at 1 in ``u_point_engine.u_context.writes_determinant[0]``
       (``pe_context.sv:58``)
     - no output changes

Each argument below follows the RTL cycle by cycle. As a cross-check, every bench run of each level was repeated on the
sign-off run's mutated design with a copy of the bench (not kept) that folds every output port of the design, in every
cycle, into one digest. For tile 2, point-engine 21 and 98, and top 6, 9, 91, 98 and 109 the digest equals that of the
unmutated design in every run (5 tile runs, before the sweep was added, 4 point-engine runs and 12 top runs). For top
100 it differs in 11 of the 12 top runs, and every one of those runs passes. The digest covers only the inputs that the
benches apply, so it supports the arguments and does not replace them.

Tile 2
~~~~~~

``command_busy`` is read in ``command_start`` (line 90) and in the ``idle`` register (line 181). After a reset, which
clears it together with ``u_readout.state``, ``command_busy`` is 1 exactly when ``u_readout.state`` is not IDLE. The
readout leaves IDLE only on ``start``, which is ``command_start``, and ``command_start`` sets ``command_busy``. It
returns to IDLE only in the cycle after ``done`` (the last clear address or the sixth row taken), and ``done`` is
``command_done``, which clears ``command_busy``. The mutant can therefore change ``command_start`` only in cycles in
which the readout is not in IDLE, where ``tile_readout`` ignores ``start``, and nothing else reads ``command_start``. In
``idle``, ``command_busy`` is 1 only while a command is at the head of the queue, and that entry stays full until
``command_done``. A release of an update entry comes ``OFFSET`` (2) cycles after the update's last issue, and a command
starts only after ``drain`` has counted down the ``DRAIN`` (11) cycles after that issue, so no release clears the
command's entry first. ``entry_full == 2'b00`` is therefore false in those cycles and ``idle`` is 0 either way.

Top 91
~~~~~~

The mutated ``next_update`` is ``entry_full[~read_entry]``, and it is read only at line 155, where an update item ends
and ``issue`` takes its value. It differs from the original only if the other entry holds a clear or a read at that
moment. In the top, clears and reads go to the tiles only in ``u_readout`` states CLEAR and READ (``link_op`` 2 and 3,
``readout.sv`` lines 180 to 182). Both states are entered after ``quiet``, which is seven cycles in a row of every
tile's ``status_idle``, empty links, an idle scheduler, point engine and input, with the input closed. A tile's
``status_idle`` requires both entries empty and ``issue`` low. The input stays closed until the state returns to IDLE,
so no new answer beat is made, and in CLEAR and READ the readout owns the link head (``links_owned``). CLEAR_WAIT leaves
only on ``quiet`` again, so every clear has ended. READ ends at ``readout_end``, when the last beat leaves the output
stage. Every tile's last read ended earlier, when its sixth row was taken by the top, which is that tile's
``command_done``. A core reset clears both entries. So no update item ever ends beside a queued command in a tile of the
top.

Point engine 21 and 98
~~~~~~~~~~~~~~~~~~~~~~

Field k of ``lmk_cameras`` is shown only when k < ``lmk_count`` (``pe_landmark.sv`` line 291), and the descriptor is
loaded while the context is in PHASE_DESCRIPTOR, before the context can begin another landmark, which is the only event
that resets ``count``. For 21 the enable of field 12 of context 1 becomes ``count[1] == 12``. The register then also
loads ``assembled_camera`` in cycles in which no observation is stored into it, but it still loads in the cycle in which
observation 12 of the context's landmark is stored, the last load of the original, and ``count[1]`` is 13 or more after
that. If observation 12 is never stored, ``lmk_count`` is at most 12 and the field is blanked.

For 98 the enable of field 14 of context 0 becomes ``count[0] == 14`` without the store, that is every cycle with
``count[0] == 14`` except the cycle t of the store of observation 14. The field is shown only if that store happens,
after which ``count[0]`` is 15 or more, so the register keeps ``assembled_camera`` of cycle t - 1. ``count[0]`` became
14 at the store of observation 13, after which ``pe_input`` had to accept the three beats of observation 14 and set
``full``, so t - 1 lies after that store. ``assembled_camera`` is loaded only with beat 0 (``pe_input.sv`` line 71). The
interface manual gives the point engine whole, framed observations, so beat 0 of observation 14 was accepted at least
two cycles before its beat 2, no beat is accepted while ``full`` is set, and ``assembled_camera`` in cycle t - 1 is
already the camera of observation 14, the value that the original loads at t. A source that broke the framing rule, with
a second beat 0 between beat 0 and beat 2, could show 98. The top never sends one.

Top 98
~~~~~~

With the compare stuck at 1, the register of Y element 5 loads ``product_data`` at every Y write-back, not only that of
chain 5. Within one Y column the write-backs come in chain order. A block runs on one lane in position order (stolen
slots only delay it), positions 12 to 17 are chains 0 to 5, and both lanes have the same latency. Chain 5 is therefore
the last write-back of its column, so the register holds the original value from then on, until a write-back of the next
column. The register is read only as ``write_data`` at the column's store write (``pop``).

That write always comes first. The next block can start in the cycle after position 17 issues, and its position 12
issues 12 cycles later, so its first write-back comes at least 13 cycles after ``product_last`` (cycle W). The half read
is requested from W + 1. It waits only for an observation write to the same macro. Those writes are granted in the cycle
they are requested while no product write is pending, and one macro takes at most one half write for each loaded
observation (loads are at least 48 cycles apart) and one urgent column write (urgent writes follow cross-block finishes,
at least 12 cycles apart). The half read is therefore granted by W + 3, ``half_valid`` is set by W + 5, and the write
waits at most one cycle for an urgent observation write, so ``pop`` comes by W + 6. In the four point-engine bench runs,
an RTL copy of the bench (not kept) saw ``pop`` at most 4 cycles after ``product_last`` and at least 9 cycles before the
next Y write-back. The original relies on the same order, since the next column's chain 0 overwrites the register of
element 0.

Top 6
~~~~~

``u_answer.idle`` is read only in the point engine's ``status_idle``, which in the top feeds only ``quiet_now``
(``readout.sv`` line 84), where it is ANDed with ``scheduler_idle``. While ``u_answer.idle`` is 0, the answer unit holds
an accepted request or beats not yet taken. Each of them belongs to a request that an issue pointer took from its item.
The pointer set ``outstanding`` at that take, before the point engine could accept the request, and clears it at the
edge at which the request's sixth beat is taken (``answer_done``), the same edge at which the answer unit's count drops
for that beat. While ``outstanding`` is set, the pointer's ``oldest_landmark`` is the request's landmark, which cannot
be released, so ``head`` differs from ``tail`` and ``scheduler_idle`` is 0. ``quiet_now`` is then 0 with or without the
mutant. The point engine's reset is released one cycle after the scheduler's, and in that cycle the answer unit is still
in reset and idle. At the point engine's own ports ``status_idle`` would show this mutant. Its draw does not hold it.

Top 9
~~~~~

The reset value of ``read_pending`` becomes 6'b000010. During the reset ``read_request[0]`` is then 1, and the store
grants it, since every other requester of macro 0 is reset, so macro 0 is read (never written) while the core is in
reset. The grant acts on ``read_pending``, ``read_half`` and ``read_inflight`` only in the branch outside reset. At the
first edge after the release ``read_pending[1]`` clears, and at the next edge half register 1 (words 2 and 3) loads the
word read from ``{slot, 1}``. The half registers are read only by the camera-term operands in STATE_COMPUTE. Every
camera-term request passes STATE_READ first, which sets ``read_pending`` to all ones and leaves only when every half has
been read again (line 177), so half 1 is reloaded before any use. No request can reach the camera unit within two cycles
of a reset, because it needs a landmark descriptor first. The operand store is undefined for software after a core reset
in any case.

Top 100
~~~~~~~

The check's description places this mutant at the reset branch of the block (line 135), but the reset value of
``position`` is unchanged. Only the condition ``camera_start[0]`` in the next-state logic of ``position[0]`` is
inverted. The original sets position 1 on a start, counts up while ``camera_active[0]`` is set and otherwise holds. The
mutant holds on a start, counts up while active and otherwise sets 1. An idle lane 0 therefore sits at position 1, and a
start after an idle cycle sees the same position as in the original, which also holds after a reset, since a start needs
STATE_COMPUTE and so a request.

The only start that differs is one in the cycle right after lane 0's position 13, when lane 0 takes the next block of
the same camera term back to back (block 1 or 2, ``pe_issue.sv`` lines 79 to 81). Position then stays 14, and the block
issues positions 0 (the start), 14, 15, 0, 1 and on to 13, two ops more. Position 14 is a second-step op for element 7b
+ 7 (14 for block 1, and 21, which matches no element register, for block 2). Position 15 wraps to chain 0 and writes
element 7b. Neither carries the finish flag. Element 7b is written again by the block's own position 7, and element 14
belongs to block 2, which only lane 0 can take (``camera_available[1]`` needs block 0 or 1), after this block. The
repeated positions 0 to 13 compute every element of the block again, each second step taking its addend from seven
cycles back, which is the repeated first step. Lane 1 takes only blocks 0 and 1. When lane 0 runs block 1 back to back
it ran block 0 before, so lane 1 has no block of this term, and when lane 0 runs block 2, lane 1 never writes group 2.
The two lanes therefore never write into the same group of ``element_data``. U is unchanged, and lane 0 is held two
cycles longer, which moves the rest of the lane schedule.

The ports show it only as timing. In hand runs of the sign-off run's mutated design, the top's measured cycles per
observation went from 83.57 to 84.50 (``workload``), 91.62 to 92.10 (``repeat_one``) and 81.17 to 82.29
(``repeat_consecutive``), and all 12 bench runs passed on the mutant. The interface manual gives no cycle timing for the
point engine's answers or for the top's throughput. Its only cycle figures are the three stages of ``map_out``, a
request taken within 4 ``ctrl_clk`` cycles, the reset windows, the AXI4-Lite write taken in the cycle after address and
data are valid, and IDLE rising at most 64 ``clk`` cycles after the last write of the last update (Registers), which is
counted from that write and so does not move. The target of one observation per 96 cycles is the plan's (Throughput),
and the top bench checks it, but two cycles of lane 0 for each back-to-back block keep every case below it (92.10 at
most above). This survivor stays open for want of a specified timing.

Top 109
~~~~~~~

``writes_determinant[0]`` is read only by the ``pending`` register of each context (line 92). With the compare stuck at
1 it is also set by lane 0's write-back of the other inverse op that carries the last flag, step 27 (P22, word 11). In
the next cycle the context's word 13 (r) is overwritten with the seed of its own determinant, since the seed source
takes the pending context's word 12. The landmark no longer reads r by then. Steps 18 to 27 read word 13 at their issue,
before step 27's write-back, and the next landmark in the context writes word 13 from its own final determinant before
its step 18, and it starts its inverse only after this one's descriptor is taken. The seed is shared by all contexts, so
a wrong seed could reach another context only if its legitimate ``pending`` fell in the same cycle. That needs two
inverse write-backs in one cycle. ``pe_issue`` places at most one inverse op a cycle (``inverse_on`` is one-hot or zero)
and both lanes have the same eight-stage tag pipe, so it cannot happen. The determinant check in ``pe_inverse`` decodes
its own tags, so a discard for a singular or non-finite determinant is unchanged, and a discarded landmark stops before
step 18.

Not checked
-----------

None of the arguments above was proved by a formal tool, and the sign-off check's own proofs replaced none of these
mutants. The digests and the margins quoted cover only the bench runs named.

Final revision
--------------

The final revision draws from its own sources, so its mutant numbers are not those of the base revision. The runs before
are ``signoff run -j 4 signoff/LEVEL_final.toml --only lock,design,bench,coverage,mutants --out build/final_fn/pe`` (and
``build/final_fn/top``). The runs after are the same command with ``--out build/mutants_final/point_engine_1`` and
``build/mutants_final/bushlark_scu_1``, on the benches and cases described below.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - control, before
     - all, after
     - control, after
     - survivors after
   * - point_engine
     - 28 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20
     - 12, 99
   * - bushlark_scu
     - 27 of 30
     - 16 of 20
     - 28 of 30
     - 16 of 20
     - 6, 9, 91, 98, 100, 109

In both runs of each level the check proved one point-engine mutant (24) and two top mutants equivalent.

Caught in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - case that catches it
   * - point_engine
     - 21
     - ``~vanishing & above_one`` stuck at 0 in ``force_one`` (``pe_weight.sv:329``)
     - the last two landmarks of ``final_special`` (run ``+case=final_special +beat_holds=40 +lmk_stalls=30
       +opr_stalls=30 +seed=6``)
   * - point_engine
     - 90
     - ``position == ROW_START`` inverted in ``rows_waiting`` (``pe_weight.sv:39``)
     - the weighting latency check of the point-engine bench, in every final run (first failing run as above)
   * - bushlark_scu
     - 0
     - address bit 0 of ``count[1]`` inverted in the enable of ``g_cameras[1].g_observation[15]``
       (``pe_landmark.sv:422``)
     - the six landmarks of 16 observations at the end of ``final_errors`` (run ``+test=final_errors``)

Point engine 21. Without the last rule's clamp, c is R(s, rho) whenever s > k2 and R(s, rho) rounds above 1. R(s, rho)
lies below the exact factor except within 6.7e-8 of it (Huber weighting), so this needs s a few ulps above k2. A search
with the reference model over thresholds between 0.5 and 8 and s = k2 + n ulps found R(s, rho) above 1 for n = 1 to 3
only, in 54 of 20,000 thresholds. The two landmarks added to ``final_special`` use two of them, k = 0x3FD9D188 with
r = (k, 0x39FFFFFD) and k = 0x409417CC with r = (k, 0x3AB504F0), each as the first and the third of three
observations. The generator refuses to write the case unless the model still clamps both. On the mutant the answers of
the first added observation are wrong in their low bits (c = 0x3F800001 instead of 1).

Point engine 90. The inverted compare makes the stage wait at its start position, rather than at position 51, until beat
2 is in, and then run the whole template. Its results are unchanged, but every offer moves: by one cycle when beat 2
follows beat 1 directly, and by more when beat 2 is held. The plan gives the offer 67 cycles after beat 1 for an
observation that is not a landmark's first (Weighting stage), and the landmark checks take it in that cycle, so the next
beat 0 is accepted 68 cycles after beat 1 at the earliest. The point-engine bench now records, for each such observation
whose beat 2 came in the cycle after beat 1, the gap from beat 1 to the next beat 0 of the same landmark. In the final
revision it fails a run in which no observation was timed, or in which the shortest gap is not exactly 68 cycles.
Downstream stalls only lengthen a gap, so the check does not depend on the stall settings. On the RTL all 8 final runs
give 68 (8 to 150 observations timed in a run), and the 4 base-revision runs (``signoff run -j 4
signoff/point_engine.toml --only lock,design,bench --out build/mutants_final/point_engine_base_bench``) still pass, since
the check is off there. On mutant 90 the check failed with a shortest gap of 69 cycles.

Top 0. The enable of camera field 15 of context 1 compares ``count[0]`` instead of ``count[1]``, so the field loads
only while context 0's last landmark has exactly 15 observations. A landmark of 16 observations in context 1 then
reports a stale camera for its last observation, and its updates go to the wrong blocks. No top case had such a
landmark. ``final_errors`` now ends with six landmarks that each see all 16 cameras in a random order, enough for every
context to take one after another, followed by a readout. On the mutant the last readout of that run fails, first at
block 2.

Survivors of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - verdict
   * - point_engine
     - 12
     - leaf 31 of the leading-zero count in the weighting stage's ``fp32_fma`` stuck at one zero
       (``fp32_leading_zeros.sv:20``, ``g_level[0].zeros[224]``)
     - no input reaches it
   * - point_engine
     - 99
     - ``store & (open_context == 0)`` inverted in the enable of ``g_cameras[0].g_observation[14]``
       (``pe_landmark.sv:422``)
     - no output changes under any input that the interface manual allows
   * - bushlark_scu
     - 6, 9, 91, 98, 100, 109
     - the changes of the base revision's top survivors of the same numbers
     - as for the base revision (below)

Point engine 12. In the mutated design the leaf reads bit 10 of the stage-4 magnitude register of the stage's FMA, and
the count then differs from the original only when bit 10 is the leading one of the 75-bit magnitude. The product's top
lies at bit 47 or 48 of that window, so this needs a cancellation of 37 or 38 bits. Of the stage's operations only e =
fma(-t, hq, 1/4) subtracts terms of similar size. The squares and sums of squares add non-negative terms, t, y, k2 and
the rows have +0 as the addend, and the last FMA of R adds y e to y with \|e\| below 1e-2, the seed's error, unless an
operand is infinite or NaN, where the special-value flags replace the result. In e, t hq is close to 1/4 only for t
close to 1/h. For each of the 256 seeds (b, m) a script (not kept) took the values of t within four ulps of 1/h that
some x of that seed gives as fma(x, h, +0), and computed the exact \|1/4 - t hq\| in the FMA's window. The leading one
was at bit 17 or above in all 2,151 pairs of seed and t (bits 17 to 27). \|e\| grows as t moves away from 1/h, and a
change of x's exponent by 4 scales t, h and hq by powers of two without moving the bit, so no x reaches bit 10. The
script's bit position agreed with a bit-level model of the FMA's first three stages for 20,000 random x. Zero and
subnormal x give t = +0, so e is 1/4 exactly, and infinite or NaN x or k2 give an infinite or NaN t, whose flags
replace the result. The argument rests on the reference model's ``fma`` being bit-exact to the RTL, which the benches
check only on the values they apply.

Point engine 99. This is the change of the base revision's point-engine survivor 98, and its argument holds for the
final RTL. ``assembled_camera`` is still loaded only with beat 0 (``pe_input.sv`` line 76), and no beat is accepted
from beat 2 until the observation is taken. The weighting stage only lengthens the time between beat 0 of observation
14 and its store, so ``assembled_camera`` in the cycle before the store is still the camera of observation 14.

Top 6, 9, 91, 98, 100 and 109. The final revision changes only ``pe_input.sv``, ``point_engine.sv`` (the stage's offer
in place of ``assembled``), the new ``pe_weight.sv`` and ``pe_weight_seed.sv``, and the residual and threshold paths of
``obs_input.sv`` and ``control_regs.sv`` under ``HUBER_ENABLE``. None of the modules that the arguments follow
(``pe_answer``, ``pe_camera``, ``pe_context``, ``pe_inverse``, ``pe_issue``, ``pe_product``, ``tile_sequencer`` and
``readout``) changed, and ``status_idle`` is still the AND that the argument for 6 reads. The weighting only spaces the
observations further apart. The argument for 98 needs observation loads at least 48 cycles apart, and the stage offers
one at most every 69 cycles. The argument for 9 needs a request to come later than two cycles after a reset, which the
stage delays further. The cycle figures quoted for 100 come from base-revision runs. In the final revision the mutant
survived every one of the 12 top runs, which include the bench's check of the plan's rate, and its cycles per
observation were not measured.

The digest cross-check of the base section was not repeated for the final revision, and no argument of this section was
proved by a formal tool.

ECO 1
-----

ECO 1's top draws from its patched sources (``signoff run signoff/bushlark_scu_eco1.toml --only
lock,design,bench,coverage,mutants``): 28 of 30 mutants caught over all modules and 16 of 20 in control logic, 93.3% and
80%, with 2 more replaced as proved equivalent. The survivors are 6, 9, 91, 98, 100 and 109, the final top's, at the same
lines of the same modules, and the arguments above hold for them: the patch changes only ``control_regs.sv``,
``obs_input.sv``, ``bushlark_scu.sv`` (two nets) and the revision package, which none of the arguments follow.

The draw put no mutant on the new logic. Nine faults were therefore planted by hand in a scratch copy of the patched RTL,
after the bench runs had been written, and each was run against the finished bench. All nine were caught. F7 survived
every run until the write held valid through a control reset was added, and it is caught by that case alone.

Every sign-off run of ECO 1 now plants the nine faults itself. The ``[[fault]]`` table of
``signoff/bushlark_scu_eco1.toml`` lists them, and the build of each runs ``make eco-sources`` and then applies its
patch from ``eco/faults/`` to the patched copy in ``build/eco1/src/rtl``. The faults check runs the bench on that copy
and counts the fault as caught when a bench run that passes without it fails. The hand-planted copies had not been kept,
so the patches were written again from the descriptions above. F5 and F9 now fail more runs than by hand, and F9 makes a
read of either counter clear it.

.. list-table::
   :header-rows: 1

   * - fault
     - name in the table
     - runs that fail by hand
     - runs that fail in the faults check
   * - F1: the increment wins over the clear of OBS_COUNT
     - ``eco1_obs_count_increment_wins``
     - ``eco1_registers`` (reads at W+2), and ``eco1_control_reset`` or ``eco1_core_reset``
     - ``eco1_registers``, ``eco1_control_reset``
   * - F2: the increment wins over the clear of FRAME_ERRORS
     - ``eco1_frame_errors_increment_wins``
     - the same
     - ``eco1_registers``, ``eco1_core_reset``
   * - F3: byte enables ignored
     - ``eco1_byte_enables_ignored``
     - ``eco1_registers``
     - ``eco1_registers``
   * - F4: either address clears both counters
     - ``eco1_either_address_clears_both``
     - ``eco1_registers``, ``eco1_errors``, ``eco1_control_reset``
     - ``eco1_registers``, ``eco1_errors``, ``eco1_control_reset``
   * - F5: a load at W+1 only
     - ``eco1_load_first_edge_only``
     - ``eco1_registers``, ``eco1_control_reset``
     - ``eco1_registers``, ``eco1_control_reset``, ``eco1_core_reset``
   * - F6: the loads one edge late (W+2 and W+3)
     - ``eco1_loads_one_edge_late``
     - four runs
     - ``eco1_registers``, ``eco1_errors``, ``eco1_control_reset``, ``eco1_core_reset``
   * - F7: the clear registers without their control reset
     - ``eco1_clear_registers_without_reset``
     - ``eco1_control_reset``
     - ``eco1_control_reset``
   * - F8: a saturated FRAME_ERRORS not cleared
     - ``eco1_saturated_frame_errors_kept``
     - ``eco1_errors``
     - ``eco1_errors``
   * - F9: a read that clears
     - ``eco1_read_clears``
     - four runs
     - six runs: ``eco1_registers``, ``eco1_errors``, ``eco1_requests``, ``eco1_control_reset``, ``eco1_core_reset``,
       ``eco1_cold``

The faults check alone was run on the configuration with the table, with OUT a scratch folder::

   signoff run signoff/bushlark_scu_eco1.toml --only faults -j 4 --out OUT

   PASS  faults       9 of 9 items passed, 342 s
   SIGNOFF PARTIAL bushlark_scu-eco1 (not signed off): 1 passed; not run: lock, design, bench, ...

The run without a fault, which the check makes in a copy of its own, passed all 12 bench runs. The check notes that its
copies of the project lack the built files of over 1 MB, which the bench does not read. The run took about six minutes
at four cores.

The check was seen to fail once. A copy of the configuration (TRIAL) listed ``eco1_read_clears`` and a fault whose patch
changes only a comment in ``control_regs.sv``. Run with ``signoff run TRIAL --only faults -j 4 --out OUT``, it gave::

   FAIL  faults       1 of 2 items passed, 136 s
           fail eco1_comment_only: no item of bench went from pass to fail; see OUT/faults/eco1_comment_only
   SIGNOFF FAIL bushlark_scu-eco1 (not signed off): 0 passed; failed: faults; not run: lock, design, bench, ...

The trial's fault is not in the committed configuration. The faults reach only the counter clears. REVISION reading 2
has no fault of its own, and ``eco1_registers`` checks it against the reference model.

1.0 GHz grade
-------------

The grade's RTL is the tile's, the final point engine's and ECO 1's top, and its sign-off runs in the release run of
commit e1cc785 drew the same mutants at the same lines as the released levels' runs of that release run, with the same
verdicts: tile 96.7% (controls 100%), point engine 96.7% (95%), top 93.3% (80%). The survivors are those argued above for
the base tile, the final point engine and ECO 1's top. The comparison was made on the mutant tables
(``build/signoff/LEVEL_1ghz/mutants/mutants.csv`` against ``scatter_tile-base``, ``point_engine-final`` and
``bushlark_scu-eco1``), by number, verdict and source line.

ECO 2
-----

ECO 2's RTL is ECO 1's with the saturating counter and REVISION 3. Its function checks
(``signoff run signoff/bushlark_scu_eco2.toml --only lock,design,bench,coverage,mutants`` on the RTL and bench of commit d27d848, unchanged since) drew no mutant
in the new logic: every mutant of ``obs_input`` lies in the framing (lines 59 and 114), and the survivors are top 6, 9,
91, 98, 100 and 109, argued above for ECO 1's top. The figures were 93.3% (28 of 30, two proved equivalent) and 80%
(16 of 20), lines 100% and branches 99.59%. The saturated branch of the counter is not reachable by any bench run, so
ECO 2's sign-off plants five faults in the new logic instead (``[[fault]]`` in ``signoff/bushlark_scu_eco2.toml``,
patches in ``eco/faults/``):

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - ``eco2_stops_one_below``: the flag is set at 0xFFFFFFFE
     - ``make eco2-formal`` (``event_increments``)
   * - ``eco2_wraps``: no flag, the counter wraps to 0
     - ``make eco2-formal`` (``event_at_maximum_holds``)
   * - ``eco2_detect_bit_missing``: the detect leaves out bit 17
     - ``make eco2-formal`` (``event_increments``, stuck at 0xFFFDFFFF)
   * - ``eco2_clear_ignored_at_max``: at the maximum a clear does not load 0
     - ``make eco2-formal`` (``clear_loads_zero``)
   * - ``eco2_revision_still_2``
     - the bench (registers and cold runs read REVISION)

The bench wrapper at the maximum (``make eco2-saturation``) fails on each of the five as well. The proof does not cover
REVISION, and the bench alone cannot tell the counter of ECO 2 from ECO 1's below the maximum.

Low-power revision
------------------

The low-power revision's RTL changes the FMA lanes' clocking, so its sign-off runs draw other mutants than the grade's
(``build/signoff/LEVEL_lp/mutants/mutants.csv`` of the runs in ``runs/lp.rst``): tile 96.7% (controls 100%), point engine
96.7% (95%), top 90.0% (80%). The survivors at the tile (2, ``tile_sequencer.sv:94``) and the point engine (12,
``fp32_leading_zeros.sv:20`` in the weighting FMA, and 99, ``pe_landmark.sv:422``) are those argued above, as are the
top's 6, 9, 91, 98, 100 and 109. The top's survivor 14 is new: ``b_q[22:0] != 23'd0`` inverted in the NaN detect of
``fp32_fma`` (line 39), which swaps an infinite and a NaN multiplier. The top's workload carries no infinite or NaN
operand, so no top bench run reaches it; the point engine's bench has special operands in its ``final_special`` case,
but whether that case catches this mutant was not run. The survivor is listed, not argued.

Three operand entries and the tile credits
------------------------------------------

The tile of three operand entries and the top's credits (commit ac03a2e) change the draws of the tile and the top. The
release run of 7c8d670 (``build/signoff/LEVEL-base/mutants/mutants.csv``) gave the base tile 96.7% (29 of 30, controls
20 of 20) and the base top 90.0% (27 of 30, controls 17 of 20). The tile's two survivors of a run at 0c27827 in the new
ring logic, 25 (``after_full`` of entry 1 stuck at 0) and 95 (``write_full`` reading the wrong entry), change only when
an entry is taken or freed; the credit bench (``tests/tile/tile_credit_tb.sv``, above) catches both, and the tile's only
survivor is again ``command_busy`` stuck at 0 (now 12), argued above.

The top's survivors are 6, 9, 95 (``product_element`` stuck at 1 in the enable of ``g_product[5]``, as 98 above), 97
(``camera_start[0]`` inverted, as 100 above), 107 (``writes_determinant``, as 109 above) and a new one, 5:
``item_landmark[3]`` of tile 0's issue pointer stuck at 0 (``issue_pointer.sv:192``). It corrupts the wrap bit of the
landmark that the pointer holds or has requested, so the pointer can read as past the oldest landmark while it still
waits for one of that landmark's items, and the landmark's slots can be released early. Twelve repeated sets on which
tile 0 has the most work (432 cycles a landmark against at most 216 on another tile, 40 landmarks each in the base bench)
passed on the mutated RTL with the same figures as the unmutated one, so no early release reached a slot that a later
observation had taken. The survivor is listed, not argued, and no case that catches it was found.
