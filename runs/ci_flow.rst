CI flow through global placement
================================

``make ci-flow`` synthesizes, builds the floorplan, grid and scan flops,
stitches the chains, places globally without the timing-driven passes and then
runs the flow check, the floorplan check with its two mutated copies and the
early sign-off run. The run below used the netlist of commit a16d27e.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 11 min 31 s
   * - Floorplan, grid and scan flops
     - 4 min 20 s
   * - First placement and chain stitching
     - 1 min 40 s
   * - Global placement
     - 3 min 35 s
   * - Flow and floorplan checks
     - 0 min 50 s
   * - Early sign-off
     - 3 min 08 s

That is about 25 minutes, over the aim of 20. The timing-driven placement of
the same netlist took 44 minutes, which is why CI leaves it out. A later run of
``make ci-flow`` as one command (ci-2, 130,840 cells after synthesis) took
28 min 17 s, of which synthesis took 11 min 52 s, and passed every check.

The checks
----------

The flow check failed on the first placed netlist (commit 45061fa)::

   Error: unconstrained endpoint u_ingest.built_perm_q[56]$_DFF_P_/SI
   Error: unconstrained endpoint u_ingest.prb_desc[61]$_DFF_P_/SI

All 86 endpoints were scan inputs fed by registers of the back-substitution
descriptor table, whose clock gate had a constant enable. The table's parity
signal was used ahead of its declaration, so it was an undriven net that
synthesis tied to zero, and OpenSTA passes no edge through a clock gate that is
held closed. The RTL was corrected in the next commit, and the run above has no
unconstrained endpoint. An earlier version of the stage had also failed its
supply check on every buffer that timing-driven placement adds, because
``global_connect`` did not follow the placement.

The floorplan check rejects both mutated copies and passes the real one::

   FAIL orientation u_factor_bank.g_bank\[0\].u_sram.u_macro: R180
   FAIL inside u_factor_bank.g_bank\[0\].u_sram.u_macro: PLACED, inside the core 1
   FAIL keep-out u_factor_bank.g_bank\[0\].u_sram.u_macro: halo 1.08 um, rows clear 0, buffer room at the pins 0
   FAIL port edges: {s_axis_tvalid on M4 at (0.0, 31.488)}
   ...
   PASS chain balance: core chains of 2336 2336 2336 2336 2336 2336 2336 2336
   PASS chain coverage: 18812 of 18812 scan flops on a chain
   FLOORPLAN CHECK PASSED

The early sign-off run on the placed database passed lock, placement (taps),
exceptions, constrained and sdc, with 78,815 timed endpoints, 14 exceptions
and 100 excepted endpoints::

   note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   SIGNOFF PARTIAL mud (not signed off): 5 passed

Setup slack after this placement is not meaningful: without repair the
``scan_en`` net drives 18,812 scan enables through one port buffer, and the
worst slack reads -178 ns.

Run ci-3
--------

A fresh clone of commit c6cc346 (the merged arithmetic, the widened
floorplan and the flow after placement) ran ``.ci/run`` with an empty HOME
and CI set, from 07:50 to 08:28 on a machine that was also running two
placements: exit 0. The mutants took 465 s. Synthesis gave 144,008 cells
(131,440 logic cells by sign-off's count, buffers and ties aside), the floor-
plan check passed on the 502.20 x 100.44 um outline, both mutated copies were
rejected, and the early sign-off passed placement, sdc, constrained and
exceptions.
