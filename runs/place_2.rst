Placement of the eight-engine netlist (place-2)
===============================================

The RTL of commit 16532ad (eight engines, one packed S = 4 schedule, staging
of observations in back-substitution) was synthesized by the flow, floorplanned,
given its grid and scan flops, stitched, placed globally with the timing-driven
passes, repaired at the slow corner and legalized. The stage scripts were those of the flow at commit 59c0959,
except that the tie repair of the resize stage ran ahead of the parasitic
estimate, because the committed order stopped the stage::

   [INFO RSZ-0042] Inserted 43 tie TIELOx1_ASAP7_75t_L instances.
   [ERROR EST-0104] inconsistent parasitics state

Outline and size
----------------

The floorplan stage derives the outline from the synthesized area::

   cells 15908.3 um2, macros 7628.9 um2, core 471.69 x 92.61 um (343 rows), die 473.85 x 94.77 um, utilization 53.88%

The floorplan check (``flow/check_floorplan.tcl``) passed every item on the
legalized database, among them::

   PASS aspect: die 473.850 x 94.770 um, 5.0000
   PASS utilization: 53.88% of 43683.2 um2 (target 54%)
   PASS input stream: east end at x = 169.82 um of the core
   PASS llr stream: centred at 236.84 um, die middle 236.93 um
   PASS chain 8: ring_clk, 124 flops
   PASS chain coverage: 18807 of 18807 scan flops on a chain

After repair and legalization the design holds 128,961 standard cells
(14.7% SLVT) in 26,368 um2, 60% of the core.

Timing at the slow corner
-------------------------

Global placement ended at -147.6 ps. Repair of the worst tenth of the
endpoints took it to -77.5 ps, and legalization to -80.6 ps::

   [INFO RSZ-0094] Found 16773 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 1677 out of 16773 (10.00%) violating endpoints...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -80.6
   tns max -101758.0
   worst slack min -12.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - Setup worst slack
     - -147.6 ps
     - -80.6 ps
   * - Setup total slack
     - -797.6 ns
     - -101.8 ns
   * - ``advance`` group
     - +47.1 ps
     - +48.8 ps
   * - ``direction`` group
     - -106.0 ps
     - -73.8 ps
   * - Hold worst slack (ideal clocks)
     -
     - -12.4 ps

The worst path of each group is kept in ``place_2_worst_paths.txt``. At global
placement the worst path was the second gain stage of a CORDIC engine, a
38-bit sum with rounding and saturation of about 30 cells in series. The
``direction`` group ends in the micro-rotation add of the next stage, because the
broadcast bit selected the add or the subtract ahead of the adder. After
repair the worst path is a back-substitution scaling lane (``g_lane[1].high``).
The ``advance`` net reaches every clock gate of the strip through about ten
buffers and keeps 48.8 ps.

What follows
------------

The target for this stage is -45 ps. Three RTL changes that shorten these paths
came after this run: the engine selects the rotation sense by the direction bit
after the adders (commit 46ff2e2), the demapper fold selects by the sign after
the adder (0b9dd4f), and back-substitution stores cancelled observations
unsaturated (8d0b1e9). The engine's gain stage is unchanged. Clock tree,
routing and hold repair have not been run.
