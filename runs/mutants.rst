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
