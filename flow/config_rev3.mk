# Coboconk-RRG revision 3: revision 2's function on a new mask set, with the clock tree built for power.
# Revision 1's settings hold except where they are set again below.

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Sources: the RTL with change A, from the copy that make rev3-rtl writes
REV3_DESIGN ?= $(PROJECT_DIR)/build/rev3/design.json
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV3_DESIGN)))

# Pins at revision 1's positions, placed at the floorplan, so that revision 3 drops into the same place.
# Left to the io placer with revision 1's side constraints, revision 3's own placement moved 147 of the
# 268 signal pins. The file sets no constraint, so the io placer finds every pin placed and moves none.
export IO_CONSTRAINTS = $(FLOW_DIR)/pins_rev1.tcl

# Synthesis and placement as revision 1's, judged on revision 3's RTL after placement with its repairs, by
# placement estimate at slow (make rev3-place-compare):
# - ABC_AREA = 1: 38,396 cells and 621,577 um2 with +0.056 ns of setup. ABC_AREA = 0 gave 34,073 cells and
#   621,693 um2, the same area, with -0.354 ns. The logic outside the clock tree and the flip-flops takes
#   2% of the workload power, so its cell count does not matter for power.
# - GPL_TIMING_DRIVEN = 0: timing-driven global placement gave -0.049 ns, with the same area, and took
#   11.8 minutes against 4.6.
export ABC_AREA = 1
export GPL_TIMING_DRIVEN = 0

# Clock tree for power
# Revision 1's builder drove every level with sg13g2_buf_16: 1,315 of them took 15.1 mW of the 34.4 mW
# workload power, and the leaves, which drive 5 clock pins on average, took 9 mW of that. Revision 3 keeps
# the builder's settings, so that its levels stay balanced as in revision 1, and sets each leaf to the
# smallest buffer that keeps 100 ps of slew at slow on its clock pins (clock_sizing.tcl). A clock pin that
# still sees more than 110 ps gets a larger driver before a buffer of its own (cts_post.tcl). A tree
# balanced with sg13g2_buf_8 levels took 1.5 mW less by estimate, but routed with 0.759 to 0.791 ns of
# core skew at slow against 0.6, and 2.997 ns of insertion (run record revision-3).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -apply_ndr none
export CLOCK_SIZES = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_SLEW_TARGET = 0.100
export CLOCK_PIN_UPSIZE = 1

# Spares, sized for revision 3's own growth of the cell area from global placement to the routed
# database. The smaller tree takes less: the tree of revision 3 came to 678,065 um2 against 573,600 um2 at
# global placement before the spares, and revision 1 grew by a further 2.5% from the tree to its routed
# database, so 1.21 against revision 1's 1.286.
export SPARE_GROWTH = 1.21
