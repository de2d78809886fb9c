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

Fix tried, and what is open
---------------------------

A fix at the cause sets each untouched trunk wire aside for the route, as special wiring with its exact drawn shapes, marks its net special and holds back its guides, and puts everything back after antenna repair. Routed again with no change, the database kept all 93 ruled nets wire for wire, and the router found no violation from its first iteration. The whole ECO with this change kept all 93 trunk wires, but its route ended after 64 iterations with three Metal2 shorts between an ECO-routed net (``_16736_``) and an untouched trunk net (``clknet_leaf_10_clk_ctrl``), which the router cannot move, and the run was stopped before antenna repair. A further step, not yet tried, would destroy the wire of any held trunk net that the router's violation report names, keep its rule, and route it again.

The fix is therefore not in the flow. ``make eco`` still takes the rule off before its route, the open-net stage still lays the opened nets again, and the database handed off has the trunk at single width without the rule. signoff/pending lists it as ``trunk_rule``.

These experiments ran on copies of the larger-spares database at 4 threads, outside the project's build folder; the scripts are not committed.
