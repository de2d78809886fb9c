# Revision 4: the 125 MHz speed grade, a full-mask revision with revision 3's function (revision 3's RTL,
# and revision 4's own patches in eco/ applied to a copy), built with its own flow settings
# (flow/config_rev4.mk) as the variants REV4_VARIANT and, after the timing ECO, REV4_ECO_VARIANT

REV4_BUILD ?= build/rev4
REV4_VARIANT ?= rev4
REV4_ECO_VARIANT ?= rev4_eco
REV4_CORES ?= $(NUM_CORES)
REV4_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(REV4_VARIANT)
REV4_ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/coboconk_rrg/$(REV4_ECO_VARIANT)
REV4_MAKE = $(MAKE) --no-print-directory ORFS_CONFIG=flow/config_rev4.mk FLOW_VARIANT=$(REV4_VARIANT) \
  ECO_VARIANT=$(REV4_ECO_VARIANT) NUM_CORES=$(REV4_CORES) REV4_DESIGN=$(abspath $(REV4_BUILD))/design.json

# Revision 3's patches, then revision 4's own, each a change with its reason from the timing report
REV4_PATCHES = $(REV3_PATCHES)

.PHONY: rev4-rtl rev4-synth rev4-floorplan rev4-place rev4-cts rev4-route rev4-final rev4-eco rev4-sdc

# The patched RTL and bench, replaced only where their content changes (scripts/patched_rtl.py)
rev4-rtl:
	python3 scripts/patched_rtl.py $(REV4_BUILD) "$(REV3_FILES)" $(REV4_PATCHES)

# Revision 4's functional SDC from revision 1's, with the periods and setup uncertainties of its limits
rev4-sdc:
	python3 scripts/speed_grade_sdc.py "revision 4" 8.0 0.24 16.0 0.48 \
	  < constraints/coboconk_rrg_func.sdc > constraints/coboconk_rrg_rev4_func.sdc

rev4-synth: rev4-rtl
	$(REV4_MAKE) synth

rev4-floorplan rev4-place rev4-cts rev4-route: rev4-rtl
	$(REV4_MAKE) $(patsubst rev4-%,%,$@)

rev4-final: rev4-rtl
	$(REV4_MAKE) final

rev4-eco: rev4-rtl
	$(REV4_MAKE) eco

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
