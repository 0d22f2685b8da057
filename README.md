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

**Status: not signed off.** The RTL is frozen at commit c6cc346, and the
frozen die outline is 502.20 x 100.44 um (50,440.97 um2, exactly 5:1). The
build machine was replaced again before this pass, so every stage was run
from the committed files a second time (flow of c6f8868, `runs/route_5.rst`).
This rebuild reached detailed placement at -11.4 ps (place-10), the clock
tree at -38.4 ps (cts-6) and global route with no overflow at -34.9 ps, the
`advance` group at +22.0 ps (grt-5). Detailed routing of grt-5 ended
with no violation (route-5); the ECO and the final views had not ended
when this was written, so no sign-off run of either rebuild exists. The sign-off figures in the table
below are still those of the pass before (signoff-1 on final-3, made from
the fill-stage database of route-3), and the checks that failed there stand
in `signoff/pending`.

![cell density of the routed database of route-5 on floorplan fp-3, with the stacked input-bank macros at both ends and the factor-bank macros on the north edge](runs/mud_route5.png)

The picture is the routed database of route-5 before fill (RTL of commit
c6cc346, flow of c6f8868), drawn by `flow/layout_image.py` with the six
macros in orange and cell density in blue (`runs/route_5.rst`).

## Targets and measured results

Timing figures are from the runs named in the last column, at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty;
placement figures are with ideal clocks. Testbench figures are from
`signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants` in
CI run ci-9 (commit 96912fa). `runs/runs.csv` lists every run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock, setup at placement | 904.2 ps, slack >= -45 ps at this stage | -11.4 ps worst, -0.284 ns total (place-9: -9.6 ps) | place-10 |
| core clock, setup after the clock tree | slack >= 0 | -38.4 ps worst, -3.81 ns total, placement parasitics | cts-6 |
| core clock, setup after global route | slack >= 0 | -34.9 ps worst, -2.93 ns total after repair and the incremental route (grt-4: -43.0 ps; grt-3: -290.0 ps on the `advance` tree) | grt-5 |
| core clock, setup on the routed design | slack >= 0 | before the ECO: -104.0 ps (SS), 922 endpoints and -15.28 ns; TT and FF met; output `m_axis_tdata[14]` -56.1 ps at SS (signoff-1 on an earlier pass: -375.7 ps) | signoff-2 on final-5 |
| `advance` path group | slack >= 0, no exception | +22.0 ps at SS after global route, -7.8 ps after the tree; previous pass on the routed design -375.7 ps (SS), -173.9 ps (TT), -57.1 ps (FF) | grt-5, cts-6, own-3 group-slack check |
| `direction` path group | slack >= 0, no exception | -34.9 ps at SS after global route, -38.4 ps after the tree; previous pass on the routed design -108.5 ps (SS), +123.7 ps (TT), +246.8 ps (FF) | grt-5, cts-6, own-3 group-slack check |
| hold | 8 ps uncertainty, at SS and FF | on the routed design before the ECO -2.9 ps (SS, 12 endpoints) and -9.3 ps (FF, 24 endpoints), TT met, both modes; +1.7 ps after global route, -8.2 ps after the tree with 11,770 hold buffers | signoff-2 on final-5, grt-5, cts-6 |
| port-register clock arrival | within 45.2 ps of the mean | 47.8 ps (SS), 46.8 ps (TT), 47.8 ps (FF) on the routed design before the ECO, 2 of 251 port registers over | signoff-2 on final-5 |
| global-route overflow | none before detailed routing | none, after 8 rounds | grt-5 |
| detailed-route violations | none | none, after 12 passes in 3 h at 12 threads | route-5 |
| sustained throughput | at most 12.0 cycles per RE | 11.981 cycles per RE | bench, workload run |
| 4, 4, 4, 1 slot | at most 2,025 cycles per PRB | 1,919.6 cycles per PRB | bench, slot4441 run |
| size | about 48,000 cells (estimate), at most 144,000 logic cells | 131,440 logic cells (144,008 with buffers) | sign-off size check, RTL c6cc346 |
| SLVT share | at most 32% of cells | 14.34% of 167,393 cells | own-3 SLVT check |
| starting utilization | 54% | 53.93% | floorplan check, ci-9 |
| die outline | 5:1 | 502.20 x 100.44 um (5.0000) | floorplan check, ci-9 |
| line and branch coverage | 90% each | 98.8% of lines, 97.7% of branches | coverage check, ci-9 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic | mutants check, ci-9 |
| stalled-to-full-load power | at most 18% | 8.2%: 7.445 mW stalled against 91.295 mW at full load, standard cells, extracted parasitics | own-3 power-ratio check on final-3 |
| four-state reset | no control output unknown | passes on the RTL and on the final-3 netlist (both release orders) | own-3 reset check |
| scan shift | every chain | passes on the final-3 netlist (19,127 registers in 9 chains) | own-3 scan check |
| static IR drop | at most 3% per rail | 1.45% on VDD (10.1 mV), 1.42% on VSS, fed over the 23 M9 pin shapes of each rail | signoff-1 ir check |
| sign-off | SIGNOFF PASS | not signed off. The last full run, signoff-1 on final-3 of an earlier pass: 23 checks pass, rtl, slack, clocks and electrical open. The partial run signoff-2 on final-5 (this rebuild before its ECO): size, structure, grid, placement, equiv, crossings, lvs, macros, parasitics, corners, power, ir, sdc, constrained, exceptions, routing and gatesim pass; slack, clocks and electrical open; rtl and drc had not reported | signoff-1, signoff-2 |


## What is closed and what is open

Closed:

- The specification, the interface, the integration notes and the design
  review table (`doc/`), with the outcome of each review finding.
- The bit-exact reference model, the schedule generator and the case
  generator (`model/`), and the ten testbench cases (`tests/cases/`).
- The complete RTL at eight CORDIC engines, with explicit prefix and
  carry-save arithmetic on the long paths (commits f1a294a to 3515e8d),
  frozen at c6cc346. After the freeze an RTL change needs a reason from a
  report, a review finding or a failing test, given in its commit.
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

Open:

- The ECO on the routed database of route-5 has no routed result. Its
  repair reached -25.4 ps setup and +4.0 ps hold on the flow's view
  before rerouting (eco-5), but its detailed routing session was stopped
  by the kernel's out-of-memory killer 10% into its first pass, because
  sign-off runs and a global-route probe ran beside it. `make route` stops
  there and reruns the ECO as a whole; the final views and GDS of the
  committed flow follow it. Detailed routing itself ended with
  no violation after 12 passes in 3 hours at 12 threads (route-5), with
  the machine's memory full from the end of the first pass (47.8 GB peak,
  up to 11 GB in swap).
- No full sign-off run of this rebuild exists. signoff-2 ran the timing,
  logic, layout and decks groups on final views made in a separate folder
  from the fill-stage database of route-5 (final-5), beside the ECO
  (`runs/route_5.rst`). Setup missed by 104.0 ps at SS (TT and FF met),
  an output by 56.1 ps, hold by 2.9 ps at SS and 9.3 ps at FF, and 277
  pins broke the 320 ps slew limit at SS (signoff-1 on an earlier pass:
  -375.7 ps, -35.2 ps and 551 pins). equiv passed with the renamed
  synthesized netlist. The slack and electrical rows of `signoff/pending`
  and the clocks row give these figures: 388 clock pins over the 60 ps
  slew at TT, worst 88.6 ps (signoff-1: 1,147 pins, 119 ps), and two
  port registers 47.8 ps from the mean arrival against 45.2.
- The flow from synthesis to a signed-off GDS takes longer than one
  working session on a fresh machine: 12 minutes of synthesis, 6 of
  floorplan and scan, 58 of global placement, 34 of clock tree, 50 of
  global route and 3 hours of detailed routing before the ECO and an
  82-minute sign-off run. Detailed routing is the stage to shorten. The
  platform's global-route adjustment of 0.25 left 146 overflow after 30
  rounds on this floorplan (grt-adj-1), so the stage keeps 0.15 and 0.05.
- The split copies of a clock gate share its enable net, so the enable's
  driver, sized for one gate, drives all of them over the group's area. On
  the cts-5 tree before repair an INVx1 drove 18 copies with 634 ps of slew
  and a BUFx2 83 loads with 900 ps, and the gates' setup time grew to 136
  and 172 ps (`advance` group -592.5 ps). Repair took it to -6.8 ps. A
  copy of the enable logic beside each group of copies would keep those
  nets short.
- The `direction` broadcast in the engines is the worst group after the
  tree and global route (-38.4 and -34.9 ps). On the worst path of grt-5
  the capturing register in engine 3 takes its clock 74 ps before the
  launching `direction_q` of engine 7, which is most of the miss.
- The `rtl` check fails. The final stage names the 1,493 flip-flops of
  the 49 RTL memories by element (`flow/array_names.py`, db8d312), and on
  copies of the rebuild's placed database 4,334 registers differ
  (rtl-probe-2). Those follow from 125 RTL flip-flops that synthesis
  removed as constant or equal to kept ones (the top bit of `first_q`,
  schedule ROM columns, engine 3's `source_q[0]`, back-substitution and
  demapper bits), which the check starts at a free value. Listing them
  under `[[retimed]]` changed nothing (rtl-probe-3). An RTL change that
  stores only the bits synthesis keeps took the count to 477 on a
  scan-swap database of its own synthesis, with the bench passing
  unchanged (rtl-probe-4, branch `rtl-removed-flops`, not merged, so that
  the routed databases of this pass stay consistent with the RTL). 476 of
  the rest lie in back-substitution behind its step shift registers, and
  the cause is not confirmed. The renamed final database has not been
  through the equiv check yet.
- The clock's non-default rule is taken off before global routing,
  because on an earlier floorplan the router restarted its overflow rounds
  for each clock net whose rule it dropped (GRT-0273). On cts-6 a copy of
  the first routing step with the rule kept on the 8 trunk nets ended with
  no overflow after 9 rounds, in the same 22 minutes, and no GRT-0273
  (grt-ndr-1). The change waits for the next full pass, since it would
  restart this one from global route.
- At S = 1 the block detects one RE every 40 cycles, because every S = 1 RE
  needs its own channel update. The slot budget of 2,025 cycles per PRB is
  met.
- Two mutants survive. One in the back-substitution copy enable changes an
  internal register for one cycle in which nothing reads it. The other, in
  the configuration capture, copies the held set every cycle instead of
  once and changes no output; a bound checker kills it in RTL runs, but the
  mutants check runs a flattened netlist without the module and the design
  check rejects a bind into the design (`runs/mutants.rst`).
- The design holds 2.7 times the estimated 48,000 cells, and the logic-cell
  count is 91% of the size bar.
- The CI run took 28 min 30 s (ci-9 at 96912fa, with the function checks
  beside synthesis and placement) on a fresh clone beside the place-9 run,
  over the aim of 20. Synthesis alone takes 12 minutes of it, and the
  floorplan, grid, scan and global placement steps that follow it about
  10 more.
- Detailed routing at 12 threads peaks at 47.7 to 47.8 GB on the 47 GB
  build machine, which was given a 24 GB swap file by hand (not part of
  the repository). The ECO's routing session runs at 8 threads (878e71a).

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
| `make route` | global and detailed routing, fill, ECO on the routed database; stops before detailed routing while global route leaves overflow |
| `make gds` | final database, DEF, netlist, parasitics and the GDS |
| `make signoff` | the full sign-off run and the project's own checks |
| `make ci` | synthesis through global placement, with the checks |

Every stage hashes its inputs, so it is redone when their content changes.
Build results go to `build/`.

The project needs these tools, as installed on the build machine: the
`signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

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
