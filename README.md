# Coboconk-RRG

Coboconk-RRG is the region request generator of a collider timing-layer trigger ASIC. It takes trigger objects on a 64-bit valid/ready stream, looks up the detector modules that each object's position bin covers, computes a time window for every module in eight window lanes, and merges the windows into eight two-port window banks. An end-of-event marker starts a sweep of the banks in readout-chain order, and the requests go through a dual-clock FIFO to the readout-request link. The block is one flat level, `coboconk_rrg`, in IHP SG13G2 at 117.5 MHz, with 14 SRAMs and about 42,000 placed cells.

![routed layout](runs/2026-12-25-eco-signed-off.png)

Both revisions are **signed off**. `make signoff` of commit 1b64f86, run from a clean checkout with an empty build folder, gave SIGNOFF PASS for the base revision (30 checks passed; frozen, levels, faults and record not applicable, the last since the run writes the figures rather than comparing them) in both modes and all corners, and every project check then in the target passed (record spare-share in runs/). Revision B, the metal-only respin with change A, gave SIGNOFF PASS under its own configuration on that base (`make respin-signoff`, 31 checks passed, frozen layers included; levels, faults and record not applicable), and the layer XOR of the two GDS through Cont is empty. One target is missed: the spares are 1.56% of the routed cell area against 2%; since this commit, `make signoff` judges them on the routed database and therefore exits with a failure until they are resized (signoff/pending, row spare_area).

## Targets and results

Figures come from the `make signoff` of 1b64f86 from a clean checkout (records spare-share and eco-timing in runs/), unless the source says otherwise. Clock-tree figures use sign-off's extracted parasitics.

| target | required | measured | source |
|---|---|---|---|
| object interval | at most 8 cycles | 8 | bench, workload run |
| object to last window write | at most 19 cycles | 19 | bench, latency monitor |
| marker to first request in the FIFO | at most 7 cycles | 6 | bench, latency monitor |
| event at 400 kHz | at most 293 cycles | 280 | bench, latency monitor |
| setup at slow, 5% OCV, extracted | met | +0.112 ns | sign-off |
| hold at slow and fast, extracted | met | +0.079 ns | sign-off |
| clock skew per domain | at most 0.6 ns | clk_core 0.595 ns, clk_ctrl 0.288, clk_link 0.189 at slow; 0.364, 0.176, 0.109 at fast | check-clocktree with sign-off's SPEF |
| core insertion delay | at most 3.0 ns | 2.388 ns at slow, 1.156 ns at fast | check-clocktree with sign-off's SPEF |
| clock-pin slew | at most 150 ps at typical | pass | sign-off clocks |
| slew, capacitance, fanout | within the kit's limits | pass | sign-off electrical |
| static IR drop | at most 3% per rail | pass | sign-off ir |
| starting utilization | 52% | 51.8% at the floorplan | check-floorplan |
| outline | about 1.5:1, rectangular | 1.491:1, 2801.28 x 1878.66 um die (5.263 mm2) | check-floorplan |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no router violation, no open | sign-off routing |
| power grid | Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | check-floorplan |
| spare cells | 2% of cell area, within 150 um | **missed**: 1.56% of the routed cell area (1.85% at placement); 145.6 um worst distance | check-spares on the ECO's database (spare-share record) |
| scan | every flop in a chain, shift simulated | 8 chains, 5,251 flops, all shift clean | check-scanshift on the ECO's database |
| power in the workload | reported | 34.1 mW | sign-off power |
| LVS | clean | pass | sign-off lvs |
| DRC | clean, no waiver | pass | sign-off drc |
| metal-only respin | both revisions signed off, empty XOR | revision B (change A, one spare gate) SIGNOFF PASS; XOR empty through Cont | respin-signoff, respin-xor |

Cell count: the size check counts 26,236 logic cells without buffers and ties. LANES is 8, the largest accepted value and the one nearest the specification's estimate of 31,000 cells. The locked limits give a planned size of 62,000 cells, twice that estimate; signoff/pending lists it.

## What is closed and what is open

RTL freeze: the RTL was frozen at commit dbc5b88 (the registered idle flag, from the first tree's timing report). From there on an RTL change needs a reason from a report, a review or a failing test. The outline joins the limits at this freeze.

Closed: the interface specification, the plan and its review table (R1 to R19), the RTL of every unit at full size, the self-checking testbench with its reference model (12 runs), coverage and mutants, equivalence of the final netlist with the synthesis netlist and the RTL, the gate-level bench on both netlists, the functional and scan constraints, the floorplan with middle rows, pins, power grid, scan replacement and stitching, the spare cells' reach, mix, clock and scan, the clock tree within its skew and insertion targets, routing with no router violation, antennas, LVS, static IR drop, clock-domain crossings, and the project's checks of the targets that sign-off does not measure.

Closed since the first whole sign-off: setup and hold (the flow repairs against estimates scaled per corner as sign-off extracts, and again at global route; the timing ECO repairs the routed database against its own extraction and routes only the nets it changed), the electrical and clock-pin slew misses, and the structure check's unused ports.

Closed in the last runs: a single `make signoff` from a clean checkout (1b64f86) to SIGNOFF PASS, whose routed DEF is byte for byte that of the earlier two-part run (68c30cb and 472cc85), and the whole sign-off of revision B. Change A of the respin (stall below 24 free words) rewires one spare `sg13g2_and2_1` on the signed-off base (`make respin`, 4 nets routed again); the spare-cell map in the views (`coboconk_rrg.spares.tsv`) and the integration notes show that use. The hand-off views of both revisions were written from those databases and passed their check (`make views`, `make respin-views`), and the check failed on its damaged copy as it should.

Open: the spare share, 1.56% of the routed cell area against 2% (row spare_area in signoff/pending). The spares are sized at global placement, and the cell area grows by 29% after it. A run with the spares sized for the routed area reached 2.03% but missed hold by 0.059 ns at fast and one pin's slew by 1 ps after its ECO, since the open-net stage lays the core clock's port net anew after the ECO's repairs (record spare-share). `make eco-hold` now puts delay cells at pins that miss hold after those routes; it finds nothing on the signed-off database. On a second run with the larger spares it mended the miss, and sign-off's timing then read +0.078 ns setup and +0.098 ns hold with clocks passing, but the one SRAM pin 1 ps over its slew limit remained, which that stage does not repair: its whole sign-off passed 30 checks and failed electrical on that pin alone. That database has had no project checks beyond the spare check, and no respin. `SPARE_GROWTH=1.3` sizes the spares for the routed area; the default of 1 built the signed-off base. The planned cell count of the locked limits (row planned_cells). Change B of the respin awaits approval and is not built. The clk_core skew of 0.595 ns is within 5 ps of its 0.6 ns target.

Known weaknesses: three mutants survive. An inverted test enable of a clock gate only keeps the gate open, which changes nothing at the ports in functional mode. A region readback register that reloads every cycle cannot change while the trigger input is held. A lost read-ahead in the link side of the FIFO only moves the stall point by one word, which the specification's 8 to 17 free words allow. The control tree's root is not delayed to match the core tree, so control-to-core paths take their hold margin from delay cells. The scan shift simulation has no delays, so shift hold is left to static timing in the scan mode. The functional SDC that the views carry sources the sign-off tool's `sdc.tcl` for its port budgets. The timing ECO takes the double-width rule off the clock trunk nets before its route, so their wires keep the double width but the database no longer carries the rule, and its incremental route can leave nets that it did not change open, which the open-net stage finds by extraction and routes again.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through global placement with its checks, the early sign-off of the placed database, the floorplan, scan and four-state checks, and their failures on bad inputs |
| `make place`, `make cts`, `make route`, `make final` | the flow stage by stage (results in build/flow) |
| `make eco` | the timing ECO on the routed database, written as the variant `eco` |
| `make eco-hold` | delay cells at pins that miss hold on the ECO's routed database, and the open-net stage again (not part of `make signoff`) |
| `make signoff` | the flow to GDS, the timing ECO, `signoff run signoff/coboconk_rrg.toml` in both modes on the ECO's database, and the project's checks with their failing cases (fails on the spare share while it is open) |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make respin`, `make respin-synth`, `make respin-xor`, `make respin-equiv`, `make respin-signoff` | the metal-only respin on the ECO's database, the netlist of the patched RTL, the layer XOR through Cont, sign-off's equivalence, and the respin's whole sign-off |
| `make views`, `make respin-views` | the hand-off views of the base and of revision B (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC, spare-cell map), checked, and the check's failure on a damaged copy |

CI runs `.ci/run`, which installs the Debian packages it uses and runs the steps of `make ci` one by one, closing with a count of passed and failed steps. `make signoff` of 1b64f86 took 2 hours 8 minutes on 8 threads from a clean checkout, the timing ECO and its open-net stage included. It runs outside CI.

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
