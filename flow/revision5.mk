# Revision 5: the compact derivative of the 125 MHz grade, revision 4's RTL with one patch of its own and
# revision 4's constraints in a smaller outline, built with its own flow settings (flow/config_rev5.mk) as the
# variants REV5_VARIANT and, after the timing ECO, REV5_ECO_VARIANT

REV5_BUILD ?= build/rev5
REV5_VARIANT ?= rev5
REV5_ECO_VARIANT ?= rev5_eco
REV5_CORES ?= 6
REV5_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(REV5_VARIANT)
REV5_ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(REV5_ECO_VARIANT)
REV5_MAKE = $(MAKE) --no-print-directory ORFS_CONFIG=flow/config_rev5.mk FLOW_VARIANT=$(REV5_VARIANT) \
  ECO_VARIANT=$(REV5_ECO_VARIANT) NUM_CORES=$(REV5_CORES) REV5_DESIGN=$(abspath $(REV5_BUILD))/design.json

# Revision 4's RTL and SDC, with revision 5's own patch in eco/, a change with its reason:
# eco/rev5_event_close.patch: the latency monitor ends an event in the first cycle in which obj_ready could
# rise again, for an object or for a marker that waits, so that EVENT_CYCLES_MAX loses no event whose next
# marker is taken before an object could be (at LANES = 4, make lanes4-bench and lanes4-bench-fails)
REV5_FILES ?= $(REV4_FILES) rtl/obj_in.sv rtl/latency_monitor.sv
REV5_PATCHES ?= $(REV4_PATCHES) eco/rev5_event_close.patch
REV5_SDC = constraints/coboconk_rrg_rev4_func.sdc

.PHONY: rev5-rtl rev5-synth rev5-floorplan rev5-place rev5-cts rev5-route rev5-final rev5-eco

rev5-rtl:
	python3 scripts/patched_rtl.py $(REV5_BUILD) "$(REV5_FILES)" $(REV5_PATCHES) \
	  --clock clk_core=8.0 --clock clk_ctrl=16.0 --flow flow/config_rev5.mk $(REV5_SDC)

rev5-synth: rev5-rtl
	$(REV5_MAKE) synth

rev5-floorplan rev5-place rev5-cts rev5-route: rev5-rtl
	$(REV5_MAKE) $(patsubst rev5-%,%,$@)

rev5-final: rev5-rtl
	$(REV5_MAKE) final

# Revision 4's ECO settings (flow/revision4.mk), and the core clock's skew and latest sink brought in on the
# repair stage's extraction (ECO_CLOCK_SKEW, ECO_CLOCK_LATEST, eco_repair_find.tcl), with 0.1 ns of the skew
# limit and 0.05 ns of the insertion limit left for the difference between that extraction and sign-off's,
# and every pin within 5% of its capacitance limit buffered for the same reason (ECO_CAP_MARGIN). A clock
# pin with a slow edge, or one that a buffer serves alone and late, moves to a leaf of its own clock root
# within 50 um before any buffer is put ahead of it (ECO_CLOCK_REHANG).
rev5-eco: rev5-rtl
	$(REV5_MAKE) eco ECO_ANTENNAS_APART=1 ECO_FREE_DIODES=1 ECO_SETUP_SLACK=0.05 ECO_CLOCK_SLEW=0.13 \
	  ECO_CLOCK_SKEW=0.5 ECO_CLOCK_LATEST=2.95 ECO_CAP_MARGIN=5 ECO_REPAIR_ROUNDS=4 ECO_CLOCK_REHANG=50

# Global placement and global route alone, where the floorplan and the settings are judged
.PHONY: rev5-place-gp rev5-globalroute rev5-tree-report rev5-place-report rev5-channels
rev5-place-gp: rev5-rtl
	$(REV5_MAKE) synth floorplan
	$(REV5_MAKE) ORFS_TARGET=3_3_place_gp orfs-target

rev5-globalroute: rev5-rtl
	$(REV5_MAKE) globalroute

rev5-tree-report: rev5-rtl
	$(REV5_MAKE) tree-report TREE_REPORT_ODB=$(REV5_RESULTS)/$(or $(TREE_STAGE),4_cts).odb

rev5-place-report: rev5-rtl
	$(REV5_MAKE) place-report

# Feed points of revision 5's IR-drop analysis, from its floorplan's TopMetal1 straps
.PHONY: rev5-power-sources
rev5-power-sources: rev5-rtl
	$(REV5_MAKE) floorplan
	mkdir -p build/power
	ODB=$(REV5_RESULTS)/2_floorplan.odb OUT=build/power/coboconk_rrg_rev5.power.toml \
	  openroad -exit -no_init scripts/power_sources.tcl

# Sign-off of revision 5 on its ECO's database in both modes, with the project's checks on that database
# (sign-off's extracted parasitics for the tree) and on its RTL
REV5_SIGNOFF = signoff run signoff/coboconk_rrg_rev5.toml -D build=$(REV5_BUILD) -D results=$(REV5_ECO_RESULTS)
REV5_SIGNOFF_OUT ?= build/signoff/rev5
REV5_ODB = $(REV5_ECO_RESULTS)/6_final.odb
REV5_CLOCK_GATES = $(REV4_CLOCK_GATES)

.PHONY: rev5-signoff rev5-checks rev5-signoff-record rev5-function rev5-rtl-checks signoff-revision-5

signoff-revision-5:
	@status=0; \
	$(MAKE) --no-print-directory rev5-eco || exit 1; \
	$(MAKE) --no-print-directory rev5-signoff || status=1; \
	exit $$status

rev5-signoff: rev5-rtl rev5-power-sources
	@status=0; \
	$(REV5_SIGNOFF) -j $(REV5_CORES) --out $(REV5_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory rev5-checks || status=1; \
	exit $$status

rev5-checks: rev5-rtl
	SPEF_SLOW=$(REV5_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(REV5_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  $(MAKE) --no-print-directory -j 1 -k checks CHECK_BUILD=build/checks/rev5 CHECK_RESULTS=$(REV5_RESULTS) \
	  CHECK_TREE_ODB=$(REV5_ODB) CHECK_FINAL_ODB=$(REV5_ODB) CHECK_SCAN_ODB=$(REV5_ODB) \
	  CHECK_SPARE_ODB=$(REV5_ODB) CHECK_GDS=$(REV5_ECO_RESULTS)/6_final.gds \
	  CHECK_NETLIST=$(REV5_RESULTS)/1_2_yosys.v CHECK_DESIGN=$(REV5_BUILD)/design.json \
	  CLOCK_GATES=$(REV5_CLOCK_GATES) SDC=$(CURDIR)/$(REV5_SDC) \
	  UTILIZATION_TARGET=60 FLOW_CONFIG=flow/config_rev5.mk

rev5-signoff-record: rev5-rtl rev5-power-sources
	$(REV5_SIGNOFF) -j $(REV5_CORES) --out build/signoff/rev5_record --record

rev5-function: rev5-rtl
	$(REV5_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/rev5_function

rev5-rtl-checks: rev5-rtl
	$(MAKE) --no-print-directory -k check-xcheck check-testmode CHECK_BUILD=build/checks/rev5 \
	  CHECK_DESIGN=$(REV5_BUILD)/design.json CLOCK_GATES=$(REV5_CLOCK_GATES)

# Routing demand across each channel between the SRAMs (scripts/channel_demand.tcl)
# The bands are cut at the middle gap's centre, where revision 4's were busiest, and halfway to each end
CHANNEL_ODB ?= $(REV5_ECO_RESULTS)/6_final.odb
rev5-channels:
	mkdir -p build/channels
	ODB=$(CHANNEL_ODB) OUT=build/channels/rev5_$(basename $(notdir $(CHANNEL_ODB))).tsv BAND_X="700 1455 2100" \
	  openroad -exit -no_init -threads 4 scripts/channel_demand.tcl

# Hand-off views of revision 5, and the check of its LEF against its own final DEF, since it does not drop
# into revision 1's place
REV5_VIEWS_DIR ?= build/views/revision_5
REV5_LEF = $(REV5_VIEWS_DIR)/coboconk_rrg.lef
REV5_DEF = $(REV5_ECO_RESULTS)/6_final.def
REV5_LEF_FAILS = $(FAILS)/lef_outline

.PHONY: rev5-views rev5-views-only rev5-check-lef rev5-check-lef-fails
.PHONY: rev5-check-lef-narrow rev5-check-lef-obj-east rev5-check-lef-strap

rev5-views: rev5-views-only
	$(MAKE) --no-print-directory rev5-check-lef rev5-check-lef-fails

rev5-views-only:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(REV5_ECO_RESULTS)/6_final.odb VIEWS_DIR=$(REV5_VIEWS_DIR) \
	  VIEWS_LOG=views_rev5 VIEWS_REVISION_3_ODB= VIEWS_REVISION_4_ODB= \
	  VIEWS_REVISION_5_ODB=$(REV5_ECO_RESULTS)/6_final.odb CHECK_BUILD=build/checks/rev5 \
	  FUNC_SDC=$(CURDIR)/constraints/coboconk_rrg_rev4_func.sdc

rev5-check-lef:
	LEF=$(REV5_LEF) DEF=$(REV5_DEF) $(CHECK_PYTHON) scripts/lef_outline.py

# Bad copies of revision 5's LEF, each of which must fail its own item
rev5-check-lef-fails:
	rm -rf $(REV5_LEF_FAILS) && mkdir -p $(REV5_LEF_FAILS)
	$(CHECK_PYTHON) tests/cases/lef_outline_faults.py $(REV5_LEF) $(REV5_LEF_FAILS)
	$(MAKE) --no-print-directory rev5-check-lef-narrow rev5-check-lef-obj-east rev5-check-lef-strap

rev5-check-lef-narrow: BAD_COMMAND = LEF=$(REV5_LEF_FAILS)/narrow_outline.lef DEF=$(REV5_DEF) \
  $(CHECK_PYTHON) scripts/lef_outline.py
rev5-check-lef-narrow: BAD_FAILS = lef_outline
rev5-check-lef-narrow:
	$(expect_failure)

rev5-check-lef-obj-east: BAD_COMMAND = LEF=$(REV5_LEF_FAILS)/east_obj_pin.lef DEF=$(REV5_DEF) \
  $(CHECK_PYTHON) scripts/lef_outline.py
rev5-check-lef-obj-east: BAD_FAILS = lef_pin_edges
rev5-check-lef-obj-east:
	$(expect_failure)

rev5-check-lef-strap: BAD_COMMAND = LEF=$(REV5_LEF_FAILS)/removed_strap.lef DEF=$(REV5_DEF) \
  $(CHECK_PYTHON) scripts/lef_outline.py
rev5-check-lef-strap: BAD_FAILS = lef_supply
rev5-check-lef-strap:
	$(expect_failure)

# Revision 5 in CI: the flow through global placement, the floorplan and scan targets at its 60%, and
# the early sign-off of the placed database
.PHONY: rev5-ci
rev5-ci: rev5-place-gp rev5-power-sources
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(REV5_RESULTS)/3_3_place_gp.odb \
	  CHECK_RESULTS=$(REV5_RESULTS) UTILIZATION_TARGET=60 FLOW_CONFIG=flow/config_rev5.mk
	$(REV5_SIGNOFF) --early $(REV5_RESULTS)/3_3_place_gp.odb --out build/signoff/rev5_early

# The bench at LANES = 4, the smallest accepted configuration, on revision 5's RTL: all of its runs, on a copy
# of the top with LANES = 4 (scripts/bench_variant.py), through sign-off's design and bench checks
LANES4_BUILD = build/lanes4
.PHONY: lanes4-bench lanes4-bench-fails lanes4-bench-fails-one
lanes4-bench: rev5-rtl
	python3 scripts/bench_variant.py $(REV5_BUILD)/design.json $(LANES4_BUILD)/revision_5 4
	signoff run signoff/coboconk_rrg_rev5.toml -D build=$(LANES4_BUILD)/revision_5 --only design,bench \
	  --out $(LANES4_BUILD)/revision_5/signoff

# The marker hold-off run at LANES = 4 must fail on revision 4's RTL, which does not have
# eco/rev5_event_close.patch, on the event that an empty event's marker follows; and on revision 5's RTL with
# obj_in.sv as before the patch, on the latency monitor's assertion that no beat is taken while an event closes
lanes4-bench-fails: rev4-rtl rev5-rtl
	python3 scripts/bench_variant.py $(REV4_BUILD)/design.json $(LANES4_BUILD)/revision_4 4 --tests holdoff
	$(MAKE) --no-print-directory lanes4-bench-fails-one LANES4_FAULT=$(LANES4_BUILD)/revision_4 \
	  LANES4_CONFIG=signoff/coboconk_rrg_rev4.toml \
	  LANES4_MESSAGE='and an empty event: EVENT_CYCLES_MAX [0-9]*, expected'
	python3 scripts/bench_variant.py $(REV5_BUILD)/design.json $(LANES4_BUILD)/revision_5_before 4 --tests holdoff \
	  --file $(REV5_BUILD)/rtl/obj_in.sv=rtl/obj_in.sv
	$(MAKE) --no-print-directory lanes4-bench-fails-one LANES4_FAULT=$(LANES4_BUILD)/revision_5_before \
	  LANES4_CONFIG=signoff/coboconk_rrg_rev5.toml LANES4_MESSAGE='no_beat_while_closing'

lanes4-bench-fails-one:
	@if signoff run $(LANES4_CONFIG) -D build=$(LANES4_FAULT) --only design,bench --out $(LANES4_FAULT)/signoff \
	  > $(LANES4_FAULT)/signoff.log 2>&1; then \
	  cat $(LANES4_FAULT)/signoff.log; echo "CHECK lanes4-bench-fails FAIL the bench passed on $(LANES4_FAULT)"; exit 1; \
	fi; \
	grep '^PASS  design' $(LANES4_FAULT)/signoff.log || { echo "CHECK lanes4-bench-fails FAIL the design check did not pass"; exit 1; }; \
	grep -h '$(LANES4_MESSAGE)' $(LANES4_FAULT)/signoff/bench/run.*.log \
	  || { echo "CHECK lanes4-bench-fails FAIL no '$(LANES4_MESSAGE)' on $(LANES4_FAULT)"; exit 1; }; \
	echo "CHECK lanes4-bench-fails PASS the bench failed on $(LANES4_FAULT)"
