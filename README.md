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

**Status: not signed off.** The layout is the seventh build, of the RTL of
commit 74c5c30, which mends the snapshot handshake across a core reset and
stages back-substitution's observations two REs ahead. `make gds` from a
clean clone of 74c5c30 with an empty build folder rebuilt the block in
5 h 7 min 20 s on this machine without a swap file (peak 27.4 GB), with
useful skew at the clock tree and the slew margin at global route (a42830b)
in a routed build for the first time (`runs/route_12.rst`). At commit
fc6a348 (the same RTL, flow and constraints, with the two new bench runs),
`make -k views own-checks` ran beside `signoff run signoff/mud.toml -j 8
--record` (signoff-7, recorded in `runs/signoff.csv`), whose verdict is
`SIGNOFF OPEN`: every check passed or is on the pending list. Open, each in
`signoff/pending`: setup misses by 21.4 ps at SS on 18 endpoints (-0.17 ns;
TT and FF met), in back-substitution's scaling lanes (`slack`); 4 pins
break the slew limit at SS by up to 7.7 ps (`electrical`); three port
registers take their clock up to 75.3 ps after the mean at SS and 55.0 ps
at TT against the 45.2 ps window (`clocks`). Sign-off counts 251 port
registers and the flow's port alignment 245, so the flow neither aligns
those it leaves out nor keeps them out of useful skew; which three are over
and why was not read. Hold is met at every
corner in both modes. Since the verdict is not `SIGNOFF PASS`, `signoff run
signoff/mud.toml --release` was not run. Release 1.0 (commit 89637dc, the
sixth build, `runs/route_11.rst`) stays the last release; its verdict was
`SIGNOFF FAIL`.

The RTL was frozen at commit c6cc346 with a die outline of 502.20 x
100.44 um (50,440.97 um2, exactly 5:1). Three changes followed, each with
its reason in its commit: e89e9ba for the sign-off `rtl` check, and the two
mends of 74c5c30 for failing tests (the `snapshot_reset` and `alignment`
bench runs fail on the RTL before it). The outline is unchanged.

![units of final-11: input banks stacked at both ends, factor banks on the north edge, the engines spread over the middle, pins by edge](runs/mud_units_final11_small.png)

The picture is final-11, the seventh build's final database (RTL of commit
74c5c30), drawn by `flow/unit_image.py` with each unit in its own colour,
the macros and the signal pins by edge (`make image-units` draws the final
database the same way; it needs Pillow). Placement does not keep the
floorplan's engine lanes: the engines lie in patches across the middle and
east of the strip, and the schedule and store fill the west end.
`runs/mud_units_final11.png` is the full-size copy, and
`runs/mud_units_final10.png` the sixth build's.

## Targets and measured results

Timing figures are from the runs named in the last column: the seventh
build (RTL of commit 74c5c30, flow of fc6a348, `runs/route_12.rst`), at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, unless another corner is named; placement figures are with
ideal clocks. The throughput, coverage and mutation figures are from
signoff-7's bench, coverage and mutants checks at fc6a348. `runs/runs.csv`
lists every run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock, setup at placement | 904.2 ps, slack >= -45 ps at this stage | -23.9 ps worst, -2.05 ns total (sixth build, place-15: -37.9 ps) | place-16 |
| core clock, setup after the clock tree | slack >= 0 | -41.5 ps worst, -0.54 ns total with useful skew, placement parasitics; `advance` +1.8 ps, `direction` -12.8 ps | cts-13 |
| core clock, setup after global route | slack >= 0 | -45.6 ps worst, -4.09 ns total after repair and the incremental route, `advance` -16.1 ps, `direction` -27.9 ps | grt-16 |
| core clock, setup on the routed design | slack >= 0 | -21.4 ps (SS), 18 of 41,616 endpoints and -0.17 ns after the flavour-swap ECO (-74.2 ps and -3.84 ns before it); TT and FF met (own group-slack check: +117.6 ps at TT, +171.4 ps at FF) | signoff-7 on final-11 |
| global-route estimate against extraction | within about 15 ps on the worst slack | 28.6 ps optimistic (grt-16 -45.6 ps, extraction of route-12 -74.2 ps); the sixth build was 29.3 ps pessimistic | grt-16, eco-12 |
| `advance` path group | slack >= 0, no exception | +67.0 ps (SS), +268.1 ps (TT), +373.9 ps (FF) | own-8 group-slack check on final-11 |
| `direction` path group | slack >= 0, no exception | not met at SS: -14.1 ps (SS), +213.1 ps (TT), +330.8 ps (FF) | own-8 group-slack check on final-11 |
| hold | 8 ps uncertainty, at SS and FF | met at every corner in both modes, +2.8 ps at FF (sixth build: -2.1 ps at FF on `scan_in[1]`) | signoff-7 on final-11 |
| port-register clock arrival | within 45.2 ps of the mean | not met: three of 251 port registers after the mean, worst 75.3 ps at SS and 55.0 ps at TT; FF met | signoff-7 on final-11 |
| global-route overflow | none before detailed routing | none | grt-16 |
| detailed-route violations | none | none, after 16 passes in 2 h 54 min at 12 threads, peak 27.4 GB | route-12 |
| sustained throughput | at most 12.0 cycles per RE | 11.981 cycles per RE (workload run); the alignment run, at another ring clock, also 11.981 | bench, signoff-7 |
| 4, 4, 4, 1 slot | at most 2,025 cycles per PRB | 1,919.6 cycles per PRB | bench, slot4441 run |
| size | planned 143,000 cells at eight CORDIC engines (the requirements' 48,000 is an estimate), synthesized cells at most 1.5 times the plan (214,500) | 143,792 synthesized cells | signoff-7 size check |
| die area | 50,430 to 50,450 um2, the outline frozen at the RTL freeze | 502.20 x 100.44 um, 50,440.97 um2 | floorplan check |
| starting utilization | 54% | 53.91% | floorplan check, ci-12 |
| die outline | 5:1 | 502.20 x 100.44 um (5.0000) | floorplan check |
| line and branch coverage | 90% each | 98.85% of lines, 97.75% of branches | coverage check, fn-3 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic | mutants check, fn-3 and signoff-7 |
| static IR drop | at most 3% per rail | 1.18% (8.25 mV) and 1.44% (10.1 mV) on the two rails, fed over the 23 M9 pin shapes of each rail | signoff-7 ir check |
| SLVT share | at most 32% of cells | 12.02% of 170,351 cells after the ECO | own-8 SLVT check on final-11 |
| stalled-to-full-load power | at most 18% | 13.9%: 13.749 mW stalled against 98.579 mW at full load, standard cells, extracted parasitics (final-10: 11.9%) | own-8 power-ratio check on final-11 |
| four-state reset | no control output unknown | passes on the RTL and on the final-11 netlist (both release orders) | own-8 reset check |
| scan shift | every chain | passes on the final-11 netlist (9 chains, 19,281 registers) | own-8 scan check |
| Liberty models against the block | within 10 ps per port | +7.7 ps setup and +8.8 ps hold at SS, 6.8 ps at TT, 5.4 ps at FF (views-4: 18.1 ps) | own-8 Liberty check on views-5 |
| sign-off | SIGNOFF PASS | not signed off: signoff-7 on final-11 (both modes, SS, TT and FF, recorded in `runs/signoff.csv`) ends SIGNOFF OPEN with 25 checks passed, drc, lvs, equiv, gatesim, rtl, ir, power and bench among them; slack, electrical and clocks are open | signoff-7 |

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
  the mends and pass after them. The Liberty models of the new views pass
  the project's check (views-5, 8.8 ps at most).
- Release 1.0 (89637dc): one `make signoff SIGNOFF_ARGS=--record` from a
  clean clone with an empty build folder built every stage, view, own
  check and the sign-off verdict in one session, in 4 h 53 min 31 s on this
  machine without a swap file (`runs/route_11.rst`). It is not signed off;
  the open items follow.

Open:

- Sign-off is open on slack, electrical and clocks (signoff-7 on final-11,
  the seventh build, `runs/route_12.rst`). Setup misses by 21.4 ps at SS
  in the `func` mode on 18 endpoints (-0.17 ns), in back-substitution's
  scaling lanes, and the `direction` group by 14.1 ps at SS; the `advance`
  group passes at every corner (+67.0 ps at SS). 4 pins break the 320 ps
  slew limit at SS by up to 7.7 ps, none at TT or FF. Three port registers
  take their clock after the mean, by up to 75.3 ps at SS and 55.0 ps at
  TT, outside the 45.2 ps window: sign-off counts 251 port registers, the
  flow's port alignment and the project's own arrival check 245, so the
  flow's list must follow sign-off's. The rows of `signoff/pending` give
  the figures.
- Useful skew and the slew margin (a42830b) are now routed and judged by
  the sign-off command (signoff-7): against the sixth build, setup at SS went from -39.6 ps to
  -21.4 ps, hold at FF from -2.1 ps to +2.8 ps, the slew misses from 8 to 4;
  the port window, which the sixth build missed on the `advance` register
  before the mean, is now missed after it by registers outside the flow's
  list.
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
- The global route's estimate with `flow/layer_rc.tcl` was 28.6 ps
  optimistic against the extraction of route-12 (grt-16 -45.6 ps, route-12
  -74.2 ps), after 29.3 ps pessimistic on route-10 and 46.9 ps optimistic
  on the platform's RC (route-9); the aim is within about 15 ps.
- Engine 3's cone from `direction_q` to `final_x` has the same shape as the
  other engines' in the netlists of c6cc346 and e89e9ba and is not slower
  without wires (eng3-1), so no RTL change follows. Its tail is placed at the
  west end, away from its sources. Two placement fences for engine 3 made
  setup worse (place-14, place-14b: -101.7 and -71.8 ps against -36.6 ps),
  because its three sources place a stage at different x. Lanes for all
  engines with stage columns, as the floorplan plans, were not tried.
- The hand-off views are built from final-11 (views-5), the seventh
  build's final database, which is not signed off. The integration notes
  (`doc/integration.rst`) still give the clock-insertion figures of final-10
  and views-4; those of final-11 were not read.
- The seventh build's `make gds` took 5 h 7 min 20 s from an empty build
  folder at pinned thread counts, with a peak of 27.4 GB, and its views,
  own checks and sign-off run 43 min more side by side: detailed routing
  took 2 h 54 min, 1 h 26 min more than route-10, in passes on a few
  violations beside the east factor-bank macro (`runs/route_12.rst`).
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
- The CI run took 10 min 29 s on a fresh clone of b771158 with an empty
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
