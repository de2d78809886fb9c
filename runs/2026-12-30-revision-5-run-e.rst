Revision 5, run E: clock pins in the ECO's repair stage, and the faults of make signoff at 46ca87a
=================================================================================================

``make signoff`` of commit 46ca87a, run from a clean checkout, exited with status 2. Three faults lay
behind its output:

- Revision 5's timing ECO stopped in its repair stage with ``ODB-1200``, as run D had (record
  scan-enable-and-event-end). No ECO database of revision 5 was written, so its views were not built, its
  LEF check reported ``lef_supply FAIL not run, the inputs are unreadable``, and the LEF fault writer
  (``tests/cases/lef_outline_faults.py``) ended in a Python ``FileNotFoundError``.
- The ``views_sdc_timing FAIL`` lines came from the views check on its damaged copy
  (``views-check-fails-content``), which must fail. Those on ``func.slow.sdc`` (a ``source`` line) and
  ``func.typ.sdc`` (one trigger input 0.1 ns late) are the planted faults, printed as they stood among the
  design's own results. That on ``func.fast.sdc`` is not: that file is copied unchanged. The views of
  revisions 1, 2 and 2 with change B were built side by side and shared one damaged copy.
- The fault writer had no check of its input.

This record gives the cause of the first and its fix, run E, its sign-off and checks, the reproduction of
the second, and the clean-checkout ``make signoff`` of the fixes.

Why the repair stage stopped
----------------------------

Run D's flow and the timing ECO's main, antenna, open-net and reroute stages ran again in the working
build folder on 46ca87a's flow (6 threads, variants ``rev5`` and ``rev5_eco``) and gave run D's figures:
197 cells new, resized or moved, and a first round of the repair stage that listed 830 repairs, among them
6 clock pins over 0.13 ns of slew and 823 early leaves to delay against a latest ``clk_core`` sink of
2.689 ns at slow (earliest 1.835 ns). Run D's log gives where such a round stops: it lists a buffer ahead
of ``spare_67_1/CLK`` for its slew and then a skew buffer ahead of the sinks of the same leaf,
``clknet_6_61__leaf_clk_core_regs``, with that pin among them as named before the round. The first buffer
takes the pin off the leaf, and ``insert_buffer`` stops on the second with ``ODB-1200``.

The 823 leaves came from one late pin. An OpenSTA session on the stage's input database with its slow
extraction traced it up the tree:

.. code-block:: text

   PROBE chain from g_bank[5].u_window_bank.merge_addr[7]$_DFF_P_/CLK
   PROBE   g_bank[5].u_window_bank.merge_addr[7]$_DFF_P_/CLK on clknet_eco18949 (1 loads) arr 2.689 slew 0.034 at (1997.8,672.8); driver clkbuf_eco18950 sg13g2_buf_8 at (2008.8,665.3) arr 2.689
   PROBE   clkbuf_eco18950/A on clknet_5_28__leaf_g_bank\[5\].u_window_bank.pipeline_clock (4 loads) arr 2.511 slew 0.193 at (2008.8,665.3); driver clkbuf_5_28__f_g_bank\[5\].u_window_bank.pipeline_clock sg13g2_buf_8 at (2002.1,427.1) arr 2.453
   PROBE net clknet_5_28__leaf_g_bank\[5\].u_window_bank.pipeline_clock
   PROBE   ld  clkbuf_eco18950/A sg13g2_buf_8 (2008.8,665.3) arr 2.511 slew 0.193
   PROBE   ld  g_bank\[5\].u_window_bank.merge_tag\[1\]$_DFF_P_/CLK sg13g2_sdfrbpq_1 (1999.7,344.0) arr 2.462 slew 0.161
   PROBE   ld  g_bank\[5\].u_window_bank.read_tag\[0\]$_DFF_P_/CLK sg13g2_sdfrbpq_1 (1969.4,347.8) arr 2.463 slew 0.161
   PROBE   ld  g_bank\[5\].u_window_bank.read_tag\[1\]$_DFF_P_/CLK sg13g2_sdfrbpq_1 (1977.6,351.5) arr 2.463 slew 0.161
   PROBE net clknet_eco18948
   PROBE   ld  g_bank\[5\].u_window_bank.bypass1_word\[20\]$_DFF_P_/CLK sg13g2_sdfrbpq_1 (1985.8,332.6) arr 2.490 slew 0.031

The leaf driver of bank 5's pipeline clock, ``clkbuf_5_28__f``, stands at y = 427 um and drives three
flops at y = 344 to 352 um and, across the bank's SRAM, a buffer of the ECO's main stage at y = 665 um
that serves ``merge_addr[7]`` alone. That pin arrives 0.2 ns after any other core-clock sink. The next
latest, ``bypass1_word[20]`` at 2.490 ns, is also served alone by a main-stage buffer. The leaf's own pins
read 0.161 ns of slew, over the stage's 0.13 ns, and a buffer of their own would make them later still.

The fix
-------

``flow/eco_repair.tcl`` and ``flow/eco_repair_find.tcl`` (commit d65df63; the plan, section Clock tree and
hold cells, gives the rule):

- A clock pin that takes a slew buffer in a round is recorded with that buffer's input, and a skew buffer
  later in the same round drives that input in the pin's place. Every skew sink is checked to be on its
  leaf, with an error otherwise.
- With ``ECO_CLOCK_REHANG`` (revision 5: 50 um), a register clock pin over the slew bar, or one that a
  buffer serves alone and that arrives more than 0.05 ns after a leaf beside it, moves to a leaf of the
  same clock root whose driver is within 50 um, whose pins are under 0.1 ns of slew, which has fewer than
  8 loads and whose sinks arrive no later than the pin; of those, the latest. A clock buffer left without a
  load is removed. A slow pin on a leaf that loses a pin waits for the next round.
- The skew repair counts a moved pin at its new leaf, and it never delays an SRAM clock pin, which still
  counts in the skew. This is run C's fault (record revision-5-tree), where a delayed leaf carried bank 4's
  port A clock.

Run E
-----

Run E is the repair stage, the final report and the GDS again from the database of the reroute stage
above, with the fix, 6 threads. Its log:

.. code-block:: text

   ECO repair: 4 clock pins moved to a leaf beside them: {g_bank[5].u_window_bank.bypass1_word[20]$_DFF_P_/CLK} {g_bank[5].u_window_bank.merge_addr[7]$_DFF_P_/CLK} {g_bank[5].u_window_bank.merge_tag[0]$_DFF_P_/CLK} {g_bank[5].u_window_bank.merge_tag[1]$_DFF_P_/CLK}
   ECO repair: 2 clock pins over 0.13 ns of slew at slow: spare_67_1/CLK {g_bank[0].u_window_bank.read_last$_DFF_P_/CLK}
   ECO repair: 2 clock pins over the bar left to the next round, their leaf losing a pin: {g_bank[5].u_window_bank.read_tag[0]$_DFF_P_/CLK} {g_bank[5].u_window_bank.read_tag[1]$_DFF_P_/CLK}
   ECO repair: clk_core sinks 1.835 to 2.463 ns at slow, 0 leaf drivers made larger, 10 early leaves delayed
   ECO repair: 2 clock buffers left without a load removed: clkbuf_eco18949 clkbuf_eco18950
   ECO repair: 17 cells, 30 nets to route again
   ...
   Routed database, slow: setup 0.038 ns (total 0.000), hold 0.283 ns (total 0.000)
   Routed database, fast: setup 2.712 ns (total 0.000), hold 0.042 ns (total 0.000)
   ECO repair: 2 clock pins moved to a leaf beside them: {g_bank[0].u_window_bank.read_addr[3]$_DFF_P_/CLK} {g_bank[0].u_window_bank.read_addr[6]$_DFF_P_/CLK}
   ECO repair: 0 clock pins over 0.13 ns of slew at slow:
   ECO repair: clk_core sinks 1.835 to 2.389 ns at slow, 0 leaf drivers made larger, 0 early leaves delayed

Round 3 listed nothing, and the stage ended with no miss after two rounds. Its final database
``6_final.odb`` has the MD5 3d106f2bddcf89fb9ae85d6f5e703630. ``make rev5-eco
REV5_ECO_VARIANT=rev5_eco_check``, the whole ECO again from revision 5's routed database, wrote the same
bytes. Revision 4's ECO, rebuilt in the same folder with these scripts (``make rev4-eco``, 6 threads), wrote
release 1.2's database (7384a05dcb1b240e5049a1c421835dd3), since revision 4 sets neither
``ECO_CLOCK_REHANG`` nor ``ECO_CLOCK_SKEW``.

.. image:: 2026-12-30-revision-5-run-e.png
   :alt: routed layout of revision 5, run E, after its timing ECO (make layout-picture)

Sign-off of run E
-----------------

``make rev5-signoff-record REV5_CORES=8`` (``signoff run --record``, output folder
``build/signoff/rev5_record``) passed 29 checks, DRC on the maximal deck (862 rules) among them, and wrote
revision 5's 19 figures to runs/signoff.csv. One check failed: ``rebuilt``, because
``build/power/coboconk_rrg.power.toml``, which ``make power-sources`` writes and ``make signoff`` makes
first, did not yet exist in that build folder. The standalone revision 3, 4 and 5 sign-off targets do not
make it.

.. code-block:: text

   slack setup/func/slow_1p08V_125C 0.038433 ns (at least 0), g_bank[3].u_window_bank.take_bypass1$_DFF_PN0_/Q to g_bank[3].u_window_bank.bypass0_word[10]$_DFF_P_/D
   slack hold/func/fast_1p32V_m40C 0.063842 ns (at least 0), g_bank[2].u_window_bank.merge_addr[8]$_DFF_P_/Q to g_bank[2].u_window_bank.u_memory.u_macro/B_ADDR[8]
   slew/func/typ_1p20V_25C 83.451 ps (at most 150), g_bank[6].u_window_bank.read_high[1]$_DFF_P_/CLK; 0 of 5309 pins over
   power total 25.74 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   drop/VDD 0.18008 % (at most 3), 2.16 mV at clkbuf_6_41__f_clk_core_regs (2319.6, 498.452)
   routing opens 0 of 37855 signal nets open
   routing rules 0 violations
   lvs top/coboconk_rrg compared 165637 instances, 39316 nets and 270 ports
   goals die_area_um2 4.5718e+06 (at most 4.58e+06)
   SIGNOFF FAIL coboconk_rrg_rev5 (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The project's checks on the same database (``make rev5-checks``) passed:

.. code-block:: text

   CHECK clock_skew_clk_core_slow PASS 0.551 ns (limit 0.6), 4916 clock pins, latency 1.835 to 2.387 ns, parasitics from slow_1p08V_125C.spef
   CHECK clock_insertion_clk_core_slow PASS 2.387 ns (limit 3.0) at u_constants_table.row_b_data[43]$_DFF_P_/CLK
   CHECK clock_skew_clk_ctrl_slow PASS 0.158 ns (limit 0.6), 234 clock pins, latency 1.828 to 1.985 ns, parasitics from slow_1p08V_125C.spef
   CHECK clock_skew_clk_link_slow PASS 0.426 ns (limit 0.6), 183 clock pins, latency 0.634 to 1.060 ns, parasitics from slow_1p08V_125C.spef
   CHECK clock_skew_clk_core_fast PASS 0.298 ns (limit 0.6), 4916 clock pins, latency 0.802 to 1.100 ns, parasitics from fast_1p32V_m40C.spef
   CHECK spare_area PASS 2.10% of the cell area (target 2%, 2.0 to 2.5), 14611 of 694875 um2 in 83 clusters, 382 tie cells apart
   CHECK spare_reach PASS farthest logic point 138.2 um from a cluster at (215, 226) um, over 22093 points of a 10 um grid (limit 150)
   CHECK scan_chains PASS 8 chains of 815 816 816 815 816 816 234 181 flops hold 5309 of the 5309 scan flops
   CHECK testmode PASS 83 clock gates and the output register clocked in test mode

``make rev5-views-only`` built its 18 views and passed their check, each stand-alone SDC within 0.1 ps of
the project's timing, and the check failed on the damaged copy as it must. ``make rev5-check-lef
rev5-check-lef-fails`` passed (outline, 268 signal pins on their edges, 37 VDD and 37 VSS straps) and failed
on its three bad copies.

The shared damaged copy
-----------------------

A clone of 46ca87a, with the working folder's databases of revisions 1, 2 and 2 with change B, ran ``make
-k -j 4 signoff-views-released``, as the third phase of ``make signoff`` does. The three ``views`` targets
ran side by side and all wrote ``build/checks/fails/views``. The checks on the damaged copy then read
timing that no planted fault explains:

.. code-block:: text

   CHECK views_sdc_timing FAIL coboconk_rrg_func.typ.sdc: 697 of 28132 values differ from the project's constraints: ...
   CHECK views_sdc_timing FAIL coboconk_rrg_func.fast.sdc: 687 of 28132 values differ from the project's constraints: endpoint max recovery u_request_compactor.fifo_wr_data[52]$_DFF_PN0_/RESET_B: 6.719433, project 6.720736; ...
   CHECK views_sdc_timing FAIL coboconk_rrg_scan.slow.sdc: 827 of 35582 values differ from the project's constraints: ...
   CHECK views_sdc_timing FAIL coboconk_rrg_scan.typ.sdc: 803 of 35582 values differ from the project's constraints: ...

The typical functional SDC should differ in 5 values (one input moved by 0.1 ns), and the fast functional
and the slow and typical scan SDC files are not damaged at all. Each target still passed, since its bad
input failed. Revisions 2 and 2 with change B now have check folders of their own (commit fdd6d65).

Clean-checkout make signoff
---------------------------

A fresh clone of commit fdd6d65, with an empty build folder under /var/cache and the project's locked files
beside it, ran ``make signoff NUM_CORES=8 REV3_CORES=7 REV4_CORES=6 RESPIN_CORES=4 > LOG 2>&1; echo $? >
LOG.status`` on the 15-core machine with 47 GB of memory, from 14:26:03 to 17:09:53 (2 hours 44 minutes),
with CI and other runs beside it for part of the time. Its exit status, from the file beside its log:

.. code-block:: text

   $ cat signoff.log.status
   0

Every revision was signed off, each compared with its rows of runs/signoff.csv (``record`` 21 of 21):

.. code-block:: text

   SIGNOFF PASS coboconk_rrg: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_rev3: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_respin: 32 passed; not applicable: levels, faults
   SIGNOFF PASS coboconk_rrg_respin_b: 32 passed; not applicable: levels, faults
   SIGNOFF PASS coboconk_rrg_rev4: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS coboconk_rrg_rev5: 31 passed; not applicable: frozen, levels, faults

The log holds 363 ``CHECK ... PASS`` lines, 24 ``NOTE`` lines, no ``CHECK ... FAIL`` line of its own, and
264 lines behind ``bad input:``. Each of the six damaged copies of the views is now in its revision's own
check folder, and each failed on its planted faults alone: the typical functional SDC in 5 values
(``5 of 28132`` for revisions 1 and 2, ``28136`` for change B, ``28201`` for revision 3, ``28417`` for
revision 4, ``28409`` for revision 5), while the fast functional and the slow and typical scan SDC files
passed as in the good views. Revision 5's views are the same as those of run E in the working folder (the
SDC headers' clock latencies are equal at all three corners).

The final databases (MD5 of ``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - database
     - MD5
     - equal to
   * - revision 1, routed and after the timing ECO
     - c1dbbc05, d582dd85
     - release 1.2's
   * - revision 2
     - 09edb6d9
     - release 1.2's
   * - revision 2 with change B
     - bdf3c34e
     - not release 1.2's (b277e2ae); its sign-off passed with the recorded figures
   * - revision 3, routed and after the timing ECO
     - c303c675, 4d362617
     - release 1.2's
   * - revision 4, routed and after the timing ECO
     - 44d5b969, 7384a05d
     - release 1.2's
   * - revision 5, routed and after the timing ECO
     - 41b6d748, 3d106f2b
     - run E's

Revision 5 is therefore signed off at fdd6d65 with run E's figures. Release 1.3 has not been made.
