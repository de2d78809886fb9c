Middle rows: the first route to GDS and the first whole sign-off
================================================================

The floorplan with middle rows (review item R19) was taken through the whole flow twice on the same sources: once in the working checkout from the synthesis of the passages run (variant ``r7``, 7 to 8 threads), and once by ``make signoff`` in a clean checkout of commit 357fa45 (variant ``base``, 8 threads). Both gave the same router figures at every iteration, and the sign-off below is the clean one.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - placement
     - worst setup +0.047 ns at slow, 52.7% utilization, floorplan and spare checks pass
     - 4 min
   * - clock tree
     - after repair: setup +0.02 ns, hold +0.05 ns (placement parasitics); clk_core skew 0.538 ns and insertion 2.653 ns at slow, estimates
     - 2 min
   * - global route
     - no overflow on any layer (Metal2 38%, Metal3 37%, Metal4 17%, Metal5 9% used), 4.33 m of wire, 590 antenna violations repaired to 0
     - 4 min
   * - detailed route
     - 18,589 violations after the first pass, 0 after eight; 36 antenna violations, then one that took five repair rounds
     - 65 min
   * - final report
     - setup +0.036 ns and hold -0.158 ns at slow with the nominal extraction, static drop 4.2 mV on VDD and 4.9 mV on VSS
     - 3 min

With the old floorplan global routing kept 2,000 to 3,600 overflows after 15 to 30 passes (runs route-first-tree and route-passages). Here it had none after the first pass, in 23 seconds. The clock tree met the project's skew and insertion targets by estimate, where the old floorplan gave 1.10 ns and 3.14 ns at slow, since no branch has to reach an edge channel through a passage any more.

.. image:: 2026-12-25-middle-rows.png

Sign-off of the clean checkout
------------------------------

``make signoff`` rebuilt the design from the clean checkout to GDS and ran ``signoff run signoff/coboconk_rrg.toml`` in both modes and all corners.

.. code-block:: text

   PASS  lock, rebuilt, design, size, bench, equiv, antenna, crossings, placement, coverage,
         parasitics, corners, grid, constrained, exceptions, sdc, power, gatesim, macros, routing,
         mutants, ir, rtl, lvs, drc (main and extra rules, 67 minutes), goals
   N/A   frozen, levels, faults, record
   SIGNOFF FAIL coboconk_rrg (not signed off): 26 passed; failed: structure, slack, clocks, electrical
   FAIL  structure    4 of 6 items passed
         fail constant_output: 3 constant outputs not listed: s_axi_bresp[0], s_axi_rresp[0], s_axi_rresp[1]
         fail unread_input: 49 unread inputs not listed: obj_data[10], ... and 44 more
   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 634 pins over; worst ANTENNA_465/A 6.307 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 11 pins over; worst hold11636/X 350.3 fF (at most 300),
              u_request_fifo.u_sram_low.u_macro/B_DOUT[30] 98.31 fF (at most 64)
   FAIL  slack        29 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.44875 ns, u_request_compactor.head[0]$_DFF_PN0_/Q to
              u_request_compactor.fifo_wr_data[34]$_DFF_PN0_/D; 83 of 11331 endpoints miss, by 11.59 ns in all
         fail hold/func/fast_1p32V_m40C: -0.18138 ns, u_ctrl_regs.table_wdata[61]$_DFFE_PN0P_/Q to
              u_region_expander.u_region_low.u_macro/A_DIN[61]; 112 of 11300 endpoints miss
   FAIL  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 183.38 ps (at most 150), spare_96_10/CLK; 4 of 5251 pins over

Diagnosis and fixes
-------------------

- structure: the unused inputs and fixed responses are those that the interface specification defines as ignored or constant. They are now listed with that reason, and structure passes on the routed database.
- electrical: the slew is on the ``test_mode`` net, which reaches every clock gate and reset synchronizer. The functional SDC holds it constant, so the flow's repairs skipped it. The placement repair and the ECO now repair its drive with the constant lifted. The capacitance misses are a hold buffer and the FIFO SRAM's read data pins, which the ECO's design repair takes with the extracted parasitics.
- slack: sign-off scales the kit's nominal extraction by 1.12 for slow and 0.88 for fast, and the flow had repaired against its own estimates. The ECO stage extracts and scales the same way, and reproduced -0.449 ns and -0.120 ns at slow exactly.
- clocks: a few spare flops and one FIFO SRAM hang on long upper nets of the tree. The ECO gives each clock pin with a slow edge a buffer beside it.

Power in the workload run came to 33.6 mW (``power_mw``), the wire length to 3.53 m.

The project's checks
--------------------

``make signoff`` then ran the project's checks. Four-state, floorplan, spare cells and TopMetal2 passed, and each failing case failed as it should, except where the run itself was broken:

- The clock check looked for the SPEF files under the wrong names and failed without a figure. Run again on the same database with sign-off's SPEF files, it passed: clk_core skew 0.577 ns and insertion 2.362 ns at slow (0.364 ns and 1.144 ns at fast), clk_ctrl skew 0.319 ns and clk_link 0.059 ns.
- The scan shift simulation ran its simulator with a relative path and stopped before the first cycle. Run again on the same database, all eight chains shifted clean (5,251 flops, 4,366 cycles).
- The failing cases of the clock and clock-slew checks inherited the real design's SPEF, and failed for that reason instead of their planted faults. ``make signoff`` now gives the SPEF to the checks of the real design only.

Both faults of the run were fixed in the next commits.
