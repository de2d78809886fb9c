# Coboconk-RRG revision 4, the 125 MHz speed grade: revision 3's function and floorplan on a new mask set,
# closed at an 8.0 ns core clock. Revision 3's settings hold except where they are set again below.

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_rev3.mk

# Sources: revision 3's RTL with revision 4's patches, from the copy that make rev4-rtl writes
REV4_DESIGN ?= $(PROJECT_DIR)/build/rev4/design.json
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV4_DESIGN)))

# Constraints of the 125 MHz grade (scripts/speed_grade_sdc.py writes them from revision 1's)
export FUNC_SDC = $(PROJECT_DIR)/constraints/coboconk_rrg_rev4_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8000

# Wire estimates fitted to sign-off's extraction (flow/rc_fitted.tcl, make rc-fit)
# On revision 3's run the global route's estimate read +0.708 ns at the endpoint where the routed
# database, extracted, read -0.571 ns. The platform's layer values put 0.096 fF/um on Metal5 at slow
# where sign-off extracts 0.169, and 2.5 and 1.5 ohm/um on Metal2 and Metal3 where it extracts 0.44, so
# the repairs before routing left small drivers on long Metal5 wires (run record revision-4).
export RC_FITTED = $(FLOW_DIR)/rc_fitted.tcl

# Synthesis and placement judged at 8.0 ns on revision 4's RTL after the placement stage's repairs, by
# placement estimate at slow (make rev4-place-compare; before those repairs the unbuffered nets leave no
# figure to judge):
# - ABC_AREA = 0: 33,473 cells and 618,861 um2 with -0.022 ns of setup. ABC_AREA = 1, revision 3's
#   setting, gave 38,228 cells and 619,549 um2 with -0.032 ns: the same slack and area with 4,755 more
#   cells to route and leak. Revision 3's comparison at 8.51 ns had read -0.354 ns for ABC_AREA = 0; at
#   8.0 ns, with the mapping's target at 8.0 ns too (ABC_CLOCK_PERIOD_IN_PS), the two are level.
# - GPL_TIMING_DRIVEN = 0: timing-driven global placement gave -0.056 ns and 617,676 um2, and took 3.3
#   minutes against 2.2 (run record revision-4).
export ABC_AREA = 0
export GPL_TIMING_DRIVEN = 0

# Spares, sized for revision 4's own growth of the cell area from global placement to the routed
# database. Revision 3 grew by 1.175 (2.06% of spares at its setting of 1.21); at 8.0 ns, with the
# wire estimates that carry sign-off's capacitance on Metal5, the repairs before routing buffer more.
export SPARE_GROWTH = 1.25

# Tie cells beside their pins after global placement (tie_cells.tcl). Detailed routing found 33 nets over
# the antenna ratio on revision 3 after the global route's repair, 7 of them wires of 400 to 600 um from a
# tie cell to an SRAM test pin or a flop's reset pin, and each round of diodes costs a detailed route. A
# ratio margin of 30% on the global route's own repair found no net to mend (run record revision-4).
export TIE_TO_LOAD = 1

# SRAM clock pins one level up the tree (cts_post.tcl)
# On their registers' leaf the SRAM clock pins arrived last, 2.73 to 3.07 ns against the registers' 2.12
# to 2.64 at slow by estimate, which cost the SRAM read paths that time and added it to the SRAM inputs'
# hold of up to 1.0 ns at slow. One level up, the tree's hold repair took 1,670 delay cells against 1,828.
export SRAM_CLOCK_UP = 1

# Setup margin of the repairs before routing: revision 1's 0.05 ns
# With the fitted wire values, every endpoint of revision 4's first routed run that failed once extracted
# had been estimated at +0.240 ns or less at global route (make grt-compare, run record revision-4). A
# margin of 0.25 ns on this revision's settings gave -0.056 ns once routed against -0.014 with 0.05
# (runs C and B), since the repairs found nothing more to mend on those paths, so the margin stays.
