# Coboconk-RRG sign-off of revision 3, the full-mask revision with change A and the clock tree built for
# power, one flat level
include = ["signoff/coboconk_rrg_rev3.limits.toml", "signoff/coboconk_rrg.power.toml", "signoff/coboconk_rrg_common.toml"]
design = "$build/design.json"

[vars]
build = "build/rev3"
results = "build/flow/results/ihp-sg13g2/coboconk_rrg/rev3_eco"

# The netlist synthesised from the RTL with change A, and revision 3's routed database after the ECO
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
