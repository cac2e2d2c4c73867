Bushlark-SCU plan
=================

Bushlark-SCU reduces the bundle-adjustment Hessian of a 16-keyframe window to its camera part. For each landmark it
accumulates the 3x3 point block V and the 6x3 cross blocks W_k of the landmark's observations, damps and inverts V, forms
Y_k = W_k V^-1, and subtracts every product Y_a W_b^T from the reduced camera matrix S, to which it also adds the camera terms
U_k = A_k^T A_k. S is held in four scatter tiles and is streamed to the solver on request. The block is built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C) as a top level with two hardened partitions, the point engine and the scatter
tile, which is placed four times. The ports and registers are specified in the Bushlark-SCU interface manual.

Arithmetic
----------

Every operation is a fused multiply-add ``fma(a, b, c) = round(a * b + c)`` in FP32, with these rules:

* The exact value of a * b + c is rounded once, to nearest with ties to even, with an unbounded exponent range.
* An input that is zero or subnormal is taken as zero. A result whose rounded magnitude is below 2^-126 is zero. Every zero
  result, exact or flushed, is +0.
* A rounded magnitude of 2^128 or more gives an infinity of the result's sign.
* A NaN input, an infinity times zero, or a sum of opposite infinities gives the quiet NaN 0x7FC00000. Other infinities follow
  IEEE 754.
* Negating an operand (written -x below) flips its sign bit and is exact. Clearing the sign bit (written \|x\|) is exact
  too.

For a landmark with observations k = 0 .. n-1, each with camera index c(k), camera Jacobian A_k (2x6, rows A_k[0] and
A_k[1]) and point Jacobian B_k (2x3), the operations and their order are fixed as follows, so that the reference model and the
RTL agree bit for bit. Indices i and j run over the stored elements named; the order among independent operations is free.

.. list-table::
   :header-rows: 1

   * - step
     - operations
     - FMAs
   * - V, for each observation k in order, each (i, j) in {00, 01, 02, 11, 12, 22}
     - ``V[i][j] = fma(B_k[0][i], B_k[0][j], V[i][j])``, then ``V[i][j] = fma(B_k[1][i], B_k[1][j], V[i][j])``;
       V starts at +0
     - 12 an observation
   * - W_k, for i = 0..5, j = 0..2
     - ``t = fma(A_k[0][i], B_k[0][j], +0)``, ``W_k[i][j] = fma(A_k[1][i], B_k[1][j], t)``
     - 36
   * - damping, i = 0..2
     - ``v[i][i] = fma(V[i][i], 1.0, lambda)``; the other v equal V
     - 3
   * - adjugate
     - ``adj[i][j] = fma(x, y, -fma(p, q, +0))`` with (x, y, p, q) per element: 00 (v11, v22, v12, v12), 01 (v02, v12, v01,
       v22), 02 (v01, v12, v02, v11), 11 (v00, v22, v02, v02), 12 (v01, v02, v00, v12), 22 (v00, v11, v01, v01)
     - 12
   * - determinant
     - ``d = fma(v00, adj00, +0)``, ``d = fma(v01, adj01, d)``, ``d = fma(v02, adj02, d)``
     - 3
   * - check
     - the landmark is discarded if d is zero, infinite or NaN, or if its exponent field is 253 or more
     -
   * - reciprocal seed
     - ``r = {sign(d), 253 - E, t(m), 15'b0}``, E the exponent field of d and m bits 22:17 of its fraction
     - 0
   * - Newton-Raphson, twice
     - ``e = fma(-d, r, 1.0)``, ``r = fma(r, e, r)``
     - 4
   * - scale
     - ``P[i][j] = fma(adj[i][j], r, +0)`` for the six stored elements; P is the symmetric V^-1
     - 6
   * - Y_k, for i = 0..5, m = 0..2
     - ``y = fma(W_k[i][0], P[0][m], +0)``, ``y = fma(W_k[i][1], P[1][m], y)``, ``Y_k[i][m] = fma(W_k[i][2], P[2][m], y)``
     - 54
   * - U_k, for i <= j
     - ``t = fma(A_k[0][i], A_k[0][j], +0)``, ``U_k[i][j] = fma(A_k[1][i], A_k[1][j], t)``; U_k[j][i] = U_k[i][j]
     - 42
   * - camera term, in the tile owning S(c(k), c(k)), each row r and element j
     - ``S[r][j] = fma(U_k[r][j], 1.0, S[r][j])``
     - 36
   * - pair (a, b), c(a) <= c(b), in the tile owning S(c(a), c(b)), each row r and element j, m = 0, 1, 2 in order
     - ``S[r][j] = fma(-Y_a[r][m], W_b[j][m], S[r][j])``
     - 108

P[i][j] for i > j is P[j][i]. The seed table is ``t(m) = floor((512 * (127 - 2m) + 129 + 2m) / (258 + 4m))`` for m = 0..63, an
8-bit estimate of the fraction of 2 / (1 + (2m + 1) / 128). The two Newton-Raphson steps bring the relative error of r from
about 2^-8 to a few units in the last place; the inverse is therefore not correctly rounded.

Order across the window. Landmarks are applied in the order of their first beats. Within a landmark every camera term k
(k = 0 .. n-1) comes first, then every pair (a, b) with c(a) <= c(b), taken with a from 0 to n-1 and, for each a, b from
0 to n-1. Each block receives its updates in that order, which fixes S bit for bit. A clear sets every element of S to +0.

Huber weighting
~~~~~~~~~~~~~~~

In the final revision every observation is weighted before any step above sees it. Its residual r = (r0, r1) is word 6
of beats 0 and 1, and the threshold k is the value of HUBER_THRESHOLD sampled with DAMPING. The factor is c = 1 when
\|r\| <= \|k\| and c = sqrt(\|k\| / \|r\|) above it, so that c^2 is the Huber weight \|k\| / \|r\|. Both rows of A_k and
of B_k are multiplied by c before any lane reads them, so V, W_k, U_k and Y_k all carry c^2, and the A_k kept in the
operand store is the weighted one. The base revision ignores the residuals and the threshold.

c is formed by one Newton-Raphson step of an inverse fourth root from a seed table. The step R(x, a) estimates a *
x^(-1/4) for a positive x and a scale a. It is used once a landmark on k^2, giving rho, an estimate of sqrt(\|k\|), and
once an observation on the squared residual norm s.

.. list-table::
   :header-rows: 1

   * - step
     - operations
     - FMAs
   * - threshold terms, at a landmark's first observation
     - ``k2 = fma(k, k, +0)``, ``rho = R(k2, |k|)``
     - 5
   * - residual norm, each observation
     - ``s = fma(r0, r0, +0)``, then ``s = fma(r1, r1, s)``
     - 2
   * - factor
     - c by the rules below, with ``R(s, rho)`` where they need it
     - 4
   * - rows
     - ``A_k[i][j] = fma(A_k[i][j], c, +0)`` for i = 0, 1 and j = 0..5, and ``B_k[i][j] = fma(B_k[i][j], c, +0)`` for
       i = 0, 1 and j = 0..2
     - 18
   * - seed of R(x, a)
     - ``g = {1'b0, 158 - floor((E + 1) / 4), u(b, m), 14'b0}``, E the exponent field of x, b = (E + 1) mod 4 and m bits
       22:17 of its fraction; ``h = fma(g, g, +0)`` and ``hq = fma(h, 0.25, +0)``, both exact
     - 0
   * - Newton-Raphson step of R(x, a)
     - ``t = fma(x, h, +0)``, ``e = fma(-t, hq, 0.25)``, ``y = fma(a, g, +0)``, ``R = fma(y, e, y)``
     - 4, counted in the rows above

c is chosen by the first of these rules that applies. s and k2 are never negative, so they compare as their bit patterns
do.

#. k2 is +infinity: c = 1.
#. s or k2 is a NaN: c = 0x7FC00000.
#. s <= k2: c = 1.
#. k2 is +0 or s is +infinity: c = +0.
#. Otherwise c = R(s, rho), or 1 if that is larger.

The seed table is ``u(b, m)``, the largest integer u with (2u + 1023)^4 * 2^b * (129 + 2m) <= 2^51, for b = 0..3 and m =
0..63. It is the 9-bit fraction of 2z^(-1/4), rounded to nearest, at the centre z = 2^b (1 + (2m + 1) / 128) of its
interval, and runs from u(0, 0) = 510 to u(3, 63) = 1. The seed is within 2.6e-3 of x^(-1/4), relative. g has 10
significant bits, so h and hq are exact and are formed from the seed in logic rather than on a lane.

R(x, 1) lies between 1.642e-5 below and 6.7e-8 above x^(-1/4), relative, and rho between 1.641e-5 below and 1.3e-7 above
sqrt(\|k\|). These figures come from ``python3 model/test_model.py --accuracy``, which runs the step over every x in [1,
16) and every k in [1, 4), since the relative errors repeat in every fourth binade of x and every second binade of k.
Adding the two and three roundings (rho g, the last FMA of R(s, rho), and s), c lies between 3.31e-5 below and 5e-7
above the exact factor, relative, when \|k\| and every nonzero residual word lie between 2^-63 and 2^62 in magnitude.
The same run checks this on 300,000 sampled residuals and thresholds through the reference model, which gave 3.27e-5
below and 1.8e-7 above. The error is almost all one-sided, so a weighted observation's terms, which carry c^2, are low
by at most 6.6e-5. A second step would bring c to a few units in the last place, but would lengthen the stage by 32
cycles an observation, which the rate does not allow (Throughput).

c is monotone in \|r\| and \|k\| only to within 1.2e-5, relative. Each interval of the seed table has one seed, so the
step's error jumps where x crosses from one interval to the next, and c can rise with \|r\| or fall as \|k\| grows at
those edges. For k = 1, r = (0x401460BD, 0) gives s = 0x40ABFFFE and c = 0x3F28205D, while the next residual, r =
(0x401460BE, 0), gives s = 0x40AC0000 and the larger c = 0x3F2820D2, 1.06e-5 higher. Away from the edges, rounding
alone can lower c by a few units in the last place as \|k\| grows. The reversals lie within the error bound above. A
slope term in the seed would remove them, and is not used.

.. list-table:: Outcome of the weighting
   :header-rows: 1

   * - case
     - c
     - outcome
   * - k = +infinity (the reset value), -infinity, or \|k\| so large that k2 overflows (from about 2^64)
     - 1, whatever the residual
     - every row word keeps its value as the lanes see it (``fma(x, 1, +0)`` changes only -0 and subnormals to +0 and
       any NaN to 0x7FC00000), so S, the answers and the counters equal the base revision's bit for bit
   * - k a NaN
     - NaN, even for a zero residual
     - every row is NaN, so d is NaN and the landmark is discarded as singular or non-finite
   * - k negative
     - as for \|k\|
     - only k2 and \|k\| enter
   * - k zero, subnormal, or so small that k2 flushes to +0 (below 2^-63)
     - 1 where s is +0, else +0
     - the observation adds nothing, and a landmark of such observations has v = lambda I, unless a row word is
       infinite or NaN, which acts as under an infinite residual
   * - r zero, subnormal words (taken as zero), or so small that s flushes to +0
     - 1
     -
   * - a residual word NaN, k finite
     - NaN
     - the landmark is discarded as singular or non-finite
   * - a residual word infinite, or \|r\| so large that s overflows (from about 2^64), k finite
     - +0
     - the observation adds nothing, but an infinite or NaN row word becomes NaN (``fma(inf, +0, +0)``). In B_k it makes
       V and d NaN, so the landmark is discarded as singular or non-finite. In A_k it leaves V finite, so the landmark
       passes, and the word's row and column of U_k and its rows of W_k and Y_k put NaN into S(c(k), c(k)) and every
       pair block of observation k, as such a word does in the base revision
   * - s equal to k2, such as r = (3, 4) and k = 5
     - 1
     - the comparison is on the rounded squares, so an \|r\| within about an ulp of \|k\| may fall on either side
   * - s just above k2, such as r = (3, 0x40800001) and k = 5 (s = 0x41C80002, k2 = 0x41C80000)
     - 0x3F7FFFB0
     - c drops from 1 by the step's error, here 4.8e-6, and not by the exact 4e-8
   * - k2 < s < +infinity otherwise
     - R(s, rho), at most 1
     - within the bound above

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - module
     - function
   * - point engine
     - partition ``u_point_engine``
     - ``point_engine``
     - two FMA lanes; V, W, U and Y; damping, inverse and landmark checks; the operand store; in the final revision, the
       weighting stage
   * - scatter tile
     - partitions ``u_tile0`` to ``u_tile3``
     - ``scatter_tile``
     - ``TILE_LANES`` FMA lanes; 34 blocks of S; read-modify-write with in-flight forwarding
   * - observation input
     - top
     - ``obs_input``
     - input register stage and framing
   * - pair scheduler
     - top
     - ``pair_scheduler``
     - one issue pointer per tile over the landmarks in flight; operand requests; slot release
   * - tile link
     - top, four
     - ``tile_link``
     - the register stage of the 192-bit link to a tile, and the path of clear and read operations
   * - readout
     - top
     - ``readout``
     - clear and readout sequencing, input close, the readout port
   * - control registers
     - top
     - ``control_regs``
     - AXI4-Lite slave and registers in the control domain
   * - map pass-through
     - top
     - ``map_pipe``
     - 288 bits, three register stages
   * - wrappers
     - top and partitions
     - ``clock_gate``, ``clock_mux``, ``reset_sync``, ``sram_64x256``, ``sram_256x64``
     - kit cells and macros

The sizing parameter ``TILE_LANES`` (1 to 3) is held in the package ``scu_pkg`` and no instance overrides a parameter. The
revision package ``scu_revision_pkg`` (files ``rtl/revision/base/scu_revision_pkg.sv`` and
``rtl/revision/final/scu_revision_pkg.sv``) sets
``HUBER_ENABLE``.

FMA lane
~~~~~~~~

Both partitions use the lane ``fp32_fma``. It accepts one operation a cycle. The multiplicands enter in cycle 0 and the
addend in cycle 2, and the result is available in cycle 8: the lane latency is 8 cycles, and a result can be the addend of an
operation issued 6 cycles after the one that made it. The multiplier (cycles 0 to 2) lies outside that loop; the loop is the
addend select (cycle 2), alignment and addition, leading-zero count, normalization and rounding (cycles 3 to 7).

Point engine
~~~~~~~~~~~~

Per observation the lanes issue 144 FMAs (V 12, W 36, U 42, Y 54), 72 cycles on two lanes, and per landmark 28 more for
damping and the inverse. The inverse has a dependence depth of 11 FMAs (damping, two for the adjugate, three for the
determinant, four for the Newton-Raphson steps, the scale) and one seed cycle, so about 100 cycles from the last V
accumulation to P. Three landmark contexts (``LANDMARK_CONTEXTS``) are in flight, each with its own V and P registers, so the lanes fill
the inverse's gaps with the next landmark's work. Each kind of work (accumulation, Y, camera terms, the inverse) has a
fixed operand route and its own sequencer, and a small issue selector per lane gives priority to the inverse, then camera
terms, then Y, then accumulation. A fourth context would cost about 1,100 cells and gain at most 0.09 cycles per
observation on one-observation landmarks. Their 172 FMAs hold the two lanes for 86.00 cycles whatever the number of
contexts, and ``python3 model/rate.py``, which counts lane work and takes the contexts as filling the inverse's gaps,
gives 86.09 for one keyframe, the difference being the drain at the end of its 2,000 landmarks.

The operand store is three ``fakeram7_64x256`` macros behind ``sram_64x256``, 32 observation slots of six words. Slot s holds
in macro m, address 2s, W column m (bits 191:0) and in address 2s + 1 Y column m; bits 255:192 of the six words hold the 12
words of A_k, two a word (A_k[0][0..5] then A_k[1][0..5], across macro 0 address 2s, macro 0 address 2s+1, macro 1 ...). The
macros have no bit mask, so the A half beside Y is written with A at arrival and rewritten with Y. The slots form a ring:
each landmark takes the next n slots, and they are released in order when the pair scheduler has taken the landmark's last
operand. A landmark of more than 16 observations is discarded, so it holds at most 16 slots.

U_k is formed from the stored A_k when the pair scheduler requests the camera term, which it does only for a landmark whose
descriptor has been issued (after the checks and once its Y are stored), so a discarded landmark leaves S unchanged.

Weighting stage
^^^^^^^^^^^^^^^

The final revision weights each observation in the input registers, between the assembly of its beats and the landmark
checks. The stage has an ``fp32_fma`` of its own, shared with neither lane. It adds no observation buffer. The input
registers keep the observation while the stage rewrites its 18 words with their weighted values in place, and only then
is the observation offered to the landmark checks, which take it into the observation registers as in the base revision.
``obs_ready`` is low from the acceptance of beat 2 until the observation is taken, as it is in the base revision while
the input registers are full.

.. list-table:: Registers of the weighting stage
   :header-rows: 1

   * - register
     - bits
     - contents
     - written
   * - ``R0``, later ``S``
     - 31
     - \|r0\|, then s
     - with beat 0, then from the lane
   * - ``R1``, later ``G`` and ``C``
     - 31
     - \|r1\|, then y of the step in progress (\|k\| g, then rho g), then c
     - with beat 1, then from the lane, and c by the rules
   * - ``K``, later ``RHO``
     - 31
     - \|k\|, then \|rho\| of the current landmark
     - with beat 0 of a landmark's first observation, then from the lane in that observation
   * - ``K2``
     - 31
     - k2 of the current landmark
     - from the lane, in a first observation
   * - ``SEED``
     - 26
     - exponent of g (8 bits), u (9 bits) and bits 18:10 of (512 + u)^2 (9 bits)
     - by the seed table, from the lane's k2 or s in the cycle it appears
   * - ``within_threshold``
     - 1
     - s <= k2
     - in every cycle, from ``S`` and ``K2``
   * - ``running``, ``position``
     - 1, 7
     - template position
     - reset with the point engine
   * - ``select``
     - 15
     - operand selects of the next cycle
     - in every cycle, decoded from the next position

A fixed template runs the stage from cycle T, the cycle after beat 1 is accepted. It names the cycle in which each
operation issues, so every operand and every destination follows from the position and no tag travels with an operation.
A result named as an operand is taken from the lane's output in the cycle it appears, 8 cycles after its issue, as a
multiplicand, or 6 cycles after its issue as the addend of a dependent operation. Every other operand is a register. A
square takes its second multiplicand from the select of its first. The last FMA of each R(x, a) issues the lane's result
(e) as the first multiplicand and ``G`` (y) as the second, the reverse of the order under Huber weighting, which does
not change the result because ``fp32_fma`` rounds the exact product.

.. list-table:: Template for an observation other than a landmark's first
   :header-rows: 1

   * - issue
     - operation
     - result
   * - T
     - ``fma(R0, R0, +0)``
     - addend of the next
   * - T+6
     - ``s = fma(R1, R1, result)``
     - ``S`` and ``SEED`` at the end of T+14
   * - T+15
     - ``t = fma(S, h, +0)``
     - multiplicand at T+23
   * - T+16
     - ``y = fma(RHO, g, +0)``
     - ``G`` at the end of T+24
   * - T+23
     - ``e = fma(-result, hq, 0.25)``
     - multiplicand at T+31
   * - T+31
     - ``fma(result, G, G)``, which is R(s, rho)
     - ``C`` by the rules at the end of T+39
   * - T+40 to T+57
     - the 18 row words, ``fma(word, C, +0)``
     - the ring's tail from T+48 to T+65

.. list-table:: Template for a landmark's first observation
   :header-rows: 1

   * - issue
     - operation
     - result
   * - T
     - ``k2 = fma(K, K, +0)``
     - ``K2`` and ``SEED`` at the end of T+8
   * - T+5
     - ``fma(R0, R0, +0)``
     - addend of s
   * - T+9
     - ``t = fma(K2, h, +0)``
     - multiplicand at T+17
   * - T+10
     - ``y = fma(K, g, +0)``
     - ``G`` at the end of T+18
   * - T+11
     - ``s = fma(R1, R1, result)``
     - ``S`` and ``SEED`` at the end of T+19
   * - T+17
     - ``e = fma(-result, hq, 0.25)``
     - multiplicand at T+25
   * - T+25
     - ``rho = fma(result, G, G)``
     - ``RHO`` at the end of T+33, and multiplicand at T+33
   * - T+26
     - ``t = fma(S, h, +0)``
     - multiplicand at T+34
   * - T+33
     - ``y = fma(result, g, +0)``
     - ``G`` at the end of T+41
   * - T+34
     - ``e = fma(-result, hq, 0.25)``
     - multiplicand at T+42
   * - T+42
     - ``fma(result, G, G)``, which is R(s, rho)
     - ``C`` by the rules at the end of T+50
   * - T+51 to T+68
     - the 18 row words, ``fma(word, C, +0)``
     - the ring's tail from T+59 to T+76

The seed of k2 is used at T+9, T+10 and T+17, before the seed of s replaces it at the end of T+19, so one ``SEED``
register serves both. The seed table has 256 entries of 18 bits, u(b, m) and bits 18:10 of (512 + u)^2. It lies between
the lane's output register and ``SEED``, so it has the whole cycle. The rest of h and hq is formed behind ``SEED``. Bits
9:0 of the square are those of u^2, from a 9-bit squarer. The exponent of h is twice that of g less 127, plus one from
u = 213 on, where (512 + u)^2 reaches 2^19, and hq is h with its exponent less 2. The table holds the upper bits of the
square because a squarer ahead of ``SEED`` missed the cycle.

``S``, ``G``, ``C`` and ``RHO`` share flip-flops with values that are dead by the time they are written. ``S`` is held in
``R0``, since r0 is last read at T (T+5 in a first observation) and s is written at the end of T+14 (T+19). ``G`` and
then ``C`` are held in ``R1``, since r1 is last read at T+6 (T+11) and y is written at the end of T+24 (T+18), and y is
last read as the addend of R(s, rho) at T+33 (T+44) before c is written at the end of T+39 (T+50). ``RHO`` is held in
``K``, since k is last read at T+10 of a first observation and rho is written at the end of T+33. rho is last read at
T+16 of the landmark's last observation, before beat 0 of the next landmark can be accepted.

The four 31-bit registers hold magnitudes, and the operand selects give them a sign bit of 0. This is exact for r0, r1,
k, s, k2 and c, because r0 and r1 are only squared, k is only squared or taken as \|k\|, and s, k2 and c are never
negative. rho, and y after it, can be negative only when k2 is +infinity, where c is 1 by the first rule. The rules read
s <= k2 from ``within_threshold``, which compares ``S`` with ``K2`` in every cycle, so the comparison has a cycle of its
own before c is written.

The row phase treats the 18 words as a ring in row order: A_k[0] from beat 0, A_k[1] from beat 1, then B_k[0] and B_k[1]
from beat 2. In each of its 26 cycles the ring moves one word towards its head, and its tail takes the lane's result. In
the first 18 the head word is the multiplicand of the row operation. The eight values that the tail takes first are not
row results, and they leave at the head before the phase ends, so after the 26th cycle every word is back in its place
with its weighted value. The row phase needs beat 2, and starts in the cycle after beat 2 is accepted if that is later
than the template's cycle. While it waits, the head word issues to the lane in every cycle to no purpose, and those
results are discarded with the first eight. The observation is offered to the landmark checks at T+66, or T+77 for a
landmark's first, and the stage counts as busy for ``status_idle`` from beat 0 until it is taken. The template position
is reset with the point engine, and the other registers are not.

With beats back to back T is two cycles after beat 0, and the next beat 0 is accepted in the cycle after the observation
is taken. The landmark checks take an observation in the cycle it is offered, but a landmark's first observation only in
the cycle after, once they have opened the landmark. The stage therefore accepts a beat 0 every 69 cycles, but 81 cycles
after that of a landmark's first observation, and a landmark of n observations spends 69n + 12 cycles in the stage. Its
lane issues 24 FMAs an observation, 29 for a first, in about a third of its issue slots.

The stage adds 6,649 cells and 874 um2 to the point engine's synthesis (33,486 cells and 9,889.8 um2 in the final
revision against 26,837 and 9,016.2 in the base), 936 of them registers, and about 942 um2 after the scan swap
(Floorplan). Synthesized alone at the slow corner against the core clock, ``fp32_fma`` is 4,666 cells and 641 um2 with
762 registers, and ``pe_weight`` is 5,955 cells and 803 um2. Its seed table, registers, operand selects, rules and
template therefore take about 1,290 cells and 162 um2, of which the seed table is 379 cells and 34 um2. Most of the
remaining 690 cells and 70 um2 in the point engine are the ring's 576 selects in the input registers. The sharing saves
124 scan flip-flops, about 45 um2 of ``SDFHx1``, for a two-way select ahead of each of the three shared registers.
Without it the point engine would reach about 56.4% (Floorplan).

Pair scheduler
~~~~~~~~~~~~~~

The scheduler keeps the descriptors of up to eight landmarks in flight. Each tile has its own pointer that walks the
landmarks in order and, within each, the camera terms and then the pairs in the order given under Arithmetic, skipping the
items that other tiles own. Each tile holds three items in its operand entries, and the scheduler keeps three credits
for it: a request claims one, and the tile returns it with a pulse on ``link_release`` when it frees the entry. Every
answer therefore finds its entry free, and its beats pass the link head, which all four tiles share, and the tile's link
register without a stall, so a busy tile never holds up the answers to the others. Up to three of a tile's items are on
the way at once, and the tile holds the item after next while it computes one. A camera term's round trip (U formed on
the lanes) is longer than the 18 cycles that the tile spends on it, so with two entries, or with one request on the way,
camera terms left a tile waiting. Clears and reads take entries only while the block is quiet, so they need no credit.
When all four pointers have passed a landmark, its slots are released.

Block ownership is a fixed table of 136 entries (tile, slot) with 34 blocks in each tile, written by ``model/ownership.py``
into ``rtl/top/block_owner.sv``. The script searches for a table in which, for every set of one to six keyframes repeated without
end, the busiest tile needs at most 90 cycles per observation, counting 54 cycles for a pair and 18 for a camera term, and
checks the table over all 14,892 sets.

Scatter tile
~~~~~~~~~~~~

A block row of 6 FP32 words is one address across the three ``fakeram_256x64`` macros (behind ``sram_256x64``), two words in
each: address 6s + r for slot s and row r, 204 of 256 used. Row r of an update goes to lane r mod ``TILE_LANES``. A lane reads
the row, issues the six elements for m = 0, then m = 1 and m = 2, and writes the row back: 18 FMAs for a pair row, 6 for a
camera-term row. Dependent updates of an element are therefore six cycles apart, which the lane's loop meets. Within a row the
element's m = 1 and m = 2 updates take the lane's own in-flight result of the update before, selected at the addend input, so
the loop from result to addend select is closed in six cycles. Row r always goes to the same lane, and the lanes run two
cycles apart with row reads on odd cycles and write-backs on even ones, so the macros' single ports are never contended. A
row comes back to its lane at least 12 cycles after its previous operation started, when that operation's write-back has
reached the SRAM, so a row read never meets the same row in flight. An assertion in the lane (``stale_read``) checks this,
and no forwarding path across row operations is built. A pair costs
108 FMAs, 54 cycles on two lanes, and a camera term 18.

The link fills three operand entries of six beats (``tile_operand_buffer``, each beat behind its own clock gate), in
turn, and an entry is freed once the last lane has issued the item's last element. The third entry costs 1,152
flip-flops a tile and puts the tile's utilization over its target (Floorplan). A queue of one answer in each tile link at
the top instead would have added about 6,700 cells to the channels, which every link and readout wire already crosses,
and its layouts did not route (``runs/rate.rst``).

Throughput
~~~~~~~~~~

The target is one observation per 96 cycles for landmarks seen by one to six keyframes. For six keyframes the point engine
needs about 74 cycles per observation, and the ownership table keeps the busiest tile's own work at 90 or fewer for every
set repeated without end. One-observation landmarks need 86 cycles of point-engine lane time per observation. Neither
count holds the links and the round trips between the point engine and the tiles, so the rate on a repeated set is
measured on the RTL: ``scripts/rate_search.py`` runs ``tests/rate/rate_tb.sv`` in Verilator over every set of one to six of
the 16 cameras, 40 landmarks of the set in a fixed order, and counts the cycles from the first beat of landmark 21 to that
of landmark 40, once for each phase of ``ctrl_clk`` at which the stream can start. At commit ac03a2e no set exceeds 90.26
cycles per observation in the base ({1}, {2}, {5} and {13}) or 92.11 in ECO 2 ({8} and {9}), and none of two or more
cameras exceeds 87.12 ({3, 4, 11, 12}) or 88.83 ({3, 4, 8, 9, 11, 15}).

In the final revision the weighting stage lies ahead of the lanes and has a lane of its own, so the work above is
unchanged. A landmark of n observations takes 72n + 14 cycles on the lanes and 69n + 12 in the stage, which is faster by
3n + 2 cycles for every n, so the lanes still set the rate. The stage needs 81 cycles per observation against 86 on the
lanes for one-observation landmarks, and 71 against 74.3 for six. The stage offers an observation 67 cycles after its
beat 1 is accepted, or 78 for a landmark's first. That latency falls before the landmark checks take the observation, so
it holds no ring slot, landmark context or descriptor. ``python3 model/rate.py --revision final`` counts the larger of
the two for each landmark and gives the base revision's figures unchanged, the highest being 86.09 cycles per observation
for one keyframe, with the stage's own figure beside each.

The estimate takes the stage and the lanes as overlapping perfectly. They do not quite, because nothing buffers between
the stage and the landmark checks. An observation that the stage finishes while the observation registers are still full
waits in the input registers, and the next one cannot enter the stage meanwhile. The final revision's rate against the
base's therefore depends on the landmarks. In the four bench runs of the table below whose beats are the same in both
(``workload`` and the first three repeated sets) it takes 0.5 to 6.4 cycles per observation more than the base, within
the target. The figures below are those that the top-level
testbench prints as ``FIGURE cycles_per_observation`` in each revision's bench, on the RTL at commit 7c8d670. They count
from the first beat to the readout's first beat, and so hold the fill and the last landmark's latency as well. The final
revision's tests carry the prefix ``final_`` and differ from the base's only by a threshold of 1.0 written before the
first beat, and ``repeat_worst`` takes each line's slowest set ({1} and {9}). ``repeat_stall`` (an extra run of the same
bench) takes a set that ran at about 124 before each tile held three items: {3, 5, 6, 8, 9, 12} in the base and
{3, 4, 5, 6, 8, 12} in the final revision's line, which gave 123.24 and 122.31 in the bench at commit 54b0871.

.. list-table::
   :header-rows: 1

   * - bench run
     - base (cycles per observation)
     - final
   * - ``workload``, sustained
     - 83.64
     - 87.21
   * - ``repeat_one``
     - 91.62
     - 92.09
   * - ``repeat_apart``
     - 86.24
     - 88.06
   * - ``repeat_consecutive``
     - 80.55
     - 86.90
   * - ``repeat_worst``
     - 91.62
     - 93.21
   * - ``repeat_stall``
     - 83.67
     - 85.78

Size
~~~~

Each tile has two FMA lanes (``TILE_LANES`` = 2). One lane cannot meet the rate: a landmark seen by six keyframes sends 21
pairs of 108 FMAs and six camera terms of 36, 2,484 FMAs in all, which on four single-lane tiles take at least 621 cycles,
or 103.5 cycles per observation, even with the work perfectly balanced. Two lanes per tile leave the busiest tile's own
work at 90 cycles or fewer with the ownership table, and no repeated set slower than 92.11 on the RTL (Throughput), and
three lanes would add about 9,000 cells a tile, about 36,000 in all, for a rate that is already met. The tile synthesized to 10,885 cells with one lane, 17,644 with two and 26,602 with three.

The specification's estimate of about 117,000 placed cells rests on the synthesized logic. The layout adds hold buffers,
setup repair, slew repair and port buffers, and the clock trees, so the planned placed size is about 139,000 cells
(138,831 in the base revision), of which 108,468 are synthesized logic. The table gives each level's placed cells by
kind, without taps, endcaps, fill and macros, as ``make cell-kinds`` counts them in each level's final database, on the
layouts of the clean sign-off run of commit 51eae39 (``runs/signoff_base.rst``).

.. list-table::
   :header-rows: 1

   * - kind
     - scatter tile (each of four)
     - point engine
     - top
   * - synthesized logic
     - 17,197
     - 26,665
     - 13,015
   * - hold buffers
     - 1,188
     - 2,613
     - 2,429
   * - setup repair
     - 1,055
     - 1,686
     - 5,444
   * - repeaters and slew repair
     - 41
     - 7
     - 3,573
   * - port buffers
     - 405
     - 601
     - 885
   * - clock tree
     - 239
     - 550
     - 246
   * - tie cells
     - 112
     - 112
     - 57
   * - placed cells
     - 20,237
     - 32,234
     - 25,649

The top grows most, from 13,015 synthesized cells to about 25,600 placed. Its links, readout and map bus cross up to
300 um of the die, and setup repair and slew repair buffer those wires (about 9,000 cells). Its inputs and the paths from
the partitions into its registers take most of its hold buffers, because an input has no common clock path with the
register that captures it and so carries the full on-chip variation of the top's tree.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
     - registers
   * - ``core_clk``
     - port ``clk``
     - 1.111 ns
     - func
     - every register but the control registers
   * - ``ctrl_clk``
     - port ``ctrl_clk``, the chip's divide-by-two of the core clock
     - 2.222 ns
     - func
     - AXI4-Lite slave and control registers
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - shift
     - every scan register

The control clock arrives on its own port with each rising edge aligned with a rising edge of ``clk`` within 25 ps. Both
clocks are created on their ports and timed together, so paths between them are ordinary synchronous paths, and the 25 ps is
added to their setup and hold uncertainty in both directions. The block holds no divider, so neither reset can stop or
shift the control clock. In test mode a clock mux passes ``clk`` to the control registers, so every register shifts on
``scan_clk``.

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain. The core reset is
then registered once at the top and once more at each partition's input, and acts synchronously everywhere behind it, so the
minimum length of 8 ``clk`` cycles covers the synchronizer (2 cycles), the two distribution stages and a full cycle of reset
at every register. The control reset of 4 ``ctrl_clk`` cycles covers its synchronizer and the slave's registers. The
synchronizers are the only registers with an asynchronous reset, and they are not scanned.

The top gates ``obs_ready``, ``readout_valid`` and ``readout_last`` with the core synchronizer's output, which falls with
``rst_n``, ahead of the registered core reset that the observation input and the readout run on. Each of those units
takes the other side of its port's handshake through the same gate (``obs_valid`` and ``readout_ready`` ANDed with the
synchronizer's output), so it takes a beat exactly where its port hands one over: a readout whose last beat the port
has not handed over when ``rst_n`` falls is still running, and its request stays pending in CTRL and starts it again
after the core reset.

The modes are ``func`` and ``shift``. Full scan uses the ASAP7 scan flip-flop SDFH, whose output is QN, so the chains
invert at each stage. Each partition has four chains and the top four, 24 in all (``scan_in[23:0]``, ``scan_out[23:0]``),
stitched by placement, and no chain ends on a synchronizer's first stage. The point engine's chains hold up to about
2,100 registers each, so a full shift at 100 MHz takes 21 us. Clock gates are ICG cells behind ``clock_gate``,
with their test enable on ``scan_en``.

Clock trees
~~~~~~~~~~~

Each partition builds the tree of ``core_clk`` in its own layout, from its ``clk`` pin, and the top builds its tree from the
``clk`` port to its own registers and to the partitions' ``clk`` pins. ``scan_clk`` uses the same port and the same trees.
A partition's timing view gives its clock pin the insertion delay of its own tree, and the top's tree balances its registers
against each partition's pin arrival plus that delay, so that every register of the hierarchy sees ``core_clk`` at about the
same time. The latency of the partitions' trees therefore sets the top's, and every picosecond saved inside a partition is
saved again at the top.

.. list-table::
   :header-rows: 1

   * - level
     - buffers
     - clock layers
     - non-default rule
   * - scatter tile
     - LVT BUFx4f to BUFx24, BUFx24 at the root
     - M4, M5
     - double spacing on the upper half of the levels
   * - point engine
     - as the tile
     - M4, M5
     - as the tile
   * - top
     - as the tile, the tree bounded to 20 ps of skew
     - M4 to M7
     - double spacing on every level above the registers' own nets

Every top bounds its tree's skew. Unbounded, the final revision's own registers spread over 30.0 ps at FF on the routed
layout, just over the target below, and with the tiles of three operand entries the base's tree reached tiles 0 and 2
53 ps before tiles 1 and 3 (every register within 70.9 ps at SS against 55). Bounded, the tree costs about 20 ps more
insertion delay. The builder then puts the top's own registers at the partitions' latest register or after it, so the
flow brings them ahead by 20 ps in the base and final revisions and by 30 ps in the grade and the low-power revision
(``flow/register_lead.tcl``, described under Clock trees with spares). The ECO tops take no lead, since their way to the
partitions is sized instead (same section).

The tiles at 1.000 ns hang each SRAM clock pin on a buffer of its own (``flow/macro_clock.tcl``, same section), and the
low-power tile bounds its tree to 20 ps, since its gated lane branches otherwise come up to 18 ps after the registers'
mean. The same bound on the grade's tile added a level and 36 ps of insertion delay in a trial, so that tree stays
unbounded.

The targets below hold at every register clock pin of the hierarchy, measured flat on the signed-off layouts of all levels
with their parasitics, midway between the early and late arrivals, and including the port's driving cell (about 18 ps at
SS). ``make clock-tree`` measures them in both modes at both corners and fails above them (``scripts/clock_targets.tcl``).
``scan_clk`` has the targets of ``core_clk``.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - insertion delay, SS / FF (ps)
     - skew, SS / FF (ps)
   * - top, ``core_clk``
     - 4,423
     - 380 / 240
     - 35 / 30
   * - point engine
     - 8,221
     - 390 / 250
     - 40 / 30
   * - each tile
     - 4,507
     - 400 / 255
     - 20 / 20
   * - every ``core_clk`` register
     - 30,672
     - 400 / 255
     - 55 / 45
   * - control registers, ``ctrl_clk``
     - 105
     - 410 / 225
     - 15 / 10

The buffers are LVT, whose delay at SS is about a quarter below that of the RVT buffers that the tree builder picks on its
own. In trial trees on the same placements this cut the insertion delay by 45 ps in the tile, 40 ps in the point engine and
110 ps at the top, and the hold buffers by about a third at the top and a fifth in the tile. Clock buffers are about 1% of
the cells, and LVT has no limit in the specification's Vt mix. The clock gates are ``ICGx1`` LVT cells, placed by synthesis
behind ``clock_gate``, and the tree builder drives them like registers. Trees are estimated with the resistance and
capacitance of M5 while they are built. The tree builder's own clustering of sinks (up to 32 a leaf buffer, at a slew of
about 38 ps at the registers) is kept: smaller clusters of 20 sinks within 30 um raised the tile's latency by 19 ps, and a
skew bound of 20 ps added a level and 30 ps, each with more hold buffers.

In the partitions the upper half of the levels is routed at double spacing, which is the tree builder's rule for a block
and enough for trunks of at most 100 um on M4 and M5. At the top, where the trunks cross up to 300 um to the far tiles
on M6 and M7, every level above the registers' own nets is routed at double spacing.

The top reaches its own registers through 4 to 11 levels. Registers near the port would be reached in about 100 ps, but
the tree delays them to the partitions' pin arrival plus their own insertion delay, so that paths between the top and a
partition see no more skew than paths inside the top. The control registers sit behind the test clock mux, whose
``ctrl_clk`` input is reached within about 60 ps of the port, while ``clk`` reaches the control registers through the
balanced tree. The flow therefore delays ``ctrl_clk`` behind its port by a chain of ``BUFx2`` RVT cells until its mean
arrival at the control registers is within 10 ps of the core registers' on the placement's estimate, so that paths
between the two clocks need no hold repair. The chain is about eight cells. On the routed trial layouts the control
registers' mean arrival at SS came 19 ps after that of every ``core_clk`` register of the hierarchy, inside the setup and
hold uncertainty of 58 and 33 ps that the constraints give paths between the two clocks.

Floorplan
---------

Data flows from west to east: observations enter on the west edge, the point engine lies beside them, the four tiles fill
the middle, and the readout leaves on the east edge. The outlines are derived from the cell area of the first synthesis,
after the scan swap, at the utilization targets (standard-cell area over the core less its macros).

.. list-table::
   :header-rows: 1

   * - partition
     - cells (um2)
     - macros (um2)
     - target
     - core (um)
   * - scatter tile
     - 3,042
     - 2,107
     - 54%
     - 101.7 x 76.1 (1,883 sites by 282 rows)
   * - point engine
     - 5,063 base, 6,005 final
     - 4,668
     - 47% base, 56% final
     - 94.2 x 163.4 (1,744 sites by 605 rows)

The point engine's height is that of two tiles and the channel between them, and its width gives 47% in the base
revision. Its cell areas are those of the current sources, measured by ``scripts/utilization.tcl`` on the floorplan of
each revision. The base revision's 5,063 um2 give 47.3%. The final revision keeps the outline, whose core less its macros
is 10,715 um2, and adds the weighting stage, about 942 um2 after the scan swap with its registers shared (Weighting
stage). Its 6,005 um2 of cells give 56.04%, which the script prints as 56.0%, on the target. The placed utilization is
checked by the same script (``make checks``), which fails when it lies more than 2 points from the revision's target.
Each outline adds a 0.54 um margin on every side for the partition's rails and pins.

The tile's third operand entry (Pair scheduler) brings its cells to 3,579 um2 over the 5,635 um2 of its core less its
macros, 63.5% (``make checks`` on the placed base tile in the release run of commit 7c8d670; 63.6% in the grade), which
misses the 54% target. The tile's outline cannot grow, since the block's outline, the point engine's and the channels are
fixed, so the miss stays open (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - die
     - 0 to 360.8
     - 0 to 172.5
     - 2.1:1, long edges north and south
   * - west strip
     - 0 to 20
     - all
     - observation input, pair scheduler, link head, control at the north end, clock and reset at the south end
   * - point engine
     - 20 to 115.3
     - 4 to 168.4
     - SRAM column on its east side, pins facing west; every pin on its west edge
   * - tile 2, tile 0
     - 125.3 to 228.1
     - 4 to 81.2, 91.2 to 168.4
     - SRAMs along the die's outer edge (tile 2 mirrored, MX)
   * - tile 3, tile 1
     - 238.1 to 340.9
     - 4 to 81.2, 91.2 to 168.4
     - the same (tile 3 mirrored)
   * - channels
     - 115.3 to 125.3, 228.1 to 238.1; 125.3 to 340.9
     - all; 81.2 to 91.2
     - plain, 10 um
   * - east strip
     - 340.9 to 360.8
     - all
     - readout
   * - south and north strips
     - all
     - 0 to 4, 168.4 to 172.5
     - map stages 1 and 3

In each tile the three SRAMs stand in a row along the north edge in R0 (south tiles mirrored, so along the die's outer edge),
pins west, each with a 3 um channel without rows to its west, where its pin wires turn on M3 and M5, and a 4 um strip of
soft blockage along the pin side for the hold buffers. Cells in the channels doubled the overflow at their mouths in a trial
route. The point engine's SRAMs stand in a column on its east edge. Partitions route on M1 to M5 and carry their supply pins
on M5. The top routes signals on M1 to M7, over the partitions on M6 and M7. The map bus's pins lie over a 70 um span
centred on the channel between the tile columns, on the south and north edges.

Power
-----

M8 and M9 carry the top's power mesh: straps 1.6 um wide, a VSS and a VDD strap in every 10.8 um, with the VSS straps'
centres at x = 2.54 + 10.8k um and the VDD straps' at x = 5.74 + 10.8k um. The bumps stand in columns that alternate
between the nets every 21.6 um, VDD at x = 5.74 + 43.2i um (i = 0..8) and VSS at x = 24.14 + 43.2i um (i = 0..7), each
over a strap of its own net, in five rows at y = 17.25 + 34.5j um (j = 0..4). Each bump feeds its strap over its 16 um pad,
taken as three points 6 um apart. Between the partitions' M5 straps and the mesh, M6 straps 0.288 um wide and M7 straps
0.544 um wide, a VSS and a VDD strap in every 10.8 um, carry the supply, since a via stack from M5 straight to M8 breaks
the M6 width and V7 enclosure rules. The 3% static IR-drop limit is shared as 2% for the top and 1% for each partition, since
their drops add, with 2.5 mW counted for every SRAM macro.

ECO 1
-----

ECO 1 adds counter clears to the final revision (interface manual, Counter clears). Its RTL is the final revision's with
a patch (``eco/eco1_rtl.patch``) that sets ``REVISION`` to 2 in the revision package and adds two registers to
``control_regs``, ``obs_count_clear`` and ``frame_errors_clear``. Each is set for one ``ctrl_clk`` cycle by an accepted
write with any byte enabled to its counter's address, and ``obs_input`` loads its counter with zero in both ``clk`` cycles
of that one. The path from these registers to the counters is an ordinary path from ``ctrl_clk`` to ``core_clk`` with one
``clk`` period, like every other control output.

ECO 1's top is laid out from its RTL with the final revision's settings and partitions, and keeps the base revision's
outline and pins. It was first made as an edit of the final revision's routed top, about 80 logic cells written by hand
from the patched RTL, which ``eco/eco1.tcl`` and ``flow/eco.tcl`` hold and which run at commit dbc0c94
(``runs/eco1.rst``). The tile's third operand entry and the top's credit changed the final top, whose cells that edit
names, so the top is now built whole.

1.0 GHz grade
-------------

The 1.0 GHz grade is ECO 1's function and RTL laid out anew at every level and signed off with the core clock at
1.000 ns at SS (0.63 V, 100 C). It drops into the same place as the 900 MHz revisions, with the base revision's outline
and pins and the final revision's partition outlines and places, utilization targets, channels and layers. The control
clock is 2.000 ns, divided from the core clock and aligned with it as before, scan shift stays at 10 ns, and so do the
uncertainties (33 ps setup, 8 ps hold, 58 and 33 ps between the clocks). The port delays keep their shares of the period,
400 ps for ``obs_*``, 450 ps for the readout port, 500 ps for ``map_*`` and the test ports, 1,100 ps of the control period
for AXI4-Lite and 4 ns in shift mode (``constraints/*/func_1ghz.sdc``). They count from the mean clock arrival at the
registers (``at_mean_arrival``), so insertion delay takes nothing from them. The partitions' data ports keep the 40% that
the top takes of the period at 900 MHz (444 ps), 400 ps, so a path from port to port through a partition has
1,000 - 400 - 400 - 33 = 167 ps, against 188 ps at 900 MHz. The minimum delays stay 0.

Starting point
~~~~~~~~~~~~~~

The base tile, the final point engine and ECO 1's top, as signed off in the release run of commit 8039c16
(``runs/signoff_release.rst``), were timed against the grade's constraints. ``scripts/grade_start.tcl`` times one level
in one mode at one corner on the netlist and parasitics of its sign-off run (the partitions' logs are
``build/grade_start/levels/LEVEL_MODE_CORNER.log``), and ``scripts/flat_timing.tcl`` with
``FLAT_SDC=constraints/bushlark_scu/func_1ghz.sdc`` times the whole hierarchy, whose failing endpoints were counted on a
report of every endpoint. With the 900 MHz constraints the script gives ECO 1's top +72.0 ps at SS, against +72.1 ps at
sign-off, and it applies the derates that the constraints set. At every level setup at FF is met by 82.3 ps or more, hold at SS by 22.2 ps or more, and shift mode by
1,803.4 ps of setup at SS and 8.8 ps of hold at FF.

.. list-table:: Released layouts at 1.000 ns, func mode
   :header-rows: 1

   * - level
     - setup at SS, WNS and TNS (ps)
     - failing endpoints at SS
     - hold at FF (ps)
   * - scatter tile
     - -24.6, -1,022.0
     - 126 of 9,330
     - +9.6
   * - point engine
     - -50.8, -2,619.6
     - 171 of 19,423
     - +8.8
   * - top
     - -39.0, -150.2
     - 9 of 10,967
     - +10.1
   * - flat, every level
     - -50.8, -6,854.8
     - 684 of 65,423
     - +8.8

The worst path of each kind was found by ``report_checks`` with ``-from``, ``-through`` or ``-to`` in the session of
``scripts/grade_start.tcl`` on the same runs, in func mode at SS.

.. list-table:: Worst paths by kind at SS
   :header-rows: 1

   * - kind
     - paths
     - slack (ps)
   * - tile, accumulate-and-forward loop and multiplier
     - addition (``product_3`` to ``magnitude_4``), alignment (``c_q`` to ``addend_3``), rounding (``mantissa_6`` to
       ``result``), leading zeros, normalization, ``result`` through the addend select to ``c_q``, multiplier
     - -24.6, -22.6, -23.7, -2.1, +73.9, +530.2, -22.3
   * - point engine, lanes
     - ``u_lane_0`` addition, ``u_lane_1`` multiplier, lane tag to ``u_inverse.chosen``, operand routes into the lanes
     - -50.8, -45.0, -20.0, +78.8
   * - point engine, weighting stage
     - its lane's addition, template selects, ring tail (result to ``assembled_point_rows``), input registers to the
       observation registers
     - -42.4, +49.2, +455.3, +708.3
   * - top, inputs
     - ``obs_count[0]`` to ``obs_count[30]``, ``obs_valid`` to ``obs_count[7]``, ``readout_ready``, ``scan_in``,
       ``map_in``, AXI4-Lite
     - -39.0, +6.8, +22.5, +48.4, +117.0, +199.5
   * - top, links and map stages
     - readout to a tile's ``rdo_ready``, point engine to the link head, map stage to stage, ``map_out``
     - +48.2, +70.6, +603.0, +86.8
   * - control and core clocks at 500 MHz
     - control to core, core to control
     - +331.4, +343.0

Vt plan
~~~~~~~

Most cells of the failing paths are LVT already. On the point engine's worst path 26 of the 31 cells, the launching
register among them, are LVT and carry 76% of the delay, and on the tile's 22 of 27 cells carry 68%. The kit's Liberty
gives the trade, as medians over common cells from INVx1 to SDFHx1, with delay at the tables' third slew and load and
leakage as the leakage_power value without a condition. At SS an LVT cell's delay is about 0.77 of its RVT twin's and an
SLVT cell's about 0.82 of its LVT twin's, so LVT on the point engine path's five RVT cells would gain about 54 ps, short
of the 20 ps repair margin. Leakage rises with every swap, since an LVT cell leaks 6.8 times its RVT twin at SS and 9.7
times at TT, and an SLVT cell 43.5 and 98.6 times. The rules are these:

* Synthesis maps to LVT and RVT at 1.000 ns. Registers keep that Vt, which the scan swap copies, and the clock gates
  and clock buffers are LVT as at 900 MHz.
* Layout repairs setup in two rounds after clock tree synthesis and after global routing (``flow/repair.tcl``). The
  first uses LVT and RVT, and SLVT is freed for a second only where the first leaves the flow's 20 ps setup margin unmet.
  RVT stays wherever timing is met, and hold repair, which runs after both rounds to the flow's 10 ps margin, buffers
  with LVT and RVT. Both margins are the flow's own, kept in hand for the routed wires; the sign-off asks for 0.
* The clock network, the ``ctrl_clk`` delay chain of RVT ``BUFx2`` cells among it, is left by repair as the tree
  builder and the balance step made it.

The SLVT share was estimated by a trial in the timing sessions of the starting point (``scripts/vt_trial.tcl``). At SS every RVT logic cell on a path
under the margin was replaced by its LVT twin, round after round until none was left, then every logic cell of the paths
still under it by its SLVT twin, and the result was timed at FF. The trial has no sizing, buffering or placement, so it
bounds only the Vt part of repair.

The synthesized counts below are those of the netlists that layout starts from, with the scan flops and the
synthesis's own buffers. The Size section's 17,644 is the tile's first synthesis, and its 17,197 counts the synthesized
logic left in the routed tile.

.. list-table:: Vt mix by synthesis (``build/LEVEL/REVISION/synth``) and by the trial
   :header-rows: 1

   * - level
     - synthesized cells and LVT share, at 1.111 and 1.000 ns
     - placed LVT share, before and after the trial
     - SLVT after the trial
     - setup at SS after LVT, after SLVT (ps)
     - hold at FF after the trial (ps)
   * - scatter tile
     - 17,394 (3.8%), 17,463 (6.4%)
     - 4.3%, 8.2%
     - 191 of 20,237 (0.94%)
     - -13.2, +20.8
     - +9.6
   * - point engine
     - 33,486 (5.3%), 33,850 (7.4%)
     - 6.2%, 9.0%
     - 413 of 38,516 (1.07%)
     - -36.2, +20.0
     - +5.3
   * - top
     - 13,279 (0.8%), 13,260 (1.1%)
     - 11.4%, 11.5%
     - 31 of 27,306 (0.11%)
     - -20.4, +22.5
     - +10.1

After LVT the paths under the margin end in the lanes' addition, rounding and multiplier stages (one at a point engine
port) and, at the top, in ECO 1's counters. The plan expects about 1% SLVT and 8 to 9% LVT in each partition, far below
the 25% limit, and a small SLVT share at the top, where the trial needed 31 cells, although its synthesis builds each
counter's clear into the counter where ECO 1 added a gate. Synthesis's own layout estimate meets 1.000 ns with 3, 1 and 7 ps to spare (tile, point engine, top), and the point
engine's 28.8 um2 more put it at about 56.3% (Floorplan), within 2 points of 56%.

Hold, clock trees and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold inside a level does not depend on the period, and the ports' minimum delays stay 0, so ECO 1's top gives +10.1 ps at
FF with the 900 MHz constraints and with the grade's. Hold between the two clocks is read flat across the hierarchy by
``make flat-timing``.
The trial leaves the tile and the top unchanged at FF. In the point engine the worst falls to +5.3 ps on the port-to-port
path from ``opr_req_kind`` to ``opr_req_ready``, whose port buffers became SLVT, and 7 endpoints lie under the 10 ps hold
margin against 6 before, which hold repair meets after the setup rounds.

The trees are built as under Clock trees, the top's bounded to 20 ps of skew as in every revision, and the grade
keeps the targets of ``scripts/clock_targets.tcl``. Insertion delay and skew follow from the outlines, the registers'
places and the buffers, which the grade keeps, and not from the period. The port delays count from the registers' mean
clock arrival, so insertion delay takes nothing from the port budgets. The release measured every ``core_clk``
register at 339.0 to 366.7 ps at SS with 27.6 ps of skew (targets 400 and 55 ps), the final top at 14.4 ps of skew at FF
(30 ps) and ECO 1's control registers at 12.3 ps at SS (15 ps). A tighter bound would cost levels, insertion delay and
hold buffers (Clock trees).

The power estimate starts from the final revision's at 900 MHz (integration notes, Power), as ECO 1's was not measured.
The cells' dynamic power scales with the frequency (1.111) and rises 2.8% at SS and 1.3% at TT with the trial's Vt, and
their leakage rises 20.5% and 36.4% (power reports of every level before and after the trial's swaps, with the same
activity). The SRAMs count 2.5 mW each.

.. list-table:: Power in func mode, SS and TT (mW)
   :header-rows: 1

   * - figure
     - final revision, 900 MHz
     - grade, 1.0 GHz, estimate
   * - cells, dynamic and leakage
     - 61.83 and 0.487, 78.29 and 0.040
     - 70.6 and 0.587, 88.1 and 0.055
   * - total with the SRAMs' 37.50
     - 99.81, 115.83
     - 108.7, 125.7

With every instance's power raised by the cells' dynamic factor at TT (1.126), the static IR drop would be 1.56% at the
top (1.39% in the final revision's sign-off run), 0.12% in the point engine and 0.20% in the tile, within the 2% and 1%
shares. This scales the SRAMs too, so it reads high; the grade's own figures are those of its sign-off runs.

Test ports in func mode
~~~~~~~~~~~~~~~~~~~~~~~

In func mode ``scan_en`` is held at 0, and the test ports carry nothing that the function reads. A ``scan_in`` port
reaches the SI pin of the first register of its chain, at the top or, through a partition's ``scan_in`` port, inside the
partition, and with the enable at 0 that register's mux takes D, so the value is never captured. A ``scan_out`` port is
driven by the QN of the last register of its chain, a functional register, so it toggles with that register and means
nothing outside. The paths are still timed, since a register's setup check at SI does not follow the case analysis of
its enable, and the func constraints give them the share that the specification gives every port without a budget of
its own (half the period, 500 ps outside at 1.000 ns), as the sign-off's constraint check requires. A path from a test
port at the top's south edge to a tile's ``scan_in`` then has what is left after the 500 ps outside and the tile's own
400 ps port budget, which is where the grade top's SLVT buffers went (``scan_in[12]`` to ``u_tile1/scan_in[0]``,
``u_tile1/scan_out[3]`` to ``scan_out[15]``). A tile's ``scan_out`` runs to its port at the top without a register,
through about 140 ps of buffered wire, so the tiles at 1.000 ns give their scan outputs 700 ps outside, where the other
outputs have 400 ps. With 400 ps the low-power tile's power recovery slowed the last scan register's output, and the
top's ``scan_out[15]`` and ``scan_out[23]`` missed flat setup by 9.0 ps at SS. A false path would need a proof that the
enable is at 0 in every func cycle and a written reason for each port.

Both modes hold ``scan_en`` and ``test_mode`` constant, so the timer gives the nets behind them no slew, while the
sign-off reads slew at every pin. In the tiles at 1.000 ns design repair therefore runs with their case analysis lifted
in the func mode (``repair_design_free`` in ``flow/repair.tcl``), since the grade tile's sign-off read 334.7 ps at a clock
gate's SE pin against 320. The low-power tile repairs once more, with hold, on the final global routes before the
detailed route, where the hold buffers and legalization had taken three SRAM write-data nets to 378.9 ps.

Spare cells
~~~~~~~~~~~

The grade is the revision that goes to tapeout next, and after tapeout a change made in metal alone costs a few masks
where any other costs a full set. Each level of the grade therefore carries spare cells, placed and tied off, that a
metal-only ECO can wire into the logic. The changes that this block is likely to need late are a decode (an address or a
state), a counter or status fix (a saturation, a clear, a flag), an enable or a gating term, a few extra registers, and a
hold buffer. These ask for wide AND and OR terms, a few two-input gates, inversion, a buffer to drive a long wire, and a
register or two. One cluster holds:

.. list-table:: Spare cluster
   :header-rows: 1

   * - cells
     - count
     - serves
   * - ``INVx1``, ``BUFx2``
     - 2, 2
     - inversion, hold delay, a longer wire
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - any two-input term
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - enables and gating
   * - ``AND4x1``, ``OR4x1``
     - 1, 2
     - decodes and wide detects (OR of flip-flop QN outputs)
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a mux or a set/clear term
   * - ``XOR2x1``
     - 1
     - a compare or a parity bit
   * - ``SDFHx1``
     - 2
     - registers, on the clock tree and the scan chains
   * - ``TIELOx1``
     - 2
     - each ties half of the cluster's inputs

Every spare is RVT, which leaks about a seventh of LVT at SS (Vt plan), and of the smallest drive that the router reaches
well (the ``xp`` cells stay barred). A cluster is 22 cells, 2.58 um2 and 9.6 um of row, laid out as two rows of about
4.8 um.

Clusters follow the level's data flow, not a grid. Flat synthesis keeps the module in every register's name, so after
global placement the registers of each module are grouped by k-means into one cluster for every 200 registers at the top,
400 in the point engine and 300 in the tile, and at least one for a module of eight registers or more. A module's
cluster that would land within a fifth of the reach of another is left out. This puts clusters on the top's control
registers and counters (``u_control_regs``, ``u_obs_input``), the observation input, the pair scheduler, the readout,
the link head and the tile links, and the map stages; in the tile along both lanes, on the operand store, the
sequencer and the line buffers; and in the point engine on both lanes, the input, context, camera, product, observation,
landmark-check and answer units, the inverse, the ring and the issue logic. Clusters are then added, one at a time at the
cell farthest from any, until every cell of the level has a cluster within the reach.

The reach follows from a route at 1.000 ns. At SS a spare x1 gate and its driver each slow by about 1.2 ps for every um of
wire that they drive (NAND2x1 about 6.6 ps/fF, wire 0.18 fF/um on M2), while the wire's own RC is under a picosecond up
to 10 um. Wiring a spare at distance L into a path therefore costs the spare's own delay, 15 to 60 ps, plus about 3 ps for
every um of L (4.1 ps behind a flip-flop at 5 um, 3.6 ps at 30 um), as OpenSTA gives it at SS with the flow's layer RC on hand-made netlists
of a driver, the spare and one load, each joined by L um of wire:

.. list-table:: Delay added by a spare at distance L, SS, M2
   :header-rows: 1

   * - L (um)
     - NAND2x1 to NAND2x1 to load
     - NAND2x1 to OR4x1 to load
     - SDFHx1 to BUFx2 to load
   * - 5
     - 14.9
     - 14.0
     - 18.1
   * - 10
     - 30.1
     - 27.4
     - 33.2
   * - 20
     - 61.7
     - 53.3
     - 60.0
   * - 30
     - 94.0
     - 80.0
     - 86.4

A change that must land on a path with 20 ps of slack has to find its spare within 5 um, which no sparing can promise
everywhere. The reach is set at 25 um, where the distance adds 65 to 95 ps and the spare its own delay, so that a one-gate
change fits any path with about 150 ps of slack. Paths with less take the nearest spare of the kind, or move the change
off the critical net (a registered term, as ECO 2 does), or let a ``BUFx2`` spare drive the longer wire. At 25 um the slew
at a spare's input stays near 100 ps, against the inputs' 320 ps limit.

Spares are built in the placement stage (``flow/spares.tcl``), after global placement and before the scan stitch. Each
gate's inputs are tied to one of its cluster's two ``TIELOx1`` cells (about 25 pins each) and its output is left open;
gates, tie cells and tie nets are marked dont_touch, so repair and buffering leave them as they are, and the dead-cell
sweep after placement keeps them. The spare registers are clocked by the ungated clock of the nearest register, ahead of
any clock gate, so they are sinks of the tree from the start and an ECO that takes one changes no clock wire. A spare
register left off the tree would need a clock net joined later, on the tree's M4 to M7 wires and at a skew that the tree
was not balanced for. The tree builder stops on a dont_touch register (ODB-0370), so the spare registers are not marked,
and only their tied data input keeps them unchanged. Their data inputs are tied low, their scan enables are on
``scan_en``, and the scan stitch orders them into the chains by place like every other scan register, so an ECO that
takes one keeps it scanned without a new chain. The chains grow by the spare registers (two a cluster), the shift check
then runs through them, and the reset check is unchanged, since a spare register has no reset and holds 0 from the first
clock edge. Spares add their leakage and the spare registers' clock pins, and no switching of their own.

The cost was estimated before the first layout with spares from the registers' counts in the synthesized netlists. The
top would get about 23 clusters by module, the point engine 24 and the tile 19, and the reach adds a few more where the
top's strips and the partitions' corners lie far from any register. At 22 cells and 2.58 um2 a cluster, that is 1.4 to 2%
of each level's placed cells before the clusters for reach and 0.5 to 1 point of utilization, which the utilization target does not count, since it
counts the synthesized cells. ``make checks`` gives both figures for the grade and holds the spares to 1% of the placed
cells or more, RVT, tied and open while free, and within the reach (``scripts/spares.tcl``). The figures of the layout
are in the grade's run record.

Clock trees with spares
~~~~~~~~~~~~~~~~~~~~~~~

The first layout of the grade with spares (release run of 1.3) missed the own clock targets of
``scripts/clock_targets.tcl`` where release 1.2 met them: in each tile one SRAM's clock pin came 46 ps after the
registers (skew 61.9 ps against 20), and the top's registers reached 399.2 ps at SS (380) and 254.4 ps at FF (240). The
causes, read on that layout and on trials (runs/grade_1ghz.rst, Clock targets with spares):

* The tile's SRAM clock pins lie at the SRAMs' north-west corners, which no row reaches, since the SRAMs stand at the
  north edge with a channel without rows to their west. The tree builder hangs the SRAMs on a macro tree of its own, and
  with the placement moved round the spares one SRAM's last buffer came to stand at the far side of another SRAM, whose
  wire then runs round it (112 um where the straight way is 28 um). The builder's estimate crosses the SRAM and does not
  see it.
* The top's tree balances the top's registers against each partition's pin plus the latency of the partition's view,
  and puts them at the partitions' latest register or after it. On the estimate that the builder balances with, the long
  trunk wires to the partitions read 22 to 25 ps slower than they are once extracted, and the buffers of the top's own
  branches, which are cells, do not; so once routed the top's registers come after the partitions', where the plan's
  targets put them 10 to 20 ps before (380 against 390 and 400 ps). The control clock, a chain of ``BUFx2`` balanced
  to the core clock's mean on the same estimate, comes about 40 ps after the top's core registers for the same reason.

The clock-tree stage therefore takes up to four steps after the tree is built. The first is taken in the tiles at
1.000 ns, the second in the tops of the base and final revisions (a lead of 20 ps), the grade and the low-power revision
(30 ps), the third in every top but the base's, the fourth in the tops of the final revision, ECO 1 and ECO 2:

* Tile, ``flow/macro_clock.tcl``: each SRAM clock pin leaves the macro tree for a clock buffer of its own on the row
  nearest the pin along a way that no SRAM blocks (beside the pin across the channel where rows stand there, else below
  the channel's mouth). Its feed, from the tree's nets, and its size are those that bring the pin's estimated arrival
  closest to the registers' mean plus 5 ps, since once routed the pins came 4 to 6 ps before their estimated place among
  the registers. The SRAMs' new clock nets are outside the timer's clock network and would be estimated as signal wires,
  9 to 13 ps slow on a 42 um wire up a channel, so while they are chosen every wire is estimated with the clock's M5
  values. The macro tree's buffers that then drive nothing go, and each tree buffer whose load changed takes the size
  that keeps the arrival at a register behind it as built, so that the registers keep theirs; sized by its own output
  arrival, a buffer passed a slower slew on and left its leaves 10 ps late. The SRAM buffers are then sized again
  against the same aim, since the resized tree buffers move their feeds.
* Top, ``flow/register_lead.tcl``: in each subtree of the tree that reaches top registers and no partition, a buffer that
  all of its registers lie behind and that is its driver's only load is taken out, or the subtree's root is fed from an
  earlier ungated net of the tree, whichever brings the subtree's registers nearest 30 ps earlier on the estimate; a
  subtree still more than 5 ps short gets one more round. Registers that share a leaf net with a partition's clock pin get
  a leaf buffer of their own. A subtree behind a clock gate is never fed from outside it. The partitions' pins keep their
  arrival, since nothing on their way changes. A change is kept only if it brings the subtree nearer the lead than it
  stands: in a second round a feed from a net that the first round had led moved 1,652 of ECO 1's registers 61.6 ps
  later. The tree is bounded to 20 ps of skew before the lead, so that the top's own registers stay within their 35 ps
  once the subtrees have moved by slightly different amounts. The 900 MHz tops lead by 20 ps: without a lead the final
  revision's registers came to 241.2 ps at FF (240) in the release run of 7c8d670.
* Top: the control clock's balance aims 20 ps before the core clock's mean on the estimate, one ``BUFx2`` (22.8 ps) less.
* Final and ECO tops, ``flow/trunk_sizing.tcl``: after the lead, each tree buffer on the way from the clock port to a
  partition's pin takes the size that brings the partitions' latest pin earliest on the estimate, in two rounds. The
  tree builder gave ECO 1's and ECO 2's tops trees about 35 and 20 ps later than those of the final revision and the
  grade on the same partitions and floorplans: the same buffers on the way to tile 1, but in smaller cells, and the
  tiles' branch on a net with 33.4 fF of wire to far top registers where the final revision's had 4.4 fF. The final
  revision's own tree came about 30 ps later once the top's ports took their handshakes through the reset gate (its
  registers to 383.4 ps and its control registers to 422.7 ps at SS, against 380 and 410). The ECO tops take no lead:
  on their layouts of that change the lead fed their registers' subtrees from nets 148 and 203 um away, which the
  estimate reads slow, and routed the registers came up to 57 ps ahead of the partitions'. The low-power top does not
  size its way: on a layout that did, its latencies were met, but the setup repair after the tree took out the buffer
  behind one input port, which the sign-off does not allow.

The clock gates of the grade's top are held in place while the tree is built: on a trial the builder moved two of the
readout's gates 70 to 86 um east of their registers, out of the spares' reach, which the spare check then failed. The
point engine's tree is unchanged: bounded to 20 ps on a trial, its registers' spread fell from 35.2 to 28.7 ps but its
latest register came 3 ps later, which the top balances against.

RTL
~~~

The grade takes ECO 1's RTL as it is, so its bench figures are ECO 1's (Throughput), and the tile keeps an element's dependent updates six cycles apart with the
accumulate-and-forward loop in its six stages. The starting point gives no reason for a change, since the Vt trial closes
its failures. The loop's six stages on the released tile have +530.2 ps (addend select), -22.6 (alignment), -24.6
(addition), -2.1 (leading zeros), +73.9 (normalization) and -23.7 ps (rounding), together +531 ps, so a dependent update
every six cycles holds at 1.000 ns without a further stage, and the failing stages need faster logic, not more time.
Should layout leave a lane stage short, logic can move from alignment or addition into the addend-select stage, which
keeps the six stages; that changes the RTL and is not planned. Any change needs a reason from a run record, is made for
the grade alone as a patch applied to a copy of the sources, as ECO 1's is, and must pass the bench that the sign-off
locks.

ECO 2
-----

ECO 2 makes OBS_COUNT stop at 0xFFFFFFFF and sets REVISION to 3 (interface manual, Saturating OBS_COUNT). The RTL patch
(``eco/eco2_rtl.patch``, applied to ECO 1's copy) has the structure that the grade's spare cells could build in metal:

* A register ``obs_count_full`` samples the AND of the counter's 32 bits at every edge of ``clk``, without a reset, and
  the counter counts an event only while it is low. The flag is one edge late, which is correct because events are at
  least three edges apart (an observation is three beats): after the edge at which the counter reaches the maximum the
  flag is set before the next event can come. After a clear the flag falls at W+2, before counting resumes at W+3, and
  after a core reset it is 0 from the second edge of the reset, long before the first event. An assertion in
  ``obs_input`` checks the spacing in every bench run on the RTL, and a formal proof on the module
  (``tests/formal``, SymbiYosys with smtbmc and z3) shows the spacing and the counter's next state for every value.
* REVISION is a constant of the read multiplexer, so bit 0 of the read data register is ORed with a read accepted at
  address 0x024.

ECO 2's top is laid out from its RTL at 1.000 ns with the grade's settings, spares and partitions, and keeps the base
revision's outline and pins. It was first made on the grade's routed top in metal alone, 21 spare gates and a spare
register wired into the logic with 87 nets routed again on M1 to M5, which ``eco/eco2.tcl``, ``flow/eco_metal.tcl``,
``scripts/def_splice.py`` and ``scripts/def_layers.py`` hold and which run at commit dbc0c94 (``runs/eco2.rst``). The
tile's third operand entry and the top's credit changed the grade's top, so a metal change of it no longer applies.

Low-power revision
------------------

The low-power revision (``REVISION=lp``) is the next full-mask tapeout of the 1.0 GHz part. It has ECO 2's function
(``OBS_COUNT`` stops at its maximum, ``REVISION`` reads 3), taken into its RTL from ECO 1's copy with ECO 2's RTL patch
and a power patch of its own (``eco/lp_rtl.patch``), and every level is laid out anew at 1.000 ns with the grade's
constraints, in the base outline with the base pins and pin order, and with spare cells as the grade has them. Its benches
are ECO 2's and run the same cases. Its target is power: the cells' power of the whole hierarchy at TT in the sustained
workload, SRAMs left out, at most 80% of the grade with spares', both measured as below, with every level signed off at
1.000 ns and the grade's own checks passing.

Power
~~~~~

Power is measured on the whole hierarchy in the sustained workload (``make power-run``). The top's bench runs
``eco2_workload`` (``eco1_workload`` for ECO 1 and the grade, whose case files are the same) on the routed netlists of
the top, the point engine and the four tiles, linked together, in four states from an unknown start. Every net's toggles
over the observations' window, the rising edges of cycles 327 to 87,881 (87,554 cycles, 1,004 observations at 87.21
cycles each; 327 to 87,077 before the tiles held three items), are read into the power analysis of the flat design with each level's extracted parasitics, in func mode
at SS, TT and FF, each corner in a session of its own. Every pin is annotated from the simulation; the pins on ungated
clock nets take their clock's activity, which the script holds to the simulated toggles within 1%. Each SRAM counts as
the specification's 2.5 mW and is left out of the cells' figure, since its Liberty view charges 1.345 pJ on every clock
edge whether it is enabled or not, and gating its clock would lower that figure without lowering a compiled memory's
power. The activity is that of a zero-delay run, so glitches are not counted, and one extraction serves every corner.

.. list-table:: Cells' power in the sustained workload, func mode (mW; SRAMs 37.5 mW apart)
   :header-rows: 1

   * - revision
     - SS
     - TT
     - FF
     - leakage at SS
   * - ECO 1, 900 MHz
     - 31.82
     - 39.71
     - 51.38
     - 0.459
   * - grade with spares, 1.000 ns
     - 35.82
     - 44.47
     - 57.51
     - 0.619
   * - ECO 2
     - 35.82
     - 44.47
     - 57.51
     - 0.619

ECO 2 changes metal on the counter's saturation alone, which the workload never reaches, so its figures are the grade's.
At TT the grade's 44.47 mW are 7.59 mW in the top's own cells, 13.74 mW in the point engine and 5.71 to 5.88 mW in each
tile, and by kind 20.73 mW in registers, 9.07 mW in the clock trees, 9.07 mW in other logic, 5.29 mW in repair and hold
buffers and 0.32 mW in spares. Leakage is 0.06 mW at TT, and SLVT cells draw 0.31 mW. The sign-off's own figures of
each level (``power_mw`` less the SRAMs' Liberty power) come from each level's own bench, whose cases work the tile's lanes
harder than the sustained workload does: 6.45 mW in each tile, 13.50 mW in the point engine and 7.57 mW in the top's
cells.

.. list-table:: Largest units of the grade, TT (mW; the four tiles together)
   :header-rows: 1

   * - unit
     - registers
     - mW
     - share
     - register changes a cycle
     - registers clocked a cycle
   * - tiles' two FMA lanes (``g_lane[*].u_lane.u_fma``)
     - 6,132
     - 14.53
     - 32.7%
     - 0.15
     - 1.00
   * - tiles' clock trees
     - 0
     - 4.85
     - 10.9%
     -
     -
   * - map pass-through (``u_map_pipe``)
     - 864
     - 4.17
     - 9.4%
     - 0.50
     - 1.00
   * - point engine's clock tree
     - 0
     - 2.67
     - 6.0%
     -
     -
   * - point engine's two FMA lanes
     - 1,524
     - 5.18
     - 11.7%
     - 0.26 to 0.28
     - 1.00
   * - point engine's weighting FMA (``u_input.g_weight.u_weight.u_fma``)
     - 762
     - 1.46
     - 3.3%
     - 0.09
     - 1.00
   * - top's clock tree
     - 0
     - 1.45
     - 3.2%
     -
     -
   * - tiles' lanes outside the FMA (``g_lane[*].u_lane``)
     - 1,476
     - 2.22
     - 5.0%
     - 0.04
     - 1.00

A unit's cells are those named in its instance, and a cell without a unit's name takes the unit of most of its loads.
The FMA registers of both partitions are clocked on every cycle and change on 9 to 28% of them, since a lane loads its
stages whether or not they hold a valid operation. For a landmark seen by six keyframes the four tiles' eight lanes issue
2,484 operations in about 520 cycles, so they idle about 40% of the time, and more for landmarks seen by fewer
keyframes; the point engine's lanes are busy about 75 of the 86.4 cycles of an observation. Their clock pins, the leaf buffers that drive them, and the logic between stages,
which an idle stage's changing operands keep switching, are the power that the revision recovers. The map pass-through
carries a new random word on every cycle of the workload, and its three stages without a handshake are the
specification's, so it stays as it is. The operand buffers of the tiles, the point engine's context, camera, product and
observation stores and the top's links already load behind clock gates, and are clocked in under 30% of the cycles.

Clock gating
~~~~~~~~~~~~

Each pipeline stage of the FMA lanes loads only when the operation entering it is valid. ``fp32_fma`` takes a clock for
each of its eight stages, and each user gates stage s with the valid bit of the operation in its cycle s, through a
``clock_gate`` whose test enable is ``scan_en``:

.. list-table:: Stage gates of the low-power revision
   :header-rows: 1

   * - unit
     - enable of stage s
     - registers behind the gates
   * - tile lane (two a tile), stages 0 to 7
     - ``valid[s]`` of the issue line
     - 826, with the row address of each stage
   * - tile lane, odd word, even and odd results
     - the element's valid, first or last pass and parity
     - 104
   * - point-engine lane (two), stages 0 to 7 and the delayed result
     - ``select != 0``, carried down a new 8-bit valid pipe with reset
     - 862 of 950
   * - weighting FMA, stages 0 to 7
     - any select bit set, carried down a new 7-bit valid pipe with reset
     - 762

930 of each tile lane's 951 registers are then behind a gate (97% of the tile's registers with the operand buffers),
and 87% of the point engine's; the tile's valid line and item fields stay on the free clock with their reset. The
accumulate-and-forward loop keeps its six stages and its one-cycle compare and select. Its consumer reads ``result``
one cycle after the valid producer loaded it, and issue within an item is continuous, so a held stage is never read by
a valid operation; the row-address compare and the write-back take an address only with the same operation's valid bit.
The new valid pipes are on the free clock with the lane's reset, the tags keep theirs, and no gated register has a reset.
In shift mode ``scan_en`` opens every gate, so the chains shift as before, and every gate's enable is a register output or
a small function of register outputs.

Flow timing against the sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's flow read its top at -166.4 ps at placement, -38.0 ps after the clock tree and -2.1 ps after global routing
where the sign-off gave +50.5 ps, and its second setup round took 486 SLVT cells for that. Timed on the same worst
endpoints (the union of each side's worst 200, matched by pin name), the flow's timer on the sign-off's own extraction
agrees with the sign-off within 1.4 ps at the tile and the point engine and 4.9 ps at the top's registers, and both apply
the same 5% derate and 33 ps uncertainty. The gap comes from three things:

* The global route's estimate holds 15 to 17% more wire capacitance than the extraction and 15 to 22% more resistance a
  micron, and its routes are 18 to 34% longer than the detailed router's. On the routed netlists it reads the worst
  endpoints 17.4 ps (tile), 25.5 ps (point engine) and 25.8 ps (top) worse than the sign-off, the clock's launch latency
  among it, and the placement estimate with propagated clocks 9 to 27 ps worse.
* Placement times ideal clocks on a netlist that is not yet repaired: the top's -166.4 ps is a scan input of a tile whose
  path the clock-tree stage's repair later halves.
* Port delays that count from a register's clock (``at_mean_arrival``) are taken from that register's early arrival
  with pessimism removal by the flow's timer, and from its late arrival without it by the sign-off. Every port of the top
  reads 36.4 ps worse in the flow for it, and the partitions' ports as much, so the flow's worst path of each level is a
  port's (the grade's tile reads +34.2 ps in the flow's final report against +73.2 ps at sign-off).

The 486 SLVT cells came in the second setup round at the clock tree (361) and after global routing (268, with 218 of the
first left). They are repair buffers, each on a path with at least +50.5 ps at sign-off (median +121.2 ps); swapped back
to LVT on the routed top, only 30 of them lie on paths that then fail (12 pair-scheduler endpoints, -11.4 ps).

The low-power revision's partitions therefore scale the estimate's layer and wire values to the extraction, 0.85 in
resistance and 0.86 in capacitance (``wire_rc_scale``, ``flow/rc.tcl``), which brings the global route's mean on the
routed netlists to within 7.2 to 7.9 ps of the sign-off, and repair to 15 ps of setup after global routing, the top's
registers' mean plus two standard deviations on the scaled estimate. The top keeps the grade's estimate and margins:
its clock steps were set on the unscaled estimate, and with the scaled one its earliest registers came too far ahead of
the partitions' for the whole tree's 45 ps at FF, and paths from the point engine to the readout, which the top times
through the point engine's view up to 38 ps better than flat timing does, missed flat setup (``runs/lp.rst``). The clock-tree stage keeps 20 ps, its mean plus two deviations at the point
engine (22.6 ps), and placement keeps none. The port delays' reference shifts the flow's reading both ways: output setup and input hold read about 36 ps
worse than at sign-off, and input setup and output hold about as much better, so the sign-off alone judges the ports, and
the power recovery leaves the inputs' cones as they are. On the point engine from the grade's power grid through global routing, these settings met both
rounds' margins with no SLVT cell, 5,357 LVT cells against 5,681 and 0.5% less cell area.

Cost
~~~~

The gates add 22 clock gates to each tile and 26 to the point engine, and the valid pipes 23 registers. Synthesized, the
tile has 17,214 cells and 4,792 um2 against the grade's 17,463 and 4,808 um2, and the point engine 33,815 cells and
9,937 um2 against 33,850 and 9,919 um2, since the hold multiplexers of the registers that had an enable go behind the gates.
The gated branches of each tree start at a gate that the tree builder balances against the free branches. Unbounded,
the tile's gated lane branches came up to 18 ps after its registers' mean, so the low-power tile's tree is bounded to the
tile's 20 ps of skew. Each enable is a register output or a few gates after one, and must reach the gate before the
gate's clock edge, which comes earlier than the registers' by the gated branch's buffers; the sign-off times that as a
gating check, and hold at the gates only grows. Test loses nothing: every gate is transparent in shift, every register stays on a chain
(stitched by place, as in every layout), and the reset check covers the new valid pipes. The saving follows the lanes' idle share: with the
tiles' lanes idle about 40% or more of the workload and the point engine's about 13%, the gates should take about 40% of
the tiles' FMA, lane and leaf-tree power (about 8 mW of 21.6) and a few tenths of a milliwatt to 1.5 mW in the point
engine, about 20% of the cells' power. The flow's margins should spare some repair buffers and the SLVT cells, and the
post-route recovery trades the slack that the sign-off leaves for higher Vt and smaller drive.

As built, the revision's cells draw 37.25 mW at TT in the sustained workload, 83.8% of the grade's 44.47 mW, so the 80%
target is missed (``runs/lp.rst``). The tiles' cells fell 24%, but the point engine's only 8% and the top's 6%: the gated
FMA stages are clocked in about half the cycles, and the logic between them switches as before while they hold
operations. The saving is the lanes' idle share of their registers' clock pins, leaf buffers and idle switching, as
planned, but the lanes idle less in the sustained workload than a single landmark's count suggests.
