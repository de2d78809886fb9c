Release 1.1: one clean-checkout make signoff of revisions 1, 2, 2 with change B and 3
=====================================================================================

A fresh clone of commit 5b68039 with an empty build folder ran ``make signoff NUM_CORES=8 REV3_CORES=7
RESPIN_CORES=4`` from 09:27 to 12:33 (3 hours 6 minutes) on the 15-core machine. It rebuilt revision 1 from the
RTL through the flow, its timing ECO and repair stage, and signed it off with the project's checks; beside
it, it built revision 3 from change A's RTL with its clock gates through its own flow and timing ECO and
signed it off with its checks; then it built and signed off revision 2 and revision 2 with change B on
revision 1's database, built and checked the hand-off views of all four revisions, and compared revision
3's abstract with revision 1's. Every configuration ran the kit's maximal DRC deck. The target ended at 12:33 with
no make error in its log; it ran detached and its exit status was not captured, but each branch ends
in ``exit $status``, so that a failed step would have left make's ``Error`` line, and there is none. ``signoff run --release`` then ran on each configuration as soon as its sign-off had
written its report.

The thread counts are those of the runs that recorded runs/signoff.csv: 8 for revision 1's flow and
sign-off, 7 for revision 3's, 4 for each respin. With them every database came out byte for byte as
before (below).

A first start of the same target at commit 12687ec stopped at the start of revision 3's branch: the
flow's own Makefile, run under ``make signoff``'s ``-j 2``, looked for ``2_1_floorplan.sdc``, which only
the floorplan step writes, before that step had run (``No rule to make target``). Revision 1's branch
had built its floorplan serially before the branches split, so only revision 3's stopped. The same error
came back at once under ``make -j 2 rev3-place`` in an empty work folder and did not with the flow's
Makefile held to ``-j 1`` (commit 5b68039). That run was stopped and the whole target started again from
an empty build folder.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - revision 1: synthesis to GDS (detailed routing 09:54 to 10:18)
     - 09:27
     - 10:22
   * - revision 1: timing ECO, open-net stage, repairs, GDS
     - 10:22
     - 10:46
   * - revision 1: sign-off with ``record`` compared (DRC 2,912 s), project checks
     - 10:46
     - 11:35 (sign-off), 11:46 (checks)
   * - revision 3: synthesis to GDS at 7 threads
     - 09:28
     - 10:22
   * - revision 3: timing ECO, repairs, GDS
     - 10:22
     - 10:50
   * - revision 3: sign-off with ``record`` compared (DRC 2,914 s), project checks
     - 10:50
     - 11:39 (sign-off), 11:45 (checks)
   * - revision 2: respin, XOR, gate count, sign-off (DRC 3,129 s)
     - 10:46
     - 11:57
   * - revision 2 with change B: respin, XOR, gate count, sign-off (DRC 2,992 s)
     - 11:02
     - 12:13
   * - views of the four revisions, checked, the check on damaged copies, and revision 3's LEF against revision 1's
     - 12:13
     - 12:33

Databases
---------

Each routed database is the same file as that of the run which recorded its row of runs/signoff.csv
(MD5 of ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - database
     - equal to
   * - revision 1, before and after the timing ECO
     - release 1.0's clean-checkout run (record release-1.0)
   * - revision 3, before and after the timing ECO
     - run 4 of record revision-3 in the working build, whose partial sign-off wrote revision 3's row

Sign-off
--------

Each sign-off compared its 21 figures with runs/signoff.csv, and each ran 862 KLayout rules with no
marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2912 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS coboconk_rrg: 31 passed; not applicable: frozen, levels, faults
   PASS  drc          3 of 3 items passed, 2914 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS coboconk_rrg_rev3: 31 passed; not applicable: frozen, levels, faults
   PASS  drc          3 of 3 items passed, 3129 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS coboconk_rrg_respin: 32 passed; not applicable: levels, faults
   SIGNOFF PASS coboconk_rrg_respin_b: 32 passed; not applicable: levels, faults

Revision 3's goals include the power target: ``power_mw 24.436 (at most 27.5)``. Its mutant check caught
28 of 30 mutants (93.3%, at least 85) and 20 of 20 control mutants; the two survivors are those listed in
record revision-3 and in the README.

.. list-table::
   :header-rows: 1

   * - figure (sign-off report)
     - revision 1
     - revision 2
     - revision 2 with change B
     - revision 3
   * - setup slack, slow
     - +0.083 ns
     - +0.083 ns
     - +0.083 ns
     - +0.109 ns
   * - hold slack
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
     - +0.048 ns
   * - power in the workload, typical
     - 34.413 mW
     - 34.413 mW
     - 34.414 mW
     - 24.436 mW
   * - router violations, DRC markers (maximal deck)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.16% (1.87 mV)
     - 0.16% (1.87 mV)
     - 0.16% (1.87 mV)
     - 0.16% (1.89 mV)
   * - worst clock-pin slew, typical
     - 68 ps
     - 68 ps
     - 68 ps
     - 78 ps

Revision 3 against revision 1
-----------------------------

Both from this run, with sign-off's parasitics. Power groups and buffer counts are from
``make power-breakdown`` on each sign-off's power check (runs/2026-12-27-power-breakdown.rst for
revision 1, runs/2026-12-27-power-breakdown-rev3.rst for revision 3); hold cells by clock pair from
``flow/clock_pairs.tcl`` on each final database; skew and insertion from the project's clock-tree check.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (release 1.0 settings)
     - revision 3
   * - workload power at typical
     - 34.41 mW
     - 24.44 mW (-29.0%; target at most 27.5 mW)
   * - clock network (sign-off's clock group)
     - 16.40 mW
     - 10.40 mW
   * - flip-flops
     - 11.24 mW
     - 7.25 mW
   * - SRAMs
     - 6.05 mW
     - 6.05 mW
   * - other logic
     - 0.73 mW
     - 0.73 mW
   * - clock buffers (16x, 8x, 4x, 1x), without the builder's dummy loads
     - 1,315, 61, 1, 5
     - 400, 114, 1,008, 5
   * - clock gates
     - 45
     - 83
   * - ``clk_core`` skew at slow and fast
     - 0.459, 0.278 ns
     - 0.489, 0.250 ns
   * - ``clk_ctrl`` and ``clk_link`` skew at slow
     - 0.245, 0.239 ns
     - 0.260, 0.207 ns
   * - core insertion at slow and fast
     - 2.253, 1.075 ns
     - 2.351, 1.085 ns
   * - delay cells and hold buffers (core to core, control to core, control to control, link, core to control)
     - 1,858 (1,440, 381, 23, 13, 1)
     - 1,863 (1,483, 345, 24, 10, 1)
   * - worst slack core to control at slow, setup and hold
     - 0.845, 0.416 ns
     - 0.517, 0.353 ns
   * - worst slack control to core at slow, setup and hold
     - 0.605, 0.760 ns
     - 1.478, 0.837 ns
   * - setup slack at slow, hold slack (sign-off)
     - +0.083, +0.097 ns
     - +0.109, +0.048 ns
   * - spare share, worst distance, spare flops
     - 2.11%, 139.7 um, 77
     - 2.06%, 140.4 um, 73 (61 core, 7 control, 5 link)

Project checks
--------------

Every project check of revision 1 and of revision 3 passed on its ECO's database, and every check's bad
input failed as it should. Revision 3's:

.. code-block:: text

   CHECK utilization PASS 51.9% (target 52%, 50 to 54), 2676567 of 5161703 um2 in 2_floorplan.odb
   CHECK outline PASS 1.491:1, die 2801.28 x 1878.66 um, core 2781.12 x 1855.98 um (target about 1.5:1, 1.4 to 1.6), rectangular
   CHECK spare_area PASS 2.06% of the cell area (target 2%, 2.0 to 2.5), 14548 of 705255 um2 in 103 clusters, 391 tie cells apart
   CHECK spare_reach PASS farthest logic point 140.4 um from a cluster at (15, 806) um, over 29242 points of a 10 um grid (limit 150)
   CHECK spare_scan PASS every one of the 73 spare flops is in a scan chain of its own clock
   CHECK clock_skew_clk_core_slow PASS 0.489 ns (limit 0.6), 4882 clock pins, latency 1.861 to 2.351 ns, parasitics from slow_1p08V_125C.spef
   CHECK clock_insertion_clk_core_slow PASS 2.351 ns (limit 3.0) at u_chain_sweeper.touched[90]$_DFF_PN0_/CLK
   CHECK clock_skew_clk_ctrl_slow PASS 0.260 ns (limit 0.6), 234 clock pins, latency 1.886 to 2.146 ns, parasitics from slow_1p08V_125C.spef
   CHECK clock_skew_clk_link_slow PASS 0.207 ns (limit 0.6), 182 clock pins, latency 0.636 to 0.842 ns, parasitics from slow_1p08V_125C.spef
   CHECK clock_skew_clk_core_fast PASS 0.250 ns (limit 0.6), 4882 clock pins, latency 0.835 to 1.085 ns, parasitics from fast_1p32V_m40C.spef
   CHECK clock_insertion_clk_core_fast PASS 1.085 ns (limit 3.0) at u_lane_rotator.bank_valid[2]$_DFF_PN0_/CLK
   CHECK clock_skew_clk_ctrl_fast PASS 0.115 ns (limit 0.6), 234 clock pins, latency 0.735 to 0.849 ns, parasitics from fast_1p32V_m40C.spef
   CHECK clock_skew_clk_link_fast PASS 0.105 ns (limit 0.6), 182 clock pins, latency 0.270 to 0.375 ns, parasitics from fast_1p32V_m40C.spef
   CHECK scan_chains PASS 8 chains of 810 810 810 810 810 810 234 180 flops hold 5274 of the 5274 scan flops
   CHECK scan_shift PASS 4371 shift cycles of 40 ns on 6_final.odb, simulation 228 s, check 239 s
   CHECK testmode PASS 83 clock gates and the output register clocked in test mode

Revision 1's checks gave the figures of release 1.0 (skew 0.459 ns at slow, spares 2.11%, 5,278 flops in
eight chains, 45 clock gates in test mode). The respins' XOR through Cont against revision 1 was empty, and
they took 1 and 9 spare cells.

Hand-off views
--------------

The views of each revision (18 files) were built and checked, and the check failed on the damaged
copies as it should. Every stand-alone SDC gave the project's timing at every port and endpoint within
8 fs, under the check's allowance of 0.1 ps. Revision 3's abstract has revision 1's outline, every signal
pin shape and every supply strap, and the same check failed on a copy of revision 1's LEF with one pin
moved:

.. code-block:: text

   CHECK views_files PASS 18 views in /work/rel11/build/views/revision_3
   CHECK views_revision PASS every text view names revision 3 in its first line
   CHECK views_spares PASS coboconk_rrg.spares.tsv lists all 1484 spare and tie cells as used in revision 3, 0 used by change A, change B not built
   CHECK views_files PASS 18 views in /work/rel11/build/views/revision_1
   CHECK views_files PASS 18 views in /work/rel11/build/views/revision_2
   CHECK views_files PASS 18 views in /work/rel11/build/views/revision_2_with_change_B
   CHECK lef_outline PASS coboconk_rrg, 2801.28 x 1878.66 um at (0.0, 0.0)
   CHECK lef_pins PASS 268 pins, 268 shapes equal
   CHECK lef_supply PASS 2 pins, 222 shapes equal
   CHECK check-lef-fails PASS the check failed on its bad input

The views of the released revisions ran under the target's ``-j 2`` two at a time, beside revision 3's.

Release runs
------------

``signoff run --release -j 3`` ran on each configuration, on this run's databases, each with its own output
folder:

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - revision 1
     - 11:35 to 12:01
     - SIGNOFF PASS, 31 passed, release, nothing not run
   * - revision 3
     - 11:39 to 12:07
     - SIGNOFF PASS, 31 passed, release, nothing not run
   * - revision 2
     - 11:57 to 12:23
     - SIGNOFF PASS, 32 passed, release, nothing not run
   * - revision 2 with change B
     - 12:13 to 12:38
     - SIGNOFF PASS, 32 passed, release, nothing not run

A release of over 10,000 cells leaves out the kit's extra rules (590 rules ran, against 862 in the
sign-offs of ``make signoff`` above), and each run notes that density was not checked.

Layout
------

.. image:: 2026-12-27-release-1.1.png

Revision 3's routed database after its timing ECO, from this run.
