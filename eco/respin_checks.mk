# Spare cells that a change takes, counted against the database that the change starts from

RESPIN_GATES_BASE_ODB ?= $(RESPIN_BASE_RESULTS)/6_final.odb
RESPIN_GATES_ODB ?= $(RESPIN_RESULTS)/6_final.odb
RESPIN_GATES_LIMIT ?= 30

.PHONY: respin-gates respin-gates-fails

respin-gates:
	BASE_ODB=$(RESPIN_GATES_BASE_ODB) RESPIN_ODB=$(RESPIN_GATES_ODB) LIMIT=$(RESPIN_GATES_LIMIT) \
	  $(CHECK_OPENROAD) scripts/respin_gates.tcl

# 31 spare gates taken and an existing NAND moved onto other nets must fail, while an inverter put behind
# a taken spare is accepted
respin-gates-fails: BAD_COMMAND = BASE_ODB=$(RESPIN_GATES_BASE_ODB) RESPIN_ODB=$(FAILS)/respin_gates/respin.odb \
  LIMIT=30 $(CHECK_OPENROAD) scripts/respin_gates.tcl
respin-gates-fails: BAD_FAILS = respin_gates respin_repurposed
respin-gates-fails:
	rm -rf $(FAILS)/respin_gates && mkdir -p $(FAILS)/respin_gates
	ODB=$(RESPIN_GATES_BASE_ODB) BAD_ODB=$(FAILS)/respin_gates/respin.odb $(CHECK_OPENROAD) \
	  tests/cases/respin_gates_faults.tcl > $(FAILS)/respin_gates/faults.log 2>&1
	$(expect_failure)
	grep -q 'with a new function: 1 (' $(FAILS)/$@.log
