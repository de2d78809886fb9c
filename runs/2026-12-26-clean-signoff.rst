Clean-checkout make signoff of every revision, and the release runs
===================================================================

A fresh clone of commit ce84836 with an empty build folder ran ``make signoff NUM_CORES=8`` from 09:52 to 14:02 (4 hours 10 minutes). It rebuilt revision 1 from the RTL through the flow, the timing ECO and the repair stage, and then ran the two branches side by side: the sign-off of revision 1 with the project's checks, and the respins of revision 2 and of revision 2 with change B with their sign-offs.

Revisions 1 and 2
-----------------

The flow, the timing ECO and the repair stage gave the working build's results. The ECO's final database is the same file, byte for byte, as the working build's ``rev1eco`` (SHA-256 ``a9b7e842...``), and the ECO log gives the same lines (304 cells new, resized or moved; two open clock leaf nets of ``clk_link`` laid again; three repairs in the first round, none in the second). Both sign-offs compared their figures with runs/signoff.csv:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS coboconk_rrg: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_respin: 32 passed; not applicable: levels, faults

Every project check of revision 1 passed on the ECO's database, among them:

.. code-block:: text

   CHECK spare_area PASS 2.11% of the cell area (target 2%, 2.0 to 2.5), 15461 of 732259 um2 in 103 clusters, 411 tie cells apart
   CHECK spare_reach PASS farthest logic point 139.7 um from a cluster at (215, 216) um, over 29242 points of a 10 um grid (limit 150)
   CHECK clock_skew_clk_core_slow PASS 0.461 ns (limit 0.6), 4886 clock pins, latency 1.790 to 2.251 ns, parasitics from slow_1p08V_125C.spef
   CHECK clock_insertion_clk_core_slow PASS 2.251 ns (limit 3.0) at u_constants_table.row_a_data[22]$_DFF_P_/CLK
   CHECK scan_chains PASS 8 chains of 810 811 811 810 811 811 235 179 flops hold 5278 of the 5278 scan flops
   CHECK scan_shift PASS 4376 shift cycles of 40 ns on 6_final.odb, simulation 159 s, check 171 s
   CHECK testmode PASS 45 clock gates and the output register clocked in test mode
   CHECK respin_gates PASS spare cells taken from their tie cells: 1, at most 30 (spare_50_5)

Revision 2 with change B
------------------------

Once the sign-off of revision 1 had ended, the steps of change B's list ran side by side under the ``-j 2`` of ``make signoff``: the XOR and the gate count started before ``respin-b`` had written its database, and the GDS merge started before the final report had written its DEF. Its sign-off then found no GDS:

.. code-block:: text

   ERROR drc          0 of 1 items passed, 31 s
           error run: files.gds: there is no file .../respin_b/6_final.gds
   SIGNOFF FAIL coboconk_rrg_respin_b (not signed off): 30 passed; failed: drc, lvs; not applicable: levels, faults

Commit 97d5d50 runs each branch's steps with ``-j 1`` and calls the final report and the GDS merge one after the other. On the same build folder, the clone at 97d5d50 then ran change B's steps again (``make -j 1 -k NUM_CORES=4 respin-b-synth respin-b respin-b-xor respin-b-gates``, then ``make respin-b-signoff``), and beside the sign-off the views of all three revisions (``make views respin-views respin-b-views``):

.. code-block:: text

   CHECK respin_xor_front PASS 5 front-end layers through Cont are equal
   CHECK respin_gates PASS spare cells taken from their tie cells: 9, at most 30 (spare_40_9, spare_27_3, spare_15_7, spare_15_6, spare_15_3, spare_15_1, spare_15_0, spare_3_1, spare_0_6)
   CHECK respin_repurposed PASS existing cells with rewired logic inputs: 1, with a new function: 0
   PASS  drc          3 of 3 items passed, 1793 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS coboconk_rrg_respin_b: 32 passed; not applicable: levels, faults

Hand-off views
--------------

The make signoff of ce84836 built the views of revisions 1 and 2, and the check of each failed on two scan-mode endpoints at typical, 14 fs apart; those of change B stopped for want of its GDS. The run at 97d5d50 built all three again. The check of revision 1 then failed at typical as before and on one endpoint at fast, 36 fs apart, where the first run had read 1 fs, over the check's allowance of 0.01 ps:

.. code-block:: text

   CHECK views_sdc_timing FAIL coboconk_rrg_scan.typ.sdc: 2 of 25026 values differ from the project's constraints: endpoint max setup u_latency_monitor.cycle_stamp[5]$_DFF_PN0_/D: 37.631744, project 37.631758; ...
   CHECK views_sdc_timing FAIL coboconk_rrg_scan.fast.sdc: 1 of 25026 values differ from the project's constraints: endpoint max setup u_chain_sweeper.group_occupied[24]$_DFF_PN0_/D: 38.218997, project 38.219033

Commit cf9a94e allows 0.1 ps, and the check and its run on damaged copies ran again on the same views: every item passed, the largest difference was 14 fs at typical and 1 fs at fast, so the same check on the same files read the fast endpoint differently in its second run. The timer varies by some tens of femtoseconds between runs, and the cause was not traced. The damaged copies failed as they should (a missing Liberty model, a ``source`` of the sign-off tool's file, a Liberty file named in the SDC, a budget moved by 0.1 ns, a spare-cell row dropped). The views of revision 2 were built and checked at cf9a94e and passed the same way, and so did those of revision 2 with change B, whose largest difference was 36 fs at fast. The ``make`` of the views ended with a failure for the first check of revision 1 only.

Release runs
------------

``signoff run --release`` ran on each configuration, at 2 or 3 threads:

.. list-table::
   :header-rows: 1

   * - configuration
     - database
     - verdict
   * - revision 1
     - the working build's ``rev1eco``, the same file as the clean run's
     - SIGNOFF PASS, 31 passed
   * - revision 2
     - the clean run's
     - SIGNOFF PASS, 32 passed
   * - revision 2 with change B
     - the working build's ``rev1respb``, whose DEF equals the clean run's line for line apart from its header
     - SIGNOFF PASS, 32 passed

Each notes that the kit's extra rules were not run, as a release of over 10,000 cells leaves them out, and that density was not checked.

What is open
------------

Release 1.0. No single ``make signoff`` has yet run every revision to the end from an empty build folder: that of ce84836 failed on change B for the reason above, and 97d5d50 has not had a whole run. On 8 threads it takes about 4 hours 10 minutes: flow 1 hour 31 minutes (59 minutes of it detailed routing), timing ECO and repairs 47 minutes, then sign-off of revision 1 (17 minutes) beside the two respins and their sign-offs (1 hour 48 minutes).
