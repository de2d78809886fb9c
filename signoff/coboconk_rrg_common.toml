# Coboconk-RRG sign-off settings of the 117.5 MHz revisions: revision 1, revision 2, revision 2 with change B
# and revision 3. The settings of every grade, and the modes with revision 1's constraints.
include = ["signoff/coboconk_rrg_shared.toml"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/coboconk_rrg_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/coboconk_rrg_scan.sdc"]
