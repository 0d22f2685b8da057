===========================
Rodingite-MUD specification
===========================

Rodingite-MUD is the MIMO detector of one 100 MHz NR carrier with four receive
antennas and up to four layers. It is a sorted-QR MMSE successive-cancellation
detector. For every PRB and channel snapshot it takes twelve 4x4 channel
matrices, a noise word and up to 48 received vectors on a 128-bit AXI4-Stream,
and it returns 6-bit LLRs from simplified per-dimension max-log terms for QPSK
to 256-QAM on a 64-bit AXI4-Stream.
A byte-serial register ring on its own 100 MHz clock sets the layer count, the
modulation of each layer and the LLR scale.

The block is implemented flat in ASAP7 as the level ``mud`` (top module
``mud``) at 1105.92 MHz, a period of 904.2 ps. The SoC places two identical
instances, one per carrier, so nothing in the block differs between instances.
The block is kept flat because its two critical nets, the stall enable and the
direction-bit broadcast, would cross any partition boundary.

Ports, stream formats, registers, reset behaviour and the outcome of every
conflict are specified in the interface document. Chip integration is
described in the integration document.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``mud_ingest``
     - Input port registers and 2-beat skid, framing and length check,
       column norms, sort and permutation, word assembly, input-bank writes
   * - Input banks
     - ``mud_input_bank``
     - Four ``fakeram7_64x256`` macros, two per bank, ping-ponged by PRB
   * - Rotation array
     - ``mud_rotation_array``, ``mud_cordic_engine``, ``mud_qr_schedule``
     - ``NUM_ENGINES`` CORDIC engines on a static schedule and the working
       store of the subcarriers in flight
   * - Factor banks
     - ``mud_factor_bank``
     - Two ``fakeram_256x64`` macros, one per bank, holding R and the rotated
       observations in twelve subcarrier slots
   * - Back-substitution
     - ``mud_backsub``
     - Layer detection from the strongest layer down, cancellation, slicing
       against the scaled constellation
   * - Demapper
     - ``mud_demapper``
     - Simplified max-log LLRs, SINR weighting, scaling, rounding and
       saturation
   * - Output
     - ``mud_llr_output``
     - Layer reordering, beat packing, 2-beat output skid, the stall enable
   * - Control
     - ``mud_ring_node``, ``mud_config``
     - Ring node, shadow and published registers, snapshot crossing, status
   * - Wrappers
     - ``mud_sram_64x256``, ``mud_sram_256x64``, ``mud_clock_gate``,
       ``mud_sync``
     - Macros with the project models, ICG cells, two-flop synchronizers

Size
----

The block was estimated at 48,000 cells before synthesis. The synthesized
sizes are recorded in the run record "First full synthesis" and in the run
list that goes with it.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Estimate
     - synth-3 (commit 45061fa, 7 engines)
     - synth-4 (commit a16d27e, 8 engines)
   * - Standard cells
     - 48,000
     - 129,028
     - 112,105
   * - Standard-cell area
     - 7,700 um2
     - 17,382 um2
     - 15,690 um2
   * - Flip-flops
     - about 16,000
     - 19,459
     - not recorded

synth-3 ran on per-S schedule tables at seven engines, and synth-4 on the
single packed table at eight engines described below. In synth-3 the rotation
array held 13,570 of the 19,459 flip-flops (70%). The back-substitution
change of commit 16532ad came after synth-4 and has not been synthesized yet.
The planned size is 143,000 cells at eight CORDIC engines, taken from the
synthesis of the frozen RTL (143,384 cells at commit e89e9ba, size check of
signoff-4). The 48,000 of the requirements was an estimate made before the
engine count was set by throughput. The synthesized count may reach 1.5 times
the plan (214,500 cells). The design is neither padded nor cut to move the
count. The die area is held between 50,430 and 50,450 um2, which the frozen
outline below (50,440.97 um2) meets, and it does not change during closure.

Number formats and rounding
===========================

All arithmetic is fixed point and bit-exact against the reference model in
``model/``.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Quantity
     - Bits
     - Format
     - Use
   * - Channel and received samples (I, Q)
     - 16
     - signed Q3.12
     - sign-extended to 18 bits on entry
   * - Store word
     - 18
     - signed Q5.12
     - every value between units
   * - Engine word
     - 22
     - signed Q7.14
     - inside a CORDIC engine only
   * - Noise deviation ``sigma``
     - 16
     - unsigned Q4.12
     - zero-extended to 18 bits
   * - Weight mantissa ``W`` and exponent ``E``
     - 16 and 4
     - unsigned
     - ``1/sigma^2 = W * 2^E / 2^16``
   * - ``LLR_SCALE``
     - 8
     - unsigned Q4.4
     - 0x10 is 1.0
   * - Scaled diagonal ``u`` and LLR gain ``g``
     - 18
     - unsigned, 12 fractional bits
     -
   * - LLR
     - 6
     - signed integer
     - clamped to -31 to +31

Every narrowing rounds half away from zero and then saturates. With ``n`` the
number of bits dropped (``n`` at least 1) and ``b`` the width kept::

   rhaz(a, n)   = sign(a) * floor((|a| + 2^(n-1)) / 2^n)
   sat(a, b)    = min(max(a, -2^(b-1)), 2^(b-1) - 1)
   sat_u(a, b)  = min(max(a, 0), 2^b - 1)

LLRs saturate symmetrically to -31 and +31, so -32 is never emitted. An
arithmetic right shift inside the engine keeps the word width and is not a
narrowing.

CORDIC engine
=============

Every engine is a circular CORDIC with a quadrant pre-rotation, 16
micro-rotations and a constant gain correction. Each of these is one pipeline
stage, and the schedule counts 21 cycles from the issue of an operation to the
first use of its result. An engine runs four kinds
of operation: phase vectoring, real vectoring, and the rotations that apply the
direction word of either. A vectoring computes its direction word, and a
rotation takes the word from the vectoring that it follows.

The operands enter as ``x_e = 4 * x`` and ``y_e = 4 * y`` in the 22-bit engine
word. Two integer bits of headroom cover the gain of about 1.647 and the
magnitude of a complex 18-bit operand, so the engine word cannot overflow.

The quadrant pre-rotation is the first stage. A vectoring chooses ``q = 0`` when
``x_e >= 0``, ``q = 1`` when ``x_e < 0`` and ``y_e >= 0``, and ``q = 2`` when
both are negative. ``q = 1`` maps ``(x, y)`` to ``(y, -x)`` and ``q = 2`` maps it
to ``(-y, x)``. A rotation applies the ``q`` of its vectoring.

Micro-rotations ``i = 0`` to 15 follow, one per stage. A vectoring sets
``d_i = 1`` when ``y < 0`` and ``d_i = 0`` otherwise. With ``>>>`` the
arithmetic shift::

   d_i = 0:   x' = x + (y >>> i),   y' = y - (x >>> i)
   d_i = 1:   x' = x - (y >>> i),   y' = y + (x >>> i)

The direction word of a vectoring is ``{q, d_0, ..., d_15}``, 18 bits.

The last stage removes the gain and returns to the store word with one
rounding of the exact product::

   out = sat(rhaz(v * 39797, 18), 18)      for v = x and v = y

The CORDIC gain after 16 micro-rotations is::

   K16 = prod(i = 0..15) sqrt(1 + 2^(-2i)) = 1.6467602578654548
   2^16 / K16 = 39796.93, rounded to 39797

The shift by 18 bits divides by the 2^16 of the constant and by the factor 4 of
the engine entry, so the result is again Q5.12.

Ingest and column sorting
=========================

The ingest ranks the four layer columns of every subcarrier by an L1 norm and
stores them permuted, so that the layer detected first is the strongest. The
norm replaces the Euclidean column norm of sorted QR by the sum of the absolute
real and imaginary parts, as in the sorting step of "Design of Low-Power and
Low-Complexity MIMO-OFDM Baseband Processor for High Speed WLAN Systems",
section IV.

For column ``c`` of subcarrier ``sc``::

   n_c   = sum(r = 0..3) |I(H[r][c])| + |Q(H[r][c])|      (exact, 20 bits)
   key_c = {c < L, n_c}

Columns ``c >= L`` are replaced by zero on entry, and their key has a leading
0, so unused columns always take the lowest positions. The columns are sorted
by ascending key, and equal keys keep ascending ``c``. ``perm[p]`` is the
original column at position ``p``. Position 3 holds the strongest used column
and is detected first. The permutation of a subcarrier packs into 8 bits with
``perm[p]`` at bits ``[2p+1:2p]``.

Sorted QR by the augmented matrix
=================================

The rotation array computes, for every subcarrier, the triangular factor R of
the MMSE-augmented channel together with the rotated observations ``z``. It
uses no divider and no square root. Inside the array the columns are the
sorted positions ``p = 0`` to 3, followed by one column ``j = 4 + s`` for every
received vector ``s``.

The noise rows enter first, as the initial state::

   R[k][k] = sigma,   R[k][j] = 0 for j > k,   z[k][s] = 0

The four channel rows then enter in receive-antenna order ``i = 0`` to 3. Row
``i`` is ``[H[i][0..3], y[0..S-1][i]]`` in sorted column order, with complex
18-bit elements. Array row ``k = 0`` to 3 takes the row vector ``h`` (from the
input for ``k = 0``, from array row ``k - 1`` otherwise) and runs these
operations:

#. Phase vectoring on ``(Re h_k, Im h_k)``. Its ``x`` output is ``a = |h_k|``.
#. For every ``j`` from ``k + 1`` to ``3 + S``, a phase rotation of
   ``(Re h_j, Im h_j)`` with that direction word, giving ``h'_j``.
#. Real vectoring on ``(R[k][k], a)``. Its ``x`` output is the new ``R[k][k]``.
#. For every ``j`` from ``k + 1`` to ``3 + S``, two real rotations with that
   direction word: ``(Re R[k][j], Re h'_j)`` gives the new ``Re R[k][j]`` and
   ``Re h''_j``, and ``(Im R[k][j], Im h'_j)`` gives the new ``Im R[k][j]`` and
   ``Im h''_j``.
#. The elements ``h''_j`` with ``j > k`` pass to array row ``k + 1``.

The result of a subcarrier is ``R[k][k]`` (real, not negative), ``R[k][j]`` for
``j = k + 1`` to 3 (complex) and ``z[k][s]`` (complex). Because the outcome of
every operation is fixed by its operands, every valid schedule gives the same
bits.

Operation count
---------------

Array row ``k`` has ``c_k = 3 - k + S`` columns to the right of its boundary.
It needs two vectorings and ``3 c_k`` rotations per channel row, so a
subcarrier needs::

   4 * sum(k = 0..3) (2 + 3 c_k) = 104 + 48 S

operations, 296 at ``S = 4``.

The direction bits of a vectoring reach the engines that rotate with them one
cycle later, so a vectoring feeds only the rotations issued exactly one cycle
after it, and at most ``N - 1`` of them for ``N`` engines. A vectoring with
more rotations than that is issued again, with the same operands and the same
direction word. The phase vectoring of array row 0 is always issued twice,
once for the channel columns and once for the observation columns, which come
from the second input-bank word. With these repeats a subcarrier takes 320
operations at ``S = 4`` and 160 at ``S = 1`` for seven or eight engines.

Schedule
--------

The schedule is static and is generated by ``model/qr_schedule.py``, which
writes ``mud_qr_schedule``. One channel row is packed on a ring of ``P / 4``
cycles, where ``P`` is the period of the array in cycles per subcarrier, and
the four rows of a subcarrier follow each other at an odd multiple of the
ring. Each ring position then stands for four phases of the period, one per
row, so every engine runs the same operations in every row and every
subcarrier. A vectoring group is packed so that its rotations issue exactly
one cycle after it. Every register of the working store is written by one
engine output, so the store has no write multiplexer.

The generator's report for a table of its own at every ``S`` gives these
periods in cycles per subcarrier:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Engines
     - S = 1
     - S = 2
     - S = 3
     - S = 4
   * - 6
     - 28
     - 36
     - 48
     - 56
   * - 7
     - 24
     - 32
     - 40
     - 48
   * - 8
     - 20
     - 28
     - 36
     - 40

Tables for different ``S`` collide in the engines and the store, so a PRB of
another ``S`` must wait until the subcarriers of the old table have drained.
The generator computes this wait for every ordered pair of ``S`` values, 209
to 236 cycles beyond one period at eight engines. It then runs the start rule
of the hardware over a sequence of 4, 4, 4, 1 slots and over four random
sequences of ``S`` and checks every timeline for collisions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 4, 4, 4, 1 slot, cycles per PRB
     - 7 engines
     - 8 engines
   * - One ``S = 4`` table for every ``S``
     - 2,304
     - 1,920
   * - A table per ``S``
     - 2,517
     - 2,130

The budget is 2,025 cycles per PRB, so the array has eight engines and one
``S = 4`` table. Its period is 40 cycles per subcarrier at every ``S``. For
``S < 4`` the observation columns ``s >= S`` are zero in the input bank, and
rotations of zero operands give zero, so the results are exact. The generator
exits with an error and writes no table when the period at ``S = 4`` is above
48 cycles, when the 4, 4, 4, 1 slot needs more than 2,025 cycles per PRB, or
when a timeline collides. Run with ``--engines 7 --only`` it stops with::

   ERROR no table set meets the S=4 period of 48 and the 4,4,4,1 slot of 2025 cycles at 7 engines

``NUM_ENGINES`` is 8, and the generated ``mud_qr_schedule`` stops elaboration
for any other value.

Working store
-------------

The reduction of one subcarrier spans 300 cycles in the eight-engine
``S = 4`` table, so up to eight subcarriers are in flight. The generator
allocates the working store from the live values of that table and reports
its size:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Engines (``S = 4`` table)
     - Span (cycles)
     - Peak live values
     - Store registers
   * - 6
     - 360
     - 162
     - 239
   * - 7
     - 352
     - 172
     - 248
   * - 8
     - 300
     - 139
     - 213

A store register of 18 bits is shared only by values with the same producing
engine output and the same readers, which keeps every operand select at 16
inputs or fewer. The 213 registers at eight engines are 3,834 flip-flops. The
figures in this section are from ``python3 model/qr_schedule.py`` at commit
53de856, whose output matches the committed ``mud_qr_schedule``.

Memories
========

The four input-bank macros form two banks of two macros. A bank holds one PRB
as 512-bit words, the low macro bits ``[255:0]`` and the high macro bits
``[511:256]``. The ingest fills the banks alternately by accepted PRB and writes
a bank only after the array has released it.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Word
     - Address
     - Contents (32-bit ``{Q, I}`` entries)
   * - Channel of ``sc``
     - ``{0, sc[3:0]}``
     - entry ``(r, p)`` at bits ``[(4r + p) * 32 +: 32]``, receive row ``r``,
       sorted position ``p``
   * - Vectors of ``sc``
     - ``{1, sc[3:0]}``
     - entry ``(s, r)`` at bits ``[(4s + r) * 32 +: 32]``, zero for ``s >= S``

The two factor-bank macros form two banks of one macro, used in PRB order like
the input banks. Slot ``j`` holds subcarrier ``j`` in the 16 words from address
``16 j``. Word ``w`` holds reals ``3w``, ``3w + 1`` and ``3w + 2`` at bits
``[17:0]``, ``[35:18]`` and ``[53:36]``, and bits ``[63:54]`` are zero.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Real index
     - Contents
   * - 0 to 3
     - ``R00``, ``R11``, ``R22``, ``R33``
   * - 4 to 15
     - real and imaginary parts of ``R01``, ``R02``, ``R03``, ``R12``, ``R13``,
       ``R23`` in that order
   * - ``16 + 8s + 2k``
     - ``Re z[k][s]``
   * - ``17 + 8s + 2k``
     - ``Im z[k][s]``

The array writes all 16 words of a slot at every ``S``, and back-substitution
does not read the words for ``s >= S``.

Factor banks are handed over by slot, not by PRB. Every slot of each bank has a
full flag. The array writes a slot only while it is not full and sets the flag
with the slot's last word. Back-substitution reads only full slots and clears
the flag with the last read. The array can therefore start PRB n+2 while PRB n
is still read from the same bank. A whole-PRB hand-over would cost about 13.4
cycles per RE.

Read data appears two ``advance`` cycles after the request (the macro edge and
one register). A factor-bank macro has one port, so a read that meets a write
to the same macro is held for one cycle and the write proceeds.
Back-substitution reads the observations up to two REs ahead into two staging
entries, and it issues the reads of the next RE without waiting for the data of
the one before, so a write burst of the array (up to six cycles) does not
delay a layer step at ``S = 4``, where back-substitution sets the block's rate.
At smaller ``S`` the array sets the rate, and a held R read can still cost a
back-substitution slot without slowing the block.

The macros are wrapped by ``mud_sram_64x256`` and ``mud_sram_256x64`` (macro
instance ``u_macro``). The project models used in simulation write the word as
given, where the kit model ORs it in. A macro updates ``rd_out`` only at a clock
edge with ``ce_in`` high, and a write edge loads ``rd_out`` with the word's
previous contents, which no unit uses. Each macro is clocked from its stage
clock gate, so a stalled macro sees no edge and its read data holds through the
stall.

Back-substitution and demapping
===============================

Back-substitution and the demapper work in the division-free form of "Design of
Low-Power and Low-Complexity MIMO-OFDM Baseband Processor for High Speed WLAN
Systems", section IV. The QR is division- and square-root-free, decisions
compare the cancelled observation with the constellation scaled by the
diagonal instead of dividing by it, and the LLR is simplified to per-dimension
max-log terms in the same scaled form. These terms do not follow every change
of slope of exact max-log. For the sign bit of 16QAM and above ``t0 = v`` stays
linear at every amplitude, where exact max-log changes slope beyond the first
threshold (for 16QAM it becomes ``2(v - u)`` for ``v > 2u``).

Each modulation has a level count ``M`` per dimension and a normalization
``A = round(2^16 / sqrt(n))``:

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 15 15 20

   * - Code
     - Modulation
     - Bits
     - ``M``
     - ``n``
     - ``A``
   * - 0
     - QPSK
     - 2
     - 2
     - 2
     - 46341
   * - 1
     - 16QAM
     - 4
     - 4
     - 10
     - 20724
   * - 2
     - 64QAM
     - 6
     - 8
     - 42
     - 10112
   * - 3
     - 256QAM
     - 8
     - 16
     - 170
     - 5026

For one RE (subcarrier ``sc``, symbol ``s``) the working observation of
position ``p`` is ``z_p = z[p][s]``. Positions are processed from ``p = 3``
down to 0. Unused positions are processed in the same way and emit nothing.

#. ``layer = perm[p]``, the modulation is the layer's field of ``MODULATION``,
   and ``A`` is its normalization.
#. ``u = rhaz(R[p][p] * A, 16)``, which fits 18 unsigned bits.
#. Each dimension ``v`` (``Re z_p`` and ``Im z_p``) is sliced to an odd integer
   ``m = -(M - 1) + 2 * #{k in -(M/2 - 1) .. (M/2 - 1) : v >= 2 u k}``.
#. The LLR terms of each dimension are computed exactly, without rounding:

   * ``t0 = v``
   * 16QAM: ``t1 = 2u - |v|``
   * 64QAM: ``t1 = 4u - |v|``, ``t2 = 2u - |t1|``
   * 256QAM: ``t1 = 8u - |v|``, ``t2 = 4u - |t1|``, ``t3 = 2u - |t2|``

#. The gain is ``g = min(2^18 - 1, rhaz(u * W * LLR_SCALE * 2^E, 20))``, which
   is ``u * (1/sigma^2) * LLR_SCALE`` with 12 fractional bits. Because
   ``u^2 / sigma^2`` is the scaled post-detection SINR of the layer, this is the
   SINR weighting.
#. ``llr(d) = min(max(rhaz(t_d * g, 24), -31), 31)`` for each dimension.
#. For every ``q < p`` the decision is cancelled, with ``A`` of position ``p``:
   ``w = (rhaz(Re R[q][p] * A, 16), rhaz(Im R[q][p] * A, 16))`` and
   ``z_q = sat(z_q - w * (m_I + j m_Q), 18)`` per component, using the exact
   complex product.

A positive LLR favours bit value 0. Bit ``b = 2d`` is the I term ``d`` and bit
``2d + 1`` the Q term ``d``, which is the NR bit order of each modulation.

Back-substitution starts a layer step every 3 cycles, for positions 3, 2, 1
and 0 in turn. Four REs are therefore in flight, taken from consecutive
subcarriers when ``S < 4``, each layer step of an RE has 12 cycles, and one RE
completes every 12 cycles at every ``S``. The scaled factors of two
subcarriers are double-buffered, and each step stage carries the values its
RE still needs. The next subcarrier's factors and the next RE's observations
are loaded while the current ones are used, so no step is idle between
subcarriers or PRBs while the factor bank keeps up.

Pipeline and stall
==================

Each PRB passes through three stages. While PRB n+2 is written into one input
bank, the rotation array reduces PRB n+1 from the other, and back-substitution
and the demapper work on PRB n from a factor bank. Every stage copies the PRB
descriptor (symbol count, layer count, modulations, LLR scale, noise figures,
twelve permutations) when it starts the PRB. A configuration change therefore
takes effect at a PRB boundary, and the ingest can take the next PRB's
descriptor while the previous PRB is still being emitted.

The units hand PRBs on by these handshakes, and both sides count a transfer
only in a cycle with ``advance`` high:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Signal
     - From, to
     - Rule
   * - ``prb_valid``, ``prb_take``
     - ingest, array
     - The ingest presents the descriptor of a PRB whose last input-bank word
       is written. ``prb_take`` is asserted only in an ``advance`` cycle with
       ``prb_valid`` high, when the array starts subcarrier 0 of that PRB.
   * - ``bank_release``
     - array, ingest
     - Returns an input bank after the last word of subcarrier 11 has been
       read. It is asserted only in ``advance`` cycles.
   * - ``desc_valid``, ``desc_take``
     - array, back-substitution
     - The array queues a descriptor at the first write of the PRB's slot 0.
       Back-substitution takes it before it reads that PRB's slot 0, and the
       array counts ``desc_take`` only in ``advance`` cycles.

The ingest requests a configuration snapshot at the first beat of every PRB
and once after a core reset. The request and its acknowledge are levels in a
four-phase handshake, each passed through a ``mud_sync``. On seeing the
request, the ring domain copies the published set into a hold register and
raises the acknowledge. The core takes the held set, which is stable by then,
and drops the request, and the ring domain then drops the acknowledge. A core
reset does not clear a request in flight. The request stays up until its
acknowledge arrives, and that answer is discarded, so the snapshot taken after
a core reset answers a request raised after it. The
round trip takes two to four ring cycles and a few core cycles, well inside a
PRB. The interface document states which ``COMMIT`` reaches which PRB.

The output skid holds two beats. The register ``advance_q`` in
``mud_llr_output`` is the stall enable ``advance``. It is computed from
``m_axis_tready`` and the skid occupancy, and it is 1 when the skid will hold
at most one beat after the edge, so one more beat always fits. Every
core-domain register outside the free-running list below updates only in a
cycle with ``advance`` high, and every clock gate takes ``advance`` at the next
edge. The ingest is included, so under output back-pressure ``s_axis_tready``
falls one cycle later and the input skid absorbs the beats in flight. An input
pause only starves the pipeline, and the valid bits then close the stage clock
gates without involving ``advance``.

The direction bit of micro-rotation ``i`` of a vectoring is registered in the
stage of micro-rotation ``i`` of that engine (``direction_q`` in
``mud_cordic_engine``). In the next cycle the same stage of every engine
rotating for the same matrix row uses it. Each engine takes the bit of every
stage from the engine that the schedule selects. The quadrant ``q`` is
broadcast in the same way.

Both nets span the strip, so wire rather than logic depth sets their delay.
Neither takes a timing exception. The constraints group them as ``advance``
and ``direction`` so that every timing run reports their slack.

Free-running registers
----------------------

These registers are not gated by ``advance`` (about 300 flip-flops):

* the input port registers, the input skid and its handshake control in
  ``mud_ingest``,
* the output skid, its handshake control and ``advance_q`` in
  ``mud_llr_output``,
* the three reset synchronizers,
* the synchronizers of the configuration and status crossings,
* every register of the ring domain.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` at 904.2 ps, ``ring_clk`` at 10 ns, asynchronous to each other
     - ``scan_en = 0``
   * - ``shift``
     - ``clk`` and ``ring_clk`` at 10 ns
     - ``scan_en = 1``

The constraints name the clock on port ``clk`` ``clk`` and the clock on
``ring_clk`` ``ring_clk`` in both modes, and they are written in ps and fF. The
clock uncertainty is 27 ps for setup and 8 ps for hold. Crossings and the
asynchronous reset inputs are bounded by ``set_max_delay
-ignore_clock_latency`` of at most one core period, with ``set_false_path
-hold``. Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at
FF for hold, with 5% OCV and 10% on the typical-only SRAM views. The block is one flat
level with no hardened partition, so its sign-off timing is flat timing.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is synchronized
by two flip-flops in its own domain (``u_core_reset_sync`` and
``u_ring_reset_sync``) into the active-high ``core_reset`` and ``ring_reset``.
A third synchronizer (``u_ring_reset_core_sync``) brings ``ring_rst_n`` into the
``clk`` domain, where it clears the acknowledge synchronizer of the snapshot
handshake while the ring domain is in reset.
Every flip-flop resets synchronously because the ASAP7 scan flip-flops have no
asynchronous reset. A clock gate in front of registers that reset includes
``core_reset`` in its enable so that the reset edge arrives.

Skew budget
-----------

Two path groups cross the strip in one core cycle without exceptions. The
``direction`` group carries the direction bits of a vectoring micro-rotation
from ``g_micro[k].direction_q`` of one engine to the matching stage of every
engine on the same matrix row. The ``advance`` group carries the stall
decision from the stream handshake registers to every clock-gate enable. The
launch and capture registers of both groups can sit at any two points of the
strip, so they hang on different branches of the tree, and a capture clock
that arrives early takes its lead straight off the cycle.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Item at SS
     - Budget
     - Note
   * - Period of ``clk``
     - 904.2 ps
     - 1105.92 MHz
   * - Setup uncertainty
     - 27 ps
     - from the constraints
   * - Launch-to-capture skew on any path of the two groups, capture early
     - 45 ps
     - 5% of the period, equal to the port registers' window
   * - Data path with setup time, ideal clocks
     - 832 ps
     - period less uncertainty and pair skew

The budget binds the tree and the placement together. At placement, with ideal
clocks, the two groups must show at least 45 ps of setup slack, and after the
tree the skew on the launch and capture pair of each of their worst 100 paths
must stay within 45 ps. Skew in the other direction, with the capture clock
late, helps setup and is limited only by hold at FF. The global skew of ``clk``
over all sinks is reported beside the pair skew, but only the pair skew on
these paths costs cycle time.

Design for test
===============

Every flip-flop is scanned. Eight chains in the ``clk`` domain and one chain in
the ``ring_clk`` domain are stitched after placement, so no chain mixes clocks
and no lockup latch is needed. Every clock gate is an ICG cell
(``ICGx1_ASAP7_75t_R``) behind ``mud_clock_gate``, with ``scan_en`` on its test
enable. The scan outputs are gated by ``scan_en`` and stay constant in
functional mode.

Every pipeline stage group sits behind a clock gate enabled by ``advance`` and
its valid bit, including the ingest, back-substitution, the demapper and the
output reorder. Only the free-running registers stay clocked while stalled.
The stalled power, with the block stalled and both streams paused, must be at
most 18% of the full-load power of the sustained workload. At most 32% of the
cells are SLVT.

Throughput
==========

A carrier of 273 PRBs at 30 kHz carries 273 x 12 subcarriers x 28,000 symbols
per second, which is 91.7 M RE/s. At one RE every 12 cycles the block detects
1105.92 MHz / 12 = 92.16 M RE/s.

A slot lasts 0.5 ms, or 552,960 cycles, which is 2,025 cycles per PRB. A slot
with 13 data symbols in channel snapshots of 4, 4, 4 and 1 symbols must fit in
that time.

The array reduces one subcarrier every 40 cycles at every ``S``, which is
480 cycles per PRB. Back-substitution completes one RE every 12 cycles. The
RE rate is therefore set by back-substitution at ``S = 4`` and by the array
below it:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Cycles per RE
     - S = 1
     - S = 2
     - S = 3
     - S = 4
   * - Array, 40 / S
     - 40
     - 20
     - 13.33
     - 10
   * - Back-substitution
     - 12
     - 12
     - 12
     - 12

At ``S = 1`` the block detects one RE every 40 cycles, because every
``S = 1`` RE needs a channel update of its own. The estimate of 22.3 cycles
per subcarrier at ``S = 1`` that was made at seven engines assumed a table per
``S``, and the transitions between such tables miss the slot budget. A
4, 4, 4, 1 slot keeps the array busy for 4 x 480 = 1,920 cycles per PRB and
back-substitution for 3 x 576 + 144 = 1,872 cycles, so the array sets the
slot at 1,920 cycles per PRB, within the 2,025 allowed.

The testbench measures the rate from the LLR stream. The workload run
(L = 4, S = 4, mixed modulations, 22 PRBs, no back-pressure) reports
``cycles_per_re`` over a steady window from the first beat of its third PRB
to the last beat of its twelfth. The slot4441 run reports the cycles per PRB
between the ends of 4, 4, 4, 1 groups, and the symbols run the cycles per RE of
runs of ``S = 1`` and ``S = 3`` PRBs. These testbench runs at commit 53de856
gave:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Run
     - Figure
     - Result
     - Limit
   * - workload
     - ``cycles_per_re``, 480 REs in 5,751 cycles
     - 11.981
     - 12.0
   * - slot4441
     - ``cycles_per_prb``
     - 1,919.6
     - 2,025
   * - symbols
     - ``cycles_per_re_s1``
     - 39.991
     -
   * - symbols
     - ``cycles_per_re_s3``
     - 13.330
     -

Floorplan
=========

The flow derives the outline from the synthesized netlist, so it follows the
netlist at RTL freeze. The die is exactly 5:1, and the core is inset on every
side by a margin ``m`` of four rows of 0.27 um (1.08 um). The core area ``A``
is the area of the standard cells and macros over a utilization of 54%. A core
of height ``h`` is ``5 (h + 2m) - 2m`` wide, so ``5 h^2 + 8 m h = A`` and::

   h = (sqrt(64 m^2 + 20 A) - 8 m) / 10

``h`` is rounded up to whole rows, the die height is ``h + 2m`` and the die
width five times that.

The RTL was frozen at commit c6cc346, whose synthesized netlist held
18,874.1 um2 of standard cells and 7,628.9 um2 of macros and fixed the
outline below (floorplan stage of run place-8). This outline is the goal on
``die_area_um2`` for the specification's limits. After the freeze an RTL
change needs a reason from a report, a review finding or a failing test,
given in its commit. One such change followed, for the sign-off ``rtl``
check (commits 6f59573 and e89e9ba): the RTL stores only the flip-flops
that synthesis keeps. Its netlist holds 18,768.0 um2 of standard cells and
gives the same outline at 53.71% (floorplan stage of run place-11).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Die
     - Core
   * - Height
     - 100.44 um
     - 98.28 um (364 rows)
   * - Width
     - 502.20 um
     - 500.04 um
   * - Area
     - 50,440.97 um2
     - 49,143.9 um2
   * - Aspect
     - 5.0000
     -
   * - Utilization
     -
     - 53.71%

Its floorplan check reported::

   PASS utilization: 53.71% of 49143.9 um2 (target 54%)
   PASS aspect: die 502.200 x 100.440 um, 5.0000

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Macro
     - Count
     - Size
     - Area
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8 um
     - 6,224.4 um2
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0 um
     - 1,404.5 um2

The strip is arranged along the data flow, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - x from the core's west edge
     - Contents
   * - 0 to 10 um
     - Clock, reset, scan and ring-in pins, reset synchronizers, ring node and
       configuration registers
   * - 10 to 45 um
     - Input bank 0, its two macros stacked at the west end in MY
       orientation, one on the south edge and one on the north edge, with the
       pins facing east
   * - 45 to 210 um
     - Ingest and sort, with the input stream pins and capture registers near
       x = 200 um on the north edge, and the read and write registers of
       bank 0 at the macros' pin edge
   * - 210 to 270 um
     - The two factor-bank macros on the north edge. Back-substitution, the
       demapper and the output skid to the south, the LLR pins on the south
       edge, and the source of ``advance``.
   * - 270 to 455 um
     - The rotation array at full height. The working store and schedule sit
       at its west end next to the factor-bank macros, and the engines run as
       horizontal lanes with stage ``i`` of every engine at the same x. The
       ring-out pins are on the east edge.
   * - 455 to 490 um
     - Input bank 1, its two macros stacked at the east end in R0
       orientation, with the pins facing west

The 4.7 um gap between the two macros of a bank is a hard placement blockage.
It leaves the horizontal layers free for the clock and the west-edge pins,
and it keeps out cells that could reach their neighbours only over the
macros.

The plan put the four input-bank macros side by side on the south edge in two
facing pairs, between 10 and 170 um and later between 10 and 200 um. Global
routing of that arrangement overflowed above the macros (6,374 after 30
rounds in run grt-2), because they block M1 to M4 over most of that length and the shared write bus and the
read data of bank 0 had to cross them on M6, the only horizontal layer left.
Stacking each bank at one end of the strip leaves the middle of the strip open
on every layer. Turning the macros so that their pins face north instead
halved the overflow, but the router found no access point on the turned pins.
The run record of grt-2 gives the figures of these trials (fp-1 to fp-3).

The input stream is on the north edge and the LLR stream on the south edge.
Clocks, resets, scan and ring-in are on the west edge, and ring-out is on the
east edge. The LLR port group sits at the middle of the south edge, so
``advance`` reaches at most about 235 um each way. The stage alignment of the
engines turns the direction-bit broadcast into vertical wires no longer than
the core height. The read buses of the input banks cross the strip on M5 to
M7 and are pipelined.

Macros are placed on the manufacturing grid in R0 or MY orientation only,
because their pins are on M4 on one side edge. Their halos leave room for about
five hold buffers per pin. They block M1 to M4, so signals cross them on M5 to
M7.

The clock enters on the west edge and runs through two repair buffers, with
no other load, to the root of the tree, which the tree builder places near the
centre of the sinks' span (x = 253 um in final-8 of the third pass), and from
which the tree is balanced in both directions. Before the tree is
built, every clock gate that drives more than 24 registers is split by
location into copies with the same enable, each next to its own group of
registers, so that the branch under a gate stays short. The registers on
port paths sit on ungated leaves with data-multiplexer enables, so their
clock arrivals must stay within the window of 45 ps around the mean arrival.

The power grid has rails on M1 and M2, straps on M5 and M6, and straps on M8
and M9 that carry no signals. M6 and M8 run in the same direction, so sparse M7
straps every 21.6 um join them. Signal routing on M7 keeps the tracks between
these straps. The supply pins of the block are its M9 straps.
Signals use M1 to M7. IR analysis assumes 3 mW for each macro, and the static
drop must be at most 3% on each rail.

References
==========

* "Design of Low-Power and Low-Complexity MIMO-OFDM Baseband Processor for High
  Speed WLAN Systems", section IV: column-norm approximation for sorting,
  division- and square-root-free QR and detection, simplified LLR computation.
