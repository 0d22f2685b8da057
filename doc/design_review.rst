=============
Design review
=============

The architecture of the block was reviewed before design work began, from the
requirements and the architecture alone. The review worked concrete cases
through it, recomputed its budgets, and reports only the faults that it could
show with a failing case. Later changes to the
schedule and to the configuration snapshot were reviewed in the same way
(R14 and R15). R16 is a fault of the plan's floorplan that a global-route run
showed. The specification and the interface document carry the fixes.
The outcomes come from the testbench runs at commit 53de856 with assertions
enabled, from the schedule generator at that commit, and from the run records
named in the rows.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 23 19 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
     - Outcome
   * - R1
     - A vectoring that feeds all N engines leaves no engine to vector for the
       next cycle. At S = 4 and N = 7 this costs at least 72 idle slots, 54.9
       cycles per subcarrier and 13.7 cycles per RE.
     - high
     - A vectoring feeds at most N - 1 rotations and is issued again for
       every N - 1. The bounds at S = 4 are 54.7, 45.7 and 39.0 cycles for
       N = 6, 7 and 8, so N = 7 is the starting count. The schedule generator fails the
       build when the S = 4 period is above 48.
     - Generator check at the chosen N. The workload run reports
       ``cycles_per_re`` of at most 12.0.
     - Fixed with eight engines and one packed table: period 40 at every S. The
       generator passes its checks at eight engines and fails at seven.
       Workload 11.981 cycles per RE.
   * - R2
     - With factor banks handed over per PRB, the array starts PRB n+2 only
       after PRB n has been read, so a bank turns over every 1,287 cycles per
       two PRBs, 13.4 cycles per RE.
     - high
     - Hand-over per subcarrier slot with a full flag. Back-substitution
       prefetches the next subcarrier, and every stage copies the descriptor
       when it starts a PRB.
     - Workload run over at least 20 PRBs. A testbench assertion that no write
       reaches an unread slot. Zero idle cycles of back-substitution in the
       steady-state window.
     - Passed. The factor-bank assertion never fired in the ten runs, and it
       fires when the array ignores the full flags. Workload 11.981 cycles
       per RE: 480 REs in 5,751 cycles, which is 479 rounds of 12 cycles and
       3, so no step round was lost in the steady window.
   * - R3
     - Gating the macro enable with ``advance`` leaves the kit model driving X
       on ``rd_out`` during a stall after a read, and the held stage captures
       X. The kit model also ORs writes, so the third PRB in a bank reads back
       as the OR of two PRBs.
     - high
     - Each macro is clocked from its stage clock gate, so a stalled macro
       sees no edge and holds its output. The wrappers carry project models
       with plain writes.
     - Backpressure run dropping ``m_axis_tready`` in the cycle after input-
       and factor-bank reads, on RTL and on the final netlist. The workload
       puts at least three PRBs through each bank.
     - RTL passed: backpressure run with 577 drops of ``m_axis_tready`` and
       seven PRB-aligned sweeps, both bank models with plain writes. Final
       netlist: not run.
   * - R4
     - Back-substitution that interleaves only the S vectors of one subcarrier
       spends 48 cycles per subcarrier at every S. A 4, 4, 4, 1 slot then needs
       2,304 cycles per PRB against 2,025.
     - medium
     - Back-substitution always interleaves four REs, from consecutive
       subcarriers when S < 4, and holds up to four R factors. The 4, 4, 4, 1
       slot needs about 1,996 cycles at N = 7.
     - Slot4441 run reports cycles per PRB (at most 2,025). Symbols run
       reports cycles per RE at S = 1 and S = 3.
     - Passed: slot4441 1,919.6 cycles per PRB. Symbols run 39.99 and 13.33
       cycles per RE at S = 1 and 3, set by the array.
   * - R5
     - A working store of exactly five subcarriers limits the period to about
       47.6 cycles, and one more latency cycle gives 49.8 cycles, 12.45 per RE.
     - medium
     - The store is sized from the generator's peak occupancy report for every
       S at the chosen N (about 5,000 flip-flops).
     - Generator check that the peak occupancy fits the store. Workload run.
     - Passed: the store is sized by the generator, 213 registers for 139
       live values at peak (eight engines).
   * - R6
     - Configuration passed by a toggle per ring write: after two writes the
       toggle is back at 0, so the core never loads them after its reset, and
       a ring reset alone changes nothing. Sampling held data directly can
       catch a half-written field.
     - high
     - Four-phase request and acknowledge of a published set, requested after
       a core reset and at every PRB start. The published set returns to its
       defaults on a ring reset, and ``s_axis_tready`` stays low after a core
       reset until the first snapshot.
     - Config, core_reset and ring_reset runs: two and three writes followed by
       a core reset release, and by a ring reset alone in mid-traffic.
     - Passed: bench runs ``test=config``, ``test=core_reset`` and
       ``test=ring_reset`` in the function checks run fn-2. The config run
       sweeps a ``COMMIT`` across the snapshot handshake and sends three
       ``COMMIT`` frames inside the snapshot hold.
   * - R7
     - A ring port with only valid and data cannot refuse a byte. A node in
       reset drops the first bytes of a frame for the next instance and then
       reads its data byte as a new frame. A reset during forwarding cuts a
       frame for the other instance.
     - high
     - First and ready signals on both ring ports. Ready comes from a
       flip-flop that is low through reset, a partial frame is dropped on a
       first byte, the target sets an acknowledge bit, and ``STATUS`` is a
       refreshed ring-domain copy.
     - Ring_reset run with a model of the next node: a ring reset alone in
       mid-frame with frames passing through, and a byte offered in the first
       ring cycle after the reset.
     - Passed: bench run ``test=ring_reset`` in fn-2. Two ring resets alone
       inside frames, with frames for other nodes passing and the core
       running (1 input beat and 3, then 16, LLR beats transferred while
       ``ring_rst_n`` was low), and after each a write frame offered in the
       first ring cycle after ``ring_rst_n`` rises. The bench fails the run
       when no byte is offered in that cycle or one is taken before
       ``ring_in_ready`` may rise.
   * - R8
     - A core reset after beat 60 of a 97-beat PRB makes the ingest count beat
       61 as beat 0, so every later PRB is misframed or a stale bank is
       emitted. A cut LLR packet runs into the next one downstream.
     - high
     - ``s_axis_tuser[0]`` marks the first beat, and beats are discarded after
       a reset until one arrives. The length must be 49 + 12S with S from 1
       to 4, or the PRB is dropped and a sticky ``STATUS`` bit is set.
       ``m_axis_tuser[4]`` marks the first LLR beat of a PRB.
     - Core_reset run with resets after beats 35 and 60. Malformed run with
       ``s_axis_tlast`` on beats 95 and 97, a missing noise word, and S = 0
       and S = 5. The next good PRB must be bit-exact.
     - Passed: bench runs ``test=core_reset`` and ``test=malformed`` in
       fn-2. The core resets alone (6 and 160 cycles, after beats 35 and 60)
       each cut the LLR packet of the PRB before after 48 of 96 beats, and a
       ``STATUS`` read crosses the second. An input beat is offered in the
       first core cycle after each release, and the bench fails the run when
       none is. After the first reset it is the next first beat, and after
       the second the rest of the cut packet, which is discarded without
       setting ``STATUS`` bit 1.
   * - R9
     - Changing L and the modulation takes two ring writes about 33 core
       cycles apart, so a PRB starting between them gets a mixed set (L = 2
       with QPSK).
     - medium
     - Shadow registers and a ``COMMIT`` write that publishes them in one
       step.
     - Config run sweeping the gap between writes across a PRB start. Every
       PRB must match the old or the new set.
     - Passed: config run, 10 PRBs took the old set and 18 the new set, none
       a mixture.
   * - R10
     - The 5:1 aspect applies to the die, but the core was made 5:1. With a
       1 um margin the die is 379 x 77 um, a ratio of 4.92, which fails the
       limit.
     - medium
     - The die is derived at exactly 5:1 and the core is inset by whole rows
       (about 383.4 x 76.7 um die, 381.2 x 74.5 um core).
     - Floorplan check in CI of the die aspect and utilization. The early and
       the full sign-off runs report ``outline_aspect``.
     - Floorplan check of run ci-1 (commit a16d27e): die 472.5 x 94.5 um,
       aspect 5.0000. Sign-off ``outline_aspect``: not run.
   * - R11
     - A clock trunk fed from the west edge adds about 40 ps per 100 um, so
       the input-stream and LLR port registers, 220 um apart, fall outside
       the window of 45 ps around the mean arrival.
     - medium
     - The clock runs from the west pin, through two repair buffers and no
       other load, to one root near the centre of the sinks' span (x = 253 um
       in final-8 of the third pass) with a balanced tree both ways. The stream port registers sit on ungated
       leaves with data-multiplexer enables; the first registers of six core scan chains, which the
       functional mode times from ``scan_in``, sit behind clock gates, whose groups useful skew leaves alone.
     - Sign-off timing, clock item, at SS, TT and FF. A post-CTS arrival
       report over the port registers.
     - Closed. On a trial tree built on the place-2 database with estimated
       parasitics, the arrival check found the LLR output registers 89 ps
       (SS), 62 ps (TT) and 46 ps (FF) before the mean, against a bound of
       45.2 ps (``runs/cts_trial.rst``). On final-8 of the third pass the
       project's port-arrival check finds the 341 port registers within
       26.3 ps (SS), 19.6 ps (TT) and 16.9 ps (FF) of the mean (own-5), and
       the sign-off clocks check of signoff-4 passes its port-skew item. On
       final-12 of the eighth build the 251 port registers of ``clk`` lie
       within 42.1 ps (SS), 30.6 ps (TT) and 25.0 ps (FF) of the mean, and
       the clocks check of signoff-8 passes.
   * - R12
     - Gating only the engines, the store and the bank data leaves about 4,000
       of 16,000 flip-flops clocked while stalled, about 20% of full-load power
       against the limit of 18%.
     - medium
     - Every pipeline stage group sits behind a clock gate on ``advance`` and
       its valid bit. Only the listed free-running registers (about 300
       flip-flops) stay clocked.
     - Power-ratio script on the two windows of the workload run, on the
       synthesized netlist and at sign-off on the final netlist.
     - On the netlist of a trial tree (place-2 database, estimated
       parasitics, typical corner) the stalled window draws 6.3 mW of
       standard-cell power against 84.5 mW at full load, 7.4%. Not yet run on
       a final netlist.
   * - R13
     - The size limit of 96,000 cells lets synthesis reach 144,000 logic cells
       and still pass.
     - high
     - None. The size in the requirements is an estimate, and the limit is a
       ceiling that catches a runaway synthesis. The size is set by the
       engine-count rule against 48,000 cells and reported from the first
       synthesis.
     - Cell count of the first synthesis against 48,000 in the run records.
     - Reported: 129,028 cells (synth-3, seven engines) and 112,105 cells
       (synth-4, eight engines), 2.3 times the estimate and within 144,000.
   * - R14
     - S changes between PRBs, for example in a 4, 4, 4, 1 slot sent PRB by
       PRB. Static schedules for different S collide in the array, and
       draining the array at each change costs about 175 cycles, twice per
       PRB, so the slot needs about 2,350 cycles per PRB against 2,025.
     - high
     - The schedule generator gives collision-free transitions between
       schedules of different S, and the build fails when the 4, 4, 4, 1 slot
       needs more than 2,025 cycles per PRB.
     - Slot4441 run
     - Fixed by one S = 4 table at eight engines, so an S change needs no
       drain. The generator checks every pair of S values for collisions.
       Slot4441 1,919.6 cycles per PRB.
   * - R15
     - It was not defined which PRB a snapshot applies to. A ``COMMIT`` close to
       a PRB start, or a ring reset while the request is pending, leaves the
       expected LLRs undefined and a request unanswered.
     - medium
     - The snapshot applies to the PRB whose first beat requested it. That
       beat is held until the snapshot arrives, also through a ring reset,
       after which the defaults are returned.
     - Config and ring_reset runs
     - Fixed, the first beat is held. Config and ring_reset runs pass.
   * - R16
     - The plan's floorplan sets the four input-bank macros side by side on
       the south edge between 10 and 170 um. They block M1 to M4 over that
       length and leave M6 as the only horizontal layer for the shared write
       bus and bank 0's read data, which cross them. Global route of the
       clock-tree database left 6,374 overflow after 30 rounds (run grt-2).
     - high
     - Each bank's two macros are stacked at one end of the strip, bank 0 at
       the west end and bank 1 at the east end, with pins facing the core and
       a hard blockage in the gap between them. The floorplan check judges
       the stacks.
     - Floorplan check, global route of each full run
     - The trial placement routed with no overflow (run fp-3). The full run
       on the new floorplan is recorded in the run table.
