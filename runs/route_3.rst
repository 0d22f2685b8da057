Floorplan fp-3 through the clock tree and global route (place-8, cts-4, grt-3)
==============================================================================

The input-bank macros were moved to the arrangement of trial fp-3 (commit
87470e5): each bank's two macros stacked at one end of the strip, bank 0 at
the west end in MY and bank 1 at the east end in R0, with a hard placement
blockage in the 4.66 um gap between them. The RTL is that of c6cc346 and the
synthesized netlist is unchanged (144,008 cells).

Placement (place-8)
-------------------

Detailed placement first stopped on ten tap cells that tapcell had put in
the blocked gaps, since tapcell fills whole rows::

   [WARNING DPL-0004] Placed in rows check failed (10).
    TAP_TAPCELL_ROW_178_2792
   [ERROR DPL-0033] detailed placement checks failed.

The detailed-placement stage now removes taps that lie in a hard blockage
before it legalises (79e85bb). The rows through the gap keep their taps
outside it, 25 um apart. Global placement took 53 minutes at eight threads,
as before.

Clock tree (cts-4)
------------------

The clock-gate split gave 1,287 copies of 517 gates, and 1,804 gates were
sized by load. The stage took 34 minutes with 11,726 hold buffers. The
project's port-arrival check passes on the cts-4 database (estimated
wires): the 245 port registers of ``clk`` lie within 26.7 ps (SS), 20.1 ps
(TT) and 17.1 ps (FF) of the mean arrival, against 45.2 ps. The group-slack
check fails at SS only:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``advance`` setup / hold (ps)
     - ``direction`` setup / hold (ps)
     - All paths setup / hold (ps)
   * - SS
     - -17.2 / 79.6
     - -34.7 / 27.9
     - -34.7 / 10.4
   * - TT
     - 179.1 / 52.0
     - 198.8 / 20.0
     - 101.0 / 11.7
   * - FF
     - 274.6 / 32.7
     - 313.7 / 11.9
     - 163.1 / 8.9

Global route (grt-3)
--------------------

With the stage's settings (0.15 on M2 to M4, 0.05 above, 30 rounds) the
cts-4 database routed with no overflow after 14 rounds, in 6 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1222585        646347           52.87%             0 /  0 /  0
   M3             1608195        532746           33.13%             0 /  0 /  0
   M4             1270873        652489           51.34%             0 /  0 /  0
   M5             1439121        115933            8.06%             0 /  0 /  0
   M6             1057740        576222           54.48%             0 /  0 /  0
   M7             1145472         10510            0.92%             0 /  0 /  0
   Total          7743986       2534247           32.73%             0 /  0 /  0

On the routed wires setup fell to -306.1 ps and hold to -45.2 ps. Repair
brought setup to -68.2 ps (-5.73 ns) and hold to +8.0 ps with 179 hold
buffers. After the incremental route of the repaired nets the stage
reported -290.0 ps (-68.6 ns) and -35.1 ps of hold, on the ``advance``
tree::

   u_output.advance$_SDFF_PP1_/QN           63.7   567.2
   place39781/Y (BUFx12f_ASAP7_75t_SL)     132.7   771.8
   rebuffer42375/Y (BUFx6f_ASAP7_75t_SL)   137.5   909.3
   place30397/Y (BUFx12f_ASAP7_75t_SL)     162.2  1247.5
   wire54288/Y (BUFx16f_ASAP7_75t_R)       114.3  1489.9   slew 342.9 ps at the gate enable
   u_backsub.u_gate_control.u_icg/ENA                       -290.0 ps slack

The same database with placement estimates reads -61.4 ps. Repair ran
before the incremental router was started, so it judged the nets that it
created (``wire54288`` drives eleven gate enables over 117 um with 39 fF of
wire) by placement estimates, and the router then put them on M2 to M4 like
everything else. M5 and M7 carry 8% and 1% of their tracks. The fixes, in
order: start the incremental router before repair, so that every changed net
is routed as repair goes, and give global route a share of critical nets
(``-critical_nets_percentage``), so that the longest ones are laid on the
upper layers. The ECO stage was changed the same way, with repair_design
ahead of repair_timing for the slew (41cd329).

Detailed routing was started on grt-3 as it was, so that the first full pass
reaches sign-off, and the ECO stage on the routed database takes the
``advance`` tree.

Detailed route (route-3)
------------------------

The router stopped at once on ``-bottom_routing_layer``, which this OpenROAD
no longer takes (DRT-0509), so the stage sets the layers with
``set_routing_layers`` (41cd329). At 12 threads it took 1 h 34 min and
ended with no violation::

   [INFO DRT-0199]   Number of violations = 62396.     (pass 0)
   [INFO DRT-0199]   Number of violations = 12411.     (pass 1)
   [INFO DRT-0199]   Number of violations = 795.       (pass 3)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1498604 um.
   Total number of vias = 1838484.
   [INFO DRT-0267] ... elapsed time = 01:34:23, memory = 42684.48 (MB), peak = 47804.15 (MB)

M2 to M4 carry 1,087 mm of the 1,499 mm, M6 332 mm, M5 72 mm and M7 8 mm.
The first pass reached the machine's 47 GB, so a 24 GB swap file was added
to the machine while it ran (not part of the repository), and the full
sign-off run is limited to four parallel checks.

The fill stage then stopped on ``filler_placement``::

   [ERROR DPL-0050] No fillers found for RVTN.

The rows hold cells of all three Vt flavours, so fill now lists the decap and
filler cells of L, R and SL (cd305d7 and acec71f).

ECO (eco-3)
-----------

After extraction of the routed database the flow's timing read::

   eco: extracted setup 70.0 ps, hold -36.6 ps

That figure is wrong. With the slow and fast corners defined,
``extract_parasitics`` left the timing without wire parasitics, which was
found only when sign-off and the group-slack check read -375.7 ps on the
same views (below). Read back from the written SPEF for each corner, the
``advance`` net ``net54288`` carries 46.8 fF of wire instead of 0 fF, and
setup is -375.7 ps as at sign-off. So the ECO repaired no setup. Its hold
repair took the 559 endpoints that failed without wire parasitics from
-36.6 ps to -3.9 ps (margin 4 ps), worst at the input-bank write data. The
ECO and the final stage now read the extraction back for each corner
(e9e270f), which has not been run yet. The incremental route after it then
stopped::

   eco: 278 nets routed again
   [ERROR GRT-0116] Global routing finished with congestion.

The incremental router counts the routed wires around the new cells, so the
stage now allows congestion there and leaves it to the detailed router
(f6bc2af).

Register matching of the rtl check
----------------------------------

The rtl check's failure on the cts-3 netlist (cts-check-1) was traced to
register names. Synthesis reads the RTL with ``--no-implicit-memories``,
which flattens each unpacked array into one vector with element 0 in the
top bits, while the check reads the RTL's arrays as memories and names each
register by element. One-bit arrays then have equal names for different
registers (the netlist's ``valid_q[k]`` is the RTL's ``valid_q[19-k]``),
and wider ones have no names in common. 53 arrays with 1,493 registers are
affected, among them the stage-valid registers that enable every engine's
clock gates, so most of the array's registers differ.

.. list-table::
   :header-rows: 1

   * - Run (``--only rtl``, four threads)
     - Registers that differ
     - RTL registers without partner
     - Netlist registers without partner
     - Macro inputs that differ
   * - cts-check-1, as built
     - 13,067 of 19,098
     - 708
     - 423
     - 20
   * - rtl-probe-1, the 1,493 registers of a database copy renamed by element
     - 4,334 of 19,513
     - 125
     - 2
     - 0

``equiv`` passes between the renamed synthesized netlist and the renamed
copy (6 of 6). A script that renames these registers in the synthesized
netlist, and fails on a netlist whose arrays were built as memories, was
tried outside the repository. It changes the synthesized netlist and so
restarts the whole flow, so it was left out of this pass. The remaining 4,334 lie behind
registers that synthesis merged or found constant and that the check leaves
without a partner: 45 duplicate columns of the schedule's ``unit4_row_q``,
the constant ``source_q[0]`` of engine 3, ``first_q[37]`` and ``[75]``, and
the step pipeline of the back-substitution, whose root was not found. Only
names were changed in these runs, and no simulation of RTL against netlist
was run beyond the check's own.

The ECO was run again with that change. Its detailed router, in the same
session as the extracted parasitics and the timing graph, then filled the
machine's memory and swapped: the first pass reached 20% after 20 minutes,
against about three minutes for each 10% in the routing stage. It was
stopped by hand. The ECO now writes its repaired database and routes it in
a fresh session (97b48bb). That split has not been run on a repaired
database; on the fill database it found no net to route and passed it on.

Final views, GDS and sign-off of the routed database (final-3, signoff-1)
-------------------------------------------------------------------------

So that this pass reaches sign-off, the final stage (``final.tcl`` of
f6bc2af) and the stream-out recipe of the Makefile were run in a separate
folder on the fill-stage database, in place of the ECO's output. These
views hold the setup and hold misses of the routed database. The flow's
own report on them (70.0 ps of setup, -36.6 ps of hold) has no wire
parasitics, as above.

A copy of the sign-off configuration that differs only in the database and
GDS paths was run in full with ``--record`` (run signoff-1), at four checks
at a time. The project's own checks ran on the same final views (own-3).

Sign-off run signoff-1 (four checks at a time), in the order reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, crossings, equiv, coverage, lvs, parasitics, corners, macros, power
     - pass
   * - antenna
     - N/A (the kit has no antenna rules)
   * - ir
     - pass: 1.45% on VDD (10.1 mV), 1.42% on VSS, fed over the 23 M9
       pin shapes of each rail
   * - slack
     - open, 26 of 36 items: setup -375.7 ps (SS), -173.9 ps (TT),
       -57.1 ps (FF) on the ``advance`` tree; hold -24.6 ps (SS),
       -32.5 ps (TT), -35.2 ps (FF) in both modes; the LLR output
       ``m_axis_tdata[43]`` -24.9 ps at SS

   * - clocks
     - open, 14 of 16 items: clock-pin slew at TT 119.0 ps against 60 ps,
       1,147 of 19,127 clock pins over, worst at ``u_backsub.hold_value``;
       the port-register arrival items pass
   * - electrical
     - open, 7 of 13 items: 551 pins over the 320 ps slew limit at SS
       (worst 545 ps at the enables of split back-substitution clock
       gates), 202 at TT, 193 at FF, in both modes
   * - rtl
     - open, 4 of 6 items: 13,066 of 19,101 registers and 20 input-bank
       address inputs differ (the array names above)
   * - gatesim, bench, mutants, routing, exceptions, constrained, sdc, goals
     - pass (mutants with survivors 111 and 113)
   * - drc
     - every rule passed on 113 of the die's 561 windows, with 65,752
       markers in the 19 rules that stock blocks also break; the check
       failed only because its pending row had nothing under it, and the
       row was removed
   * - frozen, rebuilt, levels, faults, record
     - N/A (``--record`` wrote 22 figures to ``runs/signoff.csv``)

The verdict was ``SIGNOFF FAIL`` for that pending row alone::

   SIGNOFF FAIL mud (not signed off): 23 passed; failed: drc; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the row removed, every failing check stands under a pending row. The
full run took 82 minutes. The worst path of each mode and corner is in
``signoff_1_paths.txt``. The ``advance`` register is one of the stream
port registers, whose clock takes the two BUFx2 of R11 (``port_clock_a``
and ``port_clock_b``, 48 ps at SS), and its enable tree ends in a 436 ps
slew at the back-substitution gate::

   fail setup/func/SS: -0.37567 ns (at least 0), u_output.advance$_SDFF_PP1_/QN to u_backsub.u_gate_control.u_icg/ENA; 2323 of 41238 endpoints miss, by 109.7 ns in all
   fail hold/func/FF: -0.035239 ns (at least 0), u_backsub.hold_value[17]$_DFF_P_/QN to u_backsub.hold_value[1]$_DFF_P_/SI; 93 of 41235 endpoints miss, by 0.6771 ns in all

Own checks on final-3 (own-3), each with its bad inputs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 19,127 registers on 9 chains; the swapped, enable and open
       chains fail
   * - four-state reset
     - pass on the RTL and the netlist, both release orders; the removed
       reset fails
   * - SLVT share
     - pass: 14.34% of 167,393 cells; the 33% copy fails
   * - floorplan
     - pass on the final database
   * - group slack
     - fail: ``advance`` -375.7 ps (SS), -173.9 ps (TT), -57.1 ps (FF);
       ``direction`` -108.5 ps (SS), +123.7 ps (TT), +246.8 ps (FF)
   * - port arrival
     - pass: 40.9 ps (SS), 33.0 ps (TT), 29.1 ps (FF) from the mean
       against 45.2 ps; the late copy fails
   * - stalled-to-full-load power
     - pass: 7.445 mW stalled against 91.295 mW at full load (8.2%,
       limit 18%), standard cells with the final SPEF; the copy with the
       windows swapped fails

The group-slack check failed, and ``make own-checks`` stopped there, so
the arrival and power checks were run after it by hand with ``make -k``;
``make signoff`` now runs every own check (a1f9da0).

ECO with the extraction per corner (eco-4)
------------------------------------------

The changed ECO (e9e270f, 97b48bb) was started on the fill-stage database at
the end of the session. It now reads the same timing as sign-off::

   eco: extracted setup -375.7 ps, hold -35.2 ps

repair_design buffered 145 nets (96 buffers, the slew of the ``advance``
tree among them), setup repair took the worst slack from -268.8 ps to
-91.7 ps (-0.78 ns, 130 endpoints, still at
``u_backsub.u_gate_control.u_icg/ENA``), and hold repair reached +4.1 ps
with 218 buffers, all on the flow's view before rerouting. Its detailed
route in a fresh session had not ended when this was written, so no
figure after rerouting exists.
