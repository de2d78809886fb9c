# Hand-off views of the block from the final routed database

VIEWS_DIR ?= build/views
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_CORNERS = slow typ fast
VIEWS_LOG ?= views
VIEWS_OPENROAD ?= openroad -exit -no_init -threads 4

VIEWS_RUN = $(ORFS) run VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEWS_TIMING = $(addprefix views-timing-,$(VIEWS_CORNERS))

VIEWS_CHECK = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  $(VIEWS_OPENROAD) scripts/views_check.tcl

.PHONY: views views-prepare views-abstract views-spares views-check views-check-fails $(VIEWS_TIMING)

views: views-abstract views-spares $(VIEWS_TIMING)
	$(VIEWS_CHECK)
	$(MAKE) --no-print-directory views-check-fails

views-check:
	$(VIEWS_CHECK)

# The view check on a damaged copy of the views must fail on the file set first, and with all files
# present on the SDC and the spare-cell map
views-check-fails: BAD_COMMAND = VIEWS_DIR=$(FAILS)/views VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  $(VIEWS_OPENROAD) scripts/views_check.tcl
views-check-fails: BAD_FAILS = views_files
views-check-fails:
	sh tests/cases/views_faults.sh $(VIEWS_DIR) $(FAILS)/views
	$(expect_failure)
	cp $(VIEWS_DIR)/coboconk_rrg.typ.lib $(FAILS)/views/
	$(MAKE) --no-print-directory views-check-fails-content

views-check-fails-content: BAD_COMMAND = VIEWS_DIR=$(FAILS)/views VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  $(VIEWS_OPENROAD) scripts/views_check.tcl
views-check-fails-content: BAD_FAILS = views_sdc views_spares
views-check-fails-content:
	$(expect_failure)

# Old views are removed first, so that a session that fails can't leave a stale file behind
views-prepare:
	@test -s $(VIEWS_ODB) || { echo "$(VIEWS_ODB) is missing: the flow has not finished"; exit 1; }
	@test -s $(VIEWS_GDS) || { echo "$(VIEWS_GDS) is missing: the flow has not finished"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/coboconk_rrg*
	cp $(VIEWS_GDS) $(VIEWS_DIR)/coboconk_rrg.gds
	cp constraints/coboconk_rrg_func.sdc constraints/coboconk_rrg_scan.sdc $(VIEWS_DIR)/

# One OpenROAD session for the abstract and netlists, and one for each timing corner
views-abstract: views-prepare
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_abstract.tcl \
	  RUN_LOG_NAME_STEM=$(VIEWS_LOG)_abstract CORNERS=slow

# The spare-cell map, with each spare's use, from the spare-cell check. A failing judgement of the spares
# (the share, while it is open) is shown but does not hold back the map, which views_check.tcl compares
# with the database.
views-spares: views-prepare
	ODB=$(VIEWS_ODB) MAP=$(abspath $(VIEWS_DIR))/coboconk_rrg.spares.tsv $(CHECK_OPENROAD) scripts/spares.tcl \
	  || echo "views: the spare-cell check fails on $(VIEWS_ODB); its map is kept"
	test -s $(VIEWS_DIR)/coboconk_rrg.spares.tsv

$(VIEWS_TIMING): views-timing-%: views-prepare
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=$(VIEWS_LOG)_$* CORNERS=$*
