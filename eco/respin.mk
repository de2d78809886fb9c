# Metal-only respin: revision 2 (change A) on the routed database of RESPIN_BASE (revision 1, the timing
# ECO's), written as the variant RESPIN_VARIANT

RESPIN_BASE ?= $(ECO_VARIANT)
RESPIN_VARIANT ?= respin
RESPIN_BUILD ?= build/respin
RESPIN_DESIGN = ihp-sg13g2/coboconk_rrg
RESPIN_BASE_RESULTS = $(WORK_HOME)/results/$(RESPIN_DESIGN)/$(RESPIN_BASE)
RESPIN_RESULTS = $(WORK_HOME)/results/$(RESPIN_DESIGN)/$(RESPIN_VARIANT)
RESPIN_ORFS = $(ORFS) FLOW_VARIANT=$(RESPIN_VARIANT)
RESPIN_SIGNOFF = signoff run signoff/coboconk_rrg_respin.toml -D build=$(RESPIN_BUILD) \
  -D base=$(RESPIN_BASE_RESULTS) -D results=$(RESPIN_RESULTS)

.PHONY: respin-rtl respin-synth respin respin-xor respin-xor-fails respin-xor-empty-fails respin-xor-cases
.PHONY: respin-equiv respin-signoff respin-views

# Patched RTL, and the design description that takes it in place of the base's file
respin-rtl:
	rm -rf $(RESPIN_BUILD)/rtl $(RESPIN_BUILD)/tb
	mkdir -p $(RESPIN_BUILD)/rtl $(RESPIN_BUILD)/tb
	patch -s -o - rtl/chain_sweeper.sv < eco/respin_a.patch > $(RESPIN_BUILD)/rtl/chain_sweeper.sv
	patch -s -o - tb/coboconk_rrg_tb.sv < eco/respin_a_bench.patch > $(RESPIN_BUILD)/tb/coboconk_rrg_tb.sv
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  patched = dict(arg.split("=") for arg in sys.argv[1:]); \
	  design["files"] = [patched.get(name, name) for name in design["files"]]; \
	  design["bench"]["files"] = [patched.get(name, name) for name in design["bench"]["files"]]; \
	  json.dump(design, sys.stdout, indent=2)' \
	  rtl/chain_sweeper.sv=$(RESPIN_BUILD)/rtl/chain_sweeper.sv \
	  tb/coboconk_rrg_tb.sv=$(RESPIN_BUILD)/tb/coboconk_rrg_tb.sv > $(RESPIN_BUILD)/design.json

# Netlist of the patched RTL, which sign-off's equivalence takes as the synthesised one
respin-synth: respin-rtl
	mkdir -p $(RESPIN_RESULTS) $(WORK_HOME)/logs/$(RESPIN_DESIGN)/$(RESPIN_VARIANT)
	$(RESPIN_ORFS) VERILOG_FILES="$$(python3 -c 'import json, sys; \
	  print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[2]))["files"]))' \
	  $(CURDIR) $(RESPIN_BUILD)/design.json)" do-yosys-canonicalize do-yosys

# The spare rewiring on the base's routed database, then the flow's final report and GDS
respin:
	test -f $(RESPIN_BASE_RESULTS)/6_final.odb -a -f $(RESPIN_BASE_RESULTS)/6_final.gds
	for folder in results objects reports logs; do mkdir -p $(WORK_HOME)/$$folder/$(RESPIN_DESIGN)/$(RESPIN_VARIANT); done
	cp -r $(WORK_HOME)/objects/$(RESPIN_DESIGN)/$(RESPIN_BASE)/. $(WORK_HOME)/objects/$(RESPIN_DESIGN)/$(RESPIN_VARIANT)/
	cp $(WORK_HOME)/reports/$(RESPIN_DESIGN)/$(RESPIN_BASE)/spare_cells.tsv $(WORK_HOME)/reports/$(RESPIN_DESIGN)/$(RESPIN_VARIANT)/
	cp $(RESPIN_BASE_RESULTS)/6_final.odb $(RESPIN_BASE_RESULTS)/6_final.sdc $(RESPIN_RESULTS)/
	$(RESPIN_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/respin.tcl RUN_LOG_NAME_STEM=6_0_respin
	rm -f $(RESPIN_RESULTS)/6_final.odb $(RESPIN_RESULTS)/6_final.sdc
	cp $(RESPIN_RESULTS)/6_1_fill.sdc $(RESPIN_RESULTS)/6_final.sdc
	$(RESPIN_ORFS) do-6_report
	$(RESPIN_ORFS) do-gds

# Every layer through Cont equal to the base's, and the interconnect changed
respin-xor:
	BASE_GDS=$(RESPIN_BASE_RESULTS)/6_final.gds RESPIN_GDS=$(RESPIN_RESULTS)/6_final.gds \
	  $(CHECK_PYTHON) scripts/respin_xor.py

# A contact moved by 0.1 um must fail the XOR, and so must a layout with nothing drawn
respin-xor-fails: BAD_COMMAND = BASE_GDS=$(FAILS)/respin_xor/base.gds RESPIN_GDS=$(FAILS)/respin_xor/moved.gds \
  $(CHECK_PYTHON) scripts/respin_xor.py
respin-xor-fails: BAD_FAILS = respin_xor_front
respin-xor-fails: respin-xor-cases
	$(expect_failure)

respin-xor-empty-fails: BAD_COMMAND = BASE_GDS=$(FAILS)/respin_xor/base.gds RESPIN_GDS=$(FAILS)/respin_xor/empty.gds \
  $(CHECK_PYTHON) scripts/respin_xor.py
respin-xor-empty-fails: BAD_FAILS = respin_xor_inputs
respin-xor-empty-fails: respin-xor-cases
	$(expect_failure)

respin-xor-cases:
	rm -rf $(FAILS)/respin_xor && mkdir -p $(FAILS)/respin_xor
	$(CHECK_PYTHON) tests/cases/respin_xor_pair.py $(FAILS)/respin_xor

# Equivalence of the respin's netlist with the patched RTL and its synthesis, and the frozen base layers,
# once respin and respin-synth have run
respin-equiv: respin-rtl
	$(RESPIN_SIGNOFF) --only lock,design,equiv,rtl,frozen --out $(RESPIN_BUILD)/signoff_equiv

respin-signoff: respin-rtl
	$(RESPIN_SIGNOFF) -j $(NUM_CORES) --out build/signoff/respin $(SIGNOFF_RECORD)

# The respin's figures written to runs/signoff.csv, after a change that moves them
respin-signoff-record: respin-rtl
	$(RESPIN_SIGNOFF) -j $(NUM_CORES) --out build/signoff/respin_record --record

# Hand-off views of revision 2, beside revision 1's. Each revision's views have a check folder of their
# own, which holds the damaged copy that views-check-fails writes, since make signoff builds the views of
# revisions 1, 2 and 2 with change B side by side.
RESPIN_VIEWS_DIR ?= build/views/revision_2
respin-views:
	$(MAKE) views VIEWS_ODB=$(RESPIN_RESULTS)/6_final.odb VIEWS_DIR=$(RESPIN_VIEWS_DIR) VIEWS_LOG=views_respin \
	  CHECK_BUILD=build/checks/respin

# Change B on top of change A: the RTL and bench with both patches, and the design description that takes
# them in place of the base's files
RESPIN_B_BUILD ?= build/respin_b
RESPIN_B_CONFIG ?= signoff/coboconk_rrg_respin_b.toml
RESPIN_B_FILES = rtl/chain_sweeper.sv rtl/region_expander.sv rtl/ctrl_regs.sv rtl/coboconk_rrg.sv tb/coboconk_rrg_tb.sv

.PHONY: respin-b-rtl respin-b-bench

respin-b-rtl:
	rm -rf $(RESPIN_B_BUILD)/rtl $(RESPIN_B_BUILD)/tb
	mkdir -p $(RESPIN_B_BUILD)/rtl $(RESPIN_B_BUILD)/tb
	for file in $(RESPIN_B_FILES); do cp $$file $(RESPIN_B_BUILD)/$$file; done
	patch -s -p1 -d $(RESPIN_B_BUILD) < eco/respin_a.patch
	patch -s -p1 -d $(RESPIN_B_BUILD) < eco/respin_a_bench.patch
	patch -s -p1 -d $(RESPIN_B_BUILD) < eco/respin_b.patch
	patch -s -p1 -d $(RESPIN_B_BUILD) < eco/respin_b_bench.patch
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  patched = dict(arg.split("=") for arg in sys.argv[1:]); \
	  design["files"] = [patched.get(name, name) for name in design["files"]]; \
	  design["bench"]["files"] = [patched.get(name, name) for name in design["bench"]["files"]]; \
	  json.dump(design, sys.stdout, indent=2)' \
	  $(foreach file,$(RESPIN_B_FILES),$(file)=$(RESPIN_B_BUILD)/$(file)) > $(RESPIN_B_BUILD)/design.json

# The bench on the patched copy
respin-b-bench: respin-b-rtl
	signoff run $(RESPIN_B_CONFIG) -D build=$(RESPIN_B_BUILD) --only design,bench -j $(NUM_CORES) \
	  --out $(RESPIN_B_BUILD)/signoff_bench

# Change B on revision 2's routed database (RESPIN_B_BASE, change A's), written as the variant
# RESPIN_B_VARIANT and compared with revision 1 (RESPIN_BASE) where the layers must stay as they were
RESPIN_B_BASE ?= $(RESPIN_VARIANT)
RESPIN_B_VARIANT ?= respin_b
RESPIN_B_BASE_RESULTS = $(WORK_HOME)/results/$(RESPIN_DESIGN)/$(RESPIN_B_BASE)
RESPIN_B_RESULTS = $(WORK_HOME)/results/$(RESPIN_DESIGN)/$(RESPIN_B_VARIANT)
RESPIN_B_ORFS = $(ORFS) FLOW_VARIANT=$(RESPIN_B_VARIANT)
RESPIN_B_SIGNOFF = signoff run $(RESPIN_B_CONFIG) -D build=$(RESPIN_B_BUILD) -D original=$(RESPIN_BASE_RESULTS) \
  -D base=$(RESPIN_B_BASE_RESULTS) -D results=$(RESPIN_B_RESULTS)

.PHONY: respin-b respin-b-synth respin-b-xor respin-b-equiv respin-b-signoff respin-b-signoff-record
.PHONY: respin-b-gates respin-b-views

# Netlist of the RTL with both changes, which sign-off's equivalence takes as the synthesised one
respin-b-synth: respin-b-rtl
	mkdir -p $(RESPIN_B_RESULTS) $(WORK_HOME)/logs/$(RESPIN_DESIGN)/$(RESPIN_B_VARIANT)
	$(RESPIN_B_ORFS) VERILOG_FILES="$$(python3 -c 'import json, os, sys; \
	  print(" ".join(os.path.join(sys.argv[1], name) for name in json.load(open(sys.argv[2]))["files"]))' \
	  $(CURDIR) $(RESPIN_B_BUILD)/design.json)" do-yosys-canonicalize do-yosys

# The spare rewiring on revision 2's routed database, then the flow's final report and GDS
respin-b:
	test -f $(RESPIN_B_BASE_RESULTS)/6_final.odb -a -f $(RESPIN_B_BASE_RESULTS)/6_final.gds
	for folder in results objects reports logs; do mkdir -p $(WORK_HOME)/$$folder/$(RESPIN_DESIGN)/$(RESPIN_B_VARIANT); done
	cp -r $(WORK_HOME)/objects/$(RESPIN_DESIGN)/$(RESPIN_B_BASE)/. $(WORK_HOME)/objects/$(RESPIN_DESIGN)/$(RESPIN_B_VARIANT)/
	cp $(WORK_HOME)/reports/$(RESPIN_DESIGN)/$(RESPIN_B_BASE)/spare_cells.tsv $(WORK_HOME)/reports/$(RESPIN_DESIGN)/$(RESPIN_B_VARIANT)/
	cp $(RESPIN_B_BASE_RESULTS)/6_final.odb $(RESPIN_B_BASE_RESULTS)/6_final.sdc $(RESPIN_B_RESULTS)/
	$(RESPIN_B_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/respin_b.tcl RUN_LOG_NAME_STEM=6_0_respin_b
	rm -f $(RESPIN_B_RESULTS)/6_final.odb $(RESPIN_B_RESULTS)/6_final.sdc
	cp $(RESPIN_B_RESULTS)/6_1_fill.sdc $(RESPIN_B_RESULTS)/6_final.sdc
	$(RESPIN_B_ORFS) do-6_report
	$(RESPIN_B_ORFS) do-gds

# Every layer through Cont equal to revision 1's
respin-b-xor:
	BASE_GDS=$(RESPIN_BASE_RESULTS)/6_final.gds RESPIN_GDS=$(RESPIN_B_RESULTS)/6_final.gds \
	  $(CHECK_PYTHON) scripts/respin_xor.py

# Spares that change B takes from revision 2, at most 30, and no existing cell with a new function
respin-b-gates:
	$(MAKE) --no-print-directory respin-gates RESPIN_GATES_BASE_ODB=$(RESPIN_B_BASE_RESULTS)/6_final.odb \
	  RESPIN_GATES_ODB=$(RESPIN_B_RESULTS)/6_final.odb

# Equivalence with the RTL of both changes and its synthesis, and the frozen layers of revision 1, once
# respin-b and respin-b-synth have run
respin-b-equiv: respin-b-rtl
	$(RESPIN_B_SIGNOFF) --only lock,design,equiv,rtl,frozen --out $(RESPIN_B_BUILD)/signoff_equiv

respin-b-signoff: respin-b-rtl
	$(RESPIN_B_SIGNOFF) -j $(NUM_CORES) --out build/signoff/respin_b $(SIGNOFF_RECORD)

respin-b-signoff-record: respin-b-rtl
	$(RESPIN_B_SIGNOFF) -j $(NUM_CORES) --out build/signoff/respin_b_record --record

# Hand-off views of revision 2 with change B, in a check folder of their own
RESPIN_B_VIEWS_DIR ?= build/views/revision_2_with_change_B
respin-b-views:
	$(MAKE) views VIEWS_ODB=$(RESPIN_B_RESULTS)/6_final.odb VIEWS_DIR=$(RESPIN_B_VIEWS_DIR) VIEWS_LOG=views_respin_b \
	  CHECK_BUILD=build/checks/respin_b
