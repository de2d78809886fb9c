# Coboconk-RRG

Coboconk-RRG is the region request generator of a collider timing-layer trigger ASIC. It takes trigger objects on a 64-bit valid/ready stream, looks up the detector modules that each object's position bin covers, computes a time window for every module in eight window lanes, and merges the windows into eight two-port window banks. An end-of-event marker starts a sweep of the banks in readout-chain order, and the requests go through a dual-clock FIFO to the readout-request link. The block is one flat level, `coboconk_rrg`, in IHP SG13G2 at 117.5 MHz, with 14 SRAMs and about 43,000 placed cells. Release 1.2, the clean-checkout `make signoff` of commit 0c09a78, signs off all five revisions, the 125 MHz grade (revision 4) among them.

![routed layout of revision 4 in the release 1.2 run](runs/2026-12-28-release-1.2.png)

**Release 1.2** is the clean-checkout `make signoff` of commit 0c09a78 (record release-1.2 in runs/; the record and this README were committed after it). From an empty build folder beside the project's locked files it rebuilt every revision from the RTL in 3 hours 12 minutes on the 15-core machine, with 8 threads for revision 1, 7 for revision 3, 6 for revision 4 and 4 for each respin, and ended with exit status 0, written to a file beside its log: revision 1, revision 2, revision 2 with change B, revision 3 and revision 4 (the 125 MHz grade) each gave SIGNOFF PASS under its own configuration (31, 32, 32, 31 and 31 checks passed, the lock check among them) with `record` compared against runs/signoff.csv and the kit's maximal DRC deck (862 rules, no marker on any of the five GDS), every project check passed and failed on its bad input, the layer XORs through Cont of both respins against revision 1 are empty, the hand-off views of all five were built and checked, and revision 3's and revision 4's LEF each equal revision 1's in outline, every signal pin and every supply strap. `make release-runs` then gave SIGNOFF PASS with `signoff run --release` on each of the five configurations, with nothing left unrun, and exit status 0. Every routed database is the same file as that of the run which recorded its row in runs/signoff.csv, except revision 2 with change B, whose DEF, netlist, SDC and SPEF are the same as release 1.1's and whose GDS differs only in the dates of its headers (record release-1.2).

**Release 1.1** was the clean-checkout `make signoff` of commit 5b68039, whose record and README were committed in 5d13759 and de6f4ea. From an empty build folder it rebuilt every revision from the RTL in 3 hours 6 minutes on the 15-core machine, with 8 threads for revision 1, 7 for revision 3 and 4 for each respin (record release-1.1 in runs/): revision 1 (the base), revision 2 (the metal-only respin with change A), revision 2 with change B and revision 3 (the full-mask revision for power) each gave SIGNOFF PASS under its own configuration (31, 32, 32 and 31 checks passed) with `record` compared against runs/signoff.csv and the kit's maximal DRC deck (862 rules, no marker), every project check passed, the layer XORs through Cont of both respins against revision 1 are empty, and the hand-off views of all four were built and checked. `signoff run --release` then gave SIGNOFF PASS on each of the four configurations, with nothing left unrun. Every routed database of the run is the same file as that of the run which recorded its row in runs/signoff.csv.

**Revision 3** takes revision 2's function (change A) with 38 clock gates added in the RTL (`eco/rev3_clock_gates.patch`) and a clock tree built for power, and drops into revision 1's place on the chip: the same die, pins and supply straps (its LEF is checked against revision 1's). Its workload power at typical is 24.44 mW against 34.41 mW for revision 1 (-29%; the target is at most 27.5 mW, `signoff/coboconk_rrg_rev3.limits.toml`). Change B is not in revision 3: it stays a metal-only option while it awaits the trigger group's approval, signed off and handed off as revision 2 with change B, and for revision 3 left to its spares (its spare map lists them; change B has not been built on them).

**Revision 4** is the 125 MHz speed grade: revision 3's function at an 8.0 ns core clock and a 16.0 ns control clock, as a new mask set in revision 1's place on the chip, with its own configuration (`signoff/coboconk_rrg_rev4.toml` with the locked limits `signoff/coboconk_rrg_rev4.limits.toml`, `flow/config_rev4.mk`, `constraints/coboconk_rrg_rev4_func.sdc`) and one RTL change on a patched copy, the compactor's head and next copies (`eco/rev4_compactor.patch`, review R27 to R32). Its whole sign-off in the release 1.2 run gave SIGNOFF PASS, with `record` compared against the row that run F of record revision-4 wrote: 31 checks passed, the lock, the maximal DRC deck and LVS among them, setup +0.056 ns at slow and hold +0.033 ns, and 26.15 mW of workload power at 125 MHz against the limit of 27.5 mW; every project check passed on its database, and its views were built and checked, with its LEF equal to revision 1's in outline, every pin and every supply strap. Its routed database read -0.014 ns before the timing ECO, and the ECO now leaves it at +0.056 ns: the ECO takes the route's antenna diodes off the nets that it routes again, where before its buffers left the drivers wired to far diodes (-0.386 ns), and its repair stage after the last route sizes cells where setup misses and buffers clock pins with a slow edge, on its own extraction. A first clean-checkout start of release 1.2 at a96bd58 (record release-1.2-first-start) failed with exit status 2, as the kernel's out-of-memory killer ended revision 2's sign-off while five sign-offs ran at once; `make signoff` has since run at most four at once (commit 61217df).

**Release 1.0** was the clean-checkout `make signoff` of commit 3249a77 (record release-1.0), which signed off revisions 1, 2 and 2 with change B with the kit's smaller deck. Release 1.1 rebuilt those three with the same settings; their databases and figures are unchanged.

## Targets and results

Figures come from the release 1.2 run, the clean-checkout `make signoff` of commit 0c09a78 (record release-1.2), unless the source says otherwise. Revisions 1, 2, 2 with change B and 3 gave the figures of release 1.1 there, and revision 1 those of release 1.0, since their databases are the same files or, for change B, the same layout. Clock-tree figures use sign-off's extracted parasitics. Both respins keep every cell and every layer through Cont of revision 1, so only their timing, power and spare use can differ. Revision 3 is a new mask set with its own synthesis, placement and tree. Revision 4's database in the release 1.2 run is the same file as that of run F of record revision-4, which recorded its row.

| target | required | revision 1 | revision 2 | revision 2 with change B | revision 3 | revision 4 | source |
|---|---|---|---|---|---| --- |---|
| object interval | at most 8 cycles | 8 | 8 | 8 | 8 | 8 | bench, workload run |
| object to last window write | at most 19 cycles | 19 | 19 | 19 | 19 | 19 | bench, latency monitor |
| marker to first request in the FIFO | at most 7 cycles | 6 | 6 | 6 | 6 | 6 | bench, latency monitor |
| event at 400 kHz | at most 293 cycles (312 at 125 MHz) | 280 | 280 | 280 | 280 | 280 (at most 312 at 125 MHz) | bench, latency monitor |
| setup at slow, 5% OCV, extracted | met | +0.083 ns | +0.083 ns | +0.083 ns | +0.109 ns | +0.056 ns at 8.0 ns | sign-off |
| hold at slow and fast, extracted | met | +0.097 ns | +0.097 ns | +0.097 ns | +0.048 ns | +0.033 ns | sign-off |
| clock skew per domain | at most 0.6 ns | clk_core 0.459 ns, clk_ctrl 0.245, clk_link 0.239 at slow; 0.278, 0.140, 0.128 at fast | same tree | same tree | clk_core 0.489 ns, clk_ctrl 0.260, clk_link 0.207 at slow; 0.250, 0.115, 0.105 at fast | clk_core 0.552 ns, clk_ctrl 0.244, clk_link 0.044 at slow; 0.287, 0.114, 0.028 at fast | check-clocktree with sign-off's SPEF |
| core insertion delay | at most 3.0 ns | 2.253 ns at slow, 1.075 ns at fast | same tree | same tree | 2.351 ns at slow, 1.085 ns at fast | 2.403 ns at slow, 1.102 ns at fast | check-clocktree with sign-off's SPEF |
| clock-pin slew | at most 150 ps at typical | 68 ps | 68 ps | 68 ps | 78 ps | 79 ps | sign-off clocks |
| slew, capacitance, fanout | within the kit's limits | pass | pass | pass | pass | pass | sign-off electrical |
| static IR drop | at most 3% per rail | 0.16% (1.87 mV) | 0.16% | 0.16% | 0.16% (1.89 mV) | 0.17% (2.04 mV) | sign-off ir |
| starting utilization | 52% | 51.8% at the floorplan | same | same | 51.9% at the floorplan | 52.0% at the floorplan | check-floorplan |
| outline | about 1.5:1, rectangular | 1.491:1, 2801.28 x 1878.66 um die (5.263 mm2) | same | same | same die | same die | check-floorplan, sign-off goals |
| drop-in | revisions 3 and 4 in revision 1's place | | | | outline, all 268 signal pin shapes and all 222 supply strap shapes of revision 1's LEF | outline, all 268 signal pin shapes and all 222 supply strap shapes of revision 1's LEF | check-lef on the views |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, no router violation, no open | no router violation, no open | no router violation, no open | no router violation | no router violation | sign-off routing |
| power grid | Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape | same | same | no TopMetal2 shape | no TopMetal2 shape | check-topmetal2 |
| spare cells | 2% of cell area, within 150 um, gates and scan flops on the clock tree and in the chains | 2.11% of the routed cell area, 139.7 um worst distance, 77 flops (65 core, 8 control, 4 link) in chains of their own clock | one gate used | nine used | 2.06%, 140.4 um, 73 flops (61 core, 7 control, 5 link) in chains of their own clock | 2.14%, 138.8 um, 77 flops (63 core, 11 control, 3 link) in chains of their own clock, sized for a growth of 1.25 | check-spares on the ECO's database |
| scan | every flop in a chain, shift simulated | 8 chains, 5,278 flops, all shift clean | same cells | same cells | 8 chains, 5,274 flops, all shift clean | 8 chains, 5,312 flops, all shift clean | check-scanshift on the ECO's database |
| test mode | every clock gate open in test mode | 45 gates | not run on the respins, which add no gate | not run | 83 gates | 83 gates | check-testmode |
| power in the workload | reported; revisions 3 and 4 at most 27.5 mW | 34.41 mW | 34.41 mW | 34.41 mW | 24.44 mW | 26.15 mW at 125 MHz (limit 27.5 mW) | sign-off power |
| LVS | clean | pass | pass | pass | pass | pass | sign-off lvs |
| DRC | clean, no waiver | pass, maximal deck (862 rules) | pass, maximal deck | pass, maximal deck | pass, maximal deck | pass, maximal deck | sign-off drc |
| metal-only respin | at most 30 spare gates, no cell added, moved or resized, empty XOR through Cont | | 1 spare gate (`spare_50_5`), XOR empty, frozen cells | 9 spare cells (one flop, eight gates), XOR against revision 1 empty, frozen cells | a full mask set | a full mask set | respin-gates, respin-xor, sign-off frozen and goals |

Revision 3 against revision 1 (record release-1.1, power groups from `make power-breakdown`): the clock network falls from 16.40 to 10.40 mW, as 1,008 leaves became `sg13g2_buf_4` and 114 `sg13g2_buf_8` where revision 1 had 1,315 `sg13g2_buf_16`, and the flip-flops from 11.24 to 7.25 mW behind the 38 new clock gates; the SRAMs stay at 6.05 mW. Delay cells and hold buffers: 1,863 against 1,858. The tree's clock latency at the ports changes (see the integration notes, section Revision 3). Records revision-3 and tree-power give the four routed runs and the tree experiments that led there.

Cell count: the size check counts 26,236 logic cells without buffers and ties at LANES = 8, the largest accepted value and the one nearest the specification's estimate of about 31,000 cells. The locked limit `cells = 62000` is a ceiling at twice that estimate, because synthesis settings alone move the count by about half, and the design is well inside it.

## What is closed and what is open

RTL freeze: the RTL was frozen at commit dbc5b88. From there on an RTL change needs a reason from a report, a review or a failing test. The frozen files are unchanged; the revisions change patched copies (change A, change B, revision 3's clock gates, revision 4's compactor copies).

Closed: the interface specification, the plan and its review table (R1 to R32, R20 to R24 for change B, R25 and R26 for revision 3's clock gates and R27 to R32 for revision 4's compactor change), the RTL of every unit at full size, the self-checking testbench with its reference model (12 runs), coverage and mutants, equivalence of the final netlist with the synthesis netlist and the RTL, the gate-level bench on both netlists, the functional and scan constraints, the floorplan with middle rows, pins, power grid, scan replacement and stitching, routing with no router violation, antennas, LVS, DRC, static IR drop, clock-domain crossings, and the project's checks of the targets that sign-off does not measure.

Closed for release 1.0: the spare share, sized for the routed area and at 2.11% of it, with spare flops on the control and link clocks near their logic, each in its own domain's chain; the `clk_core` skew, 0.459 ns at slow against the 0.595 ns of an earlier base; the control tree, whose root is delayed to the core tree's mean arrival so that the two related clocks arrive within 0.26 ns, which cut the hold cells on control-to-core paths from 648 to 381 and raised the worst core-to-control setup slack from +0.130 to +0.848 ns; a repair stage after the last route, inside `make eco`, which extracts the finished database at both corners, mends slew, capacitance and hold, routes what it changed and fails when misses remain after three rounds; the double-width rule on the clock trunk nets, held through the timing ECO, its repairs and both respins (record eco-open-trunks); `make signoff` comparing the committed runs/signoff.csv, with recording in targets of its own; one sign-off configuration part shared by every revision; the respin's goals of no cell added, removed, resized or moved and a check of the spare gates a change uses; the test-mode clocking check; hand-off views whose SDC stands alone, with the port budgets resolved from the final database for each mode and corner; change B's specification, review (R20 to R24), patches and script; and the release run itself: one clean-checkout `make signoff` of 3249a77 that signed off all three revisions with every project check passing and built and checked their views, and `signoff run --release` with SIGNOFF PASS on each configuration (record release-1.0).

Closed for release 1.1: revision 3, signed off in the release run at every target, 24.44 mW included, with its own configuration (`signoff/coboconk_rrg_rev3.toml`), its views and the drop-in check of its LEF against revision 1's, which fails on a moved pin; the workload power breakdown by tree level and buffer size, clock gate, unit and SRAM port (runs/2026-12-27-power-breakdown.rst for revision 1, runs/2026-12-27-power-breakdown-rev3.rst for revision 3); the reasons for `ABC_AREA = 1` and `GPL_TIMING_DRIVEN = 0`, written beside them in flow/config_rev3.mk; the kit's maximal DRC deck in every configuration's sign-off, with no marker on any of the four GDS; and the release run itself (record release-1.1). signoff/pending was empty for that run, and was empty again for release 1.2.

Closed for release 1.2: revision 4, signed off in the release run at every target, 125 MHz and 26.15 mW included, and the release run itself (record release-1.2), with the exit status of `make signoff` and of `make release-runs` each written to a file beside its log. For revision 4 (records revision-4, rev4-paths-rev3-at-8ns, rev4-paths-routed and rev4-grt-compare): the limits copied and checked by the lock; its functional SDC written from revision 1's by `scripts/speed_grade_sdc.py`, with a CI check that it is what the script writes, and that check's failure on a changed revision 1 SDC; a `design.json` copy with the 8.0 and 16.0 ns clocks, so that its bench, coverage and mutants run at 125 MHz (they pass: interval 8, object latency 19, marker 6, event 280 cycles against 312; 28 of 30 mutants); the path groups of revision 3's database at 8.0 ns with what limits each and its fix (plan, section Revision 4); `ABC_AREA = 0` and `GPL_TIMING_DRIVEN = 0` judged at 8.0 ns; wire estimates fitted to sign-off's extraction (`flow/rc_fitted.tcl` by `make rc-fit`), which brought the global route's estimate of run B's worst slack to +0.016 ns against -0.014 ns routed, where the platform's values read -0.817 ns; the SRAM clock pins one level up the tree (1,674 delay cells from the tree's hold repair against 1,828); tie cells beside their pins (the global route's antenna diodes from 439 to 213, detailed routing from four antenna rounds to two); the timing ECO for revision 4, with the antenna repair and fill in a session of their own, the route's diodes taken off the nets that it routes again (the cause of its earlier -0.386 ns), and a repair stage that also sizes cells where setup misses and buffers clock pins with a slow edge on its own extraction (each behind a setting of `make rev4-eco`, so that the released revisions' ECO is unchanged); its whole sign-off with `--record` (SIGNOFF PASS, run F), its row in runs/signoff.csv, every project check, its views and the LEF check; `make signoff` building it in a third branch. Open for revision 4: the scan shift's hold cells (the chains are stitched before the tree); the two remaining antenna rounds on long Metal2 and Metal3 wires; 107 delay cells on the table readback from the core's table data into the control register's write data, which the flow's hold repair before routing put in at its 0.1 ns margin on estimates, and without which each path would keep about 0.11 ns of hold at fast once routed (record revision-4); `clk_core`'s skew at 0.552 ns against 0.6.

Open: change B is ready and signed off, and waits only for the trigger group's approval. The views check allows the stand-alone SDC 0.1 ps against the project's constraints: in earlier runs the timer read the same scan-mode endpoint of the same database 1 fs apart in one run and 36 fs in another, and the cause was not traced; in the release 1.1 run the largest difference was 8 fs (record clean-signoff, record release-1.1). Revision 3's row in runs/signoff.csv was written by a partial sign-off of run 4 (`--record --only bench,size,placement,routing,power,slack,exceptions,constrained`, the checks that give the 19 recorded figures); the release run's whole sign-off of the same database then matched all 21 items of `record`. The exit status of release 1.1's `make signoff` was not captured, since it ran detached; its log has no make error line (record release-1.1). Release 1.2's was (0). In release 1.2, the database of revision 2 with change B differs in bytes from release 1.1's though its DEF, netlist, SDC and SPEF are the same and its GDS differs only in dates; its instances, nets, pins and route guides compare equal, and what else in the database differs was not traced (record release-1.2).

Known weaknesses: two mutants survive sign-off's mutant check. An inverted test enable of one of the rotator's bank clock gates changes nothing at the ports in either mode, because the registers behind that gate are read only in a cycle whose valid bit was loaded with them, and that load opens the gate anyway. The project's test-mode clocking check (`make check-testmode`) catches it inside the design, since sign-off's bench may not reach there. A region readback register that reloads every cycle is sampled only when the control side completes a table read, and from the request until then no beat is accepted and neither table's SRAM is read, so it reloads the value that it already holds and no sequence at the ports can tell it apart. The scan shift simulation has no delays, so shift hold is left to static timing in the scan mode. Sign-off's DRC notes that density was not checked. The kit's maximal deck runs in every configuration's sign-off of `make signoff`, while `signoff run --release` leaves its extra rules out for a design of over 10,000 cells (590 of the 862 rules ran there). Revision 3's clock gates bring a new mutant survivor in sign-off's draw (record revision-3): the chain-half flags without their reset. After a core reset every bank address is cleared, so the extra halves that the first sweep reads hold only empty words and no request changes; the extra reads only lengthen that sweep, within the event budget, and the locked bench does not measure it. Two fallback paths of the trunk holding have not been exercised, since no run needed them: the release of a held trunk net that the router's violation report names, and of one that antenna repair gives a diode.

## Building and testing

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of revisions 1, 3 and 4 (revision 4 at 8.0 ns), the check of revision 4's generated SDC, the flow through global placement with its checks, the early sign-off of the placed database, the floorplan, scan, four-state and test-mode checks of both, and their failures on bad inputs |
| `make place`, `make cts`, `make route`, `make final` | the flow stage by stage (results in build/flow) |
| `make eco` | the timing ECO on the routed database, the open-net stage, and the repairs after the last route (`make eco-repair`), written as the variant `eco` |
| `make signoff` | every revision from the sources, in three phases of three branches: the flows to GDS and the timing ECOs of revisions 1, 3 and 4; then `signoff run signoff/coboconk_rrg.toml` in both modes on revision 1's ECO database with the project's checks and their failing cases, beside the respins of revision 2 and of revision 2 with change B, each with its XOR, gate count and sign-off under its own configuration, and beside revision 3's and then revision 4's sign-off with their checks (at most four sign-offs at once); then the views of all five and the drop-in checks of revision 3's and revision 4's LEF; record compares with runs/signoff.csv. Thread counts: NUM_CORES (revision 1), REV3_CORES, REV4_CORES (6 unless set), RESPIN_CORES |
| `make release-runs` | after `make signoff`, `signoff run --release` on each of the five configurations with its databases, three at a time. A release runs `make signoff NUM_CORES=8 REV3_CORES=7 REV4_CORES=6 RESPIN_CORES=4 > LOG 2>&1; echo $? > LOG.status` from a clean checkout with an empty build folder, then the same for `make release-runs`, so that each exit status stands in a file beside its log |
| `make signoff-record`, `make respin-signoff-record` | a whole sign-off that writes its figures to runs/signoff.csv, after a change that moves them |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make respin`, `make respin-synth`, `make respin-xor`, `make respin-gates`, `make respin-equiv`, `make respin-signoff` | revision 2 on revision 1's database, the netlist of the patched RTL, the layer XOR through Cont, the count of spare gates used, sign-off's equivalence, and the whole sign-off |
| `make respin-b-rtl`, `make respin-b-bench`, `make respin-b`, `make respin-b-synth`, `make respin-b-xor`, `make respin-b-gates`, `make respin-b-equiv`, `make respin-b-signoff`, `make respin-b-views` | the same for revision 2 with change B, on revision 2's database |
| `make views`, `make respin-views` | the hand-off views of revisions 1 and 2 (GDS, LEF, Liberty and SPEF at three corners, synthesized and final netlists, SDC per mode and corner, spare-cell map), checked, and the check's failure on a damaged copy |
| `make rev3-rtl`, `make rev3-place`, `make rev3-cts`, `make rev3-route`, `make rev3-final`, `make rev3-eco` | revision 3: the RTL with change A and its clock gates (a copy in build/rev3), and its flow stage by stage with its own settings (flow/config_rev3.mk), to the timing ECO |
| `make rev3-signoff`, `make rev3-signoff-record`, `make rev3-views` | sign-off of revision 3 with the project's checks on its database and RTL, the recording of its figures, and its views with the drop-in check of its LEF against revision 1's and that check's failure on a moved pin |
| `make rev3-function`, `make rev3-rtl-checks` | revision 3's bench, coverage and mutants, and its four-state and test-mode checks (83 clock gates), as CI runs them |
| `make rev4-rtl`, `make rev4-place`, `make rev4-cts`, `make rev4-globalroute`, `make rev4-route`, `make rev4-eco` | revision 4: revision 3's RTL with the compactor patch (a copy in build/rev4, with a design.json at 8.0 and 16.0 ns), and its flow stage by stage with its own settings (flow/config_rev4.mk), at REV4_CORES threads (6 for its runs) |
| `make rev4-signoff`, `make rev4-signoff-record`, `make rev4-views`, `make rev4-function`, `make rev4-rtl-checks`, `make rev4-sdc-check` | sign-off of revision 4 with the project's checks, the recording of its figures, its views with the drop-in check, its bench at 8.0 ns, its four-state and test-mode checks, and the check of its generated SDC |
| `make speed-paths`, `make grt-compare`, `make rc-fit`, `make hold-kinds`, `make rev4-antenna-nets` | setup endpoints of a routed database at another SDC grouped by logic; the global-route estimate against extraction, endpoint by endpoint; the wire values fitted to an extraction; delay cells by the kind of their hold path; the nets that took diodes in detailed routing |
| `make power-breakdown`, `make power-estimate` | the workload power by clock-tree level and size, clock gate, unit and SRAM port from a sign-off run's power check, and the same breakdown by estimate for an unrouted database (POWER_ODB) |

CI runs `.ci/run`, which installs the Debian packages it uses and runs the steps of `make ci` one by one, closing with a count of passed and failed steps; at commit ca7beaa, the record of release 1.2, it passed its five steps, revision 3's and revision 4's function and RTL checks and revision 4's SDC check among them, in about 9 minutes with an empty HOME in a fresh clone (at 3cdaac1 in about 8 minutes) (at a96bd58, beside a release run, in about 12 minutes) (at 5d13759, the commit of release 1.1's record, in about 10 minutes). `make signoff` runs outside CI. The release 1.1 run (the clean-checkout `make signoff NUM_CORES=8 REV3_CORES=7 RESPIN_CORES=4` of 5b68039) took 3 hours 6 minutes on 15 cores: the flows of revisions 1 and 3 side by side in 55 minutes, their timing ECOs in 24 and 28 minutes, their sign-offs in 49 minutes each (the maximal deck about 2,900 s of it) beside the respins of revision 2 and of revision 2 with change B and their sign-offs (71 minutes each, two at a time), then the views of all four and the LEF check (20 minutes). Beside it, `signoff run --release -j 3` on each configuration took 25 to 28 minutes. The release 1.2 run (the clean-checkout `make signoff NUM_CORES=8 REV3_CORES=7 REV4_CORES=6 RESPIN_CORES=4` of 0c09a78) took 3 hours 12 minutes: the flows and timing ECOs of revisions 1, 3 and 4 side by side in 78 minutes, then the five sign-offs with their checks, at most four at once, in 97 minutes (each sign-off 39 to 50 minutes, the maximal deck 2,333 to 2,986 s of it; memory in use peaked at 39.4 GB of 47), then the views of all five and the LEF checks in 17 minutes; `make release-runs` after it took 48 minutes, 22 to 24 minutes a configuration.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, model/ | the testbench and its reference model |
| constraints/ | SDC for the functional and scan modes |
| flow/ | flow settings and Tcl hooks (floorplan, macros, pins, power grid, scan, spares, placement, clock tree, routing, ECO) |
| eco/ | the metal-only respin: patches, scripts and targets |
| signoff/ | sign-off configurations, the locked limits, the IR feed points and the pending list |
| scripts/, tests/ | the project's own checks and their bad inputs |
| doc/ | the plan, the interface specification, the review table and the integration notes |
| runs/ | the run table and the records of decisive runs |
