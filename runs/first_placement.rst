First placement
===============

The netlist of commit 16532ad (``NUM_ENGINES`` = 8, the array's default from
that commit on) went through every stage to detailed placement: 114,414 cells,
15,908 um2 of cells and 18,807 flip-flops after synthesis, at 18.4% SLVT. The
floorplan derived from it has a die of 473.85 x 94.77 um and a core of
471.69 x 92.61 um (343 rows) at 53.88% starting utilization.

.. image:: placement.png

The picture shows cell density in blue and the macros in orange. The four
input-bank macros sit on the south edge from x = 10 to 170 um of the core in
two facing pairs, the two factor-bank macros on the north edge from 170 to
230 um, and the rotation array fills the east part.

Timing at the slow corner, ideal clocks, placement parasitics:

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Setup TNS
     - ``advance``
     - ``direction``
     - Time
   * - Timing-driven global placement
     - -147.6 ps
     - -797.6 ns
     -
     -
     - 48 min
   * - Repair (design, then setup on 10% of the endpoints)
     - -77.5 ps
     - -99.6 ns
     -
     -
     - 13 min 30 s
   * - Detailed placement
     - -80.6 ps
     - -101.8 ns
     - +48.8 ps
     - -73.8 ps
     - 1 min 50 s

Hold at the fast corner reads -12.4 ps with ideal clocks. After detailed
placement there are 128,961 standard cells, 14.7% of them SLVT (the repair
swapped 3,419 cells to a faster Vt), and the design area is 26,368 um2, 60% of
the core.

The worst paths::

   Path Group: clk | u_backsub.g_lane[1].entry_value[6] -> u_backsub.g_lane[1].high[24] | -80.6 slack (VIOLATED)
   Path Group: clk | u_demapper.strobe[6] -> u_demapper.product_low[26] | -76.3 slack (VIOLATED)
   Path Group: direction | u_array.g_engine[3].u_engine.g_micro[8].direction_q -> u_array.g_engine[7].u_engine.g_micro[8].x_q[17] | -73.8 slack (VIOLATED)
   Path Group: advance | u_output.advance -> u_array.u_control_gate.u_icg | 48.8 slack (MET)

The ``advance`` net reaches the array's control gate through ten buffers and
one gate in 753 ps, and meets its 802 ps requirement with 49 ps left. The
direction bits miss by up to 74 ps. Placement is free inside the array, so the
micro-rotation stage of one engine does not sit at the same x as that stage of
the others, which the plan relies on to keep the broadcast short. The
back-substitution and demapper misses are arithmetic depth within one stage.

Open after this run: the engines are not yet held in lanes by placement
regions, setup repair covered only the worst 10% of the endpoints, and hold,
the clock tree and routing were not run. These stages ran from the same
scripts as ``make place``, started one by one on the database that
``make place`` had built, because the RTL kept changing under the Makefile's
input hashes.
