# Foyle-DET timing ECO and hand-off views

ECO_VARIANT ?= eco
ECO_START ?= $(VARIANT)_closed
ECO_PERIOD := 8.695
# Round 1, the generic repair, meets 115 MHz on the present base (run 20). flow/eco/round2.tcl,
# which buffers a bank read wire that run 18's base left short, is outside the build; it runs at
# commit 254d024, whose rounds are 1 and 2.
ECO_ROUNDS := 1
ECO_DIR := build/foyle_det/$(ECO_VARIANT)
ECO_SIGNOFF ?= build/signoff/foyle_det_$(subst /,_,$(ECO_VARIANT))
START_RESULTS := build/foyle_det/$(ECO_START)/results
LAST_ROUND := $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))
# Threads of each round (the rounds repeat exactly only at the same counts)
ECO_ROUND_CORES := 8
# Rounds whose detailed route may leave markers for a later round to reroute (none: every round
# fails on a marker, flow/eco.tcl)
ECO_MARKER_ROUNDS :=
# A round's own sign-off run times it and writes the next round's parasitics; the last round is
# signed off whole by eco-signoff. ECO_SIGNOFF_ONLY= (empty) runs every round's sign-off whole.
ECO_SIGNOFF_ONLY ?= timing

# Run a flow target on one round's folders at the ECO period
eco_orfs = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/route.mk FLOW_HOME=$(FLOW_HOME) \
  DESIGN_FILES="$(DESIGN_FILES)" NUM_CORES=$(2) FLOW_VARIANT=$(ECO_VARIANT) \
  WORK_HOME=$(CURDIR)/$(1) RESULTS_DIR=$(CURDIR)/$(1)/results LOG_DIR=$(CURDIR)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(ECO_DIR)/objects \
  CLK_PERIOD=$(ECO_PERIOD) CLOCK_TREE=$(CLOCK_TREE)

# SRAM views for the rounds, as the base flow patches them
ECO_SRAM_LIBS := $(patsubst $(RUN_DIR)/%,$(ECO_DIR)/%,$(SRAM_LIBS))
$(ECO_DIR)/objects/sram/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q "max_capacitance : 0.064" $@

# The start database is written with its GDS (make closure, for the closed base)
$(START_RESULTS)/6_final.odb: $(START_RESULTS)/6_final.gds
	test -s $@

# Time the start database at the ECO period, for round 1's paths and parasitics
$(ECO_SIGNOFF)/start/parasitics/slow_1p08V_125C.spef: $(START_RESULTS)/6_final.odb
	signoff run signoff/foyle_det_eco.toml -D variant=$(ECO_START) -D start=$(ECO_START) \
	  --only timing -j $(NUM_CORES) --out $(ECO_SIGNOFF)/start || true
	test -s $@ && test -s $(@D)/fast_1p32V_m40C.spef

# One round: edits and routing, final report and GDS, sign-off and scan shift. A round's
# sign-off may fail while later rounds remain, but it must write the parasitics of the next.
define eco_round
$(ECO_DIR)/round$(1)/results/6_1_fill.odb: $(2) $(3) flow/eco.tcl flow/eco/round$(1).tcl $(ECO_SRAM_LIBS)
	$$(call eco_orfs,$(ECO_DIR)/round$(1),$(word $(1),$(ECO_ROUND_CORES))) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_INPUT=$(abspath $(2)) ECO_PARASITICS=$(abspath $(dir $(3))) \
	  ECO_ALLOW_MARKERS=$(if $(filter $(1),$(ECO_MARKER_ROUNDS)),1,0) \
	  ECO_ROUND_SCRIPT=$(CURDIR)/flow/eco/round$(1).tcl ECO_SDC=$(CURDIR)/constraints/foyle_det_func.sdc \
	  ECO_PERIOD=$(ECO_PERIOD)
	test -s $$@
	cp $(START_RESULTS)/scan_chains.txt $(ECO_DIR)/round$(1)/results/

$(ECO_DIR)/round$(1)/results/6_final.gds: $(ECO_DIR)/round$(1)/results/6_1_fill.odb
	$$(call eco_orfs,$(ECO_DIR)/round$(1),$(word $(1),$(ECO_ROUND_CORES))) do-6_report do-gds
	test -s $(ECO_DIR)/round$(1)/results/6_final.odb && test -s $$@

# The round's database is written with its GDS (the next round starts from it)
$(ECO_DIR)/round$(1)/results/6_final.odb: $(ECO_DIR)/round$(1)/results/6_final.gds
	test -s $$@

$(ECO_SIGNOFF)/round$(1)/parasitics/slow_1p08V_125C.spef: $(ECO_DIR)/round$(1)/results/6_final.gds
	signoff run signoff/foyle_det_eco.toml -D variant=$(ECO_VARIANT)/round$(1) -D start=$(ECO_START) \
	  $$(if $$(ECO_SIGNOFF_ONLY),--only $$(ECO_SIGNOFF_ONLY)) -j $(NUM_CORES) --out $(ECO_SIGNOFF)/round$(1) \
	  | tee $(ECO_DIR)/round$(1)/signoff.log || true
	RESULTS=$(ECO_DIR)/round$(1)/results scripts/scan_shift.sh | tee $(ECO_DIR)/round$(1)/scan_shift.log || true
	test -s $$@ && test -s $$(@D)/fast_1p32V_m40C.spef

.PHONY: eco-round$(1)
eco-round$(1): $(ECO_SIGNOFF)/round$(1)/parasitics/slow_1p08V_125C.spef
endef

# Chain the rounds: each starts from the previous database and its sign-off parasitics
eco_before = $(shell expr $(1) - 1)
eco_input = $(if $(filter 1,$(1)),$(START_RESULTS)/6_final.odb,$(ECO_DIR)/round$(call eco_before,$(1))/results/6_final.odb)
eco_spef = $(ECO_SIGNOFF)/$(if $(filter 1,$(1)),start,round$(call eco_before,$(1)))/parasitics/slow_1p08V_125C.spef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(call eco_input,$(round)),$(call eco_spef,$(round)))))

# The revision's final database is the last round's, with the base's netlist and chains
$(ECO_DIR)/results/6_final.gds: $(ECO_SIGNOFF)/round$(lastword $(ECO_ROUNDS))/parasitics/slow_1p08V_125C.spef
	@mkdir -p $(@D)
	cp $(foreach file,6_final.odb 6_final.v 6_final.def 6_final.sdc scan_chains.txt,$(LAST_ROUND)/results/$(file)) $(@D)/
	cp $(START_RESULTS)/1_2_yosys.v $(@D)/
	cp $(LAST_ROUND)/results/6_final.gds $@
eco: $(ECO_DIR)/results/6_final.gds

# Count the cells that all rounds changed against 3% of the base's standard cells
eco-count: $(ECO_DIR)/results/6_final.gds
	START=$(START_RESULTS)/6_final.odb FINAL=$(ECO_DIR)/results/6_final.odb \
	  ROUNDS="$(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round)/results/6_final.odb)" \
	  openroad -exit -no_init scripts/eco_count.tcl
eco-count-fault: $(ECO_DIR)/results/6_final.gds
	START=$(START_RESULTS)/6_final.odb FINAL=$(ECO_DIR)/results/6_final.odb scripts/eco_count_fault.sh

# Sign-off of the 115 MHz revision, with the cell count and the scan shift check
eco-signoff: $(ECO_DIR)/results/6_final.gds
	@failed=""; \
	signoff run signoff/foyle_det_eco.toml -D variant=$(ECO_VARIANT) -D start=$(ECO_START) -j $(NUM_CORES) \
	  --out $(ECO_SIGNOFF)/final $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory eco-count || failed="$$failed count"; \
	RESULTS=$(ECO_DIR)/results scripts/scan_shift.sh || failed="$$failed scan"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff: every step passed"

# The kit's extra DRC rules, once on the last round's database (left out of the revision's configuration)
drc-extra-eco: $(LAST_ROUND)/results/6_final.gds
	signoff run signoff/foyle_det_eco_drc_extra.toml -D variant=$(ECO_VARIANT)/round$(lastword $(ECO_ROUNDS)) \
	  -D start=$(ECO_START) --only drc -j $(NUM_CORES) --out build/signoff/foyle_det_eco_drc_extra

# Hand-off views of a revision: GDS, LEF abstract, Liberty at each corner, netlists with and
# without supplies, SPEF at each corner and SDC for each mode. Each Liberty view is written in a
# session that loads only its own corner.
VIEWS_SIGNOFF ?= build/signoff/views
define revision_views
.PHONY: views-$(1)
views-$(1):
	test -s $(2)/results/6_final.odb && test -s $(2)/results/6_final.gds
	@mkdir -p $(2)/views
	signoff run $(3) $(4) --only parasitics -j $(NUM_CORES) --out $(VIEWS_SIGNOFF)/$(1) > $(2)/views/parasitics.log \
	  || { cat $(2)/views/parasitics.log; exit 1; }
	for session in slow:func typ:func fast:func typ:shift; do \
	  corner=$$$${session%:*}; mode=$$$${session#*:}; \
	  echo "writing the $$$$mode views of $(1) at the $$$$corner corner"; \
	  DESIGN_FILE=$(2)/results/6_final.odb VIEWS=$(2)/views PARASITICS=$(VIEWS_SIGNOFF)/$(1)/parasitics \
	    CORNER=$$$$corner MODE=$$$$mode CLK_PERIOD=$(5) openroad -exit -no_init -threads $(NUM_CORES) \
	    scripts/write_views.tcl > $(2)/views/$$$${corner}_$$$$mode.log 2>&1 \
	    || { tail -20 $(2)/views/$$$${corner}_$$$$mode.log; exit 1; }; \
	done
	cp $(2)/results/6_final.gds $(2)/views/foyle_det.gds
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  cp $(VIEWS_SIGNOFF)/$(1)/parasitics/$$$$corner.spef $(2)/views/foyle_det_$$$$corner.spef; \
	done
	ls -l $(2)/views
endef
$(eval $(call revision_views,base,$(CLOSED),signoff/foyle_det.toml,-D variant=$(VARIANT)_closed,9.090))
$(eval $(call revision_views,eco,$(ECO_DIR),signoff/foyle_det_eco.toml,-D variant=$(ECO_VARIANT) -D start=$(ECO_START),$(ECO_PERIOD)))
views: views-base views-eco

.PHONY: eco eco-count eco-count-fault eco-signoff drc-extra-eco views
