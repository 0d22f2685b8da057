# Rodingite-MUD

Rodingite-MUD is the 4x4 sorted-QR MMSE successive-cancellation MIMO detector
of one 100 MHz NR carrier in a small-cell baseband SoC. It takes twelve channel
matrices, a noise word and up to 48 received vectors per PRB on a 128-bit
AXI4-Stream, reduces each subcarrier's noise-augmented channel matrix on eight
pipelined CORDIC engines, detects the layers by division-free back-substitution
and returns 6-bit max-log LLRs on a 64-bit AXI4-Stream. A byte-serial register
ring on its own 100 MHz clock sets the layer count, the modulations and the LLR
scale. The block is one flat level, `mud`, in ASAP7 at 1105.92 MHz (904.2 ps),
with six SRAM macros. Since the block is one flat level, the sign-off command's
timing of it is flat timing.

**Status: not signed off.** The RTL was frozen at commit c6cc346 with a
die outline of 502.20 x 100.44 um (50,440.97 um2, exactly 5:1); one change
followed for the sign-off `rtl` check (e89e9ba), with the same outline.
The committed flow took that RTL from synthesis to GDS (the third pass,
`runs/route_6.rst` and `runs/route_7.rst`): clock gates placed at their
registers with buffered enables, the clock tree's non-default rule kept
through global route, detailed routing with no violation (route-6), an ECO
on the routed database that swaps cells between threshold flavours only
(eco-9), and the final views and GDS (final-8, flow of 0b0e3b5). The full
sign-off run on final-8, signoff-4 (both modes, SS, TT and FF, recorded
in `runs/signoff.csv`), leaves two items open: setup misses by 78.4 ps at
SS (`slack`) and 52 pins break the slew limit at SS (`electrical`), each in
`signoff/pending`. Hold is met at every corner, and the `clocks` and `rtl`
checks passed every item of their own; the run's verdict also failed
those two checks because their pending rows from signoff-3 no longer
matched a failure, and the rows were then removed.

![units of the routed route-9 database: input banks stacked at both ends, factor banks on the north edge, the engines spread over the middle, pins by edge](runs/mud_units_route9_small.png)

The picture is the detailed route of the fifth build (route-9, RTL of
commit e89e9ba, flow of c57c866, before fill and the ECO), drawn by
`flow/unit_image.py` with each unit in its own colour, the macros and the
signal pins by edge (`make image-units` draws the final database the same
way). It shows that placement does not keep the floorplan's engine lanes:
the engines lie in patches across the middle of the strip, and the schedule
and store fill the west end. `runs/mud_units_route9.png` is the full-size
copy, and `runs/mud_units_final8.png` the third pass's.

The machine that held the third pass's build folder was replaced, so the
flow was run again from an empty build folder (the fourth build,
`runs/route_8.rst`): place-12, cts-8 and grt-8 reached global route with
better setup than the third pass. Its detailed route (route-7), without a
swap file, was stopped by the kernel for lack of memory in its second
pass, so the routed figures below are still those of final-8 and
signoff-4, whose databases are lost.

The machine was replaced again, and the fifth build (`runs/route_9.rst`,
flow of c57c866) ran from an empty build folder: place-13, a clock tree with
smaller sink clusters and a second clustering level (cts-10, global skew
91.8 ps against 104.5 ps on cts-8), and a global route that holds the nets on
macro pins through its repair (grt-10, no overflow, -68.5 ps). Detailed
routing now runs on gcells twice the global router's size: route-9 ended
with no violation and no antenna after six passes in 1 h 24 min at a peak
of 27.0 GB, where route-8 on the router's own grid reached 47 GB and was
stopped. The buffered ECO on it was still running when these figures were
written, so no timing of a routed database of the fifth build is given
here.

## Targets and measured results

Timing figures are from the runs named in the last column, at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty;
placement figures are with ideal clocks. Testbench figures are from
`signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants` in
CI run ci-9 (commit 96912fa). `runs/runs.csv` lists every run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock, setup at placement | 904.2 ps, slack >= -45 ps at this stage | -36.6 ps worst, -4.47 ns total (fourth build, place-12: -30.4 ps) | place-13 |
| core clock, setup after the clock tree | slack >= 0 | -55.1 ps worst, -4.62 ns total, placement parasitics; the tree of cts-8 on the same placement gave -52.0 ps and -5.80 ns (cts-9) | cts-10 |
| core clock, setup after global route | slack >= 0 | -68.5 ps worst (demapper, pair skew 44.4 ps), -4.98 ns total after repair and the incremental route, `advance` +28.6 ps, `direction` -39.9 ps (fourth build, grt-8: -54.2 ps, -6.30 ns) | grt-10 |
| core clock, setup on the routed design | slack >= 0 | -78.4 ps (SS), 111 of 41,238 endpoints and -2.28 ns after the flavour-swap ECO (-170.4 ps before it); TT and FF met (second rebuild, signoff-3: -41.9 ps) | signoff-4 on final-8 |
| `advance` path group | slack >= 0, no exception | on the routed design after the ECO -11.3 ps (SS), +159.4 ps (TT), +252.0 ps (FF); +35.7 ps at SS after global route | own-5 group-slack check on final-8, grt-6 |
| `direction` path group | slack >= 0, no exception | on the routed design after the ECO -78.4 ps (SS), +167.0 ps (TT), +298.8 ps (FF); -65.0 ps at SS after global route | own-5 group-slack check on final-8, grt-6 |
| hold | 8 ps uncertainty, at SS and FF | met at every corner in both modes on the routed design: +11.5 ps (SS), +8.9 ps (TT), +1.0 ps (FF); +3.5 ps after global route | signoff-4 on final-8, grt-6 |
| port-register clock arrival | within 45.2 ps of the mean | sign-off: port skew 26.3 ps, clock-pin slew 48.9 ps at TT (limit 60), both modes; the project's own check of the 341 stream port registers: within 26.3 ps (SS), 19.6 ps (TT), 16.9 ps (FF) | signoff-4, own-5 on final-8 |
| global-route overflow | none before detailed routing | none | grt-10 |
| detailed-route violations | none | none, after 6 passes in 1 h 24 min at 12 threads, peak 27.0 GB | route-9 |
| sustained throughput | at most 12.0 cycles per RE | 11.981 cycles per RE | bench, workload run |
| 4, 4, 4, 1 slot | at most 2,025 cycles per PRB | 1,919.6 cycles per PRB | bench, slot4441 run |
| size | planned 143,000 cells at eight CORDIC engines (the requirements' 48,000 is an estimate), synthesized cells at most 1.5 times the plan (214,500) | 143,384 synthesized cells | signoff-4 size check, RTL e89e9ba |
| die area | 50,430 to 50,450 um2, the outline frozen at the RTL freeze | 502.20 x 100.44 um, 50,440.97 um2 | floorplan check, place-11 |
| SLVT share | at most 32% of cells | 13.92% of 165,986 cells after the ECO | own-5 SLVT check on final-8 |
| starting utilization | 54% | 53.71% (53.93% with the RTL of c6cc346) | floorplan check, place-11 |
| die outline | 5:1 | 502.20 x 100.44 um (5.0000) | floorplan check, place-11 |
| line and branch coverage | 90% each | 98.8% of lines, 97.7% of branches | coverage check, ci-9 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic | mutants check, ci-9 |
| stalled-to-full-load power | at most 18% | 8.9%: 8.183 mW stalled against 91.960 mW at full load, standard cells, extracted parasitics | own-5 power-ratio check on final-8 |
| four-state reset | no control output unknown | passes on the RTL and on the final-8 netlist (both release orders) | own-5 reset check |
| scan shift | every chain | passes on the final-8 netlist (9 chains, 19,127 registers) | own-5 scan check |
| static IR drop | at most 3% per rail | 1.38% (9.6 mV) worst rail, fed over the 23 M9 pin shapes of each rail | signoff-4 ir check |
| sign-off | SIGNOFF PASS | not signed off: the full run signoff-4 on final-8 (both modes, SS, TT and FF, recorded in `runs/signoff.csv`) passes 24 checks, drc, lvs, equiv, gatesim, ir, power and mutants among them; slack and electrical are open; clocks and rtl passed every item of their own and failed only on their stale pending rows, since removed | signoff-4 |


## What is closed and what is open

Closed:

- The specification, the interface, the integration notes and the design
  review table (`doc/`), with the outcome of each review finding.
- The bit-exact reference model, the schedule generator and the case
  generator (`model/`), and the ten testbench cases (`tests/cases/`).
- The complete RTL at eight CORDIC engines, with explicit prefix and
  carry-save arithmetic on the long paths (commits f1a294a to 3515e8d),
  frozen at c6cc346. After the freeze an RTL change needs a reason from a
  report, a review finding or a failing test, given in its commit. One
  followed, for the sign-off `rtl` check (6f59573 and e89e9ba, merged in
  518adaf): the RTL stores only the flip-flops that synthesis keeps. Its
  netlist gives the same die outline.
- The self-checking testbench: all ten runs pass bit-exactly, and the
  coverage and mutation checks pass in CI.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to GDS as the project's own Tcl stages, with the floorplan and scan check.
- The project's own checks beside the sign-off command (`checks/`, run by
  `make signoff`), each seen to fail on a bad input. The group-slack
  check's bad input now drops the `advance` group from the SDC and fails on
  the missing group at every corner.
- The floorplan (design review R16, `runs/route_3.rst`): each input bank's
  macro pair is stacked at one end of the strip, with the gap between the
  macros blocked. The floorplan check judges the new arrangement and
  rejects a copy with the gap open. The full clock-tree database of cts-4
  routes globally with no overflow in 6 minutes, where the plan's
  arrangement left 6,374 (grt-2), and detailed routing ends with no
  violation (route-3).
- The clock-tree structure (`runs/cts_3.rst`, `runs/route_4.rst`): clock
  gates split to compact groups and sized by estimated load (x2, x4, x5 or
  x8DC for about 40 ps of clock slew at TT), trees built on the root nets
  only, and the stream port registers two buffers late. The port registers
  lay within 26.7 ps of the mean arrival at every corner on cts-4.
- Global route gives the worst tenth of the nets by slack the upper layers
  (`-resistance_aware`): the `advance` group keeps +36.0 ps through repair
  and the incremental route (grt-4), where grt-3 fell to -290.0 ps.
- Clock-domain crossings: every crossing has an entry, and the check
  passes on the placed and the clock-tree netlists.
- The third pass to GDS (`runs/route_6.rst`, `runs/route_7.rst`): every
  clock gate at its registers' centre with buffered enables (1,287 copies,
  721 enable buffers), the clock rule kept through global route, detailed
  routing with no violation in 2 h 50 min (route-6), the flavour-swap ECO
  (eco-9) and final views and GDS (final-8). On signoff-4 the `clocks`
  check passed all 16 of its own items (clock-pin slew, port-register
  arrival), the `rtl` check all 7 (2 of 58,770 compare points rest on
  random runs), and hold is met at every corner in both modes; both checks
  failed only on their stale pending rows, since removed. drc, lvs, equiv,
  gatesim, ir, power and mutants passed.

Open:

- Sign-off is open on slack and electrical (signoff-4 on final-8,
  `runs/route_7.rst`). Setup misses by 78.4 ps at SS in the `func` mode on 111
  endpoints (-2.28 ns): engine 3's last micro-rotation direction into its
  own final add, whose capturing register takes its clock 66.7 ps before
  the launching one, and on whose path an OA211x2 drives 35.2 fF at
  160.9 ps of slew; the `advance` group misses by 11.3 ps on
  back-substitution's clock-gate enables. TT and FF setup are met. 52 pins
  break the 320 ps slew limit at SS (27 at TT, 13 at FF), worst 403 ps on a
  two-pin select net of an input bank. The rows of `signoff/pending` give
  the figures and causes. The second rebuild (signoff-3 on final-6, RTL
  c6cc346) had reached -41.9 ps at SS, with hold, clocks and rtl open.
- The ECO on the routed database (`make route`) now first inserts buffers
  for slew, setup and hold on the extraction of the filled database, routes
  only the nets it opened and fails on an open net, a routing violation or
  an antenna (`flow/eco_buffer.tcl`, `flow/eco_reroute.tcl`), and then swaps
  flavours. The stage has not yet run to its end. Before it, the ECO
  repaired by flavour swaps only, and on
  eco-9 they stopped at -78.4 ps. A buffered repair (eco-5) needs the
  detailed router's incremental session, which on route-5 reported
  2,299,437 violations 30% into its first pass (eco-6), after track
  assignment had laid out every net. In a probe on a copy of route-5's
  filled database with 267 buffers (beco-1), clearing the guides of the
  nets that keep their wires cut track assignment to 13,113 wires in 19 s,
  and the first pass stood at 0 violations at 10% (22.7 GB at 4 threads)
  when it was stopped to free memory for signoff-4. Whether it ends clean
  is not known, and the probe's scripts are not in the repository.
- Every worst path of the third pass and of the fourth build ends in
  engine 3, whose direction paths cross the strip. The netlists of
  c6cc346 and e89e9ba give engine 3 the same cone from `direction_q` to
  `final_x`, so the cause is placement: the floorplan's horizontal engine
  lanes with stage `i` at one x are not enforced, and engine 3's last
  stages lie far from the other engines' (see the picture above).
  In the fifth build the worst path after global route lies in the
  demapper instead (grt-10, -68.5 ps, 44.4 ps of it pair skew), and engine
  3's direction path is at -39.9 ps. Regions for the engine lanes were not
  tried: placement spreads the engines over about 315 um of the strip
  (x = 140 to 455 um in final-8), where the floorplan gives the rotation
  array 185 um, so the lanes need a new floorplan first.
- The hand-off views (abstract LEF, standalone SDC and the Liberty timing
  models) are built by `make views` but not yet from a routed database
  (`doc/integration.rst`).
- The flow from synthesis to a signed-off GDS has not yet run in one
  session. On the fifth build's machine synthesis took 5 min 27 s, chain
  stitching 49 s, global placement 40 min 42 s, repair and legalization
  6 min, the clock tree 19 min 42 s and global route 23 min 33 s
  (`runs/route_9.rst`). Sampling global placement with `gdb` put 71 of 76
  samples in the timing-driven rebuffering, most of them in bookkeeping that
  walks every pin of the changed nets, and the last 13,100 of 131,683
  drivers take 10 of its minutes. A trial that held the nets of more than 1,000 pins
  (`scan_en` after its port buffer and one other) through global placement
  spent the same 10 minutes in the tail (place-13s), so those nets do
  not cause it, and which drivers do is not known. Detailed routing on
  gcells of 1.14 um (route-9) took 1 h 24 min to no violation.
- At S = 1 the block detects one RE every 40 cycles, because every S = 1 RE
  needs its own channel update. The slot budget of 2,025 cycles per PRB is
  met.
- Two mutants survive (110 and 112 in the function checks run fn-2, 111
  and 113 before), and neither has a test that kills it. The one in the
  back-substitution copy enable changes internal registers only while no
  output depends on them, so it is equivalent at the ports. The other, in
  the configuration capture, loads the held set in every cycle instead of
  once. A `COMMIT` during the snapshot hold, which the interface document
  now covers and the bench tests, does not reach it, because a `COMMIT`
  never writes the held set. It can change an output only with a core
  period of 4 ns or more, and a differential simulation saw it only at
  40 ns, after ring reset pulses shorter than the interface allows.
  `runs/mutants.rst` gives both arguments case by case.
- The design holds 2.7 times the estimated 48,000 cells, and the logic-cell
  count is 91% of the size bar.
- The CI run took 10 min 29 s on a fresh clone of b771158 with an empty
  `HOME` (ci-10), on the fifth build's machine and beside global placement.
  The previous machine took 28 min 30 s (ci-9).
- Detailed routing holds every window of one parity class, with a 2 um
  margin around each, until the class ends, and no command sets the batch.
  On the global router's 0.57 um gcells a class of route-8 reached 46.6 GB
  in the first pass, and the run was stopped at 47.4 GB in the second. On
  gcells of 1.14 um (`flow/gcells.tcl`) route-9 peaked at 27.0 GB and
  ended clean after six passes (70,223 violations after the first, against
  52,547 on the finer grid). The ECO stages' detailed routes use the same
  gcells and have not yet run to their end. The thread count does not
  change the peak.

## Using the repository

The test command is `make ci`, which `.ci/run` calls as `make -j 3 ci`, so
that the function checks run beside synthesis and placement. It reruns the schedule
generator, runs `signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants`,
then synthesizes, floorplans, places globally and runs the floorplan check
(with its three mutated copies) and `signoff run --early` on the placed database.

| target | what it does |
| --- | --- |
| `make schedule` | reruns the schedule generator and compares its table with the committed one |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place` | chain stitching, global placement, repair, detailed placement |
| `make cts` | clock-gate split, clock tree, repair against the built tree |
| `make route` | global and detailed routing, fill, and the ECO on the routed database, which swaps cells between threshold flavours only; stops before detailed routing while global route leaves overflow |
| `make gds` | final database, DEF, netlist, parasitics and the GDS |
| `make views` | hand-off views from the final database (GDS, abstract LEF, netlist, SPEF, SDC by mode, Liberty models at SS, TT and FF) with the checks of the abstract and the models |
| `make signoff` | the views, the full sign-off run and the project's own checks |
| `make ci` | synthesis through global placement, with the checks |

Every stage hashes its inputs, so it is redone when their content changes.
Build results go to `build/`.

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3,
GNU time, and jemalloc (`libjemalloc2`) for the routing stages.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `mud_qr_schedule.sv` is generated by `model/qr_schedule.py` |
| `model/` | bit-exact Python model, schedule generator, case generator |
| `tb/`, `tests/cases/` | self-checking testbench and the cases that the model writes |
| `sim/` | simulation models of the two SRAM macros (plain writes) and of the clock-gate cell |
| `constraints/` | SDC for the `func` and `shift` modes and the flow |
| `checks/` | the project's own checks beside the sign-off command |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages and checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout picture |
