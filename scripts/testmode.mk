# Test-mode clocking through every clock gate, and its failure on an inverted test enable

.PHONY: check-testmode check-testmode-fails

check-testmode:
	BUILD_DIR=$(CHECK_BUILD)/testmode $(CHECK_PYTHON) scripts/testmode.py

# One gate whose test enable is inverted, which the bench's runs pass
check-testmode-fails: BAD_COMMAND = RTL_DIR=$(FAILS)/testmode/rtl BUILD_DIR=$(FAILS)/testmode \
  $(CHECK_PYTHON) scripts/testmode.py
check-testmode-fails: BAD_FAILS = testmode_clock_gates testmode
check-testmode-fails:
	rm -rf $(FAILS)/testmode && mkdir -p $(FAILS)/testmode
	cp -r rtl $(FAILS)/testmode/rtl
	sed -i -f tests/cases/testmode_inverted_test_enable.sed $(FAILS)/testmode/rtl/lane_rotator.sv
	! cmp -s rtl/lane_rotator.sv $(FAILS)/testmode/rtl/lane_rotator.sv
	$(expect_failure)
	grep -q '^CHECK testmode_bench PASS' $(FAILS)/$@.log
	grep -q 'g_bank\[4\]\.u_bank_gate\.u_cell.* passed 0 of 16 clock edges' $(FAILS)/$@.log
