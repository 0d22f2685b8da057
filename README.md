# Rodingite-MUD

Rodingite-MUD is the 4x4 sorted-QR MMSE successive-cancellation MIMO detector
of one 100 MHz NR carrier in a small-cell baseband SoC. It takes twelve channel
matrices, a noise word and up to 48 received vectors per PRB on a 128-bit
AXI4-Stream, reduces each subcarrier's noise-augmented channel matrix on eight
pipelined CORDIC engines, detects the layers by division-free back-substitution
and returns 6-bit LLRs from simplified per-dimension max-log terms on a 64-bit
AXI4-Stream. A byte-serial register ring on its own 100 MHz clock sets the
layer count, the modulations and the LLR scale. The block is one flat level,
`mud`, in ASAP7 at 1105.92 MHz (904.2 ps), with six SRAM macros. Since the
block is one flat level, the sign-off command's timing of it is flat timing.

**Status: not signed off.** The layout is the eighth build: the RTL of
commit 74c5c30 with the flow of 9b9817d, which gives useful skew and port
alignment the same 251 port registers that sign-off counts and widens the
flavour-swap ECO (`runs/route_13.rst`). A clean clone with an empty build
folder rebuilt the block in 3 h 28 min on this machine without a swap file
(peak 28.1 GB, detailed routing at 14 threads). At commit fc5bc8c (the same
RTL, flow and constraints, with the pending row) `make -k views own-checks`
ran beside `signoff run signoff/mud.toml -j 8 --record` (signoff-8,
recorded in `runs/signoff.csv`), whose verdict is `SIGNOFF OPEN` with 27
checks passed: setup (+0.2 ps at SS), hold (+1.6 ps at FF) and the port
window (42.1 ps of 45.2 ps at SS) are met in both modes at every corner,
and the only open item, in `signoff/pending`, is `electrical`: 3 pins break
the 320 ps slew limit at SS by up to 15.9 ps, each the far input of a
two-pin net of 114 to 120 um whose driver is already SLVT. The flavour-swap
ECO cannot repair them, and the flow has no ECO with a reroute that has run
clean. Since the verdict is not `SIGNOFF PASS`, `signoff run
signoff/mud.toml --release` was not run. Release 1.0 (commit 89637dc, the
sixth build, `runs/route_11.rst`) stays the last release; its verdict was
`SIGNOFF FAIL`.

The RTL was frozen at commit c6cc346 with a die outline of 502.20 x
100.44 um (50,440.97 um2, exactly 5:1). Three changes followed, each with
its reason in its commit: e89e9ba for the sign-off `rtl` check, and the two
mends of 74c5c30 for failing tests (the `snapshot_reset` and `alignment`
bench runs fail on the RTL before it). The outline is unchanged.

![units of final-12: input banks stacked at both ends, factor banks on the north edge, the engines spread over the middle, pins by edge](runs/mud_units_final12_small.png)

The picture is final-12, the eighth build's final database (RTL of commit
74c5c30, flow of 9b9817d), drawn by `flow/unit_image.py` with each unit in
its own colour, the macros and the signal pins by edge (`make image-units`
draws the final database the same way; it needs Pillow). Placement does not
keep the floorplan's engine lanes: the engines lie in patches across the
middle and east of the strip, and the schedule and store fill the west end.
`runs/mud_units_final12.png` is the full-size copy, and
`runs/mud_units_final11.png` the seventh build's.

## Targets and measured results

Timing figures are from the runs named in the last column: the eighth
build (RTL of commit 74c5c30, flow of 9b9817d, `runs/route_13.rst`), at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, unless another corner is named; placement figures are with
ideal clocks. The throughput, coverage and mutation figures are from
signoff-8's bench, coverage and mutants checks at fc5bc8c. `runs/runs.csv`
lists every run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock, setup at placement | 904.2 ps, slack >= -45 ps at this stage | -15.0 ps worst, -0.62 ns total (seventh build, place-16, on the same inputs: -23.9 ps) | place-17 |
| core clock, setup after the clock tree | slack >= 0 | -2.7 ps worst, -0.01 ns total with useful skew, placement parasitics; `advance` +14.6 ps, `direction` -0.2 ps | cts-14 |
| core clock, setup after global route | slack >= 0 | -41.2 ps worst, -2.76 ns total after repair and the incremental route, `advance` +26.1 ps, `direction` -24.5 ps | grt-17 |
| core clock, setup on the routed design | slack >= 0 | met: +0.2 ps at SS after the flavour-swap ECO (-48.9 ps and -2.16 ns before it), +123.9 ps at TT, +184.8 ps at FF; shift mode +523.0 ps at SS | signoff-8 on final-12 |
| global-route estimate against extraction | within about 15 ps on the worst slack | 7.7 ps optimistic (grt-17 -41.2 ps, extraction of route-13 -48.9 ps); the seventh build was 28.6 ps optimistic | grt-17, eco-13 |
| `advance` path group | slack >= 0, no exception | +26.7 ps (SS), +248.5 ps (TT), +368.6 ps (FF) | own-9 group-slack check on final-12 |
| `direction` path group | slack >= 0, no exception | +1.6 ps (SS), +234.4 ps (TT), +360.4 ps (FF) | own-9 group-slack check on final-12 |
| hold | 8 ps uncertainty, at SS and FF | met at every corner in both modes: +7.8 ps at SS, +4.6 ps at TT, +1.6 ps at FF | signoff-8 on final-12 |
| port-register clock arrival | within 45.2 ps of the mean | met: the 251 port registers within 42.1 ps (SS), 30.6 ps (TT) and 25.0 ps (FF) of the mean, the worst `u_ingest.port_data_q[116]` before it | signoff-8 on final-12 |
| global-route overflow | none before detailed routing | none | grt-17 |
| detailed-route violations | none | none, after 9 passes in 1 h 36 min at 14 threads, peak 28.1 GB | route-13 |
| sustained throughput | at most 12.0 cycles per RE | 11.981 cycles per RE (workload run); the alignment run, at another ring clock, also 11.981 | bench, signoff-8 |
| 4, 4, 4, 1 slot | at most 2,025 cycles per PRB | 1,919.6 cycles per PRB | bench, slot4441 run |
| size | planned 143,000 cells at eight CORDIC engines (the requirements' 48,000 is an estimate), synthesized cells at most 1.5 times the plan (214,500) | 143,786 synthesized cells as sign-off counts them (the synthesis report: 143,792) | signoff-8 size check |
| die area | 50,430 to 50,450 um2, the outline frozen at the RTL freeze | 502.20 x 100.44 um, 50,440.97 um2 | floorplan check |
| starting utilization | 54% | 53.91% | floorplan check, ci-12 |
| die outline | 5:1 | 502.20 x 100.44 um (5.0000) | floorplan check |
| line and branch coverage | 90% each | 98.85% of lines, 97.75% of branches | coverage check, fn-3 and signoff-8 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic | mutants check, fn-3 and signoff-8 |
| static IR drop | at most 3% per rail | 1.04% (7.29 mV) on `VDD` and 1.01% (7.09 mV) on `VSS`, fed over the 23 M9 pin shapes of each rail | signoff-8 ir check |
| SLVT share | at most 32% of cells | 11.31% of 171,420 cells after the ECO | own-9 SLVT check on final-12 |
| stalled-to-full-load power | at most 18% | 14.6%: 14.402 mW stalled against 98.587 mW at full load, standard cells, extracted parasitics (final-11: 13.9%) | own-9 power-ratio check on final-12 |
| four-state reset | no control output unknown | passes on the RTL and on the final-12 netlist (both release orders) | own-9 reset check |
| scan shift | every chain | passes on the final-12 netlist (9 chains, 19,281 registers) | own-9 scan check |
| Liberty models against the block | within 10 ps per port | +8.6 ps setup and -7.8 ps hold at SS, 5.9 ps at TT, 4.1 ps at FF | own-9 Liberty check on views-6 |
| sign-off | SIGNOFF PASS | not signed off: signoff-8 on final-12 (both modes, SS, TT and FF, recorded in `runs/signoff.csv`) ends SIGNOFF OPEN with 27 checks passed, slack, clocks, drc, lvs, equiv, gatesim, rtl, ir, power and bench among them; electrical is open (3 slew pins at SS) | signoff-8 |

## What is closed and what is open

Closed:

- The specification, the interface, the integration notes and the design
  review table (`doc/`), with the outcome of each review finding.
- The bit-exact reference model, the schedule generator and the case
  generator (`model/`), and the eleven testbench cases (`tests/cases/`).
- The complete RTL at eight CORDIC engines, with explicit prefix and
  carry-save arithmetic on the long paths (commits f1a294a to 3515e8d),
  frozen at c6cc346. After the freeze an RTL change needs a reason from a
  report, a review finding or a failing test, given in its commit. One
  followed, for the sign-off `rtl` check (6f59573 and e89e9ba, merged in
  518adaf): the RTL stores only the flip-flops that synthesis keeps. Its
  netlist gives the same die outline.
- The self-checking testbench: all twelve runs pass bit-exactly, and the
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
- Two RTL defects mended at 74c5c30 (`runs/route_12.rst`): a core reset
  during a configuration snapshot no longer lets the core take the answer
  to an earlier request, and back-substitution reads observations up to two
  REs ahead, so the array's write bursts no longer empty a step at S = 4.
  The bench runs `snapshot_reset` and `alignment` fail on the RTL before
  the mends and pass after them.
- Setup, hold and the port window at sign-off (eighth build,
  `runs/route_13.rst`): the flow's useful skew and port alignment take the
  port registers that sign-off counts, 251 with the core scan inputs'
  first chain registers behind clock gates, where the flow took 245; the
  flavour-swap ECO also speeds the capturing register and runs up to ten
  rounds. signoff-8 passes `slack` (36 of 36 items) and `clocks` (16 of
  16), and the own group-slack check passes both groups at every corner.
  The global route's estimate was 7.7 ps optimistic against the extraction,
  within the 15 ps aimed at. The Liberty models of views-6 pass the
  project's check (8.6 ps at most).
- Release 1.0 (89637dc): one `make signoff SIGNOFF_ARGS=--record` from a
  clean clone with an empty build folder built every stage, view, own
  check and the sign-off verdict in one session, in 4 h 53 min 31 s on this
  machine without a swap file (`runs/route_11.rst`). It is not signed off;
  the open items follow.

Open:

- Sign-off is open on `electrical` only (signoff-8 on final-12, the eighth
  build, `runs/route_13.rst`): 3 pins break the 320 ps slew limit at SS in
  both modes, by up to 15.9 ps (335.9 ps at `place36842/A`), none at TT or
  FF. Each is the far input of a two-pin net of 114 to 120 um from a
  `BUFx3` that the ECO has already made SLVT, so only a larger driver or a
  buffer on the net can repair it, and that needs an ECO with a reroute.
  The global route's repair keeps a 20% slew margin, but these nets were
  estimated under it and routed over the limit; why the estimate missed
  them by so much was not read. A trial outside the flow (slew-1) swapped
  the 12 such drivers within 304 ps to `BUFx12f` and routed their 24 nets
  again: it came down to 38 violations and was stopped in a stubborn-tiles
  pass, so it was not judged. The row of `signoff/pending` gives the
  figures.
- Setup at SS is met by 0.2 ps and the `direction` group by 1.6 ps, hold
  at FF by 1.6 ps and the port window by 3.1 ps (signoff-8, own-9): the
  margins are small, and another build can miss them.
- The buffered ECO on the routed database (`flow/eco_buffer.tcl`,
  `flow/eco_reroute.tcl`) repairs route-9 to -60.5 ps with 13 slew
  violations left, but its setup repair inserts no buffer (RSZ-0075 on every
  attempt), and its reroute has not ended clean. On route-9 it first
  stopped with DRT-1231 on an untouched scan-enable pin (beco-2); with that
  net routed again from its guides it stalled at 267 violations after ten
  passes (beco-3). The nets that keep their wires have no guides, so the
  router cannot move them. With every net beside the changed cells
  rerouted as well (beco-4, now in `flow/eco_buffer.tcl`), the violations
  fell from 56,504 to 127 in eight passes, but the run had not ended when
  the machine stopped. The flow leaves the buffered ECO out by default
  (89637dc), as the release run did; `ECO_BUFFERED=1` puts it in.
- Engine 3's cone from `direction_q` to `final_x` has the same shape as the
  other engines' in the netlists of c6cc346 and e89e9ba and is not slower
  without wires (eng3-1), so no RTL change follows. Its tail is placed at the
  west end, away from its sources. Two placement fences for engine 3 made
  setup worse (place-14, place-14b: -101.7 and -71.8 ps against -36.6 ps),
  because its three sources place a stage at different x. Lanes for all
  engines with stage columns, as the floorplan plans, were not tried.
- The hand-off views are built from final-12 (views-6), the eighth
  build's final database, which is not signed off; the integration notes
  give its pins, clock insertion, scan chains and drop.
- The eighth build took 3 h 28 min from an empty build folder at pinned
  thread counts, with a peak of 28.1 GB (detailed routing at 14 threads,
  1 h 36 min in 9 passes), and its views, own checks and sign-off run about
  1 h 10 min more side by side (`runs/route_13.rst`). Global placement did not
  repeat exactly: on the seventh build's inputs it ended at -15.0 ps where
  place-16 read -23.9 ps.
- Release 1.0 rebuilt the block in one session from an empty build folder
  in 4 h 53 min 31 s at pinned thread counts, without a swap file, at a
  peak of 26.9 GB (detailed routing): synthesis 5 min 23 s, floorplan to
  chain stitching 1 min 8 s, global placement 35 min 16 s, repair and
  legalization 4 min 46 s, the clock tree 14 min 41 s, global route
  23 min 10 s, detailed routing 1 h 27 min 55 s, fill, extraction and the
  flavour-swap ECO 6 min, the final stage 3 min 41 s, the views, their
  checks and the own checks 55 min, and the sign-off run 55 min 25 s
  (`runs/route_11.rst`). Global placement and detailed routing are still
  over half of it; earlier sampling put most of global placement in the
  timing-driven rebuffering's bookkeeping, and which drivers make its tail
  is not known.
- At S = 1 the block detects one RE every 40 cycles, because every S = 1 RE
  needs its own channel update. The slot budget of 2,025 cycles per PRB is
  met.
- Two mutants survive (110 and 112 in the function checks runs fn-2 and
  fn-3, 111 and 113 before), and neither has a test that kills it. The one in the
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
- The CI run took 13 min 17 s on a fresh clone of 1527b10 with an empty
  `HOME` (ci-13), beside the own checks and a routing trial at 4 threads.
  It took 10 min 29 s on a fresh clone of b771158 with an empty
  `HOME` (ci-10), on the fifth build's machine and beside global placement,
  and 15 min 51 s on a fresh clone of 783e572 (ci-11), on this machine
  beside a detailed route at 8 threads. The previous machine took
  28 min 30 s (ci-9).
- Detailed routing holds every window of one parity class, with a 2 um
  margin around each, until the class ends, and no command sets the batch.
  On the global router's 0.57 um gcells a class of route-8 reached 46.6 GB
  in the first pass, and the run was stopped at 47.4 GB in the second. On
  gcells of 1.14 um (`flow/gcells.tcl`) route-9 peaked at 27.0 GB and
  ended clean after six passes (70,223 violations after the first, against
  52,547 on the finer grid). The buffered ECO's reroute uses the same
  gcells and peaked at 24.9 GB (beco-2). The thread count does not change
  the peak.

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
| `make route` | global and detailed routing, fill, and the ECO on the routed database: buffers for slew, setup and hold with a reroute of the nets they open, then flavour swaps (the buffers only with `ECO_BUFFERED=1`, since their reroute has not yet ended clean); stops before detailed routing while global route leaves overflow |
| `make gds` | final database, DEF, netlist, parasitics and the GDS |
| `make correlate` | the global route's estimate of the worst 100 setup paths against the routed database's extraction, split by clock, cell and wire delay and by layer |
| `make views` | hand-off views from the final database (GDS, abstract LEF, netlist, SPEF, SDC by mode, Liberty models at SS, TT and FF) with the checks of the abstract and the models |
| `make signoff` | the views, the full sign-off run and the project's own checks |
| `make ci` | synthesis through global placement, with the checks |

Every stage hashes its inputs, so it is redone when their content changes.
Build results go to `build/`.

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3,
GNU time, jemalloc (`libjemalloc2`) for the routing stages, and Pillow
(`python3-pil`) for the layout pictures.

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
