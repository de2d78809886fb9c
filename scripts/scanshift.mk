# Scan shift simulation through every chain of the database, and its failure on broken chains

CHECK_SCAN_ODB ?= $(CHECK_RESULTS)/6_final.odb

.PHONY: check-scanshift check-scanshift-fails

check-scanshift:
	ODB=$(CHECK_SCAN_ODB) BUILD_DIR=$(CHECK_BUILD)/scanshift OPENROAD="$(CHECK_OPENROAD)" \
	  $(CHECK_PYTHON) scripts/scanshift.py

check-scanshift-fails: BAD_COMMAND = ODB=$(FAILS)/scanshift/broken.odb BUILD_DIR=$(FAILS)/scanshift \
  OPENROAD="$(CHECK_OPENROAD)" $(CHECK_PYTHON) scripts/scanshift.py
check-scanshift-fails: BAD_FAILS = scan_chain_2 scan_chain_5 scan_chains scan_shift
check-scanshift-fails:
	rm -rf $(FAILS)/scanshift && mkdir -p $(FAILS)/scanshift
	ODB=$(CHECK_SCAN_ODB) BAD_ODB=$(FAILS)/scanshift/broken.odb $(CHECK_OPENROAD) \
	  tests/cases/scanshift_faults.tcl > $(FAILS)/scanshift/faults.log 2>&1
	$(expect_failure)
	grep -q 'SCD of .* driven by sg13g2_tielo' $(FAILS)/$@.log
