===========================
Rodingite-MUD specification
===========================

Rodingite-MUD is the MIMO detector of one 100 MHz NR carrier with four receive
antennas and up to four layers. It is a sorted-QR MMSE successive-cancellation
detector. For every PRB and channel snapshot it takes twelve 4x4 channel
matrices, a noise word and up to 48 received vectors on a 128-bit AXI4-Stream,
and it returns 6-bit max-log LLRs for QPSK to 256-QAM on a 64-bit AXI4-Stream.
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
   :widths: 18 30 52 14

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - Ingest
     - ``mud_ingest``
     - Input port registers and 2-beat skid, framing and length check,
       column norms, sort and permutation, word assembly, input-bank writes
     - 3,500
   * - Input banks
     - ``mud_input_bank``
     - Four ``fakeram7_64x256`` macros, two per bank, ping-ponged by PRB
     - macros
   * - Rotation array
     - ``mud_rotation_array``, ``mud_cordic_engine``, ``mud_qr_schedule``
     - ``NUM_ENGINES`` CORDIC engines on a static triangular schedule and the
       working store of the subcarriers in flight
     - 31,000 at 7 engines
   * - Factor banks
     - ``mud_factor_bank``
     - Two ``fakeram_256x64`` macros, one per bank, holding R and the rotated
       observations in twelve subcarrier slots
     - macros
   * - Back-substitution
     - ``mud_backsub``
     - Layer detection from the strongest layer down, cancellation, slicing
       against the scaled constellation
     - 5,500
   * - Demapper
     - ``mud_demapper``
     - Max-log LLRs, SINR weighting, scaling, rounding and saturation
     - 4,500
   * - Output
     - ``mud_llr_output``
     - Layer reordering, beat packing, 2-beat output skid, the stall enable
     - 1,000
   * - Control
     - ``mud_ring_node``, ``mud_config``
     - Ring node, shadow and published registers, snapshot crossing, status
     - 1,500
   * - Wrappers
     - ``mud_sram_64x256``, ``mud_sram_256x64``, ``mud_clock_gate``,
       ``mud_sync``
     - Macros with the project models, ICG cells, two-flop synchronizers
     -

The cell counts are estimates. The first synthesis replaces them, and the
block as a whole is expected near 48,000 cells.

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
stage, and the operation latency is about 20 cycles. An engine runs four kinds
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
cycle later, so a vectoring feeds only the rotations issued in the cycle after
it. It can feed at most ``N - 1`` of them for ``N`` engines, because a cycle in
which all ``N`` engines rotate leaves none to vector for the next cycle. The
schedule therefore issues a vectoring again for every ``N - 1`` rotations it
feeds. A repeated vectoring has the same operands and gives the same direction
word. The total then becomes 320 operations at ``S = 4`` and ``N = 7``, and the
lower bounds on the array period in cycles per subcarrier are:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Engines
     - S = 1
     - S = 2
     - S = 3
     - S = 4
   * - 6
     - 26.7
     - 35.3
     - 45.3
     - 54.7
   * - 7
     - 22.3
     - 29.7
     - 37.1
     - 45.7
   * - 8
     - 19.5
     - 26.0
     - 32.5
     - 39.0

One RE every 12 cycles at ``S = 4`` allows at most 48 cycles per subcarrier, so
six engines cannot meet the rate. The parameter ``NUM_ENGINES`` accepts 6 to 8
and is 7 until the first synthesis. It is then set to whichever of 7 and 8
meets the period and comes nearer 48,000 cells.

Schedule generator
------------------

The schedule is static. A generator script packs it under the one-cycle
broadcast rule and the operand latencies, and writes the schedule tables that
are committed with it. For every ``S`` and ``N`` it reports the period reached
and the peak occupancy of the working store. It also gives collision-free
transitions between schedules of different ``S``, so PRBs of different ``S`` can
follow each other without draining the array. The build fails when the period
at ``S = 4`` is above 48 cycles, or when a slot of PRBs with ``S`` = 4, 4, 4, 1
needs more than 2,025 cycles per PRB.

Working store
-------------

One subcarrier's reduction spans about 220 cycles, so five to six subcarriers
are in flight. Each holds its R triangle and observation columns, 48 reals of
18 bits (864 bits) at ``S = 4``. The working store sits beside the engines and
is sized from the generator's peak occupancy report at the chosen ``N``. The
estimate until then is about 5,000 flip-flops.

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

Words for ``s >= S`` are neither written nor read.

Factor banks are handed over by slot, not by PRB. Every slot of each bank has a
full flag. The array writes a slot only while it is not full and sets the flag
with the slot's last word. Back-substitution reads only full slots and clears
the flag with the last read. The array can therefore start PRB n+2 while PRB n
is still read from the same bank. A whole-PRB hand-over would cost about 13.4
cycles per RE.

Read data appears two ``advance`` cycles after the request (the macro edge and
one register). A factor-bank macro has one port, so a read that meets a write
to the same macro is held for one cycle and the write proceeds.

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
max-log terms in the same scaled form.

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
#. The LLR terms of each dimension are exact:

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

Back-substitution always interleaves four REs, taken from consecutive
subcarriers when ``S < 4``, and holds up to four R factors. Each layer step of
one RE then has 12 cycles at every ``S``. It loads the next subcarrier's factors
while the current one runs, so it has no idle cycle between subcarriers or
PRBs.

Pipeline and stall
==================

Each PRB passes through three stages. While PRB n+2 is written into one input
bank, the rotation array reduces PRB n+1 from the other, and back-substitution
and the demapper work on PRB n from a factor bank. Every stage copies the PRB
descriptor (symbol count, layer count, modulations, LLR scale, noise figures,
twelve permutations) when it starts the PRB. A configuration change therefore
takes effect at a PRB boundary, and the ingest can take the next PRB's
descriptor while the previous PRB is still being emitted.

The ingest requests a configuration snapshot at the first beat of every PRB
and once after a core reset. The request and its acknowledge are levels in a
four-phase handshake, each passed through a ``mud_sync``. On seeing the
request, the ring domain copies the published set into a hold register and
raises the acknowledge. The core takes the held set, which is stable by then,
and drops the request, and the ring domain then drops the acknowledge. The
round trip is about 40 core cycles, well inside a PRB.

The output skid holds two beats. The register ``advance_q`` in
``mud_llr_output`` is the stall enable ``advance``. It is computed from the
registered ``m_axis_tready`` and the skid occupancy, and it is 1 when the skid
will hold at most one beat after the edge, so one more beat always fits. Every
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
* the output skid, its handshake control, the registered ``m_axis_tready`` and
  ``advance_q`` in ``mud_llr_output``,
* the two reset synchronizers,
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
FF for hold, with 5% OCV and 10% on the typical-only SRAM views.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is synchronized
by two flip-flops in its own domain (``u_core_reset_sync`` and
``u_ring_reset_sync``) into the active-high ``core_reset`` and ``ring_reset``.
Every flip-flop resets synchronously because the ASAP7 scan flip-flops have no
asynchronous reset. A clock gate in front of registers that reset includes
``core_reset`` in its enable so that the reset edge arrives.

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
that time. At ``N = 7`` a PRB at ``S = 4`` takes 576 cycles of back-substitution
(48 REs) and an ``S = 1`` PRB takes 12 array periods of 22.3 cycles, so the slot
needs::

   3 x 576 + 12 x 22.3 = 1,996 cycles per PRB

Below ``S = 4`` the array period sets the RE rate. At ``N = 7`` the bounds are
about 12.4, 14.9 and 22.3 cycles per RE for ``S`` = 3, 2 and 1.

The testbench measures the rate with a sustained workload (L = 4, S = 4, mixed
modulations, no back-pressure, at least 20 PRBs). It reports
``cycles_per_re`` over its steady-state window, which must be at most 12.0. A
second run with a 4, 4, 4, 1 slot reports the cycles per PRB, which must be at
most 2,025.

Floorplan
=========

The outline below is derived from the cell and macro estimates. The first
synthesis replaces the cell estimate, and the outline is fixed at RTL freeze.

The die is exactly 5:1, and the core is inset on every side by a margin of
four rows of 0.27 um (1.08 um). The starting utilization is 54% of standard
cells and macros over the core area. With an estimated 7,700 um2 of cells and
7,629 um2 of macros the core needs about 28,390 um2. A core of height ``h``
has a width of ``5 (h + 2.16) - 2.16`` um, which gives ``h`` = 74.49 um,
rounded up to 276 rows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Die
     - Core
   * - Height
     - 76.68 um
     - 74.52 um (276 rows)
   * - Width
     - 383.40 um
     - 381.24 um
   * - Area
     - 29,399 um2
     - 28,410 um2
   * - Utilization at the estimate
     -
     - 54.0%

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
   * - 10 to 170 um
     - The four input-bank macros on the south edge in two facing pairs, one
       pair per bank, with their read and write registers in each pair's pin
       channel. Ingest and sort in the north band, with the input stream pins
       and capture registers at its east end near x = 170 um.
   * - 170 to 230 um
     - The two factor-bank macros on the north edge. Back-substitution, the
       demapper and the output skid to the south, the LLR pins on the south
       edge, and the source of ``advance``.
   * - 230 to 381 um
     - The rotation array at full height. The working store and schedule sit
       at its west end next to the factor-bank macros, and the engines run as
       horizontal lanes with stage ``i`` of every engine at the same x. The
       ring-out pins are on the east edge.

The input stream is on the north edge and the LLR stream on the south edge.
Clocks, resets, scan and ring-in are on the west edge, and ring-out is on the
east edge. The LLR port group sits at the middle of the south edge, so
``advance`` reaches at most about 210 um each way. The stage alignment of the
engines turns the direction-bit broadcast into vertical wires no longer than
the core height. The input-bank read bus crosses the output section on M5 to
M7 and is pipelined.

Macros are placed on the manufacturing grid in R0 or MY orientation only,
because their pins are on M4 on one side edge. Their halos leave room for about
five hold buffers per pin. They block M1 to M4, so signals cross them on M5 to
M7.

The clock enters on the west edge and runs unloaded to a single root near
x = 190 um, between the two stream port groups, from which a balanced tree
is built in both directions. The registers on port paths sit on ungated leaves
with data-multiplexer enables, so their clock arrivals stay within the window
of 45 ps around the mean arrival.

The power grid has rails on M1 and M2, straps on M5 and M6, and straps on M8
and M9 that carry no signals. The supply pins of the block are its M9 straps.
Signals use M1 to M7. IR analysis assumes 3 mW for each macro, and the static
drop must be at most 3% on each rail.

References
==========

* "Design of Low-Power and Low-Complexity MIMO-OFDM Baseband Processor for High
  Speed WLAN Systems", section IV: column-norm approximation for sorting,
  division- and square-root-free QR and detection, simplified LLR computation.
