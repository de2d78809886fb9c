# Coboconk-RRG settings for OpenROAD-flow-scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = coboconk_rrg
export DESIGN_NICKNAME = coboconk_rrg
export PLATFORM = ihp-sg13g2

# Sources, in the order of design.json
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export FUNC_SDC = $(PROJECT_DIR)/constraints/coboconk_rrg_func.sdc
export SDC_FILE = $(FLOW_DIR)/coboconk_rrg_flow.sdc

# The flow unsets SDC_FILE after synthesis, and the hooks read the constraints again
export PROJECT_SDC = $(SDC_FILE)

# Run control
export NUM_CORES ?= 8
export OR_SEED ?= 17
export SKIP_REPORT_METRICS ?= 1

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners, with synthesis mapping against the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA ?= 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_ARGS ?=
export ABC_CLOCK_PERIOD_IN_PS = 8510

# Floorplan
# Outline from the first synthesis, fixed here. The SRAMs (2,106,910 um2) and
# the cells after scan replacement (574,777 um2) fill 52% of a core of
# 2781.12 x 1855.98 um (5794 sites by 491 rows, 1.50:1).
export CORE_AREA = 10.08 11.34 2791.20 1867.32
export DIE_AREA = 0 0 2801.28 1878.66
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = Metal5
export MIN_ROUTING_LAYER = Metal2

# Power grid, with the TopMetal1 straps as the block's supply pins
export PDN_TOP_WIDTH = 6.0
export PDN_TOP_PITCH = 75.6
export PDN_MACRO_WIDTH = 2.0
export PDN_MACRO_PITCH = 20.0

# Placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post_global.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl
# Repair buffers on long wires can land in the kept-clear passages and openings, farther from a legal
# site than the detailed placer's default reach
export PLACEMENT_REACH = -max_displacement {400 400}
export DETAIL_PLACEMENT_ARGS = $(PLACEMENT_REACH)
export TNS_END_PERCENT = 100
# Margins over the repairs' estimates, which are scaled per corner as sign-off extracts (rc_corners.tcl).
# With 0.05 ns of hold margin the routed database missed hold by up to 0.18 ns at fast on SRAM pins,
# and capacitance by 54% on FIFO SRAM read-data pins (run middle rows).
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# Fill without decap
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
include $(FLOW_DIR)/stages.mk
