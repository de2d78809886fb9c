Release 1.0: one clean-checkout make signoff of every revision
==============================================================

A fresh clone of commit 3249a77 with an empty build folder ran ``make signoff NUM_CORES=8`` from 19:32 to 22:20 (2 hours 48 minutes). It rebuilt revision 1 from the RTL through the flow, the timing ECO with the trunk holding and the repair stage, signed it off with the project's checks, then built and signed off revision 2 and revision 2 with change B, and built and checked the hand-off views of all three. The target exited with status 0. Beside it, ``signoff run --release`` ran on each configuration as soon as its database existed.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - synthesis to GDS of revision 1 (detailed routing 19:45 to 20:16)
     - 19:32
     - 20:19
   * - timing ECO, open-net stage, repairs, GDS
     - 20:19
     - 20:43
   * - sign-off of revision 1 with ``record`` compared, project checks
     - 20:43
     - 20:57
   * - revision 2: respin, XOR, gate count, sign-off
     - 20:43
     - 21:19
   * - revision 2 with change B: respin, XOR, gate count, sign-off
     - 21:19
     - 21:55
   * - views of the three revisions, checked, and the check on damaged copies
     - 21:55
     - 22:20

The flow took 47 minutes here against 1 hour 31 minutes in the clean run of ce84836 on the same settings; the machine was less loaded, and the databases are the same files (below).

Databases
---------

The routed database of revision 1 before the ECO is byte for byte that of the project's build folder and of an earlier, interrupted clean run of the same commit. The ECO at 8 threads wrote the same ``6_final.odb`` as the 3-thread working-copy run ``trunk2`` that wrote runs/signoff.csv (record eco-open-trunks), so the thread count does not move the recorded figures. The ECO log:

.. code-block:: text

   ECO: 304 cells new, resized or moved; 616 nets to route again, 323 wires removed
   ECO: 15 ruled nets near the change laid again at their rule: clknet_0_clk_core ...
   ECO: 34 ruled wires held as drawn for the route
   ECO: no open net
   ECO repair: 3 repairs listed
   ECO repair: 0 repairs listed

Sign-off
--------

Each sign-off compared its figures with runs/signoff.csv:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS coboconk_rrg: 31 passed; not applicable: frozen, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS coboconk_rrg_respin: 32 passed; not applicable: levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS coboconk_rrg_respin_b: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off report)
     - revision 1
     - revision 2
     - revision 2 with change B
   * - setup slack, slow, func
     - +0.083 ns
     - +0.083 ns
     - +0.083 ns
   * - hold slack, fast, func
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
   * - power in the workload, typical
     - 34.413 mW
     - 34.413 mW
     - 34.414 mW
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.16% (1.87 mV)
     - 0.16% (1.87 mV)
     - 0.16% (1.87 mV)
   * - worst clock-pin slew, typical
     - 68 ps
     - 68 ps
     - 68 ps

Project checks
--------------

Every project check of revision 1 passed on the ECO's database, and every check's bad input failed as it should. Among them:

.. code-block:: text

   CHECK spare_area PASS 2.11% of the cell area (target 2%, 2.0 to 2.5), 15461 of 732259 um2 in 103 clusters, 411 tie cells apart
   CHECK spare_reach PASS farthest logic point 139.7 um from a cluster at (215, 216) um, over 29242 points of a 10 um grid (limit 150)
   CHECK spare_scan PASS every one of the 77 spare flops is in a scan chain of its own clock
   CHECK clock_skew_clk_core_slow PASS 0.459 ns (limit 0.6), 4886 clock pins, latency 1.795 to 2.253 ns, parasitics from slow_1p08V_125C.spef
   CHECK clock_insertion_clk_core_slow PASS 2.253 ns (limit 3.0) at u_constants_table.row_a_data[22]$_DFF_P_/CLK
   CHECK clock_skew_clk_ctrl_slow PASS 0.245 ns (limit 0.6), 235 clock pins, latency 1.751 to 1.996 ns
   CHECK clock_skew_clk_link_slow PASS 0.239 ns (limit 0.6), 181 clock pins, latency 0.610 to 0.850 ns
   CHECK clock_skew_clk_core_fast PASS 0.278 ns (limit 0.6), 4886 clock pins, latency 0.797 to 1.075 ns, parasitics from fast_1p32V_m40C.spef
   CHECK clock_skew_clk_ctrl_fast PASS 0.140 ns (limit 0.6), 235 clock pins, latency 0.691 to 0.831 ns
   CHECK clock_skew_clk_link_fast PASS 0.128 ns (limit 0.6), 181 clock pins, latency 0.255 to 0.382 ns
   CHECK topmetal2_free PASS no shape on TopMetal2 or TopVia2 in 6_final.gds
   CHECK scan_chains PASS 8 chains of 810 811 811 810 811 811 235 179 flops hold 5278 of the 5278 scan flops
   CHECK scan_shift PASS 4376 shift cycles of 40 ns on 6_final.odb, simulation 139 s, check 147 s
   CHECK testmode PASS 45 clock gates and the output register clocked in test mode

The respins:

.. code-block:: text

   revision 2
   CHECK respin_xor_front PASS 5 front-end layers through Cont are equal
   CHECK respin_gates PASS spare cells taken from their tie cells: 1, at most 30 (spare_50_5)
   revision 2 with change B, against revision 1
   CHECK respin_xor_front PASS 5 front-end layers through Cont are equal
   CHECK respin_cells PASS 217845 cells in both databases, 29 pins on another net
   CHECK respin_gates PASS spare cells taken from their tie cells: 9, at most 30 (spare_40_9, spare_27_3, spare_15_7, spare_15_6, spare_15_3, spare_15_1, spare_15_0, spare_3_1, spare_0_6)

Hand-off views
--------------

The views of each revision (18 files) were built and checked, and the check failed on the damaged copies as it should. The stand-alone SDC gave the project's timing at every port and endpoint within 8 fs, under the check's allowance of 0.1 ps:

.. code-block:: text

   CHECK views_files PASS 18 views in .../build/views/revision_1
   CHECK views_spares PASS coboconk_rrg.spares.tsv lists all 1576 spare and tie cells as used in revision 1, 1 used by change A, 9 used by change B
   CHECK views_sdc_timing PASS coboconk_rrg_scan.typ.sdc: 268 ports and 22895 endpoint checks as with the project's constraints, largest difference 8.0e-06 ns
   CHECK views_files PASS 18 views in .../build/views/revision_2_with_change_B
   CHECK views_sdc_timing PASS coboconk_rrg_func.fast.sdc: 268 ports and 26011 endpoint checks as with the project's constraints, largest difference 2.1e-06 ns

Release runs
------------

``signoff run --release -j 3`` ran on each configuration, on this run's databases, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - configuration
     - time
     - verdict
   * - revision 1
     - 20:57 to 21:21
     - SIGNOFF PASS, 31 passed, release, nothing not run
   * - revision 2
     - 21:22 to 21:48
     - SIGNOFF PASS, 32 passed, release, nothing not run
   * - revision 2 with change B
     - 21:58 to 22:20
     - SIGNOFF PASS, 32 passed, release, nothing not run

Each notes that the kit's extra rules were not run, as a release of over 10,000 cells leaves them out, and that density was not checked.

Layout
------

.. image:: 2026-12-26-release-1.0.png

Revision 1 after the timing ECO: the 14 SRAMs in their rows, the logic in the channels and middle rows between them, the object pins on the west side, the request link on the east side and the bus on the south side. Made with ``make layout-picture`` from this run's ``eco/6_final.odb``.
