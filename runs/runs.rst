Runs
====

Each row is one run of the flow on the full design. Timing is at the slow corner with 5% OCV and the setup uncertainty of each clock. Before the clock tree the clocks are ideal, and hold is not yet repaired. Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first full placement
     - 462db78
     - detailed placement
     - -2.484
     - -1,691
     - not judged
     - estimate only
     - not routed
     - 615,000
     - blanket exceptions (2026-12-25-place-blanket-exception)
   * - placement after the SDC fix
     - 462db78
     - detailed placement
     - -0.082
     - -0.082
     - not repaired
     - estimate only
     - not routed
     - 615,905
     - as above, "after"
   * - base
     - ac75421
     - detailed placement
     - -0.066
     - -0.139
     - -0.370 (slow), -0.198 (fast), before repair
     - 503 in the estimate (not converged)
     - not routed
     - 615,475
     - 2026-12-25-place-base
   * - first tree
     - b438df4
     - clock tree, global route stopped
     - -0.438
     - -53.7
     - -0.241 (slow), -0.390 (fast)
     - global route did not converge
     - not routed
     - 713,281
     - 2026-12-25-cts-first
   * - global route of the first tree
     - b438df4 (trunk rule only, stopped)
     - global route, 28 passes
     - not judged
     - not judged
     - not judged
     - 3,135 vertical after 20 passes
     - not routed
     - 713,281
     - 2026-12-25-route-first-tree
   * - passages kept clear (r2, r5)
     - 357fa45 sources before the middle rows
     - global route
     - -0.595 at global route (r2)
     - -24.8
     - -0.141 (slow), -0.287 (fast) at global route
     - 2,083 vertical after 15 passes (r5)
     - not routed
     - not judged
     - 2026-12-25-route-passages
   * - middle rows, clean checkout
     - 357fa45
     - GDS, whole sign-off
     - -0.449 (sign-off, max RC)
     - -11.59
     - -0.120 (slow), -0.181 (fast), sign-off
     - none
     - 0 router violations, LVS clean
     - see record
     - 2026-12-25-middle-rows
   * - timing ECO, first run
     - 021f219 script before the diode removal
     - ECO routed, electrical and clocks judged
     - -4.476 (ECO's scaled extraction)
     - -2,210
     - +0.146 (slow), -0.062 (fast)
     - none
     - 0 router violations
     - see record
     - 2026-12-25-eco-timing
   * - timing ECO, third run
     - 63c878b (10 threads)
     - ECO routed, final report
     - -1.166 (ECO's scaled extraction)
     - -71.6
     - +0.144 (slow), -0.045 (fast)
     - none
     - 0 router violations, no antenna violation
     - see record
     - 2026-12-25-eco-timing
   * - corner estimates, clean checkout
     - b827181
     - GDS, whole sign-off
     - -0.166 (sign-off, max RC)
     - -0.325
     - +0.082 (slow), -0.075 (fast), sign-off
     - none
     - 0 router violations, DRC and LVS clean
     - 729,195
     - 2026-12-25-corner-estimates
   * - timing ECO and open-net stage
     - 68c30cb clean checkout, then 472cc85
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.112 (sign-off, max RC)
     - 0
     - +0.079, sign-off
     - none
     - 0 router violations, no open, DRC and LVS clean
     - 733,700
     - 2026-12-25-eco-timing
   * - single make signoff, clean checkout
     - 1b64f86
     - GDS, timing ECO, whole sign-off, SIGNOFF PASS
     - +0.112 (sign-off, max RC)
     - 0
     - +0.079, sign-off
     - none
     - 0 router violations, no open, DRC and LVS clean
     - 733,700
     - 2026-12-26-spare-share
   * - revision B (respin change A) on that base
     - 1b64f86 base, respin-signoff with --record
     - whole respin sign-off, SIGNOFF PASS
     - +0.112 (sign-off, max RC)
     - 0
     - +0.079, sign-off
     - none
     - DRC and LVS clean, XOR empty through Cont
     - 733,700
     - 2026-12-26-spare-share
   * - spares sized for the routed area
     - 1b64f86 with the spare target at 2% of 1.3 times the placed area; open-net stage of eco_spef.tcl
     - GDS, timing ECO, whole sign-off, SIGNOFF FAIL
     - sign-off: setup met
     - 0
     - -0.059 (fast), sign-off
     - none
     - 0 router violations; one pin 1 ps over its slew limit
     - 733,103
     - 2026-12-26-spare-share
   * - larger spares again, then make eco-hold
     - c9f0156 with SPARE_GROWTH=1.3, working build
     - GDS, timing ECO, delay-cell stage, whole sign-off, SIGNOFF FAIL on electrical only
     - +0.078 (sign-off, max RC)
     - 0
     - +0.098, sign-off
     - none
     - 0 router violations, DRC and LVS clean; one pin 1 ps over its slew limit
     - 733,119 (spare check)
     - 2026-12-26-spare-share
   * - control tree without its root chain, for comparison
     - 3b6c5bd with CLOCK_BALANCE=0, on the placement of the rebuilt base
     - clock tree and its repair
     - placement estimate: core to control -0.294
     - not judged
     - -0.299 (fast), before global-route repair; 1,344 hold cells
     - not routed
     - not routed
     - not judged
     - 2026-12-26-closure
   * - rebuilt base, repair stage on a copy of the earlier ECO database
     - 3b6c5bd, make eco-repair with ECO_HOLD_SLACK=0.12 and one round
     - 175 delay cells, then a stop with a failure (3 pins under 0.12 ns)
     - +0.098 (extracted, slow)
     - 0
     - +0.118 (fast), extracted
     - none
     - not judged
     - not judged
     - 2026-12-26-closure
   * - rebuilt base
     - 3b6c5bd, working build, make signoff-record
     - GDS, timing ECO, repair stage (one round), whole sign-off, SIGNOFF PASS, every project check passed
     - +0.092 (sign-off, max RC)
     - 0
     - +0.097, sign-off
     - none
     - 0 router violations, no open, DRC and LVS clean
     - 732,259
     - 2026-12-26-closure
   * - revision 2 and revision 2 with change B on the rebuilt base
     - 3b6c5bd flow and ECO, change B script of 2ef1d1b, working build
     - both respins, XOR, gate count, whole sign-off of each, SIGNOFF PASS (31 passed each)
     - +0.092 (sign-off, max RC)
     - 0
     - +0.097, sign-off
     - none
     - DRC and LVS clean, XOR through Cont empty against revision 1
     - 732,259
     - 2026-12-26-closure
   * - make signoff, clean checkout
     - 3b6c5bd, fast-forwarded to bc6603d (runs/signoff.csv and unused targets) during the flow
     - flow, timing ECO and repair stage, identical to the working build; stopped by the end of the session before sign-off
     - +0.092 (ECO's extraction)
     - 0
     - +0.091 (fast), ECO's extraction
     - none
     - not judged
     - not judged
     - 2026-12-26-closure
   * - make signoff, clean checkout
     - ce84836, empty build folder, 8 threads
     - every revision: GDS, timing ECO and repairs identical to the working build, SIGNOFF PASS for revisions 1 and 2 with record compared, every project check passed; change B's steps out of order, its sign-off without a GDS
     - +0.092 (sign-off, max RC)
     - 0
     - +0.097, sign-off
     - none
     - 0 router violations, no open, DRC and LVS clean
     - 732,259
     - 2026-12-26-clean-signoff
   * - change B and the views, again on that build folder
     - 97d5d50 (change B), cf9a94e (views check of revision 1)
     - change B's respin, XOR, gate count and sign-off; the views of all three revisions, checked, and the check failing on damaged copies
     - +0.092 (sign-off, max RC)
     - 0
     - +0.097, sign-off
     - none
     - change B: 0 router violations, no open, DRC and LVS clean, SIGNOFF PASS (32 passed), record compared
     - 732,259
     - 2026-12-26-clean-signoff
   * - ECO and both respins holding the trunk rule
     - the flow of ce84836 with the trunk holding of the next commit, working copy, 3 and 4 threads
     - timing ECO, repairs, both respins, whole sign-off of each with record, SIGNOFF PASS; 49 trunk nets on their rule
     - +0.083 (sign-off, max RC)
     - 0
     - +0.097, sign-off
     - none
     - 0 router violations, no open, DRC and LVS clean, XORs through Cont empty
     - 732,259
     - 2026-12-26-eco-open-trunks
   * - make signoff, clean checkout, release 1.0
     - 3249a77, empty build folder, 8 threads
     - every revision from the RTL: flow, timing ECO with the trunk held, repairs, SIGNOFF PASS for revision 1, revision 2 and revision 2 with change B with record compared, every project check passed, views of all three built and checked; exit status 0 in 2 hours 48 minutes; signoff run --release SIGNOFF PASS on each configuration
     - +0.083 (sign-off, max RC)
     - 0
     - +0.097, sign-off
     - none
     - 0 router violations, no open, DRC and LVS clean, XORs through Cont empty
     - 732,259
     - 2026-12-26-release-1.0
   * - revision 3 placement and tree variants
     - 8bef2cd and the settings of its record, 3 and 4 threads
     - synthesis and placement with each unreasoned setting turned, then nine clock trees on one placement, judged by estimate
     - +0.056 placed (estimate)
     - 0
     - not judged
     - estimate only
     - not routed
     - 621,577 placed
     - 2026-12-27-tree-power
   * - revision 3, run 1: 8x levels, sized leaves, no clock gates
     - bd0660e, working build, 8 threads
     - flow, timing ECO, repairs, whole sign-off: 30 passed, record failed (no row); clk_core skew 0.791 ns at slow
     - +0.079 (sign-off)
     - 0
     - +0.041, sign-off
     - none
     - 0 router violations, DRC with the maximal deck and LVS clean
     - 701,901
     - 2026-12-27-revision-3
   * - revision 3, run 2: with the clock gates
     - the settings of 8bef2cd, working build, 7 threads
     - flow, timing ECO, repairs, sign-off of slack, clocks and power: 21.01 mW; skew 0.759 ns (ECO's extraction)
     - -0.113 (sign-off)
     - -0.113
     - +0.067 (ECO's extraction)
     - none
     - 0 router violations, LVS clean
     - not read
     - 2026-12-27-revision-3
   * - revision 3, run 3: revision 1's levels, sized leaves, clock gates
     - the settings of 5ea41f7 without the pin file, working build, 7 threads
     - flow, timing ECO, repairs, sign-off: SIGNOFF OPEN, 30 passed, record open; power 24.31 mW; clk_core skew 0.607 ns at slow
     - +0.159 (sign-off)
     - 0
     - +0.010, sign-off
     - none
     - 0 router violations, DRC with the maximal deck and LVS clean
     - 709,332
     - 2026-12-27-revision-3
   * - revision 3, run 4: run 3's settings with revision 1's pins
     - 5ea41f7, working build, 7 threads
     - flow, timing ECO, repairs; sign-off of slack, clocks and power only (24.44 mW); clk_core skew 0.489 ns at slow; LEF drops into revision 1's place
     - +0.109 (sign-off)
     - 0
     - +0.048, sign-off
     - none
     - 0 router violations; DRC and LVS not run
     - 705,255
     - 2026-12-27-revision-3
   * - make signoff, clean checkout, release 1.1
     - 5b68039, empty build folder, 8 threads for revision 1, 7 for revision 3, 4 for each respin
     - every revision from the RTL: revision 1 and revision 3 each through its flow, timing ECO and repairs; SIGNOFF PASS for revisions 1, 2, 2 with change B and 3, with record compared and the maximal DRC deck; every project check passed; views of all four built and checked, revision 3's LEF equal to revision 1's in outline, pins and straps; signoff run --release SIGNOFF PASS on each configuration; revision 3 at 24.44 mW
     - +0.083 (revisions 1 and 2), +0.109 (revision 3), sign-off
     - 0
     - +0.097 and +0.048, sign-off
     - none
     - 0 router violations, no open, DRC (862 rules) and LVS clean, XORs through Cont empty
     - 732,259 and 705,255
     - 2026-12-27-release-1.1
   * - revision 4, run A: revision 3's RTL at 8.0 ns, fitted wire values
     - 56fcd35's settings, working build, 8 threads
     - flow, timing ECO: not closed (-0.163 ns after it)
     - -0.466 (ECO's extraction, before the ECO)
     - -3.385
     - -0.036 at fast, before the ECO
     - none
     - 0 router violations; DRC and LVS not run
     - not noted
     - 2026-12-27-revision-4
   * - revision 4, run B: compactor change, tie cells, SRAM clocks one level up
     - dd4e227's settings, working build, 5 and 6 threads
     - flow to routing; timing ECO stopped by the router (DRT-0053, DRT-0218)
     - -0.014 (ECO's extraction, before the ECO)
     - -0.014
     - +0.009 at fast, before the ECO
     - none
     - 0 router violations; DRC and LVS not run
     - not noted
     - 2026-12-27-revision-4
   * - revision 4, run C: run B with a setup margin of 0.25 ns before routing
     - run B's placement, working build, 4 and 6 threads
     - flow to routing; partial sign-off before the ECO (power 26.09 mW, IR passed); timing ECO through its routes, stopped before its repairs
     - -0.056 (ECO's extraction, before the ECO)
     - -0.056
     - +0.004 at fast, before the ECO
     - none
     - 0 router violations; DRC and LVS not run
     - 709,380 (sign-off placement, before the ECO)
     - 2026-12-27-revision-4
   * - revision 4, run D: run B's settings from the sources
     - d144888's settings, working build, 6 threads
     - flow to routing, the same databases as run B through the tree; timing ECO stopped by the router (DRT-0053, DRT-0218) in each variant tried
     - -0.014 (ECO's extraction, before the ECO)
     - -0.014
     - +0.009 at fast, before the ECO
     - none
     - 0 router violations; DRC and LVS not run
     - not noted
     - 2026-12-27-revision-4
   * - revision 4, run E: run D's routed database, the ECO with the route's diodes off its rerouted nets and setup sizing in its repair stage
     - the commit that adds this row, less its clock-pin repair; working build, 6 threads
     - timing ECO and repair stage; whole sign-off with ``--record``: clocks failed (one spare flop's clock pin at 186.61 ps at typical), 29 checks passed
     - +0.056
     - 0.000
     - +0.033
     - none
     - 0 router violations, DRC passed (maximal deck), LVS passed
     - 711,550 (sign-off)
     - 2026-12-27-revision-4
   * - revision 4, run F: run E with the clock-pin repair, the ECO run whole
     - the commit that adds this row; working build, 6 threads
     - timing ECO and repair stage; SIGNOFF PASS with ``--record`` (30 checks), every project check, views and LEF check
     - +0.056
     - 0.000
     - +0.033
     - none
     - 0 router violations, DRC passed (maximal deck), LVS passed
     - 711,593 (sign-off)
     - 2026-12-27-revision-4
   * - release 1.2, first start: clean-checkout make signoff of a96bd58
     - a96bd58, fresh clone, 8, 7, 6 and 4 threads
     - every database rebuilt as recorded; SIGNOFF PASS with record compared for revisions 1, 3, 4 and 2 with change B, views and checks passed; revision 2's sign-off ended by the out-of-memory killer, target exit status 2
     - +0.083, +0.109, +0.056 (revisions 1, 3, 4)
     - 0.000
     - +0.097, +0.048, +0.033
     - none
     - 0 router violations, maximal deck clean on four GDS
     - as recorded
     - 2026-12-27-release-1.2-first-start
   * - make signoff, clean checkout, release 1.2
     - 0c09a78, fresh clone beside the locked files, 8, 7, 6 and 4 threads
     - every revision from the RTL: revisions 1, 3 and 4 each through its flow, timing ECO and repairs; SIGNOFF PASS for revisions 1, 2, 2 with change B, 3 and 4 with record compared, the lock check and the maximal DRC deck; every project check passed; views of all five built and checked, revision 3's and revision 4's LEF equal to revision 1's; exit status 0 in 3 hours 12 minutes; make release-runs: signoff run --release SIGNOFF PASS on each configuration, exit status 0; revision 4 at 125 MHz and 26.15 mW
     - +0.083, +0.109, +0.056 (revisions 1, 3, 4)
     - 0.000
     - +0.097, +0.048, +0.033
     - none
     - 0 router violations, maximal deck clean on five GDS
     - as recorded
     - 2026-12-28-release-1.2
   * - revision 5, run A: compact outline, revision 4's tree and hold settings
     - 5f6cf32, variant rev5a, 6 threads
     - timing ECO and repair stage
     - -0.206
     - -11.3
     - +0.064
     - 0 at global route
     - 0 router violations after two antenna rounds
     - 717,338 (routed, before the ECO)
     - 2026-12-28-revision-5
   * - revision 5, run B: scan by clock leaf, SRAM pin buffers up, hold at global route, early leaves at 0.45 ns, the ECO's skew repair
     - 9edf029, variant rev5 (copied as rev5b), 6 threads
     - timing ECO and repair stage; whole sign-off failed one item (a FIFO read-data pin at 64.86 fF against 64)
     - +0.082
     - 0.000
     - +0.011
     - 0 at global route
     - 0 router violations after two antenna rounds
     - see record
     - 2026-12-28-revision-5
   * - revision 5, run C: TopMetal1 straps clear of rail ends, tree built with -no_obstruction_aware
     - c86384e, variants rev5_t1 and rev5_t1_eco, 6 threads
     - timing ECO and repair stage; whole sign-off failed on setup (bank 4's read words, -0.070 ns)
     - -0.070 (sign-off)
     - -1.454 (sign-off)
     - met
     - 0 at global route
     - 0 router violations after one antenna round
     - see record
     - 2026-12-28-revision-5-tree
   * - revision 5, run D: revision 5's event-end patch, in a clean clone beside the released revisions' sign-off
     - 0b576f5, variants rev5 and rev5_eco, 6 threads
     - timing ECO's main, antenna, open-net and reroute stages; the repair stage stopped in round 1 (ODB-1200), not signed off
     - +0.038 (the repair stage's extraction, before its repairs)
     - not read
     - 0 pins under 0.01 ns (same extraction)
     - 0 at global route
     - 0 router violations
     - not read
     - 2026-12-29-scan-enable-and-event-end
   * - revision 5, run E: the repair stage moves slow or lone clock pins to a leaf beside them, and delays no SRAM clock pin
     - d65df63 (repair stage from run D's rerouted ECO database, rebuilt at 46ca87a's flow), variant rev5_eco, 6 threads
     - timing ECO and repair stage (no miss after two rounds); whole sign-off passed every check but rebuilt, whose IR feed-point file was missing from the build folder
     - +0.038 (sign-off)
     - 0.000 (sign-off)
     - +0.064 (sign-off, fast)
     - 0 at global route
     - 0 router violations, DRC clean on the maximal deck
     - 694,875
     - 2026-12-30-revision-5-run-e
   * - clean-checkout make signoff of every revision
     - fdd6d65, empty build folder, 8, 7, 6 and 6 threads for revisions 1, 3, 4 and 5, 4 for each respin
     - flows, timing ECOs, sign-off of all six revisions (SIGNOFF PASS, each compared with its record), checks, views and LEF checks; exit status 0
     - +0.038 (revision 5) to +0.109 (revision 3)
     - 0.000
     - +0.033 (revision 4) to +0.097 (revision 1)
     - 0 at global route
     - 0 router violations, DRC clean on the maximal deck
     - as each revision's record
     - 2026-12-30-revision-5-run-e
