# Coboconk-RRG revision 3: the specification's limits, and workload power at least 20% below release 1.0's 34.41 mW
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode: 117.5 MHz core, core/2 control, 80.16 MHz link; setup uncertainty 3% of each period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 17.0212
uncertainty_ns = [0.05, 0.5106]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 12.4750
uncertainty_ns = [0.05, 0.3743]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Trigger input, west edge, on the core clock
[[timing.port]]
name = "obj_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# AXI4-Lite, south edge, on the control clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

# Request output, east edge, on the link clock
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_object_interval_cycles"
max = 8

[[goal]]
figure = "bench_object_latency_cycles"
max = 19

[[goal]]
figure = "bench_eoe_latency_cycles"
max = 7

[[goal]]
figure = "bench_event_cycles"
max = 293

# Same die as revisions 1 and 2: 2801.28 x 1878.66 um
[[goal]]
figure = "die_area_um2"
min = 5262000
max = 5263300

# Power in the workload run, at the typical corner
[[goal]]
figure = "power_mw"
max = 27.5
