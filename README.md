# Rodingite-MUD

Rodingite-MUD is the 4x4 sorted-QR MMSE successive-cancellation MIMO detector
of one 100 MHz NR carrier in a small-cell baseband SoC. It takes twelve channel
matrices, a noise word and up to 48 received vectors per PRB on a 128-bit
AXI4-Stream, reduces each subcarrier's noise-augmented channel matrix on eight
pipelined CORDIC engines, detects the layers by division-free back-substitution
and returns 6-bit max-log LLRs on a 64-bit AXI4-Stream. A byte-serial register
ring on its own 100 MHz clock sets the layer count, the modulations and the LLR
scale. The block is one flat level, `mud`, in ASAP7 at 1105.92 MHz (904.2 ps),
with six SRAM macros.

**Status: not signed off.** The RTL, the reference model and the testbench are
complete and agree bit for bit. The flow reaches placement. Clock tree,
routing, GDS and the full sign-off run are the next work, and setup timing
at placement is not met.

![placed layout: input-bank macros on the south edge at the west end, factor-bank macros on the north edge, rotation array to the east](runs/mud_placed.png)

The picture is the legalized placement of run place-2 (RTL of commit 16532ad): cell density in blue, the six macros in orange.

## Targets and measured results

Timing figures are from run place-2 (`runs/place_2.rst`), on the RTL of
commit 16532ad, with ideal clocks at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 27 ps of setup uncertainty. Testbench figures are from
`signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants` on
commit 8d0b1e9. After the engine revert (commit 8c3dd1b) the bench and
mutation checks were run again with the same figures.

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock, setup | 904.2 ps, slack >= 0 | -80.6 ps worst, -101.8 ns total, after detailed placement | place-2 |
| `advance` path group | slack >= 0, no exception | +48.8 ps | place-2 |
| `direction` path group | slack >= 0, no exception | -73.8 ps | place-2 |
| hold | 8 ps uncertainty, at SS and FF | -12.4 ps at SS before hold repair and clock tree | place-2 |
| sustained throughput | at most 12.0 cycles per RE | 11.981 cycles per RE | bench, workload run |
| 4, 4, 4, 1 slot | at most 2,025 cycles per PRB | 1,919.6 cycles per PRB | bench, slot4441 run |
| size | about 48,000 cells (estimate), at most 144,000 logic cells | 128,961 standard cells after placement repair | place-2 |
| SLVT share | at most 32% of cells | 14.7% | place-2 |
| starting utilization | 54% | 53.88% | place-2 |
| die outline | 5:1 | 473.85 x 94.77 um (5.0000) | place-2 |
| line and branch coverage | 90% each | 98.8% of lines, 97.7% of branches | coverage check |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 in control logic | mutants check |
| static IR drop | at most 3% per rail | not run | |
| stalled-to-full-load power | at most 18% | not measured | |
| sign-off | SIGNOFF PASS | not run in full: every check after placement is pending | `signoff/pending` |


## What is closed and what is open

Closed:

- The specification, the interface, the integration notes and the design
  review table (`doc/`), with the outcome of each review finding.
- The bit-exact reference model, the schedule generator and the case
  generator (`model/`), and the ten testbench cases (`tests/cases/`).
- The complete RTL at eight CORDIC engines. Seven engines cannot meet the
  4, 4, 4, 1 slot with a collision-free schedule, as the generator shows.
- The self-checking testbench: all ten runs pass bit-exactly, and the
  coverage and mutation checks pass.
- Constraints for the `func` and `shift` modes, and the flow through detailed
  placement with the floorplan, power grid, scan flops and nine chains. The
  floorplan check passes on the placed database.

Open:

- Setup timing at placement is -80.6 ps (place-2) against the stage target of
  -45 ps, and the `direction` group is at -73.8 ps. Of three RTL changes aimed
  at these paths, the late direction select in the CORDIC engine turned every
  micro-rotation add into a ripple chain at placement (place-3, -291.6 ps at
  global placement) and was reverted. The other two (demapper fold,
  back-substitution storage) stay and have not been placed on their own.
- The design holds 2.7 times the estimated 48,000 cells. The eight CORDIC
  engines account for most of it.
- At S = 1 the block detects one RE every 40 cycles, because every S = 1 RE
  needs its own channel update. The slot budget of 2,025 cycles per PRB is
  met.
- Two mutants survive. One needs a rule in the interface for the latest
  moment at which a COMMIT still reaches a PRB (the testbench accepts either
  set in that window). The other, in the back-substitution copy enable, shows
  no effect at the ports in any run tried.
- Clock tree, routing, GDS, the full sign-off run in both modes, static IR
  drop, the stalled-to-full-load power ratio, the scan-shift simulation and
  the four-state reset simulation have not been run. `signoff/pending` lists
  every sign-off check that stays open, with its reason.
- The CI run takes about 35 minutes, over the aim of 20, mostly in synthesis,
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
| `make ci` | all of the above through global placement, with the checks |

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
| `flow/` | ORFS synthesis settings and the project's own Tcl stages and checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout picture |
