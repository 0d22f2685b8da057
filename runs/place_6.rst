Placement of the prefix and carry-save arithmetic (place-6)
===========================================================

Run place-6 took commit c6cc346 (the RTL of 3515e8d with its prefix adders,
compressor trees and carry-save gain stage, merged with the reset fixes and
the widened floorplan) through synthesis, floorplan, grid, scan,
timing-driven global placement, repair and detailed placement, at eight
threads for placement, in a second checkout of the same commit.

::

   cells 18874.1 um2, macros 7628.9 um2, core 500.04 x 98.28 um (364 rows), die 502.20 x 100.44 um, utilization 53.93%
   worst slack max -168.42        (global placement)
   tns max -19759.76
   [INFO RSZ-0094] Found 1107 endpoints with setup violations.
   worst slack max -7.51          (repair)
   worst slack max -10.7          (detailed placement)
   tns max -83.2
   worst slack min -12.2
   standard cells 146641, SLVT 18765 (12.8%)

Synthesis gave 144,008 cells, 131,440 of them logic cells by the sign-off
size check (bar 144,000), which passed on this netlist. The floorplan check
passed every item on the legalized database::

   PASS utilization: 53.93% of 49143.9 um2 (target 54%)
   PASS aspect: die 502.200 x 100.440 um, 5.0000
   PASS input stream: east end at x = 199.82 um of the core
   PASS llr stream: centred at 251.00 um, die middle 251.10 um
   PASS chain coverage: 19127 of 19127 scan flops on a chain
   FLOORPLAN CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Figure after detailed placement
     - place-5 (071ca84)
     - place-6 (c6cc346)
   * - Setup worst slack
     - -122.4 ps
     - -10.7 ps
   * - Setup total slack
     - -174.5 ns
     - -0.083 ns
   * - ``advance`` group
     - +39.1 ps
     - +98.9 ps
   * - ``direction`` group
     - -120.5 ps
     - -10.7 ps
   * - Hold worst slack (ideal clocks)
     - -11.9 ps
     - -12.2 ps
   * - Standard cells
     - 134,569
     - 146,641

The stage target of -45 ps is met. The worst path of each group is in
``place_6_worst_paths.txt``. Two paths remain at the limit: the direction
broadcast of stage 3 (engine 7 to engine 3), where global placement had it at
-168.4 ps through the eight-way source select, a fan-out of 18 and the
prefix adder, and the rounding add of the engine's gain stage (-7.5 ps).
Once the clock tree is fixed, the broadcast path is the first candidate for
a select after the adders, now that the adders keep their structure.
The layout picture in ``mud_placed.png`` is of this run.

The message of commit fac877d quotes the figures of another synthesis variant
(+160.4 ps, 157,782 cells). Its own netlist measured +53.3 ps before
placement with 147,727 cells, as the message of 7a18462 says.

The scan shift check ran on a netlist written from this database (physical
cells removed): every chain shifted its patterns with no wrong or unknown
bit::

   chain 8: 124 flops, 124 inversions, clock ring_clk, first u_ring_node.reg_addr[6]$_SDFFE_PP0P_, last u_config.shadow_llr_scale_q[5]$_SDFFE_PP0P_
   19127 registers, 19127 on a chain
   scan_out[8]: 2421 bits compared, 0 wrong, 0 unknown
   CHECK scan_shift PASS

The four-state reset check also passed on that netlist, in both release
orders::

   order ring: 6355.1 ns, 0 unknown samples
   CHECK reset_x_netlist PASS
