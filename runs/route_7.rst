Third pass: detailed route, ECO, final views and sign-off
=========================================================

The third pass (``runs/route_6.rst``; RTL of e89e9ba, flow of 518adaf,
the clock rule kept through global route) continued from its global-route
database grt-6 in its own build folder. Every stage below was run by
``make`` from the committed files of 4e2ab61, and the final stage again
from 0b0e3b5.

Detailed route (route-6)
------------------------

``make route`` routed grt-6 at 12 threads in 2 h 50 min, with a peak of
47.8 GB (9 GB of it in the swap file), and ended with no violation after
nine passes::

   pass   violations   elapsed
   0      51,251       49:49
   1       8,069       54:10
   2       5,550       30:30
   3         245       12:05
   4          45        3:28
   5          29        4:13
   6          29        4:02
   7           1       11:09
   8           0        0:07

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The wires use 1,482 mm (M2 197, M3 223, M4 420, M5 84, M6 450, M7 108 mm),
as route-5 did (1,482 mm), with 1,946,126 vias.

.. image:: mud_route6.png

The picture is route-6 before fill (``flow/layout_image.py``): macros in
orange, cell density in blue.

Flavour-swap ECO (eco-9)
------------------------

Fill took a minute. The ECO (flavour swaps only) read the extraction of
the filled database for each corner::

   eco: extracted setup -170.4 ps, hold -4.7 ps
   eco: setup round 1, 2617 cells faster, setup -86.9 ps, tns -3.95 ns, hold -4.7 ps, SLVT 13.8%
   eco: setup round 2, 261 cells faster, setup -78.4 ps, tns -2.52 ns, hold -4.7 ps, SLVT 13.9%
   ...
   eco: setup round 6, 12 cells faster, setup -78.4 ps, tns -2.12 ns, hold -4.7 ps, SLVT 14.0%
   eco: hold round 1, 4 cells slower, hold 1.0 ps, setup -78.4 ps
   eco: 3045 cells faster for setup, 4 slower for hold, 98 drivers faster for slew
   eco: 0 nets to route

The routed third pass starts 66.5 ps worse than the second rebuild's
route-5 (-103.9 ps), and its worst path stops at -78.4 ps after the
swaps (eco-8 on route-5: -41.9 ps). Setup at global route had already been
35 ps worse (grt-6 -70.1 ps against grt-5 -34.9 ps).

Final views: a name shared by a net and an instance (final-7, final-8)
---------------------------------------------------------------------

``make gds`` wrote the final views and the GDS (final-7). The project's
scan shift check then stopped before simulating::

   CHECK scan_shift FAIL: iverilog failed, see build/flow/checks/scan/compile.log
   build/flow/final/mud.v:722588: error: 'u_output.g_chain_gate[3].u_gate_chain.u_icg_enable' has already been declared in this scope.
   build/flow/final/mud.v:156946:      : It was declared here as a net.

The third pass's clock-gate stage gives each enable buffer and the net that
it drives the same name. The database keeps nets and instances apart, but a
Verilog module has one name space, so the netlist declared 719 names twice.
The sign-off run that had been started on final-7 was stopped. The final
stage now renames each such net with the suffix ``_net`` before it writes
anything (0b0e3b5)::

   final: 719 nets renamed apart from the instances of the same name

``make gds`` then rebuilt only the final views and the GDS (final-8); the
ECO's database was unchanged. On final-8 the scan shift check passes.
Timing in the final stage's own session: setup -78.4 ps and -2.28 ns,
hold +1.0 ps.

Buffered ECO probe (beco-1, stopped)
------------------------------------

eco-6 (``runs/route_5.rst``) had reported 2,299,437 violations 30% into
the routing session's first pass, after track assignment had laid out the
wires of every net of the design. In the detailed router's source, the
first three passes on a database with routed nets rip up only the nets
without routing, but track assignment works on every net that has guides.
The probe tested whether removing the guides of the nets that keep their
wires leaves the router with the open nets only.

On a copy of the second rebuild's filled database (route-5) with its
extraction, a session removed the fillers, started the incremental global
route, ran ``repair_design`` (119 buffers on 126 nets, 4 cells resized)
and ``repair_timing -hold`` (148 hold buffers; hold -18.2 to +4.0 ps on the
flow's view), legalised (430 cells moved, at most 9.7 um) and ended the
incremental global route, which left 1,262 nets without wires. New
cells' timing in that session used wire-load models (EST-0027), so its
figures are not judged. A second session cleared the guides of the 158,031
nets that kept their wires and ran ``detailed_route`` at 4 threads::

   beco: 1262 nets to route
   beco: 159293 nets with guides, guides cleared on 158031 routed nets
   [INFO DRT-0184] Done with 7211 vertical wires in 18 frboxes and 5902 horizontal wires in 4 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:06:46, memory = 22696.85 (MB).

Track assignment laid out 13,113 wires in 19 s, against 1,551,990 in
eco-6. Pin access took 27 min 43 s. The session was stopped at that point
to leave the memory to the sign-off run, so whether the pass ends clean,
and in what time, is not known. The probe's scripts are not part of the
repository.

Sign-off of the third pass (signoff-4)
--------------------------------------

``signoff run signoff/mud.toml -j 6 --record`` ran in full on final-8
(both modes at SS, TT and FF), beside the project's own checks. Its lines
for the checks that did not pass::

   OPEN  electrical   7 of 13 items passed, 1641 s
           fail slew/func/SS: 52 pins over; worst _186753_/B1 0.4034 ns (at most 0.32), place35261/A 0.3869 ns (at most 0.32)
           fail slew/func/TT: 27 pins over; worst _125877_/A2 0.3583 ns (at most 0.32), _125879_/A2 0.3583 ns (at most 0.32)
           fail slew/func/FF: 13 pins over; worst _125877_/A2 0.3574 ns (at most 0.32), _125879_/A2 0.3573 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 1652 s
           fail setup/func/SS: -0.078405 ns (at least 0), u_array.g_engine[3].u_engine.g_micro[15].direction_q$_DFF_P_/QN
           to u_array.g_engine[3].u_engine.final_x[21]$_DFF_P_/D; 111 of 41238 endpoints miss, by 2.28 ns in all
   FAIL  clocks       16 of 17 items passed, 3187 s
           fail pending/*: nothing fails under the pending row mud:clocks: remove the row
   FAIL  rtl          7 of 8 items passed, 3364 s
           fail pending/*: nothing fails under the pending row mud:rtl: remove the row
           note: not a full proof: 2 of 58770 compare points rest on 20000 random cycles (u_array.descriptor_q[0][154], u_backsub.g_rb[0].subcarrier[0])

The run took 79 minutes and ended::

   SIGNOFF FAIL mud (not signed off): 24 passed; failed: rtl, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among its figures: clock-pin slew 48.9 ps at TT, port skew 26.3 ps, IR
drop 1.38% (9.6 mV), power 115.3 mW, no DRC violation, 1,482 mm of wire.

The shift mode's slew lines equal the functional mode's. The clock and rtl
checks passed every item of their own: the third pass's clock-gate
placement cleared the clock-pin slew and port-arrival misses of signoff-3,
and its RTL change cleared the rtl check's 4,334 differing registers. Both
failed only because their pending rows, written for signoff-3, no longer
matched a failure; the rows were removed after the run.

Worst setup and hold at each corner, from sign-off's reports (ps)::

   mode   corner   setup    hold
   func   SS       -78.4   +11.5
   func   TT      +135.9    +8.9
   func   FF      +191.2    +1.0
   shift  SS      +509.0   +11.5
   shift  TT      +617.1    +8.9
   shift  FF      +678.4    +1.0

The worst path at SS (``timing/func/SS/setup.rpt``)::

   clkbuf_leaf_197_clk/Y (BUFx12f_ASAP7_75t_L)         0.3953   launch clock branch clkbuf_3_1_*
   ...g_micro[15].direction_q$_DFF_P_/QN (SDFHx1_SL)    0.4884
   place39858/Y (BUFx12f_ASAP7_75t_SL)  31.6 fF         0.5260
   _140356_/Y (OA211x2_ASAP7_75t_SL)    35.2 fF  160.9 ps slew   0.6413
   place33640/Y (BUFx6f_ASAP7_75t_SL)                   0.7342
   ... 21 more gates of the final add ...
   ...final_x[21]$_DFF_P_/D                             1.3344   data arrival
   clkbuf_leaf_205_clk/Y (BUFx12f_ASAP7_75t_L)          1.2412   capture clock branch clkbuf_3_0_*
   ...final_x[21]$_DFF_P_/CLK                           1.2750   (0.3708 after one period)
   slack                                               -0.0784

Both registers lie in engine 3, but the tree clocks them from two different
branches at its third level, and the capturing one arrives 66.7 ps earlier.
The second rebuild's worst path (signoff-3) was engine 7's direction into
engine 3's ``x_q[21]``, with 74 ps of such skew.

The `advance` group's worst endpoints are back-substitution's clock-gate
enables (``u_backsub.u_gate_ls.u_icg_split14/ENA`` -11.3 ps at SS).

The project's own checks (own-5)
--------------------------------

``make -k own-checks`` on final-8, beside the sign-off run; every bad
input failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, 9 chains, 19,127 registers
   * - four-state reset
     - pass on the RTL and on the final-8 netlist
   * - SLVT share
     - pass, 13.92% of 165,986 cells
   * - floorplan
     - pass
   * - group slack
     - fail: `advance` -11.3 / +159.4 / +252.0 ps, `direction` -78.4 /
       +167.0 / +298.8 ps at SS / TT / FF
   * - port arrival
     - pass: 341 stream port registers within 26.3 ps (SS), 19.6 ps (TT)
       and 16.9 ps (FF) of the mean on final-8; within 24.5 ps at SS on
       cts-7
   * - power ratio
     - pass, 8.9%: 8.183 mW stalled against 91.960 mW at full load

After the run
-------------

The pending rows of ``clocks`` and ``rtl`` were removed, and those of
``slack`` and ``electrical`` now give signoff-4's figures and causes. Those
two need buffers: on the skewed direction path and on the long two-pin
select nets. The next step is the buffered ECO with the guides of the
untouched nets cleared, run to its end on its own (beco-1 stopped at 10%
of the first pass), and then a stage of the flow if it routes clean.
