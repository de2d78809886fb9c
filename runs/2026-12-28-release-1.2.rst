Release 1.2: one clean-checkout make signoff of revisions 1, 2, 2 with change B, 3 and 4
=========================================================================================

A fresh clone of commit 0c09a78, with an empty build folder under /var/cache and the project's locked
files beside it, ran ``make signoff NUM_CORES=8 REV3_CORES=7 REV4_CORES=6 RESPIN_CORES=4 > LOG 2>&1;
echo $? > LOG.status`` on the 15-core machine with 47 GB of memory, from 00:08:08 to 03:19:52 (3 hours 12
minutes). Its exit status, from the file beside its log:

.. code-block:: text

   $ cat signoff.log.status
   0

It rebuilt revisions 1, 3 and 4 from the RTL through their flows, timing ECOs and repair stages, the
respins of revision 2 and of revision 2 with change B on revision 1's database, and signed off all five,
each under its own configuration, with ``record`` compared against runs/signoff.csv, the kit's maximal
DRC deck and every project check; then it built and checked the hand-off views of all five revisions and
compared revision 3's and revision 4's abstracts with revision 1's. ``make release-runs > LOG2 2>&1; echo
$? > LOG2.status`` then ran ``signoff run --release`` on each of the five configurations (below).

The thread counts are those of the runs that recorded runs/signoff.csv: 8 for revision 1's flow and
sign-off, 7 for revision 3's, 6 for revision 4's, 4 for each respin. With them every routed database came
out as before (below). The clone stood beside the locked files, so sign-off's lock check ran in every
configuration: ``0 of 5 locked files are missing or changed``.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - phase 1: flows of revisions 1, 3 and 4 to their routed databases and GDS
     - 00:08
     - 00:54, 00:54, 00:47
   * - phase 1: timing ECOs of revisions 1, 3 and 4, with their repair stages and GDS
     - 00:54, 00:54, 00:47
     - 01:23, 01:26, 01:23
   * - phase 2: revision 1's sign-off (maximal deck 2,945 s), then its project checks
     - 01:26:42
     - 02:15:47 (sign-off), about 02:20 (checks)
   * - phase 2: revision 3's sign-off (maximal deck 2,986 s), then revision 4's (2,333 s), each with its checks
     - 01:26:42
     - 02:16:28, 02:59:23 (sign-offs), 03:03 (checks)
   * - phase 2: respin of revision 2, its XOR and gate checks, then its sign-off (maximal deck 2,977 s)
     - 01:26
     - 01:42 (respin), 02:36:20 (sign-off)
   * - phase 2: respin of revision 2 with change B, its checks, then its sign-off (maximal deck 2,934 s)
     - 01:46
     - 02:02 (respin), 02:54:47 (sign-off)
   * - phase 3: views of all five revisions, checked, the checks on damaged copies, both LEF checks
     - 03:03
     - 03:19:52

At most four sign-offs ran at once (01:46 to about 02:20), and the machine's memory in use, sampled every
30 seconds, peaked at 39.4 GB of 47 (02:10, four sign-offs in their DRC steps). The first start of this
release lost revision 2's sign-off to the kernel's out-of-memory killer with five running (record
release-1.2-first-start).

Databases
---------

Every routed database is the same file (MD5 of ``6_final.odb``) as that of the run which recorded its row
of runs/signoff.csv, except revision 2 with change B:

.. list-table::
   :header-rows: 1

   * - database
     - MD5 of 6_final.odb
     - equal to
   * - revision 1, routed
     - c1dbbc05bffd9ddc39a079e851c7938a
     - release 1.1's run
   * - revision 1, after the timing ECO
     - d582dd8595374575d2e1f3003f7fced0
     - release 1.1's run (and release 1.0's)
   * - revision 2 (the respin with change A)
     - 09edb6d948d1be797b68b5890661910b
     - release 1.1's run
   * - revision 2 with change B
     - b277e2ae9214849d204b013134dc848d
     - not the same bytes; see below
   * - revision 3, routed
     - c303c675b5e7970d1df46260160eaa42
     - release 1.1's run
   * - revision 3, after the timing ECO
     - 4d362617fb27e8ccac041f578a19f22f
     - release 1.1's run
   * - revision 4, routed
     - 44d5b9690c45825b172839a6dc7bca85
     - run D of record revision-4
   * - revision 4, after the timing ECO and its repair stage
     - 7384a05dcb1b240e5049a1c421835dd3
     - run F of record revision-4, whose sign-off wrote revision 4's row

Revision 2 with change B: its DEF, final netlist and SDC are the same files as release 1.1's, and so is
its extracted SPEF apart from the date line. Its GDS differs only in dates: a record-by-record comparison
of the two streams (5,960,735 records each) finds differences only in the library header (BGNLIB, one
record) and the structure headers (BGNSTR, 352 records), which hold the time of writing. Its database
differs in bytes that the DEF does not write: in both databases the instances, nets, block pins, each
net's pin order and its route guides (363,511) are the same, compared in OpenROAD's Python interface. Two
earlier builds of the same respin also differed from each other in 11 bytes, four object numbers that
stand in another order. What holds those numbers was not traced further. Sign-off's figures of revision 2
with change B are those of its row (``record`` passed).

Sign-off
--------

Each sign-off compared its 21 figures with runs/signoff.csv, and each ran the kit's 862 KLayout rules
with no marker:

.. code-block:: text

   SIGNOFF PASS coboconk_rrg: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_rev3: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_respin: 32 passed; not applicable: levels, faults
   SIGNOFF PASS coboconk_rrg_respin_b: 32 passed; not applicable: levels, faults
   SIGNOFF PASS coboconk_rrg_rev4: 31 passed; not applicable: frozen, levels, faults

Revision 3's and revision 4's goals include the power target, and revision 4's the event budget at
125 MHz (``280 (at most 312)``). The mutant checks caught 29 of 30 mutants for revision 1 and both respins,
28 of 30 for revisions 3 and 4; the survivors are those listed in the README.

.. list-table::
   :header-rows: 1

   * - figure (sign-off report)
     - revision 1
     - revision 2
     - revision 2 with change B
     - revision 3
     - revision 4
   * - core clock
     - 8.5106 ns (117.5 MHz)
     - 8.5106 ns
     - 8.5106 ns
     - 8.5106 ns
     - 8.0 ns (125 MHz)
   * - setup slack, slow
     - +0.083 ns
     - +0.083 ns
     - +0.083 ns
     - +0.109 ns
     - +0.056 ns
   * - hold slack
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
     - +0.048 ns
     - +0.033 ns
   * - power in the workload, typical
     - 34.413 mW
     - 34.413 mW
     - 34.414 mW
     - 24.436 mW
     - 26.151 mW (limit 27.5)
   * - router violations, DRC markers (maximal deck)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.16% (1.87 mV)
     - 0.16% (1.87 mV)
     - 0.16% (1.87 mV)
     - 0.16% (1.89 mV)
     - 0.17% (2.04 mV)
   * - worst clock-pin slew, typical
     - 68 ps
     - 68 ps
     - 68 ps
     - 78 ps
     - 79 ps

Project checks
--------------

Every project check of revisions 1, 3 and 4 passed on its ECO's database, the respins' XOR and gate
checks passed, and every check's run on its bad input failed as it should. Revision 4's:

.. code-block:: text

   CHECK utilization PASS 52.0% (target 52%, 50 to 54), 2686367 of 5161703 um2 in 2_floorplan.odb
   CHECK spare_area PASS 2.14% of the cell area (target 2%, 2.0 to 2.5), 15255 of 711593 um2 in 103 clusters, 409 tie cells apart
   CHECK spare_reach PASS farthest logic point 138.8 um from a cluster at (215, 216) um, over 29242 points of a 10 um grid (limit 150)
   CHECK spare_clock PASS every spare flop is clocked: 63 on clk_core, 3 on clk_link, 11 on clk_ctrl
   CHECK spare_scan PASS every one of the 77 spare flops is in a scan chain of its own clock
   CHECK clock_skew_clk_core_slow PASS 0.552 ns (limit 0.6), 4918 clock pins, latency 1.851 to 2.403 ns, parasitics from slow_1p08V_125C.spef
   CHECK clock_insertion_clk_core_slow PASS 2.403 ns (limit 3.0) at g_bank[0].u_window_bank.take_memory$_DFF_PN0_/CLK
   CHECK clock_skew_clk_core_fast PASS 0.287 ns (limit 0.6), 4918 clock pins, latency 0.815 to 1.102 ns, parasitics from fast_1p32V_m40C.spef
   CHECK clock_insertion_clk_core_fast PASS 1.102 ns (limit 3.0) at g_bank[0].u_window_bank.take_memory$_DFF_PN0_/CLK
   CHECK scan_chains PASS 8 chains of 816 816 816 816 816 816 238 178 flops hold 5312 of the 5312 scan flops
   CHECK scan_shift PASS 4401 shift cycles of 40 ns on 6_final.odb, simulation 146 s, check 153 s
   CHECK testmode_bench PASS +test=merge +seed=3 +test_mode_phase +period_ns=8.0 ends in BENCH PASS
   CHECK testmode PASS 83 clock gates and the output register clocked in test mode

Revisions 1 and 3 gave the figures of release 1.1 (core skew 0.459 and 0.489 ns at slow, spares 2.11%
and 2.06%, 5,278 and 5,274 flops in eight chains, 45 and 83 clock gates in test mode). The respins' XOR
through Cont against revision 1 was empty, and they took 1 and 9 spare cells.

Hand-off views
--------------

The views of each revision (18 files) were built and checked, and the check failed on the damaged copies
as it should. Every stand-alone SDC gave the project's timing at every port and endpoint within 18 fs,
under the check's allowance of 0.1 ps. Revision 3's and revision 4's abstracts each have revision 1's
outline, every signal pin shape and every supply strap, and the same check failed on a copy of revision
1's LEF with one pin moved:

.. code-block:: text

   CHECK views_spares PASS coboconk_rrg.spares.tsv lists all 1554 spare and tie cells as used in revision 4, 0 used by change A, change B not built
   CHECK lef_outline PASS coboconk_rrg, 2801.28 x 1878.66 um at (0.0, 0.0)
   CHECK lef_pins PASS 268 pins, 268 shapes equal
   CHECK lef_supply PASS 2 pins, 222 shapes equal
   CHECK check-lef-fails PASS the check failed on its bad input

Release runs
------------

``make release-runs > LOG2 2>&1; echo $? > LOG2.status`` ran ``signoff run --release -j 3`` on each
configuration, on this run's databases, three at a time, each with its own output folder, from 03:19:57
to 04:07:41 (48 minutes; memory in use peaked at 25.7 GB). Its exit status, from the file beside its log:

.. code-block:: text

   $ cat release-runs.log.status
   0

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - revision 1
     - 03:19:58 to 03:44:07
     - SIGNOFF PASS, 31 passed, release, nothing not run
   * - revision 2
     - 03:19:58 to 03:42:08
     - SIGNOFF PASS, 32 passed, release, nothing not run
   * - revision 2 with change B
     - 03:19:58 to 03:44:09
     - SIGNOFF PASS, 32 passed, release, nothing not run
   * - revision 3
     - 03:42:15 to 04:05:41
     - SIGNOFF PASS, 31 passed, release, nothing not run
   * - revision 4
     - 03:44:12 to 04:07:34
     - SIGNOFF PASS, 31 passed, release, nothing not run

.. code-block:: text

   SIGNOFF PASS coboconk_rrg_respin: 32 passed; not applicable: levels, faults
   SIGNOFF PASS coboconk_rrg: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_respin_b: 32 passed; not applicable: levels, faults
   SIGNOFF PASS coboconk_rrg_rev3: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_rev4: 31 passed; not applicable: frozen, levels, faults

Each release run gave the same slack, power, IR drop and clock-slew figures as the sign-off of
``make signoff`` on the same database. A release of over 10,000 cells leaves out the kit's extra rules
(590 rules ran, against 862 in the sign-offs of ``make signoff`` above), and each run notes that density
was not checked.

Layout
------

.. image:: 2026-12-28-release-1.2.png

Revision 4's routed database after its timing ECO, from this run (``make layout-picture``). The picture
is the same file as that of record revision-4, since the database is.
