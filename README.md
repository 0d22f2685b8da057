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

**Status: not signed off. Release 1.0** is commit 89637dc: its figures come
from the release run, `make signoff SIGNOFF_ARGS=--record` from a clean
clone of 89637dc with an empty build folder on this machine (15 cores,
47 GiB, no swap file), which rebuilt the block from the RTL to the views
and the verdict in 4 h 53 min 31 s (from 01:48:51 to 06:42:22; the
sixth build, `runs/route_11.rst`). The
RTL was frozen at commit c6cc346 with a die outline of 502.20 x 100.44 um
(50,440.97 um2, exactly 5:1); one change followed for the sign-off `rtl`
check (e89e9ba), with the same outline. The release run routed with no
violation (route-10), took the flavour-swap ECO (eco-11) to the final
database, views and GDS (final-10, views-4), ran the project's own checks
(own-7) and the sign-off command, signoff-6 (both modes, SS, TT and FF,
recorded in `runs/signoff.csv`), which ends `SIGNOFF FAIL` with 25
checks passed. Open, each in `signoff/pending`: setup misses by 39.6 ps at
SS on 36 endpoints (TT and FF met) and hold by 2.1 ps at FF on one scan
input (`slack`), and 8 pins break the slew limit at SS, none at TT or FF
(`electrical`). Failed: the `clocks` check's port skew, where the
`advance` register takes its clock 48.4 ps before the mean at SS against a
45.2 ps window; signoff-6 had no pending row for it, and one now stands in
`signoff/pending`. Since the verdict is not `SIGNOFF PASS`, `signoff run
signoff/mud.toml --release` was not run. Of the project's own checks the
port-register arrival (the same register), the `direction` group
(-25.8 ps at SS) and the Liberty model check (up to 18.1 ps against a
10 ps tolerance) fail; the rest pass. drc, lvs, equiv, gatesim, ir, power,
bench, coverage, rtl, routing, mutants pass.

Since the release, a42830b adds useful skew to the clock-tree stage and a
slew margin to repair at global route. On the release run's placement they
take the global route from -89.8 ps and -15.70 ns to -35.2 ps and
-3.58 ns with no slew violator left in the estimate (grt-15); no routed
result of them is signed off yet (route-11, a detailed route of grt-15
started beside the release run, had not ended when this was written).

![units of final-10: input banks stacked at both ends, factor banks on the north edge, the engines spread over the middle, pins by edge](runs/mud_units_final10_small.png)

The picture is final-10, the release run's final database (RTL of commit
e89e9ba, flow of 89637dc), drawn by `flow/unit_image.py` with each unit in
its own colour, the macros and the signal pins by edge (`make image-units`
draws the final database the same way; it needs Pillow). It shows that
placement does not keep the floorplan's engine lanes: the engines lie in
patches across the middle and east of the strip, engine 3 beside the factor
macros, and the schedule and store fill the west end.
`runs/mud_units_final10.png` is the full-size copy, and
`runs/mud_units_final9.png` the fifth build's.

## Targets and measured results

Timing figures are from the runs named in the last column: the release
run of commit 89637dc (RTL e89e9ba, the sixth build, `runs/route_11.rst`),
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, unless another corner is named; placement figures are with
ideal clocks. The trials of a42830b (cts-12, grt-13 to grt-15) ran on the
release run's databases. The throughput figures are from signoff-6's bench
check, and the coverage and mutation figures from CI run ci-9 (commit
96912fa); signoff-6's coverage and mutants checks passed again.
`runs/runs.csv` lists every run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock, setup at placement | 904.2 ps, slack >= -45 ps at this stage | -37.9 ps worst, -1.93 ns total (fifth build, place-13: -36.6 ps) | place-15 |
| core clock, setup after the clock tree | slack >= 0 | -52.7 ps worst, -2.66 ns total, placement parasitics; with useful skew (a42830b) on the same placement -12.6 ps and -0.04 ns (cts-12) | cts-11 |
| core clock, setup after global route | slack >= 0 | -89.8 ps worst, -15.70 ns total after repair and the incremental route, with the corrected layer capacitance, `advance` +18.9 ps, `direction` -55.5 ps; with useful skew and the slew margin (a42830b) -35.2 ps and -3.58 ns (grt-15) | grt-12 |
| core clock, setup on the routed design | slack >= 0 | -39.6 ps (SS), 36 of 41,221 endpoints and -0.43 ns after the flavour-swap ECO (-60.5 ps and -6.88 ns before it, route-10); TT +131.7 ps and FF +196.1 ps (fifth build, signoff-5: -61.2 ps) | signoff-6 on final-10 |
| global-route estimate against extraction | within about 15 ps on the worst slack | 29.3 ps pessimistic (grt-12 -89.8 ps with `flow/layer_rc.tcl`, route-10 extracted -60.5 ps); the fifth build on the platform's RC was 46.9 ps optimistic (grt-10, route-9) | grt-12, eco-11 |
| `advance` path group | slack >= 0, no exception | on the routed design after the ECO +4.3 ps (SS), +236.9 ps (TT), +350.5 ps (FF); +18.9 ps at SS after global route | own-7 group-slack check on final-10, grt-12 |
| `direction` path group | slack >= 0, no exception | on the routed design after the ECO -25.8 ps (SS), +214.5 ps (TT), +335.9 ps (FF); -55.5 ps at SS after global route | own-7 group-slack check on final-10, grt-12 |
| hold | 8 ps uncertainty, at SS and FF | not met at FF: -2.1 ps in both modes from `scan_in[1]` to its first scan register; +0.8 ps (SS), +7.7 ps (TT); -1.2 ps after global route | signoff-6 on final-10, grt-12 |
| port-register clock arrival | within 45.2 ps of the mean | not met at SS: the `advance` register 48.4 ps before the mean of 392.1 ps (sign-off port skew, and the project's own check of the 245 port registers: 48.4 ps at SS, 32.9 ps at TT, 23.5 ps at FF); 31.4 ps on cts-11 | signoff-6, own-7 on final-10 |
| global-route overflow | none before detailed routing | none | grt-12 |
| detailed-route violations | none | none, after 6 passes in 1 h 28 min at 12 threads, peak 26.9 GB | route-10 |
| sustained throughput | at most 12.0 cycles per RE | 11.981 cycles per RE | bench, workload run |
| 4, 4, 4, 1 slot | at most 2,025 cycles per PRB | 1,919.6 cycles per PRB | bench, slot4441 run |
| size | planned 143,000 cells at eight CORDIC engines (the requirements' 48,000 is an estimate), synthesized cells at most 1.5 times the plan (214,500) | 143,384 synthesized cells | signoff-6 size check, RTL e89e9ba |
| die area | 50,430 to 50,450 um2, the outline frozen at the RTL freeze | 502.20 x 100.44 um, 50,440.97 um2 | floorplan check, place-11 |
| SLVT share | at most 32% of cells | 13.69% of 165,140 cells after the ECO | own-7 SLVT check on final-10 |
| starting utilization | 54% | 53.71% (53.93% with the RTL of c6cc346) | floorplan check, place-11 |
| die outline | 5:1 | 502.20 x 100.44 um (5.0000) | floorplan check, place-11 |
| line and branch coverage | 90% each | 98.8% of lines, 97.7% of branches | coverage check, ci-9 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic | mutants check, ci-9 |
| stalled-to-full-load power | at most 18% | 11.9%: 11.242 mW stalled against 94.554 mW at full load, standard cells, extracted parasitics (final-9: 12.0%) | own-7 power-ratio check on final-10 |
| four-state reset | no control output unknown | passes on the RTL and on the final-10 netlist (both release orders) | own-7 reset check |
| scan shift | every chain | passes on the final-10 netlist (9 chains, 19,127 registers) | own-7 scan check |
| static IR drop | at most 3% per rail | 1.26% (8.82 mV) on VDD and 1.08% on VSS, fed over the 23 M9 pin shapes of each rail | signoff-6 ir check |
| sign-off | SIGNOFF PASS | not signed off: the release run's sign-off run signoff-6 on final-10 (both modes, SS, TT and FF, recorded in `runs/signoff.csv`) ends SIGNOFF FAIL with 25 checks passed, drc, lvs, equiv, gatesim, rtl, ir, power and bench among them; slack and electrical are open, clocks fails on the port window | signoff-6 |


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
- Release 1.0 (89637dc): one `make signoff SIGNOFF_ARGS=--record` from a
  clean clone with an empty build folder built every stage, view, own
  check and the sign-off verdict in one session, in 4 h 53 min 31 s on this
  machine without a swap file (`runs/route_11.rst`). It is not signed off;
  the open items follow.

Open:

- Sign-off fails on clocks and is open on slack and electrical (signoff-6
  on final-10, the release run, `runs/route_11.rst`). Setup misses by
  39.6 ps at SS in the `func` mode on 36 endpoints (-0.43 ns), in the
  demapper; the `direction` group misses by 25.8 ps at SS; the `advance`
  group passes at every corner (+4.3 ps at SS). Hold misses by 2.1 ps at FF
  in both modes from `scan_in[1]` to its first scan register, which the
  flavour-swap ECO cannot mend. 8 pins break the 320 ps slew limit at SS,
  none at TT or FF, and no capacitance limit is broken. The `advance`
  register, which takes one port-alignment buffer less for its paths to the
  clock-gate enables, lies 48.4 ps before the mean clock arrival at SS,
  outside the 45.2 ps port window (31.4 ps on the tree's estimate); keeping
  both needs that register's port and enable roles apart, an RTL change not
  made. The rows of `signoff/pending` give the figures and causes.
- The Liberty models of views-4 differ from the block by up to 18.1 ps at
  SS on six inputs of the input stream, over the check's 10 ps tolerance
  (views-3: 8.3 ps), so the project's Liberty check fails; the cause was not
  found.
- Useful skew at the clock tree and a 20% slew margin at global route
  (a42830b) take the release run's placement to -35.2 ps and -3.58 ns at
  global route with no slew violator in the estimate (grt-15, against
  grt-12's -89.8 ps and -15.70 ns), but have not yet been routed, extracted
  and signed off; with them the `advance` group reads -18.7 ps at global
  route.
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
- The global route's estimate with `flow/layer_rc.tcl` was 29.3 ps
  pessimistic against the extraction of route-10 (grt-12 -89.8 ps, route-10
  -60.5 ps), where the platform's RC was 46.9 ps optimistic on route-9; the
  aim is within about 15 ps.
- Engine 3's cone from `direction_q` to `final_x` has the same shape as the
  other engines' in the netlists of c6cc346 and e89e9ba and is not slower
  without wires (eng3-1), so no RTL change follows. Its tail is placed at the
  west end, away from its sources. Two placement fences for engine 3 made
  setup worse (place-14, place-14b: -101.7 and -71.8 ps against -36.6 ps),
  because its three sources place a stage at different x. Lanes for all
  engines with stage columns, as the floorplan plans, were not tried.
- The hand-off views are built from final-10 (views-4), the release run's
  final database, which is not signed off (`doc/integration.rst`).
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
