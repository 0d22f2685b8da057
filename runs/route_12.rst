Seventh build: the snapshot handshake across a core reset and the staging of observations
==========================================================================================

Two RTL defects were mended at 74c5c30, so the block was built again from
synthesis (the seventh build). The machine was new and the build folder was
empty. Times and peak memory come from ``/usr/bin/time`` on each session, and
slacks are at SS unless another corner is named.

Snapshot request across a core reset
------------------------------------

``mud_config`` cleared its snapshot request in the core reset, also while the
ring domain had already seen part of it. The ring domain then still answered
after the release, and the core, which raises its next request as soon as no
acknowledge is visible, took that answer for the new request. From then on
every request took the answer given to the one before it, copied from the
published set at that earlier time. A ``COMMIT`` soon after the first beat of
the next PRB then missed that PRB, and ``s_axis_tready`` could rise before any
answer to a request raised after the reset could arrive.

The request is now kept through the core reset until its acknowledge arrives,
and that answer is discarded (``stale_q``). Request and flag are cleared with
the acknowledge synchronizer by the core's copy of the ring reset. The bench
run ``snapshot_reset`` resets the core 8 to 80 cycles after the first beat of
an S = 1 PRB, for 4 to 13 edges, in 12 trials, and lets a ``COMMIT`` take
effect 5 to 18 cycles after the first beat of the next PRB. A check in every
run fails when ``s_axis_tready`` is high before the second ``clk`` edge after
the third ``ring_clk`` edge after ``rst_n`` rises. With the old
``mud_config.sv`` it fails in the first trial::

   BENCH FAIL at 539.688 ns: s_axis_tready high 25.5 cycles after rst_n rose, before an answer to a snapshot request raised after the reset can arrive
   BENCH FAIL at 3348.416 ns: PRB 5 took the old set, but the COMMIT took effect 16.5 cycles after its first beat, within 3 core and 2 ring cycles

and with the mended one all 12 PRBs take the new set. A single-trial sweep
outside the bench (reset start 0 to 80 cycles, 4 to 13 edges, 1,620 runs)
failed 248 times on the old RTL and never on the new.

Observation reads held by array writes
--------------------------------------

Back-substitution read the observations of an RE into one staging buffer and
began the next RE only after the buffer had been copied to the step buffer.
The read port then stood idle for about four cycles per RE (data latency,
copy and restart), and with R reads and the array's write bursts of up to six
cycles to the same macro, the loader fell behind step by step until a
position-3 slot found no data. A probe in a scratch copy of the bench logged
the lead of each step buffer over its slot: 7, 4, 5, 3, 2, 2 cycles and then
an empty slot in the seventh PRB, at ``ring_clk`` 10.1 ns started 3 ns late.

The staging buffer now has two entries, and the loader issues the reads of
the next RE right after the last read of the one before. Over 220 clock
alignments (``ring_clk`` 9.5 to 10.5 ns in steps of 0.1 ns, phases 0 to
9.5 ns in steps of 0.5 ns) of the workload case:

.. list-table::
   :header-rows: 1

   * - RTL
     - Least lead of the step buffer
     - Least lead of the R buffer
     - Alignments over 12.0 cycles per RE
   * - dbb1ff9
     - 1 cycle
     - not measured
     - 13 of 220 (12.006)
   * - 74c5c30
     - 17 cycles
     - 26 cycles
     - 0 of 220 (11.981 each)

The bench run ``alignment`` replays the workload case at ``ring_clk``
10.1 ns, started 3 ns late, and fails above 12.0 cycles per RE (the workload
run now fails there too). With the old ``mud_backsub.sv``::

   BENCH FAIL at 7103.632 ns: steady window takes 12.006 cycles per RE, above 12.0

and with the new one 5,751 cycles for 480 REs, 11.981 cycles per RE. Only
S = 4 was swept. At smaller S the array sets the block's rate, and a held
R read can still cost a back-substitution slot without slowing the block;
this was reasoned from the read counts and not simulated.

Function checks
---------------

``signoff run --only bench`` passed all 16 items on 9aa4f4a, and
``--only coverage,mutants`` passed (fn-3: lines 98.85%, branches 97.75%,
30 of 30 mutants and 18 of 20 in control logic, the survivors 110 and 112 of
``runs/mutants.rst``). The four-state reset check passed on the RTL of
74c5c30 in both release orders.
