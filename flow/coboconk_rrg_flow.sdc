# Functional constraints as the flow reads them, with scan_en free for shift hold repair
# The flow copies this file into its results, so the project's SDC is found by an absolute path.
set ::flow_scan_free 1
source $::env(FUNC_SDC)
