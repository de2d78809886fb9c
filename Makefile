# Coboconk-RRG build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
ORFS_CONFIG ?= flow/config.mk

# The flow's own Makefile runs one step at a time: under a parallel parent (make signoff runs two branches
# with -j 2) it checks a step's .sdc, which only the step's .odb rule writes, before that rule has run, and
# stops with 'No rule to make target .../2_1_floorplan.sdc'. -j 1 keeps it serial; each step still runs on
# NUM_CORES threads.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(ORFS_CONFIG) \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(FLOW_VARIANT)

.PHONY: all synth floorplan place cts route final flow-ci place-report clean-flow

all: place

# Flow stages, each restarting from the database of the stage before
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Continuous integration: through global placement, then the floorplan checks
flow-ci:
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=3_3_ci_check \
	  CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

# Placed timing, utilization, congestion and a layout picture
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_7_place_report \
	  REPORT_ODB=$(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/coboconk_rrg/$(FLOW_VARIANT)

# Project checks of the targets that sign-off does not measure
include scripts/checks.mk
include scripts/scanshift.mk
include scripts/testmode.mk
include scripts/views.mk

# Sign-off, each run with its own folder
SIGNOFF = signoff run signoff/coboconk_rrg.toml
SIGNOFF_OUT ?= build/signoff/full

# Feed points of the IR-drop analysis, from the floorplan's TopMetal1 straps
power-sources: floorplan
	mkdir -p build/power
	ODB=$(RESULTS)/2_floorplan.odb OUT=build/power/coboconk_rrg.power.toml \
	  openroad -exit -no_init scripts/power_sources.tcl

# Every revision from the sources, in phases of branches side by side. First the flows to GDS and the
# timing ECOs of revisions 1, 3, 4 and 5, each with its own settings. Then the whole sign-off of revision 1
# in both modes with the project's checks on the ECO's database (with sign-off's extracted parasitics; the
# floorplan check reads the placed database, whose utilization it judges), followed by revision 5's with its
# checks; beside them the respins of revision 2 and of revision 2 with change B on revision 1's database,
# with their checks and sign-off; and beside those the sign-offs of revision 3 and then of revision 4, each
# with its checks. Last, the hand-off views of all six and the LEF checks of revisions 3, 4 and 5. Every
# check runs, and any failure fails the target.
# At most four sign-offs run at once, as in release 1.1. The earlier arrangement ran revision 4's sign-off
# beside the other four, and with five sign-offs running (four of the target's and one started beside it)
# the machine's 47 GB ran out and the kernel ended revision 2's sign-off (record release-1.2-first-start).
# NUM_CORES is revision 1's flow and sign-off, REV3_CORES revision 3's, REV4_CORES revision 4's,
# REV5_CORES revision 5's and RESPIN_CORES each respin's.
SIGNOFF_RESULTS = build/flow/results/ihp-sg13g2/coboconk_rrg/$(ECO_VARIANT)
SIGNOFF_ODB = $(ECO_RESULTS)/6_final.odb
RESPIN_CORES ?= 4
signoff: power-sources
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 eco rev3-eco rev4-eco rev5-eco || status=1; \
	$(MAKE) --no-print-directory -k -j 3 signoff-revisions-1-5 signoff-revision-2 signoff-revisions-3-4 || status=1; \
	$(MAKE) --no-print-directory -k -j 4 signoff-views-released rev3-views-only rev4-views-only rev5-views-only \
	  || status=1; \
	$(MAKE) --no-print-directory -k check-lef check-lef-fails rev4-check-lef rev5-check-lef rev5-check-lef-fails \
	  || status=1; \
	exit $$status

# The released revisions alone (1, 2, 2 with change B, 3 and 4), arranged as in make signoff, without
# revision 5. After a change that moves their figures, such as one of the sign-off constraints, run it with
# SIGNOFF_RECORD=--record: each of their sign-offs then writes its figures to runs/signoff.csv in place of
# comparing them (the file is locked while it is written), and the file is committed.
SIGNOFF_RECORD ?=
signoff-released-revisions: power-sources
	@status=0; \
	$(MAKE) --no-print-directory -k -j 3 eco rev3-eco rev4-eco || status=1; \
	$(MAKE) --no-print-directory -k -j 3 signoff-revision-1 signoff-revision-2 signoff-revisions-3-4 || status=1; \
	$(MAKE) --no-print-directory -k -j 3 signoff-views-released rev3-views-only rev4-views-only || status=1; \
	$(MAKE) --no-print-directory -k check-lef check-lef-fails rev4-check-lef || status=1; \
	exit $$status

.PHONY: signoff-released-revisions

# The release bars on each configuration after make signoff, on its databases, three at a time with 3
# threads each, so that no more than three sign-offs share the memory; each run has its own output folder
RELEASE_RUNS = release-run-1 release-run-2 release-run-2b release-run-3 release-run-4 release-run-5
release-runs:
	$(MAKE) --no-print-directory -k -j 3 $(RELEASE_RUNS)

release-run-1:
	$(SIGNOFF) -D results=$(SIGNOFF_RESULTS) --release -j 3 --out build/signoff/release_rev1
release-run-2: respin-rtl
	$(RESPIN_SIGNOFF) --release -j 3 --out build/signoff/release_rev2
release-run-2b: respin-b-rtl
	$(RESPIN_B_SIGNOFF) --release -j 3 --out build/signoff/release_rev2b
release-run-3: rev3-rtl
	$(REV3_SIGNOFF) --release -j 3 --out build/signoff/release_rev3
release-run-4: rev4-rtl
	$(REV4_SIGNOFF) --release -j 3 --out build/signoff/release_rev4
release-run-5: rev5-rtl
	$(REV5_SIGNOFF) --release -j 3 --out build/signoff/release_rev5

.PHONY: release-runs $(RELEASE_RUNS)

# Revision 1's sign-off and then revision 5's, each with its checks, so that no more than four sign-offs
# run at once
signoff-revisions-1-5:
	@status=0; \
	$(MAKE) --no-print-directory signoff-revision-1 || status=1; \
	$(MAKE) --no-print-directory rev5-signoff || status=1; \
	exit $$status

# Revision 3's sign-off and then revision 4's, each with its checks, on their ECOs' databases
signoff-revisions-3-4:
	@status=0; \
	$(MAKE) --no-print-directory rev3-signoff || status=1; \
	$(MAKE) --no-print-directory rev4-signoff || status=1; \
	exit $$status

# One revision alone from the sources: revision 1 with its respins, revision 3 or revision 4
signoff-released: eco
	$(MAKE) --no-print-directory -k -j 2 signoff-revision-1 signoff-revision-2

signoff-revision-3:
	@status=0; \
	$(MAKE) --no-print-directory rev3-eco || exit 1; \
	$(MAKE) --no-print-directory rev3-signoff || status=1; \
	exit $$status

signoff-revision-1:
	@status=0; \
	$(SIGNOFF) -j $(NUM_CORES) -D results=$(SIGNOFF_RESULTS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) || status=1; \
	SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  $(MAKE) -j 1 -k checks CHECK_RESULTS=$(RESULTS) CHECK_TREE_ODB=$(SIGNOFF_ODB) CHECK_FINAL_ODB=$(SIGNOFF_ODB) \
	  CHECK_SCAN_ODB=$(SIGNOFF_ODB) CHECK_SPARE_ODB=$(SIGNOFF_ODB) CHECK_GDS=$(ECO_RESULTS)/6_final.gds || status=1; \
	$(MAKE) -j 1 -k checks-fails CHECK_RESULTS=$(RESULTS) CHECK_TREE_ODB=$(SIGNOFF_ODB) CHECK_FINAL_ODB=$(SIGNOFF_ODB) \
	  CHECK_SCAN_ODB=$(SIGNOFF_ODB) CHECK_GDS=$(ECO_RESULTS)/6_final.gds || status=1; \
	exit $$status

# Revision 2 on revision 1's database, then the sign-off of revision 2 beside revision 2 with change B on
# revision 2's database, each at RESPIN_CORES threads. Each list runs its steps one after another with -j 1:
# under a -j 2, the steps of one list otherwise share its job slots, and the XOR and the GDS merge started
# before their inputs existed.
signoff-revision-2:
	@status=0; \
	$(MAKE) --no-print-directory -j 1 -k NUM_CORES=$(RESPIN_CORES) respin-synth respin respin-xor respin-gates \
	  respin-gates-fails || exit 1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-revision-2-own signoff-change-b || status=1; \
	exit $$status

signoff-revision-2-own:
	$(MAKE) --no-print-directory -j 1 NUM_CORES=$(RESPIN_CORES) respin-signoff

signoff-change-b:
	@status=0; \
	$(MAKE) --no-print-directory -j 1 -k NUM_CORES=$(RESPIN_CORES) respin-b-synth respin-b respin-b-xor respin-b-gates \
	  || status=1; \
	$(MAKE) --no-print-directory -j 1 NUM_CORES=$(RESPIN_CORES) respin-b-signoff || status=1; \
	exit $$status

# The views of revisions 1, 2 and 2 with change B, which run side by side under the -j of make signoff,
# each in a check folder of its own (build/checks, build/checks/respin and build/checks/respin_b)
signoff-views-released:
	$(MAKE) --no-print-directory -k views respin-views respin-b-views

.PHONY: signoff-released signoff-revision-1 signoff-revision-2 signoff-revision-3 signoff-revision-2-own signoff-revisions-3-4
.PHONY: signoff-change-b signoff-views-released

# The figures of a whole sign-off of the ECO's database written to runs/signoff.csv, which make signoff
# then compares against. Run after a change that moves them, and commit the file.
signoff-record:
	$(SIGNOFF) -j $(NUM_CORES) -D results=$(SIGNOFF_RESULTS) --out build/signoff/record --record

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early:
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# The test command of CI: bench, coverage and mutants of revisions 1, 3 and 4 (at 8.0 ns), the flow through
# global placement with its checks, the early sign-off of the placed database, and the floorplan and scan
# targets, for revision 1 and for revision 5's own outline, and the bench at LANES = 4 on revision 5's RTL
# with its failure on revision 4's (make lanes4-bench, lanes4-bench-fails). The spares are
# sized for the routed area, so on the placed database their share is judged against the placed area
# grown by the flow's figure of 1.286 (flow/spares.tcl). .ci/run takes its steps from make ci-steps and runs
# them one by one, so that it can count them.
CI_STEPS = signoff-function rev3-function rev4-function lanes4-bench lanes4-bench-fails flow-ci signoff-early ci-checks \
  rev5-ci

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

ci-checks:
	$(MAKE) check-floorplan CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-spares CHECK_ODB=$(RESULTS)/3_3_place_gp.odb SPARE_AREA_GROWTH=1.286
	$(MAKE) check-xcheck
	$(MAKE) check-floorplan-fails CHECK_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-xcheck-fails
	$(MAKE) respin-xor-fails
	$(MAKE) respin-xor-empty-fails
	$(MAKE) check-testmode
	$(MAKE) check-testmode-fails
	$(MAKE) rev3-rtl-checks
	$(MAKE) rev4-rtl-checks
	$(MAKE) rev4-bench-reset-fails
	$(MAKE) rev4-sdc-check
	$(MAKE) rev4-sdc-check-fails

.PHONY: signoff-function signoff-early ci ci-steps ci-checks power-sources signoff signoff-record

# Timing ECO on the routed database of ECO_FROM, written as the variant ECO_VARIANT, whose final report and
# GDS the flow then makes
ECO_FROM ?= $(FLOW_VARIANT)
ECO_VARIANT ?= eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(ECO_VARIANT)
eco: final
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp -p $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(ECO_FROM)/1_* \
	  $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(ECO_FROM)/6_final.odb \
	  $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(ECO_FROM)/6_final.sdc $(ECO_RESULTS)/
	mkdir -p $(WORK_HOME)/reports/ihp-sg13g2/coboconk_rrg/$(ECO_VARIANT)
	cp $(WORK_HOME)/reports/ihp-sg13g2/coboconk_rrg/$(ECO_FROM)/spare_cells.tsv \
	  $(WORK_HOME)/reports/ihp-sg13g2/coboconk_rrg/$(ECO_VARIANT)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(if $(filter 1,$(ECO_ANTENNAS_APART)),$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_antennas.tcl RUN_LOG_NAME_STEM=6_0_eco_antennas)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_opens.tcl RUN_LOG_NAME_STEM=6_1_eco_opens
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=6_1_eco_reroute
	$(MAKE) --no-print-directory eco-repair
	rm -f $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

.PHONY: eco

# Repairs after the last route: each round extracts the database at both corners, buffers every pin over
# its slew or capacitance limit, puts a delay cell ahead of every pin that misses hold, routes what it
# changed and lays any net left open again. The stage fails when misses remain after the last round.
ECO_REPAIR_ROUNDS ?= 3
eco-repair:
	@round=1; while :; do \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair_find.tcl \
	    RUN_LOG_NAME_STEM=6_2_repair_find_$$round || exit 1; \
	  if [ ! -s $(ECO_RESULTS)/6_2_repairs.txt ]; then \
	    echo "ECO repair: no miss left after $$((round - 1)) rounds"; break; \
	  fi; \
	  if [ $$round -gt $(ECO_REPAIR_ROUNDS) ]; then \
	    echo "ECO repair: misses left after $(ECO_REPAIR_ROUNDS) rounds:"; cat $(ECO_RESULTS)/6_2_repairs.txt; exit 1; \
	  fi; \
	  ECO_REPAIR_ROUND=$$round $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl \
	    RUN_LOG_NAME_STEM=6_2_repair_$$round || exit 1; \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_opens.tcl \
	    RUN_LOG_NAME_STEM=6_2_opens_$$round || exit 1; \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl \
	    RUN_LOG_NAME_STEM=6_2_reroute_$$round || exit 1; \
	  round=$$((round + 1)); \
	done

.PHONY: eco-repair

# A small layout picture of a database for the run records
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE ?= build/layout.png
layout-picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture \
	  PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE=$(abspath $(PICTURE))

.PHONY: layout-picture

# Cells, area and timing of a placement stage by estimate (PLACE_STAGE, a database name without .odb)
PLACE_STAGE ?= 3_place
run-place-compare:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_compare.tcl RUN_LOG_NAME_STEM=$(PLACE_STAGE)_compare \
	  REPORT_ODB=$(PLACE_STAGE).odb

.PHONY: run-place-compare

# Global route alone, ahead of detailed routing
globalroute:
	$(ORFS) grt

# Timing, skew and insertion at slow and fast on the tree or the global route
TREE_REPORT_ODB ?= $(RESULTS)/4_cts.odb
tree-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tree_report.tcl \
	  RUN_LOG_NAME_STEM=$(basename $(notdir $(TREE_REPORT_ODB)))_report REPORT_ODB=$(TREE_REPORT_ODB)

# Clock tree census of CENSUS_ODB: the drivers of each clock's nets by kind, role and size, with their
# loads, wire and power at typical with every clock net at its full rate (CENSUS_SDC sets the periods)
CENSUS_ODB ?= $(RESULTS)/4_cts.odb
CENSUS_SDC ?= constraints/coboconk_rrg_func.sdc
CENSUS_OUT ?= build/census/$(notdir $(patsubst %/,%,$(dir $(CENSUS_ODB))))_$(basename $(notdir $(CENSUS_ODB)))
tree-census:
	mkdir -p $(dir $(CENSUS_OUT))
	ODB=$(CENSUS_ODB) SDC=$(CENSUS_SDC) OUT=$(CENSUS_OUT).tsv \
	  openroad -exit -no_init -threads 2 scripts/tree_census.tcl > $(CENSUS_OUT).txt
	tail -n 1 $(CENSUS_OUT).txt

.PHONY: globalroute tree-report tree-census

# One target of the flow's own Makefile, such as 3_3_place_gp
orfs-target:
	$(ORFS) $(ORFS_TARGET)

.PHONY: orfs-target

# Revision 3, a full-mask revision
include flow/revision3.mk

# Revision 4, the 125 MHz speed grade
include flow/revision4.mk

# Revision 5, the compact derivative of revision 4
include flow/revision5.mk

# Metal-only respin
include eco/respin.mk
include eco/respin_checks.mk

# Global-route estimate against extraction of one run (FLOW_VARIANT, whose routed database and global-route
# database it reads, with COMPARE_SPEF the slow extraction of the routed database): the worst endpoints of
# the extraction timed by both from the same startpoints, path by path and arc by arc (scripts/grt_compare.py
# writes the table). COMPARE_RC_FITTED= times the estimate with the platform's layer values.
COMPARE_SPEF ?=
COMPARE_COUNT ?= 300
COMPARE_DIR ?= build/compare/$(FLOW_VARIANT)
grt-compare:
	mkdir -p $(COMPARE_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_compare.tcl RUN_LOG_NAME_STEM=grt_compare_extract \
	  COMPARE_MODE=extract COMPARE_SPEF=$(abspath $(COMPARE_SPEF)) COMPARE_COUNT=$(COMPARE_COUNT) \
	  COMPARE_OUT=$(abspath $(COMPARE_DIR))/extract
	tail -n +2 $(COMPARE_DIR)/extract.paths.tsv | cut -f1,3 > $(COMPARE_DIR)/endpoints.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_compare.tcl RUN_LOG_NAME_STEM=grt_compare_estimate \
	  COMPARE_MODE=estimate COMPARE_COUNT=$(COMPARE_COUNT) COMPARE_ENDPOINTS=$(abspath $(COMPARE_DIR))/endpoints.txt \
	  $(if $(filter undefined,$(origin COMPARE_RC_FITTED)),,RC_FITTED=$(COMPARE_RC_FITTED)) \
	  COMPARE_OUT=$(abspath $(COMPARE_DIR))/estimate
	python3 scripts/grt_compare.py $(COMPARE_DIR)/estimate $(COMPARE_DIR)/extract > $(COMPARE_DIR)/compare.rst

.PHONY: grt-compare

# Hold at fast through every delay cell and hold buffer of the same run, by the global-route estimate and by
# the extraction of the routed database (COMPARE_SPEF_SLOW and COMPARE_SPEF_FAST), by kind and against the
# hold repair margin (scripts/grt_compare_hold.py writes the table)
COMPARE_SPEF_SLOW ?=
COMPARE_SPEF_FAST ?=
grt-compare-hold:
	mkdir -p $(COMPARE_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_compare_hold.tcl RUN_LOG_NAME_STEM=grt_compare_hold_extract \
	  COMPARE_MODE=extract COMPARE_SPEF_SLOW=$(abspath $(COMPARE_SPEF_SLOW)) \
	  COMPARE_SPEF_FAST=$(abspath $(COMPARE_SPEF_FAST)) COMPARE_OUT=$(abspath $(COMPARE_DIR))/hold_extract.tsv
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_compare_hold.tcl RUN_LOG_NAME_STEM=grt_compare_hold_estimate \
	  COMPARE_MODE=estimate $(if $(filter undefined,$(origin COMPARE_RC_FITTED)),,RC_FITTED=$(COMPARE_RC_FITTED)) \
	  COMPARE_OUT=$(abspath $(COMPARE_DIR))/hold_estimate.tsv
	python3 scripts/grt_compare_hold.py $(COMPARE_DIR)/hold_estimate.tsv $(COMPARE_DIR)/hold_extract.tsv \
	  > $(COMPARE_DIR)/hold.rst || { rm -f $(COMPARE_DIR)/hold.rst; exit 1; }

.PHONY: grt-compare-hold

# Setup endpoints of a routed database under a functional SDC at slow with a SPEF, one line each
# (scripts/speed_paths.tcl), grouped by the logic that they cross (scripts/speed_groups.py)
SPEED_ODB ?= $(REV3_ECO_RESULTS)/6_final.odb
SPEED_SPEF ?= $(REV3_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SPEED_SDC ?= constraints/coboconk_rrg_rev4_func.sdc
SPEED_SLACK ?= 0.0
SPEED_OUT ?= build/paths/speed
SPEED_TITLE ?= Setup endpoints at slow
speed-paths:
	mkdir -p $(dir $(SPEED_OUT))
	ODB=$(SPEED_ODB) SPEF=$(SPEED_SPEF) SDC=$(SPEED_SDC) SLACK_MAX=$(SPEED_SLACK) OUT=$(SPEED_OUT).tsv \
	  openroad -exit -no_init -threads 8 scripts/speed_paths.tcl
	python3 scripts/speed_groups.py $(SPEED_OUT).tsv "$(SPEED_TITLE)" > $(SPEED_OUT).rst

.PHONY: speed-paths

# Delay cells and hold buffers by clock pair and by kind (scan shift, SRAM input, functional), with the
# slack between the related clocks, of HOLD_ODB with SPEF_SLOW and SPEF_FAST if given; HOLD_DETAIL names a
# file for each cell's worst hold path
HOLD_ODB ?= $(RESULTS)/6_final.odb
hold-kinds:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_pairs.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(HOLD_ODB)))_hold_kinds \
	  REPORT_ODB=$(abspath $(HOLD_ODB)) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) HOLD_DETAIL=$(HOLD_DETAIL)

.PHONY: hold-kinds
