# Coboconk-RRG sign-off of revision 2 with change B, the second metal-only change, one flat level
include = ["signoff/coboconk_rrg.limits.toml", "signoff/coboconk_rrg.power.toml", "signoff/coboconk_rrg_common.toml"]
design = "$build/design.json"

# Change B is made on the routed database of revision 2 (base), and frozen against revision 1 (original)
[vars]
build = "build/respin_b"
original = "build/flow/results/ihp-sg13g2/coboconk_rrg/base"
base = "build/flow/results/ihp-sg13g2/coboconk_rrg/respin"
results = "build/flow/results/ihp-sg13g2/coboconk_rrg/respin_b"

# The netlist synthesised from the RTL with both changes, and the routed database of change B
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Every cell of revision 1 keeps its master and place, fill included
# The start is revision 1 rather than revision 2, so the comparison covers both changes at once and does
# not rest on revision 2's database having passed its own frozen check.
[frozen]
start = "$original/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "Both changes rewire placed spare cells on the routed database of revision 1, and add, move or resize no cell."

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
