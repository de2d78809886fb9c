Coboconk-RRG integration notes
==============================

Coboconk-RRG is handed to chip integration as one hard block, ``coboconk_rrg``, with its signal pins on the west, south and east edges and its supply pins on TopMetal1. The outline is about 2,760 x 1,840 um by estimate and is fixed at RTL freeze. Behaviour at the ports and registers is given in the interface specification.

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

VDD and VSS are vertical TopMetal1 straps over the full height of the block, and they are its supply pins. The block uses no TopMetal2. The chip's TopMetal2 grid must cross the block and connect to each TopMetal1 strap where the two cross, because those crossings are the feed points of the block's IR-drop analysis. The block takes 3% static drop on each rail from these feed points to its cells. The drop in the chip's grid up to the feed points adds to it and belongs to the chip's share.

The analysis takes the chip's TopMetal2 grid as horizontal VDD and VSS straps, each net every 180 um, with VDD at 45 um and VSS at 135 um above the block's lower edge. The chip's grid over the block must be at least that dense. ``make power-sources`` writes the feed points from the floorplan into the sign-off configuration, 407 on VDD and 370 on VSS.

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

``scan_en`` and ``test_mode`` are held low in operation. The block has eight scan chains (six on ``clk_core``, one on ``clk_ctrl`` and one on ``clk_link``), shifted at 25 MHz on all three clocks. ``test_mode`` opens every clock gate and lets each reset pin drive its domain directly. The link domain is captured in capture cycles of its own, apart from the core and control domains.

Hand-off views
--------------

``make views`` writes the views of the base revision into ``build/views/`` from the timing ECO's routed database and checks them at the end, and ``make views-check`` checks them again. ``make respin-views`` writes those of revision B, the metal-only respin, into ``build/views/respin/`` from the respin's database. The Liberty models and SPEF are written at three corners: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAM models at -55 C). Each corner is written in an OpenROAD session of its own, and ``make -j4 views`` runs the sessions side by side.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``coboconk_rrg.gds``
     - layout, as the flow wrote it
   * - ``coboconk_rrg.lef``
     - abstract with the signal and supply pins, where every layer from Metal1 to TopMetal1 is blocked over the whole block
   * - ``coboconk_rrg.v``
     - netlist for simulation and STA, without fill, antenna and decap cells
   * - ``coboconk_rrg.pg.v``
     - netlist with every cell and its supply connections, for LVS
   * - ``coboconk_rrg.<corner>.lib``
     - timing model at the corner
   * - ``coboconk_rrg.<corner>.spef``
     - parasitics extracted from the routed block
   * - ``coboconk_rrg_func.sdc``, ``coboconk_rrg_scan.sdc``
     - constraints of the functional and scan shift modes
   * - ``coboconk_rrg.spares.tsv``
     - spare-cell map: cluster, place, instance, cell and use of every spare and tie cell

The timing models describe the functional mode, with ``test_mode`` and ``scan_en`` low and the clock tree propagated. Their arcs start from an ideal edge at each port, so the chip's own drivers are timed at the top and not twice. Setup and hold checks are single values, and clock-to-output delays are tables over the output load. Reserved inputs (``obj_data`` bits [15:9], [31] and [62:36], ``s_axi_wstrb``, ``s_axi_awprot``, ``s_axi_arprot`` and address bits [1:0]) reach no cell and carry no arcs. The kit has one set of nominal extraction rules. As sign-off does, the views scale its capacitances by 1.12 at slow and by 0.88 at fast, so the three SPEF files differ only in capacitance. VDD and VSS appear in the models as input pins without arcs. The functional SDC sources the sign-off tool's ``sdc.tcl`` for its port budgets, so a chip flow without that tool needs the budgets as numbers, which the Liberty models already carry.

Spare cells and the respin's use of them
----------------------------------------

``coboconk_rrg.spares.tsv`` in each revision's views is the spare-cell map: one row for each spare and tie cell, with its cluster, the lower left corner of its place in um, its instance and cell names, and its use (``free``, ``tie``, or ``used`` with the net that it drives). The base has 899 spare cells in 103 clusters on a grid of about 200 um (50 ``sg13g2_sdfrbpq_1`` on ``clk_core``, each in a core scan chain, and 849 gates of 14 kinds), with their inputs on 329 tie cells of their own (spare-cell check on the signed-off database). They take 1.56% of that database's cell area, short of the 2% target; signoff/pending lists it.

Revision B, the metal-only respin, uses one of them for change A:

.. list-table::
   :header-rows: 1

   * - spare
     - cell, cluster, place
     - inputs
     - output
   * - ``spare_50_4``
     - ``sg13g2_and2_1``, cluster 50, (2317.92, 910.98) um, 84 um from the gate that it feeds
     - ``u_chain_sweeper.headroom[3]`` and ``headroom[4]``, taken off that gate's inputs C and D
     - ``respin_a_headroom_3_and_4``, on inputs C and D of the compare's ``sg13g2_or4_1``

The tie net that its inputs left, ``spare_50_tie2_low``, is routed again with the other three changed nets. Change B is not built; it would take one spare flop on ``clk_core`` and about eight gates near ``ctrl_regs``. Every other spare stays free in revision B.
