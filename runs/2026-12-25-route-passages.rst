Global routing with kept-clear passages
=======================================

The fixes of the first tree's global route were tried on the same RTL and floorplan: the passages and the west openings of the bank rows kept free of cells (hard placement blockages), clock nets on Metal3 to Metal5, the double rule on trunk nets only, and the trigger's idle flag registered. Two runs were taken through global routing (30 passes, 8 threads), ``r2`` with the passages blocked and ``r5`` with the openings and gaps blocked as well.

.. list-table::
   :header-rows: 1

   * - passes
     - first tree, vertical
     - r2, vertical
     - r5, vertical
   * - 5
     - 9,128
     - 16,793
     - 10,971
   * - 10
     - 4,532
     - 4,504
     - 3,536
   * - 15
     - 3,423
     -
     - 2,083

Diagnosis
---------

The control registers left the passage, and the nets with pins on both sides of the south bank row fell from 659 to 492, but the overflow stayed. It sat over the banks themselves, not in the openings. At pass 10 of r5 the opening beside bank 3 had free capacity (no overflow in any of its tiles), while tiles over banks 3 and 4 overflowed by up to 180.

The nets left over the banks were mostly two-pin nets standing straight across a bank row. For example copy A's 64 write-data nets ran from repair buffers on the band's edge, placed right above each SRAM pin, down to the pins on the far side of bank 4. Each of them needs a detour of up to 1 mm to the nearest gap, and the router's rip-up passes did not find it. More capacity did not help either: Metal2 and Metal3 at an adjustment of 0.35 instead of 0.65 and 0.5 gave 10,989 overflows after five passes against 10,971.

The cause is the floorplan itself: any net between an outer row and the band must leave its straight line by hundreds of micrometres. Region adjustments in the passages could not help, since they only lower capacity.

Fix
---

The floorplan was changed so that every SRAM faces the band that uses it (review item R19): banks 0 to 5 at the die edges facing side bands, and the constants copies and banks 6 and 7 in middle rows facing the centre band, with a 520 um gap in each middle row. The passage and opening blockages were removed with it.
