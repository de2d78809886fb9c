# Project checks of the targets that sign-off does not measure, and their failures on bad inputs

CHECK_RESULTS ?= $(or $(RESULTS),build/flow/results/ihp-sg13g2/coboconk_rrg/base)
CHECK_ODB ?= $(CHECK_RESULTS)/3_place.odb
CHECK_FLOORPLAN_ODB ?= $(CHECK_RESULTS)/2_floorplan.odb
CHECK_SPARE_ODB ?= $(CHECK_ODB)
CHECK_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
CHECK_TREE_ODB ?= $(CHECK_RESULTS)/4_cts.odb
CHECK_FINAL_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
CHECK_SPEF ?=
CHECK_BUILD ?= build/checks
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD ?= openroad -exit -no_init -threads 4
CHECK_OPENROAD_PYTHON ?= openroad -python -exit
UTILIZATION_TARGET ?= 52

.PHONY: checks checks-ci checks-fails
.PHONY: check-xcheck check-xcheck-netlist check-floorplan check-spares check-clocktree
.PHONY: check-topmetal2 check-topmetal2-gds check-clockslew
.PHONY: check-xcheck-fails check-floorplan-fails check-spares-fails check-clocktree-fails
.PHONY: check-topmetal2-fails check-clockslew-fails

# Checks on the placed design, and on every database once the flow has finished
checks-ci: check-xcheck check-floorplan check-spares check-clockslew

checks: checks-ci check-xcheck-netlist check-clocktree check-topmetal2 check-topmetal2-gds check-scanshift check-testmode

checks-fails: check-xcheck-fails check-floorplan-fails check-spares-fails check-clocktree-fails \
  check-topmetal2-fails check-clockslew-fails check-scanshift-fails check-testmode-fails

# Checks
check-xcheck:
	BUILD_DIR=$(CHECK_BUILD)/xcheck $(CHECK_PYTHON) scripts/xcheck.py

check-xcheck-netlist:
	NETLIST=$(CHECK_NETLIST) BUILD_DIR=$(CHECK_BUILD)/xcheck $(CHECK_PYTHON) scripts/xcheck.py

check-floorplan:
	ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  $(CHECK_OPENROAD) scripts/floorplan.tcl

check-spares:
	ODB=$(CHECK_SPARE_ODB) MAP=$(CHECK_BUILD)/spare_cells.tsv SPARE_AREA_GROWTH=$(SPARE_AREA_GROWTH) \
	  $(CHECK_OPENROAD) scripts/spares.tcl

check-clocktree:
	ODB=$(CHECK_TREE_ODB) SPEF=$(CHECK_SPEF) $(CHECK_OPENROAD) scripts/clocktree.tcl

check-topmetal2:
	ODB=$(CHECK_FINAL_ODB) $(CHECK_OPENROAD_PYTHON) scripts/topmetal2.py

check-topmetal2-gds:
	GDS=$(CHECK_GDS) $(CHECK_PYTHON) scripts/topmetal2.py

check-clockslew:
	ODB=$(CHECK_FINAL_ODB) SPEF=$(CHECK_SPEF) $(CHECK_OPENROAD) scripts/clockslew.tcl

# Each check on a bad input from tests/cases must exit non-zero and report every failure in BAD_FAILS.
# The bad input's own result lines are printed behind 'bad input:', so that a failure that the target
# expects can't be read as one of the design's; the target's verdict is the last line, 'CHECK <target> ...'.
FAILS = $(CHECK_BUILD)/fails

define expect_failure
	@mkdir -p $(FAILS)
	@if $(BAD_COMMAND) > $(FAILS)/$@.log 2>&1; then \
	  grep '^CHECK' $(FAILS)/$@.log | sed 's/^/  bad input: /'; \
	  echo "CHECK $@ FAIL the check passed on its bad input"; exit 1; \
	fi; \
	grep '^CHECK' $(FAILS)/$@.log | sed 's/^/  bad input: /'; \
	for name in $(BAD_FAILS); do \
	  grep -q "^CHECK $$name FAIL" $(FAILS)/$@.log || { echo "CHECK $@ FAIL no failure of $$name"; exit 1; }; \
	done; \
	echo "CHECK $@ PASS the check failed on its bad input"
endef

check-xcheck-fails: BAD_COMMAND = RTL_DIR=$(FAILS)/xcheck/rtl BUILD_DIR=$(FAILS)/xcheck \
  $(CHECK_PYTHON) scripts/xcheck.py
check-xcheck-fails: BAD_FAILS = xcheck_s_axi_bresp xcheck
check-xcheck-fails:
	rm -rf $(FAILS)/xcheck && mkdir -p $(FAILS)/xcheck
	cp -r rtl $(FAILS)/xcheck/rtl
	sed -i -f tests/cases/xcheck_unreset_bresp.sed $(FAILS)/xcheck/rtl/ctrl_regs.sv
	! cmp -s rtl/ctrl_regs.sv $(FAILS)/xcheck/rtl/ctrl_regs.sv
	$(expect_failure)

check-floorplan-fails: BAD_COMMAND = ODB=$(FAILS)/floorplan/placed.odb \
  FLOORPLAN_ODB=$(FAILS)/floorplan/floorplan.odb FLOW_CONFIG=tests/cases/floorplan_config.mk \
  $(CHECK_OPENROAD) scripts/floorplan.tcl
check-floorplan-fails: BAD_FAILS = utilization outline macro_count macro_facing keepouts pin_sides \
  routing_setting routing_wires routing_pins supply_topmetal2 scan_flops scan_chains
check-floorplan-fails:
	rm -rf $(FAILS)/floorplan && mkdir -p $(FAILS)/floorplan
	ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) BAD_ODB=$(FAILS)/floorplan/placed.odb \
	  BAD_FLOORPLAN_ODB=$(FAILS)/floorplan/floorplan.odb $(CHECK_OPENROAD) tests/cases/floorplan_faults.tcl \
	  > $(FAILS)/floorplan/faults.log 2>&1
	$(expect_failure)
	grep -q 'row above the middle, MX) faces north' $(FAILS)/$@.log

check-spares-fails: BAD_COMMAND = ODB=$(FAILS)/spares/placed.odb MAP=$(FAILS)/spares/spare_cells.tsv \
  $(CHECK_OPENROAD) scripts/spares.tcl
check-spares-fails: BAD_FAILS = spare_area spare_reach spare_clock spare_domains
check-spares-fails:
	rm -rf $(FAILS)/spares && mkdir -p $(FAILS)/spares
	ODB=$(CHECK_ODB) BAD_ODB=$(FAILS)/spares/placed.odb $(CHECK_OPENROAD) tests/cases/spares_faults.tcl \
	  > $(FAILS)/spares/faults.log 2>&1
	$(expect_failure)

check-clocktree-fails: BAD_COMMAND = ODB=$(FAILS)/clocktree/tree.odb $(CHECK_OPENROAD) scripts/clocktree.tcl
check-clocktree-fails: BAD_FAILS = clock_skew_clk_ctrl_slow clock_skew_clk_ctrl_fast
check-clocktree-fails:
	rm -rf $(FAILS)/clocktree && mkdir -p $(FAILS)/clocktree
	ODB=$(CHECK_TREE_ODB) BAD_ODB=$(FAILS)/clocktree/tree.odb $(CHECK_OPENROAD) \
	  tests/cases/clocktree_late_register.tcl > $(FAILS)/clocktree/faults.log 2>&1
	$(expect_failure)

check-topmetal2-fails: BAD_COMMAND = GDS=$(FAILS)/topmetal2/straps.gds $(CHECK_PYTHON) scripts/topmetal2.py
check-topmetal2-fails: BAD_FAILS = topmetal2_free topmetal2_spacing
check-topmetal2-fails:
	rm -rf $(FAILS)/topmetal2 && mkdir -p $(FAILS)/topmetal2
	$(CHECK_PYTHON) tests/cases/topmetal2_straps.py $(FAILS)/topmetal2/straps.gds
	$(expect_failure)

check-clockslew-fails: BAD_COMMAND = SDCS=tests/cases/clockslew_limit.sdc ODB=$(CHECK_TREE_ODB) \
  $(CHECK_OPENROAD) scripts/clockslew.tcl
check-clockslew-fails: BAD_FAILS = clock_slew_limit_slow_clk_core clock_slew_limit_fast_clk_core
check-clockslew-fails:
	$(expect_failure)
