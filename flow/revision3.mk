# Revision 3: a full-mask revision with revision 2's function (change A's RTL and bench patches applied to
# a copy), built from placement on with its own flow settings (flow/config_rev3.mk) as the variants
# REV3_VARIANT and, after the timing ECO, REV3_ECO_VARIANT

REV3_BUILD ?= build/rev3
REV3_VARIANT ?= rev3
REV3_ECO_VARIANT ?= rev3_eco
REV3_CORES ?= $(NUM_CORES)
REV3_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(REV3_VARIANT)
REV3_ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(REV3_ECO_VARIANT)
REV3_MAKE = $(MAKE) --no-print-directory ORFS_CONFIG=flow/config_rev3.mk FLOW_VARIANT=$(REV3_VARIANT) \
  ECO_VARIANT=$(REV3_ECO_VARIANT) NUM_CORES=$(REV3_CORES) REV3_DESIGN=$(abspath $(REV3_BUILD))/design.json

.PHONY: rev3-rtl rev3-synth rev3-floorplan rev3-place rev3-cts rev3-route rev3-final rev3-eco

# The RTL and bench with change A, as revision 2's sign-off takes them, and the clock gates of revision 3
# (eco/rev3_clock_gates.patch). A file is replaced only when its content changes, so that the flow does
# not synthesise again for a new date alone.
REV3_FILES = rtl/chain_sweeper.sv rtl/region_expander.sv rtl/ctrl_regs.sv rtl/coboconk_rrg.sv tb/coboconk_rrg_tb.sv
REV3_PATCHES = eco/respin_a.patch eco/respin_a_bench.patch eco/rev3_clock_gates.patch

rev3-rtl:
	@mkdir -p $(REV3_BUILD)/rtl $(REV3_BUILD)/tb; \
	new=$$(mktemp -d $(REV3_BUILD)/new.XXXXXX); \
	mkdir -p $$new/rtl $$new/tb; \
	for file in $(REV3_FILES); do cp $$file $$new/$$file; done; \
	for patch in $(REV3_PATCHES); do patch -s -p1 -d $$new < $$patch || exit 1; done; \
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  patched = dict(arg.split("=") for arg in sys.argv[1:]); \
	  design["files"] = [patched.get(name, name) for name in design["files"]]; \
	  design["bench"]["files"] = [patched.get(name, name) for name in design["bench"]["files"]]; \
	  json.dump(design, sys.stdout, indent=2)' \
	  $(foreach file,$(REV3_FILES),$(file)=$(REV3_BUILD)/$(file)) > $$new/design.json || exit 1; \
	for file in $(REV3_FILES) design.json; do \
	  if ! cmp -s $$new/$$file $(REV3_BUILD)/$$file; then \
	    cp $$new/$$file $(REV3_BUILD)/$$file.$$$$ && mv $(REV3_BUILD)/$$file.$$$$ $(REV3_BUILD)/$$file; \
	  fi; \
	done; \
	rm -rf $$new

rev3-synth: rev3-rtl
	$(REV3_MAKE) synth

rev3-floorplan rev3-place rev3-cts rev3-route: rev3-rtl
	$(REV3_MAKE) $(patsubst rev3-%,%,$@)

rev3-final: rev3-rtl
	$(REV3_MAKE) final

rev3-eco: rev3-rtl
	$(REV3_MAKE) eco

# Workload power by clock-tree level and size, clock gate, unit and SRAM port, from sign-off's power check
# of a signed-off run (POWER_SIGNOFF), written to POWER_BREAKDOWN
POWER_SIGNOFF ?= build/signoff/full
POWER_BREAKDOWN ?= build/power/breakdown.rst
POWER_SOURCE ?=
POWER_OPENROAD = openroad -exit -no_init -threads 4

.PHONY: power-breakdown power-estimate

power-breakdown:
	mkdir -p $(dir $(POWER_BREAKDOWN))
	ODB=$(POWER_SIGNOFF)/layout/final.odb INSTANCES=$(POWER_SIGNOFF)/power/instances.tsv \
	  ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl OUT=$(POWER_BREAKDOWN) SOURCE="$(POWER_SOURCE)" \
	  $(POWER_OPENROAD) scripts/power_breakdown.tcl

# The same breakdown of an unrouted database by estimate, with the activity of that signed-off run
POWER_ODB ?= $(REV3_RESULTS)/4_cts.odb
POWER_ESTIMATE = build/power/$(notdir $(patsubst %/,%,$(dir $(POWER_ODB))))_$(basename $(notdir $(POWER_ODB)))
power-estimate:
	mkdir -p build/power
	ODB=$(POWER_ODB) ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl OUT=$(POWER_ESTIMATE).tsv \
	  $(POWER_OPENROAD) flow/power_estimate.tcl
	ODB=$(POWER_ODB) INSTANCES=$(POWER_ESTIMATE).tsv ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	  OUT=$(POWER_ESTIMATE).rst ESTIMATE=1 $(POWER_OPENROAD) scripts/power_breakdown.tcl

# Hand-off views of revision 3, and its drop-in check: outline, every pin shape and the supply straps of
# its LEF equal to revision 1's
REV3_VIEWS_DIR ?= build/views/revision_3
REV1_LEF ?= build/views/revision_1/coboconk_rrg.lef

.PHONY: rev3-views rev3-views-only check-lef check-lef-fails

rev3-views: rev3-views-only
	$(MAKE) --no-print-directory check-lef check-lef-fails

rev3-views-only:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(REV3_ECO_RESULTS)/6_final.odb VIEWS_DIR=$(REV3_VIEWS_DIR) \
	  VIEWS_LOG=views_rev3 VIEWS_REVISION_3_ODB=$(REV3_ECO_RESULTS)/6_final.odb CHECK_BUILD=build/checks/rev3

check-lef:
	BASE_LEF=$(REV1_LEF) LEF=$(REV3_VIEWS_DIR)/coboconk_rrg.lef $(CHECK_PYTHON) scripts/lef_compare.py

# A copy of revision 1's LEF with one pin moved by a track must fail
check-lef-fails: BAD_COMMAND = BASE_LEF=$(REV1_LEF) LEF=$(FAILS)/lef/moved_pin.lef $(CHECK_PYTHON) scripts/lef_compare.py
check-lef-fails: BAD_FAILS = lef_pins
check-lef-fails:
	rm -rf $(FAILS)/lef && mkdir -p $(FAILS)/lef
	$(CHECK_PYTHON) tests/cases/lef_moved_pin.py $(REV1_LEF) $(FAILS)/lef/moved_pin.lef
	$(expect_failure)

# Sign-off of revision 3 on its ECO's database in both modes, with the project's checks on that database
# (sign-off's extracted parasitics for the tree) and on revision 3's RTL. The checks' failures on bad
# inputs run with revision 1's sign-off, since they test the checks alone.
REV3_SIGNOFF = signoff run signoff/coboconk_rrg_rev3.toml -D build=$(REV3_BUILD) -D results=$(REV3_ECO_RESULTS)
REV3_SIGNOFF_OUT ?= build/signoff/rev3
REV3_ODB = $(REV3_ECO_RESULTS)/6_final.odb
# Revision 1's 45 gates, one for each group of 16 chain-half flags, the readback register's and one for
# each of the five counters
REV3_CLOCK_GATES = 83

.PHONY: rev3-signoff rev3-checks rev3-signoff-record

rev3-signoff: rev3-rtl
	@status=0; \
	$(REV3_SIGNOFF) -j $(REV3_CORES) --out $(REV3_SIGNOFF_OUT) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory rev3-checks || status=1; \
	exit $$status

rev3-checks: rev3-rtl
	SPEF_SLOW=$(REV3_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(REV3_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  $(MAKE) --no-print-directory -j 1 -k checks CHECK_BUILD=build/checks/rev3 CHECK_RESULTS=$(REV3_RESULTS) \
	  CHECK_TREE_ODB=$(REV3_ODB) CHECK_FINAL_ODB=$(REV3_ODB) CHECK_SCAN_ODB=$(REV3_ODB) \
	  CHECK_SPARE_ODB=$(REV3_ODB) CHECK_GDS=$(REV3_ECO_RESULTS)/6_final.gds \
	  CHECK_NETLIST=$(REV3_RESULTS)/1_2_yosys.v CHECK_DESIGN=$(REV3_BUILD)/design.json CLOCK_GATES=$(REV3_CLOCK_GATES)

# Revision 3's figures written to runs/signoff.csv, after a change that moves them
rev3-signoff-record: rev3-rtl
	$(REV3_SIGNOFF) -j $(REV3_CORES) --out build/signoff/rev3_record --record

# Revision 3's bench, coverage and mutants on its RTL, for CI
.PHONY: rev3-function
rev3-function: rev3-rtl
	$(REV3_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/rev3_function

# The four-state and test-mode checks on revision 3's RTL, for CI
.PHONY: rev3-rtl-checks
rev3-rtl-checks: rev3-rtl
	$(MAKE) --no-print-directory -k check-xcheck check-testmode CHECK_BUILD=build/checks/rev3 \
	  CHECK_DESIGN=$(REV3_BUILD)/design.json CLOCK_GATES=$(REV3_CLOCK_GATES)

# Revision 1's pin positions, which revision 3 keeps so that it drops into the same place: the io placer's
# own record of revision 1 (3_2_place_iop.tcl), copied with a header. Revision 3 places its pins from it at
# the floorplan, and the io placer then leaves them where they are.
.PHONY: rev1-pins
rev1-pins:
	test -s $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/base/3_2_place_iop.tcl
	{ echo "# Generated by make rev1-pins from revision 1's io placement (3_2_place_iop.tcl); do not edit"; \
	  cat $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/base/3_2_place_iop.tcl; } > flow/pins_rev1.tcl

# Cells, area and timing of revision 3's placement stage PLACE_STAGE at slow and fast by estimate, as the
# synthesis and placement settings were judged
.PHONY: rev3-place-compare
rev3-place-compare: rev3-rtl
	$(REV3_MAKE) run-place-compare
