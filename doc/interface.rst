=======================
Rodingite-MUD interface
=======================

The block has two AXI4-Stream ports on the core clock, a byte-serial register
ring on its own clock, and a scan interface. Every transfer on a stream or on
the ring takes place at a rising edge of the port's clock where valid and ready
are both high. The arithmetic behind the LLR values is given in the
specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 8 47

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     -
     - west
     - Core clock, 1105.92 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - west
     - Core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - west
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - west
     - Ring reset, active low
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - north
     - Input beat
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - north
     - Bit 0 marks the first beat of a PRB packet
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - north
     - Input beat valid
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - north
     - Last beat of a PRB packet
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - north
     - Input ready, driven by a register
   * - ``m_axis_tdata``
     - 64
     - out
     - ``clk``
     - south
     - LLR beat, one layer of one RE
   * - ``m_axis_tuser``
     - 8
     - out
     - ``clk``
     - south
     - Layer, modulation and first-beat flag
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - south
     - LLR beat valid
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - south
     - Last beat of a PRB
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - south
     - LLR ready
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - west
     - Ring byte valid
   * - ``ring_in_first``
     - 1
     - in
     - ``ring_clk``
     - west
     - First byte of a frame
   * - ``ring_in_data``
     - 8
     - in
     - ``ring_clk``
     - west
     - Ring byte
   * - ``ring_in_ready``
     - 1
     - out
     - ``ring_clk``
     - west
     - Ring input ready, driven by a register
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - east
     - Ring byte valid, driven by a register
   * - ``ring_out_first``
     - 1
     - out
     - ``ring_clk``
     - east
     - First byte of a frame, driven by a register
   * - ``ring_out_data``
     - 8
     - out
     - ``ring_clk``
     - east
     - Ring byte, driven by a register
   * - ``ring_out_ready``
     - 1
     - in
     - ``ring_clk``
     - east
     - Ready of the next node
   * - ``scan_en``
     - 1
     - in
     - both
     - west
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - 9
     - in
     - see text
     - west
     - Scan chain inputs
   * - ``scan_out``
     - 9
     - out
     - see text
     - west
     - Scan chain outputs, low while ``scan_en`` is low

Scan chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``. The
supply pins are described in the integration document.

Input stream
============

Every PRB and channel snapshot is one packet. ``s_axis_tuser[0]`` is high on
its first beat only, and ``s_axis_tlast`` is high on its last beat. Beats are
numbered from 0, and every 32-bit sample field holds ``{Q, I}`` with I in the
low 16 bits, each a Q3.12 two's complement value.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Beat
     - Contents
   * - 0 to 47
     - Channel. Beat ``b`` holds subcarrier ``sc = b / 4`` and receive antenna
       ``r = b % 4``. Bits ``[32c +: 32]`` hold ``H[sc][r][c]`` for layer column
       ``c`` = 0 to 3.
   * - 48
     - Noise word (below)
   * - 49 to 48 + 12S
     - Received vectors, subcarrier-major. Beat ``49 + sc * S + s`` holds
       ``y[sc][s]``, and bits ``[32r +: 32]`` hold its sample at receive
       antenna ``r``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - ``sigma``
     - Noise standard deviation, unsigned Q4.12
   * - ``[31:16]``
     - ``W``
     - Weight mantissa, unsigned
   * - ``[35:32]``
     - ``E``
     - Weight exponent, 0 to 15, so that ``1/sigma^2 = W * 2^E / 2^16``
   * - ``[50:48]``
     - ``S``
     - Data symbols in the packet, legal values 1 to 4

The other bits of the noise word are ignored. A packet is accepted when its
``s_axis_tlast`` is on beat ``48 + 12S`` with ``S`` from 1 to 4, so it has 61, 73,
85 or 97 beats. The layer count ``L`` comes from the configuration snapshot of
the PRB, and channel columns ``c >= L`` are read as zero. All four columns are
still sent.

A dropped PRB emits nothing. Its input bank is released and ``STATUS`` bit 1
is set. The rules are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Outcome
   * - ``s_axis_tlast`` before beat 48, so the noise word is missing
     - PRB dropped at its last beat
   * - ``S`` of 0, 5, 6 or 7
     - PRB dropped at its last beat
   * - ``s_axis_tlast`` on any beat other than ``48 + 12S``, including a packet
       longer than 97 beats
     - PRB dropped at its last beat
   * - ``s_axis_tuser[0]`` on a beat inside a packet
     - The packet in progress is dropped, and that beat starts a new PRB
   * - ``s_axis_tuser[0]`` and ``s_axis_tlast`` on the same beat
     - One-beat packet, dropped
   * - A beat without ``s_axis_tuser[0]`` outside a packet (after a core
       reset, or after a last beat)
     - Discarded without setting ``STATUS``

``s_axis_tready`` is low during a core reset and afterwards until the first
configuration snapshot has arrived. It also falls while the first beat of a
PRB waits for its snapshot, while output back-pressure stalls the pipeline,
and while no input bank is free. Beats accepted before it falls are held, not
lost.

LLR stream
==========

Every accepted PRB produces ``12 * S * L`` beats in input order. The REs come in
subcarrier-major order (subcarrier 0 symbol 0, subcarrier 0 symbol 1, up to
subcarrier 11 symbol ``S - 1``), and each RE gives one beat per layer for
layers 0 to ``L - 1``. ``m_axis_tlast`` marks the last beat of the PRB.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Contents
   * - ``m_axis_tdata[6b +: 6]``
     - LLR of bit ``b``, 6-bit two's complement from -31 to +31, for ``b``
       below the bits per symbol (2, 4, 6 or 8)
   * - other ``m_axis_tdata`` bits
     - Zero, including ``[63:48]``
   * - ``m_axis_tuser[1:0]``
     - Layer index
   * - ``m_axis_tuser[3:2]``
     - Modulation code (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM)
   * - ``m_axis_tuser[4]``
     - First beat of a PRB
   * - ``m_axis_tuser[7:5]``
     - Zero

Bit ``b`` follows the bit order of the modulation mapper of 3GPP TS 38.211,
section 5.1. Even bits belong to the I dimension and odd bits to the Q
dimension, and bits 0 and 1 are the sign bits. A positive LLR favours bit
value 0.

``m_axis_tready`` can be low in any cycle. The block keeps ``m_axis_tvalid``
and the beat until it is accepted, and it never drops a beat because of
back-pressure. With ``m_axis_tready`` held high the output never stalls the
pipeline.

Register ring
=============

The ring carries frames of three bytes from node to node. ``ring_in_first``
and ``ring_out_first`` are high on byte 0 only. The frame is addressed by hop
count, so both instances of the block are identical.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Byte
     - Bits
     - Contents
   * - 0
     - ``[3:0]``
     - Hop count
   * - 0
     - ``[4]``
     - 1 for a read, 0 for a write
   * - 0
     - ``[5]``
     - Acknowledge, set by the target
   * - 0
     - ``[7:6]``
     - Zero
   * - 1
     - ``[7:0]``
     - Register address
   * - 2
     - ``[7:0]``
     - Write data, or the read value on the way back

A node holds the frame being sent on ``ring_out`` and one complete frame behind
it, and it forwards frames in the order they arrived. Byte 0 of a frame is
presented at the ``ring_clk`` edge that takes its byte 2, or, if the frame
ahead is still being sent then, at the edge that takes that frame's last byte.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame arriving at the node
     - Action
   * - Acknowledge set
     - Forwarded unchanged
   * - Acknowledge clear, hop count not zero
     - Forwarded with the hop count decreased by one
   * - Acknowledge clear, hop count zero
     - This node is the target. A write updates the register, a read places
       the register value in byte 2, the acknowledge is set, and the frame is
       forwarded.
   * - First byte while a frame is incomplete
     - The partial frame is dropped, and the byte starts a new frame
   * - Byte without ``ring_in_first`` outside a frame
     - Discarded

A frame that returns to the ring controller with its acknowledge clear reached
no target. ``ring_in_ready`` is low from the edge that takes byte 2 of a frame
that must wait until the edge that presents it.
``ring_out_valid``, ``ring_out_first`` and ``ring_out_data`` hold until
``ring_out_ready`` takes the byte.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 8 11 48

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ``LAYERS``
     - ``[2:0]``
     - RW
     - 4
     - Layer count ``L``, 1 to 4. A write whose data byte is 0 or above 4 is
       acknowledged and ignored.
   * - 0x01
     - ``MODULATION``
     - ``[7:0]``
     - RW
     - 0x00
     - Modulation code of layer ``l`` in bits ``[2l+1:2l]``
   * - 0x02
     - ``LLR_SCALE``
     - ``[7:0]``
     - RW
     - 0x10
     - LLR scale, unsigned Q4.4 (0x10 is 1.0)
   * - 0x03
     - ``COMMIT``
     - none
     - W
     - none
     - A write of any value copies the three shadow registers into the
       published set in one ring cycle. Reads return 0.
   * - 0x04
     - ``STATUS``
     - ``[1:0]``
     - R
     - 0x01
     - Bit 0: the core is in reset. Bit 1: a PRB has been dropped since the
       last core reset (sticky).

Writes to ``LAYERS``, ``MODULATION`` and ``LLR_SCALE`` go to shadow registers,
and reads of these addresses return the shadows. The core uses only the
published set, which cannot be read. Unused bits read as zero. A write to
``STATUS`` or to any unused address is acknowledged and ignored, and a read of
an unused address returns 0. The reset values are loaded by a ring reset into
both the shadows and the published set.

``STATUS`` is a copy that the ring domain refreshes in every ring cycle through
synchronizers, so a read never waits for the core. It follows the core with a
delay of up to three ring cycles. Its reset value holds until the first
refresh after a ring reset. Bit 0 is certain to show a core reset when
``rst_n`` stays low for at least two ``ring_clk`` cycles, and a shorter core
reset can pass without it. The two bits pass separate synchronizers, so while
both change a read can show either bit old or new (0x03 or 0x00 when a core
reset follows a drop).

Configuration snapshot
======================

The core takes the published set by a snapshot, requested at the first beat of
every PRB and once after a core reset. The snapshot applies to the PRB whose
first beat requested it. That first beat, and every beat behind it, waits until
the snapshot has arrived.

A ``COMMIT`` takes effect at the ``ring_clk`` edge that presents its
acknowledged frame on ``ring_out``. The published set changes at that edge.
Which PRB it reaches depends on when that edge comes after the transfer of the
PRB's first beat (time 0 below), with ``T_c`` the core period and ``T_r`` the
ring period:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - ``COMMIT`` takes effect
     - Set of the PRB
   * - Before ``3 T_c + 2 T_r``
     - Always the new set
   * - From ``3 T_c + 2 T_r`` to ``3 T_c + 3 T_r``
     - Either the old or the new set, decided by the request synchronizer
   * - After ``3 T_c + 3 T_r``
     - Never the new set, which then reaches the next PRB

The first beat raises the snapshot request three core cycles after its
transfer, and the ring domain copies the published set at the second or third
``ring_clk`` edge after that. The first bound holds in every case. The second
assumes that the first beat enters an empty input skid and that ``advance``
stays high, and every stalled cycle moves it one core cycle later. At the
nominal clocks the bounds are 25.1 and 36.2 core cycles after the first beat.
The set of a PRB is never a mixture of an old and a new set.

The copy is held in the ring domain until the core has taken it and the
request and the acknowledge have fallen again, which is never earlier than
``5 T_c + 4 T_r`` after the first beat (49.2 core cycles at the nominal
clocks). This interval is the snapshot hold, and a ``COMMIT`` that takes
effect later than ``3 T_c + 3 T_r`` (with the assumption above) and no later
than ``5 T_c + 4 T_r`` after the first beat always lands in it. A ``COMMIT``
that takes effect during the hold changes the published set and not the copy,
so the PRB keeps the set that was copied before the ``COMMIT``, and the new set
reaches the next PRB, whose request is copied after the hold. This does not
depend on how long the ingest then takes to use the snapshot. The core loads
the held set once, when the acknowledge arrives, and keeps it through any
stall of the pipeline, for example under output back-pressure.

The testbench's config run at commit 53de856 sweeps a ``COMMIT`` across the
first beat of 28 PRBs. At the nominal clocks the PRBs took the new set up to
+20.3 core cycles and the old set from +31.0 core cycles. With a 40 ns core
clock the bounds are 3.5 and 3.75 core cycles, and the PRBs took the new set
up to +3.2 and the old set from +3.7 core cycles. The simulation has no
metastability, so a ``COMMIT`` inside the window takes the old set there.

Three more PRBs of the config run take a ``COMMIT`` inside their snapshot hold,
and the bench fails the run when the ``COMMIT`` takes effect outside the hold
bounds above. In the function checks run fn-2 the ``COMMIT`` took effect 41.7
core cycles after the first beat at the nominal clocks, 4.0 core cycles after
it with a 40 ns core clock, and 42.5 core cycles after it while
``m_axis_tready`` was held low from the fourth core cycle after the beat until
300 core cycles after the ``COMMIT``, with an LLR beat waiting for 343 cycles.
Each of the three PRBs kept the old set, and the PRB after it took the new set.

While the ring domain is in reset, requests are not answered and the PRB
waits, also when the ring reset comes after the request. After the ring reset
the request is answered with the default set. An answer that the ring domain
gave just before its reset can still reach the core up to the fourth ``clk``
edge after ``ring_rst_n`` falls, and the PRB then keeps that set.

Resets
======

Each reset acts through its two-flop synchronizer, at the edges from the third
after the pin falls through the second after it rises. ``s_axis_tready`` can
still take a beat at the first two ``clk`` edges after ``rst_n`` falls, and
``m_axis_tvalid`` can complete one at the first three. At every later edge of
the reset both are low, and ``m_axis_tlast`` and ``m_axis_tuser`` are zero.
``ring_in_ready`` and ``ring_out_valid`` can still transfer at the first three
``ring_clk`` edges after ``ring_rst_n`` falls and are low at every later edge
of the reset. A late capture of a pin adds one edge. A beat or byte taken at an
input then is lost with the traffic in flight. ``m_axis_tdata`` is not reset
and has no meaning while ``m_axis_tvalid`` is low.

``ring_rst_n`` must stay low for at least four ``ring_clk`` edges, which covers
a late capture of the pin. After a shorter pulse the core's copy of the ring
reset can end before the ring domain has cleared its acknowledge, and the core
can then take an answer that the ring domain gave before its reset later than
stated below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - During the reset
     - First cycles after the reset
   * - Core alone (``rst_n``)
     - Every PRB in flight is dropped without output and without setting
       ``STATUS`` bit 1. The LLR packet in progress is cut without
       ``m_axis_tlast``. ``STATUS`` reads 0x01 once refreshed if the reset is
       long enough for bit 0 to show it, and a shorter one can clear bit 1
       without bit 0 ever showing. The ring node, the registers and frames
       passing through are not affected.
     - ``s_axis_tready`` stays low until the first snapshot has arrived. Input
       beats are then discarded until a beat with ``s_axis_tuser[0]``.
       ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` stay low
       until the first LLR beat of a PRB accepted after the reset, which has
       ``m_axis_tuser[4]`` high.
   * - Ring alone (``ring_rst_n``)
     - The shadows and the published set return to their defaults and
       ``STATUS`` to 0x01. A frame held in the node is lost, and a frame being
       sent on ``ring_out`` is cut. The core keeps running, and PRBs that have
       their snapshot are not affected. From the fifth ``clk`` edge after
       ``ring_rst_n`` falls the core takes no snapshot, even one that the ring
       answered just before its own reset.
     - ``ring_in_ready`` stays low through the reset synchronizer's release and
       rises no earlier than the third ``ring_clk`` edge after ``ring_rst_n``
       rises. A byte offered before that is not taken. A PRB waiting for its
       snapshot gets the defaults.

A frame that was partly received when the ring reset came is lost, because its
remaining bytes arrive without a first byte and are discarded. A frame cut on
``ring_out`` is dropped by the next node at the next first byte. The ring
controller repeats a frame that does not return.

Conflicts
=========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Array write and back-substitution read of one factor-bank slot
     - The write waits until the slot has been read. A write to a slot that is
       still full is an error, and the testbench flags it.
   * - Write and read of one factor-bank macro in one cycle
     - The write proceeds, and the read is retried in the next cycle.
   * - Ingest and rotation array on the input-bank macros
     - They never use the same bank. The ingest writes one bank while the
       array reads the other, and a bank is written again only after the
       array has released it.
   * - ``COMMIT`` while a snapshot request is pending
     - The ``COMMIT`` is never lost. Once the ring domain has copied the
       published set for the request, the snapshot keeps that set and later
       requests return the new one, as given for the snapshot hold.
   * - ``COMMIT`` near the first beat of a PRB
     - The PRB gets the old or the new set, by the rule under the
       configuration snapshot.
   * - Two ring frames to one register
     - They take effect in ring order. The later write wins, and a read returns
       the value left by the frames before it.
   * - ``s_axis_tuser[0]`` inside a packet
     - The packet in progress is dropped, and a new PRB starts at that beat.
   * - Ring reset while a PRB waits for its snapshot
     - The PRB waits and gets the defaults after the ring reset, unless the
       core took an answer given before the reset by the fourth ``clk`` edge
       after ``ring_rst_n`` fell. The PRB then keeps that set.
   * - ``STATUS`` read and a change of the core state
     - The order is free within the refresh delay of ``STATUS``.
