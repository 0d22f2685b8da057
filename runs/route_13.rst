Eighth build: sign-off's port registers in the flow, and a wider flavour ECO
============================================================================

The seventh build (``runs/route_12.rst``) ended ``SIGNOFF OPEN`` on three
items. This build keeps its RTL (74c5c30) and constraints and changes the
flow only, at c19eb04 and 9b9817d. It ran from an empty build folder in a
clean clone, since the machine was new. Times and peak memory come from
``/usr/bin/time`` on each session, and slacks are at SS unless another corner
is named.

Port registers
--------------

signoff-7 counted 251 port registers of the core clock, the flow's port
alignment and the project's port-arrival check 245. The flow's list took the
stream ports only, and left out registers behind a clock gate. On the
scan-stitched database of this build (``3_1_scan_stitch.odb``, the functional
SDC), paths from the stream ports reach the same 245 registers with 100 or
5,000 paths kept for each output, and paths from ``scan_in[0]`` to
``scan_in[7]`` reach eight more, six of them not yet in the list: the first
register of six core scan chains, each behind a clock gate
(``u_array.u_schedule.g_store6_x[4].value_q[13]``,
``g_store6_x[5].value_q[12]``, ``u_ingest.built_perm_q[48]`` and
``entry_q[2]``, ``entry_q[5]`` and ``entry_q[21]`` of entry 1 of slots 0, 1
and 2). The functional mode holds ``scan_en`` low, but the path from a scan
input to the chain's first ``SI`` pin is still timed, so these are port
registers to sign-off. Useful skew could delay their gates, and signoff-7
named two of them as the latest port registers (``entry_q[21]`` of slot 2 at
SS, ``g_store6_x[5].value_q[12]`` at TT).

``clock_balance::port_clock_pins`` now takes the core scan ports as well and
keeps gated registers; on that database it gives the same 251 registers. In
the tree stage the flow's SDC leaves ``scan_en`` free, so the chain ends'
paths to ``scan_out`` count too: 257 registers, 245 of them free. The gates of
gated port registers are left out of useful skew, and port alignment covers
every port register. The project's port-arrival check reads the same ports.

The ECO
-------

The flavour ECO now also takes the capturing register of each failing setup
path a step faster, runs up to ten setup rounds where it ran six, and swaps
the driver of every pin within 5% of the slew limit (304 ps at SS), where it
took only pins over it. Detailed routing runs at 14 threads where it ran at
12.

Eighth build
------------

A clean clone of cae6304 with an empty build folder ran ``make place`` from
22:16 (synthesis, floorplan and placement on the seventh build's inputs),
and ``make gds`` at 9b9817d from 23:10 took it on from the clock gates; the
GDS was written at 01:44:36, 3 h 28 min after the start (no swap file).

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Threads
     - Time
     - Peak
     - Setup WNS, TNS
     - Hold WNS
   * - synthesis: 143,792 cells, as in the seventh build
     - 4
     - 6 min 43 s
     -
     -
     -
   * - global placement
     - 8
     - 39 min 45 s
     - 2.2 GB
     -
     -
   * - repair and detailed placement (place-17)
     - 8
     - 4 min 24 s
     - 2.1 GB
     - -15.0 ps, -0.62 ns
     - -14.4 ps
   * - clock tree with useful skew (cts-14)
     - 8
     - 17 min 1 s
     - 3.5 GB
     - -2.7 ps, -0.01 ns (``advance`` +14.6 ps, ``direction`` -0.2 ps)
     - +8.3 ps (12,454 hold buffers)
   * - global route with the slew margin (grt-17), no overflow
     - 14
     - 28 min 18 s
     - 5.5 GB
     - -41.2 ps, -2.76 ns (``advance`` +26.1 ps, ``direction`` -24.5 ps)
     - +3.7 ps
   * - detailed route (route-13), 0 violations after 9 passes
     - 14
     - 1 h 36 min 12 s
     - 28.1 GB
     -
     -
   * - fill and extraction
     - 4
     - 2 min 28 s
     - 1.6 GB
     - -48.9 ps, -2.16 ns
     - -1.9 ps
   * - flavour-swap ECO and its route (eco-13)
     - 4, 8
     - 3 min 46 s
     - 5.1 GB
     - +0.2 ps, 0
     - +1.6 ps
   * - final database (final-12), 31,007 um2
     - 4
     - 4 min 42 s
     - 5.0 GB
     -
     -

The placement stages had the same inputs as the seventh build's (no change
to the RTL, flow or constraints between 74c5c30 and cae6304, and the same
synthesized cell count) but ended at -15.0 ps and -0.62 ns, where place-16
read -23.9 ps and -2.05 ns: global placement did not repeat exactly at 8
threads. From the clock tree on, the port list changes the design.

The tree stage counted 257 port registers, 245 of them free on 73 clock
nets; useful skew delayed 672, 497, 343 and 208 groups in four rounds, and
port alignment gave one more buffer to 67 port registers that the higher
mean (476.9 ps) left over 36 ps early. After repair, setup missed by 2.7 ps
(cts-13: -41.5 ps). The project's port-arrival check on the tree database
put all 251 port registers of the functional SDC within 32.7 ps of the mean
at SS (23.4 ps at TT, 18.8 ps at FF).

Detailed routing's violations after each pass: 74,723, 11,316, 9,742, 479,
66, 62, 12, 12, 0. The global route's estimate (-41.2 ps) was 7.7 ps
optimistic against the extraction of the filled route (-48.9 ps), within
the 15 ps aimed at (grt-16: 28.6 ps optimistic). The ECO swapped 1,122
cells faster in its first setup round and 10 in its second, ending at
+0.2 ps; one cell went slower for hold, and 48 slew drivers faster (SLVT
11.4% of cells).

.. image:: mud_units_final12.png

The units of final-12, drawn by ``flow/unit_image.py``.

Sign-off (signoff-8)
--------------------

At fc5bc8c (the same RTL, flow and constraints as 9b9817d, with the pending
row written from the ECO's report) the release clone ran ``make -k views
own-checks`` beside ``signoff run signoff/mud.toml -j 8 --record``, which
took about 34 min and ended::

    SIGNOFF OPEN mud (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst place36842/A 0.3359 ns (at most 0.32), place36818/A 0.3257 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst place36842/A 0.3359 ns (at most 0.32), place36818/A 0.3257 ns (at most 0.32)

``slack`` passed all 36 items: setup +0.2 ps at SS, +123.9 ps at TT and
+184.8 ps at FF in the functional mode (+523.0 ps at SS in shift), hold
+7.8 ps at SS, +4.6 ps at TT and +1.6 ps at FF. ``clocks`` passed all 16:
the 251 port registers of ``clk`` lie within 42.1 ps (SS), 30.6 ps (TT)
and 25.0 ps (FF) of the mean, the worst ``u_ingest.port_data_q[116]``
before it, and the clock-pin slew at TT is 44.2 ps. IR drop is 1.04%
(7.29 mV) on ``VDD`` and 1.01% (7.09 mV) on ``VSS``, power 122.0 mW on
the workload at TT, wire 1,506.3 mm. Every other check passed, among them
drc, lvs, routing, equiv, gatesim, rtl, crossings, bench (16 of 16),
coverage and mutants.

The three slew pins are the far inputs of two-pin nets from a ``BUFx3``,
already SLVT after the ECO, to a ``BUFx10`` or ``BUFx3`` 114 to 120 um away
(``place36843`` to ``place36842``, ``place36819`` to ``place36818``,
``place35367`` to ``place35366``; read on final-12 with its extraction).
The flavour swap cannot repair them. At 304 ps the ECO's report lists 13
drivers, 12 of them such ``BUFx3`` cells. Why the global route's estimate
kept these nets under its 20% slew margin was not read.

A trial outside the flow on a copy of final-12 swapped those 12 drivers to
``BUFx12f`` of the same flavour, legalised them with every other cell held,
took the wires off the 24 nets that they touch and routed the block again
in one detailed routing session at 4 threads (``slew-1``, a script in a
scratch folder, not in the tree). Beside the sign-off run its first attempt
was stopped by the kernel for lack of memory (27.7 GB resident in the
router's first pass). The second, after the sign-off run, peaked at 29.3 GB
and left 906, 43, 42, 38 and 38 violations after its passes; its sixth pass
(stubborn tiles) had not passed 30% after about 15 minutes, and it was
stopped, so neither its routing nor the slew of the larger drivers was
judged. A few nets routed anew on a filled, routed block of this density
do not converge in a few passes, as the buffered ECO found before.

Own checks (own-9)
------------------

The own checks on final-12 passed the scan shift (9 chains, 19,281
registers), the four-state reset (RTL and netlist, both release orders),
the SLVT share (11.31% of 171,420 cells), the floorplan, the port arrival
(251 registers of ``clk`` within 42.1 ps of the mean at SS, 30.6 ps at TT
and 25.0 ps at FF; 96 of ``ring_clk``) and the group slack (``advance``
+26.7 ps, ``direction`` +1.6 ps at SS; +248.5 and +234.4 ps at TT, +368.6
and +360.4 ps at FF) and the stalled power ratio (14.6%: 14.402 mW against
98.587 mW), and each failed on its bad input. With the views they took
about 1 h 10 min beside the sign-off run. The Liberty models
of views-6 differ from the block by at most 8.6 ps at SS (setup of
``s_axis_tdata[47]``), 5.9 ps at TT and 4.1 ps at FF, and the LEF read-back
passes.
