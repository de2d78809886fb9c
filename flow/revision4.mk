# Revision 4: the 125 MHz speed grade, a full-mask revision with revision 3's function (revision 3's RTL,
# and revision 4's own patches in eco/ applied to a copy), built with its own flow settings
# (flow/config_rev4.mk) as the variants REV4_VARIANT and, after the timing ECO, REV4_ECO_VARIANT

REV4_BUILD ?= build/rev4
REV4_VARIANT ?= rev4
REV4_ECO_VARIANT ?= rev4_eco
# Revision 4 was built and recorded at 6 threads: its global route differs between thread counts
REV4_CORES ?= 6
REV4_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(REV4_VARIANT)
REV4_ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(REV4_ECO_VARIANT)
REV4_MAKE = $(MAKE) --no-print-directory ORFS_CONFIG=flow/config_rev4.mk FLOW_VARIANT=$(REV4_VARIANT) \
  ECO_VARIANT=$(REV4_ECO_VARIANT) NUM_CORES=$(REV4_CORES) REV4_DESIGN=$(abspath $(REV4_BUILD))/design.json

# Revision 3's patches, then revision 4's own, each a change with its reason from the timing report
# eco/rev4_compactor.patch: the compactor's window search starts at flop copies of the head and next
# entries' window flags, not behind the head pointer's slot select (-0.387 ns on revision 3's
# routed database at 8.0 ns, 10 of its 14 failing endpoints, make speed-paths)
REV4_FILES ?= $(REV3_FILES) rtl/request_compactor.sv
REV4_PATCHES ?= $(REV3_PATCHES) eco/rev4_compactor.patch

.PHONY: rev4-rtl rev4-synth rev4-floorplan rev4-place rev4-cts rev4-route rev4-final rev4-eco rev4-sdc

# The patched RTL and bench, replaced only where their content changes (scripts/patched_rtl.py), with a
# design.json that gives the bench and sign-off the 8.0 and 16.0 ns clocks
rev4-rtl:
	python3 scripts/patched_rtl.py $(REV4_BUILD) "$(REV4_FILES)" $(REV4_PATCHES) \
	  --clock clk_core=8.0 --clock clk_ctrl=16.0 --flow flow/config_rev4.mk constraints/coboconk_rrg_rev4_func.sdc

# Nets that took antenna diodes in detailed routing, against the global route's database
.PHONY: rev4-antenna-nets
rev4-antenna-nets:
	BEFORE=$(REV4_RESULTS)/5_1_grt.odb AFTER=$(REV4_RESULTS)/5_route.odb openroad -exit -no_init flow/antenna_nets.tcl \
	  > $(REV4_BUILD)/antenna_nets.tsv
	cat $(REV4_BUILD)/antenna_nets.tsv

# Revision 4's functional SDC from revision 1's, with the periods and setup uncertainties of its limits
rev4-sdc:
	python3 scripts/speed_grade_sdc.py $(REV4_SDC_ARGS) \
	  < constraints/coboconk_rrg_func.sdc > constraints/coboconk_rrg_rev4_func.sdc

# The committed SDC must be what the generator writes, and the check must fail where revision 1's SDC
# has a clock that the generator does not expect
REV4_SDC_ARGS = "revision 4" 8.0 0.24 16.0 0.48
.PHONY: rev4-sdc-check rev4-sdc-check-fails
rev4-sdc-check:
	python3 scripts/speed_grade_sdc.py $(REV4_SDC_ARGS) --check constraints/coboconk_rrg_rev4_func.sdc \
	  < constraints/coboconk_rrg_func.sdc

rev4-sdc-check-fails: BAD_COMMAND = python3 scripts/speed_grade_sdc.py $(REV4_SDC_ARGS) \
  --check constraints/coboconk_rrg_rev4_func.sdc < $(FAILS)/sdc/changed_period.sdc
rev4-sdc-check-fails: BAD_FAILS = speed_grade_sdc
rev4-sdc-check-fails:
	rm -rf $(FAILS)/sdc && mkdir -p $(FAILS)/sdc
	sed 's/-period 8.5106 /-period 8.6 /' constraints/coboconk_rrg_func.sdc > $(FAILS)/sdc/changed_period.sdc
	$(expect_failure)

rev4-synth: rev4-rtl
	$(REV4_MAKE) synth

rev4-floorplan rev4-place rev4-cts rev4-route: rev4-rtl
	$(REV4_MAKE) $(patsubst rev4-%,%,$@)

rev4-final: rev4-rtl
	$(REV4_MAKE) final

# Its antenna repair and fill run in a session of their own (ECO_ANTENNAS_APART, eco_antennas.tcl), the
# route's antenna diodes come off the nets that it routes again (ECO_FREE_DIODES, eco_timing.tcl), and the
# repair stage after the last route, where setup at slow misses on its own extraction, sizes cells on
# the paths under 0.05 ns of slack (ECO_SETUP_SLACK, eco_repair_find.tcl; the flow's setup margin) and
# buffers each clock pin over the ECO's 0.13 ns of slew at slow (ECO_CLOCK_SLEW). Each with its reason in
# runs D and E of record revision-4.
rev4-eco: rev4-rtl
	$(REV4_MAKE) eco ECO_ANTENNAS_APART=1 ECO_FREE_DIODES=1 ECO_SETUP_SLACK=0.05 ECO_CLOCK_SLEW=0.13

# Global placement alone, where synthesis and placement settings are judged
.PHONY: rev4-place-gp rev4-place-compare rev4-globalroute rev4-tree-report
rev4-place-gp: rev4-rtl
	$(REV4_MAKE) synth floorplan
	$(REV4_MAKE) ORFS_TARGET=3_3_place_gp orfs-target

rev4-place-compare: rev4-rtl
	$(REV4_MAKE) run-place-compare

rev4-globalroute: rev4-rtl
	$(REV4_MAKE) globalroute

rev4-tree-report: rev4-rtl
	$(REV4_MAKE) tree-report TREE_REPORT_ODB=$(REV4_RESULTS)/$(or $(TREE_STAGE),4_cts).odb

# The flow's wire estimates for revision 4 (flow/rc_fitted.tcl), fitted to sign-off's extraction of
# revision 3's routed database at slow and fast: revision 3 has the same floorplan, grid and routing
# settings, so its layers carry the same wire. RC_FIT_SIGNOFF is the folder of a whole sign-off run of
# revision 3.
RC_FIT_DEF ?= $(REV3_ECO_RESULTS)/6_final.def
RC_FIT_SIGNOFF ?= $(REV3_SIGNOFF_OUT)
RC_FIT_SOURCE ?= sign-off's extraction of revision 3's routed database (record release-1.1)
SETRC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

.PHONY: rc-fit
rc-fit:
	python3 scripts/rc_fit.py $(RC_FIT_DEF) $(RC_FIT_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(SETRC) 1.12 \
	  --tcl flow/rc_fitted.tcl.new --corner slow --source "$(RC_FIT_SOURCE)"
	python3 scripts/rc_fit.py $(RC_FIT_DEF) $(RC_FIT_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(SETRC) 0.88 \
	  --tcl flow/rc_fitted.tcl.new --corner fast --source "$(RC_FIT_SOURCE)" --append
	mv flow/rc_fitted.tcl.new flow/rc_fitted.tcl

# Sign-off of revision 4 on its ECO's database in both modes, with the project's checks on that database
# (sign-off's extracted parasitics for the tree) and on revision 4's RTL
REV4_SIGNOFF = signoff run signoff/coboconk_rrg_rev4.toml -D build=$(REV4_BUILD) -D results=$(REV4_ECO_RESULTS)
REV4_SIGNOFF_OUT ?= build/signoff/rev4
REV4_ODB = $(REV4_ECO_RESULTS)/6_final.odb
# Revision 3's clock gates: revision 4 adds none
REV4_CLOCK_GATES = $(REV3_CLOCK_GATES)

.PHONY: rev4-signoff rev4-checks rev4-signoff-record rev4-function rev4-rtl-checks signoff-revision-4

signoff-revision-4:
	@status=0; \
	$(MAKE) --no-print-directory rev4-eco || exit 1; \
	$(MAKE) --no-print-directory rev4-signoff || status=1; \
	exit $$status

rev4-signoff: rev4-rtl
	@status=0; \
	$(REV4_SIGNOFF) -j $(REV4_CORES) --out $(REV4_SIGNOFF_OUT) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory rev4-checks || status=1; \
	exit $$status

rev4-checks: rev4-rtl
	SPEF_SLOW=$(REV4_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(REV4_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  $(MAKE) --no-print-directory -j 1 -k checks CHECK_BUILD=build/checks/rev4 CHECK_RESULTS=$(REV4_RESULTS) \
	  CHECK_TREE_ODB=$(REV4_ODB) CHECK_FINAL_ODB=$(REV4_ODB) CHECK_SCAN_ODB=$(REV4_ODB) \
	  CHECK_SPARE_ODB=$(REV4_ODB) CHECK_GDS=$(REV4_ECO_RESULTS)/6_final.gds \
	  CHECK_NETLIST=$(REV4_RESULTS)/1_2_yosys.v CHECK_DESIGN=$(REV4_BUILD)/design.json \
	  CLOCK_GATES=$(REV4_CLOCK_GATES) SDC=$(CURDIR)/constraints/coboconk_rrg_rev4_func.sdc

# Revision 4's figures written to runs/signoff.csv, after a change that moves them
rev4-signoff-record: rev4-rtl
	$(REV4_SIGNOFF) -j $(REV4_CORES) --out build/signoff/rev4_record --record

# Revision 4's bench at 8.0 ns, coverage and mutants on its RTL, for CI
rev4-function: rev4-rtl
	$(REV4_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/rev4_function

# The four-state and test-mode checks on revision 4's RTL, for CI
rev4-rtl-checks: rev4-rtl
	$(MAKE) --no-print-directory -k check-xcheck check-testmode CHECK_BUILD=build/checks/rev4 \
	  CHECK_DESIGN=$(REV4_BUILD)/design.json CLOCK_GATES=$(REV4_CLOCK_GATES)

# Revision 4's bench on a copy of its RTL whose chain-half flags are not reset, which sign-off's mutant check
# also draws. The bench must fail, and on the marker bound of the first event after a core reset.
REV4_BENCH_FAULT = $(FAILS)/rev4_unreset_flags
.PHONY: rev4-bench-reset-fails
rev4-bench-reset-fails: rev4-rtl
	rm -rf $(REV4_BENCH_FAULT) && mkdir -p $(REV4_BENCH_FAULT)/rtl
	sed -f tests/cases/sweeper_unreset_touched.sed $(REV4_BUILD)/rtl/chain_sweeper.sv \
	  > $(REV4_BENCH_FAULT)/rtl/chain_sweeper.sv
	! cmp -s $(REV4_BUILD)/rtl/chain_sweeper.sv $(REV4_BENCH_FAULT)/rtl/chain_sweeper.sv
	sed 's#"$(REV4_BUILD)/rtl/chain_sweeper.sv"#"$(REV4_BENCH_FAULT)/rtl/chain_sweeper.sv"#' $(REV4_BUILD)/design.json \
	  > $(REV4_BENCH_FAULT)/design.json
	grep -q '"$(REV4_BENCH_FAULT)/rtl/chain_sweeper.sv"' $(REV4_BENCH_FAULT)/design.json
	@if signoff run signoff/coboconk_rrg_rev4.toml -D build=$(REV4_BENCH_FAULT) --only design,bench \
	  --out $(REV4_BENCH_FAULT)/signoff > $(REV4_BENCH_FAULT)/signoff.log 2>&1; then \
	  cat $(REV4_BENCH_FAULT)/signoff.log; echo "CHECK $@ FAIL the bench passed on its bad input"; exit 1; \
	fi; \
	grep '^PASS  design' $(REV4_BENCH_FAULT)/signoff.log || { echo "CHECK $@ FAIL the design check did not pass"; exit 1; }; \
	grep -h 'after a core reset .*EOE_LATENCY_MAX [0-9]*, expected' $(REV4_BENCH_FAULT)/signoff/bench/run.*.log \
	  || { echo "CHECK $@ FAIL no failure of the marker bound after a core reset"; exit 1; }; \
	echo "CHECK $@ PASS the bench failed on its bad input"

# Hand-off views of revision 4, and its drop-in check against revision 1's LEF
REV4_VIEWS_DIR ?= build/views/revision_4

.PHONY: rev4-views rev4-views-only rev4-check-lef

rev4-views: rev4-views-only
	$(MAKE) --no-print-directory rev4-check-lef

rev4-views-only:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(REV4_ECO_RESULTS)/6_final.odb VIEWS_DIR=$(REV4_VIEWS_DIR) \
	  VIEWS_LOG=views_rev4 VIEWS_REVISION_3_ODB= VIEWS_REVISION_4_ODB=$(REV4_ECO_RESULTS)/6_final.odb \
	  CHECK_BUILD=build/checks/rev4 FUNC_SDC=$(CURDIR)/constraints/coboconk_rrg_rev4_func.sdc

rev4-check-lef:
	BASE_LEF=$(REV1_LEF) LEF=$(REV4_VIEWS_DIR)/coboconk_rrg.lef $(CHECK_PYTHON) scripts/lef_compare.py
