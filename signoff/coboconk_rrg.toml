# Coboconk-RRG sign-off of revision 1, the base, one flat level
include = ["signoff/coboconk_rrg.limits.toml", "signoff/coboconk_rrg.power.toml", "signoff/coboconk_rrg_common.toml"]
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/coboconk_rrg/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
