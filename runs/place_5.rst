Placement on the widened floorplan (place-5)
============================================

Run place-5 took the RTL of commit 071ca84 (the RTL of place-4 with the reset
of the LLR sideband and the ring-reset synchronizer in the core domain)
through the flow of commit b7b8ba1: the input section from 10 to 200 um with
28.5 um pair channels, a free column from 200 to 210 um, and the factor-bank
macros from 210 to 270 um. Eight threads.

::

   cells 16225.8 um2, macros 7628.9 um2, core 474.39 x 93.15 um (345 rows), die 476.55 x 95.31 um, utilization 53.98%
   worst slack max -248.42        (global placement)
   worst slack max -121.66        (repair)
   worst slack max -122.4         (detailed placement)
   tns max -174486.5
   worst slack min -11.9
   standard cells 134569, SLVT 16219 (12.1%)

The floorplan check passed every item on the legalized database, among them::

   PASS aspect: die 476.550 x 95.310 um, 5.0000
   PASS place u_input_bank.g_bank\[1\].u_low.u_macro: south edge, x 166.75 to 200.00 um
   PASS place u_factor_bank.g_bank\[0\].u_sram.u_macro: north edge, x 210.00 to 226.72 um
   PASS input stream: east end at x = 199.82 um of the core
   PASS llr stream: centred at 238.19 um, die middle 238.28 um

.. list-table::
   :header-rows: 1

   * - Figure after detailed placement
     - place-4
     - place-5
   * - Setup worst slack
     - -176.6 ps
     - -122.4 ps
   * - Setup total slack
     - -183.4 ns
     - -174.5 ns
   * - ``advance`` group
     - -39.4 ps
     - +39.1 ps
   * - ``direction`` group
     - -124.3 ps
     - -120.5 ps
   * - Hold worst slack (ideal clocks)
     - -10.0 ps
     - -11.9 ps

The arithmetic is that of place-4, so the ``direction`` group and the engine
paths stay where they were. The run carries on to the clock tree and global
route, to judge the floorplan's congestion.

Clock tree (cts-1)
------------------

The place-5 database went through the gate split (516 gates, 514 copies) and
the clock-tree stage with its repair, at eight threads, in 73 minutes::

   [INFO CTS-0011]  Clock net "clk" for macros has 1033 sinks.
   [INFO CTS-0036]  inserted 305 delay buffers
     292.4   667.6 latency
             375.2 skew
   [INFO RSZ-0032] Inserted 11527 hold buffers.
   worst slack max -229.9
   tns max -363491.0
   worst slack min -38.8
   Design area 28929 um^2 65% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5, ideal clocks
     - cts-1, after the tree and repair
   * - Setup worst slack
     - -122.4 ps
     - -229.9 ps
   * - Setup total slack
     - -174.5 ns
     - -363.5 ns
   * - ``advance`` group
     - +39.1 ps
     - -114.2 ps
   * - ``direction`` group
     - -120.5 ps
     - -183.0 ps
   * - Hold worst slack
     - -11.9 ps
     - -38.8 ps

The tree behaves as in cts-trial-2 (``cts_trial.rst``): the gates take their
clock well before the ``advance`` register, and engines' stages differ by up
to about 100 ps. The run goes on to global route only to judge the widened
floorplan's congestion.

Global route (grt-1, stopped)
-----------------------------

The global-route stage on the cts-1 database (adjustment 0.20 on M2 to M7,
30 extra iterations, eight threads) was still in its first routing pass after
74 minutes and was stopped. Its log was empty, since the tool had not yet
written it out, so the run gives no overflow figure. The widened floorplan's
congestion stays unmeasured; the next global route should run on a clock
tree that no longer adds 11,500 hold buffers, with the log written as it
goes.
