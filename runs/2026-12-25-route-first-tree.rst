Global routing of the first tree
================================

The database of the first tree (``4_cts.odb``, run first tree) was taken through global routing with the flow's settings (layer adjustments 0.65 on Metal2, 0.5 on Metal3, 0.15 above, 30 rerouting passes, 8 threads) and the double rule kept on the 11 trunk nets within three levels of a clock port. The 235 branch nets went back on the default rule, and the rule was no longer dropped (no GRT-0273).

.. code-block:: text

   [INFO GRT-0053] Routing resources analysis:
   Metal2     Vertical       866803        289261          66.63%
   Metal3     Horizontal    1026981        491065          52.18%
   Metal4     Vertical       879698        709239          19.38%
   Metal5     Horizontal    1079038        883146          18.15%

Overflow after each report step (congestion reports of the run, vertical and horizontal):

.. list-table::
   :header-rows: 1

   * - passes
     - vertical
     - horizontal
   * - 5
     - 9,128
     - 159
   * - 10
     - 4,532
     - 101
   * - 15
     - 3,423
     - 166
   * - 20
     - 3,135
     - 125

The run was stopped after 28 passes, since it was not converging.

Diagnosis
---------

Almost all of the overflow is vertical, in 100 um tiles over the south bank row and at the opening between the region column and bank 3 (x 200 to 385 um, y 300 to 570 um). Metal2 and Metal4 cannot cross an SRAM, so every route between the south edge channel or passage and the band climbs through that 184 um opening, or the 90 um east channel. A count on the database gave 659 signal nets with pins both south of the bank row and in the band. For 320 of them the southern pin is a cell in the passage (x 400 to 800 um), where the placer had put the control registers next to the AXI pins.

Two experiments of five passes each on the same database separated the clock's share:

.. list-table::
   :header-rows: 1

   * - clock layers
     - vertical overflow after 5 passes
   * - Metal4 to Metal5 (the run)
     - 9,128
   * - Metal3 to Metal5
     - 6,988
   * - Metal2 to Metal5
     - 7,060

Fixes for the next run
----------------------

- Both passages are kept free of cells (hard placement blockages from the column channel to the constants copy, below the south bank row and above the north one), so that the control registers settle in the band and only the AXI port nets cross the opening.
- Clock nets route on Metal3 to Metal5.
- The double rule is assigned to the trunk nets only.
