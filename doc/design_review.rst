Coboconk-RRG design review
==========================

The plan was reviewed by working concrete cases through it and recomputing its budgets. Each fault found is listed below with its failing case, its fix as the design specification now has it, and the testbench run or run record that covers it. R14 to R18 were found when the fixed plan was reviewed again, R19 in the first global routing, R20 to R24 in the review of change B, R25 and R26 in the review of revision 3's clock gates, R27 to R32 in the review of revision 4's compactor change, R33 to R43 in the review of revision 5's floorplan plan, made on its placed database globally routed before the clock tree, before its first routed run, and R44 and R45 in the sign-off of its second routed run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - id
     - case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With lane groups limited to two aligned quads of 16-bit constants, a run of 64 modules from 0x011 takes nine groups, and so do four runs of 14, 6, 6 and 6 from position 3. Ordinary objects overran their 8 cycles.
     - serious
     - The constants table is held twice at 8 bits a module, and rows R and R + 1 give any eight consecutive modules as one group. The cut stays at 64 modules. An object takes max(8, G) cycles with G at most 11, and the region read moved to edge 0 to keep the last write within 19 cycles.
     - testbench run expansion
   * - R2
     - A marker presented right after the last object is held until the last window write and reached the FIFO 13 to 15 cycles after it was presented, against the bound of 7.
     - serious
     - Both latency bounds count from the transfer. The marker's hold-off, 11 + G cycles after the last object, is specified and counted in the event budget.
     - testbench run holdoff
   * - R3
     - The stall let two half reads be in flight with 12 free words. Each can return 8 words, so 16 words could arrive for 12 places and overwrite unread requests.
     - serious
     - The free count is reduced by 9 words for each queue entry and each read in flight.
     - testbench runs backpressure and fifo_limits
   * - R4
     - A core reset alone set the FIFO write pointer to 0 while the link read on and sent stale words. A link reset alone made the link send old events again.
     - serious
     - Each FIFO side takes both resets, the other one through a synchronizer and a combining register, and both sides return to empty. The sweep and ``req_valid`` wait until both sides are out of reset.
     - testbench run reset_domains
   * - R5
     - A group from module 0x05C writes chains 5 and 6 but marked only chain 5. Chain 6 was neither swept nor cleared, and its windows came back four events later when the tag matched again.
     - serious
     - The halves of a group's first and last modules are both marked.
     - testbench run expansion
   * - R6
     - The next event's objects moved the tag while the compactor still held windows of the last sweep, and those were dropped as stale.
     - serious
     - Tags are compared when the bank word is registered, and each window enters the queue with its own valid bit and tag.
     - testbench run backpressure
   * - R7
     - The event budget covered a typical event only. Runs of 18 and 2 modules at position 15 touch many chains, and a sweep that waited for each half to drain needed about 315 cycles of 293.
     - serious
     - A window queue lets reads run ahead of the compaction, and the specification derives the worst event at 300 requests.
     - testbench run workload
   * - R8
     - The budget used 1P access times. The 2P macro gives 7.21 ns with the derate, which leaves about 0.8 ns to the output flop, and its inputs need up to 1.05 ns of hold at slow.
     - minor
     - Budget with 7.21 ns, put the output flops at the pins on the macro's leaf buffer, clock the macro slightly early and count the hold delay cells in the cell estimate.
     - placement and clock-tree timing in the run records
   * - R9
     - With the platform's clock RC the core tree's insertion came to 2.8 to 3.0 ns by estimate, with no room for the derate.
     - minor
     - The tree's three levels nearest the port carry a rule of double width and spacing, and clock nets route on Metal3 to Metal5. With the middle rows no branch detours around an edge row, and the routed tree came to 2.362 ns of insertion at slow.
     - the clock check with sign-off's SPEF, run middle rows
   * - R10
     - A band-facing row with a constants copy and two banks left 193 um for all pin channels and passages.
     - minor
     - Three banks in each band-facing row, and one constants copy and one bank in each outer row, with a passage at the west end. The middle rows of R19 replaced this arrangement.
     - placement and clock-tree timing in the run records
   * - R11
     - Only a run's first group was taken to be short. A run of 10 from 0x100 ends in a group of two, and a full mask would write six windows too many.
     - minor
     - The lane mask comes from the run's start and its end.
     - testbench run expansion
   * - R12
     - After writes to X and then Y on one bank, a read of X two edges after its write took the newest bypass entry, which was Y's.
     - minor
     - The newest entry whose address matches is taken, and entries expire two edges after their write.
     - testbench run expansion
   * - R13
     - 2% of the cell area over clusters at a 212 um pitch gives about 90 um2 a cluster, one scan flop and two or three gates, too little for the full mix.
     - minor
     - The mix is made over neighbouring clusters, and the respin's needs (one flop, under 30 gates) are checked against the spare-cell map.
     - the spare-cell check (make check-spares)
   * - R14
     - A marker that arrives after an idle gap while ``obj_ready`` is already high is accepted at once, before the last object's windows are written into the banks.
     - serious
     - ``obj_ready`` is a one-cycle pulse raised from the registered beat once that beat may proceed, and it is never high in advance.
     - testbench run holdoff
   * - R15
     - The asynchronous assertion of one domain's reset changes signals in a domain that is running, such as the FIFO pointers that feed the stall, or ``req_data`` in mid-cycle.
     - serious
     - Each domain takes every reset through its own synchronizer in assertion and release. Both FIFO sides are cleared synchronously, and the sweep waits for the FIFO.
     - testbench runs reset_domains and reset_minimum
   * - R16
     - A legal event of 300 requests with fragmented runs takes about 318 cycles of 293, because each sparse chain costs a read of both halves.
     - serious
     - A touched flag per chain half is kept beside the 256-bit chain map, and a sparse chain costs one read per touched half. The worst event, derived in chain order, comes to about 270 cycles to its last request.
     - testbench run workload
   * - R17
     - AXI4-Lite table accesses and object reads share the single-port region and constants SRAMs with no arbitration, so an access can collide with an object's read or change an entry under an object.
     - serious
     - Accesses wait for an empty expander while the trigger input is held and the write response is held back. Entries are written whole, and a core reset during an access gives SLVERR.
     - testbench run axi
   * - R18
     - Hold on the paths between the core and control clocks assumes no skew between their two ports.
     - minor
     - The integration notes limit the skew between the two ports to 0.10 ns, and the limit is added to the setup and hold uncertainty between the two clocks.
     - placement and clock-tree timing in the run records
   * - R19
     - With the constants copies and banks 6 and 7 in outer rows facing edge channels, about 500 routes on each side had to pass the bank rows through 314 um of gaps, and copy A's 64 write-data routes stood straight across bank 4. Global routing kept 3,000 to 3,600 overflows after 20 to 30 passes.
     - serious
     - Banks 0 to 5 stand at the die edges facing side bands, and the copies and banks 6 and 7 form middle rows facing the centre band, with 900 um of gaps between the bands.
     - global route of the run record of the new floorplan

Change B of the metal-only respin
---------------------------------

Change B was reviewed before its ECO script was written, from the interface specification (sections Registers, Run cut status and Resets), the plan (sections Clocks and Metal-only respin) and the RTL and testbench patches of the change. Cuts and clears were worked through at each core edge of the clearing cycle, across each reset, with the write address and data in different cycles and with a read at the clear's edge, and the new paths were timed again from the plan's clock figures and the kit's Liberty. The outcome table, the reset table and the patched RTL agree in every case worked, and every cell of the gate table is in the spare mix. Here severity is high for wrong function or a sign-off failure, medium for an ambiguity or an untested case, and low for wording.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - id
     - case
     - severity
     - fix or reason for none
     - covered by
   * - R20
     - The clear runs from control flops through an existing gate, an or2, the o21ai and the merge nand2 into the spare flop on ``clk_core``, and its hold check sets a control launch against a core capture at the same edge. With the plan's figures at slow (core insertion 2.362 ns less up to 0.577 ns of skew, control tree 0.6 to 0.9 ns, 5% derate, 0.05 ns of hold uncertainty and the 0.10 ns port allowance) the path must take 1.17 to 2.06 ns. Its shortest branch, from ``write_data[8]`` through its inverter, takes about 0.86 ns by the kit's slow Liberty before wire. It is thus 0.3 to 1.2 ns short, and about 0.75 ns at the middle of the ranges. The gate table has no delay stage, and the spare mix has no delay cell and only one ``sg13g2_buf_4`` (about 0.15 ns) in every 18 cells. A path that short lets the clear act at W - 2 and not at W, which keeps a cut counted at W - 2 against the outcome table, and sign-off fails on hold.
     - medium
     - The rebuilt base delays the control tree's root to the core tree's mean arrival (plan, section Clock tree), so a control launch and a core capture at the same edge arrive within about 0.3 ns and the clear path needs only the ordinary hold margin. The core flop is therefore kept, and sign-off of change B times the path at both corners. Had the control tree stayed 1.5 ns early, RUN_CUT would have gone into a spare flop on ``clk_ctrl``.
     - sign-off of change B on the rebuilt base: SIGNOFF PASS, the clear path's hold +0.311 ns at fast by the ECO script's own timing (on the base of 1b64f86 it missed by 0.041 ns)
   * - R21
     - ID reads 0x52524701 in revision 1, in revision 2 and in revision 2 with change B, since neither patch changes it, and RUN_CUT reads 0 wherever change B is absent. On a part without change B, software that reads STATUS after an object with four runs of 30 modules finds bit 8 at 0 and the same ID as on a part with change B, so it takes the cut as absent. The interface specification also counts three revisions but calls two of them revision 2, while the flow's comments call change A's database revision B.
     - medium
     - The interface specification states that ID is the same in every revision and that the revision must come from the chip's own revision register, since a version byte would take more spare gates than the change itself needs. The three revisions are named alike in the documents and in the flow.
     - none, a statement of the interface
   * - R22
     - The race rounds stop once cuts counted at W - 2, W - 1 and W have met the clear three times each and three reads in all have taken their data at W, whatever the offset of their cut. A read with R = W tells the bit after W - 1 from the bit after W only for a cut at W - 2 (1 against 0) or at W (0 against 1), and the row of W - 3 is never aimed at. A read mux that took the bit one core edge late passes a seed whose reads at W all meet cuts counted at W - 1.
     - medium
     - The rounds count reads at W for each offset, aim the read as they aim the object, and end only when each of W - 3, W - 2, W - 1 and W has at least one such read. The closing note gives the count for each offset.
     - testbench run axi
   * - R23
     - The plan's table of respin changes lists, for change B, the STATUS write strobe and a read-data bit 8 driven by a tie cell as nets that the base keeps, and says that synthesis keeps them. The subsection Change B finds neither in the netlist, and its gates also take ``count_cut``, which the row does not name.
     - low
     - The row names the nets that the gate table taps (``object_cut``, ``count_cut``, the three inverted nets of the TABLE_ERROR clear, the inverter of ``write_data[8]``, the active-low STATUS read select and one input net of the nand4 of read-data bit 8), and the sentence on kept nets is limited to change A.
     - the ECO script of change B, which must stop when a tapped net is not found
   * - R24
     - The plan argues that a set held for two core edges always reaches the last edge of any clearing cycle that it overlaps. A cut counted at W - 2 is applied again at W - 1, inside the clearing cycle, and is then cleared at W, as the outcome table says.
     - low
     - The argument is stated from the edge that counts the cut. A cut counted at W - 1 or W is applied at W and wins, and one counted at W - 2 or earlier is cleared.
     - testbench run axi, race rounds at W - 2, W - 1 and W

Clock gates of revision 3
-------------------------

The clock gates that revision 3 adds for power (plan, section Power and revision 3) were reviewed before its flow ran, against the RTL with change A. The review ran the patched design and the design without the gates side by side in the testbench, on all twelve runs of the sign-off bench, four more seeds and the merge run with its test-mode phase, comparing every port on every core and link edge, and the 512 chain-half flags, the counters and the readback register on every core edge. It also ran the control registers alone, both versions together, for 200,000 random cycles, 2,795 of them with a counter clear in the cycle of an increment, and proved with a SAT check that a flag group whose gate is shut keeps its flags for any flag state, clear and adjacent mark. Every port matched in every run. The timing of the gates' enables was not reviewed and is left to sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - id
     - case
     - severity
     - fix or reason for none
     - covered by
   * - R25
     - A flag group's enable took the group of the mark's last half, while the flags set the half after the first when the mark crosses. The two agree only because the expander's halves are adjacent, which an assertion states but the bench's build does not check. With a first half of 495 and a last half of 16, group 31 stays shut while flag 496 must be set.
     - low
     - The enable takes the group of the first half plus one when the mark crosses, as the flag logic does, so it no longer rests on adjacency.
     - revision 3's bench on the patched copy, and sign-off's equivalence of its netlist with that copy
   * - R26
     - In test mode the readback register's gate is open, so the register loads on every edge, where revision 2 held it between table reads. Its internal state then differs from revision 2's, and a sequential comparison of the two must hold ``test_mode`` low or compare ports only.
     - low
     - None. The interface specification lets test mode change internal state, and no port shows it, because each table read captures the register again before its data is returned.
     - test-mode clocking check, 83 gates

Compactor copies of revision 4
------------------------------

The compactor change of revision 4 (plan, section Revision 4, the 125 MHz grade) was reviewed before its flow was judged, on the patched module against the original. The review ran the two side by side on shared inputs and compared every output and the queue state on every edge and during every reset: 350 seeds of 100,000 to 200,000 cycles in Verilator, 100 of them with queue overflow allowed and the assertions off and 50 from unknown inputs, and 16 seeds in Icarus, with directed cases at the start of each seed (entries into the slot that is becoming head or next, two retires while an entry arrives, a full queue, pointer wrap, end words, resets with a full queue, test mode). Every port matched in every run. A port-equivalence miter of the two modules from any equal state, with a free clock and asynchronous reset, passed with PDR in 188 s, and a k-induction proof of full state equality with the copy invariants passed in about 22 minutes. The proofs used a behavioural model of the clock gate and are not kept in the project. Timing of the chip was not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - id
     - case
     - severity
     - fix or reason for none
     - covered by
   * - R27
     - The slowest paths of the compactor move to the copies themselves: from the copies through the two searches and the retire terms into the copies' own selects, and into the entry count. In a stand-alone placement the paths from ``fifo_ready`` and from the entry's tag into the window flags lost 1.3 and 0.65 ns of slack.
     - medium
     - Judged on revision 4's routed runs, where these groups are reported apart. On run B the copies and the count read -0.014 ns to the output word and +0.063 ns to the queue state before the timing ECO, against -0.466 ns from the head pointer without the change (run A).
     - sign-off's setup check, path report groups of ``scripts/speed_groups.py``
   * - R28
     - ``head_copy`` and ``next_copy`` compare each copy with the slot registers, which are written from the same terms, so they cannot see a fault in the logic that reads the copies. Replacing ``!next_last_q`` by ``!head_last_q`` in the next entry's retire passes both and retires a closing entry without its end word.
     - low
     - None in the RTL. The assertions prove that the copies replace the four slot reads exactly, and the logic that reads them is checked at the ports.
     - the bench (6 of its 12 runs fail on that change), sign-off's equivalence of the netlist with the patched RTL
   * - R29
     - A reset value of 1, or a lost reset, on the last-bit copies changes no port, and on the window copies shows only in test mode. Only the assertions catch them.
     - low
     - None. Sign-off's mutants run without the assertions and with ``test_mode`` low, so a mutant drawn there can survive, and it would be listed.
     - mutant check of revision 4
   * - R30
     - The slot writes at the head and next entries are no longer read by the search, but they clear a retired slot that the selects two and three places on read later, and the copies must follow every slot write.
     - low
     - The comment now states that every write of ``slot_windows`` or ``slot_last`` must also be made in ``updated_windows`` and ``updated_last``, which the assertions check.
     - ``head_copy`` and ``next_copy`` in the bench
   * - R31
     - The comment named an index k that the code does not use, and the copies carry a ``_q`` suffix that no other RTL of the block uses.
     - low
     - The comment names the index of ``held_windows`` and ``updated_windows``. The suffix stays, as the usual suffix of a register's output, since a rename would synthesise the signed-off netlist again.
     - none
   * - R32
     - Revision 4's copy of ``design.json`` kept revision 1's clocks, so its bench, coverage and mutants ran at 8.5106 ns (``+period_ns=8.5106`` in every run).
     - medium
     - The copy states 8.0 and 16.0 ns (``scripts/patched_rtl.py --clock``). The twelve runs pass at 8.0 ns with the same cycle figures.
     - revision 4's bench in sign-off
   * - R33
     - The west gap of the south middle row was sized from revision 4's crossings over both layers (369 on 290 um, 46% of the tracks at 200 um), but the router puts three quarters of them on Metal4, because it keeps only 35% of Metal2. At 200 um the gap already carried 234 Metal4 guides on 400 free tracks before the tree (58%), where revision 4 read 33% at the same stage and 45% after its tree, and the core clock trunk passes through it.
     - serious
     - Both constants copies moved 100 um east (west gaps 300 um, middle gaps 337 um after R36), and channels are judged per crossing layer.
     - revision 5's global route, run B of record revision-5: the gap at 300 um carried 309 Metal4 guides, 51% of its tracks, with no overflow, and detailed routing ended with no violation
   * - R34
     - The request gap (97 um) carried 68 Metal3 guides on 158 free tracks before the tree (43%, 86% of the global router's Metal3 capacity), against 32% for revision 4's 156 um gap, and the 66 ``req_*`` pins and ``clk_link`` filled the pin range at the pin placer's 0.84 um minimum.
     - serious
     - The south FIFO macro's clearance over bank 5 went from 20 to 5 um, which widens the gap to 112 um. Bank 5's 42 pins under the column keep 74 Metal3 tracks westward.
     - revision 5's global route, run B of record revision-5: the gap at 112 um carried 75 Metal3 guides, 41% of its tracks, with no overflow; no routing violation
   * - R35
     - The centre band at the middle gap (432 um) carried 293 Metal3 guides on 684 free tracks before the tree (43%, 86% of the router's capacity), against 27% for revision 4, and revision 4's tree added 30 core clock nets there. The north side band read 75% of the router's Metal3 capacity (revision 4 65%). Metal5 in the band was at 23%.
     - medium
     - None before the run, since the three bands share the core's height. Layer assignment can move horizontal crossings to Metal5. If the global route overflows Metal3 in the band, the outline must grow in height.
     - revision 5's global route, run B of record revision-5: 57% of Metal3's and 52% of Metal5's tracks across the centre band at the middle gap, no overflow on any layer
   * - R36
     - The north FIFO's pins face the 55 um channels beside bank 6 and bank 2, and the south FIFO's the gap beside bank 7, where revision 4 had a 90 um column channel. The east gap of the north middle row carried 54 Metal4 guides on 107 free tracks before the tree (50%, 19% in revision 4), and its rows held 198 cells, 100 of them tie cells for the SRAMs' tied pins.
     - medium
     - Banks 6 and 7 moved 25 um west of the north row's east end, which widens both east gaps of the middle rows to 80 um.
     - revision 5's global route, run B of record revision-5: 43% and 37% of Metal4 in the east gaps of the south and north middle rows
   * - R37
     - The farthest core sink lies 3,635 um from ``clk_core`` along the shortest route round the SRAMs (4,060 um in revision 4), so insertion should not grow. But revision 4's core skew had 48 ps of margin, and the trunk's wide-rule levels pass through the gap of R33.
     - medium
     - None before the run. The gap of R33 is wider, and the leaf delay of ``flow/cts_balance.tcl`` stays.
     - check-clocktree on revision 5's routed databases (record revision-5): the insertion did not grow, but the skew did, to 0.666 ns in run A and 0.634 ns in run B once routed; the fix is the ECO's skew repair on its own extraction, which left 0.462 ns by its own extraction. The same tree costs 1.97 mW over revision 4's, in larger and more clock buffers, and put revision 5 over 27.5 mW (28.12 mW), which is open
   * - R38
     - Bank 5 has 42 signal pins under the FIFO column (bits 27 to 31 of both ports and tied pins). Its read word read +0.521 ns on those bits against +0.516 ns on the others by placement estimate, but no cut of the channel script crosses that strip.
     - low
     - None in the floorplan. The strip is judged on the congestion map and the router's violations.
     - detailed routing of runs A and B: no violation under the FIFO column
   * - R39
     - The corner east of bank 5 and below the FIFO column held 28 spare cells and 3 tie cells after placement, reached only through the strip over bank 5, and its spare flop added two scan hops of over 2,200 um.
     - low
     - The corner is a hard placement blockage (``flow/floorplan_rev5.tcl``).
     - check-floorplan keep-outs on revision 5's placed database (43 hard blockages, no cell in a margin)
   * - R40
     - The plan gave 70 request-side pins at 0.9 um, 133 south pins at 1.1 um and revision 4's TopMetal1 pitch as 75.60 um. The placed database has 66 ``req_*`` pins and ``clk_link`` at 0.84 um, 66 ``obj_*`` pins at 0.84 um and the south pins at 0.96 um, and revision 4's pitch was 75.40 um.
     - low
     - The plan's figures were corrected.
     - check-floorplan pin sides on revision 5's placed database (247 pins), and the outline check of its LEF (268 pins on their edges)
   * - R41
     - With the TopMetal1 pitch at 76.88 um against 75.40 (34 pairs against 37), the drop along the rails between straps comes to about 0.18% against revision 4's 0.17% and the limit of 3% (estimate).
     - low
     - None.
     - sign-off ir of revision 5, run B of record revision-5: 0.40% on the worse rail, more than this estimate but far under 3%
   * - R42
     - The floorplan check read ``MAX_ROUTING_LAYER`` only from the file that it is given, and did not follow ``include``, so given revision 5's settings it found no setting, and revision 5's checks judged revision 1's file.
     - low
     - The check follows the ``include`` lines of the settings, and revision 5's checks give it ``flow/config_rev5.mk``.
     - check-floorplan in ``make rev5-checks`` and ``make rev5-ci`` (routing setting read from ``flow/config_rev5.mk`` through its include)
   * - R43
     - The channel script cut revision 5's bands at the quarter points, not where the middle gap opens into them as in revision 4's table, and its cut of the south row's east end measures the blocked corner.
     - low
     - ``make rev5-channels`` cuts the bands at x 700, 1455 and 2100 um. The corner cut is read as the corner.
     - ``make rev5-channels`` on the global routes of runs A and B (record revision-5)
   * - R44
     - The TopMetal1 pitch, fitted only to put straps over the region and FIFO pairs' periphery supplies, put a VSS strap of revision 5 over the ends of the Metal1 rails where the rows are cut for bank 0. Its via stacks were cut to the rail and broke the TopVia1 width and space rules.
     - serious
     - The grid takes the nearest whole division of the periphery span whose straps cover no rail end (``flow/pdn.tcl``), 69.67 um in revision 5. Revisions 1 to 4 cover none at their nearest division and keep their grid.
     - sign-off DRC with the maximal deck (record revision-5-tree)
   * - R45
     - In revision 5's compact core the middle rows' macros lie on the register tree's lower branch lines. The tree builder moved the branch points off them into the centre band, up to 350 um from their registers, and the long leaf wires, larger leaf buffers, padding and skew buffers took the workload power over its limit.
     - serious
     - The tree is built with ``-no_obstruction_aware``, so the branch buffers stay where the H-tree puts them and are legalized beside the macros (plan, section Clock tree and hold cells of revision 5).
     - ``make tree-census`` on both trees, and sign-off power and clocks (record revision-5-tree)
   * - R46
     - At LANES = 4, an object without modules, followed at once by its marker and an empty event's marker, with the link always ready: the second marker is taken at cycle 13, but the latency monitor ended an event only where an object could be accepted, at cycle 15, so the empty event opened first and EVENT_CYCLES_MAX read 2 where the first event took 6 to 12 cycles.
     - serious
     - The monitor's ``accept_idle`` is high as soon as an object or a marker that waits could be accepted, and it asserts that no beat is taken while an event is closing (``eco/rev5_event_close.patch``, revision 5 on). Revisions 1 to 4, at LANES = 8, keep their RTL; the same input reads 7 there.
     - the marker hold-off run at every revision, ``make lanes4-bench`` and its failures without the patch (``make lanes4-bench-fails``)
   * - R47
     - The scan mode held ``scan_en`` at 1 and the functional mode at 0, so no path from the port to the 5,312 scan enables was timed in either, though the functional SDC's exceptions on ``scan_en`` name the scan mode as the one that times it. With the port left free, the request FIFO's synchronizer bounds, which named the synchronizer cells, took in ``scan_en`` at the link-side enables (-10.7 ns against 6 ns).
     - serious
     - The scan SDC leaves ``scan_en`` free, with the test ports' 0 to 8 ns budget against the core clock, and bounds only the synchronizers' data pins.
     - sign-off slack in the scan mode of every revision (record scan-enable-and-event-end)
