# Foyle-DET build

NUM_CORES ?= 8
# Global routing uses 7 threads and every other stage 8, as in runs 11 and 18: the flow repeats
# exactly only at the same counts
GRT_CORES ?= 7
FLOW_HOME ?= /opt/orfs/flow
# Clock tree: planned (flow/clock_tree.tcl, release 1.1's tree, balanced again on the routed
# extraction by the closure round) or stock (the tree builder's, as in release 1.0)
CLOCK_TREE ?= planned
VARIANT ?= base
RUN_DIR := build/foyle_det/$(VARIANT)
RESULTS := $(RUN_DIR)/results
STAMPS := $(RUN_DIR)/stamps
SIGNOFF_DIR := build/foyle_det/signoff

# Dependencies of each stage, by content
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(DESIGN_FILES) constraints/foyle_det_flow.sdc flow/config.mk
FLOORPLAN_INPUTS := flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
                    flow/scan_swap.tcl flow/pdn.tcl flow/check_supply.tcl flow/layer_rc.tcl
PLACE_INPUTS := flow/scan.tcl
CTS_INPUTS := flow/route.mk flow/config.mk flow/pre_cts.tcl flow/clock_tree.tcl flow/post_cts.tcl
ROUTE_INPUTS := flow/pre_global_route.tcl flow/fastroute.tcl flow/bank_routing.tcl flow/post_global_route.tcl
DRT_INPUTS := flow/detail_route.mk flow/pre_detail_route.tcl
# Settings that a stage's result depends on: the clock tree's choice counts from the tree on, so
# that switching it reuses the placed database
SETTINGS := CLK_PERIOD=$(CLK_PERIOD) PLACE_DENSITY=$(PLACE_DENSITY) DESIGN_FILES=$(DESIGN_FILES)
TREE_SETTINGS := $(SETTINGS) CLOCK_TREE=$(CLOCK_TREE)

# Run the flow's stages in order, also under make -j
ORFS = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
  DESIGN_FILES="$(DESIGN_FILES)" NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(VARIANT) \
  WORK_HOME=$(CURDIR)/$(RUN_DIR) \
  RESULTS_DIR=$(CURDIR)/$(RESULTS) LOG_DIR=$(CURDIR)/$(RUN_DIR)/logs \
  REPORTS_DIR=$(CURDIR)/$(RUN_DIR)/reports OBJECTS_DIR=$(CURDIR)/$(RUN_DIR)/objects \
  CLOCK_TREE=$(CLOCK_TREE) $(if $(CLK_PERIOD),CLK_PERIOD=$(CLK_PERIOD)) $(if $(PLACE_DENSITY),PLACE_DENSITY=$(PLACE_DENSITY))

# Write a stage's input hash, touching the stamp only when it changes
# make signoff runs several makes side by side that check the same stamps, so each writes its own
# temporary file and only a changed hash replaces the stamp.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(or $(2),$(SETTINGS))"; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: power-breakdown power-breakdown-fault check-power-targets power-targets drc-extra all synth floorplan place cts grt route final gds closure views signoff power-sources check-power-sources check-final-floorplan check-route check-scan check-clock-tree check-utilization check-route-fault ci ci-function ci-flow check-floorplan check-floorplan-fault early image image-final clean FORCE
all: place

$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.hash: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/place.hash: FORCE
	$(call stamp,$(PLACE_INPUTS))
$(STAMPS)/cts.hash: FORCE
	$(call stamp,$(CTS_INPUTS),$(TREE_SETTINGS))
$(STAMPS)/route.hash: FORCE
	$(call stamp,$(ROUTE_INPUTS),$(TREE_SETTINGS))
$(STAMPS)/drt.hash: FORCE
	$(call stamp,$(DRT_INPUTS),$(TREE_SETTINGS))

# SRAM views with output capacitance limits in the library's unit
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS := $(RUN_DIR)/objects/sram/$(SRAM)_slow_1p08V_125C.lib $(RUN_DIR)/objects/sram/$(SRAM)_fast_1p32V_m55C.lib
$(RUN_DIR)/objects/sram/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q "max_capacitance : 0.064" $@

# Synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash $(SRAM_LIBS)
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	python3 scripts/synth_summary.py $(RUN_DIR)/reports/synth_stat.txt | tee $(RUN_DIR)/reports/synth_summary.txt
synth: $(RESULTS)/1_synth.odb

# Floorplan, macros, pins, scan flops and power grid
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# Global placement, scan stitching, repair and detailed placement
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$(RESULTS)/3_place.odb: $(RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	RESULTS=$(RESULTS) openroad -exit -no_init -threads $(NUM_CORES) scripts/report_place.tcl > $(RUN_DIR)/reports/place_timing.txt 2>&1 \
	  || { cat $(RUN_DIR)/reports/place_timing.txt; exit 1; }
	grep -E "^(Worst|Total|Instances)" $(RUN_DIR)/reports/place_timing.txt
place: $(RESULTS)/3_place.odb

# Clock tree, with the banks hung on their capture flops' leaves and timing repaired after it.
# The planned tree is built by flow/clock_tree.tcl from the floorplan in place of the tree builder.
LATE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/route.mk
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.hash
ifeq ($(CLOCK_TREE),planned)
	$(LATE) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -s $(RESULTS)/4_1_cts.odb && test -s $(RESULTS)/4_cts.sdc
	cp $(RESULTS)/4_1_cts.odb $@
else
	$(LATE) do-cts
endif
cts: $(RESULTS)/4_cts.odb

# Global routing, with repair and antenna diodes
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.hash
	$(LATE) NUM_CORES=$(GRT_CORES) do-5_1_grt
	grep -E "GRT-0096|GRT-0018|overflow" $(RUN_DIR)/logs/5_1_grt.log | tail -4
grt: $(RESULTS)/5_1_grt.odb

# Detailed routing and filler cells
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/drt.hash
	$(LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
route: $(RESULTS)/5_route.odb

# Final database, report and GDS
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(LATE) do-finish
	RESULTS=$(RESULTS) openroad -exit -no_init -threads $(NUM_CORES) scripts/final_timing.tcl > $(RUN_DIR)/reports/final_timing.txt 2>&1 \
	  || { tail -20 $(RUN_DIR)/reports/final_timing.txt; exit 1; }
	grep -E "^(Worst|Total|Slew|Capacitance)" $(RUN_DIR)/reports/final_timing.txt
final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(LATE) do-gds
gds: $(RESULTS)/6_final.gds

# Closure rounds on the routed database
# Each round sizes and buffers on the extraction of the database before it (flow/closure/),
# then routes incrementally through flow/eco.tcl. The closed database is the base revision's.
CLOSED := build/foyle_det/$(VARIANT)_closed
CLOSED_RESULTS := $(CLOSED)/results
CLOSURE = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/route.mk FLOW_HOME=$(FLOW_HOME) \
  DESIGN_FILES="$(DESIGN_FILES)" NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(VARIANT)_closed \
  WORK_HOME=$(CURDIR)/$(CLOSED) RESULTS_DIR=$(CURDIR)/$(CLOSED_RESULTS) LOG_DIR=$(CURDIR)/$(CLOSED)/logs \
  REPORTS_DIR=$(CURDIR)/$(CLOSED)/reports OBJECTS_DIR=$(CURDIR)/$(RUN_DIR)/objects CLOCK_TREE=$(CLOCK_TREE)
$(CLOSED_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/closure/round1.tcl flow/closure/tree_balance.tcl
	@mkdir -p $(CLOSED_RESULTS)
	$(CLOSURE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=closure1 \
	  ECO_INPUT=$(CURDIR)/$(RESULTS)/6_final.odb ECO_PARASITICS=$(CURDIR)/$(RESULTS)/parasitics \
	  ECO_ROUND_SCRIPT=$(CURDIR)/flow/closure/round1.tcl ECO_SDC=$(CURDIR)/constraints/foyle_det_func.sdc \
	  ECO_PERIOD=9.090
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.txt $(CLOSED_RESULTS)/
$(CLOSED_RESULTS)/6_final.gds: $(CLOSED_RESULTS)/6_1_fill.odb
	$(CLOSURE) do-6_report do-gds
	RESULTS=$(CLOSED_RESULTS) openroad -exit -no_init -threads $(NUM_CORES) scripts/final_timing.tcl > $(CLOSED)/reports/final_timing.txt 2>&1 \
	  || { tail -20 $(CLOSED)/reports/final_timing.txt; exit 1; }
	grep -E "^(Worst|Total|Slew|Capacitance)" $(CLOSED)/reports/final_timing.txt
closure: $(CLOSED_RESULTS)/6_final.gds

# Feed points of the drop analysis, from the floorplan's grid (committed, with this generator)
power-sources: $(RESULTS)/2_floorplan.odb
	DESIGN_FILE=$(RESULTS)/2_floorplan.odb OUT=signoff/power_sources.toml openroad -exit -no_init scripts/power_sources.tcl
check-power-sources: $(RESULTS)/2_floorplan.odb
	DESIGN_FILE=$(RESULTS)/2_floorplan.odb OUT=$(RUN_DIR)/power_sources.toml openroad -exit -no_init scripts/power_sources.tcl
	diff signoff/power_sources.toml $(RUN_DIR)/power_sources.toml || { echo "signoff/power_sources.toml is not the grid's: run make power-sources"; exit 1; }

# The floorplan check on the routed database
# The checks of the routed design read the closed database unless CHECKED names another results folder
CHECKED ?= $(CLOSED_RESULTS)
check-final-floorplan:
	RESULTS=$(CHECKED) DESIGN_FILE=$(CHECKED)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl

# Sign-off: the whole flow to GDS and its closure rounds, the whole sign-off run, the project's own
# checks of what it does not cover, and the 115 MHz revision's rounds and sign-off, side by side.
# Every step runs, and the target fails if any failed.
SIGNOFF_OUT ?= build/signoff/foyle_det
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: $(CLOSED_RESULTS)/6_final.gds
	@mkdir -p $(RUN_DIR)/checks; failed=""; start=$$(date +%s); \
	{ signoff run signoff/foyle_det.toml -D variant=$(VARIANT)_closed -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(RUN_DIR)/checks/signoff.log 2>&1; echo $$? > $(RUN_DIR)/checks/signoff.rc; } & \
	{ $(MAKE) --no-print-directory eco-signoff > $(RUN_DIR)/checks/eco.log 2>&1; echo $$? > $(RUN_DIR)/checks/eco.rc; } & \
	$(MAKE) --no-print-directory check-power-sources || failed="$$failed power-sources"; \
	$(MAKE) --no-print-directory check-final-floorplan || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory check-route || failed="$$failed route-checks"; \
	tests/fourstate/run.sh $(CLOSED_RESULTS)/6_final.v || failed="$$failed fourstate"; \
	wait; tail -3 $(RUN_DIR)/checks/signoff.log; \
	[ "$$(cat $(RUN_DIR)/checks/signoff.rc)" = 0 ] || failed="$$failed signoff"; \
	tail -3 $(RUN_DIR)/checks/eco.log; [ "$$(cat $(RUN_DIR)/checks/eco.rc)" = 0 ] || failed="$$failed eco"; \
	$(MAKE) --no-print-directory power-targets || failed="$$failed power-targets"; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes after the GDS"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The kit's extra DRC rules, once on the closed base database (left out of the main configuration)
drc-extra: $(CLOSED_RESULTS)/6_final.gds
	signoff run signoff/foyle_det_drc_extra.toml -D variant=$(VARIANT)_closed --only drc -j $(NUM_CORES) \
	  --out build/signoff/foyle_det_drc_extra

# Power by group and the clock network's cells, levels and loads, from a sign-off run's power table
# and extraction (SIGNOFF_OUT names the run, CHECKED its database)
power-breakdown:
	DESIGN_FILE=$(CHECKED)/6_final.odb SIGNOFF_OUT=$(SIGNOFF_OUT) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -exit -no_init scripts/power_breakdown.tcl > $(CHECKED)/power_breakdown.txt 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(CHECKED)/power_breakdown.txt; [ $$status = 0 ] && grep -q "^PASS" $(CHECKED)/power_breakdown.txt
power-breakdown-fault:
	DESIGN_FILE=$(CHECKED)/6_final.odb SIGNOFF_OUT=$(SIGNOFF_OUT) FLOW_HOME=$(FLOW_HOME) scripts/power_breakdown_fault.sh

# Release 1.1's power and clock-tree targets, each beside its bound, from the power breakdown, the
# clock-tree check and sign-off's report (REVISION=eco for the 115 MHz revision)
REVISION ?= base
check-power-targets:
	REVISION=$(REVISION) SIGNOFF_OUT=$(SIGNOFF_OUT) BREAKDOWN=$(CHECKED)/power_breakdown.txt \
	  CLOCK_TREE=$(CHECKED)/6_final.odb.slow.clock_tree.txt scripts/check_power_targets.py
# The targets of both revisions after their sign-off runs (make signoff): the base's breakdown and
# clock-tree check, the 115 MHz revision's clock-tree check at slow, then the bounds
power-targets:
	$(MAKE) --no-print-directory power-breakdown
	$(MAKE) --no-print-directory check-power-targets REVISION=base
	RESULTS=$(ECO_DIR)/results NUM_CORES=$(NUM_CORES) CORNERS=slow scripts/check_clock_tree.sh
	$(MAKE) --no-print-directory check-power-targets REVISION=eco SIGNOFF_OUT=$(ECO_SIGNOFF)/final CHECKED=$(ECO_DIR)/results

# Checks of the routed design, run on what the flow left, with a damaged copy for each
check-route: check-scan check-clock-tree check-utilization
check-scan:
	RESULTS=$(CHECKED) scripts/scan_shift.sh
check-clock-tree:
	RESULTS=$(CHECKED) NUM_CORES=$(NUM_CORES) scripts/check_clock_tree.sh
check-utilization:
	RESULTS=$(CHECKED) openroad -exit -no_init scripts/check_utilization.tcl
check-route-fault:
	RESULTS=$(CHECKED) scripts/scan_shift_fault.sh
	RESULTS=$(CHECKED) NUM_CORES=$(NUM_CORES) scripts/check_clock_tree_fault.sh
	RESULTS=$(CHECKED) scripts/check_utilization_fault.sh

# Checks of the placed design
check-floorplan: $(RESULTS)/3_place.odb
	RESULTS=$(RESULTS) openroad -exit -no_init scripts/check_floorplan.tcl
check-floorplan-fault: $(RESULTS)/3_place.odb
	RESULTS=$(RESULTS) scripts/check_floorplan_fault.sh
early: $(RESULTS)/3_place.odb
	signoff run signoff/foyle_det.toml -D variant=$(VARIANT) --early $(RESULTS)/3_place.odb
image: $(RESULTS)/3_place.odb
	echo "read_db $(RESULTS)/3_place.odb; write_def $(RESULTS)/3_place.def" | openroad -exit -no_init
	klayout -zz -rd def_file=$(RESULTS)/3_place.def -rd png_file=$(RUN_DIR)/reports/3_place.png -r scripts/save_image.py
image-final: $(RESULTS)/6_final.gds
	klayout -zz -rd def_file=$(RESULTS)/6_final.gds -rd png_file=$(RUN_DIR)/reports/6_final.png -r scripts/save_image.py

# Continuous integration, through global placement and legalization
$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp
ci-flow: $(RESULTS)/3_5_place_dp.odb
	RESULTS=$(RESULTS) STAGE=3_3_place_gp openroad -exit -no_init -threads $(NUM_CORES) scripts/check_flow.tcl

# Testbench, coverage and mutants on the RTL, the unit tests, and the four-state run of the RTL
# on every case, with its fault
ci-function:
	signoff run signoff/foyle_det.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_function
	tests/unit/run_time_sync.sh
	tests/unit/run_timebase_sync.sh
	tests/fourstate/run_cases.sh --jobs 4
	tests/fourstate/run_fault.sh

# Everything that CI runs
ci: ci-function ci-flow
	RESULTS=$(RESULTS) DESIGN_FILE=$(RESULTS)/3_5_place_dp.odb openroad -exit -no_init scripts/check_floorplan.tcl
	RESULTS=$(RESULTS) PLACED=$(RESULTS)/3_5_place_dp.odb scripts/check_floorplan_fault.sh
	signoff run signoff/foyle_det.toml --early $(RESULTS)/3_5_place_dp.odb --out build/signoff/ci_early
	tests/fourstate/run.sh $(RESULTS)/1_2_yosys.v
	@echo "ci: 10 passed, 0 failed"

clean:
	rm -rf $(RUN_DIR)/results $(RUN_DIR)/logs $(RUN_DIR)/reports $(RUN_DIR)/objects $(STAMPS)

# The 115 MHz revision and the hand-off views
include flow/eco.mk
