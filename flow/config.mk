# Foyle-DET flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = foyle_det
export DESIGN_NICKNAME = foyle_det
export PLATFORM = ihp-sg13g2

# Sources and constraints
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(foreach file,$(DESIGN_FILES),$(abspath $(PROJECT_ROOT)/$(file)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/foyle_det_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export CLK_PERIOD ?= 9.090

# Libraries, with the SRAM's views at both corners. The flow reads a copy of each SRAM view
# in which the output pins' max_capacitance of 6.4e-14 is taken as farads and written in pF,
# because the kit's value in pF stops repair_design (RSZ-0169).
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIB_DIR = $(OBJECTS_DIR)/sram
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics for estimates: the kit's, with each routing layer's capacitance fitted to the
# extraction of run 06, whose Metal5 wires carry 0.20 fF/um against the kit's 0.086 (the grid's
# Metal5 straps lie beside them), so that repair sees the loads of long nets on Metal5. Each
# corner takes sign-off's factor on the nominal extraction (1.12 slow, 0.88 fast).
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell python3 -c 'print(round($(CLK_PERIOD) * 1000))')
export SYNTH_HIERARCHICAL = 0

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export MACRO_PLACE_HALO = 20 20
export PRE_PDN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/check_supply.tcl

# Placement
# Timing-driven, because the worst paths of run 06 were long control nets across the macro field
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan.tcl
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.txt
export TNS_END_PERCENT = 100
# Repair for the 0.35 ns of setup margin that the base revision needs
export SETUP_SLACK_MARGIN = 0.35
export HOLD_SLACK_MARGIN = 0.05
# Repair slew and capacitance 20% inside the Liberty limits, which sign-off holds at every corner
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl

# Routing and fill
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
