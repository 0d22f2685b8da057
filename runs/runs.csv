run,rtl,stage reached,setup wns (ps),setup tns (ns),hold wns (ps),overflow,drc,cells,cell area (um2),record
synth-1,45061fa,synthesis stopped on unmapped memories,,,,,,,,first_synthesis.rst
synth-2,45061fa,synthesis stopped on the memory report,,,,,,,,first_synthesis.rst
synth-3,45061fa,synthesis,,,,,,129028,17382,first_synthesis.rst
synth-3-n8,45061fa,synthesis (NUM_ENGINES 8),,,,,,162146,21240,first_synthesis.rst
synth-4,a16d27e,synthesis (NUM_ENGINES 8),,,,,,112105,15690,first_synthesis.rst
place-1,45061fa,global placement (timing driven; flow check failed on 86 unconstrained endpoints),-353,-2297,,,,,,ci_flow.rst
ci-1,a16d27e,global placement (not timing driven) and checks,-177783,-2174300,,0.0996,,112105,15690,ci_flow.rst
place-2,16532ad,detailed placement (timing-driven global placement; repair of 10% of the endpoints; global route for overflow stopped unfinished after 37 min),-80.6,-101.8,-12.4 (ideal clocks),0.0999 (placement density),,128961,26368,place_2.rst
synth-5,16532ad,synthesis (NUM_ENGINES 8),,,,,,114414,15908,place_2.rst
ci-2,8d0b1e9,global placement (not timing driven) and checks; make ci-flow end to end in 28 min 17 s,,,,0.0987 (placement density),,130840,17299,ci_flow.rst
place-3,8d0b1e9,global placement (timing driven); engine change reverted after it,-291.6,-1094.7,,,,130846,24745,place_3.rst
place-4,05ce1f1,detailed placement (timing-driven global placement and repair),-176.6,-183.4,-10.0 (ideal clocks),,,128593,26312,place_4.rst
cts-trial,16532ad,clock tree and repair on the place-2 database (4 threads),-457.1,-2467.8,-54.0 (12085 hold buffers),,,,28140,cts_trial.rst
grt-trial-1,16532ad,global route of the place-2 database (adjustment 0.25; 10 iterations),,,,9169,,,,route_trial.rst
grt-trial-2,16532ad,global route of the place-2 database (adjustment 0.10; 30 iterations; 62 min),,,,553,,,,route_trial.rst
cts-trial-2,16532ad,split clock gates and the clock tree with repair on the place-2 database (4 threads),-133.9,-153.8,-24.0 (11925 hold buffers),,,,,cts_trial.rst
place-5,071ca84,detailed placement on the widened floorplan (flow b7b8ba1),-122.4,-174.5,-11.9 (ideal clocks),,,134569,,place_5.rst
ci-3,c6cc346,fresh-clone .ci/run with an empty HOME (make ci: schedule; signoff lock design bench mutants; synthesis through global placement; flow and floorplan checks; early sign-off) in 38 min,,,,,,144008,,ci_flow.rst
cts-1,071ca84,clock-gate split and clock tree with repair on the place-5 database (8 threads; 73 min),-229.9,-363.5,-38.8 (11527 hold buffers),,,,28929,place_5.rst
place-6,c6cc346,detailed placement (timing-driven global placement and repair; widened floorplan),-10.7,-0.083,-12.2 (ideal clocks),,,146641,28517,place_6.rst
grt-1,071ca84,global route of the cts-1 database (adjustment 0.20; 30 iterations); stopped after 74 min in the first pass with no report,,,,,,,,place_5.rst
ci-5,21dfc7b,fresh-clone .ci/run with an empty HOME (make ci) in 22 min 53 s,,,,,,144008,,cts_3.rst
place-7,c6cc346,detailed placement (same flow as place-6 on a new machine),-43.3,-1.50,-13.4 (ideal clocks),,,147230,28570,cts_3.rst
grt-trial-3,c6cc346,global route of the place-7 database without rip-up rounds (adjustment 0.25),,,,105360,,,,cts_3.rst
grt-trial-4,c6cc346,global route of the place-7 database (adjustment 0.25; 50 rounds); stopped in round 33 after an hour,,,,,,,,cts_3.rst
grt-trial-5,c6cc346,global route of the place-7 database (0.25 on M2-M4; 0.10 on M5-M7; 30 rounds; 42 min),,,,12282,,,,cts_3.rst
cts-2,c6cc346,clock tree with insertion-delay balancing off (gates with their own branches); stopped in setup repair,-262.8,,,,,,,cts_3.rst
cts-3,c6cc346,clock tree on the root nets with gates split by span and port registers delayed; repair (flow cf35cfb; 23 min),-34.3,-2.98,8.0 (12152 hold buffers),,,,30009,cts_3.rst
grt-2,c6cc346,global route of the cts-3 database (flow c85b0a4; 0.15 on M2-M4; 0.05 on M5-M7; 30 rounds; 53 min); stopped before repair,-557.1,,-279.4,6374,,,,route_2.rst
fp-0,c6cc346,floorplan trial: committed floorplan; placement without timing-driven passes; global route without rounds,,,,91128,,,,route_2.rst
fp-1,c6cc346,floorplan trial: density held to 40% above the input-bank macros,,,,106553,,,,route_2.rst
fp-2,c6cc346,floorplan trial: input-bank macros turned R270 with pins facing the logic (macro grid left out),,,,54347,,,,route_2.rst
cts-check-1,c6cc346,signoff --only structure crossings equiv rtl gatesim size on the cts-3 netlist (a copy of the configuration pointed at 4_1_cts.odb),,,,,,,,route_2.rst
fp-3,c6cc346,floorplan trial: each bank's macro pair stacked at one end of the strip; global route without rounds (24635) and with 30 rounds at 0.15 and 0.05 (none; 11 min),,,,0,,,,route_2.rst
ci-6,d9e6f4e,fresh-clone .ci/run with an empty HOME (make ci) in 27 min 12 s beside other runs,,,,,,144008,,route_2.rst
ci-7,c6cc346,fresh-clone .ci/run with an empty HOME (make ci at 3595aca; coverage added to the sign-off part) in 25 min 13 s beside other runs,,,,,,,,route_3.rst
place-8,c6cc346,detailed placement on floorplan fp-3 (flow 79e85bb; global placement 53 min),-32.0,-0.72,-13.5 (ideal clocks),,,151189,28945,route_3.rst
cts-4,c6cc346,clock tree and repair on place-8 (34 min),-34.7,-2.38,9.0 (11726 hold buffers),,,,30332,route_3.rst
grt-3,c6cc346,global route of cts-4 (no overflow after 14 rounds; 6 min) with repair and incremental route (32 min),-290.0,-68.6,-35.1,0,,,30434,route_3.rst
rtl-probe-1,c6cc346,signoff --only rtl on a copy of the cts-3 database with the registers of 53 unpacked arrays renamed by element,,,,,,,,route_3.rst
route-3,c6cc346,detailed route of grt-3 (flow 41cd329; 12 threads; 1 h 34 min; peak 47.8 GB),,,,,0,,,route_3.rst
eco-3,c6cc346,ECO on route-3 after fill (flow cd305d7): its timing after extraction had no wire parasitics (setup read +70.0 ps); hold repair -36.6 to -3.9 ps; stopped on GRT-0116 in the incremental route; run again (f6bc2af) and stopped by hand when its detailed route swapped,,,,,,,,route_3.rst
final-3,c6cc346,final views and GDS from the fill-stage database of route-3 in a separate folder (final.tcl of f6bc2af and the Makefile's stream-out) because the ECO did not complete,-375.7,-109.7,-35.2,0,,167393,,route_3.rst
signoff-1,c6cc346,first full signoff run (both modes; SS TT FF) on final-3 with a copy of the configuration pointing at its views; four checks at a time; --record,-375.7,-109.7,-35.2,,,,,route_3.rst
own-3,c6cc346,own checks on final-3: scan shift; reset; SLVT 14.34%; floorplan; group slack (fails); port arrival 40.9 ps,,,,,,,,route_3.rst
eco-4,c6cc346,ECO on the fill-stage database of route-3 with the SPEF read per corner (flow 8666c7c): repair to -91.7 ps setup (-0.78 ns) and +4.1 ps hold before rerouting; its detailed route had not ended when this was recorded,-91.7,-0.78,4.1,,,,,route_3.rst
ci-8,c6cc346,fresh-clone .ci/run with an empty HOME at 8666c7c in 30 min 2 s beside the ECO run,,,,,,,,route_3.rst
ci-9,c6cc346,fresh-clone .ci/run with an empty HOME at 96912fa (function checks beside the flow; make -j 3) in 28 min 30 s beside the place-9 run,,,,,,,,route_4.rst
rtl-probe-2,c6cc346,signoff --only rtl on copies of the scan-swap and placed databases of this rebuild; 13073 and 13063 registers differ unrenamed and 4334 with the 1493 memory flip-flops named by element (flow/array_names.py of 3478dd5),,,,,,,,route_4.rst
place-9,c6cc346,full rebuild on a new machine (flow 5a1d3da); detailed placement (global placement 67 min; both timing-driven rounds keep their buffers),-9.6,-0.097,-12.7 (ideal clocks),,,150426,28880,route_4.rst
cts-5,c6cc346,clock gates sized by estimated load (1339 copies; x2 882 x4 700 x5 223 x8DC 51); clock tree and repair (50 min),-39.2,-4.03,-9.6 (12948 hold buffers),,,,30397,route_4.rst
grt-4,c6cc346,global route of cts-5 with 10% critical nets resistance-aware (no overflow after 9 rounds; 22 min) with repair and incremental route (55 min in all),-43.0,-4.02,2.0,0,,,30452,route_4.rst
rtl-probe-3,c6cc346,signoff --only rtl on renamed copies of the current rebuild's scan-swap database with the 125 RTL flip-flops that synthesis removed listed under [[retimed]]; 4334 of 19513 registers differ with and without the entry (913 s and 854 s); entry not adopted,,,,,,,,route_4.rst
rtl-probe-4,e6d9622,RTL without 117 of the 125 flip-flops that synthesis removed (branch rtl-removed-flops); synthesis and scan swap in a worktree and signoff --only rtl on the renamed scan-swap database: 477 of 19426 registers differ (1066 s; c6cc346: 4334 of 19513) and 8 RTL registers have no partner; bench 14 of 14 with unchanged figures,,,,,,141860,26066.0,route_4.rst
place-10,c6cc346,second full rebuild on a new machine (flow c6f8868); detailed placement (global placement 58 min),-11.4,-0.284,-12.7 (ideal clocks),,,150827,28913,route_5.rst
cts-6,c6cc346,clock gates sized by estimated load (1323 copies; x2 834 x4 719 x5 243 x8DC 44); clock tree and repair (34 min),-38.4,-3.81,-8.2 (11770 hold buffers),,,,30334,route_5.rst
grt-5,c6cc346,global route of cts-6 with 10% critical nets resistance-aware (no overflow after 8 rounds; 22 min) with repair and incremental route (50 min in all),-34.9,-2.93,1.7,0,,166905,30402,route_5.rst
grt-ndr-1,c6cc346,first step of global route on a copy of cts-6 with the clock tree's non-default rule kept on its 8 trunk nets (no overflow after 9 rounds; 22 min; no GRT-0273); before repair,-45.9,,-20.1,0,,,,route_5.rst
route-5,c6cc346,detailed route of grt-5 at 12 threads (flow c6f8868; stops after 30 passes): no violation after 12 passes (3 h with pin access); 1482 mm of wire and 1953328 vias; peak 47.8 GB with up to 11 GB in swap,,,,,0,,,route_5.rst
eco-5,c6cc346,ECO on the fill-stage database of route-5 (flow c6f8868): slew repair 79 buffers; setup repair to -25.4 ps (15 endpoints; -0.18 ns) and hold +4.0 ps with 149 hold buffers on the flow's view before rerouting; 1787 nets rerouted; its detailed route (2232 nets; 8 threads) was killed by the kernel for lack of memory 10% into its first pass while two sign-off runs and a global-route probe ran beside it,-25.4,-0.18,4.0,,,,,route_5.rst
final-5,c6cc346,final views and GDS from the fill-stage database of route-5 in a separate folder (final.tcl of c6f8868 with the memory names) because the ECO had not ended,-103.9,-15.68,-6.7,0,,,,route_5.rst
signoff-2,c6cc346,signoff --only timing and --only logic layout decks gatesim on final-5 with a copy of the configuration pointing at its views (not recorded),-104.0,-15.28,-9.3,,,,,route_5.rst
grt-adj-1,c6cc346,first step of global route on a copy of cts-6 with the platform's adjustment of 0.25 on M2 to M7 (30 rounds; 3 / 146 overflow on M2 M4 M6; 1853646 um),,,,146,,,,route_5.rst
eco-6,c6cc346,the routing session of eco-5 run again alone at 8 threads: pin access 25 min; 2299437 violations 30% into its first pass with 48.3 GB resident and 14 GB in swap (track assignment of the whole design); stopped by hand,,,,,,,,route_5.rst
eco-7,c6cc346,ECO by repair_timing -sequence vt_swap on the fill-stage database of route-5: -57.9 ps and -1.30 ns on a fresh load (812 swaps); the incremental global route dropped the wires of 2202 nets and the routing session that followed was stopped,-57.9,-1.30,,,,,,route_5.rst
eco-8,c6cc346,flavour-swap ECO by dbInst swapMaster on the fill-stage database of route-5 (flow f74359b; extraction in a session of its own): 2930 cells faster for setup; 34 slower for hold; 70 slew drivers faster; no net left to route; SLVT 14.5%,-41.9,-0.38,-6.4,,,166905,30402,route_5.rst
final-6,c6cc346,final views and GDS of eco-8 by make gds (flow f74359b); the flow's report after extraction,-41.9,-0.38,-6.4,,,166905,30402,route_5.rst
rtl-probe-5,3ccabbb,ls_valid driven from step_active[1] on the branch of rtl-probe-4; signoff --only rtl on its synthesis and renamed scan-swap database passes (19216 of 19218 registers proved; 2 on random runs); bench coverage mutants and reset check pass,,,,,,,,route_6.rst
cts-p7,c6cc346,a helper's clock-gate stage (every gate at its registers' centre; sized after legalisation; 772 enable buffers; 1335 copies x2 703 x4 645 x5 187 x8DC 317) and clock tree on a copy of place-10 at 4 threads; TT clock-pin slew 41.1 ps worst with placement parasitics,-27.4,-1.76,1.2 (11222 hold buffers),,,,30452,route_6.rst
grt-p7,c6cc346,global route of cts-p7 with the clock rule kept on the 8 trunk nets (no overflow after 8 rounds; 17 min; 1715629 um) with repair and incremental route; advance +30.4 ps; direction -19.6 ps,-44.2,-1.23,-13.3 (113 hold buffers),0,,,,route_6.rst
signoff-3,c6cc346,full signoff run with --record on final-6 (both modes; SS TT FF; 104 min): 24 checks pass; rtl slack clocks electrical open; 89 slew pins at SS; 388 clock pins over 60 ps at TT,-41.9,-0.37,-6.9,,0,166905,,route_5.rst
own-4,c6cc346,own checks on final-6: scan shift 9 chains; reset RTL and netlist; SLVT 14.41%; floorplan; group slack advance -1.8 direction -41.9 at SS; stream port arrival within 29.3 ps; power ratio 8.5%,-41.9,,-6.9,,,166905,,route_5.rst
place-11,e89e9ba,synthesis to detailed placement of the third pass (RTL storing only kept flip-flops; 18768.0 um2 of cells; same outline at 53.71%); worst path engine 3 final_x[21],-62.2,-9.79,-10.4,,,153833,28986,route_6.rst
cts-7,e89e9ba,clock gates at their registers' centre (1287 copies; x2 639 x4 665 x5 209 x8DC 291; 721 enable buffers) and clock tree with repair,-93.0,-10.71,4.0 (9135 hold buffers),,,,30359,route_6.rst
grt-6,e89e9ba,global route of cts-7 with the clock rule kept on 8 nets (no overflow after 10 rounds; 1718617 um) with repair and incremental route (56 min); advance +35.7 ps; direction -65.0 ps,-70.1,-10.91,3.5 (66 hold buffers),0,,,30399,route_6.rst
route-6,e89e9ba,detailed route of grt-6 at 12 threads (flow 4e2ab61): no violation after 9 passes (2 h 50 min); 1482 mm of wire and 1946126 vias; peak 47.8 GB with 9 GB in swap,,,,,0,,,route_7.rst
eco-9,e89e9ba,flavour-swap ECO on the fill-stage database of route-6: extracted setup -170.4 ps and hold -4.7 ps; 3045 cells faster for setup; 4 slower for hold; 98 slew drivers faster; no net left to route; SLVT 14.0%,-78.4,-2.12,1.0,,,,30399,route_7.rst
final-7,e89e9ba,final views and GDS of eco-9 by make gds (flow 4e2ab61); the netlist declares 719 names twice (an enable buffer and its net); the scan check's simulator rejected it and the sign-off run started on it was stopped,-78.4,-2.28,1.0,,,,30399,route_7.rst
final-8,e89e9ba,final views and GDS of eco-9 by make gds (flow 0b0e3b5: nets that share an instance's name renamed); the flow's report after extraction,-78.4,-2.28,1.0,,,,30399,route_7.rst
beco-1,c6cc346,probe of a buffered ECO on a copy of the fill-stage database of route-5: 119 slew and 148 hold buffers; 430 cells moved; 1262 nets left without wires; guides cleared on the 158031 nets that kept their wires; track assignment of 13113 wires in 19 s; first pass at 10% with 0 violations and 22.7 GB at 4 threads; stopped to free memory for signoff-4,,,,,,,,route_7.rst
signoff-4,e89e9ba,full signoff run with --record on final-8 (both modes; SS TT FF; -j 6; 79 min): 24 checks pass; slack and electrical open (52 slew pins at SS); clocks and rtl pass every item of their own and fail only on stale pending rows (removed after the run); clock-pin slew 48.9 ps at TT; port skew 26.3 ps; IR 1.38%; power 115.3 mW,-78.4,-2.28,1.0,,0,165986,,route_7.rst
own-5,e89e9ba,own checks on final-8 (make -k own-checks): scan shift 9 chains; reset RTL and netlist; SLVT 13.92%; floorplan; group slack advance -11.3 direction -78.4 at SS (fails); stream port arrival within 26.3 ps; power ratio 8.9%,-78.4,,1.0,,,165986,,route_7.rst
fn-2,e89e9ba,signoff --only design bench coverage mutants (-j 4; 9 min 53 s) with the snapshot-hold and reset-release checks in the bench: all four pass; bench 10 runs; lines 98.8%; branches 97.7%; mutants 30 of 30 and 18 of 20 with survivors 110 and 112,,,,,,,,mutants.rst
mutant-probe-1,e89e9ba,differential simulation of mud_config and its copy with mutant 112 under random ring writes; stalls and resets: no differing snapshot in 1372844 at core periods from 0.9042 to 27 ns; 2 of 301578 at 40 ns after ring reset pulses of 7.9 and 9.6 ns; 229 late captures of a pre-reset answer at 0.9042 ns after pulses under 10 ns and none after 30 to 60 ns,,,,,,,,mutants.rst
place-12,e89e9ba,fourth build from an empty build folder on a new machine (flow 619fce9): synthesis 143390 cells in 11 min; timing-driven global placement 63 min 26 s (first event's rebuffering of 131683 drivers on one thread 47 min); repair and legalization; worst path engine 3 direction,-30.4,-3.12,-10.4,,,152181,28969,route_8.rst
place-12b,e89e9ba,global placement without the timing-driven events on a copy of the stitched database (3 min 17 s at 4 threads) and repair; not legalized,-196.6,-226.3,,,,,,route_8.rst
place-12c,e89e9ba,global placement with one timing-driven event at 64% overflow on a copy of the stitched database; stopped in its rebuffering once place-12's second event showed it costs 6 min,,,,,,,,route_8.rst
cts-8,e89e9ba,clock gates (517 gates; 1364 copies; 767 enable buffers) and clock tree with repair (38 min 36 s; 3.4 GB); arrivals spread 274 ps with placement parasitics; advance +1.7 ps; direction -39.3 ps,-45.1,-4.29,7.2 (9483 hold buffers),,,,30397,route_8.rst
grt-7,e89e9ba,global route with repair_design -slew_margin 20 -cap_margin 10: no overflow after 10 rounds then GRT-0183 heap underflow in the incremental maze routing of the repair (29 min 51 s; 4.9 GB),-58.1,,-8.4,0,,,,route_8.rst
grt-8,e89e9ba,global route of cts-8 with plain repair (63 min 40 s; 5.2 GB): no overflow; 61 repair buffers; 2060 cells resized; 305 hold buffers; advance +68.6 ps; direction -50.7 ps,-54.2,-6.30,-0.2 (305 hold buffers),0,,,30446,route_8.rst
route-7,e89e9ba,detailed route of grt-8 at 12 threads on jemalloc without a swap file: pin access 11 min; pass 0 45 min 33 s with 52758 violations and a peak of 46.8 GB; killed by the kernel (out of memory) at 40% of pass 1 after 84 min 31 s; memory falls after each batch and climbs to 36 to 42 GB within one,,,,,52758,,,route_8.rst
views-1,e89e9ba,make views on a copy of the current build's clock-tree database (4_1_cts) with placement-estimated parasitics in place of the final stage's extraction; every view built; LEF read-back passes (254 ports); model check fails at SS with a 5 ps tolerance (+5.2 ps on the ring outputs: the BUFx4 drivers' edge at the clock pin that the single-valued arcs do not show),,,,,,,,views.rst
views-2,e89e9ba,clean make views on the same stand-in with the committed scripts (27 min 10 s; 2.06 GB): LEF read-back and model check pass (10 ps; largest difference 5.2 ps at SS; 0.01 ps with the drivers left out) and each fails on its bad input; no port arc rests on an SRAM macro,,,,,,,,views.rst
skew-1,e89e9ba,make skew on a copy of cts-8 (SS TT FF one session each; about 3 min and 1.9 GB a corner): global skew 104.5 ps at SS; worst-100 mean pair skew 43.3 ps; advance 86.0 ps mean; the no_clock copy fails,-45.1,,,,,,,route_8.rst
cts-8t,e89e9ba,clock tree with a trunk of eight column taps along the strip on the clock-gate database of cts-8 (4 threads; 52 min; 3.5 GB): worse setup; gate-input clock slew 89.6 ps at TT; not taken into the flow,-62.6,-6.97,5.8 (8236 hold buffers),,,,,route_8.rst
ci-10,e89e9ba,fresh-clone .ci/run with an empty HOME at b771158 in 10 min 29 s (peak 2.5 GB) beside global placement on the new machine,,,,,,,,route_9.rst
place-13,e89e9ba,fifth build from an empty build folder on a new machine (flow b771158): synthesis 143390 cells in 5 min 27 s; timing-driven global placement 40 min 42 s (71 of 76 gdb samples in the rebuffering; last 13100 drivers of the first event 10 min); repair and legalization,-36.6,-4.47,-11.7,,,,28950,route_9.rst
cts-9,e89e9ba,clock gates (517 gates; 1279 copies) and clock tree with the options of cts-8 and repair (26 min 50 s; 3.4 GB); advance -8.1 ps; direction -46.9 ps,-52.0,-5.80,7.1,,,,30345,route_9.rst
grt-9,e89e9ba,global route of cts-9: no overflow and -72.2 ps before repair; repair_design stopped by GRT-0183 on net36076 (a factor-bank write-data net) after 10 min 32 s; the same error with a 20% slew margin and resistance-aware repair off; with no extra congestion rounds; with infinite capacity; dont_touch on the macro nets passed repair_design and stopped on ODB-0372 (VSS held too),-72.2,,-4.6,0,,,,route_9.rst
cts-10t,e89e9ba,tree-only trials on the clock-gate database of cts-9 before repair (SS placement parasitics; 4 to 5 min and 3.3 GB each): clusters of 5 within 15 um with a second clustering level (e4) give global skew 89.8 ps against 104.2 and -195.8 ps against -217.1; the advance register on one alignment buffer (f) gains 23.4 ps on advance; wire unit; buffer distance and balance_levels do not help,-195.8,-58.46,-56.3,,,,,route_9.rst
cts-10,e89e9ba,clock tree of trial f with repair (19 min 42 s; 3.4 GB; 8468 hold buffers); advance -2.8 ps; direction -47.4 ps; worst path in the demapper (pair skew 44.4 ps),-55.1,-4.62,5.5 (8468 hold buffers),,,165148,30377,route_9.rst
skew-2,e89e9ba,make skew on cts-10 (SS TT FF; 77 to 81 s and 1.9 GB a corner): global skew 91.8 ps at SS; worst-100 mean pair skew 42.8 ps; advance 37.9 ps mean; direction 38.9 ps mean; clock-gate input slew 43.4 ps; the no_clock copy fails,-55.1,,,,,,,route_9.rst
grt-10,e89e9ba,global route of cts-10 with the 2309 macro nets held through repair (23 min 33 s; 5.4 GB): no overflow; -81.5 ps before repair; 70 repair buffers; 26 hold buffers; advance +28.6 ps; direction -39.9 ps; worst path demapper g_llr[4] to g_llr[6],-68.5,-4.98,2.2 (26 hold buffers),0,,,30408,route_9.rst
place-13s,e89e9ba,trial on a copy of the stitched database at 2 threads: the two signal nets of more than 1000 pins (scan_en after its port buffer and _110680_) held with setDoNotTouch through global placement; 42 min 25 s; the last 13100 drivers of the first event still took 10 min 31 s; not taken into the flow,,,,,,,,route_9.rst
route-8,e89e9ba,detailed route of grt-10 on the global router's 0.57 um gcells (12 threads; jemalloc): pin access 3 min 11 s; pass 0 15 min 23 s with 52547 violations and a peak of 46.6 GB (each parity class rises about 12 GB a minute); stopped by the run's memory watch at 47.4 GB at 90% of pass 1 (17185 violations),,,,,52547,,,route_9.rst
route-9,e89e9ba,detailed route of grt-10 on gcells of 1.14 um (flow/gcells.tcl; 12 threads; stage 1 h 23 min 30 s; peak 27.0 GB): pass 0 32 min 25 s with 70223 violations; pass 1 9942; pass 2 8880; then 250; 13 and 0 after the sixth pass; no antenna violation,,,,,0,,,route_9.rst
drt-grid-1,e89e9ba,detailed-route memory trials on a copy of place-13 globally routed without the tree (4 threads; jemalloc; stopped at 50% of pass 0): 0.57 um gcells 819 windows a class; peaks 15.58 and 17.09 GB; 12385 violations after one class; 0.285 um gcells peaks 13.38 and 15.00 GB with 77868 violations; 1.14 um gcells 5.26 GB at 10% against 7.67; 2 and 4 threads give the same memory,,,,,,,,route_9.rst
beco-2,e89e9ba,buffered ECO on the filled route-9 (flow a9c4932): flow/eco_buffer.tcl 7 min 3 s and 6.6 GB; slew repair 212 buffers (122 to 13 slew violations); setup repair inserted no buffer (RSZ-0075 on every attempt) and resized 1275 cells (1132 flavour swaps) with 221 pin swaps and 18 clones; 63 hold buffers; the reroute at 8 threads stopped on DRT-1231 at an untouched scan-enable pin 17 min 43 s in at a peak of 24.9 GB,-60.5,-2.89,5.0,,,,,route_10.rst
beco-3,e89e9ba,the reroute of beco-2 again with that pin's net unwired and given its guides from the filled database (flow 06e3347; 8 threads; about 22 GB): passed the pin; 11405 1338 1002 597 420 377 321 281 272 and 267 violations after ten passes; stopped after 48 min as not converging,,,,,267 after ten passes,,,route_10.rst
eco-10,e89e9ba,flavour-swap ECO on the filled route-9 without the buffered ECO (ECO_BUFFERED=0; flow 06e3347; 3 min 28 s; 5.0 GB): extracted -115.4 ps; 2459 cells faster for setup; 1 slower for hold; 62 slew drivers faster; SLVT 14.0%,-61.2,-1.01,0.0,,,,,route_10.rst
final-9,e89e9ba,final database and GDS of eco-10 (flow 06e3347; final stage 4 min 48 s; 4.9 GB); the flow's report after extraction,-61.2,-1.01,0.0,,,165364,30408,route_10.rst
views-3,e89e9ba,make views on final-9 (about 16 min): every view; the LEF read-back and the Liberty check pass (largest model difference 8.3 ps at SS; 8.1 at TT; 6.5 at FF) and each fails on its bad input; no port arc rests on a macro,,,,,,,,route_10.rst
skew-3,e89e9ba,flow/skew_report.tcl on final-9 with its extraction (SS TT FF; 3 min and 2.8 GB a corner): global skew 106.8 ps at SS; worst-100 mean pair skew 44.3 ps (tree 37.5; gate 6.9); 41 of the worst 100 would pass without skew; the worst path 50.7 ps,-61.2,,,,,,,route_10.rst
correlation-1,e89e9ba,make correlate on grt-10 and the extraction of route-9 (about 7 min; 4.7 GB): the estimate was 64.1 ps optimistic on the extracted worst 100 (cells +39.0; wires +16.5; clock +7.5); M6 capacitance 0.251 fF/um extracted against 0.176; flow/layer_rc.tcl brings grt-10's estimate to -121.6 ps and -22.47 ns against -115.4 ps and -15.74 ns extracted,-121.6,-22.47,,,,,,route_10.rst
eng3-1,e89e9ba,engine 3 against engines 2 and 5 in the netlists of c6cc346 and e89e9ba and of c6cc346 with the engine files of 6f59573 (synthesis about 6 min a netlist; sta at SS without wires): the same cone from direction_q to final_x in each; engine 3 +133.3 ps against engine 2 +129.0 ps in e89e9ba; no RTL cause,,,,,,,,route_10.rst
place-14,e89e9ba,placement trial on a copy of the stitched database with an exclusive region for engine 3 (x 150 to 400 um; y 38.9 to 51.8 um; 10136 cells; 4 threads; global placement 43 min 35 s; 2.7 GB): engine 3 direction to final_x -2.4 ps but its stage paths -62.9 ps; not taken,-101.7,-10.34,-12.0,,,,29084,route_10.rst
place-14b,e89e9ba,the same with a region for engine 3's last three stages and its gain stage only (x 290 to 370 um; y 11.9 to 33.2 um; 3023 cells; global placement 48 min 47 s): the placer moved the array elsewhere; not taken,-71.8,-7.75,-12.3,,,,29120,route_10.rst
own-6,e89e9ba,the project's own checks on final-9 by make signoff: scan; reset; SLVT 13.93%; floorplan; port-register arrival (worst -44.5 ps of 45.2 at SS) pass; group slack advance +21.6 (SS) +208.9 (TT) +315.1 (FF) ps and direction -49.5 +183.5 +307.2 ps (fails at SS); stalled power 11.366 mW against 94.843 mW (12.0%),-61.2,,,,,,,route_10.rst
signoff-5,e89e9ba,make signoff ECO_BUFFERED=0 SIGNOFF_ARGS=--record on final-9 (flow 06e3347; signoff run 52 min 35 s at -j 4): SIGNOFF OPEN with 26 passed; slack open (55 of 41230 endpoints; TT and FF met; hold +9.8 +9.4 +0.03 ps); electrical open (51 slew pins at SS; 7 at TT; 1 at FF; one capacitance pin at every corner); IR 0.96%; port skew 44.5 ps; power 118.2 mW,-61.2,-0.91,0.03,,0,165364,,route_10.rst
beco-4,e89e9ba,"the reroute of beco-2 with every signal net that has a pin on a cell within 1.5 um of a new, moved or resized cell unwired and given its guides (41474 nets; 45249 to route; trial copy of flow/eco_buffer.tcl; 6 threads): 56504 5291 3493 761 - 237 - 127 violations after passes 0 to 7 and 139 at half of pass 9; pass 0 about 62 min; not ended when the machine stopped; peak memory not read; no log kept",,,,,,,,route_10.rst
grt-11,e89e9ba,"global route of cts-10 with flow/layer_rc.tcl (9ab6cb8): -136.1 ps before repair (grt-10: -81.5); hold +2.3 ps before repair; -69.96 ps after repair at engine 0 g_micro[13].y_q[21]; the stage's end, time and memory not read before the machine stopped; not routed",-70.0,,,,,,30424,route_10.rst
cts-12t,e89e9ba,tree trials on the release run's clock-gate database before repair (flow/cts_trial.tcl; 4 threads; 4 to 9 min and 3.3 GB each): base -182.6 ps -46.55 ns global skew 102.9 ps worst-100 mean pair skew 90.2 ps; balancing to the 90th and 75th percentile 757 to 1586 buffers and the direction group worse (not taken); useful skew 1368 buffers -182.6 ps -7.70 ns mean pair skew 38.7 ps direction -63.8 ps but the advance register 47.4 ps before the mean (port window 45.2 ps),-182.6,-46.55,-74.0,,,,,route_11.rst
cts-12,e89e9ba,clock tree of the release run's placement with useful skew ahead of repair (flow/clock_balance.tcl; 4 threads; 23 min 16 s; 3.4 GB): 1249 delay buffers on clock pins and 7 on port registers; 12324 hold buffers; worst-100 mean pair skew 17.1 ps (cts-11: 36.0); direction -1.2 ps; advance +2.0 ps; port-arrival check passes (worst -31.2 ps at SS),-12.6,-0.04,5.9,,,,30656,route_11.rst
grt-13,e89e9ba,global route of cts-12 (3 threads; 30 min 3 s; 5.4 GB): no overflow; -114.1 ps before repair; 55 slew buffers; 2 hold buffers; advance -12.2 ps; direction -32.4 ps; not routed,-35.3,-3.59,1.7,0,,,,route_11.rst
grt-14,e89e9ba,global route of cts-11 with repair_design -slew_margin 20 -cap_margin 10 (3 threads; 36 min 31 s; 5.5 GB): no overflow and no GRT-0183; 161 slew and 1 capacitance violations found and 279 buffers; 0 slew or capacitance violators left in the estimate (grt-12: 2); not routed,-89.5,-16.39,-0.8,0,,,,route_11.rst
grt-15,e89e9ba,global route of cts-12 with repair_design -slew_margin 20 -cap_margin 10 (3 threads; 26 min 43 s; 5.4 GB): no overflow; 179 slew violations found and 294 buffers; 0 slew or capacitance violators left in the estimate (grt-13: 2); advance -18.7 ps; direction -29.7 ps; not routed,-35.2,-3.58,4.3,0,,,,route_11.rst
place-15,e89e9ba,release run (89637dc): synthesis 5 min 23 s; floorplan to chain stitching 1 min 8 s; global placement 35 min 16 s at 8 threads (2.2 GB); repair and detailed placement 4 min 46 s,-37.9,-1.93,-12.4,,,,28900,route_11.rst
cts-11,e89e9ba,release run: clock gates and clock tree with repair (8 threads; 14 min 23 s; 3.4 GB); 8835 hold buffers; worst-100 mean pair skew 36.0 ps after repair; port registers within 31.4 ps of the mean at SS,-52.7,-2.66,6.3,,,,30330,route_11.rst
grt-12,e89e9ba,release run: global route with flow/layer_rc.tcl (12 threads; 23 min 10 s; 5.5 GB): no overflow; -95.3 ps before repair; 52 slew buffers; 163 hold buffers; advance +18.9 ps; direction -55.5 ps,-89.8,-15.70,-1.2,0,,,30370,route_11.rst
route-10,e89e9ba,release run: detailed route (12 threads; jemalloc; 1 h 27 min 55 s; peak 26.9 GB): 66635 9579 8201 265 5 and 0 violations after six passes; no antenna; extracted -60.5 ps -6.88 ns hold -5.8 ps,-60.5,-6.88,-5.8,,0,,,route_11.rst
eco-11,e89e9ba,release run: flavour-swap ECO on the filled route-10 (6 min with fill and extraction; 4.9 GB): 1683 cells faster for setup; 1 slower for hold; 19 slew drivers faster; hold -2.1 ps left on a scan input at FF,-39.6,-0.43,-2.1,,,,,route_11.rst
final-10,e89e9ba,release run: final database and GDS (3 min 41 s; 4.8 GB),-39.6,-0.43,-2.1,,,165140,30370,route_11.rst
views-4,e89e9ba,"release run: make views on final-10 (12 min 26 s and the checks): every view; the LEF read-back passes; the Liberty check fails (18.1 ps at SS, 13.7 at TT, 10.2 at FF on six s_axis_tdata inputs against 10 ps); both fail on their bad inputs",,,,,,,,route_11.rst
own-7,e89e9ba,"release run: own checks on final-10: scan, reset, SLVT 13.69%, floorplan and power ratio 11.9% (11.242 of 94.554 mW) pass; group slack advance +4.3 +236.9 +350.5 and direction -25.8 +214.5 +335.9 ps (SS TT FF) fails at SS; port-register arrival passes on cts-11 and fails on final-10 (advance register 48.4 ps before the mean at SS)",-39.6,,-2.1,,,,,route_11.rst
signoff-6,e89e9ba,release run: make signoff SIGNOFF_ARGS=--record from a clean clone of 89637dc with an empty build folder (4 h 53 min 31 s in all; sign-off run 55 min 25 s at -j 4): SIGNOFF FAIL with 25 passed; clocks fails (port skew 48.4 ps against 45.2); slack open (setup SS; hold FF -2.1 ps); electrical open (8 slew pins at SS); IR 1.26%; power 117.9 mW,-39.6,-0.43,-2.1,,0,165140,30370,route_11.rst
route-11,e89e9ba,detailed route of grt-15 (useful skew and slew margin; 8 threads; jemalloc) beside the release run and a CI run: 67955 violations after pass 0 (42 min 57 s) and 9647 after pass 1 (32 min 37 s); peak 24.6 GB so far; not ended when the session landed,,,,,,,,route_11.rst
ci-11,e89e9ba,".ci/run on a fresh clone of 783e572 with an empty HOME, beside route-11 at 8 threads: passed (exit 0) in 15 min 51 s",,,,,,,,route_11.rst
probe-1,dbb1ff9,"workload case over 220 clock alignments (ring_clk 9.5 to 10.5 ns by 0.1, phase 0 to 9.5 ns by 0.5) with a lead probe in a scratch bench: 13 of 220 at 12.006 cycles per RE; least step-buffer lead 1 cycle",,,,,,,,route_12.rst
probe-2,74c5c30,"the same 220 alignments on the mended RTL: all 11.981 cycles per RE; least step-buffer lead 17 cycles, R buffer 26",,,,,,,,route_12.rst
fn-3,74c5c30,"signoff --only bench (16 of 16) then --only coverage,mutants (-j 6) on 9aa4f4a: lines 98.85%; branches 97.75%; mutants 30 of 30 and 18 of 20 with survivors 110 and 112",,,,,,,,mutants.rst
ci-12,74c5c30,".ci/run on a fresh clone of 860b614 with an empty HOME, beside placement repair and the clock tree of the seventh build: passed (exit 0) in 11 min 0 s; bench 16 of 16",,,,,,,,route_12.rst
place-16,74c5c30,"seventh build (make gds from a clean clone of 74c5c30, empty build folder): synthesis 143792 cells in 6 min 37 s; global placement 42 min 48 s at 8 threads (2.2 GB); repair and detailed placement 4 min 52 s",-23.9,-2.05,-11.9,,,,,route_12.rst
cts-13,74c5c30,"clock tree with useful skew and port alignment (8 threads, 26 min 10 s, 3.5 GB): 11097 hold buffers; advance +1.8 ps, direction -12.8 ps",-41.5,-0.54,0.2,,,,30794,route_12.rst
grt-16,74c5c30,"global route with 20% slew and 10% capacitance margin (12 threads, 37 min 36 s, 5.5 GB): -90.4 ps before repair; 375 slew violations, 613 buffers; advance -16.1 ps, direction -27.9 ps",-45.6,-4.09,2.0,0,,,30952,route_12.rst
route-12,74c5c30,"detailed route (12 threads, jemalloc, 2 h 54 min 17 s, 27.4 GB): 71858, 11872, 9661, 791, 290, 127, 55, 55, 6, 5, 5, 1, 1, 1, 1, 0 violations; extracted after fill",-74.2,-3.84,-1.4,0,0,,,route_12.rst
eco-12,74c5c30,"flavour-swap ECO and its route (3 min 52 s)",-21.4,-0.17,1.5,0,0,,30952,route_12.rst
final-11,74c5c30,"final database, GDS (4 min 19 s); the units picture runs/mud_units_final11.png",,,,,,170351,30952,route_12.rst
signoff-7,74c5c30,"signoff run -j 8 --record at fc6a348 (43 min 19 s) beside make -k views own-checks: SIGNOFF OPEN with 25 passed; open slack (setup -21.4 ps SS, 18 endpoints), electrical (4 slew pins SS, worst 327.7 ps), clocks (3 of 251 port registers after the mean, 75.3 ps SS, 55.0 ps TT); hold +2.8 ps; IR 1.18% and 1.44%; power 122.0 mW; wire 1516.6 mm",-21.4,-0.17,2.8,,0,,,route_12.rst
views-5,74c5c30,"make -k views own-checks at fc6a348 beside signoff-7 (views and their checks about 15 min): LEF read-back passes; Liberty check passes (+7.7 ps setup, +8.8 ps hold at SS, 6.8 ps TT, 5.4 ps FF against 10 ps)",,,,,,,,route_12.rst
own-8,74c5c30,"own checks on final-11 (with views-5, 1 h 10 min 11 s in all): scan (9 chains, 19281 registers), reset (RTL and netlist, both orders), SLVT 12.02% of 170351 cells, floorplan, port arrival (245 registers) and power ratio 13.9% (13.749 of 98.579 mW) pass, each also failing on its bad input; group slack fails: direction -14.1 ps at SS (advance +67.0 ps)",,,,,,,,route_12.rst
ports-1,74c5c30,"port registers of the functional SDC on the scan-stitched database of the eighth build: stream ports 245 (the same with 100 or 5000 paths kept per output), core scan inputs 8 more of which 6 new (first registers of six chains, behind clock gates); 251 in all as sign-off counts",,,,,,,,route_13.rst
place-17,74c5c30,"eighth build (clean clone, empty build folder; make place from cae6304): synthesis 143792 cells in 6 min 43 s; global placement 39 min 45 s at 8 threads (2.2 GB); repair and detailed placement 4 min 24 s; same inputs as place-16",-15.0,-0.62,-14.4,,,,,route_13.rst
cts-14,74c5c30,"clock tree at flow 9b9817d with the port list of sign-off (257 port registers in the flow SDC, 245 free; 8 threads, 17 min 1 s, 3.5 GB): 12454 hold buffers; advance +14.6 ps, direction -0.2 ps; own port-arrival check on it: 251 registers within 32.7 ps of the mean at SS",-2.7,-0.01,8.3,,,,30883,route_13.rst
grt-17,74c5c30,"global route with 20% slew and 10% capacitance margin (14 threads, 28 min 18 s, 5.5 GB): -60.2 ps before repair; 304 slew violations, 514 buffers; advance +26.1 ps, direction -24.5 ps",-41.2,-2.76,3.7,0,,,31007,route_13.rst
route-13,74c5c30,"detailed route (14 threads, jemalloc, 1 h 36 min 12 s, 28.1 GB): 74723, 11316, 9742, 479, 66, 62, 12, 12, 0 violations; extracted after fill (estimate 7.7 ps optimistic)",-48.9,-2.16,-1.9,0,0,,,route_13.rst
eco-13,74c5c30,"flavour-swap ECO (capturing registers too, up to ten rounds, slew drivers within 304 ps) and its route (3 min 46 s): 1122 then 10 cells faster for setup, 1 slower for hold, 48 slew drivers faster; SLVT 11.4%; 3 slew pins over 320 ps left in its report",0.2,0.0,1.6,0,0,,31007,route_13.rst
final-12,74c5c30,"final database, GDS (4 min 42 s; GDS written 3 h 28 min after the start of the build)",0.2,0.0,1.6,,,171420,31007,route_13.rst
signoff-8,74c5c30,"signoff run -j 8 --record at fc5bc8c (about 34 min) beside make -k views own-checks: SIGNOFF OPEN with 27 passed; open electrical only (3 slew pins at SS, worst 335.9 ps); setup +0.2 ps SS, +123.9 TT, +184.8 FF; hold +7.8 SS, +4.6 TT, +1.6 FF; port window 42.1 ps SS; IR 1.04% and 1.01%; power 122.0 mW; wire 1506.3 mm",0.2,0.0,1.6,,0,171420,,route_13.rst
views-6,74c5c30,"make -k views own-checks at fc5bc8c beside signoff-8: LEF read-back passes; Liberty check passes (+8.6 ps setup, -7.8 ps hold at SS, 5.9 ps TT, 4.1 ps FF against 10 ps); no port arc rests on a macro",,,,,,,,route_13.rst
own-9,74c5c30,"own checks on final-12 (with views-6, about 1 h 10 min in all): scan (9 chains, 19281 registers), reset (RTL and netlist, both orders), SLVT 11.31% of 171420 cells, floorplan, port arrival (251 registers of clk, 42.1 ps at SS), group slack (advance +26.7 ps, direction +1.6 ps at SS) and power ratio 14.6% (14.402 of 98.587 mW) pass, each also failing on its bad input",,,,,,,,route_13.rst
ci-13,1527b10,".ci/run on a fresh clone with an empty HOME: passed in 13 min 17 s (beside own-9 and the slew trial)",,,,,,,,route_13.rst
slew-1,74c5c30,"trial outside the flow on a copy of final-12: 12 BUFx3 SLVT drivers of pins over 304 ps swapped to BUFx12f, legalised with every other cell held, 24 nets rerouted in one detailed route at 4 threads (29.3 GB): 906, 43, 42, 38, 38 violations; stopped in its sixth pass (stubborn tiles, under 30% after about 15 min); first attempt killed for lack of memory beside signoff-8; not judged",,,,,,,,route_13.rst
