Global route of the clock-tree database (grt-2) and floorplan trials
===================================================================

grt-2 ran the global-route stage as committed in c85b0a4 (the clock's
non-default rules taken off, see below) on the cts-3 database at twelve
threads, with 0.15 on M2 to M4 and 0.05 on M5 to M7 and 30 rip-up rounds.
It took 53 minutes and left overflow, so the stage was stopped before its
repair pass and detailed routing was not started::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1221210        667420           54.65%            5 /  0 / 1039
   M4             1269454        547590           43.14%            5 /  0 / 1362
   M6             1057740        331411           31.33%            4 /  0 / 3929
   Total          7738886       2630552           33.99%           17 /  3 / 6374
   [INFO GRT-0303] Global routing runtime = 00:52:53
   worst slack max -557.1
   worst slack min -279.4

With the wires of that route the setup slack fell from -34.3 ps to
-557.1 ps and the hold slack from +8.0 ps to -279.4 ps. Clock and signal
nets that cross the congested columns take long detours.

.. image:: mud_cts3_grt2.png

The picture (``flow/layout_image.py`` with the grt-2 congestion report) shows
the cts-3 placement with each overflowing gcell in red. The overflow lies on
the abutting macros of banks 0 and 1 (x = 72 to 138 um) and in the full
height of the core above them.

A first attempt of grt-2 ran for 44 minutes and restarted its rip-up rounds
from the first after the router took the clock tree's non-default rule off
the net ``clk`` (GRT-0273). The router does that once for each such net
that meets congestion, so the stage now takes the rules off the seven clock
nets that carry one before it routes. The clock's non-default rule is
therefore not in this layout.

Traffic at the congested cut
----------------------------

The nets named in the overflowing gcells at x = 90 to 130 um are mostly the
input banks' shared write-data bus and the read data of bank 0 (counts of
net appearances in the 0-round report of the fp-0 trial below)::

   28332 ib_wr_data[]
   15273 u_input_bank.g_bank[].u_high
   15211 u_input_bank.g_bank[].u_low
    4452 unnamed nets
    1438 u_array.g_engine[].u_engine.g_micro[]

The write bus runs from the ingest registers near the input-stream pins
(x = 175 to 200 um) west to both banks, and bank 0's read data runs east to
the rotation array, so both cross the pair of macros. Over the macros only
M6 carries horizontal wires.

Floorplan trials
----------------

Each trial takes the synthesized netlist through the floorplan, grid, scan
and global placement without the timing-driven passes, then a global route
without rip-up rounds at 0.25. That placement gives an overflow close to
place-7's (105,360), so the trials compare floorplans quickly.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Overflow, no rounds
     - Of it in gcells at x = 80 to 140 um
   * - fp-0
     - as committed
     - 91,128
     - 58,281 of 75,977
   * - fp-1
     - density held to 40% above the macros at x = 60 to 150 um
     - 106,553 (placement target density rose from 0.66 to 0.71)
     - 69,054 of 83,852
   * - fp-2
     - input-bank macros turned R270 with their pins on the north edge,
       facing the logic, 1 um apart with no pair channels
     - 54,347 (M4 has a local maximum of 182 at the turned pins)
     - 25,424 of 47,119
   * - fp-3
     - each bank's two macros stacked at one end of the strip, bank 0 at the
       west end with its pins facing east, bank 1 at the east end facing
       west; the factor macros as committed
     - 24,635
     - 80 (the rest lies at x = 200 to 280 um, under the factor macros)

The last column counts the overflow of the gcells that the report lists.
fp-1 made it worse: the cells pushed out of the region raised the density
elsewhere, and the through traffic stayed. fp-2 lowers the macro row from
46.8 to 33.25 um, which leaves more height for M2 and M4 over the whole
input section, and halves the overflow there. Its macro rails, upright M4
after the turn, join the M6 straps through stacked vias (a macro grid with
``add_pdn_connect -layers {M4 M6}`` passed ``check_power_grid``). The
router cannot reach the turned pins, though::

   [ERROR DRT-0073] No access point for u_input_bank.g_bank\[0\].u_high.u_macro/rd_out[0] (fakeram7_64x256).

``pin_access`` stopped so with and without via-in-pin on M4 and M5. The
macros' M4 pins are 24 nm wide across the turned edge, so the macros keep
R0 and MY, as the plan requires.

fp-3 keeps the orientations and moves each bank's pair to one end of the
strip, one macro above the other (bank 0 MY at die x = 11.08 um, y = 1.104
and 52.56 um; bank 1 R0 at x = 457.87 um, the same y), so that no bank traffic has to cross a
macro: nothing lies beyond the macros, and the banks' channels face the
whole height of the core. The input section is then clean, and what
overflow is left sits where the traffic to bank 1 passes the factor macros
on the north edge. With the settings of the global-route stage (0.15 on M2
to M4, 0.05 above, 30 rounds) the same fp-3 placement routed with no
overflow in 10 min 50 s at six threads::

   M2             1253364        612785           48.89%             0 /  0 /  0
   M4             1270873        608331           47.87%             0 /  0 /  0
   M6             1057740        581109           54.94%             0 /  0 /  0
   Total          7774765       2392946           30.78%             0 /  0 /  0

That placement has no clock tree, no timing repair and no hold buffers, so
it is not the figure of a real run, but no trial of the committed floorplan
came near it. fp-3 departs from the plan's floorplan (input banks at 10 to
170 um on the south edge): the floorplan check fails its section rule for
bank 1's two macros (x = 456.79 to 490.04 um), and every other item passes.
The floorplan stage, the floorplan check and the specification's floorplan
section have to change together before the next placement.

Sign-off checks on the clock-tree netlist (cts-check-1)
-------------------------------------------------------

With no routed database, ``signoff run --only
structure,crossings,equiv,rtl,gatesim,size`` was run on a copy of the
configuration whose database is ``4_1_cts.odb``, to find netlist faults
early. It took 14 minutes at four cores::

   PASS  size         2 of 2 items passed
   OPEN  structure    5 of 6 items passed
           fail constant_output: 19 constant outputs not listed ...
   FAIL  equiv        6 of 7 items passed
           fail pending/*: nothing fails under the pending row mud:equiv: remove the row
   PASS  crossings    7 of 7 items passed
   FAIL  gatesim      20 of 21 items passed
           fail pending/*: nothing fails under the pending row mud:gatesim: remove the row
   OPEN  rtl          4 of 6 items passed
           fail registers: 13067 of 19098 registers' next states differ from the RTL ...
           fail macros: 20 of 1210 macro inputs differ from the RTL:
                u_input_bank.g_bank[1].u_low.u_macro/addr_in[0] ...
           note: 708 registers of the RTL have no partner: u_backsub.g_lane[0].entry_scale[10] ...
           note: 423 registers of the final netlist have no partner: _233917_, ...

The netlist with scan, split clock gates and repair buffers is equivalent to
the synthesized one and passes every testbench run at gate level. The 19
constant outputs are the LLR stream's zero bits (``m_axis_tdata[63:48]`` and
``m_axis_tuser[7:5]``), which the interface defines, and they are now listed
under ``[[allow]]``; with that, structure passed 7 of 7 items on the same
netlist. The comparison with the RTL fails: 708 RTL registers and 423
netlist registers find no partner, and the five low address bits of every
input-bank macro are among the points that differ. Since equivalence with
the synthesized netlist holds and the bench passes, the unmatched registers
(merged or renamed in synthesis) are the likely cause, but that has not
been shown. ``rtl`` stays a pending item.

Own checks on the clock-tree netlist
------------------------------------

A netlist written from ``4_1_cts.odb`` (physical-only cells left out, as in
the final stage) went through the scan shift check and the four-state reset
check, which now take the gate models of ``sim/clock_gate_cells.sv`` for
the resized gates::

   19127 registers, 19127 on a chain
   scan_out[0]: 170 bits compared, 0 wrong, 0 unknown
   scan_out[8]: 2421 bits compared, 0 wrong, 0 unknown
   CHECK scan_shift PASS
   order core: 6345.2 ns, 0 unknown samples
   order ring: 6355.1 ns, 0 unknown samples
   CHECK reset_x_netlist PASS

Their must-fail runs were not repeated on this netlist.
