# Coboconk-RRG sign-off of revision 2, the metal-only respin with change A, one flat level
include = ["signoff/coboconk_rrg.limits.toml", "signoff/coboconk_rrg.power.toml", "signoff/coboconk_rrg_common.toml"]
design = "$build/design.json"

[vars]
build = "build/respin"
base = "build/flow/results/ihp-sg13g2/coboconk_rrg/base"
results = "build/flow/results/ihp-sg13g2/coboconk_rrg/respin"

# The netlist synthesised from the patched RTL, and the respin's routed database
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Only metal connections change: every cell keeps its master and place, fill included
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "The respin rewires placed spare cells on the routed database of revision 1, and adds, moves or resizes no cell."

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
