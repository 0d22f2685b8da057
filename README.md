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

**Status: not signed off.** The RTL, the reference model and the testbench are
complete and agree bit for bit. The flow is scripted from synthesis to GDS
(clock-gate split, clock tree, global and detailed routing, fill, ECO, final
views and stream-out) and has been run through the clock tree and a global
route. The clock tree now costs little (setup -34.3 ps, hold met, port
registers within the arrival window), but the placement does not route:
global route leaves 6,374 overflow over the input-bank macros, so detailed
routing, the GDS and the full sign-off run have not been started. The
floorplan of the input banks is the next change.

![clock-tree placement of run cts-3 with the overflowing gcells of global route grt-2 in red, over the abutting input-bank macros](runs/mud_cts3_grt2.png)

The picture is the placement after the clock tree of run cts-3 (RTL of
commit c6cc346, flow of cf35cfb) with the overflow of global route grt-2 in
red, the six macros in orange and cell density in blue (`runs/route_2.rst`).

## Targets and measured results

Timing figures are from the runs named in the last column, at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty;
placement figures are with ideal clocks. Testbench figures are from
`signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants` on
commit 3515e8d (the arithmetic rewrite) and again on 071ca84 (the reset fixes),
with the same figures. `runs/runs.csv` lists every run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock, setup at placement | 904.2 ps, slack >= -45 ps at this stage | -43.3 ps worst, -1.50 ns total (place-6 on another machine: -10.7 ps) | place-7 (c6cc346) |
| core clock, setup after the clock tree | slack >= 0 | -34.3 ps worst, -2.98 ns total, placement parasitics | cts-3 |
| core clock, setup after global route | slack >= 0 | -557.1 ps worst, on the detoured wires of a route with overflow | grt-2 |
| `advance` path group | slack >= 0, no exception | +40.4 ps at placement; +7.3 ps after the tree | place-7, cts-3 |
| `direction` path group | slack >= 0, no exception | -38.4 ps at placement; -28.1 ps after the tree | place-7, cts-3 |
| hold | 8 ps uncertainty, at SS and FF | +8.0 ps after the tree with 12,152 hold buffers; -279.4 ps on the wires of grt-2 | cts-3, grt-2 |
| port-register clock arrival | within 45.2 ps of the mean | 30.3 ps (SS), 31.9 ps (TT), 33.5 ps (FF) after the tree, by the project's arrival check | cts-3 |
| global-route overflow | none before detailed routing | 6,374 after 30 rounds | grt-2 |
| sustained throughput | at most 12.0 cycles per RE | 11.981 cycles per RE | bench, workload run |
| 4, 4, 4, 1 slot | at most 2,025 cycles per PRB | 1,919.6 cycles per PRB | bench, slot4441 run |
| size | about 48,000 cells (estimate), at most 144,000 logic cells | 131,440 logic cells (144,008 with buffers) | sign-off size check, RTL c6cc346 |
| SLVT share | at most 32% of cells | 12.66% of 148,240 cells (SLVT check on place-6); 12.4% of 147,230 at place-7 (flow report) | place-6, place-7 |
| starting utilization | 54% | 53.93% | place-6 |
| die outline | 5:1 | 502.20 x 100.44 um (5.0000) | floorplan check, place-6 |
| line and branch coverage | 90% each | 98.8% of lines, 97.7% of branches | coverage check |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic | mutants check |
| stalled-to-full-load power | at most 18% | 7.4% on a trial tree's netlist (not the final one) | power-ratio check, trial |
| four-state reset | no control output unknown | passes on the RTL and on the netlists of place-6 and cts-3 (both release orders) | reset check |
| scan shift | every chain | passes on the netlists of place-6 and cts-3 (19,127 registers in 9 chains; not the final netlist) | scan check |
| static IR drop | at most 3% per rail | not run | |
| sign-off | SIGNOFF PASS | not run in full; on the clock-tree netlist equiv, structure, crossings, size and gatesim pass and rtl fails (cts-check-1) | `signoff/pending` |


## What is closed and what is open

Closed:

- The specification, the interface, the integration notes and the design
  review table (`doc/`), with the outcome of each review finding.
- The bit-exact reference model, the schedule generator and the case
  generator (`model/`), and the ten testbench cases (`tests/cases/`).
- The complete RTL at eight CORDIC engines, with explicit prefix and
  carry-save arithmetic on the long paths (commits f1a294a to 3515e8d):
  before placement the worst slack went from -94.4 ps to +112.6 ps.
- The self-checking testbench: all ten runs pass bit-exactly, and the
  coverage and mutation checks pass.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  to GDS as the project's own Tcl stages, with the floorplan and scan check.
- The project's own checks beside the sign-off command (`checks/`, run by
  `make signoff`), each seen to fail on a bad input.
- The clock-tree structure (`runs/cts_3.rst`): clock gates split to compact groups
  and sized by load, trees built on the root nets only, and the stream
  port registers two buffers late. Run cts-3 reaches -34.3 ps setup and
  +8.0 ps hold, against -229.9 ps and -38.8 ps for cts-1, and the port
  registers lie within 33.5 ps of the mean arrival at every corner.
- Clock-domain crossings: every crossing has an entry, and the check
  passes on the placed and the clock-tree netlists.

Open:

- Routing. Global route of the cts-3 database leaves 6,374 overflow
  (run grt-2, `runs/route_2.rst`), all of it horizontal, on and above the
  abutting input-bank macros of banks 0 and 1 (x = 72 to 138 um). The
  banks' shared write bus and bank 0's read data cross there, and over the
  macros only M6 runs horizontally. Detailed routing is not started with
  overflow, so the GDS, the full sign-off run in both modes, static IR drop
  and the own checks on a final netlist have not been run.
  `signoff/pending` lists every sign-off check that stays open.
- The input-bank floorplan. Turning the four macros so that their pins
  face the logic halved the overflow over them without rip-up rounds
  (fp-2), but the router finds no access point on the turned M4 pins, so
  the macros keep R0 and MY. Holding cell density low above the macros made
  it worse (fp-1). Stacking each bank's pair at one end of the strip, bank 0
  at the west end and bank 1 at the east end, cleared the input section and
  cut the overflow without rounds from 91,128 to 24,635, and with the
  stage's 30 rounds that placement routed with no overflow (fp-3, a
  placement without the tree or timing repair). It departs from the plan's
  floorplan, so the floorplan stage, its check and the specification change
  together before the next placement.
- The clock's non-default rule is taken off before global routing, since
  the router restarts all its rounds each time it drops one under
  congestion (GRT-0273). It returns once the floorplan routes.
- Setup after the tree: -34.3 ps, mostly the `direction` broadcast
  (-28.1 ps) and clock-gate enables whose source register sits behind a
  gate of its own, about 60 ps after the gate's clock. Placement did not
  repeat place-6 on the new machine (-43.3 against -10.7 ps).
- The `rtl` check fails on the clock-tree netlist: 708 RTL and 423
  netlist registers find no partner, and 13,067 registers and the low
  address bits of the input-bank macros differ. `equiv` against the
  synthesized netlist and every gate-level bench run pass on the same
  netlist, so register matching is the suspected cause; it is not shown.
- The group-slack check's `group` mutation fails because the tool stops on
  the renamed group (STA-0391), not on a measured slack.
- At S = 1 the block detects one RE every 40 cycles, because every S = 1 RE
  needs its own channel update. The slot budget of 2,025 cycles per PRB is
  met.
- Two mutants survive. One in the back-substitution copy enable changes an
  internal register for one cycle in which nothing reads it; the other, in
  the configuration capture, copies the held set every cycle instead of once
  and changes no output. Neither has a testbench answer.
- The design holds 2.7 times the estimated 48,000 cells, and the logic-cell
  count is 91% of the size bar.
- The CI run took 22 min 53 s (ci-5) and 27 min 12 s (ci-6, beside other runs) on a fresh clone, over the aim of 20.
- The power grid adds sparse M7 straps to join the M6 and M8 straps, and the
  M7 to M8 via spacing has not been checked against the DRC deck.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It reruns the schedule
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
