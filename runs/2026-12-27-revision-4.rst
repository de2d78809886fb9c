Revision 4: the 125 MHz grade, four routed runs
===============================================

Revision 4 is revision 3's function at an 8.0 ns core clock (plan, section Revision 4, the 125 MHz grade).
Four runs were routed in the working build, each from synthesis or from a copy of an earlier run's
placement, on revision 3's floorplan and pins. Figures at slow are with 5% OCV and the setup uncertainty
of each clock; "routed" figures are the ECO's own extraction of the routed database before its repairs,
which equals sign-off's extraction at slow.

.. image:: 2026-12-27-revision-4.png

The picture is run D's routed database before its timing ECO, which did not finish (below).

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
routed figures equal run B's. Run D was not signed off, since its timing ECO did not finish.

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
paths are new: the control tree's root buffers put its mean arrival at 2.262 ns against the core's 2.342
ns by estimate, and the paths from core registers into control registers then need hold delay, which the
balance of the two trees was meant to avoid; it was not looked into further. 57 of the scan-shift cells
also delay a functional path, since they sit on a flop's output before it branches.

Left open
---------

- Revision 4's timing ECO, which now finishes but leaves -0.386 ns of setup at slow, and so its sign-off,
  its record row, its views and its LEF check.
- Release 1.2, the clean-checkout ``make signoff`` of all five revisions, has not been run, and
  ``make signoff`` does not yet build revision 4.
- The scan chains are stitched by location before the tree; the shift paths' hold cells stay.
- Detailed routing still takes two rounds of antenna repair, on long Metal2 and Metal3 wires.
- The ECO's fast-corner extraction (``flow/eco_extract.tcl``) carries less capacitance than sign-off's:
  fitted over revision 3's nets it gives 412 pF at fast where sign-off's extraction gives 461 pF, and both give 587 pF at slow (the ECO's extraction of the database before revision 3's ECO, sign-off's of the one after it, so nearly the same nets).
  The cause was not traced.
