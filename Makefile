SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/mud/base
NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
GRID_CHECK := $(BUILD)/reports/check_grid.txt

# the platform's list plus DFFHQx4, which has no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_THREADS ?= 4
STAGE_THREADS ?= 4
PLACE_THREADS ?= 8

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(SYNTH_THREADS)

PLACE_TIMING_DRIVEN ?= 1
# 14 of the 15 cores: route-12 at 12 threads peaked at 27.4 GB of the 47 GB machine and took 2 h 54 min
ROUTE_THREADS ?= 14
# the ECO's routing session of eco-4 at 12 threads filled the 47 GB machine and swapped
ECO_ROUTE_THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# openroad stage: $(call stage,threads,log name,script)
# The log is written line by line (the tool's own -log file is written only at exit), and its tail is shown
# when the stage fails. Each stage's time and peak memory go to logs/stages.txt.
# The routing stages run on jemalloc, which hands the memory of each finished batch of routing windows back
# to the system. It does not lower the peak within a batch (route-7: 46.8 GB in the first pass).
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
JEMALLOC_STAGES := 5_2_route 5_4_eco_reroute 5_4_eco_route
stage = FLOW_HOME=$(FLOW_HOME) NETLIST=$(BUILD)/synth/mud.v PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
	$(if $(filter $(2),$(JEMALLOC_STAGES)),LD_PRELOAD=$(JEMALLOC)) \
	/usr/bin/time -a -o $(BUILD)/logs/stages.txt -f "$(2) $(1) threads %e s %M kB exit %x" \
	stdbuf -oL -eL openroad -exit -no_init -threads $(1) \
	$(3) > $(BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(2).log; exit 1; }

.PHONY: ci ci-signoff ci-flow schedule synth floorplan place cts skew skew-final route correlate final gds early check-flow check-floorplan check-floorplan-fails congestion image image-units clean-flow FORCE

ci: schedule ci-signoff ci-flow

# CI runs the function checks beside the flow (make -j 3 in .ci/run), so each sign-off run has its own folder
SIGNOFF_JOBS ?= 8
ci-signoff:
	signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

# the generator fails when a budget is missed, and its table must equal the committed one
schedule:
	mkdir -p build/schedule
	python3 model/qr_schedule.py --engines 8 --output build/schedule/mud_qr_schedule.sv > build/schedule/report.txt
	grep -A5 "^8 engines" build/schedule/report.txt
	cmp build/schedule/mud_qr_schedule.sv rtl/mud_qr_schedule.sv

# Synthesis, floorplan, grid, scan and global placement, then the flow and floorplan checks and the early
# sign-off run. CI places without the timing-driven passes to stay near 20 minutes.
ci-flow: PLACE_TIMING_DRIVEN = 0
ci-flow: check-flow check-floorplan-fails check-floorplan early $(GRID_CHECK)

# Each stage depends on a hash of its inputs, which is rewritten only when their content changes, so a
# stage reruns after a real edit and not after a touch or a fresh checkout.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

CONSTRAINTS := constraints/mud_flow.sdc constraints/mud_func.sdc

# synthesis
SETTINGS_synth = $(DONT_USE_CELLS)
$(BUILD)/synth.hash: $(sort $(wildcard rtl/*.sv)) flow/config.mk

synth: $(BUILD)/synth/mud.v

$(NETLIST): $(BUILD)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) $(NETLIST)

$(BUILD)/synth/mud.v: $(NETLIST)
	mkdir -p $(@D)
	cp $< $@
	grep -A2 "Chip area" $(ORFS_WORK)/reports/asap7/mud/base/synth_stat.txt

# The sign-off comparison with the RTL reads the unpacked arrays that are memories by word and bit, where
# synthesis flattens them with word 0 in the top bits, so their flip-flops are named by element in the final
# database and in the copy of the synthesized netlist that sign-off reads.
ARRAY_MODELS := sim/clock_gate_cells.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv

$(BUILD)/synth/array_names.map: $(BUILD)/synth/mud.v flow/array_names.py $(ARRAY_MODELS)
	python3 flow/array_names.py map --design design.json --models $(ARRAY_MODELS) --netlist $< --output $@

$(BUILD)/synth/mud_named.v: $(BUILD)/synth/array_names.map
	python3 flow/array_names.py rename --map $< --input $(BUILD)/synth/mud.v --output $@

# floorplan, power grid and scan flops
$(BUILD)/floorplan.hash: $(BUILD)/synth/mud.v flow/floorplan.tcl flow/libraries.tcl
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.hash
	$(call stage,$(STAGE_THREADS),2_1_floorplan,flow/floorplan.tcl)

$(BUILD)/pdn.hash: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl
$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.hash
	$(call stage,$(STAGE_THREADS),2_2_pdn,flow/pdn.tcl)

# The grid's connectivity check takes two minutes on one thread and only reads the grid, so it runs
# beside the stages after it, and every target from the floorplan on waits for it.
$(GRID_CHECK): $(BUILD)/2_2_pdn.odb flow/check_grid.tcl
	PDN_ODB=$< openroad -exit -no_init -threads 1 flow/check_grid.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	grep PSM- $@.log > $@

$(BUILD)/scan_swap.hash: $(BUILD)/2_2_pdn.odb flow/scan_swap.tcl
$(BUILD)/2_3_scan_swap.odb: $(BUILD)/scan_swap.hash
	$(call stage,$(STAGE_THREADS),2_3_scan_swap,flow/scan_swap.tcl)

floorplan: $(BUILD)/2_3_scan_swap.odb $(GRID_CHECK)

# placement
$(BUILD)/scan_stitch.hash: $(BUILD)/2_3_scan_swap.odb flow/scan_stitch.tcl flow/libraries.tcl $(CONSTRAINTS)
$(BUILD)/3_1_scan_stitch.odb: $(BUILD)/scan_stitch.hash
	$(call stage,$(PLACE_THREADS),3_1_scan_stitch,flow/scan_stitch.tcl)

SETTINGS_global_place = timing driven $(PLACE_TIMING_DRIVEN)
$(BUILD)/global_place.hash: $(BUILD)/3_1_scan_stitch.odb flow/global_place.tcl flow/libraries.tcl $(CONSTRAINTS)
$(BUILD)/3_2_place_gp.odb: $(BUILD)/global_place.hash
	$(call stage,$(PLACE_THREADS),3_2_place_gp,flow/global_place.tcl)

$(BUILD)/resize.hash: $(BUILD)/3_2_place_gp.odb flow/resize.tcl flow/libraries.tcl $(CONSTRAINTS)
$(BUILD)/3_3_resized.odb: $(BUILD)/resize.hash
	$(call stage,$(PLACE_THREADS),3_3_resized,flow/resize.tcl)

$(BUILD)/detail_place.hash: $(BUILD)/3_3_resized.odb flow/detail_place.tcl flow/libraries.tcl $(CONSTRAINTS)
$(BUILD)/3_4_place_dp.odb: $(BUILD)/detail_place.hash
	$(call stage,$(PLACE_THREADS),3_4_place_dp,flow/detail_place.tcl)

place: $(BUILD)/3_4_place_dp.odb $(GRID_CHECK)

# clock gates split by location, then the clock tree with timing repair against it
$(BUILD)/clock_gates.hash: $(BUILD)/3_4_place_dp.odb flow/clock_gates.tcl flow/libraries.tcl
$(BUILD)/3_5_clock_gates.odb: $(BUILD)/clock_gates.hash
	$(call stage,$(STAGE_THREADS),3_5_clock_gates,flow/clock_gates.tcl)

$(BUILD)/cts.hash: $(BUILD)/3_5_clock_gates.odb flow/cts.tcl flow/clock_balance.tcl flow/libraries.tcl $(CONSTRAINTS)
$(BUILD)/4_1_cts.odb: $(BUILD)/cts.hash
	$(call stage,$(PLACE_THREADS),4_1_cts,flow/cts.tcl)

cts: $(BUILD)/4_1_cts.odb $(GRID_CHECK)

# Clock skew of clk after the tree (placement parasitics) and on the final database (its extraction), one
# session a corner. The report must fail on a copy whose clock port reaches no register.
SKEW_CORNERS := SS TT FF

skew: $(foreach corner,$(SKEW_CORNERS),$(BUILD)/reports/skew_cts_$(corner).txt)
	if ODB=$(BUILD)/4_1_cts.odb CORNER=TT MUTATE=no_clock REPORT=$(BUILD)/reports/skew_no_clock.txt \
	    openroad -exit -no_init -threads 1 flow/skew_report.tcl > $(BUILD)/logs/skew_no_clock.log 2>&1; then \
	  echo "the skew report passed a database whose clock reaches no register"; exit 1; \
	fi
	grep "^skew_report: " $(BUILD)/logs/skew_no_clock.log

$(BUILD)/reports/skew_cts_%.txt: $(BUILD)/4_1_cts.odb flow/skew_report.tcl $(CONSTRAINTS)
	ODB=$< CORNER=$* REPORT=$@ $(call stage,1,skew_cts_$*,flow/skew_report.tcl)

skew-final: $(foreach corner,$(SKEW_CORNERS),$(BUILD)/reports/skew_final_$(corner).txt)

$(BUILD)/reports/skew_final_%.txt: $(BUILD)/final/mud.odb flow/skew_report.tcl $(CONSTRAINTS)
	ODB=$< SPEF=$(BUILD)/final/mud.spef CORNER=$* REPORT=$@ $(call stage,1,skew_final_$*,flow/skew_report.tcl)

# routing, fill and the timing ECO on the routed database
$(BUILD)/global_route.hash: $(BUILD)/4_1_cts.odb flow/global_route.tcl flow/layer_rc.tcl flow/libraries.tcl $(CONSTRAINTS)
$(BUILD)/5_1_grt.odb: $(BUILD)/global_route.hash
	$(call stage,$(ROUTE_THREADS),5_1_grt,flow/global_route.tcl)

$(BUILD)/detail_route.hash: $(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/gcells.tcl flow/libraries.tcl
$(BUILD)/5_2_route.odb: $(BUILD)/detail_route.hash | $(JEMALLOC)
	@overflow=$$(grep -E "^Total +[0-9]+" $(BUILD)/logs/5_1_grt.log | tail -n 1 | awk '{print $$NF}'); \
	if [ "$$overflow" != 0 ]; then echo "global route left an overflow of $${overflow:-unknown}: no detailed routing"; exit 1; fi
	$(call stage,$(ROUTE_THREADS),5_2_route,flow/detail_route.tcl)

$(BUILD)/fill.hash: $(BUILD)/5_2_route.odb flow/fill.tcl flow/libraries.tcl
$(BUILD)/5_3_fill.odb: $(BUILD)/fill.hash
	$(call stage,$(STAGE_THREADS),5_3_fill,flow/fill.tcl)

# Buffers for slew, setup and hold go into the filled, routed database on its extraction, and only the nets
# they open are routed again. Flavour swaps then repair what is left on a new extraction.
$(BUILD)/eco_buffer.hash: $(BUILD)/5_3_fill.odb flow/eco_extract.tcl flow/net_names.tcl flow/eco_buffer.tcl flow/libraries.tcl \
  $(CONSTRAINTS)
$(BUILD)/5_4_eco_buffered.odb: $(BUILD)/eco_buffer.hash
	ECO_DB=$(BUILD)/5_3_fill.odb ECO_NAMED_DB=$(BUILD)/5_4_fill_named.odb ECO_SPEF=$(BUILD)/5_4_fill_extracted.spef \
	  $(call stage,$(STAGE_THREADS),5_4_fill_extract,flow/eco_extract.tcl)
	$(call stage,$(STAGE_THREADS),5_4_eco_buffer,flow/eco_buffer.tcl)

# The router can stop with DRT-1231 on a pin of a net that the ECO left alone (route-9's ECO: a scan-enable
# pin beside the new cells, although pin access had found a point for it). That net then loses its wires
# too, and the route runs again, at most three times.
ACCESS_LIST := $(BUILD)/reports/5_4_reroute_access.txt
$(BUILD)/eco_reroute.hash: $(BUILD)/5_4_eco_buffered.odb $(BUILD)/5_3_fill.odb flow/eco_reroute.tcl flow/gcells.tcl \
  flow/libraries.tcl
$(BUILD)/5_4_eco_rerouted.odb: $(BUILD)/eco_reroute.hash | $(JEMALLOC)
	rm -f $(ACCESS_LIST)
	for attempt in 1 2 3; do \
	  if ( $(call stage,$(ECO_ROUTE_THREADS),5_4_eco_reroute,flow/eco_reroute.tcl) ); then exit 0; fi; \
	  cp $(BUILD)/logs/5_4_eco_reroute.log $(BUILD)/logs/5_4_eco_reroute_$$attempt.log; \
	  pin=$$(grep -oP '\[ERROR DRT-1231\] Pin \K\S+' $(BUILD)/logs/5_4_eco_reroute.log) || exit 1; \
	  if [ -f $(ACCESS_LIST) ] && grep -qxF "$$pin" $(ACCESS_LIST); then exit 1; fi; \
	  echo "$$pin" >> $(ACCESS_LIST); \
	done; \
	exit 1

# ECO_BUFFERED=1 puts the buffered ECO (buffers for setup, hold and slew, then a reroute of the nets it
# opened) ahead of the flavour swaps. Its reroute has not yet ended clean (beco-3 stalled at 267 violations),
# and the stage fails on any violation left, so by default the filled route goes straight to the swaps.
ECO_BUFFERED ?= 0
ECO_INPUT := $(if $(filter 1,$(ECO_BUFFERED)),$(BUILD)/5_4_eco_rerouted.odb,$(BUILD)/5_3_fill.odb)
$(BUILD)/eco.hash: $(ECO_INPUT) flow/eco_extract.tcl flow/net_names.tcl flow/eco.tcl flow/eco_route.tcl \
  flow/gcells.tcl flow/libraries.tcl $(CONSTRAINTS)
$(BUILD)/5_4_eco.odb: $(BUILD)/eco.hash | $(JEMALLOC)
	ECO_DB=$(ECO_INPUT) ECO_NAMED_DB=$(BUILD)/5_4_eco_named.odb ECO_SPEF=$(BUILD)/5_4_eco_extracted.spef \
	  $(call stage,$(STAGE_THREADS),5_4_eco_extract,flow/eco_extract.tcl)
	$(call stage,$(STAGE_THREADS),5_4_eco,flow/eco.tcl)
	$(call stage,$(ECO_ROUTE_THREADS),5_4_eco_route,flow/eco_route.tcl)

route: $(BUILD)/5_4_eco.odb $(GRID_CHECK)

# SS setup of the global route's estimate against the filled, routed database's extraction, matched by path
# and by net. The estimate is timed first for its own worst paths, whose pins the extracted session then times
# as well, and once more for the extracted worst paths. The estimate reads the platform's wire RC and then
# CORRELATE_RC, by default the global route stage's own. CORRELATE_ESTIMATE = placement estimates the same
# netlist as the placement stages do, and CORRELATE_NAME keeps such a run apart.
# The databases are not prerequisites, so that the comparison never starts the flow; it runs on every call.
CORRELATE_GRT_DB ?= $(BUILD)/5_1_grt.odb
CORRELATE_ROUTED_DB ?= $(BUILD)/5_4_fill_named.odb
CORRELATE_SPEF ?= $(BUILD)/5_4_fill_extracted.spef
CORRELATE_RC ?= flow/layer_rc.tcl
CORRELATE_ESTIMATE ?= global_routing
CORRELATE_NAME ?= correlate_SS
CORRELATE_WORK = $(BUILD)/$(CORRELATE_NAME)

correlate:
	mkdir -p $(CORRELATE_WORK) $(BUILD)/logs $(BUILD)/reports
	ODB=$(CORRELATE_GRT_DB) RC=$(CORRELATE_RC) ESTIMATE=$(CORRELATE_ESTIMATE) OUT=$(CORRELATE_WORK)/estimate SAMPLE_STEP=0 \
	  $(call stage,$(STAGE_THREADS),$(CORRELATE_NAME)_estimate_list,flow/correlate.tcl)
	python3 flow/correlate.py pairs --paths $(CORRELATE_WORK)/estimate/paths.rpt --output $(CORRELATE_WORK)/estimate_pairs.txt
	ODB=$(CORRELATE_ROUTED_DB) SPEF=$(CORRELATE_SPEF) PAIRS=$(CORRELATE_WORK)/estimate_pairs.txt OUT=$(CORRELATE_WORK)/extracted \
	  $(call stage,$(STAGE_THREADS),$(CORRELATE_NAME)_extracted,flow/correlate.tcl)
	python3 flow/correlate.py pairs --paths $(CORRELATE_WORK)/extracted/paths.rpt --output $(CORRELATE_WORK)/extracted_pairs.txt
	ODB=$(CORRELATE_GRT_DB) RC=$(CORRELATE_RC) ESTIMATE=$(CORRELATE_ESTIMATE) PAIRS=$(CORRELATE_WORK)/extracted_pairs.txt OUT=$(CORRELATE_WORK)/estimate \
	  $(call stage,$(STAGE_THREADS),$(CORRELATE_NAME)_estimate,flow/correlate.tcl)
	python3 flow/correlate.py report --estimate $(CORRELATE_WORK)/estimate --extracted $(CORRELATE_WORK)/extracted \
	  --spef $(CORRELATE_SPEF) --setrc $(PLATFORM_DIR)/setRC.tcl $(if $(CORRELATE_RC),--rc $(CORRELATE_RC)) \
	  --nets-table $(CORRELATE_WORK)/nets.csv --output $(BUILD)/reports/$(CORRELATE_NAME).txt \
	  > $(BUILD)/logs/$(CORRELATE_NAME)_report.log

# final database, DEF, netlist, parasitics and GDS
$(BUILD)/final.hash: $(BUILD)/5_4_eco.odb flow/final.tcl flow/net_names.tcl flow/array_names.tcl $(BUILD)/synth/array_names.map \
  flow/libraries.tcl $(CONSTRAINTS)
$(BUILD)/final/mud.odb: $(BUILD)/final.hash
	ARRAY_NAMES_MAP=$(BUILD)/synth/array_names.map $(call stage,$(STAGE_THREADS),6_final,flow/final.tcl)

final: $(BUILD)/final/mud.odb $(GRID_CHECK)

# The layout's LEF paths are written relative to the DEF's folder, or KLayout streams the cells without
# their vias and only warns.
$(BUILD)/final/mud.gds: $(BUILD)/final/mud.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt --reference-dir $(BUILD)/final \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mud -rd in_def=$(BUILD)/final/mud.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$(BUILD)/final/mud_stream.gds -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1
	mv $(BUILD)/final/mud_stream.gds $@

gds: $(BUILD)/final/mud.gds $(GRID_CHECK)

# unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies
check-flow: $(BUILD)/3_2_place_gp.odb
	PLACED_ODB=$< openroad -exit -no_init flow/check_flow.tcl | tee $(BUILD)/reports/check_flow.txt | grep -E "^(FAIL|FLOW)"

# floorplan and scan targets on the globally placed design
CHECK = FLOORPLAN_ODB=$(BUILD)/2_1_floorplan.odb PLACED_ODB=$(1) openroad -exit -no_init flow/check_floorplan.tcl

check-floorplan: $(BUILD)/2_1_floorplan.odb $(BUILD)/3_2_place_gp.odb
	$(call CHECK,$(BUILD)/3_2_place_gp.odb) | tee $(BUILD)/reports/check_floorplan.txt | grep -E "^(PASS|FAIL|FLOORPLAN)"

# the check must reject a copy with a rotated macro, one with an open gap between a bank's macros, and one
# with a pin on the wrong edge
check-floorplan-fails: $(BUILD)/2_1_floorplan.odb $(BUILD)/3_2_place_gp.odb
	mkdir -p $(BUILD)/check
	for mutation in macro gap pin; do \
	  MUTATION=$$mutation SOURCE_ODB=$(BUILD)/3_2_place_gp.odb TARGET_ODB=$(BUILD)/check/$$mutation.odb \
	    openroad -exit -no_init flow/mutate_floorplan.tcl > $(BUILD)/check/$$mutation.log; \
	  if $(call CHECK,$(BUILD)/check/$$mutation.odb) > $(BUILD)/check/$$mutation.txt; then \
	    echo "the floorplan check passed a copy with a mutated $$mutation"; exit 1; \
	  fi; \
	  grep "^FAIL" $(BUILD)/check/$$mutation.txt; \
	done

# global-route overflow of the placed design
congestion: $(BUILD)/3_4_place_dp.odb
	$(call stage,$(PLACE_THREADS),3_4_congestion,flow/congestion.tcl)
	grep -E "GRT-0096|GRT-0011|Total" $(BUILD)/logs/3_4_congestion.log

# layout picture of the placed design
image: $(BUILD)/3_4_place_dp.png

$(BUILD)/3_4_place_dp.png: $(BUILD)/3_4_place_dp.odb flow/layout_image.py
	ODB=$< IMAGE=$@ WIDTH=1600 openroad -python -exit flow/layout_image.py > /dev/null

# units, macros and pin groups of the final database, full size and the README's small copy
image-units: $(BUILD)/final/mud_units.png $(BUILD)/final/mud_units_small.png

$(BUILD)/final/mud_units.png: $(BUILD)/final/mud.odb flow/unit_image.py
	ODB=$< IMAGE=$@ WIDTH=1600 openroad -python -exit flow/unit_image.py > /dev/null

$(BUILD)/final/mud_units_small.png: $(BUILD)/final/mud.odb flow/unit_image.py
	ODB=$< IMAGE=$@ WIDTH=800 openroad -python -exit flow/unit_image.py > /dev/null

early: $(BUILD)/3_2_place_gp.odb $(BUILD)/synth/mud_named.v
	signoff run signoff/mud.toml --early $(BUILD)/3_2_place_gp.odb --out build/signoff/early

clean-flow:
	rm -rf $(BUILD)

# The project's own checks beside the sign-off command. Each one is also run on a bad input, on which it
# must fail.
FINAL := $(BUILD)/final
CHECKS := $(BUILD)/checks

# Hand-off views from the final database, in build/flow/views. The timing models take one session a corner,
# since with several corners loaded the fast model gets the slow clock-to-output. Each model comes as a late
# library for setup and an early one for hold.
VIEWS := $(BUILD)/views
MODEL_CORNERS := SS TT FF
corner_SS := slow
corner_TT := typical
corner_FF := fast
MODELS := $(foreach tag,$(MODEL_CORNERS),$(VIEWS)/mud_$(tag).lib)
VIEW_FILES := $(VIEWS)/mud.gds $(VIEWS)/mud.v $(VIEWS)/mud.spef $(VIEWS)/mud.lef $(VIEWS)/mud_func.sdc $(VIEWS)/mud_shift.sdc \
  $(MODELS) $(MODELS:.lib=_early.lib)

.PHONY: views check-lef check-liberty

views: $(VIEW_FILES) check-lef check-liberty

$(FINAL)/mud.v $(FINAL)/mud.spef: $(FINAL)/mud.odb ;

$(VIEWS)/mud.gds $(VIEWS)/mud.v $(VIEWS)/mud.spef: $(VIEWS)/%: $(FINAL)/%
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/mud.lef: $(FINAL)/mud.odb flow/views.tcl
	mkdir -p $(@D)
	$(call stage,$(STAGE_THREADS),7_lef,flow/views.tcl)

# the constraints with their reference registers named, then read alone in a session of their own
$(VIEWS)/mud_%.sdc: $(FINAL)/mud.odb $(FINAL)/mud.spef constraints/mud_%.sdc flow/views_sdc.tcl flow/views_sdc_read.tcl \
  flow/views_corner.tcl
	mkdir -p $(@D)
	MODE=$* CORNER=slow $(call stage,$(STAGE_THREADS),7_sdc_$*,flow/views_sdc.tcl)
	MODE=$* CORNER=slow $(call stage,1,7_sdc_$*_read,flow/views_sdc_read.tcl)

$(MODELS): $(VIEWS)/mud_%.lib: $(FINAL)/mud.odb $(FINAL)/mud.spef $(VIEWS)/mud_func.sdc flow/views_liberty.tcl flow/views_corner.tcl
	CORNER=$(corner_$*) $(call stage,$(STAGE_THREADS),7_liberty_$*,flow/views_liberty.tcl)

$(MODELS:.lib=_early.lib): $(VIEWS)/mud_%_early.lib: $(VIEWS)/mud_%.lib ;

# the abstract placed in an empty floorplan with the kit's technology LEF, which must miss a deleted pin
check-lef: $(VIEWS)/mud.lef $(FINAL)/mud.odb
	mkdir -p $(CHECKS)
	tclsh checks/lef_readback.tcl -odb $(FINAL)/mud.odb -lef $< -work $(CHECKS)/lef_readback
	if tclsh checks/lef_readback.tcl -odb $(FINAL)/mud.odb -lef $< -mutate pin -work $(CHECKS)/lef_readback_pin \
	    > $(CHECKS)/lef_readback_pin.log; then \
	  echo "the LEF read-back passed an abstract without one pin"; exit 1; \
	fi
	grep "^CHECK lef_readback FAIL: .*m_axis_tdata\[5\]" $(CHECKS)/lef_readback_pin.log

# Port timing from each model in a wrapper against the block's own at that corner. The check must fail on a
# model without one setup arc, for which it reuses the block's timing of the first run.
check-liberty: $(MODELS) $(MODELS:.lib=_early.lib) $(VIEWS)/mud.lef $(VIEWS)/mud_func.sdc
	mkdir -p $(CHECKS)
	tclsh checks/liberty_model.tcl -views $(VIEWS) -threads $(STAGE_THREADS) -work $(CHECKS)/liberty_model -table $(CHECKS)/liberty_model.csv
	if tclsh checks/liberty_model.tcl -views $(VIEWS) -corners slow -block $(CHECKS)/liberty_model -mutate arc \
	    -work $(CHECKS)/liberty_model_arc > $(CHECKS)/liberty_model_arc.log; then \
	  echo "the Liberty check passed a model without one arc"; exit 1; \
	fi
	grep "^CHECK liberty_model FAIL: .*s_axis_tdata\[5\]" $(CHECKS)/liberty_model_arc.log

.PHONY: signoff own-checks check-scan check-reset check-slvt check-final-floorplan check-groups check-arrival check-power

# four checks at a time, since each session holds the routed design and its parasitics in several GB
# The views are built first. Every own check, those of the views too, runs even when one fails, and the
# sign-off run follows; the target fails if any failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: $(FINAL)/mud.gds $(BUILD)/synth/mud_named.v $(VIEW_FILES)
	status=0; $(MAKE) -k views own-checks || status=1; signoff run signoff/mud.toml -j 4 $(SIGNOFF_ARGS) || status=1; exit $$status

own-checks: check-scan check-reset check-slvt check-final-floorplan check-groups check-arrival check-power

check-scan: $(FINAL)/mud.odb
	mkdir -p $(CHECKS)
	python3 checks/scan_shift.py --netlist $(FINAL)/mud.v --work $(CHECKS)/scan
	for mode in swap enable open; do \
	  python3 checks/scan_shift_mutate.py --netlist $(FINAL)/mud.v --mode $$mode --output $(CHECKS)/scan_$$mode.v; \
	  if python3 checks/scan_shift.py --netlist $(CHECKS)/scan_$$mode.v --work $(CHECKS)/scan_$$mode; then \
	    echo "the scan shift check passed a netlist with a broken chain ($$mode)"; exit 1; \
	  fi; \
	done

check-reset: $(FINAL)/mud.odb
	mkdir -p $(CHECKS)
	python3 checks/reset_x.py --work $(CHECKS)/reset_rtl
	python3 checks/reset_x.py --netlist $(FINAL)/mud.v --work $(CHECKS)/reset_netlist
	if python3 checks/reset_x.py --remove-reset mud_ring_node.sv:in_ready_q --work $(CHECKS)/reset_removed \
	    > $(CHECKS)/reset_removed.log; then \
	  echo "the reset check passed a register without its reset"; exit 1; \
	fi
	grep "^CHECK reset_x FAIL: .*ring_in_ready" $(CHECKS)/reset_removed.log

check-slvt: $(FINAL)/mud.odb
	mkdir -p $(CHECKS)
	ODB=$(FINAL)/mud.odb openroad -exit -no_init checks/slvt_share.tcl
	SOURCE_ODB=$(FINAL)/mud.odb TARGET_ODB=$(CHECKS)/slvt_mutated.odb openroad -exit -no_init checks/slvt_share_mutate.tcl
	if ODB=$(CHECKS)/slvt_mutated.odb openroad -exit -no_init checks/slvt_share.tcl; then \
	  echo "the SLVT check passed a database with 33% SLVT"; exit 1; \
	fi

# starting utilization, pin sides, macro orientation and keep-outs on the final database
check-final-floorplan: $(FINAL)/mud.odb
	mkdir -p $(CHECKS)
	$(call CHECK,$(FINAL)/mud.odb) | tee $(CHECKS)/floorplan_final.txt | grep -E "^(PASS|FAIL|FLOORPLAN)"

# slack of the advance and direction groups at every corner, one session a corner
check-groups: $(FINAL)/mud.odb
	mkdir -p $(CHECKS)
	tclsh checks/group_slack.tcl -odb $(FINAL)/mud.odb -spef $(FINAL)/mud.spef -sdc constraints/mud_func.sdc \
	  -table $(CHECKS)/group_slack.csv -work $(CHECKS)/group_slack
	for mutation in group period; do \
	  if tclsh checks/group_slack.tcl -mutate $$mutation -odb $(FINAL)/mud.odb -spef $(FINAL)/mud.spef \
	      -table $(CHECKS)/group_slack_$$mutation.csv \
	      -work $(CHECKS)/group_slack_$$mutation; then \
	    echo "the group slack check passed a mutated constraint ($$mutation)"; exit 1; \
	  fi; \
	done

# clock arrival of the port registers after the tree and on the final database
check-arrival: $(BUILD)/4_1_cts.odb $(FINAL)/mud.odb
	mkdir -p $(CHECKS)
	tclsh checks/port_arrival.tcl -odb $(BUILD)/4_1_cts.odb -spef estimate \
	  -table $(CHECKS)/port_arrival_cts.csv -work $(CHECKS)/port_arrival_cts
	tclsh checks/port_arrival.tcl -odb $(FINAL)/mud.odb -spef $(FINAL)/mud.spef \
	  -table $(CHECKS)/port_arrival_final.csv -work $(CHECKS)/port_arrival_final
	if tclsh checks/port_arrival.tcl -odb $(BUILD)/4_1_cts.odb -spef estimate -mutate late \
	    -table $(CHECKS)/port_arrival_late.csv -work $(CHECKS)/port_arrival_late; then \
	  echo "the arrival check passed a port register with a late clock"; exit 1; \
	fi

# stalled-to-full-load standard-cell power from the workload on the final netlist
check-power: $(FINAL)/mud.odb
	mkdir -p $(CHECKS)
	tclsh checks/power_ratio.tcl -netlist $(FINAL)/mud.v -spef $(FINAL)/mud.spef -sdc constraints/mud_func.sdc \
	  -threads 4 -work $(CHECKS)/power -table $(CHECKS)/power_ratio.csv
	if tclsh checks/power_ratio.tcl -netlist $(FINAL)/mud.v -spef $(FINAL)/mud.spef -work $(CHECKS)/power \
	    -activity reuse -mutate swap -table $(CHECKS)/power_ratio_swap.csv; then \
	  echo "the power check passed a stall window with full-load activity"; exit 1; \
	fi
