# Coboconk-RRG

Coboconk-RRG is the region request generator of a collider timing-layer trigger ASIC. It takes trigger objects on a 64-bit valid/ready stream, looks up the detector modules that each object's position bin covers, computes a time window for every module in eight window lanes, and merges the windows into eight two-port window banks. An end-of-event marker starts a sweep of the banks in readout-chain order, and the requests go through a dual-clock FIFO to the readout-request link. The block is one flat level, `coboconk_rrg`, in IHP SG13G2 at 117.5 MHz, with 14 SRAMs and about 42,000 placed cells.

![routed layout](runs/2026-12-25-middle-rows.png)

The design is **not signed off**. It is routed to GDS on its floorplan, and `make signoff` has run from a clean checkout (commit 357fa45) to a whole sign-off verdict in both modes: SIGNOFF FAIL, with 26 checks passing, among them routing, DRC, LVS, IR drop, equivalence and the gate-level bench, and four failing: structure, electrical, slack and clocks. A timing ECO stage for the last three exists but does not yet improve on the flow; see "What is closed and what is open".

## Targets and results

Figures come from the clean-checkout `make signoff` of commit 357fa45 (run `middle rows` in runs/), unless the source says otherwise. Clock-tree figures marked as estimates rest on parasitics estimated from the placement.

| target | required | measured | source |
|---|---|---|---|
| object interval | at most 8 cycles | 8 | bench, workload run |
| object to last window write | at most 19 cycles | 19 | bench, latency monitor |
| marker to first request in the FIFO | at most 7 cycles | 6 | bench, latency monitor |
| event at 400 kHz | at most 293 cycles | 280 | bench, latency monitor |
| setup at slow, 5% OCV, extracted | met | -0.449 ns, 83 endpoints (miss) | sign-off, middle rows |
| hold at slow and fast, extracted | met | -0.120 ns at slow, -0.181 ns at fast (miss) | sign-off, middle rows |
| clock skew per domain | at most 0.6 ns | clk_core 0.577 ns, clk_ctrl 0.319, clk_link 0.059 at slow; 0.364, 0.202, 0.043 at fast | check-clocktree with sign-off's SPEF, middle rows |
| core insertion delay | at most 3.0 ns | 2.362 ns at slow, 1.144 ns at fast | check-clocktree with sign-off's SPEF, middle rows |
| clock-pin slew | at most 150 ps at typical | 183 ps at 4 of 5,251 pins (miss) | sign-off clocks, middle rows |
| slew, capacitance, fanout | within the kit's limits | test_mode net up to 6.3 ns of slew, 11 pins over capacitance (miss) | sign-off electrical, middle rows |
| static IR drop | at most 3% per rail | pass | sign-off ir, middle rows |
| starting utilization | 52% | 51.8% at the floorplan | check-floorplan |
| outline | about 1.5:1, rectangular | 1.491:1, 2801.28 x 1878.66 um die (5.263 mm2) | check-floorplan |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no router violation | sign-off routing, middle rows |
| power grid | Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | check-floorplan |
| spare cells | 2% of cell area, within 150 um | 1.86%, 142 um worst distance | check-spares, middle rows |
| scan | every flop in a chain, shift simulated | 8 chains, 5,251 flops, all shift clean | check-scanshift on the routed database, middle rows |
| power in the workload | reported | 33.6 mW | sign-off power, middle rows |
| LVS | clean | pass | sign-off lvs, middle rows |
| DRC | clean, no waiver | pass (main and extra rules) | sign-off drc, middle rows |
| metal-only respin | both revisions signed off, empty XOR | not started | |

Cell count: the size check counts 26,236 logic cells without buffers and ties. LANES is 8, the largest accepted value and the one nearest the specification's estimate of 31,000 cells. The locked limits give a planned size of 62,000 cells, twice that estimate; signoff/pending lists it.

## What is closed and what is open

RTL freeze: the RTL was frozen at commit dbc5b88 (the registered idle flag, from the first tree's timing report). From there on an RTL change needs a reason from a report, a review or a failing test. The outline joins the limits at this freeze.

Closed: the interface specification, the plan and its review table (R1 to R19), the RTL of every unit at full size, the self-checking testbench with its reference model (12 runs), coverage and mutants, equivalence of the final netlist with the synthesis netlist and the RTL, the gate-level bench on both netlists, the functional and scan constraints, the floorplan with middle rows, pins, power grid, scan replacement and stitching, spare cells, the clock tree within its skew and insertion targets by estimate, routing with no router violation, antennas, LVS, static IR drop, clock-domain crossings, and the project's checks of the targets that sign-off does not measure.

Open, each in signoff/pending with its figure: setup and hold (sign-off scales the kit's nominal extraction by 1.12 and 0.88, which the flow's own repairs did not see), the slew of the `test_mode` net and a few capacitance misses, and four clock pins over 150 ps of slew at typical. The placement repair now repairs the `test_mode` net, and the structure check's unused ports are listed with their reason (structure passes on the routed database); neither has been through a whole flow run yet. The timing ECO (`make eco`) extracts and scales as sign-off does and reproduced its slack exactly, but its third run, which routes the repaired placement again from scratch, met hold at slow (fast -0.045 ns) and lost 0.72 ns of setup (-1.166 ns at slow), so `make signoff` leaves it out and signs off the flow's own routed database. runs/2026-12-25-eco-timing.rst has the runs and the next steps. The metal-only respin has not started.

Known weaknesses: three mutants survive. An inverted test enable of a clock gate only keeps the gate open, which changes nothing at the ports in functional mode. A region readback register that reloads every cycle cannot change while the trigger input is held. A lost read-ahead in the link side of the FIFO only moves the stall point by one word, which the specification's 8 to 17 free words allow. The control tree's root is not delayed to match the core tree, so control-to-core paths take their hold margin from delay cells. The scan shift simulation has no delays, so shift hold is left to static timing in the scan mode. The functional SDC that the views carry sources the sign-off tool's `sdc.tcl` for its port budgets.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through global placement with its checks, the early sign-off of the placed database, the floorplan, scan and four-state checks, and their failures on bad inputs |
| `make place`, `make cts`, `make route`, `make final` | the flow stage by stage (results in build/flow) |
| `make eco` | the timing ECO on the routed database, written as the variant `eco` (not yet part of `make signoff`) |
| `make signoff` | the flow to GDS, `signoff run signoff/coboconk_rrg.toml` in both modes, and the project's checks with their failing cases |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make views` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) |

CI runs `.ci/run`, which installs the Debian packages it uses and runs the steps of `make ci` one by one, closing with a count of passed and failed steps. `make signoff` took 2 hours 25 minutes on 8 threads from a clean checkout (67 minutes of it the DRC with the extra rules, which it now leaves out as a release run does) and runs outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, model/ | the testbench and its reference model |
| constraints/ | SDC for the functional and scan modes |
| flow/ | flow settings and Tcl hooks (floorplan, macros, pins, power grid, scan, spares, placement, clock tree, routing, ECO) |
| signoff/ | sign-off configuration, the locked limits, the IR feed points and the pending list |
| scripts/, tests/ | the project's own checks and their bad inputs |
| doc/ | the plan, the interface specification, the review table and the integration notes |
| runs/ | the run table and the records of decisive runs |
