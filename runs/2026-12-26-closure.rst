Rebuilt base: spares at 2%, balanced clock trees, repairs after the last route
==============================================================================

The base of 1b64f86 passed sign-off but missed the spare share (1.56% of the routed cell area against 2%), its ``clk_core`` skew was 0.595 ns against 0.6, and the control tree arrived 1.5 ns ahead of the core tree. Commit 3b6c5bd rebuilt it with three changes, run in the project's build folder as variants ``rev1`` (flow) and ``rev1eco`` (ECO), 8 threads, and then signed off there with ``make signoff-record``.

Spares
------

The flow now sizes the spares at 2.1% of 1.286 times the cell area at global placement, 1.286 being the growth to the routed area in the run of 1b64f86 (733,700 against 570,522 um2). The clusters nearest to control and link flops get a spare flop on their own clock.

.. code-block:: text

   Spare cells: 103 clusters, 1165 cells (77 scan flops), 15457 um2 = 2.71% of 570738 um2 (growth 1.286)
   Spare cells: 12 flops on the control and link clocks, in clusters 0 15 28 27 16 4 29 3 48 52 51 38
   CHECK spare_area PASS 2.11% of the cell area (target 2%, 2.0 to 2.5), 15461 of 732259 um2 in 103 clusters
   CHECK spare_reach PASS farthest logic point 139.7 um from a cluster at (215, 216) um
   CHECK spare_domains PASS spare flops on every clock: 65 on clk_core, 4 on clk_link, 8 on clk_ctrl
   CHECK spare_scan PASS every one of the 77 spare flops is in a scan chain of its own clock

Clock trees
-----------

After the tree is built, a chain of six buffers at the ``clk_ctrl`` root brings the control tree's mean arrival to the core tree's by the placement estimate (0.853 to 1.973 ns against 2.012 ns). No leaf of any clock needed the early-leaf delay, since the estimated skew stayed under its 0.6 ns threshold:

.. code-block:: text

   Clock balance: clk_core round 0, arrivals 1.830 to 2.209 ns, skew 0.379 ns
   Clock balance: clk_ctrl round 0, arrivals 1.810 to 2.152 ns, skew 0.342 ns
   Clock balance: clk_link round 0, arrivals 0.605 to 0.731 ns, skew 0.126 ns

To judge the chain on its own, the tree was built a second time on the same placement without it (``CLOCK_BALANCE=0``, variant ``rev1nb``). ``flow/clock_pairs.tcl`` counts the delay cells and hold buffers by the clocks of the worst hold path through each, and the worst slack each way between the two related clocks:

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - hold cells, all
     - control to core
     - core to core
     - core to control setup, slow
     - control to core hold, fast
   * - tree without the chain, placement estimate
     - 1,344
     - 506
     - 826
     - -0.294 ns
     - -0.299 ns
   * - tree with the chain, placement estimate
     - 1,137
     - 281
     - 826
     - +0.281 ns
     - -0.221 ns
   * - base of 1b64f86, routed, extracted
     - 2,224
     - 648
     - 1,567
     - +0.130 ns
     - +0.096 ns
   * - rebuilt base, routed, extracted
     - 1,858
     - 381
     - 1,440
     - +0.848 ns
     - +0.100 ns

The chain saves 207 hold cells at the tree and 0.575 ns of core-to-control setup, and costs six buffers, so it stays. On the routed database with sign-off's parasitics the two trees arrive within 0.26 ns of each other at slow (control 1.750 to 1.995 ns, core 1.790 to 2.251 ns). The control-to-core paths still take 381 hold cells, because their hold check carries the 0.10 ns port allowance on top of the uncertainty.

.. list-table::
   :header-rows: 1

   * - clock figure (check-clocktree, sign-off's SPEF)
     - base of 1b64f86
     - rebuilt base
   * - ``clk_core`` skew at slow / fast
     - 0.595 / 0.364 ns
     - 0.461 / 0.273 ns
   * - ``clk_core`` insertion at slow / fast
     - 2.388 / 1.156 ns
     - 2.251 / 1.075 ns
   * - ``clk_ctrl`` skew at slow / fast
     - 0.288 / 0.176 ns
     - 0.245 / 0.140 ns
   * - ``clk_link`` skew at slow / fast
     - 0.189 / 0.109 ns
     - 0.237 / 0.126 ns

Route and ECO
-------------

Global route had no overflow and repaired to +0.060 ns of setup over its margin with 150 hold buffers. Detailed routing took 1 hour 22 minutes, most of it in five rounds of antenna repair for three nets, each round a new detailed route of about 8.5 minutes. The timing ECO then found:

.. code-block:: text

   Before the ECO, slow: setup -0.545 ns (total -1.051), hold 0.072 ns (total 0.000)
   Before the ECO, fast: setup 3.207 ns (total 0.000), hold -0.076 ns (total -0.218)
   ECO: 304 cells new, resized or moved; 616 nets to route again, 323 wires removed
   After the ECO, fast: setup 3.208 ns (total 0.000), hold -0.039 ns (total -0.064)
   After the ECO: 1 slew and 0 capacitance violations
   ECO: 2 open nets: clknet_5_11__leaf_clk_link clknet_5_27__leaf_clk_link

The new stage after the last route (``make eco-repair``) extracted the database at both corners and mended what was left in one round:

.. code-block:: text

   ECO repair: electrical sg13g2_buf_4 at g_bank[6].u_window_bank.u_memory.u_macro/A_ADDR[2]
   ECO repair: hold sg13g2_dlygate4sd2_1 at u_request_fifo.u_sram_low.u_macro/A_DIN[2]
   ECO repair: hold sg13g2_dlygate4sd2_1 at g_bank[2].u_window_bank.u_memory.u_macro/A_ADDR[1]
   ECO: 0 open nets
   Routed database, fast: setup 3.208 ns (total 0.000), hold 0.091 ns (total 0.000)
   ECO repair: 0 repairs listed

The stage was first tried on a copy of the ECO database of 1b64f86 with ``ECO_HOLD_SLACK=0.12`` and one round allowed. It put in 175 delay cells, which raised the worst fast hold from 0.049 to 0.118 ns, and then stopped with a failure because three pins stayed under 0.12 ns (``ECO repair: misses left after 1 rounds``, exit 2), as a stage with misses after its last round must.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS coboconk_rrg: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... cell_area_um2=7.3226e+05 wire_length_um=3.5644e+06 power_mw=34.413 period_ns=8.5106
            setup_slack_ns=0.091832 hold_slack_ns=0.096999 ...

Every project check passed on the ECO's database, the eight scan chains shifted clean (5,278 flops, 77 of them spare), and the test-mode clocking check passed. ``record`` wrote the figures, which a7919d8 commits. ``excepted_endpoints`` moved from 104 to 100, more than 2% of that count, so the earlier figures could not stand.

.. list-table::
   :header-rows: 1

   * - figure
     - base of 1b64f86
     - rebuilt base
   * - setup at slow
     - +0.112 ns
     - +0.092 ns
   * - hold
     - +0.079 ns
     - +0.097 ns
   * - cell area
     - 733,700 um2
     - 732,259 um2
   * - spare share, routed
     - 1.56%
     - 2.11%
   * - power in the workload
     - 34.08 mW
     - 34.41 mW
   * - wire length
     - 3.571 m
     - 3.564 m

Revision 2 on the rebuilt base takes ``spare_50_5`` (``sg13g2_and2_1``, 81.5 um from the compare's or4), routes four nets again, and its layer XOR through Cont against revision 1 is empty. The layout is in 2026-12-26-closure.png. The clean-checkout ``make signoff`` of these scripts is recorded in runs.rst.

Revision 2 with change B
------------------------

``make respin-b`` (script of 2ef1d1b) on revision 2 of the rebuilt base, 4 threads, took nine spares and routed 27 nets again:

.. code-block:: text

   flag                 spare_15_0     sg13g2_sdfrbpq_1   at (311.52, 514.08) um, 118.9 um from its cells
   set                  spare_40_9     sg13g2_nor2_1      at (318.24, 914.76) um, 61.5 um from its cells
   clear, write half    spare_0_6      sg13g2_or2_1       at (327.36, 113.40) um, 130.2 um from its cells
   clear, address half  spare_15_6     sg13g2_or2_1       at (314.40, 517.86) um, 118.7 um from its cells
   hold                 spare_3_1      sg13g2_o21ai_1     at (322.08, 313.74) um, 68.1 um from its cells
   merge                spare_15_7     sg13g2_nand2_1     at (328.80, 517.86) um, 63.6 um from its cells
   read select          spare_15_3     sg13g2_inv_1       at (320.64, 525.42) um, 75.8 um from its cells
   read term            spare_15_1     sg13g2_nand2_1     at (310.56, 517.86) um, 64.5 um from its cells
   read-data mux bit    spare_27_3     sg13g2_and2_1      at (330.24, 710.64) um, 87.5 um from its cells
   respin B: clear hold slack at fast 0.311 ns
   CHECK respin_xor_front PASS 5 front-end layers through Cont are equal
   CHECK respin_gates PASS spare cells taken from their tie cells: 9, at most 30
   SIGNOFF PASS coboconk_rrg_respin_b: 31 passed; not applicable: levels, faults, record

On the base of 1b64f86, where the control tree was not balanced, the same script's clear path missed hold by 0.041 ns at fast (review row R20). The router kept its own wires on 88 nets near the touched ones, where change A kept 12, so change B's metal differs from revision 2's over a wider area; the frozen check and the XOR through Cont both pass.
