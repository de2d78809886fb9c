Coboconk-RRG integration notes
==============================

Coboconk-RRG is handed to chip integration as one hard block, ``coboconk_rrg``, 2801.28 x 1878.66 um, with its signal pins on the west, south and east edges and its supply pins on TopMetal1. The outline was fixed at RTL freeze. Behaviour at the ports and registers is given in the interface specification. The block comes in two revisions with the same cells and the same layers through Cont, revision 1 and the metal-only respin, revision 2 (see Hand-off views), and in revision 3, a full-mask revision with revision 2's function and lower power that fits the same place (see Revision 3).

The chip must meet the following at the block's boundary. The sections below give the details.

.. list-table::
   :header-rows: 1

   * - subject
     - what the chip must meet
   * - ``clk_core`` and ``clk_ctrl``
     - skew between the two ports within 0.10 ns, in either direction and at every corner, with ``clk_ctrl`` divided by two from ``clk_core`` in the chip's clock buffer
   * - port timing
     - the input and output delays of the budget table under Pins, at each port's clock
   * - pin sides
     - trigger input on the west edge, clocks, control and test on the south edge at the southwest corner, request link on the east edge, and nothing on the north edge
   * - supply
     - a TopMetal2 grid over the block with horizontal VDD and VSS straps at least every 180 um on each net, connected to every TopMetal1 strap of the block where they cross, which are the feed points given under Power
   * - TopMetal2
     - left to the chip, since the block draws none. The chip routes over the block on TopMetal2 only, because the abstract blocks Metal1 to TopMetal1 over the whole block.
   * - IR drop
     - the drop in the chip's grid up to the feed points, which adds to the block's 3% on each rail and belongs to the chip's share
   * - resets
     - each reset pin low for at least 70 ns while all three clocks run
   * - test pins
     - ``scan_en`` and ``test_mode`` low in operation
   * - respin
     - nothing beyond revision 1, since revision 2 keeps the outline, pins and cells and rewires one spare cell (see Spare cells and the respin's use of them)

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - edge
     - what the chip provides
   * - ``clk_core``
     - 8.5106 ns
     - south, at the southwest corner
     - the core clock from the chip's clock buffer
   * - ``clk_ctrl``
     - 17.0212 ns
     - south, at the southwest corner
     - the core clock divided by two in the chip's clock buffer, its rising edge aligned with every second rising edge of ``clk_core``
   * - ``clk_link``
     - 12.4750 ns
     - east, beside the request port
     - the link clock, asynchronous to the other two

The block times ``clk_core`` and ``clk_ctrl`` as related clocks with no synchronizers between them. The chip must keep the skew between the two ports within 0.10 ns, in either direction and at every corner, since the block's timing allows for that much and no more. The core clock tree in the block is built to an insertion delay of 3.0 ns or less.

Resets
------

``rst_core_n``, ``rst_ctrl_n`` and ``rst_link_n`` are active low and may be asserted and released at any time, alone or together. Each must be held low for at least 70 ns while all three clocks run, because the block asserts them through synchronizers on each clock. After ``rst_core_n`` is released, the block clears its banks for 512 core cycles before it accepts trigger beats, and STATUS shows CORE_READY once it is done. What each reset does to the other domains is given in the interface specification, section Resets.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, at mid-height
     - ``obj_valid``, ``obj_ready``, ``obj_data[63:0]``
   * - south, at the southwest corner
     - ``clk_core``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``, ``s_axi_*``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - east, at mid-height
     - ``clk_link``, ``rst_link_n``, ``req_valid``, ``req_ready``, ``req_data[63:0]``

The north edge has no pins. The block is signed off with the specification's port budgets, which the chip must meet at these pins. The delays count from the mean clock arrival at the block's registers on each port's paths, and the minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``obj_*``
     - ``clk_core``
     - 3.8 ns
   * - ``s_axi_*``
     - ``clk_ctrl``
     - 8.5 ns
   * - ``req_*``
     - ``clk_link``
     - 5.0 ns

Power
-----

VDD and VSS are vertical TopMetal1 straps over the full height of the block, and they are its supply pins. The block uses no TopMetal2.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first strap, from the block's west edge
     - pitch
     - width
     - feed points, above the block's lower edge
   * - VDD
     - 37
     - 62.91 to 68.91 um
     - 75.4 um
     - 6.0 um
     - every 180 um from 45 um, 407 in all
   * - VSS
     - 37
     - 25.21 to 31.21 um
     - 75.4 um
     - 6.0 um
     - every 180 um from 135 um, 370 in all

The chip's TopMetal2 grid must cross the block and connect to each TopMetal1 strap where the two cross, because those crossings are the feed points of the block's IR-drop analysis. The block takes 3% static drop on each rail from these feed points to its cells. The drop in the chip's grid up to the feed points adds to it and belongs to the chip's share.

The analysis takes the chip's TopMetal2 grid as horizontal VDD and VSS straps, each net every 180 um, with VDD at 45 um and VSS at 135 um above the block's lower edge, and its feed points are where these cross the straps of the table. The chip's grid over the block must be at least that dense. ``make power-sources`` writes the feed points from the floorplan into the sign-off configuration.

Request link
------------

Each transfer carries one 64-bit word on ``clk_link``, with the usual valid/ready handshake. ``req_valid`` and ``req_data`` come from flops and stay unchanged until the word is taken. A word holds one or two requests, the first in ``[31:0]`` and the second, or zero, in ``[63:32]``. Every event ends with one end-of-event word, also an event without objects.

.. list-table:: End-of-event word
   :header-rows: 1

   * - bits
     - value
   * - [31]
     - 0 (not a request)
   * - [30]
     - 1
   * - [29:28]
     - event tag
   * - [27:0]
     - 0
   * - [63:32]
     - 0

The request format is given in the interface specification, section Sweep and requests. A ``req_ready`` held low fills the 512-word FIFO and then stalls the sweep and the trigger input, without losing a request. A link reset empties the FIFO, and the words it held are lost. The link block's next stepping answers a pause in up to 20 link cycles, and the block's metal-only respin raises the FIFO's stall threshold for it.

Test
----

``scan_en`` and ``test_mode`` are held low in operation. The block has eight scan chains (six on ``clk_core``, one on ``clk_ctrl`` and one on ``clk_link``), shifted at 25 MHz on all three clocks. In the scan mode every test port, ``scan_en`` among them, is timed with an input or output delay of 0 to 8 ns of the 40 ns period from the mean clock arrival, against ``clk_core`` or, for a chain of link registers, ``clk_link``; ``scan_en`` reaches the enable of every scan flop, in all three domains, within that budget. ``test_mode`` opens every clock gate and lets each reset pin drive its domain directly. The link domain is captured in capture cycles of its own, apart from the core and control domains.

Revision 3
----------

Revision 3 is a full-mask revision with revision 2's function, built for lower power. It fits the same place on the chip as revision 1: the same die, the same pin names, sides, layers and positions, the same TopMetal1 straps as supply pins, and the same 0.10 ns allowance between the ``clk_core`` and ``clk_ctrl`` ports. ``make rev3-views`` ends with a check that its abstract has revision 1's outline, every pin shape and the supply straps. The port budgets, resets, test pins and supply feed points are those of revision 1. Two things change for the chip, both from the sign-off of the release 1.1 run (record release-1.1):

- Power and supply current. The workload power at typical falls from 34.41 mW to 24.44 mW, that is from about 28.7 mA to 20.4 mA on each of VDD and VSS at 1.20 V. The clock tree's share falls from 16.40 to 10.40 mW, the flip-flops' from 11.24 to 7.25 mW; the SRAMs' 6.05 mW are unchanged.
- Clock latency. The tree is new, and the mean arrival at the registers from each clock port changes as below. The chip takes the port timing from revision 3's own views, whose SDC and Liberty models hold revision 3's latencies; those of revision 1 do not fit it. The allowance of 0.10 ns between the ``clk_core`` and ``clk_ctrl`` ports stays as it is; inside the block the two clocks' mean arrivals lie 0.045 ns apart at slow, against 0.089 ns in revision 1.

.. list-table:: Mean clock arrival at the registers, from the port (sign-off clocks, functional mode)
   :header-rows: 1

   * - clock
     - corner
     - revision 1
     - revision 3
   * - ``clk_core``
     - slow
     - 1.912 ns
     - 2.021 ns
   * - ``clk_core``
     - typical
     - 1.236 ns
     - 1.308 ns
   * - ``clk_core``
     - fast
     - 0.848 ns
     - 0.902 ns
   * - ``clk_ctrl``
     - slow
     - 1.824 ns
     - 1.976 ns
   * - ``clk_ctrl``
     - typical
     - 1.123 ns
     - 1.205 ns
   * - ``clk_ctrl``
     - fast
     - 0.733 ns
     - 0.775 ns
   * - ``clk_link``
     - slow
     - 0.609 ns
     - 0.628 ns
   * - ``clk_link``
     - typical
     - 0.393 ns
     - 0.405 ns
   * - ``clk_link``
     - fast
     - 0.269 ns
     - 0.277 ns

Revision 4
----------

Revision 4 is the 125 MHz speed grade of revision 3: the same function, die, pin names, sides, layers and positions and TopMetal1 straps as revision 1, so that the chip can take either grade in the same place. ``make rev4-views`` ends with the check that its abstract has revision 1's outline, all 268 signal pin shapes and all 222 supply strap shapes. What follows is what changes for the chip, from its sign-off in the release 1.2 run (record release-1.2), whose database is the same file as that of run F of record revision-4.

- Clock periods. ``clk_core`` at 8.0 ns (125 MHz) with 0.24 ns of setup uncertainty, and ``clk_ctrl`` at 16.0 ns, still the core clock divided by two with its rising edge on every second core edge. ``clk_link``, scan shift at 25 MHz and the 0.10 ns allowance between the ``clk_core`` and ``clk_ctrl`` ports do not change. The port budgets are the same in nanoseconds as revision 1's (``obj_*`` 3.8 ns, ``s_axi_*`` 8.5 ns, ``req_*`` 5.0 ns), so each neighbour keeps its own timing; inside the block the trigger port then leaves 8.0 - 3.8 - 0.24 = 3.96 ns on each side. The chip takes the port timing from revision 4's own views, whose SDC and Liberty models hold its clocks and latencies.
- Cycle figures. The same as every revision at 125 MHz: an object every 8 cycles (64 ns), 19 cycles to the last window write (152 ns), 6 from marker to first request, and at most 288 cycles (2.30 us) for the worst event, with its dense chain halves first, within 400 kHz.
- Power and supply current. The workload power at typical is 26.15 mW at 125 MHz, about 21.8 mA on each of VDD and VSS at 1.20 V, against revision 3's 24.44 mW at 117.5 MHz. The limit is 27.5 mW. The breakdown by group is in runs/2026-12-27-power-breakdown-rev4.rst.
- Clock latency. The tree is revision 4's own, and the mean arrival at the registers from each clock port is as below (from the budgets that revision 4's views resolve for each corner, without the 5% late derate). Inside the block the control clock's mean arrival is 0.113 ns ahead of the core clock's at slow, against 0.045 ns in revision 3, within the 0.10 ns port allowance and the inter-clock uncertainty that the constraints hold for each path.

.. list-table:: Mean clock arrival at the registers, from the port (functional mode)
   :header-rows: 1

   * - clock
     - corner
     - revision 3
     - revision 4
   * - ``clk_core``
     - slow
     - 2.021 ns
     - 2.070 ns
   * - ``clk_core``
     - typical
     - 1.308 ns
     - 1.333 ns
   * - ``clk_core``
     - fast
     - 0.902 ns
     - 0.919 ns
   * - ``clk_ctrl``
     - slow
     - 1.976 ns
     - 1.957 ns
   * - ``clk_ctrl``
     - typical
     - 1.205 ns
     - 1.206 ns
   * - ``clk_ctrl``
     - fast
     - 0.775 ns
     - 0.784 ns
   * - ``clk_link``
     - slow
     - 0.628 ns
     - 0.513 ns
   * - ``clk_link``
     - typical
     - 0.405 ns
     - 0.326 ns
   * - ``clk_link``
     - fast
     - 0.277 ns
     - 0.221 ns

Revision 5
----------

Revision 5 is revision 4's function and constraints in a smaller outline of its own, for a chip with less room. It is not a drop-in. What follows is its layout as built in run E and signed off in the clean-checkout ``make signoff`` of commit fdd6d65, which rebuilt run E's database byte for byte (record revision-5-run-e).

- Outline. Die 2617.92 x 1746.36 um (4.572 mm2), core 2597.76 x 1723.68 um at (10.08, 11.34). ``make rev5-views`` ends with the check that its abstract has this outline, every signal pin on the edge that its name requires and as placed, and the TopMetal1 straps as routed (37 VDD and 37 VSS in run E's database).
- Pins. The same names, layers and edges as revision 1, at new positions: ``obj_*`` on the west edge from y 807.7 to 938.7 um on Metal3, ``req_*`` on the east edge from y 958.0 to 1037.0 um and ``clk_link`` at y 945.4 um on Metal3, and on the south edge on Metal2 ``clk_core`` at x 205.9 um and ``clk_ctrl`` at 219.4 um, followed by the resets, test and scan pins and ``s_axi_*`` up to x 373.9 um. The north edge has no pins.
- Supply. The TopMetal1 straps are 6 um wide at a pitch of 69.67 um, the pitch nearest 75.6 um that puts straps over both periphery supplies and clear of every rail end, and the IR-drop analysis takes the same TopMetal2 grid of the chip as revision 1 (``make rev5-power-sources``).
- Clock periods, port budgets and cycle figures are revision 4's. The workload power at typical is 25.74 mW at 125 MHz, about 21.4 mA on each of VDD and VSS at 1.20 V (limit 27.5 mW).
- Clock latency. The tree is revision 5's own, and the mean arrival at the registers from each clock port is as below (from the budgets that revision 5's views of run E resolve for each corner, without the 5% late derate). The control clock's mean arrival is 0.169 ns ahead of the core clock's at slow, against 0.113 ns in revision 4; sign-off times every path between them with the propagated tree.

.. list-table:: Mean clock arrival at the registers, from the port (functional mode), revision 5
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 2.048 ns
     - 1.310 ns
     - 0.897 ns
   * - ``clk_ctrl``
     - 1.878 ns
     - 1.163 ns
     - 0.762 ns
   * - ``clk_link``
     - 0.775 ns
     - 0.493 ns
     - 0.334 ns

Hand-off views
--------------

Each revision has a folder of views of its own, named after it. Revision 2 is the metal-only respin with change A on revision 1's routed database. Change B awaits the trigger group's approval. It is prepared as its own step on revision 2's database, and revision 2 is handed off both without it and with it.

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - views
     - written by
   * - revision 1
     - the timing ECO's routed database
     - ``build/views/revision_1/``
     - ``make views``
   * - revision 2
     - the respin's database, change A
     - ``build/views/revision_2/``
     - ``make respin-views``
   * - revision 2 with change B
     - change B's database on revision 2's
     - ``build/views/revision_2_with_change_B/``
     - ``make respin-b-views``
   * - revision 3
     - its own timing ECO's routed database, a full mask set
     - ``build/views/revision_3/``
     - ``make rev3-views``
   * - revision 4
     - its own timing ECO's routed database, a full mask set at 125 MHz
     - ``build/views/revision_4/``
     - ``make rev4-views``
   * - revision 5
     - its own timing ECO's routed database, a full mask set at 125 MHz in its own outline
     - ``build/views/revision_5/``
     - ``make rev5-views``

The Liberty models, SPEF and SDC are written at three corners: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAM models at -55 C). Each corner, and each mode at each corner, is written in an OpenROAD session of its own, and ``make -j3 views`` runs the sessions side by side. Every view but the GDS begins with a comment line that names its revision, and also its corner and mode where it has them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``coboconk_rrg.gds``
     - layout, as the flow wrote it
   * - ``coboconk_rrg.lef``
     - abstract with the signal and supply pins, where every layer from Metal1 to TopMetal1 is blocked over the whole block
   * - ``coboconk_rrg.synth.v``
     - synthesized netlist, for revision 2 that of the patched RTL, which sign-off's equivalence compares with the final one
   * - ``coboconk_rrg.v``
     - final netlist for simulation and STA, without fill, antenna and decap cells
   * - ``coboconk_rrg.pg.v``
     - final netlist with every cell and its supply connections, for LVS
   * - ``coboconk_rrg.<corner>.lib``
     - timing model at the corner
   * - ``coboconk_rrg.<corner>.spef``
     - parasitics extracted from the routed block
   * - ``coboconk_rrg_func.<corner>.sdc``, ``coboconk_rrg_scan.<corner>.sdc``
     - constraints of the functional and scan shift modes at the corner
   * - ``coboconk_rrg.spares.tsv``
     - spare-cell map, with each spare's use by change A and by change B

The timing models describe the functional mode, with ``test_mode`` and ``scan_en`` low and the clock tree propagated. Their arcs start from an ideal edge at each port, so the chip's own drivers are timed at the top and not twice. Setup and hold checks are single values, and clock-to-output delays are tables over the output load. Reserved inputs (``obj_data`` bits [15:9], [31] and [62:36], ``s_axi_wstrb``, ``s_axi_awprot``, ``s_axi_arprot`` and address bits [1:0]) reach no cell and carry no arcs. The kit has one set of nominal extraction rules. As sign-off does, the views scale its capacitances by 1.12 at slow and by 0.88 at fast, so the three SPEF files differ only in capacitance. VDD and VSS appear in the models as input pins without arcs.

``make views`` and ``make respin-views`` end with the view check, and ``make views-check`` runs it again. It compares the views with the ports and spare cells of the database, reads each Liberty model and abstract, and times each SDC as described below. The check is then run on a damaged copy of the views (``tests/cases/views_faults.sh``), where it must fail. Each revision's views keep that copy and the check's logs in a check folder of their own under ``build/checks/``, so that ``make signoff`` can build the views of several revisions side by side.

Constraints in the views
~~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints count each port budget from the mean clock arrival at the registers, which a procedure of the sign-off tool measures on the layout while the SDC is read. The handed-off SDC needs no such procedure. It is written from the project's SDC on the final database and the corner's SPEF, in the way sign-off reads it, and every port delay is a plain number against the clock edge at the block's clock port. The clocks are propagated, and there is no ``set_clock_latency``.

The clock latency is held in the port delays. For each clock the procedure picks the register whose arrival is nearest the domain's mean at the corner. An input delay is the budget plus that register's clock latency, and an output delay is the budget less it, with the late latency in the ``-max`` value and the early one in the ``-min`` value, both under the 5% derates. The SDC's header lists the register and both latencies of each clock. Since the latency changes with the corner, there is one SDC for each mode and corner. At slow, for example, revision 1 of the base of 1b64f86 had its core clock reach ``u_chain_sweeper.touched[20]`` at 1.993 ns late and 1.803 ns early:

.. list-table::
   :header-rows: 1

   * - port
     - budget, max and min
     - ``-max`` in the SDC
     - ``-min`` in the SDC
   * - ``obj_data[0]``, input
     - 3.8 ns and 0
     - 5.793 ns
     - 1.803 ns
   * - ``obj_ready``, output
     - 3.8 ns and 0
     - 1.807 ns
     - -1.803 ns

The view check reads each SDC in an interpreter that knows only SDC commands, so that a ``source``, any other Tcl command, a word that names a file or a port delay with a reference pin fails it. It then times the SDC alone on the final database with the corner's SPEF from the view folder, and compares the arrival and slack at every port and the setup and hold slack at every endpoint with those of the project's SDC in the session that wrote it. They must agree within 0.01 ps.

Spare cells and the respin's use of them
----------------------------------------

``coboconk_rrg.spares.tsv`` in each revision's views is the spare-cell map. Its first line is a comment that names the revision, and the second holds the column names. Then follows one row for each spare and tie cell, tab-separated:

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``cluster``
     - the spare cluster's number
   * - ``x_um``, ``y_um``
     - lower left corner of the cell's place, in um
   * - ``cell``
     - instance name, ``spare_<cluster>_<index>``, and ``spare_<cluster>_tie<index>`` for a tie cell
   * - ``master``
     - library cell
   * - ``use``
     - use in this revision: ``free``, ``tie``, or ``used, drives <net>``
   * - ``change_a``
     - ``drives <net>`` for a spare that change A wires, ``-`` for every other cell
   * - ``change_b``
     - the same for change B, and ``not built`` on every row while change B has no database

The change columns are the same in every revision's map. A spare is wired as its change's column says in each revision that contains the change, and tied off in the others. Change A's column comes from revision 2's database, compared with revision 1's, so ``make respin`` must have run before ``make views``. Change B's column comes from the database of revision 2 with change B, compared with revision 2's, once that database exists (``VIEWS_CHANGE_B_ODB``, by default the flow's ``respin_b`` results).

Revision 1 has 1,165 spare cells in 103 clusters on a grid of about 200 um, with their inputs on 411 tie cells of their own (spare-cell check on the rebuilt base's ECO database, record closure). There are 77 ``sg13g2_sdfrbpq_1``, 65 on ``clk_core``, 8 on ``clk_ctrl`` in the clusters nearest the control registers and 4 on ``clk_link`` near the FIFO's link side, each in a scan chain of its own clock, and 1,088 gates of 14 kinds. They take 2.11% of that database's cell area.

Revision 2 uses one of them for change A:

.. list-table::
   :header-rows: 1

   * - spare
     - cell, cluster
     - inputs
     - output
   * - ``spare_50_5``
     - ``sg13g2_and2_1``, cluster 50, 81.5 um from the gate that it feeds
     - ``u_chain_sweeper.headroom[3]`` and ``headroom[4]``, taken off that gate's inputs C and D
     - ``respin_a_headroom_3_and_4``, on inputs C and D of the compare's ``sg13g2_or4_1``

The tie net that its inputs left is routed again with the other three changed nets. Every other spare stays free in revision 2. Change B takes one spare flop on ``clk_core`` and eight gates near ``ctrl_regs`` from revision 2, as the plan's gate table gives them, and its map column names each; its script finds them by query, so the cells are named in the map of the database that it was run on.
