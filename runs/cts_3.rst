Placement, congestion and the clock tree on the root nets (place-7, cts-2, cts-3)
================================================================================

The build machine was replaced between sessions, so synthesis and placement
were run again from the committed files (commit 5edf809, RTL of c6cc346).
Synthesis gave the same 144,008 cells. Placement did not repeat place-6:

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks)
     - place-6
     - place-7
   * - Global placement, setup worst slack
     - -168.4 ps
     - -178.1 ps
   * - After repair and legalization
     - -10.7 ps, -0.083 ns
     - -43.3 ps, -1.50 ns
   * - ``advance`` / ``direction`` groups
     - +98.9 / -10.7 ps
     - +40.4 / -38.4 ps
   * - Hold
     - -12.2 ps
     - -13.4 ps
   * - Standard cells, SLVT
     - 146,641, 12.8%
     - 147,230, 12.4%

Timing-driven global placement took 47 minutes on one core.

Congestion of the widened floorplan
-----------------------------------

Global routes of the place-7 database (no clock tree), four threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Layer adjustment
     - Rounds
     - Overflow
   * - grt-trial-3
     - 0.25
     - none
     - 105,360 (M2 27,504, M4 63,201, M6 14,650)
   * - grt-trial-4
     - 0.25
     - stopped in round 33 of 50 after an hour
     - no report
   * - grt-trial-5
     - 0.25 on M2 to M4, 0.10 on M5 to M7
     - 30, 42 minutes
     - 12,282

All of the overflow is horizontal. After 30 rounds it sits at x = 80 to
140 um over the full height of the core, where the abutting input-bank
macros of banks 0 and 1 block M2 to M4 from y = 1 to 49 um and leave only M6
for horizontal wires. 2,350 nets cross the cut at x = 120 um, most of them
the read and write data of bank 0 and their repair buffers. The cut lacks
only a few percent of capacity, so the global-route stage now uses 0.15 on
M2 to M4 and 0.05 on M5 to M7. A floorplan that keeps bank 0's traffic off
the macro row (for example with a channel between the two banks' macros, or
the macros turned so that their pins face the logic) is the lasting fix.

Clock tree
----------

cts-2 built the tree with the builder's insertion-delay balancing turned off
and the 517 gates split as before (514 copies, ICGx1). Latency ran from 212
to 715 ps. Each ICGx1 drove a buffered branch of its own (241 ps slew at one
gate's output), and a gate whose 6 registers lay far apart got two long-wire
buffers. The stage was stopped in setup repair at -262.8 ps.

The gate split now also limits a group's box to 30 um of half-perimeter
(517 gates, 1,336 copies), and each gate is sized to its load (ICGx2 up to
9 registers, ICGx4 above). The tree is built on the root nets ``clk`` and
``ring_clk`` only, so every gate drives its registers directly. Tree-only
trials on that database (no repair) gave these arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival, 10th to 90th percentile
     - Median
   * - Clock-gate inputs (1,853)
     - 383 to 409 ps
     - 395 ps
   * - Registers (18,999, clk)
     - 435 to 475 ps
     - 453 ps
   * - LLR port registers (55)
     - 385 to 414 ps
     - 391 ps
   * - Input-stream port registers (128)
     - 388 to 435 ps
     - 425 ps
   * - SRAM clock pins (6)
     - 506 to 552 ps
     - 524 ps

The port registers run free, so they sat a gate delay ahead of the mean.
Two BUFx2 of the regular threshold on their clock nets moved them to 437 to
507 ps, past the window on the late side, so the stage uses the low
threshold. With ``-balance_levels`` the tree was the same.

cts-3 is the stage as committed (commit cf35cfb), eight threads, 23 minutes::

   [INFO RSZ-0094] Found 2643 endpoints with setup violations.
       final |  9 | 2636 | 154 | 0 | 78 | +0.1% | -37.464 | -1967.9 | ...
   [INFO RSZ-0032] Inserted 12152 hold buffers.
   worst slack max -34.3
   tns max -2983.1
   worst slack min 8.0

.. list-table::
   :header-rows: 1

   * - Figure after the tree and repair (SS)
     - cts-1 (place-5)
     - cts-3 (place-7)
   * - Register latency
     - 292 to 668 ps
     - 220 to 552 ps (SRAMs last)
   * - Setup worst slack
     - -229.9 ps
     - -34.3 ps
   * - Setup total slack
     - -363.5 ns
     - -2.98 ns
   * - Hold worst slack
     - -38.8 ps
     - +8.0 ps
   * - Hold buffers
     - 11,527
     - 12,152
   * - ``advance`` group
     - -114.2 ps
     - +7.3 ps
   * - ``direction`` group
     - -183.0 ps
     - -28.1 ps
   * - Utilization
     -
     - 61%

The port-register arrival check (``checks/port_arrival.tcl`` on
``4_1_cts.odb`` with placement parasitics) passes at every corner::

   slow  clk  245 port registers  mean of all registers 420.3 ps  of port registers 424.6 ps
              spread 391.9 to 450.6 ps  worst deviation +30.3 ps (bound 45.2 ps)
   fast  clk  245 port registers  mean of all registers 269.5 ps  worst deviation +33.5 ps

Most hold buffers sit on scan paths (shift input pins), between registers of
different gates. The worst setup paths are the ``direction`` broadcast and
gate enables whose source register is itself behind a gate, which now
arrives about 60 ps after the gate's own clock.
