Single-run sign-off, revision B's sign-off, and the spare share
===============================================================

Clean checkout of 1b64f86, ``make signoff``
-------------------------------------------

``make signoff NUM_CORES=8`` in a fresh clone of 1b64f86 with an empty build folder ran the flow to GDS, the timing ECO with its open-net stage, sign-off in both modes, and the project's checks, in 2 hours 8 minutes. The open-net stage found four clock leaf nets open after the ECO's route and laid them again:

.. code-block:: text

   ECO: 4 open nets: clknet_5_11__leaf_clk_link clknet_5_3__leaf_clk_link clknet_leaf_35_clk_ctrl clknet_leaf_7_clk_ctrl
   SIGNOFF PASS coboconk_rrg: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... cell_area_um2=7.337e+05 wire_length_um=3.5708e+06 power_mw=34.078 period_ns=8.5106
            setup_slack_ns=0.11213 hold_slack_ns=0.079255 timed_endpoints=24424 exceptions=15

Every project check passed (clk_core skew 0.595 ns and insertion 2.388 ns at slow, eight scan chains shifted clean, floorplan, spares at placement, four-state and TopMetal2), and every check's bad input failed as it should, so the target's exit status was 0. The routed database's DEF is byte for byte that of the earlier two-part run (flow and ECO of 68c30cb, open-net stage of 472cc85), so the figures in the README now rest on this single run. The layout is the one in 2026-12-25-eco-signed-off.png.

Revision B on that base, ``make respin-signoff``
------------------------------------------------

``signoff run signoff/coboconk_rrg_respin.toml`` on the respin's database (change A on the ECO's database of the two-part run, whose DEF equals this run's; variant ``respin_final``) first passed every check but ``record``, which wants the respin's row in runs/signoff.csv. With ``--record`` added to the target, the second run gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF PASS coboconk_rrg_respin: 31 passed; not applicable: levels, faults, record
   figures: ... setup_slack_ns=0.11213 hold_slack_ns=0.079255 power_mw=34.078 synth_cells=28649

Both revisions are therefore signed off, and the layer XOR through Cont is empty (2026-12-25-eco-timing).

The spare share on the routed database
--------------------------------------

``make signoff`` now runs the spare-cell check on the ECO's database instead of the placed one. There:

.. code-block:: text

   CHECK spare_area FAIL 1.56% of the cell area (target 2%, 1.8 to 2.5), 11418 of 733700 um2 in 103 clusters, 329 tie cells apart
   CHECK spare_reach PASS farthest logic point 145.6 um from a cluster at (2785, 1866) um, over 29242 points of a 10 um grid (limit 150)

The flow sizes the spares at global placement to 2% of the cell area there (570,522 um2 in that run), and the clock tree, timing and hold repair and antenna diodes add 29% by the routed database. signoff/pending lists the row ``spare_area``.

Spares sized for the routed area
--------------------------------

One ``make signoff``, 6 threads, from a clean clone of 1b64f86 with the spare-map and spare-check changes of this commit and one more change to ``flow/spares.tcl``: the target became 2% of 1.3 times the placed cell area (``set growth 1.3``).

.. code-block:: text

   Spare cells: 103 clusters, 1169 cells (65 scan flops), 14845 um2 = 2.60% of 570738 um2, 2.00% of 741959 um2 routed by estimate

Global route repaired to +0.053 ns setup and +0.100 ns hold (the base: +0.050 and +0.100), and the detailed route ended with one antenna violation after five repair rounds, as the ECO's own antenna loop expects. The timing ECO then found setup -0.141 ns at slow and hold -0.068 ns at fast, 17 slew and 1 capacitance violations, buffered and repaired 232 cells and routed 472 nets again. Its route left the ``clk_core`` port net with no wire on any of its pins, and the ECO stopped when it read its own SPEF:

.. code-block:: text

   [ERROR STA-1670] .../eco/6_1_eco_slow.spef line 979562, syntax error

``write_spef`` gives such a net an empty ``*CONN`` section. ``flow/eco_spef.tcl`` now leaves those nets out of the SPEF that is read and names them, and the open-net stage routes them again with the partially open ones. The run went on from the open-net stage with that fix:

.. code-block:: text

   ECO: 1 nets with no extracted connection left out of 6_1_opens.spef: clk_core
   ECO: 6 open nets: clknet_3_3_0_clk_ctrl clknet_5_12__leaf_clk_link clknet_5_15__leaf_clk_link clknet_leaf_17_clk_ctrl clknet_leaf_6_clk_ctrl clk_core
   CHECK spare_area PASS 2.03% of the cell area (target 2%, 1.8 to 2.5), 14847 of 733103 um2 in 103 clusters, 414 tie cells apart
   CHECK spare_reach PASS farthest logic point 140.0 um from a cluster at (215, 1416) um, over 29242 points of a 10 um grid (limit 150)

Sign-off of that database:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[7].u_window_bank.u_memory.u_macro/A_ADDR[8] 0.5962 ns (at most 0.5952)
   FAIL  slack        34 of 36 items passed
         fail hold/func/fast_1p32V_m40C: -0.059152 ns (at least 0), u_lane_rotator.g_bank[2].addr_register[1]$_DFF_P_/Q
              to g_bank[2].u_window_bank.u_memory.u_macro/A_ADDR[1]; 1 of 11315 endpoints miss

.. code-block:: text

   SIGNOFF FAIL coboconk_rrg (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record
   figures: ... cell_area_um2=7.331e+05 wire_length_um=3.5772e+06 power_mw=34.273 setup_slack_ns=0.078364 hold_slack_ns=-0.059152

Routing, DRC and LVS passed on it.

Diagnosis: the ECO repairs against the extraction of the route before it, and the open-net stage then lays the core clock's port net and five clock leaf nets anew after the repair, with nothing to repair timing after that. The hold miss is a short address path into a bank SRAM whose clock pin sits behind its own 0.26 ns clock-pin buffer; the slew miss is 1 ps. The spares reached 2.03% of the routed cell area, with 140 um of reach.

A second ECO round on that database (``make eco ECO_FROM=eco ECO_VARIANT=eco2``) read the same miss by its own extraction (hold -0.080 ns at fast, one slew violation), buffered the slew pin and changed 9 cells. Its hold repair reported the endpoint met after its first pass without adding a buffer, and the extraction after its route read -0.080 ns again. The round then stopped in ``flow/eco_reroute.tcl``, which ended with a ``return`` at the top level when no net was open ("invoked \"return\" outside of a proc"); that script now puts the reroute in an else branch, and was run once on that database without an open net. The next fix for the larger spares is a delay cell at the SRAM address pin by ``insert_buffer -load_pins``, in a repair after the open-net stage.

Delay cells after the routes
----------------------------

``make eco-hold`` (``flow/eco_hold_find.tcl``, ``flow/eco_hold.tcl``) extracts the finished database per corner, lists every pin whose hold slack lies under ``ECO_HOLD_SLACK`` (0 ns), and puts the smallest ``sg13g2_dlygate4sd`` cell before each that mends it with 0.2 ns of setup left; the cells are put in and routed in a session without extraction, since a first version that routed in the extracting session stopped on DRT-1010 (a non-orthogonal wire read back on ``clknet_5_23__leaf_clk_link``). On the signed-off database:

.. code-block:: text

   ECO_HOLD_SLACK=0:    (worst pin +0.0486 ns) nothing to mend
   ECO_HOLD_SLACK=0.06: ECO hold: 1 pins under 0.06 ns of hold slack: {g_bank[2].u_window_bank.u_memory.u_macro/A_ADDR[1] 0.0486}
                        ECO hold: sg13g2_dlygate4sd1_1 before ..., hold 0.132 ns, setup 4.837 ns (ideal wires)
                        Number of violations = 0.   ECO: 0 open nets
                        second look: 0 pins under 0.06 ns of hold slack

That is the same pin that missed on the run with larger spares.

The larger spares again, through ``make eco-hold``
--------------------------------------------------

``make final FLOW_VARIANT=spares SPARE_GROWTH=1.3``, ``make eco`` (variant ``spares_eco``) and ``make eco-hold`` of c9f0156, 10 threads, in the working build. The flow and the ECO repeated the first run with larger spares line for line (same spare counts, same ECO figures, the open-net stage laying ``clk_core`` and five clock leaf nets again). Then:

.. code-block:: text

   ECO hold: 1 pins under 0.0 ns of hold slack: {g_bank[2].u_window_bank.u_memory.u_macro/A_ADDR[1] -0.0797}
   ECO hold: sg13g2_dlygate4sd1_1 before ..., hold -0.002 ns, setup 5.311 ns
   ECO hold: sg13g2_dlygate4sd2_1 before ..., hold 0.035 ns, setup 5.211 ns
   ECO hold: sg13g2_dlygate4sd3_1 before ..., hold 0.161 ns, setup 4.887 ns
   ECO: 0 open nets                          (open-net stage after the delay cell's route)
   ECO hold: 0 delay cells chosen            (second look: no pin under 0 ns)

   signoff run ... --only parasitics,slack,electrical,clocks
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[7].u_window_bank.u_memory.u_macro/A_ADDR[8] 0.5962 ns (at most 0.5952)
   figures: period_ns=8.5106 setup_slack_ns=0.078364 hold_slack_ns=0.098234

   CHECK spare_area PASS 2.03% of the cell area (target 2%, 1.8 to 2.5), 14847 of 733119 um2 in 103 clusters, 414 tie cells apart

The delay cell closes hold at sign-off (+0.098 ns). The one slew miss, 1 ps over the SRAM pin's limit, is left: the ECO buffers such pins only against its own first extraction, and the stage after the open-net routes looks at hold alone. The next step is the same check for slew and capacitance in ``eco_hold_find.tcl``, then the whole sign-off and the respin on that base. The stage stays out of ``make signoff`` until then.

The whole sign-off of that database then ran too:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL coboconk_rrg (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults
   figures: ... cell_area_um2=7.3312e+05 wire_length_um=3.5772e+06 power_mw=34.273 setup_slack_ns=0.078364 hold_slack_ns=0.098234

So the larger spares miss sign-off only on that one pin's slew.

The base therefore keeps its spares as sized at placement, and the flow of this commit is the one that built the signed-off database. The shortfall of the spare share stays open until a run with the larger spares closes timing.

.. image:: 2026-12-26-spare-share.png
   :width: 480

Layout of the run with the larger spares after its open-net stage (Metal2 to Metal5, no power).
