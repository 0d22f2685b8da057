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
views and stream-out), and it has been run through the clock tree and into
a first global route, which was stopped. Detailed routing, the GDS and the
full sign-off run have not been reached: the clock tree costs about 100 ps
of setup slack and adds over 11,000 hold buffers, and that is being fixed
first.

![placed layout: input-bank macros on the south edge at the west end, factor-bank macros on the north edge, rotation array to the east](runs/mud_placed.png)

The picture is the legalized placement of run place-6 (commit c6cc346): cell density in blue, the six macros in orange.

## Targets and measured results

Timing figures are from the runs named in the last column, at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup uncertainty;
placement figures are with ideal clocks. Testbench figures are from
`signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants` on
commit 3515e8d (the arithmetic rewrite) and again on 071ca84 (the reset fixes),
with the same figures. `runs/runs.csv` lists every run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock, setup at placement | 904.2 ps, slack >= -45 ps at this stage | -10.7 ps worst, -0.083 ns total | place-6 (c6cc346) |
| core clock, setup after the clock tree | slack >= 0 | -229.9 ps worst, -363.5 ns total, on the older arithmetic | cts-1 (place-5, RTL 071ca84) |
| `advance` path group | slack >= 0, no exception | +98.9 ps at placement; -114.2 ps after the tree of cts-1 | place-6, cts-1 |
| `direction` path group | slack >= 0, no exception | -10.7 ps at placement | place-6 |
| hold | 8 ps uncertainty, at SS and FF | -12.2 ps at placement with ideal clocks (place-6); -38.8 ps after 11,527 hold buffers (cts-1) | place-6, cts-1 |
| sustained throughput | at most 12.0 cycles per RE | 11.981 cycles per RE | bench, workload run |
| 4, 4, 4, 1 slot | at most 2,025 cycles per PRB | 1,919.6 cycles per PRB | bench, slot4441 run |
| size | about 48,000 cells (estimate), at most 144,000 logic cells | 131,440 logic cells (144,008 with buffers) | sign-off size check, RTL c6cc346 |
| SLVT share | at most 32% of cells | 12.66% of 148,240 cells (SLVT check) | place-6 |
| starting utilization | 54% | 53.93% | place-6 |
| die outline | 5:1 | 502.20 x 100.44 um (5.0000) | floorplan check, place-6 |
| line and branch coverage | 90% each | 98.8% of lines, 97.7% of branches | coverage check |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic | mutants check |
| stalled-to-full-load power | at most 18% | 7.4% on a trial tree's netlist (not the final one) | power-ratio check, trial |
| four-state reset | no control output unknown | passes on the RTL and on the netlist of place-6 (both release orders) | reset check |
| scan shift | every chain | passes on the netlist of place-6 (19,127 registers in 9 chains; not the final netlist) | scan check |
| static IR drop | at most 3% per rail | not run | |
| sign-off | SIGNOFF PASS | not run in full: every check after placement is pending | `signoff/pending` |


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

Open:

- Setup timing after the clock tree. Placement meets the stage target
  (place-6, -10.7 ps), but the only tree built so far (cts-1, on the older
  arithmetic of place-5) cost 107 ps of setup slack.
- The clock tree (`runs/cts_trial.rst`). The tree builder balances every
  clock gate with the branch under it and pads the free registers to match,
  so latencies reach 600 ps and the gates take their clock 90 to 160 ps
  before the `advance` register. Splitting the gates by location took a
  trial from -457 to -134 ps. A trunk along the strip with shallow, equal
  gate branches comes next. The LLR port registers arrived 89 ps before the
  mean on a trial tree, against a window of 45 ps.
- Routing. The first floorplan overflowed global routing at the input-bank
  pin channels and at the 170 um column (`runs/route_trial.rst`), and the
  floorplan was widened. Its first global route, on the cts-1 database, was
  stopped after 74 minutes in the first pass with no report, so the widened
  floorplan's congestion is not yet measured.
- Detailed routing, GDS, the full sign-off run in both modes, static IR drop,
  and the own checks on a final netlist have not been run. `signoff/pending`
  lists every sign-off check that stays open, with its reason.
- The design holds 2.7 times the estimated 48,000 cells, and the logic-cell
  count is 91% of the size bar.
- At S = 1 the block detects one RE every 40 cycles, because every S = 1 RE
  needs its own channel update. The slot budget of 2,025 cycles per PRB is
  met.
- Two mutants survive. One in the back-substitution copy enable changes an
  internal register for one cycle in which nothing reads it; the other, in
  the configuration capture, copies the held set every cycle instead of once
  and changes no output. Neither has a testbench answer.
- The CI run takes about 38 minutes, over the aim of 20, mostly in synthesis,
  placement and the mutation check.
- The power grid adds sparse M7 straps to join the M6 and M8 straps, and the
  M7 to M8 via spacing has not been checked against the DRC deck.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It reruns the schedule
generator, runs `signoff run signoff/mud.toml --only lock,design,bench,mutants`,
then synthesizes, floorplans, places globally and runs the floorplan check
(with its two mutated copies) and `signoff run --early` on the placed database.

| target | what it does |
| --- | --- |
| `make schedule` | reruns the schedule generator and compares its table with the committed one |
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place` | chain stitching, global placement, repair, detailed placement |
| `make cts` | clock-gate split, clock tree, repair against the built tree |
| `make route` | global and detailed routing, fill, ECO on the routed database |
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
