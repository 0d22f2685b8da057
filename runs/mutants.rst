Surviving mutants
=================

The mutants check draws 30 mutants over all modules and 20 in control logic.
Two control mutants have survived every run since ci-3. The draw numbers them
by their place in the RTL, so the same two mutants carry other numbers after
an edit elsewhere.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - ci-3, commit c6cc346
     - 30 of 30
     - 18 of 20
     - 111, 113
   * - 0d5c54f with a bound checker in the bench
     - 30 of 30
     - 18 of 20 (3 proved equivalent, 1 set aside)
     - 111, 113
   * - fn-2, RTL of e89e9ba with the bench and cases of this record
     - 30 of 30 (1 set aside)
     - 18 of 20 (3 proved equivalent, 1 set aside)
     - 110, 112
   * - fn-3, RTL of 74c5c30 with the alignment and snapshot_reset runs (9aa4f4a)
     - 30 of 30 (1 set aside)
     - 18 of 20 (3 proved equivalent, 1 set aside)
     - 110, 112

fn-3 is ``signoff run signoff/mud.toml --only coverage,mutants -j 6`` on
9aa4f4a, after ``--only bench`` passed all 16 items there. Both checks passed
(lines 98.85%, branches 97.75%), and the survivors are the same two mutants,
now at ``rtl/mud_backsub.sv:1245`` and ``rtl/mud_config.sv:186``. The cases
below are those of 74c5c30.

fn-2 is ``signoff run signoff/mud.toml --only design,bench,coverage,mutants
-j 4`` on the working tree described here. It passed all four checks::

   PASS  mutants      2 of 2 items passed, 591 s
           note: survivor 110 (control): rtl/mud_backsub.sv:1222: u_backsub.step_active[1] inverted in 'step_active[5] & (step_position[5] == 2'(entry + 1))', in the logic of u_backsub.copy_enable
           note: survivor 112 (control): rtl/mud_config.sv:173: u_config.capture stuck at 1 as the condition of 'if (capture) begin', in the logic of u_config.cfg_layers

Mutant 110 cannot change any port in any cycle, by the argument below.
Mutant 112 can change a port only with a core period of at least 4 ns, more
than four times the operating one, and at the operating clocks it changes
nothing. Neither has a test that kills it. Line numbers are those of the RTL
at e89e9ba.

Back-substitution copy enable (110)
-----------------------------------

The check names the flattened bit ``step_active[1]``, which is element 5 of
the unpacked array. In the mutated netlist of fn-2 the inverted register is
the fifth stage of the ``step_active`` shift register, and the gate that it
feeds compares ``step_position[5]`` with 2. The mutant therefore inverts
``step_active[5]`` in ``copy_enable[1]`` only, the enable of the copy from the
f2 registers into f1 (``copy_clk[1]`` for ``f1_valid``, ``copy_data_clk[1]``
for the f1 data).

Every register involved is clocked only in cycles with ``advance`` or
``core_reset`` high, so the counts below are in such cycles and a stall moves
nothing relative to anything else. ``step_active[k]`` and ``step_position[k]``
are the cycle-zero flag and the slot delayed by ``k`` cycles.
``step_position[5] == 2`` holds in three consecutive cycles n0 to n0+2, and
``step_active[5]`` is high only in n0, which is cycle 2 of slot 3. The design
copies at the end of n0. The mutant copies at the ends of n0+1 and n0+2 and not
at n0. The cases are:

Values written
   ``f1_valid`` takes ``step_token[5]``, which is ``f2_valid`` five cycles
   earlier, and the f1 data take the f2 data when that token is set. f2 is
   written only at the ends of n0-9 and n0+3 (``copy_enable[2]``), so
   ``f2_valid`` and the f2 data are constant from n0-8 to n0+3. Both versions
   write the same values, and f1 is equal in both from n0+2 on.

Readers in cycle n0+1
   n0+1 is cycle 0 of slot 0. The token select (``step_token[0]``), the entry
   multiplexer (``c0_*``) and through it the demapper hand-over registers
   (``ls_*``) and the first slicing stage all select f0 in slot 0. The f0 copy
   reads f1 only when ``step_position[5] == 1``, and in n0+1 it is 2. The
   cancellation operands read f1 only for a stage 4, 5 or 6 that is active
   with a position above its index. In n0+1 only stage 6 is active, at
   position 2, so ``mac_in_valid`` is low and the operand registers are not
   clocked. No other logic reads f1.

Core reset
   The step registers still hold their values in the first cycle of a core
   reset, and ``core_reset`` in the enable of ``copy_clk[1]`` clears
   ``f1_valid`` in both versions. A reset that starts in n0+1 with ``advance``
   high, or in n0+2, comes after the mutant's copy, and f1 is equal. A reset
   that starts in n0, or right after n0 in a cycle with ``advance`` low, comes
   after the design's copy but clears the step registers before the mutant
   copies the data. ``f1_valid`` is 0 in both, but the f1 data then differ
   until the next copy that carries a token. In slot 1 the entry multiplexer
   passes them to ``ls_*`` with ``ls_used``, ``ls_prb_first_re`` and
   ``ls_prb_last_re`` low. The demapper clocks its data registers only for a
   used step, so only the layer and modulation code in its tags differ, with
   ``used`` low. The output reorder pushes a beat only for a used entry, and
   the four steps of one RE carry the same token, because each f stage takes
   its token from the stage before it and a core reset clears them all
   together with the reorder's ``used`` bits. An RE with a step of token 0 in
   slot 1 therefore has no used step at all and gives no beat.
   ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` load only with a
   beat, and ``advance`` follows only the beats. The first copy with a token
   overwrites the f1 data in both versions before any used step reads them.

Scan
   ``scan_en`` is low in functional mode, and the RTL ties ``scan_out`` low.

No port differs in any cycle, from any start, so the mutant is equivalent.
The check's proof of it ran out of its time limit without a verdict, which
the check counts as a survivor. With the mutant applied by hand to a scratch
copy of ``rtl/mud_backsub.sv``, all ten bench runs end with ``BENCH PASS``.
An earlier probe at c6cc346 kept the mutant's f1 registers beside the real
ones through all ten runs. They differed only in slot 0, cycle 0, and none of
the 2,174 to 6,537 f1 reads per run took a differing value. That probe
pointed at the wrong slot reported 648 bad reads. The probe is not in the
repository.

Configuration capture (112)
---------------------------

With ``capture`` stuck at 1 in ``if (capture)`` (``rtl/mud_config.sv:173``),
``cfg_layers``, ``cfg_modulation`` and ``cfg_llr_scale`` copy the hold
registers of the ring domain in every core cycle outside a core reset, instead
of once when the acknowledge arrives. ``ready_q`` still follows the real
capture. The ingest loads the three registers only in an ``advance`` cycle
with ``request_q & cfg_ready``, and ``cfg_ready`` rises in the cycle after a
capture and stays high until the ingest has loaded them. Every load therefore
follows a capture, and the two versions load different values only when the
hold registers are written after the capture and before the load. The ring
domain writes them only when it copies the published set, at a ``ring_clk``
edge with the synchronized request high and ``ack_q`` low. The cases are:

``COMMIT``
   A ``COMMIT`` writes the published set and never the hold registers, also
   during the snapshot hold. The bench tests this (below), and it does not
   reach the mutant.

Output stall
   After a capture the core keeps its request low while ``cfg_ready`` is high.
   ``ack_q`` stays high until the ring domain has seen the request fall, and
   no request rises again before the load, so the ring domain makes no new
   copy, however long the stall.

Core reset
   A core reset clears ``cfg_ready``, so no load follows a capture before it.
   A request in flight at the reset stays up until its acknowledge arrives,
   and that answer is discarded (``stale_q``): ``ready_q`` stays low, and the
   mutant's copy of it is overwritten by the capture of the next request,
   which is raised only after that acknowledge has fallen. No load comes in
   between.

Ring reset
   The core's copy of the ring reset clears its request and the acknowledge
   synchronizer, and the ring domain clears ``ack_q`` and the request
   synchronizer. A request is raised again only while ``cfg_ready`` is low,
   so no load can follow a capture from before the ring reset with hold
   registers written after it. The ring reset must last four ``ring_clk``
   edges, so the core's copy ends after the ring domain has cleared ``ack_q``,
   and an old acknowledge cannot reach the core after the reset.

The mutant therefore changes no output at the operating clocks, whatever the
length of the ring reset pulse. A differential simulation (mutant-probe-1,
not in the repository) ran ``mud_config`` and its mutated copy side by side
with the reset synchronizers of ``mud``, a model of the ingest's request and
load, random ring writes and ``COMMIT`` frames, random stalls of 1 to 600
cycles, and each reset alone in pulses at random times (core resets of 1 to
200 core cycles, ring resets in the range of the table, one every 0.2 to
20 us, or every 0.2 to 0.4 us where marked). It compared the loaded values at
every PRB snapshot, and counted the captures of an answer given before a ring
reset from the fifth ``clk`` edge after ``ring_rst_n`` fell:

.. list-table::
   :header-rows: 1

   * - Core period
     - Ring reset pulses
     - Runs
     - PRB snapshots
     - Ring resets
     - Snapshots that differ
     - Late captures
   * - 0.9042 ns
     - 0.1 to 60 ns
     - 12
     - 115,165
     - 1,180
     - 0
     - not counted
   * - 0.9042 ns
     - 0.1 to 10 ns
     - 12
     - 114,921
     - 1,170
     - 0
     - not counted
   * - 0.9042 ns
     - 0.1 to 10 ns, every 0.2 to 0.4 us
     - 12
     - 104,710
     - 34,333
     - 0
     - 229
   * - 0.9042 ns
     - 30 to 60 ns, every 0.2 to 0.4 us
     - 12
     - 103,384
     - 32,811
     - 0
     - 0
   * - 2.9, 4, 5, 6, 10 and 27 ns
     - 0.1 to 60 ns
     - 72
     - 700,780
     - 66,664
     - 0
     - not counted
   * - 6 and 10 ns
     - 0.1 to 10 ns
     - 24
     - 233,884
     - 20,137
     - 0
     - not counted
   * - 40 ns
     - 0.1 to 60 ns
     - 12
     - 114,391
     - 43,740
     - 1
     - not counted
   * - 40 ns
     - 0.1 to 10 ns
     - 12
     - 114,779
     - 44,009
     - 1
     - not counted
   * - 40 ns
     - 30 to 60 ns, every 0.2 to 0.4 us
     - 12
     - 72,408
     - 228,502
     - 0
     - 0

Both differing snapshots come from the first of the three cases, at a core
clock where ``3 T_c < 2 T_r`` fails. Ring reset pulses of 7.9 and 9.6 ns fall
between two core edges, so the core never sees them, and it takes the
acknowledge at the third edge after ``ack_q`` rose. In the first, the ring
domain, out of its reset, copies the defaults 15 ns after that capture::

   53739014.900 ring_rst_n 0
   53739022.800 ring_rst_n 1
   53739065.236 core edge: ring_reset_core 0 core_request_q 1 ack_core 1 capture 1 ready 0 request_q 1 cfg 10f mutant 3cd
   53739080.236 ring edge: ring_reset 0 request_ring 1 ack_q 1 hold 400 published 400
   probe: differ at 53739265.236 ns: design 3 cd 3e mutant 4 00 10

The design keeps the set answered before the ring reset (3 layers), and the
mutant, stalled until 53739225 ns, loads the defaults. Such a pulse is shorter
than the interface document allows, and the bench runs its ring resets at the
nominal clocks, where no pulse length shows the mutant. The mutant survives.
The late captures at the nominal clocks, all after pulses shorter than three
ring cycles, are why the interface document now requires that length of
``ring_rst_n``.

A checker bound into ``mud_config`` does see the mutant (it failed all ten
runs at c6cc346 when the three registers copied the hold registers after the
first core reset), but the mutants check simulates a flattened netlist in
which the bound checker has no instance, and the design check rejects a bind
because a bench must not reach inside the design::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/mud_config_check.sv:35 bind mud_config

With the mutant applied by hand to a scratch copy of ``rtl/mud_config.sv``,
all ten bench runs end with ``BENCH PASS``.

Snapshot hold in the bench
--------------------------

The interface document states which PRB a ``COMMIT`` reaches when it takes
effect during the snapshot hold. The model applies such a ``COMMIT`` after the
open PRB's snapshot and stops with an error when no PRB is open, and the case
generator lists that PRB with the old set only. Three PRBs at the end of the
config case carry such a record: at the nominal clocks, with a 40 ns core
clock, and with ``m_axis_tready`` held low from the fourth core cycle after the
first beat until 300 cycles after the ``COMMIT``, so that the ingest loads the
snapshot long after the ``COMMIT``. The bench sends the frame at the first
ring edge three core cycles after the beat is taken. It fails the run when the
``COMMIT`` takes effect outside the hold bounds or when the stall held no LLR
beat. In fn-2:

.. list-table::
   :header-rows: 1

   * - PRB
     - Core clock
     - ``COMMIT`` after the first beat
     - Hold bounds
     - Set
   * - 37
     - 0.9042 ns
     - 41.7 cycles
     - 36.2 to 49.2 cycles
     - old, PRB 38 new
   * - 39
     - 40 ns
     - 4.0 cycles
     - 3.75 to 6.0 cycles
     - old, PRB 40 new
   * - 41, an LLR beat held for 343 cycles
     - 0.9042 ns
     - 42.5 cycles
     - 36.2 to 49.2 cycles
     - old, PRB 42 new

Checks seen to fail
-------------------

Each new check of the bench and the model failed once on a bad input, in a
scratch copy:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Model that lets a held ``COMMIT`` reach the open PRB, cases regenerated
     - config run fails at ``PRB 37 beat 0: got tdata=00000000006e849f
       tuser=14 ...``
   * - Bench that sends the held frame at once
     - config run fails with ``PRB 37: the held COMMIT took effect 27.7 ns
       after its first beat, outside the hold from 32.7 to 44.5 ns``
   * - Bench without the output stall through the hold
     - config run fails with ``PRB 41: m_axis held a beat in only 0 cycles of
       the stall through the snapshot hold``
   * - Held ``COMMIT`` record with no PRB before it
     - the model stops with ``COMMIT in the snapshot hold of a PRB that has no
       snapshot``
   * - Bench that offers the next input beat one cycle after the core reset
       ends
     - core_reset run fails twice with ``no input beat offered in the first
       core cycle after the core reset``
   * - Bench that sends the next ring byte one ring cycle after the ring reset
       ends
     - ring_reset run fails twice with ``no ring byte offered in the first ring
       cycle after the ring reset``
