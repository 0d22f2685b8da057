Placement of the reverted engine (place-4)
==========================================

Run place-4 took the RTL of commit 05ce1f1 (the CORDIC engine as in place-2,
with the demapper fold and the unsaturated back-substitution storage) through
synthesis, the floorplan of that commit, scan, timing-driven global placement,
repair and detailed placement, at eight threads.

::

   cells 15708.4 um2, macros 7628.9 um2, core 470.34 x 92.34 um (342 rows), die 472.50 x 94.50 um, utilization 53.73%
   worst slack max -286.03        (global placement)
   worst slack max -178.79        (repair)
   worst slack max -176.6         (detailed placement)
   tns max -183449.0
   worst slack min -10.0
   standard cells 128593, SLVT 18232 (14.2%)

.. list-table::
   :header-rows: 1

   * - Figure after detailed placement
     - place-2 (16532ad)
     - place-4 (05ce1f1)
   * - Setup worst slack
     - -80.6 ps
     - -176.6 ps
   * - Setup total slack
     - -101.8 ns
     - -183.4 ns
   * - ``advance`` group
     - +48.8 ps
     - -39.4 ps
   * - ``direction`` group
     - -73.8 ps
     - -124.3 ps
   * - Hold worst slack (ideal clocks)
     - -12.4 ps
     - -10.0 ps

The run is worse than place-2 on every group. The worst path is now the
second gain stage of engine 7 (``lower_x_q`` to ``rounded_x_q``), the path
that the repair of place-2 had moved off the top, and the ``direction`` group
again ends in a micro-rotation add built as a ripple of MAJ cells. Global
placement started 138 ps worse than in place-2 for a netlist that differs only
in the demapper and back-substitution, so the spread between runs at this
slack is as large as the gain of either change. Both paths need shorter logic,
not another placement: the next RTL gives the micro-rotations and the gain
stage explicit prefix and carry-save adders.

The worst path of each group is in ``place_4_worst_paths.txt``.
