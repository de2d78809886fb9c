Open trunk nets after the timing ECO's route
============================================

After the timing ECO's incremental route, some clock nets that the ECO had not changed were left open, clock leaf nets of ``clk_ctrl`` and ``clk_link`` in every run and the ``clk_core`` port net once (record spare-share). Every one of them carried the double-width rule ``clock_double`` of the clock trunk (93 nets on the database of the larger spares). The open-net stage finds them by extraction and routes them again, so no run was signed off with an open net, but the cause was not known.

Cause
-----

The detailed router reads a routed wire back at the layer's default width, whatever rule drew it, and writes every wire that is not fixed back at its net's current rule. Read so, the double-width trunk wires show spacing markers against themselves where their jogs lie 240 nm apart. With the rule taken off, ``drt::check_drc`` on the routed database of the larger spares finds 24 Metal2 spacing markers, each naming a single net, and 23 of them on trunk nets, for example:

.. code-block:: text

   clknet_3_3_0_clk_ctrl  Metal2 spacing  (420.58, 443.74) to (420.62, 444.14)

The router's last repair passes rip up and lay again every net near a remaining marker, and left those nets in pieces. A detailed route of the routed database with no net changed at all reproduced it:

.. code-block:: text

   iterations 0 to 2: 23 Metal2 spacing violations; guides tiles pass: 1; stubborn tiles pass: 0
   ECO: 7 open nets: clk_core clknet_3_3_0_clk_ctrl clknet_5_15__leaf_clk_link clknet_leaf_17_clk_ctrl clknet_leaf_38_clk_ctrl clknet_leaf_6_clk_ctrl clknet_pin11491

The route guides were excluded as a cause: all 93 trunk nets keep their 2,205 guides through the incremental global route. Since the router rewrites the wires at the rule that the net then has, the ECO's database had lost the double width too. Where the comment in the ECO script said that the trunk wires stay as drawn, they had in fact been rewritten at single width on all 93 nets, and no net carried the rule any more.

.. list-table::
   :header-rows: 1

   * - run
     - open nets
     - nets with the rule
     - double-width paths
   * - routed database of the larger spares (input)
     - none
     - 93
     - 2,002 of 4,193
   * - timing ECO as in make eco
     - 6
     - 0
     - 0 of 4,126
   * - route with no change, rule off
     - 7
     - 0
     - 0 of 4,155
   * - route with no change, trunk wires held as special wiring
     - 0
     - 93
     - 2,002 of 4,193

First fix tried
---------------

A fix at the cause sets each untouched trunk wire aside for the route, as special wiring with its exact drawn shapes, marks its net special and holds back its guides, and puts everything back after antenna repair. Routed again with no change, the database kept all 93 ruled nets wire for wire, and the router found no violation from its first iteration. The whole ECO with this change kept all 93 trunk wires, but its route ended after 64 iterations with three Metal2 shorts between an ECO-routed net (``_16736_``) and an untouched trunk net (``clknet_leaf_10_clk_ctrl``), which the router cannot move, and the run was stopped before antenna repair. The route with no change and this first fix ran on copies of the larger-spares database at 4 threads, and their scripts are not committed.

Second fix, now in the flow
---------------------------

A held wire cannot give way to a new route, so the second fix also releases the trunk nets in the way of the change before the route: any ruled net with a wire on Metal1 to Metal3 within 2 um of a cell that the ECO adds, moves or resizes, or inside a guide on its own layer of a net routed again, loses its wire and keeps its rule, and the router lays it afresh at double width. The rest are held for every detailed route on the database, in the timing ECO, its antenna rounds, the open-net stage, the repair rounds and both respins (``flow/eco_common.tcl``, ``eco/respin.tcl``, ``eco/respin_b.tcl``). Should the router still end with a violation against a held net, that net is released and the route runs again, and a ruled net that antenna repair gives a diode is released too; neither case came up in the runs below, so those two paths have not been exercised. The respin no longer needs to stop the router after its first repair pass, since the ruled wires no longer carry markers.

The ECO of revision 1 (the rebuilt base's ``rev1``, 49 ruled nets, 47 of them with double-width paths; the other two are short nets drawn at default width) ran with this change at 3 threads, as variant ``trunk2``, and revisions 2 and 2 with change B on it. Each then had a whole sign-off under its own configuration with ``--record``, which wrote runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO taking the rule off (clean-checkout run of ce84836)
     - ECO holding the rule
   * - ruled nets laid again by the ECO
     - all 49, at single width, rule removed
     - 15, at their rule; 34 held as drawn
   * - open nets after the ECO's route
     - 2 (laid again by the open-net stage)
     - 0
   * - router violations at the end, antenna
     - 0, clean
     - 0, clean
   * - nets on the rule, double-width paths
     - 0, 0 of 1,943
     - 49, 922 of 1,954
   * - setup, hold (sign-off, worst corner)
     - +0.092, +0.097 ns
     - +0.083, +0.097 ns
   * - ``clk_core`` skew, insertion at slow
     - 0.461, 2.251 ns
     - 0.459, 2.253 ns
   * - respin A: router markers, ruled nets kept
     - not applicable
     - 2 then 0 in one round, 49 of 49 wire for wire
   * - respin B: router markers, ruled nets kept
     - not applicable
     - 39, 7, 1, 0 in one round, 49 of 49 wire for wire
   * - sign-off
     - SIGNOFF PASS for all three revisions
     - SIGNOFF PASS for all three revisions (29, 30 and 30 checks passed; lock and record not applicable in that working copy)

The worst setup path, ``u_request_compactor.head[0]`` to ``fifo_wr_data[43]``, lost 9 ps because its launch clock arrives 5 ps later and its capture clock 6 ps earlier through the relaid ``clknet_0_clk_core`` and ``clknet_1_0__leaf_clk_core``. A trial that held those two nets as well lost 4 ps more elsewhere, so the loss is route variation on the clock tree rather than the width. The spare and clock-tree checks pass on the new database with the figures above.

These runs used 3 or 4 threads, where ``make signoff`` runs the ECO at 8. A clean-checkout ``make signoff`` of this flow has not run yet, and its comparison with the recorded figures will show whether the thread count moves them. The release run, the clean-checkout ``make signoff`` of 3249a77, answered it: its ECO at 8 threads wrote the same database byte for byte as ``trunk2``, and ``record`` compared without a difference (record release-1.0).
