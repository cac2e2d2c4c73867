Bushlark-SCU interface
======================

This manual gives what is seen at the ports and registers of Bushlark-SCU and of its two hardened partitions, fully enough to
build a testbench from. Arithmetic, operation order and the floorplan are in the Bushlark-SCU plan. Every figure below is
exact unless it is marked as a bound.

Conventions
-----------

Every data word is an IEEE 754 binary32 value (FP32). A vector of words is packed little end first, so word ``i`` of a bus
lies in bits ``32*i+31 : 32*i``. Every valid/ready interface transfers a beat in each cycle in which both are high at the
rising edge of its clock. Once valid is high it stays high, with its data unchanged, until the beat is taken. Ready may
depend on valid. Bits marked reserved are written as zero and ignored when read. Bits that a register's row does not
name read as 0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 900 MHz; the scan clock in shift mode
   * - ``ctrl_clk``
     - 1
     - in
     -
     - control clock, ``clk`` divided by two outside the block, rising edges aligned with those of ``clk``
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``ctrl_rst_n``
     - 1
     - in
     - async
     - control reset, active low
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in every scan mode; 0 in functional operation
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - shift enable of every chain and test enable of every clock gate
   * - ``scan_in``
     - 24
     - in
     - ``clk``
     - chain inputs: bits 3:0 top, 7:4 point engine, 11:8 tile 0, 15:12 tile 1, 19:16 tile 2, 23:20 tile 3
   * - ``scan_out``
     - 24
     - out
     - ``clk``
     - chain outputs, numbered as ``scan_in``
   * - ``obs_valid``, ``obs_ready``
     - 1, 1
     - in, out
     - ``clk``
     - observation handshake
   * - ``obs_data``
     - 256
     - in
     - ``clk``
     - observation beat
   * - ``readout_valid``, ``readout_ready``
     - 1, 1
     - out, in
     - ``clk``
     - readout handshake
   * - ``readout_data``
     - 192
     - out
     - ``clk``
     - one block row of S
   * - ``readout_last``
     - 1
     - out
     - ``clk``
     - high on the 816th and final beat of a readout
   * - ``map_in``
     - 288
     - in
     - ``clk``
     - map-update bus of the tracking block, south edge
   * - ``map_out``
     - 288
     - out
     - ``clk``
     - ``map_in`` delayed by exactly three ``clk`` cycles, north edge
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     -
     -
     - ``ctrl_clk``
     - AXI4-Lite slave, listed below

.. list-table:: AXI4-Lite ports
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - 1, 1, 12
     - in, out, in
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - 1, 1, 2
     - out, in, out
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - 1, 1, 12
     - in, out, in
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - 1, 1, 32, 2
     - out, in, out, out

The protection signals of AXI4-Lite are not used and have no ports. Every response is OKAY (``2'b00``).

Observation beats
-----------------

An observation is three beats on ``obs_data``. Word 7 of every beat is its control word.

.. list-table:: Beat contents
   :header-rows: 1

   * - beat
     - words 5:0
     - word 6
     - word 7
   * - 0
     - A row 0, columns 0 to 5
     - residual 0
     - control
   * - 1
     - A row 1, columns 0 to 5
     - residual 1
     - control
   * - 2
     - B row 0 columns 0 to 2 in words 2:0, B row 1 columns 0 to 2 in words 5:3
     - reserved
     - control

.. list-table:: Control word (bits 255:224 of each beat)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``beat``
     - position of the beat in its observation: 0, 1 or 2
   * - 2
     - ``first``
     - the observation is the first of its landmark
   * - 3
     - ``last``
     - the observation is the last of its landmark
   * - 7:4
     - reserved
     -
   * - 15:8
     - ``camera``
     - camera index of the observation; 0 to 15 lie in the window
   * - 31:16
     - reserved
     -

The fields ``first``, ``last`` and ``camera`` are read from beat 0; in beats 1 and 2 only ``beat`` is read. A landmark is
the observations from one with ``first`` set up to the next with ``last`` set. An observation can have both flags set.

The residuals in word 6 of beats 0 and 1 are used only by the final revision's Huber weighting. The base revision
ignores them.

Framing. The block keeps the position of the next expected beat. A beat whose ``beat`` field differs from it is accepted and
dropped, the observation it belonged to is dropped, and FRAME_ERRORS counts one. The block then drops every beat until it
accepts a beat 0 with ``first`` set. A landmark with an accepted observation stays open through this, and the next first
observation closes it as truncated, so a clear or readout requested meanwhile waits for that observation and for the end of
its landmark. The same search for a first beat follows every core reset, so a source that was not reset may continue its
transfer: the rest of its landmark is dropped (without a count) and framing is regained at the next landmark. An
observation whose beat 0 has ``first`` clear outside a landmark is dropped without a count. The block keeps the beat
position through such an observation, so a misaligned beat in it counts in FRAME_ERRORS. A beat 0 with ``first`` set while
a landmark is open closes that landmark as truncated once the new observation has been accepted whole, and the new landmark
starts. A truncated landmark is discarded and counted in ERRORS bits 7:0.

Landmark checks. A landmark is discarded whole, and S is left unchanged by it, when it has more than 16 observations, when two
of its observations have the same camera index, when a camera index is 16 or more, when its landmark is truncated, or when the
determinant of its damped point block is zero, not finite, or of magnitude 2^126 or more. Each discarded landmark adds one to
exactly one field of ERRORS, chosen by the priority given below the register table.
In the final revision a NaN threshold, or a NaN residual word under a finite threshold, makes every row of the
observation NaN, so its landmark is discarded under the last of these checks.

Readout beats
-------------

A readout sends the 136 blocks S(i, j), i <= j, in packed order (p = 0 for S(0,0), then S(0,1) to S(0,15), S(1,1) and so
on to p = 135 for S(15,15)). Each block is six beats, rows 0 to 5, and word j of a beat is element (row, j) of the block.
``readout_last`` is high on the final beat only. Each row is set to +0 once it has been sent, so S is zero after a complete
readout.

Map-update pass-through
-----------------------

``map_out`` equals ``map_in`` as sampled three rising edges of ``clk`` earlier. The stages have no reset and no enable, and
no reset or mode other than scan shift affects them.

Registers
---------

The registers are in the ``ctrl_clk`` domain and are reset by ``ctrl_rst_n`` unless the table says otherwise. Addresses are
byte addresses, word aligned; bits 1:0 of an address are ignored. A read of an address not listed returns zero, and a write
to one is ignored. ``axi_wstrb`` selects the bytes that a write changes in a read-write register. In CTRL a write acts on
bits 0 and 1 only if byte 0 is enabled.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x42534355
     - constant
   * - 0x004
     - CTRL
     - RW1S
     - 0
     - bit 0 CLEAR and bit 1 READOUT: writing 1 requests the operation; a bit reads 1 while its request is pending
       and falls within 11 ``clk`` cycles after the operation ends (a clear's last write, a readout's last beat)
   * - 0x008
     - STATUS
     - RO
     -
     - bit 0 S_VALID, bit 1 IDLE, bit 2 CORE_RESET, bit 3 INPUT_CLOSED
   * - 0x00C
     - DAMPING
     - RW
     - 0
     - FP32 damping value lambda
   * - 0x010
     - HUBER_THRESHOLD
     - RW
     - 0x7F800000
     - FP32 threshold k of the Huber weight in the final revision; the reset value, +infinity, turns the weighting off.
       The base revision stores it and does not use it
   * - 0x014
     - OBS_COUNT
     - RO; WC in ECO 1
     - core reset: 0
     - core domain. Observations accepted (all three beats taken, not dropped by framing), modulo 2^32; in ECO 2
       it stops at 0xFFFFFFFF
   * - 0x018
     - LMK_COUNT
     - RO
     - core reset: 0
     - landmarks accepted by the landmark checks, modulo 2^32
   * - 0x01C
     - ERRORS
     - RO
     - core reset: 0
     - discarded landmarks, four counters that stop at 255: bits 7:0 too many observations or truncated, 15:8 repeated
       camera, 23:16 camera outside the window, 31:24 singular or non-finite point block
   * - 0x020
     - FRAME_ERRORS
     - RO; WC in ECO 1
     - core reset: 0
     - core domain. Bits 15:0: misaligned beats, stopping at 65535
   * - 0x024
     - REVISION
     - RO
     - 0 base, 1 final, 2 ECO 1 and the 1.0 GHz grade, 3 ECO 2
     - constant

STATUS bits are sampled from the core domain, and each shows the core's state of at most 1 ``clk`` cycle before the read
is accepted. S_VALID is 0 after a core reset, is set when a clear ends and stays set until the next core reset; a complete
readout keeps it. IDLE is 1 when every accepted observation has been applied to S or discarded and no clear or readout is
running; it rises at most 64 ``clk`` cycles after the last write of the last update to the tile SRAMs, which precedes the
first beat of any readout requested after that update. CORE_RESET is 1 while the core domain is in reset. INPUT_CLOSED is 1
while ``obs_ready`` is held low for a pending or running clear or readout.

OBS_COUNT and FRAME_ERRORS are core-domain registers. Each counts an event at the rising edge of ``clk`` at which the
event's beat is accepted, so the counter holds it from that edge on. An event is an observation that OBS_COUNT counts, at
the edge where its beat 2 is accepted, or a misaligned beat (FRAME_ERRORS), at the edge where it is accepted. A read
accepted at a rising edge of ``ctrl_clk`` returns the counter as it stands after the rising edge of ``clk`` before it.

The priority of the landmark checks, highest first: more than 16 observations or truncated, camera outside the window,
repeated camera, singular or non-finite point block. A landmark whose 17th observation arrives is discarded when its last
observation (or a truncating first beat) arrives, and all its observations are still accepted.

Counter clears (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~

ECO 1 is a change of the final revision. Every register, port, pin and behaviour is that
of the final revision except the following, which the base and final revisions do not have:

* A write to OBS_COUNT (0x014) clears OBS_COUNT, and a write to FRAME_ERRORS (0x020) clears FRAME_ERRORS. This counter
  clear sets every bit of the counter to 0 whatever the data, if any bit of ``axi_wstrb`` is 1. A write with
  ``axi_wstrb`` at 0 is answered OKAY and changes nothing. A read never clears a counter.
* REVISION reads 2.

A counter clear has nothing to do with CTRL.CLEAR: it is never held pending, does not close the input or lower
``obs_ready``, and CTRL.CLEAR changes neither counter. A write to one counter leaves the other counting.

Let W be the rising edge of ``ctrl_clk`` at which the clearing write is accepted (``axi_awvalid``, ``axi_awready``,
``axi_wvalid`` and ``axi_wready`` all high). Since the rising edges of the two clocks are aligned, W is also a rising edge
of ``clk``, and the next ones are W+1, W+2 and so on (W+2 is the next rising edge of ``ctrl_clk``). The counter is loaded
with 0 at W+1 and at W+2, and counts again from W+3.

.. list-table:: Events against a counter clear accepted at W
   :header-rows: 1

   * - event at edge
     - counter after W+2
     - note
   * - W or earlier
     - 0
     - counted at its edge, then cleared at W+1
   * - W+1 or W+2
     - 0
     - not counted: the clear takes precedence over the increment
   * - W+3
     - 1 after W+3
     - counted from 0
   * - none, FRAME_ERRORS at 65535 before W
     - 0
     - a misaligned beat at W+3 makes it 1

.. list-table:: Other requests that meet a counter clear
   :header-rows: 1

   * - case
     - outcome
   * - read of the counter accepted at W
     - returns the counter after W-1, the value before the clear
   * - read accepted at W+2 or later
     - returns the events from W+3 up to the edge before the read; a read accepted at W+2 returns 0. Every read accepted
       after the write's response is such a read
   * - read at R, then a clearing write at W
     - events at the edges from R through W+2 are in neither read
   * - core reset (``rst_n``) low at W, or asserted between W and W+2, alone or together with the control reset
     - the core reset holds the counter at 0 and the counter clear acts as it would otherwise. After the reset the
       counter is 0, and the first event counts 1
   * - counter clear accepted soon after a core reset, with P the first rising edge of ``clk`` at which ``rst_n`` is
       high
     - ``obs_ready`` is low at the edges P to P+3 (Resets), and the first beat that the input takes after a reset is
       never an event, so no event can fall before P+5. A counter clear accepted at or before P+2, which includes every
       one accepted while ``rst_n`` is low and the one at the first rising edge of ``ctrl_clk`` after its release, loses
       no event
   * - control reset (``ctrl_rst_n``) asserted after W
     - the counter clear takes effect in full at W+1 and W+2, and the write's response is not given (a control reset
       loses the transfer in progress)
   * - control reset asserted before W
     - ``axi_awready`` and ``axi_wready`` are low, the write is not accepted and nothing is cleared
   * - two clearing writes
     - a write is taken only when no response is waiting, so two clears are at least two ``ctrl_clk`` cycles apart
       and their loads never overlap

With ``test_mode`` high the control domain runs on ``clk``, and the counter clears are not specified.

Saturating OBS_COUNT (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 is a change of the 1.0 GHz grade. Its behaviour is that of ECO 1 except
the following:

* OBS_COUNT stops at 0xFFFFFFFF, as FRAME_ERRORS stops at 65535 and each ERRORS field at 255. An event at an edge where
  OBS_COUNT is 0xFFFFFFFF leaves it at 0xFFFFFFFF.
* REVISION reads 3.

At the sustained rate of the Throughput section, 86.4 cycles of 1.000 ns an observation, OBS_COUNT reaches 0xFFFFFFFF about
six minutes after a clear. The counter clear of ECO 1 is unchanged: a clearing write accepted at W loads 0 at W+1 and W+2
whatever the counter holds, and events count again from W+3, up to the maximum as from any other value. Events are at least
three edges of ``clk`` apart, since an observation takes three beats and the input takes at most one beat an edge.

.. list-table:: OBS_COUNT at its maximum (ECO 2)
   :header-rows: 1

   * - case
     - outcome
   * - event at edge E, counter 0xFFFFFFFE after E-1
     - 0xFFFFFFFF after E
   * - event at edge E, counter 0xFFFFFFFF after E-1
     - 0xFFFFFFFF after E, and after every later event until a clear or a core reset
   * - read accepted while the counter is 0xFFFFFFFF
     - returns 0xFFFFFFFF and changes nothing
   * - clearing write accepted at W, counter 0xFFFFFFFF after W-1
     - 0 after W+1 and W+2; events at W+1 and W+2 are not counted, and an event at W+3 makes it 1
   * - event at W, with the counter 0xFFFFFFFF after W-1 (or 0xFFFFFFFE, so that it reaches the maximum at W)
     - 0xFFFFFFFF after W, then 0 after W+1 and W+2
   * - read accepted at W, counter 0xFFFFFFFF after W-1
     - returns 0xFFFFFFFF; a read accepted at W+2 returns 0
   * - core reset (``rst_n``) asserted while the counter is 0xFFFFFFFF, alone or with a clear
     - the core reset holds the counter at 0 (Resets); after the reset the first event counts 1
   * - counter cleared, then 2^32 - 1 events
     - 0xFFFFFFFF after the last of them; the next event leaves it there

Operation
---------

Normal sequence. Software writes CTRL.CLEAR and waits for it to read 0, writes DAMPING (and, in the final revision,
HUBER_THRESHOLD), streams landmarks on ``obs_data``, and then writes CTRL.READOUT and takes 816 beats from the readout port.

Clear and readout. A request written to CTRL is held until the input is at a landmark boundary. If a landmark is open,
the input does not close until the beats of its last observation have been accepted, and closes after them. The input
closes only between observations. Meanwhile ``obs_ready`` can still fall for flow control, as at any time. In the final
revision it is also low while the top's input registers hold an observation that the weighting stage cannot yet take, and
INPUT_CLOSED stays 0 through these cycles. With the input closed, the operation waits until every accepted observation
has been applied to S or discarded, runs, and then releases the input. ``obs_ready`` is low from the close of the input
until the operation ends. A clear writes +0 to every element of S. A readout sends the blocks as above. The core takes a
request within 4 ``ctrl_clk`` cycles of its write, even while it waits for a landmark boundary, unless the core is in
reset. A request written while the core is in reset is held and is taken when the core reset ends. If the core has taken
both CLEAR and READOUT when the input closes, the clear runs first and the readout follows it, so the readout sends zeros;
a request written in the 4 ``ctrl_clk`` cycles before the close may run after the other. A request is merged when the core
takes it while the same operation is pending or running; one written in the last 4 ``ctrl_clk`` cycles of a readout may
start another.

Configuration. DAMPING and HUBER_THRESHOLD are sampled when beat 0 of the first observation of a landmark is accepted and
hold for that landmark. A write takes effect for a landmark whose beat 0 is accepted at a later rising edge of ``clk``
than the write's; a write taken at the same rising edge as beat 0 is taken by the next landmark. Software that needs a
known value writes it while the input is closed or idle.

Huber weighting. In the final revision each observation's two Jacobian rows are scaled by c = sqrt(\|k\| / \|r\|) before
any other step when its residual norm \|r\| = sqrt(r0^2 + r1^2) is above \|k\|, and are left as they are otherwise. V,
W, U and Y, and so S and the operand answers, then carry the Huber weight c^2 = \|k\| / \|r\|. The sign of k is ignored.
c is formed from FP32 FMAs as the plan's Arithmetic section gives, and lies within 3.31e-5 below and 5e-7 above the
exact factor when \|k\| and the nonzero residual words lie between 2^-63 and 2^62. c is monotone in \|r\| and \|k\|
only to within 1.2e-5, relative. At the edges of the seed table's intervals a larger residual can get a larger c, or a
larger threshold a smaller one, by up to that much. With HUBER_THRESHOLD at its reset value the final revision gives the
base revision's results bit for bit.

.. list-table:: Outcome of the weighting, final revision
   :header-rows: 1

   * - threshold k
     - residual
     - outcome
   * - +infinity (reset value), -infinity, or \|k\| from about 2^64
     - any, NaN included
     - no weighting; the same results as the base revision
   * - NaN
     - any
     - the landmark is discarded (ERRORS bits 31:24)
   * - finite
     - a NaN word
     - the landmark is discarded (ERRORS bits 31:24)
   * - finite
     - \|r\| <= \|k\| as the rounded squares compare, or \|r\| below about 2^-63, zero and subnormal words
       (taken as zero) included
     - no weighting of the observation
   * - zero, subnormal, or \|k\| below 2^-63
     - \|r\| from about 2^-63
     - the observation adds nothing to S, and a landmark of such observations has the damping alone as its point block.
       An infinite or NaN Jacobian word acts as in the next row
   * - finite
     - an infinite word, or \|r\| from about 2^64
     - the observation adds nothing to S. An infinite or NaN word in B discards the landmark (ERRORS bits 31:24). One in
       A lets the landmark pass (LMK_COUNT counts it) and puts NaN into the diagonal block of the observation's camera
       and into every block that pairs it with the landmark's other observations, as such a word does in the base
       revision
   * - other finite values
     - \|r\| > \|k\|
     - the rows are scaled by c

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - clear or readout written while a landmark is open
     - the landmark's remaining beats are accepted, then the input closes; the landmark is applied before the operation
   * - clear written while accepted observations are still being reduced
     - the clear waits until all of them have been applied, so S is zero afterwards
   * - update to a block row still in flight in a tile (in its lane's pipeline or write-back)
     - the later update uses the in-flight value; S equals the result of applying every update in issue order
   * - two updates of one landmark to one block (camera term and pair on a diagonal block)
     - the camera term is applied first
   * - DAMPING or HUBER_THRESHOLD written during a landmark
     - the landmark keeps the value sampled at its first beat
   * - AXI4-Lite read and write in the same cycle
     - both are served; the read returns the value before the write
   * - AXI4-Lite write address and write data
     - taken together, in the cycle after the first cycle in which both are valid and no write response is waiting (a
       response taken in that cycle still counts as waiting)
   * - core reset during an observation transfer
     - the transfer is dropped; the input searches for a first beat (Framing)
   * - core reset during a readout
     - the readout stops and ``readout_valid`` falls; the request stays pending in CTRL and the readout starts again from
       its first beat after the core reset (S_VALID is 0, so the data are undefined). A readout has ended once its last
       beat is taken; a core reset after that starts no other.
   * - core reset during a clear, or with a request pending
     - the operation stops; the request stays pending and runs from its start after the core reset
   * - control reset during a landmark
     - DAMPING and HUBER_THRESHOLD take their reset values at the first rising edge of ``ctrl_clk`` after ``ctrl_rst_n``
       falls; a landmark whose beat 0 is accepted at or before that edge keeps the earlier values
   * - control reset with a request pending
     - a request that the core has taken completes, and CTRL reads 0 from the end of the control reset on; one written
       in the last 4 ``ctrl_clk`` cycles before the reset may be lost
   * - control reset, then core reset, before a taken request has run
     - the request is lost; CTRL and S_VALID read 0
   * - control reset during an AXI4-Lite transfer
     - the transfer is lost; no response is given for it

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 cycles of ``clk``
     - every register of the core domain, the tiles and the point engine
     - S and the operand store (their contents become undefined for software: S_VALID falls), every register of the control
       domain
   * - ``ctrl_rst_n``
     - 4 cycles of ``ctrl_clk``
     - every register of the control domain
     - the core domain, which runs on with the values it has sampled

Both resets are asserted asynchronously and released synchronously. During a core reset, and for 4 ``clk`` cycles after its
release at the port, ``obs_ready`` and ``readout_valid`` are low: with P the first rising edge of ``clk`` at which
``rst_n`` is high, they are low at P to P+3, and a beat can first be taken at P+4. During a control reset, and for 2 ``ctrl_clk`` cycles after
its release, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low and no response is sent. An access in the first
cycle after those windows is served normally.

Partition ports
---------------

Both partitions take ``clk``, a reset ``rst_n`` that is already synchronized (active low, sampled on ``clk``), ``scan_en``,
``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``. Each registers its reset once before use, so its ports follow
``rst_n`` one cycle late: a transfer in the cycle in which ``rst_n`` falls may be lost, and none is accepted from the next
cycle until the first cycle after the registered release.

.. list-table:: Point engine ``point_engine``
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``obs_valid``, ``obs_ready``, ``obs_data``
     - 1, 1, 256
     - in, out, in
     - observation beats, already framed: the top passes only whole observations of a landmark that began with a first
       beat
   * - ``cfg_damping``, ``cfg_huber_threshold``
     - 32, 32
     - in
     - the register values sampled when the top accepted beat 0 of the landmark's first observation; they change only
       when the next such beat is accepted, after the point engine has taken this one, and the point engine samples them
       when it takes that beat
   * - ``lmk_valid``, ``lmk_ready``
     - 1, 1
     - out, in
     - descriptor of a landmark that passed its checks and whose Y are all stored; at most eight landmarks are taken and
       not released, and ``lmk_valid`` stays low while eight are
   * - ``lmk_count``
     - 5
     - out
     - observations n, 1 to 16
   * - ``lmk_slot``
     - 5
     - out
     - ring slot of the first observation, chosen by the point engine; observation k is in slot (lmk_slot + k) mod 32.
       Slots are taken in arrival order, so a landmark discarded at its determinant check may leave a gap; a testbench
       takes the slot from the descriptor and does not predict it
   * - ``lmk_cameras``
     - 64
     - out
     - camera index of observation k in bits 4k+3 : 4k, for k < n; bits for k >= n are zero
   * - ``opr_req_valid``, ``opr_req_ready``
     - 1, 1
     - in, out
     - operand request
   * - ``opr_req_kind``
     - 1
     - in
     - 0: pair (a, b); 1: camera term of observation a
   * - ``opr_req_slot_a``, ``opr_req_slot_b``
     - 5, 5
     - in
     - ring slots of observations a and b (b unused for a camera term)
   * - ``opr_req_tag``
     - 2
     - in
     - returned with the answer (the tile number)
   * - ``opr_valid``, ``opr_ready``
     - 1, 1
     - out, in
     - answer beats
   * - ``opr_data``, ``opr_tag``, ``opr_last``
     - 192, 2, 1
     - out
     - six beats for each request, in order, not interleaved with another request's; ``opr_last`` on the sixth
   * - ``opr_release``
     - 1
     - in
     - one-cycle pulse: the slots of the oldest landmark whose descriptor was taken are free
   * - ``status_idle``
     - 1
     - out
     - no observation, landmark, request or answer held or in progress; low from the cycle after a beat is accepted until
       its work has ended
   * - ``status_landmarks``
     - 32
     - out
     - LMK_COUNT
   * - ``status_errors``
     - 32
     - out
     - ERRORS, as in the register

Answers to a pair request are y0 (column 0 of Y_a), w0 (column 0 of W_b), y1, w1, y2, w2; answers to a camera-term request are
rows 0 to 5 of U_a. Word i of a column beat is row i of the column; word j of a row beat is element (row, j). Answers to
different requests may be returned in any order. A request names only slots of landmarks whose descriptors have been taken
and not released.

.. list-table:: Scatter tile ``scatter_tile``
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``link_valid``, ``link_ready``
     - 1, 1
     - in, out
     - link handshake
   * - ``link_op``
     - 2
     - in
     - 0 camera-term beat, 1 pair beat, 2 clear, 3 read
   * - ``link_slot``
     - 6
     - in
     - block slot in the tile, 0 to 33
   * - ``link_data``
     - 192
     - in
     - operand beat
   * - ``link_release``
     - 1
     - out
     - high for one cycle when the tile frees the entry of an update (camera term or pair)
   * - ``rdo_valid``, ``rdo_ready``, ``rdo_data``
     - 1, 1, 192
     - out, in, out
     - block rows of a read
   * - ``status_idle``
     - 1
     - out
     - no beat, update, clear or read held or in progress

A camera term is six consecutive beats (op 0) with one slot, rows 0 to 5 of U, and adds U to the block. A pair is six
consecutive beats (op 1) with one slot, in the order of the point engine's answer, and subtracts Y_a W_b^T. A clear (op 2) is
one beat, whose slot and data are ignored; it writes +0 to all 204 rows. A read (op 3) is one beat; the tile sends the six
rows of the slot's block on ``rdo_`` in row order and writes +0 to each row once it is sent. Every operation takes effect in
the order its first beat was accepted, and a read returns every update accepted before it.

The tile holds up to three operations. ``link_ready`` is high while the entry that the next operation goes to is free,
and stays high until that operation's last beat has been accepted. An update's entry is freed, with a pulse on
``link_release``, once the last lane has issued its last element; a clear's or a read's when the operation ends. A
sender that starts no more updates than the tile has free entries is therefore never stalled.
