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

Seventh build
-------------

``make gds`` from a clean clone of 74c5c30 with an empty build folder ran
from 15:30:05 to 20:37:25 (5 h 7 min 20 s, no swap file), on the flow of
a42830b (useful skew at the tree, slew margin at global route) with the
extra hold margin on the core scan inputs of 74c5c30. This is the first
routed build of useful skew and the slew margin.

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Threads
     - Time
     - Peak
     - Setup WNS, TNS
     - Hold WNS
   * - synthesis: 143,792 cells (143,384 before the mends)
     - 4
     - 6 min 37 s
     - 1.0 GB
     -
     -
   * - global placement
     - 8
     - 42 min 48 s
     - 2.2 GB
     -
     -
   * - repair and detailed placement (place-16)
     - 8
     - 4 min 52 s
     - 2.1 GB
     - -23.9 ps, -2.05 ns
     - -11.9 ps
   * - clock tree with useful skew (cts-13)
     - 8
     - 26 min 10 s
     - 3.5 GB
     - -41.5 ps, -0.54 ns (``advance`` +1.8 ps, ``direction`` -12.8 ps)
     - +0.2 ps (11,097 hold buffers)
   * - global route with the slew margin (grt-16), no overflow
     - 12
     - 37 min 36 s
     - 5.5 GB
     - -45.6 ps, -4.09 ns (``advance`` -16.1 ps, ``direction`` -27.9 ps)
     - +2.0 ps
   * - detailed route (route-12), 0 violations after 16 passes
     - 12
     - 2 h 54 min 17 s
     - 27.4 GB
     -
     -
   * - fill and extraction
     - 4
     - 2 min 10 s
     - 1.6 GB
     - -74.2 ps, -3.84 ns
     - -1.4 ps
   * - flavour-swap ECO and its route (eco-12)
     - 4, 8
     - 3 min 52 s
     - 5.1 GB
     - -21.4 ps, -0.17 ns
     - +1.5 ps
   * - final database (final-11), 30,952 um2
     - 4
     - 4 min 19 s
     - 5.0 GB
     -
     -

Repair at global route found 375 slew violations and inserted 613 buffers.
Detailed routing's violations after each pass: 71,858, 11,872, 9,661, 791,
290, 127, 55, 55, 6, 5, 5, 1, 1, 1, 1, 0. The router's reports after the
5th and the 15th pass put what was left beside the east edge of the second
factor-bank macro (x 270.8 to 271.4 um, y 55.6 to 64.1 um: M2 to M4
spacing, and at the end one M2 short). The last passes took 3 to 12 minutes
each, and the route took 1 h 26 min longer than route-10. The cause of the
crowding there was not read. The
global route's estimate (-45.6 ps) was 28.6 ps optimistic against the
extraction (-74.2 ps); on the platform's RC the fifth build was 46.9 ps
optimistic and on ``flow/layer_rc.tcl`` the sixth 29.3 ps pessimistic, so
the estimate's error is still over the 15 ps aimed at and changes sign
between builds.

.. image:: mud_units_final11.png

The units of final-11, drawn by ``flow/unit_image.py``.

Sign-off (signoff-7)
--------------------

At fc6a348 (the same RTL, flow and constraints as 74c5c30, with the two new
bench runs) the release clone ran ``make -k views own-checks`` beside
``signoff run signoff/mud.toml -j 8 --record``, which took 43 min 19 s and
ended::

    SIGNOFF OPEN mud (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst place39427/A 0.3277 ns (at most 0.32), place39428/A 0.3276 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.02141 ns (at least 0), u_backsub.g_lane[0].low[10]$_DFF_P_/QN to
            u_backsub.g_rb[0].g_real[0].value[10]$_DFF_P_/D; 18 of 41616 endpoints miss, by 0.1652 ns in all
    OPEN  clocks       14 of 16 items passed
            fail port_skew/func/SS/clk: 0.075316 ns (at most 0.04521), u_ingest.g_slot[2].g_entry[1].entry_q[21]$_DFF_P_/CLK
            at 0.5066, mean 0.4313; 3 of 251 port registers over
            fail port_skew/func/TT/clk: 0.055007 ns (at most 0.04521), u_array.u_schedule.g_store6_x[5].value_q[12]$_DFF_P_/CLK
            at 0.3861, mean 0.3311; 3 of 251 port registers over

The shift mode's slew line equals the functional mode's. Every other check
passed, among them drc, lvs, routing, equiv, gatesim, rtl (2 of 59,238
compare points rest on random runs), crossings, ir (1.18% and 1.44%),
power (122.0 mW on the workload at TT), bench (16 of 16), coverage and
mutants. Hold is met at every corner in both modes (+2.8 ps at FF); the
sixth build's -2.1 ps on ``scan_in[1]`` is gone with the 15 ps hold margin
on the core scan inputs. The three late port registers were not all read:
the project's port-arrival check and the flow's port alignment count 245
port registers, sign-off 251, and the registers named above are not in the
flow's list, so useful skew was free to move them. Since the verdict is not
``SIGNOFF PASS``, ``--release`` was not run.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Sixth build (signoff-6)
     - Seventh build (signoff-7)
   * - setup WNS, TNS
     - -39.6 ps, -0.43 ns (36 endpoints)
     - -21.4 ps, -0.17 ns (18 endpoints)
   * - hold WNS (FF)
     - -2.1 ps
     - +2.8 ps
   * - slew pins over the limit
     - 8, worst 358.5 ps
     - 4, worst 327.7 ps
   * - port window
     - ``advance`` register 48.4 ps before the mean
     - three registers, 75.3 ps after the mean (55.0 ps at TT)
   * - ``advance``, ``direction`` groups
     - +4.3 ps, -25.8 ps
     - +67.0 ps, -14.1 ps
   * - Liberty model check
     - fails, 18.1 ps
     - passes, 8.8 ps

The own checks on final-11 (own-8) passed the scan shift (9 chains, 19,281
registers), the four-state reset (RTL and netlist, both release orders),
the SLVT share (12.02% of 170,351 cells), the floorplan, the port-register
arrival of the 245 registers in its list, the Liberty models (8.8 ps at
most against 10 ps) and the stalled power ratio (13.9%: 13.749 mW against
98.579 mW), and each failed on its bad input. The group-slack check fails:
``direction`` -14.1 ps at SS (engine 7 ``g_micro[4].x_q[19]``), +213.1 ps
at TT and +330.8 ps at FF; ``advance`` +67.0 ps at SS.
