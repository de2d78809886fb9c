# Coboconk-RRG sign-off of revision 4, the 125 MHz speed grade: revision 3's function on a new mask set that
# drops into the same place, one flat level
include = ["signoff/coboconk_rrg_rev4.limits.toml", "signoff/coboconk_rrg.power.toml", "signoff/coboconk_rrg_shared.toml"]
design = "$build/design.json"

[vars]
build = "build/rev4"
results = "build/flow/results/ihp-sg13g2/coboconk_rrg/rev4_eco"

# The netlist synthesised from revision 4's RTL, and its routed database after the ECO
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes: the 125 MHz functional constraints (generated from revision 1's by scripts/speed_grade_sdc.py),
# and scan shift, which is the same 25 MHz on every grade
[[mode]]
name = "func"
sdc = ["constraints/coboconk_rrg_rev4_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/coboconk_rrg_scan.sdc"]
