Revision 3: global placement settings and the clock tree for power
==================================================================

Revision 3 (change A's RTL, ``flow/config_rev3.mk``) was placed at 4 threads with revision 1's synthesis
and placement settings and with each of the two settings that had no written reason turned the other way,
and the tree was then built in several ways on the same placement and judged before routing. Power is
``make power-estimate``: the placement estimate at typical with the activity of release 1.0's workload
run, matched by pin name. On revision 1's own tree it read 34.3 mW against sign-off's 34.41 mW on the
routed database. Skew and insertion are ``make check-clocktree`` on the tree's database with placement
parasitics; on revision 1's tree these read 0.652 ns and 2.768 ns at slow against sign-off's extracted
0.459 ns and 2.253 ns, so they overstate the routed figures by about 1.4 and 1.2 times. All figures here
are estimates.

Synthesis and placement
-----------------------

``flow/place_compare.tcl`` on the detailed placement (after the placement repairs), at slow:

.. list-table::
   :header-rows: 1

   * - settings
     - cells
     - cell area (um2)
     - setup (ns)
     - global placement time
   * - ``ABC_AREA = 1``, ``GPL_TIMING_DRIVEN = 0`` (revision 1's)
     - 38,396
     - 621,577
     - +0.056
     - 4.6 min
   * - ``ABC_AREA = 0``
     - 34,073
     - 621,693
     - -0.354
     - 1.9 min
   * - ``GPL_TIMING_DRIVEN = 1``
     - 38,406
     - 618,576
     - -0.049
     - 11.8 min

Both settings stay as in revision 1, and ``flow/config_rev3.mk`` gives the reasons. The logic outside
the clock tree and the flip-flops takes 2% of the workload power, so the cell count that the other ABC
script saves does not matter for power.

The tree
--------

Revision 1's builder had no buffer list and used ``sg13g2_buf_16`` at every level (record
power-breakdown). Each variant below ran the flow's clock tree stage on revision 3's placement, with the
control tree's balance chain, the early-leaf balance and the buffer at each clock pin over 110 ps at slow.

.. list-table::
   :header-rows: 1

   * - variant
     - builder
     - own sizing
     - power (mW)
     - core skew / insertion at slow (ns)
     - outcome
   * - revision 1's tree
     - no list
     - none
     - 34.3
     - 0.652 / 2.768
     - release 1.0
   * - A
     - list of 4x, 8x, 16x, which still put 16x everywhere
     - every level below the trunk, smallest within 100 ps
     - not estimated
     - 1.52 before the balance step, 1.32 after one round
     - stopped: resizing a balanced tree level by level unbalanced it
   * - D
     - 4x levels and leaves, 16x root
     - none
     - 28.12
     - 0.860 / 3.465
     - insertion over 3.0
   * - E
     - 8x levels, 4x leaves, 16x root
     - none
     - 28.76
     - not judged
     - the root buffer went to 621 branch points as 16x
   * - G
     - 8x levels and trunk, 4x leaves, no root buffer
     - leaves only, 4x to 16x within 100 ps
     - 26.97
     - 0.728 / 2.993
     - taken
   * - H
     - as G with 2x leaves
     - leaves, 2x to 16x
     - 27.03
     - 0.616 / 3.170
     - insertion over 3.0
   * - J
     - 4x levels, trunk and leaves
     - leaves, 4x to 16x
     - 26.12
     - 0.661 / 3.519
     - insertion over 3.0
   * - K
     - as G, no dummy loads
     - as G
     - 26.26
     - 0.725 / 2.986
     - taken for revision 3
   * - L
     - as G, 16x at the 59 trunk drivers
     - as G
     - 27.35
     - 0.728 / 2.966
     - 0.38 mW for 27 ps of insertion: not taken

In G the builder balanced its levels with 8x buffers and the leaves with 4x, and the sizing step then
made 82 leaves 8x and 7 leaves 16x, where 8 clock pins and their wire would have passed 100 ps at slow
with a 4x. Its clock power fell from 16.4 mW to 9.1 mW by estimate: the 8x levels took 4.8 mW and the 4x
leaves 3.7 mW. The early-leaf balance delayed 32 leaves and left 0.596 ns of skew by its own estimate, and
74 clock pins still took a buffer of their own, against 60 on revision 1's tree. The latest pin is bank
0's SRAM clock (B_CLK), which hangs on a leaf of its output registers. With the ratios above, G's routed
tree should come to about 0.51 ns of skew and 2.45 ns of insertion at slow.

Leaving out the builder's dummy loads (K) saved 0.7 mW with the same skew, and K went into revision 3's
settings with the clock gates of the RTL (plan, section Power and revision 3).

Not judged here: hold cells by clock pair on the tree, which the routed run's record gives, and fast-corner
figures of the rejected variants.
