Coboconk-RRG interface
======================

Coboconk-RRG takes trigger objects on a valid/ready stream, expands each object into the detector modules that its position bin covers, computes a time window for every module and merges the windows into eight window banks. An end-of-event marker starts a sweep of the banks in readout-chain order, which writes the event's requests into a FIFO that the request link drains on its own clock. This document gives what is seen at the ports and registers, fully enough to verify the block from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 117.5 MHz (8.5106 ns)
   * - ``clk_ctrl``
     - in
     - 1
     -
     - control clock, core/2 (17.0212 ns), rising edge aligned with every second rising edge of ``clk_core``
   * - ``clk_link``
     - in
     - 1
     -
     - link clock, 80.16 MHz (12.4750 ns), asynchronous to the others
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_ctrl_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``rst_link_n``
     - in
     - 1
     - async
     - link reset, active low
   * - ``obj_valid``
     - in
     - 1
     - core
     - trigger beat valid
   * - ``obj_ready``
     - out
     - 1
     - core
     - trigger beat accepted in this cycle (registered)
   * - ``obj_data``
     - in
     - 64
     - core
     - trigger object or end-of-event marker
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - in/out
     -
     - ctrl
     - AXI4-Lite write address channel (``awprot`` is ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in/out
     -
     - ctrl
     - AXI4-Lite write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out/in
     -
     - ctrl
     - AXI4-Lite write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - in/out
     -
     - ctrl
     - AXI4-Lite read address channel (``arprot`` is ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out/in
     -
     - ctrl
     - AXI4-Lite read data channel
   * - ``req_valid``
     - out
     - 1
     - link
     - request word valid (registered)
   * - ``req_ready``
     - in
     - 1
     - link
     - request word taken
   * - ``req_data``
     - out
     - 64
     - link
     - two requests (registered)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: bypasses the reset synchronizers and opens every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are held low. Every clock gate is open throughout test mode, so a register behind a gate loads on every edge of its clock whatever the gate's enable. Outputs come straight from flops, except ``scan_out``.

Trigger input
-------------

A beat is transferred on a rising edge of ``clk_core`` at which ``obj_valid`` and ``obj_ready`` are both high. Once ``obj_valid`` is raised, it and ``obj_data`` must be held until the beat is transferred, as usual for a valid/ready stream. ``obj_ready`` is low by default. It is raised for exactly one cycle when the beat that has been waiting for at least one cycle may proceed, so a beat is never accepted in the cycle in which it first appears, and an idle beat waits at least two cycles. A beat first presented after edge P is transferred at edge P + 3 at the earliest. ``obj_ready`` is low while the core is in reset and during the bank initialization that follows it.

.. list-table:: Trigger object (``obj_data[63] = 0``)
   :header-rows: 1

   * - bits
     - field
     - description
   * - [8:0]
     - bin
     - coarse position bin, the region table address
   * - [15:9]
     - reserved
     - ignored
   * - [23:16]
     - z0
     - signed z position, two's complement
   * - [30:24]
     - time
     - time stamp in time bins, unsigned
   * - [31]
     - reserved
     - ignored
   * - [35:32]
     - resolution
     - time resolution in time bins, unsigned
   * - [62:36]
     - reserved
     - ignored
   * - [63]
     - marker
     - 0 for an object

A beat with ``obj_data[63] = 1`` is an end-of-event marker. Its other bits are ignored.

Events and tags
~~~~~~~~~~~~~~~

Objects that arrive between two markers form one event. The event tag is the event number modulo 4. It is 0 after a core reset and advances by one with each marker. Every object carries the tag of its event, and each request carries it too.

Acceptance rules
~~~~~~~~~~~~~~~~

An object is accepted no earlier than ``max(floor(64 / LANES), G)`` cycles after the previous object of the same event, where G is the previous object's group count (below). At ``LANES = 8`` this is 8 cycles for every object whose groups number 8 or fewer. A marker is accepted only once every window write of its event has been done, that is at least ``8 + G`` cycles after the last object's transfer. It also waits until the previous event's requests have left the sweep's window queue, so that its first word is not held behind them. After a marker, neither an object nor a marker is accepted until the sweep has read and cleared every chain half of that event. A beat also waits while a table access is pending (see the registers). The order of beats is never changed.

Module expansion
----------------

Modules are numbered 0 to 4095 in readout-chain order, ``{chain[7:0], position[3:0]}``. The region table has 512 entries of 128 bits, one for each bin. Each entry holds four runs, and run r lies in bits ``[32r+31:32r]``.

.. list-table:: Region run (32 bits)
   :header-rows: 1

   * - bits
     - field
     - description
   * - [11:0]
     - first
     - first module of the run
   * - [18:12]
     - length
     - number of modules, 0 for an unused run
   * - [31:19]
     - reserved
     - ignored

A run covers modules ``first`` to ``first + length - 1``, modulo 4096. The runs are taken in the order 0 to 3 and cut at 64 modules in all: each run keeps at most the modules that the runs before it left of 64, and the rest are dropped. An object is cut when the lengths of its four runs add up to more than 64. Two runs may cover the same module, and the module then gets one window from each.

Each run is split into groups of up to LANES consecutive modules, starting at ``first``: a run of length L gives ``ceil(L / LANES)`` groups, and only its last group can be short. The object's group count G is the sum over its runs. At ``LANES = 8``, G is at most 11.

The constants table has 512 rows of 64 bits. Module m is byte ``m[2:0]`` of row ``m[11:3]``, with bits ``{tof[4:0], slope[2:0]}``. ``tof`` is the time-of-flight offset in time bins, unsigned, and ``slope`` is the z slope, signed.

Time window
~~~~~~~~~~~

For each module the window is computed as follows, in integers:

.. code-block:: text

   correction = floor(slope * z0 / 16)            (arithmetic shift right by 4)
   center     = time + tof + correction            (range -32 to 190)
   low        = min(max(center - resolution, 0), 127)
   high       = min(max(center + resolution, 0), 127)

A window is ``{valid, low[6:0], high[6:0]}`` (15 bits). Every computed window is valid. Example: time 40, tof 10, slope -2, z0 50 and resolution 3 give a correction of floor(-100 / 16) = -7, a center of 43 and the window [40, 46].

Window banks and merging
------------------------

Each module has one 32-bit bank word, ``{tag[1:0], window1[14:0], window0[14:0]}``. Bank b holds the modules with ``m[2:0] = b``, at address ``m[11:3]``. A word whose tag differs from the object's tag is taken as empty. Two windows overlap when they share at least one time bin (``a.low <= b.high`` and ``b.low <= a.high``). The union of two windows runs from the lower ``low`` to the higher ``high``. The gap between two windows that do not overlap is the difference between the later window's ``low`` and the earlier window's ``high``.

A new window n is merged into its module's word as follows. Slot 1 is never valid while slot 0 is empty.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - both slots empty
     - slot 0 takes n
   * - n overlaps slot 0 and slot 1
     - slot 0 takes the union of all three windows, slot 1 becomes empty
   * - n overlaps slot 0 only
     - slot 0 takes the union of slot 0 and n
   * - n overlaps slot 1 only
     - slot 1 takes the union of slot 1 and n
   * - no overlap, slot 1 empty
     - slot 1 takes n
   * - no overlap, both slots full
     - n joins the nearer slot (the smaller gap), slot 0 on a tie

The word is written back with the object's tag. A merge into the nearer window never reaches the other slot, because the new window overlaps neither, so the two slots can touch but never share a bin. Windows for one module are merged in the order of their objects, and within one object in the order of the runs and of the groups. Hits on one module in consecutive cycles see each other's results, so the outcome depends only on this order.

Example: slot 0 holds [10, 20] and slot 1 holds [40, 50]. A new window [25, 30] overlaps neither, has gaps 5 and 10, and joins slot 0, which becomes [10, 30]. A new window [28, 41] would then overlap both, and slot 0 would become [10, 50] with slot 1 empty.

Sweep and requests
------------------

The sweep reads, in ascending order of address, every chain half (eight consecutive modules ``{chain, position[3]}``) in which the event wrote a window, and clears each half after reading it. For each such half it sends the valid windows of the event's tag, in ascending module order and slot 0 before slot 1, as requests. After the last request the sweep sends one end-of-event word. An event with no objects sends only the end-of-event word.

.. list-table:: Request (32 bits)
   :header-rows: 1

   * - bits
     - field
     - description
   * - [31]
     - valid
     - 1 for a request
   * - [30]
     - end
     - 1 in the end-of-event word only
   * - [29:28]
     - tag
     - event tag
   * - [27:26]
     - reserved
     - 0
   * - [25:14]
     - module
     - module number
   * - [13:7]
     - low
     - window start, in time bins
   * - [6:0]
     - high
     - window end, in time bins

A request word ``req_data`` carries two request fields, ``[31:0]`` first and ``[63:32]`` second. A word carries one or two valid requests. When it carries one, it is in ``[31:0]`` and ``[63:32]`` is zero. The end-of-event word has ``[31:0]`` with ``valid = 0``, ``end = 1`` and the tag, and ``[63:32]`` zero. The order of requests across words is the order given above, and how they are grouped into words is free. A word is transferred on a rising edge of ``clk_link`` at which ``req_valid`` and ``req_ready`` are both high. ``req_valid`` and ``req_data`` stay unchanged until the word is transferred, unless a reset empties the FIFO (see Resets).

The request FIFO holds 514 words (512 in memory and two in the link side's output stages). The sweep never writes into a full FIFO. It holds back a read while the FIFO's free words, less nine words for each entry of its queue, each read in flight and the read itself, and less one word, are fewer than 8. Nine words cover the eight request words of a chain half and the end-of-event word. The one word allows for the compare being registered a cycle ahead. So with ``req_ready`` held low, the sweep stops with 8 to 17 words free once its queue has drained. The end-of-event word of an event without objects is held back in the same way as a read. In revision 2 the threshold is 24 words instead of 8, and the sweep stops with 24 to 33 words free. A ``req_ready`` held low therefore stalls the sweep, and then the trigger input, without losing or repeating a request.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit registers, on ``clk_ctrl``. It takes one write and one read at a time, and the write address and data may come in either order. Unmapped addresses read as 0 and ignore writes, with an OKAY response. Byte strobes are ignored: every write writes the whole register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - 0x52524701
     - block identifier and version
   * - 0x004
     - CONTROL
     - WO
     - 0
     - bit 0: write 1 to clear every counter, reads 0
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - bit 0 CORE_READY, bit 1 LINK_READY, bit 2 SWEEP_BUSY, bit 3 TABLE_ERROR (sticky, write 1 to clear), and in revision 2 with change B only, bit 8 RUN_CUT (sticky, write 1 to clear)
   * - 0x010
     - TABLE_ADDR
     - RW
     - 0
     - bits [8:0] table row, bit 16 table (0 region, 1 constants), other bits read as 0
   * - 0x014
     - TABLE_CMD
     - WO
     - 0
     - write 1 to write the staged data to the table, 2 to read the table into the staging registers, reads 0
   * - 0x020 to 0x02C
     - TABLE_DATA0 to TABLE_DATA3
     - RW
     - 0
     - staging registers, bits [31:0] to [127:96] of a region entry
   * - 0x040
     - OBJECT_COUNT
     - RO
     - 0
     - objects accepted
   * - 0x044
     - EVENT_COUNT
     - RO
     - 0
     - markers accepted
   * - 0x048
     - REQUEST_COUNT
     - RO
     - 0
     - requests written into the FIFO, end-of-event words not counted
   * - 0x04C
     - CUT_COUNT
     - RO
     - 0
     - objects whose runs were cut at 64 modules
   * - 0x050
     - STALL_COUNT
     - RO
     - 0
     - core cycles in which the sweep held back a read, or the end-of-event word of an event without objects, for want of FIFO space, not counting the wait for a FIFO reset to end
   * - 0x058
     - OBJECT_LATENCY_MAX
     - RO
     - 0
     - bits [7:0]: longest time from an object's transfer to its last window write, in core cycles
   * - 0x05C
     - EOE_LATENCY_MAX
     - RO
     - 0
     - bits [7:0]: longest time from a marker's transfer to the first word of its event written into the FIFO
   * - 0x060
     - EVENT_CYCLES_MAX
     - RO
     - 0
     - bits [15:0]: longest time from an event's first transfer to the first cycle in which ``obj_ready`` can be high again after its sweep

STATUS bits not listed read as 0. CORE_READY is 1 once the core is out of reset and has cleared its banks. LINK_READY is 1 while the request FIFO's link side is out of reset. SWEEP_BUSY is 1 from a marker until its sweep has read and cleared its last chain half. The counters are 32 bits wide, count in the core domain, wrap, and are cleared by a core reset and by CONTROL bit 0. CONTROL bit 0 clears the counters and the latency monitors at core edge W + 2, where W is the control edge at which the write's BVALID rises, and a count at that edge is lost with the rest. A write of 1 to TABLE_ERROR clears it at W, and a setting in the same cycle wins. A read of a register held in the core domain returns its value after core edge R - 1, where R is the control edge at which RVALID rises.

The three latency monitors hold the trigger budget figures, measured in the core on every object and event, so that they can be read in operation. Each holds the largest value seen since the last core reset or counter clear, and saturates. The times count core cycles from the edge at which the beat was transferred. An object with no modules has no window write and is not measured. An event's first transfer is its first object, or its marker when it has none. The first word of an event may be a request or its end-of-event word. A link that holds ``req_ready`` low until the FIFO is nearly full delays the first word, and EOE_LATENCY_MAX then shows that delay.

Table access
~~~~~~~~~~~~

A constants row is TABLE_DATA0 (bits [31:0]) and TABLE_DATA1 (bits [63:32]). A write stores the row into both copies of the constants table. A read returns the first copy in TABLE_DATA0 and TABLE_DATA1 and the second copy in TABLE_DATA2 and TABLE_DATA3. A region entry uses all four staging registers, and it is written or read as a whole, so an object never sees half of a new entry.

A write to TABLE_CMD starts the access, and its write response is held back until the access is done. The access waits until no object is being expanded, and from the cycle it is requested no new beat is accepted on the trigger input until it is done. A beat may still be transferred up to the fifth core edge after the TABLE_CMD write's handshake (the later of its address and data), and it uses the old contents. Objects accepted before the access use the old contents, and later objects the new. If CORE_READY is 0 when the access is requested (the core in reset or clearing its banks), or the core enters reset before the access is done, the response is SLVERR and TABLE_ERROR is set. The table may then hold either the old or the new contents. A value other than 1 or 2 written to TABLE_CMD does nothing and is answered with SLVERR.

Run cut status (revision 2 with change B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has three revisions. Revision 1 is the base, revision 2 is the metal-only respin with change A, which changes only the sweep's stall threshold, and revision 2 with change B adds RUN_CUT, STATUS bit 8. In revisions 1 and 2 the bit reads as 0 and writing it does nothing. ID reads the same in every revision, so software must take the revision from the chip's own revision register before it relies on RUN_CUT.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - name
     - access
     - reset
     - description
   * - STATUS (0x008)
     - 8
     - RUN_CUT
     - RO, W1C
     - 0
     - 1 once an object's runs have been cut at 64 modules (see Module expansion), until it is cleared

RUN_CUT is set by every object that CUT_COUNT counts, at the same core edge, which is the third rising edge of ``clk_core`` after the object's transfer. It then stays set through further cuts, through reads, and through writes that leave bit 8 at 0, such as a write to CONTROL or a write of 1 to TABLE_ERROR alone. Writing 1 to bit 8 of STATUS clears it, and TABLE_ERROR and RUN_CUT are each cleared only by their own bit. Software is expected to write back the STATUS value that it read, so that a cut arriving between the read and the write is merged with one that it has already seen.

The bit is held in the core domain beside the counters and is read in the same way. Below, core edges are numbered in core cycles, and every second one is a control edge. A write that clears the bit is done in the control cycle that ends at the control edge W at which BVALID rises, and the clear acts at both core edges of that cycle, W - 1 and W. A cut is applied at the core edge that counts it and again at the next one, so a cut and a clear at the same edge leave the bit set. A read returns the bit as it stood after core edge R - 1, as for every register held in the core domain. For a single cut and a clear that is done at W, the outcomes are as follows.

.. list-table::
   :header-rows: 1

   * - cut counted at core edge
     - RUN_CUT after W
     - a read with R = W returns
   * - W - 3 or earlier
     - 0
     - 0
   * - W - 2, the control edge that starts the clear's cycle
     - 0
     - 1
   * - W - 1
     - 1
     - 1
   * - W
     - 1
     - 0, and 1 from the next read on

A cut counted in the control cycle of the clear therefore always wins, and no cut is lost. A cut counted at W - 2 or before was counted before the clear's control cycle began, so the write clears it, as any write-1-to-clear bit clears an earlier event. A read with R = W still returns a cut counted at W - 2.

.. list-table::
   :header-rows: 1

   * - reset
     - effect on RUN_CUT
   * - ``rst_core_n``
     - Cleared once the reset takes effect, and 0 through the reset and the bank clear after it. A cut counted before that is cleared with it, and an object transferred in the cycles between the pin falling and the reset taking effect is lost with its cut.
   * - ``rst_ctrl_n``
     - Kept, as the counters are, and cuts during the reset still set it, so a read in the first control cycle after the reset returns it. A clearing write whose response the reset drops may or may not have cleared it.
   * - ``rst_link_n``
     - None.

Resets
------

Each reset is asynchronous at its pin and takes effect in each clock domain through that domain's own synchronizer, so every register changes only on an edge of its own clock, in assertion and in release. Each reset must be held low for at least 70 ns (four control clock cycles) while all three clocks run. It takes effect within three cycles of each clock that it reaches.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - The core pipeline, the chain map, the event tag and the counters return to their reset state, and the request FIFO is emptied with ``req_valid`` low. After release the core clears all 512 words of every bank (512 core cycles) and then accepts beats again. A table access in flight is answered with SLVERR.
   * - ``rst_link_n``
     - The request FIFO is emptied and ``req_valid`` is low. The words that it held are lost. The sweep holds back its reads until the FIFO is out of reset, then goes on, so the rest of the event's requests are sent.
   * - ``rst_ctrl_n``
     - The registers return to their reset values, except the counters and, in revision 2 with change B, RUN_CUT, which are held in the core domain and keep their values. The AXI4-Lite port accepts nothing until the reset has ended. A table access in flight in the core may still complete, and its response is dropped. Traffic is not affected.

A beat or a word transferred in the cycles between a reset pin falling and the reset taking effect is lost with the state that it entered. In scan mode (``test_mode`` high) each domain takes its reset straight from its pin.
