# Coboconk-RRG

Coboconk-RRG is the region request generator of a collider timing-layer trigger ASIC. It takes trigger objects on a 64-bit valid/ready stream, looks up the detector modules that each object's position bin covers, computes a time window for every module in eight window lanes, and merges the windows into eight two-port window banks. An end-of-event marker starts a sweep of the banks in readout-chain order, and the requests go through a dual-clock FIFO to the readout-request link. The block is one flat level, `coboconk_rrg`, in IHP SG13G2 at 117.5 MHz, with 14 SRAMs and about 43,000 placed cells. Release 1.2, the clean-checkout `make signoff` of commit 0c09a78, signs off all five revisions, the 125 MHz grade (revision 4) among them. The clean-checkout `make signoff` of commit fdd6d65 signs off all six, revision 5, the 125 MHz grade in a compact outline, among them (record revision-5-run-e); release 1.3 is not made yet.

![routed layout of revision 5, run E](runs/2026-12-30-revision-5-run-e.png)

## Targets and results

Revisions 2 and 2 with change B are metal-only respins of revision 1 with change A and with changes A and B. Revision 3 is a new mask set with revision 2's function, 38 added clock gates and a clock tree built for power. Revision 4, the 125 MHz grade, is revision 3's function at an 8.0 ns core clock with one compactor change. Both drop into revision 1's place on the chip. Revision 5 is revision 4's RTL, with the latency monitor's event-end patch since commit ae739fa, and its constraints, in an outline of its own at 60% starting utilization; its column gives run E of record revision-5-run-e (commit d65df63), whose database the clean-checkout `make signoff` of commit fdd6d65 rebuilt byte for byte and signed off with the same figures.

Figures come from the release 1.2 run of commit 0c09a78 (record release-1.2). Signed off again at commit 0b576f5 (record scan-enable-and-event-end) and in the clean-checkout `make signoff` of commit fdd6d65 (record revision-5-run-e), every released revision gave them again. Revision 4's database is that of run F of record revision-4. Clock-tree figures use sign-off's extracted parasitics, and the spare and scan checks the ECO's database. The respins keep revision 1's cells and layers through Cont, so only their timing, power and spare use can differ.

| target | required | revision 1 | revision 2 | revision 2 with change B | revision 3 | revision 4 | revision 5 | source |
|---|---|---|---|---|---|---| --- |---|
| object interval | at most 8 cycles | 8 | 8 | 8 | 8 | 8 | 8 | bench |
| object to last window write | at most 19 cycles | 19 | 19 | 19 | 19 | 19 | 19 | latency monitor |
| marker to first FIFO request | at most 7 cycles | 6 | 6 | 6 | 6 | 6 | 6 | latency monitor |
| event at 400 kHz (bench's worst-event run) | at most 293 cycles (312 at 125 MHz); the worst order reads 288 | 280 | 280 | 280 | 280 | 280 | 280 | latency monitor; worst order: record worst-event-order |
| setup, slow, 5% OCV, extracted | met | +0.083 ns | +0.083 ns | +0.083 ns | +0.109 ns | +0.056 ns at 8.0 ns | +0.038 ns at 8.0 ns | sign-off |
| hold, slow and fast, extracted | met | +0.097 ns | +0.097 ns | +0.097 ns | +0.048 ns | +0.033 ns | +0.064 ns | sign-off |
| skew of `clk_core`, `clk_ctrl`, `clk_link` at slow (fast) | at most 0.6 ns | 0.459, 0.245, 0.239 ns (0.278, 0.140, 0.128) | same tree | same tree | 0.489, 0.260, 0.207 ns (0.250, 0.115, 0.105) | 0.552, 0.244, 0.044 ns (0.287, 0.114, 0.028) | 0.551, 0.158, 0.426 ns (0.298, 0.083, 0.207) | check-clocktree |
| core insertion delay at slow (fast) | at most 3.0 ns | 2.253 ns (1.075) | same tree | same tree | 2.351 ns (1.085) | 2.403 ns (1.102) | 2.387 ns (1.100) | check-clocktree |
| clock-pin slew | at most 150 ps at typical | 68 ps | 68 ps | 68 ps | 78 ps | 79 ps | 83 ps | sign-off clocks |
| slew, capacitance, fanout | within the kit's limits | pass | pass | pass | pass | pass | pass | sign-off electrical |
| static IR drop | at most 3% per rail | 0.16% (1.87 mV) | 0.16% | 0.16% | 0.16% (1.89 mV) | 0.17% (2.04 mV) | 0.18% (2.16 mV), its own feed points | sign-off ir |
| starting utilization | 52% | 51.8% | same | same | 51.9% | 52.0% | 60.0% (its target 60%) | check-floorplan |
| outline | about 1.5:1, rectangular | 1.491:1, 2801.28 x 1878.66 um die (5.263 mm2) | same | same | same die | same die | 1.499:1, 2617.92 x 1746.36 um (4.572 mm2, goal 4.58) | check-floorplan, sign-off goals |
| drop-in | revisions 3 and 4 in revision 1's place | | | | LEF outline, 268 pin and 222 strap shapes as revision 1's | as revision 3 (268 and 222) | own; LEF checked against its DEF | check-lef on the views |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no router violation, no open | no violation, no open | no violation, no open | no violation | no violation | no router violation | sign-off routing |
| power grid | Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 | same | same | no TopMetal2 | no TopMetal2 | no TopMetal2 | check-topmetal2 |
| spare share, distance, flops (core, control, link) | 2% of cell area, within 150 um, gates and scan flops on each clock's tree and chains | 2.11%, 139.7 um, 77 (65, 8, 4) | one gate used | nine used | 2.06%, 140.4 um, 73 (61, 7, 5) | 2.14%, 138.8 um, 77 (63, 11, 3), for growth 1.25 | 2.10%, 138.2 um, 74 (61, 7, 6) | check-spares |
| scan | every flop in a chain, shift simulated | 8 chains, 5,278 flops, shift clean | same cells | same cells | 8 chains, 5,274 flops, shift clean | 8 chains, 5,312 flops, shift clean | 8 chains, 5,309 flops, shift clean | check-scanshift |
| test mode | every clock gate open in test mode | 45 gates | not run (no gate added) | not run | 83 gates | 83 gates | 83 gates (revision 4's RTL) | check-testmode |
| power in the workload | reported; revisions 3 and 4 at most 27.5 mW | 34.41 mW | 34.41 mW | 34.41 mW | 24.44 mW | 26.15 mW at 125 MHz | 25.74 mW at 125 MHz | sign-off power |
| LVS | clean | pass | pass | pass | pass | pass | pass | sign-off lvs |
| DRC | clean, no waiver | pass | pass | pass | pass | pass | pass | sign-off drc, maximal deck (862 rules) |
| metal-only respin | at most 30 spare gates, no cell added, moved or resized, empty XOR through Cont against revision 1 | | 1 spare gate (`spare_50_5`), XOR empty, frozen cells | 9 spare cells (one flop, eight gates), XOR empty, frozen cells | full mask set | full mask set | full mask set | respin-gates, respin-xor, sign-off frozen and goals |

The size check counts 26,236 logic cells without buffers and ties at LANES = 8 against the specification's estimate of about 31,000; the locked `cells = 62000` is twice the estimate.

## What is closed and what is open

What each release closed is in the [Release history](doc/history.rst), and every run in the [run table](runs/runs.rst). The RTL was frozen at commit dbc5b88, and a change since needs a reason from a report, a review or a failing test. Revisions change patched copies.

Closed:

- interface specification, plan and review table (R1 to R47)
- RTL at full size, testbench with reference model (12 runs), coverage, mutants, equivalence of the final netlist with the synthesis netlist and the RTL, gate-level bench on both netlists
- functional and scan constraints, floorplan with middle rows, pins, power grid, scan replacement and stitching
- routing with no router violation, antennas, LVS, DRC, static IR drop, clock-domain crossings, project checks of what sign-off does not measure
- revisions 1, 2 and 2 with change B (release 1.0), 3 (release 1.1) and 4 (release 1.2), signed off with their views
- revision 5, signed off with its views and LEF check in the clean-checkout `make signoff` of commit fdd6d65, with every other revision (record revision-5-run-e)
- revision 5's configuration, floorplan, flow, ECO, views and LEF check, CI steps, channels, and hold cells at their cause (record revision-5); its tree and TopMetal1 pitch (record revision-5-tree)
- `scan_en` timed in the scan mode since commit 0b576f5; every released revision signed off again
- revision 5's timing ECO: its repair stage moves a slow or late register clock pin to a leaf beside it, delays no SRAM clock pin and ends without a miss; run E (record revision-5-run-e)
- EVENT_CYCLES_MAX loses no event from revision 5 on (`eco/rev5_event_close.patch`); the bench checks it in every revision and runs whole at LANES = 4 (`make lanes4-bench`)

Open:

- Change B is signed off and waits only for the trigger group's approval.
- The views check allows the stand-alone SDC 0.1 ps, for a 1 to 36 fs spread of the timer (cause not traced, record clean-signoff).
- The respins' databases differ in bytes from earlier runs' (change B's since release 1.2, with the same DEF, netlist, SDC and SPEF; revision 2's at 0b576f5, though at fdd6d65 it equalled release 1.2's again); not traced.
- Revision 5 is signed off but not released: release 1.3 is not made. Its SRAM input hold cells did not fall (record revision-5).
- Revision 4 (record revision-4): the scan shift's hold cells (chains stitched before the tree), two antenna rounds on long Metal2 and Metal3 wires, 107 table readback delay cells from hold repair on estimates, `clk_core`'s skew at 0.552 ns against 0.6.

Known weaknesses:

- Sign-off's mutant check leaves an inverted test enable of a rotator bank clock gate on revisions 1, 3, 4 and 5 (run E), hidden at the ports since a load of the valid bit opens the gate (`make check-testmode` catches it), and on revision 1 a region readback register that reloads every cycle, whose source is steady until it is sampled.
- The scan shift simulation has no delays, so shift hold is left to static timing in scan mode.
- Sign-off's DRC does not check density.
- `make rev3-signoff`, `make rev4-signoff` and `make rev5-signoff` on their own do not write build/power/coboconk_rrg.power.toml, which the sign-off's `rebuilt` check reads, so in a build folder without it `rebuilt` fails; `make power-sources` writes it, and `make signoff` runs that first.
- `signoff run --release` runs 590 of the maximal deck's 862 rules on designs over 10,000 cells (`make signoff` runs all).
- Two fallback paths of the trunk holding (a held net named by the router or given a diode) are unexercised.
- Revisions 1 to 4 do not carry the event-end patch. At LANES = 8, their only configuration, the bench's cases read within bounds; at LANES = 4 their RTL loses an event behind a short one (`make lanes4-bench-fails`).

## Building and testing

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci` (bench, coverage, mutants, the flow through global placement and checks), whose steps CI runs one by one with `.ci/run`, as `make ci-steps` lists them. At commit f8c46ab CI passed all nine steps in 878 s with an empty HOME in a fresh clone, beside other runs. `make signoff` runs outside CI.

| command | what it does |
|---|---|
| `make signoff` | all six revisions from the sources, their sign-offs (`record` against runs/signoff.csv), checks and views |
| `make release-runs` | then `signoff run --release` on each configuration |
| `make respin-signoff`, `make respin-b-signoff`, `make rev3-signoff`, `make rev4-signoff`, `make rev5-signoff` | one revision's sign-off (the `-record` targets also write runs/signoff.csv) |

The release command, the flows stage by stage and all other targets are in [Make targets](doc/make-targets.rst).

Each project check also runs on bad inputs from tests/cases, where it must fail. The failures that those runs report are printed behind `bad input:`, and the line after them, `CHECK <target> PASS` or `FAIL`, says whether the check failed on its bad input as it should. A line that starts with `CHECK` is a result on the design or on a check; a `bad input:` line is not.

## Releases

- Release 1.0: commit 3249a77, revisions 1, 2 and 2 with change B ([record release-1.0](runs/2026-12-26-release-1.0.rst))
- Release 1.1: commit 5b68039, adds revision 3 ([record release-1.1](runs/2026-12-27-release-1.1.rst))
- Release 1.2: commit 0c09a78, adds revision 4 ([record release-1.2](runs/2026-12-28-release-1.2.rst))
- Release 1.3, which is to add revision 5, is not made yet

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, model/ | testbench and reference model |
| constraints/ | SDC for functional and scan modes |
| flow/ | flow settings and Tcl hooks, floorplan to ECO |
| eco/ | RTL patches of the respins and revisions, their scripts and targets |
| signoff/ | sign-off configurations, locked limits, IR feed points, pending list |
| scripts/, tests/ | project checks and their bad inputs |
| doc/ | plan, interface specification, review table, integration notes, release history, make targets |
| runs/ | run table and records of decisive runs |
