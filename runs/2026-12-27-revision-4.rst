Revision 4: the 125 MHz grade, four routed runs and the closing ECO
===================================================================

Revision 4 is revision 3's function at an 8.0 ns core clock (plan, section Revision 4, the 125 MHz grade).
Four runs were routed in the working build, each from synthesis or from a copy of an earlier run's
placement, on revision 3's floorplan and pins. Figures at slow are with 5% OCV and the setup uncertainty
of each clock; "routed" figures are the ECO's own extraction of the routed database before its repairs,
which equals sign-off's extraction at slow.

.. image:: 2026-12-27-revision-4.png

The picture is run F's final database, after the timing ECO and its repair stage (below).

Before the first run
--------------------

Revision 3's final database, timed at 8.0 ns with sign-off's extraction at slow (``make speed-paths``,
``runs/2026-12-27-rev4-paths-rev3-at-8ns.rst``), failed at 14 endpoints, by up to -0.387 ns, and the
groups and their fixes are in the plan. Synthesis and placement settings were then judged on revision 4's
RTL after the placement stage's repairs, by placement estimate at slow (``make rev4-place-compare``):

.. list-table::
   :header-rows: 1

   * - settings
     - cells
     - area (um2)
     - setup (ns)
     - global placement (min)
   * - ``ABC_AREA = 1``, ``GPL_TIMING_DRIVEN = 0`` (revision 3's)
     - 38,228
     - 619,549
     - -0.032
     - 2.2
   * - ``ABC_AREA = 0``, ``GPL_TIMING_DRIVEN = 0`` (chosen)
     - 33,473
     - 618,861
     - -0.022
     - 2.1
   * - ``ABC_AREA = 1``, ``GPL_TIMING_DRIVEN = 1``
     - 38,366
     - 617,676
     - -0.056
     - 3.3

Before the placement stage's repairs the unbuffered nets read -81 to -192 ns, so that stage is the first
one to judge.

Runs
----

Run A (variant ``rev4``, commit 56fcd35's settings) took revision 3's RTL unchanged, ``ABC_AREA = 0``,
the fitted wire values and spares for a growth of 1.25, at 8 threads. Run B (variant ``rev4b``, commit
dd4e227) added the compactor change, the tie cells beside their pins and the SRAM clocks one level up,
at 5 and 6 threads. Run C (variant ``rev4c``) was run B's placement with a setup margin of 0.25 ns for
the repairs from the placement stage's repairs on. Run D (variant ``rev4``) is run B's settings from the
sources at 6 threads for every stage; its databases are the same files as run B's through the tree, and its
routed figures equal run B's. Run D's timing ECO did not close; runs E and F below closed it on run D's
routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - run A
     - run B
     - run C
     - run D
   * - delay cells from the tree's hold repair (placement estimate)
     - 1,828
     - 1,674
     - 1,673
     - 1,674
   * - setup at global route, estimate (ns)
     - -0.017
     - +0.051
     - +0.086
     - +0.051
   * - global route's antenna diodes
     - 439
     - 213
     - 200
     - 213
   * - detailed routing: antenna rounds (violations), minutes
     - 4 (30, 4, 3, 1), 27.4
     - 2 (28, 2), 20.2
     - not noted
     - 2 (28, 2)
   * - routed setup at slow, extracted (ns, total)
     - -0.466 (-3.385)
     - -0.014 (-0.014)
     - -0.056 (-0.056)
     - -0.014 (-0.014)
   * - routed hold at fast, extracted (ns)
     - -0.036
     - +0.009
     - +0.004
     - +0.009
   * - cells that the timing ECO changed
     - 311
     - 155
     - 176
     - 155
   * - after the timing ECO, setup at slow (ns)
     - -0.163, not closed
     - stopped by the router (DRT-0053, DRT-0218)
     - +0.077 and -0.010 of hold at fast, before its repair stage, which was not run
     - -0.386 with the antenna repair in a session of its own, not closed; before that, stopped by the router

What each fix gave
------------------

The compactor change moved the group that set revision 3's slack at 8.0 ns: on run A, without it, the head
pointer to the output word read -0.466 ns once routed; on run B its copies and the entry count to the output
word read -0.014 ns (``runs/2026-12-27-rev4-paths-routed.rst``). The fitted wire values took the global
route's estimate to within 30 ps of the routed worst slack on run B (+0.016 against -0.014 ns), where the
platform's values read -0.817 ns, and on run A they took the mean change over the 1,234 worst endpoints from
+0.142 to 0.000 ns (``runs/2026-12-27-rev4-grt-compare.rst``). The SRAM clocks one level up cut the tree's
hold repair from 1,828 to 1,674 delay cells by estimate. The tie cells beside their pins halved the global
route's antenna diodes and took detailed routing from four antenna rounds to two.

Clock buffers by size after the tree (the tree step's sizing report):

.. list-table::
   :header-rows: 1

   * - leaf buffers
     - revision 3 (release 1.1)
     - revision 4, run D
   * - ``sg13g2_buf_4``
     - 1,007
     - 1,029
   * - ``sg13g2_buf_8``
     - 80
     - 62
   * - ``sg13g2_buf_16``
     - 7
     - 3

The timing ECO
--------------

The timing ECO of runs B and D changes 155 cells (9 weak drivers and 3 clock pins buffered, 16 hold cells,
resizes) and lays 13 ruled clock nets near the change again, the port nets ``clk_core`` and ``clk_link``'s
leaves among them. Its first route passes with the other 40 ruled wires held. The 20 antenna violations
that this route leaves then stopped the router in each way tried: with the ruled wires held, DRT-0053 (a
shape whose net it could not find); with every ruled net's wire removed, or none held, DRT-0218 (a guide
that no longer meets its net) on ``clk_link``, one of its leaves and ``clk_ctrl``, also after those nets'
wires were removed and the global route given their pins again. A fifth variant, in which every ruled
net lost its wire and guides after the diodes and was routed again from a new global route with nothing
held, got through: no open net was left, but the trunks laid anew moved the clock arrivals, and setup at
slow fell from -0.014 to -0.376 ns (total -6.053), with -0.025 ns of hold at fast before the repair stage.

Run C's ECO used one of these variants (every ruled net's wire removed after the diodes, old guides kept)
and got through its routes, to +0.077 ns of setup at slow and -0.010 ns of hold at fast before its repair
stage, which was stopped, since run C's setup margin was not kept; on runs B and D the same variant stopped
with DRT-0218. None of the variants is kept in the flow, and the ECO script is as released. A sixth variant
kept every trunk net where it was (all 53 ruled wires held in the first route): that route ended with
violations against one held leaf wire of ``clk_link``, and the route that laid it again stopped with
DRT-0053, and then, with every signal wire laid again, with DRT-0218 on ``clk_core``, ``clk_ctrl``,
``clk_link`` and two of its leaves. In every variant the first detailed route of the session passes and a
later one, after the held wires are put back with their saved guides, stops, and the nets that the router
names are the clock port nets and trunk nets whose guides were saved and made again. That is where the
cause is to be looked for; the released script passed its later routes on revision 1's, revision 3's and
run A's databases.

The seventh run of the ECO moved the antenna repair and fill into a session of their own
(``flow/eco_antennas.tcl``, ``ECO_ANTENNAS_APART``, kept for revision 4): there the antenna route passed with
the ruled wires held (20 violations, then 1, then none), the open-net stage found no open net, and the
repair stage mended one hold miss in one round. The ECO then finished, but at -0.386 ns of setup at slow
(total -6.159) and -0.022 ns of hold at fast before its repair stage, against -0.014 and +0.009 before it
(``runs/2026-12-27-rev4-paths-routed.rst``): 17 endpoints from bank 5's read word into its SRAM's write
data and 19 into its bypass word, and 7 from the sweeper into the compactor's window flags. On the worst,
``rd_word[23]`` drives 190 fF with 1.2 ns of slew and its fanout buffer 246 fF with 1.55 ns, so the ECO's
route has made these nets much longer. Which of its changes did so (its 303 rerouted nets, the 13 trunk
nets laid again, or the 155 cells moved or added) was not traced.

Runs E and F: the timing ECO closed
-----------------------------------

Runs E and F take run D's routed database (the same file) through the timing ECO with three changes,
each behind a setting that only ``make rev4-eco`` gives, so that the released revisions' ECO is
unchanged. Both ran at 6 threads.

The cause of -0.386 ns. The ECO's design repair, with its 25% margins on slew and capacitance, split 80
nets with 65 buffers. Among them were bank 5's read-word nets, which run about 1 mm from the read-word
register beside the SRAM (x = 2,337 um) to the merge logic (x = 1,920 um) and on to the four slot
registers of the compactor (y = 810 um). The route's antenna diodes on such a net sit beside its far loads.
Design repair counts them as loads, and it kept them on the driver's side while the real loads moved
behind the new buffer, so that after the ECO's route ``rd_word[23]`` still drove the whole span to three
diodes (190 fF, 1.2 ns of slew) and its new ``sg13g2_buf_1`` drove a second wire over the same span (246
fF, 1.55 ns), 1.2 ns later than before the ECO on a path into the SRAM's write data. The ECO now takes the
route's diodes off every net that it routes again (``ECO_FREE_DIODES``: 86 on run E) and lets its antenna
repair put back what the new wires need (25 violations, then 2, then none). Its first try stopped the
antenna session (a segmentation fault in ``RepairAntennas::setDiodeLoc``): the flow's routes name their
diodes ``ANTENNA_1`` on without a gap, and the gaps left by the removal seem to make the repair's next name
one already taken. With the remaining diodes numbered 1 to N again the session passed. After the ECO,
setup at slow was -0.010 ns at one endpoint (sign-off's timing on that database: -0.009939 ns,
``u_chain_sweeper.entry_valid`` to ``groups_above[29]``), against +0.063 ns on the ECO's own estimates.

The last 10 ps. The repair stage after the last route judged slew, capacitance and hold on its own
extraction, but not setup. For revision 4 it now also sizes cells where setup at slow misses on that
extraction, to 0.05 ns of slack, the flow's margin (``ECO_SETUP_SLACK``), with buffering, cloning and pin
swaps left out so that no net is made; the nets of each resized cell are routed again. Its first try
stopped the session (a segmentation fault in ``GlobalRouter::addDirtyNet`` on the first resize) until the
global router had its incremental state. On run E it resized three cells (``_31160_`` to
``sg13g2_a21o_2``, ``fanout7512`` and ``fanout7462`` to ``sg13g2_buf_2``): +0.058 ns by its estimate, +0.056
ns routed, and the next round found no miss. The sign-off of run E's database (``--record``, in
build/signoff/rev4_record) then passed 29 checks and failed one: ``clocks``, with ``spare_89_5/CLK`` at
186.61 ps at typical against 150.

The clock pin. The ECO buffers each clock pin over 0.13 ns of slew at slow, one pin after another, with the
timer's estimates of the nets that it has just changed. ``spare_90_13`` and ``spare_89_5`` share a leaf
net of ``clk_core`` 450 um from its buffer (0.241 ns at slow on each before the ECO); once the buffer for
``spare_90_13`` had changed the net, its estimate put ``spare_89_5`` under the bar, and the routed pin read
0.229 ns at slow. The repair stage now also buffers each register clock pin over 0.13 ns at slow on its
extraction (``ECO_CLOCK_SLEW``). Run F, from the sources of the ECO on, found two such pins
(``spare_89_5`` and ``spare_5_7``) beside the same three resizes, and the next round found no miss.

.. list-table::
   :header-rows: 1

   * - figure (ECO's extraction at slow unless named)
     - run D
     - run E
     - run F
   * - routed, before the ECO: setup at slow, hold at fast (ns)
     - -0.014, +0.009
     - -0.014, +0.009
     - -0.014, +0.009
   * - after the timing ECO: setup at slow, hold at fast (ns)
     - -0.386 (total -6.159), -0.022
     - -0.010 (total -0.010), +0.013
     - -0.010 (total -0.010), +0.013
   * - antenna diodes taken off, then violations by round
     - none, 20, 1, 0
     - 86, 25, 2, 0
     - 86, 25, 2, 0
   * - repair stage: rounds, repairs
     - 1 round, 1 delay cell
     - 1 round, 3 resizes
     - 1 round, 3 resizes and 2 clock buffers
   * - after the repair stage: setup at slow, hold at fast (ns)
     - not signed off
     - +0.056, +0.013
     - +0.056, +0.013

Sign-off of run F
-----------------

``make rev4-signoff-record`` (``signoff run signoff/coboconk_rrg_rev4.toml --record``, 6 threads, 41 minutes)
on run F's final database wrote revision 4's row of runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 220 s
   PASS  clocks       22 of 22 items passed, 352 s
   PASS  power        5 of 5 items passed, 363 s
   PASS  ir           2 of 2 items passed, 518 s
   PASS  lvs          11 of 11 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 765 s
   PASS  drc          3 of 3 items passed, 2423 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.1159e+05 wire_length_um=2.9649e+06 power_mw=26.151 period_ns=8
            setup_slack_ns=0.056246 hold_slack_ns=0.032699 timed_endpoints=24727 ...
   SIGNOFF PASS coboconk_rrg_rev4: 30 passed; not applicable: frozen, levels, faults, record

The maximal deck ran, with no marker. The mutant check caught 28 of 30 mutants; the survivors are
revision 3's two (the README gives the reasons). Every project check passed on the same database with
that run's extraction (``make rev4-checks``): clock skew at slow 0.552 ns (``clk_core``), 0.244 and
0.044 ns, at fast 0.287, 0.114 and 0.028 ns; core insertion 2.403 ns at slow and 1.102 ns at fast; the
spares at 2.14% of the routed cell area, 138.8 um at the farthest, 77 flops (63 core, 11 control, 3 link)
in chains of their own clock; eight chains of 5,312 flops shifted clean in simulation; 83 clock gates
open in test mode. ``make rev4-views`` built and checked its views and compared its LEF with revision
1's: the same outline, all 268 signal pin shapes and all 222 supply strap shapes. The endpoints within
0.2 ns of setup after the ECO, by path group, are at the end of ``runs/2026-12-27-rev4-paths-routed.rst``:
the compactor's head and next copies to its queue state set the slack (+0.056 ns, 13 endpoints), then
the sweeper's entry flag to its group flags (+0.089 ns) and the window SRAMs' read data (+0.116 ns).

Against revision 3 (record release-1.1, sign-off's figures; power groups from ``make power-breakdown``,
runs/2026-12-27-power-breakdown-rev4.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3 at 117.5 MHz
     - revision 4 at 125 MHz
   * - setup at slow, hold (ns)
     - +0.109, +0.048
     - +0.056, +0.033
   * - workload power at typical (mW)
     - 24.44
     - 26.15
   * - clock tree, flip-flops, SRAMs, other logic (mW)
     - 10.40, 7.25, 6.05, 0.73
     - 10.97, 7.89, 6.43, 0.85
   * - cell area (um2), synthesized cells
     - 705,255, 28,591
     - 711,593, 31,666
   * - wire length (m)
     - 3.57
     - 2.96
   * - static IR drop
     - 0.16% (1.89 mV)
     - 0.17% (2.04 mV)
   * - worst clock-pin slew at typical (ps)
     - 78
     - 79

Hold cells by kind on run F's final database, with its sign-off extraction (``make hold-kinds``; run D's
column above is before the ECO, with the ECO's extraction):

.. list-table::
   :header-rows: 1

   * - kind, launching to capturing clock
     - revision 3 (release 1.1)
     - revision 4, run F
   * - SRAM input, core to core
     - 1,117
     - 957
   * - SRAM input, control to core
     - 342
     - 285
   * - SRAM input, link to link
     - 10
     - 10
   * - functional, core to core
     - 81
     - 85
   * - functional, core to control
     - 0
     - 107
   * - functional, control to core and control to control
     - 26
     - 44
   * - scan shift
     - 287
     - 360
   * - all
     - 1,863
     - 1,848

Partial sign-off of run C
-------------------------

``signoff run signoff/coboconk_rrg_rev4.toml --only power,ir,clocks,placement`` on run C's routed database
before its ECO (not a sign-off of revision 4):

.. code-block:: text

   PASS  ir           2 of 2 items passed
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 203.15 ps (at most 150), spare_90_13/CLK; 4 of 5312 pins over
   figures: die_area_um2=5.2627e+06 core_area_um2=5.1617e+06 cell_area_um2=7.0938e+05 power_mw=26.091

The workload power at 125 MHz is 26.09 mW against the limit of 27.5 mW, on a database without the ECO's
cells. The four clock pins over the slew limit are of the kind that the timing ECO buffers (three on runs
B and D).

Hold cells by kind
------------------

The clock-pair report (``make hold-kinds``) names the kind of each delay cell's worst hold path. Before
its endpoints were classified by their cell, the report counted SRAM inputs whose instance name carries
escaped brackets as functional paths; the figures below are from the corrected report, with each
database's extraction (revision 3 after its ECO, by sign-off; run D before its ECO, by the ECO's own
extraction).

.. list-table::
   :header-rows: 1

   * - kind, launching to capturing clock
     - revision 3 (release 1.1)
     - revision 4, run D
   * - SRAM input, core to core
     - 1,117
     - 937
   * - SRAM input, control to core
     - 342
     - 280
   * - SRAM input, link to link
     - 10
     - 10
   * - functional, core to core
     - 81
     - 73
   * - functional, core to control
     - 0
     - 107
   * - functional, control to core and control to control
     - 26
     - 43
   * - scan shift
     - 287
     - 327
   * - all
     - 1,863
     - 1,777

The SRAM inputs' cells fell by 242 with the SRAM clocks one level up. The 107 cells on core-to-control
paths are new; the list at the end traces them to the table readback and the hold margin of the
repairs before routing. 57 of the scan-shift cells also delay a functional path, since they sit on a flop's output before it branches.

Left open
---------

- Release 1.2, the clean-checkout ``make signoff`` of all five revisions, has not been run. ``make
  signoff`` now builds revision 4 in a third branch beside revisions 1 and 3; run F was made in the working
  build from run D's routed database, and the release is to rebuild it from the sources.
- The ECO's repair stage on run E was started again from its own first round after the sizing's crash,
  without the steps before it; run F ran the ECO whole.
- The antenna repair's naming of its diodes is inferred from the names and from the crash, not read in its
  source.
- The 107 delay cells on core-to-control paths are all on the table readback, from
  ``u_region_expander.table_rdata`` into ``u_ctrl_regs.table_wdata`` (``make hold-kinds`` with its
  detail file on run F). On bit 5, with sign-off's extraction at fast, the data leaves the table register
  at 0.936 ns, its ``sg13g2_dlygate4sd3_1`` adds 0.243 ns, and hold is met by 0.355 ns, so the path would
  keep about 0.11 ns without the cell. The flow's hold repair before routing put them in at its margin of
  0.1 ns on estimates; they cost area and leakage but no timing, and were left in. Revision 3 has none there.
- ``clk_core``'s skew at slow is 0.552 ns against the limit of 0.6 ns, closer than revision 3's 0.489.
- The scan chains are stitched by location before the tree; the shift paths' hold cells stay.
- Detailed routing still takes two rounds of antenna repair, on long Metal2 and Metal3 wires.
- The ECO's fast-corner extraction (``flow/eco_extract.tcl``) carries less capacitance than sign-off's:
  fitted over revision 3's nets it gives 412 pF at fast where sign-off's extraction gives 461 pF, and both give 587 pF at slow (the ECO's extraction of the database before revision 3's ECO, sign-off's of the one after it, so nearly the same nets).
  The cause was not traced.
