Coboconk-RRG design specification
=================================

Coboconk-RRG turns trigger objects into readout requests. Each object names a coarse position bin. The block looks up the detector modules that the bin covers, computes a time window for each module and merges the window into one of eight window banks. At the end of an event it sweeps the banks in readout-chain order and writes two 32-bit requests per cycle into a FIFO, which the request link drains on its own clock. The block is one flat level, ``coboconk_rrg``, in IHP SG13G2, with about 31,000 standard cells (estimate) and 14 SRAMs, and it is closed at 117.5 MHz at the slow corner (1.08 V, 125 C). Behaviour at the ports and registers is given in the interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - SRAMs
   * - ``obj_in``
     - peek register on the trigger input, marker decode, the one-cycle ``obj_ready`` pulse
     -
   * - ``region_expander``
     - region read, cut at 64 modules, lane groups, chain-half marks, table access
     - region table, 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist`` side by side (512 entries of 128 bits)
   * - ``constants_table``
     - two rows of eight modules per cycle
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``, two copies of one table
   * - ``window_lane`` x LANES
     - time window of one module, in two stages
     -
   * - ``lane_rotator``
     - steers lane j to bank (first + j) mod 8 with that bank's address
     -
   * - ``window_bank`` x 8
     - read, merge and write of one word per cycle, two-entry bypass, sweep read and clear
     - 1 x ``RM_IHPSG13_2P_512x32_c2_bm_bist`` each
   * - ``chain_sweeper``
     - chain map with half flags, sweep order, FIFO stall, bank clearing after a core reset
     -
   * - ``request_compactor``
     - four-entry window queue, two requests per cycle, end-of-event word
     -
   * - ``request_fifo``
     - 512 x 64 dual-clock FIFO with Gray pointers, combined reset, output register on ``clk_link``
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist`` side by side
   * - ``latency_monitor``
     - trigger budget figures
     -
   * - ``ctrl_regs``
     - AXI4-Lite registers, table access, counters
     -

SRAMs, clock gates and synchronizers sit behind the wrappers ``rrg_sram_1p512x64``, ``rrg_sram_2p512x32``, ``rrg_clock_gate``, ``rrg_sync`` and ``rrg_reset_sync``. The SRAM wrappers tie the BIST inputs low, the bit masks high and ``A_DLY``/``B_DLY`` high, as the memory datasheets require.

A module number is 12 bits, ``{chain[7:0], position[3:0]}``, in readout-chain order. Bank b holds the modules whose ``position[2:0]`` is b, at the half address ``{chain, position[3]}``. Eight consecutive modules therefore fall in eight different banks. For example, module 0x05C (chain 5, position 12) is in bank 4 at address 0x0B. The constants table is held twice, so that rows R and R + 1 can be read in the same cycle and any eight consecutive modules form one group.

Object pipeline
---------------

The expander takes the object's four runs in order and cuts them at 64 modules in all. It issues one lane group per cycle. A group is up to LANES consecutive modules of one run, and its lane mask comes from both the run's start and its end. An object needs G groups, the sum over its runs of ceil(length / LANES).

Take a run of 10 modules from 0x05C at LANES = 8. Group 0 covers 0x05C to 0x063. It reads constants rows 0x0B (copy A) and 0x0C (copy B), and lane j writes bank (4 + j) mod 8. Lanes 0 to 3 write address 0x0B and lanes 4 to 7 write address 0x0C. Because the group crosses from chain 5 into chain 6, both halves are marked in the chain map. Group 1 covers 0x064 and 0x065, and its mask enables lanes 0 and 1 only.

Edges count from the object's transfer at edge 0, and g is the group index (0 to G - 1).

.. list-table::
   :header-rows: 1

   * - edge
     - step
     - unit
   * - 0
     - region SRAM read, address from the peek register, enable from the ``obj_ready`` flop
     - ``obj_in``, ``region_expander``
   * - 1
     - region entry (128 bits) and the object's fields registered
     - ``region_expander``
   * - 2 + g
     - constants read for group g, row R = first[11:3] from copy A and R + 1 from copy B
     - ``constants_table``
   * - 3 + g
     - constants rows registered at the macro pins, group fields registered beside them
     - ``constants_table``, ``region_expander``
   * - 4 + g
     - lane stage 1 registered (byte select, slope times z0)
     - ``window_lane``
   * - 5 + g
     - lane stage 2 registered (window low and high)
     - ``window_lane``
   * - 6 + g
     - rotator output registered beside each bank
     - ``lane_rotator``
   * - 7 + g
     - bank read on port A
     - ``window_bank``
   * - 8 + g
     - bank word registered at the macro pins, tag compared
     - ``window_bank``
   * - 9 + g
     - merged word written on port B and into bypass entry 0
     - ``window_bank``

``obj_in`` registers the input beat in a peek register and raises ``obj_ready`` as a one-cycle pulse, from that registered beat, once the beat may proceed. An object may proceed when the expander's schedule takes it two edges later, and a marker when the pipeline is idle. No beat proceeds during a sweep, the bank clearing after a core reset or a table access. A beat is never taken in the cycle in which it first appears, and ``obj_ready`` is never left high in advance. A marker that follows an idle gap therefore still waits until the banks are written.

The region read uses the registered peek of the input beat, and the beat must stay unchanged until it is taken. The SRAM address thus comes from a flop, and there is no path from the ``obj_data`` pins to the SRAM. The 3.8 ns input delay ends at the peek register.

Group count and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs after the cut add up to at most 64 modules, and ceil(L / N) is at most (L + N - 1) / N, so G is at most 64 / N + 4 - 4 / N for N lanes. At LANES = 8 this gives G <= 11, reached for example by three runs of two modules and one of 58 (1 + 1 + 1 + 8). A single run of 64, or four runs of 16, needs 8 groups.

The next object is accepted at the earliest floor(64 / LANES) or G cycles after the previous one, whichever is larger. Each bank takes one write per cycle, and no object can finish before its most loaded bank. Four runs of 17, 17, 15 and 15 that start on one bank put ten writes on it, and their G is 10 as well. The throughput of one object every 8 cycles therefore holds for objects of up to 8 groups.

Lane count
~~~~~~~~~~

LANES is 8 in the plan, and 4 to 8 are accepted. With fewer lanes an object takes ceil(64 / LANES) cycles (16 at LANES = 4), G grows to at most ceil(64 / LANES) + 3, and the object latency bound grows by as much as the object time. At LANES = 4 the bound is 27 cycles. The event budget below holds at LANES = 8 only.

SRAM timing
-----------

The macros are slow against the 8.5106 ns period. We register each SRAM output in a flop at the macro's pins with no logic before it. Those flops hang on the leaf buffer next to the macro, and the macro takes its clock from that buffer's input, about 0.1 to 0.2 ns ahead of them (estimate). The figures below are from the kit's slow Liberty models, and the flop setup is an estimate.

.. list-table::
   :header-rows: 1

   * - read path
     - access at slow
     - with 5% derate
     - setup (estimate) and uncertainty
     - left for wire and clock offset
   * - region and constants (1P, ``clk_core``)
     - 6.3 to 6.7 ns
     - 7.06 ns
     - 0.25 + 0.2553 ns
     - about 0.95 ns
   * - bank port A (2P, ``clk_core``)
     - 6.45 to 6.86 ns
     - 7.21 ns
     - 0.25 + 0.2553 ns
     - about 0.8 ns
   * - FIFO port B (2P, ``clk_link``)
     - 6.45 to 6.86 ns
     - 7.21 ns
     - 0.25 + 0.3743 ns
     - about 4.6 ns

The bank path is the tight one. With the output flops on the macro's leaf buffer, the clock paths of the macro and its flops share everything but the last level, and the 5% derate on the clock costs only a few tens of picoseconds. If they shared no path, the derate on a 3.0 ns insertion would take about 0.3 ns of the 0.8 ns. Clocking the macro early adds its offset to the read path and costs the same on the input paths, which have several nanoseconds to spare.

At slow the macros need up to about 0.85 ns of hold on address and control and 1.05 ns on data, at the clock and data slews we expect. A scan flop gives about 0.35 ns from clock to output at slow, and the early macro clock gives back its offset. Each timed SRAM input therefore needs a delay cell (``sg13g2_dlygate4sd3_1`` on data, a shorter one on address and control, chosen by the hold repair and checked at both corners). There are about 580 data inputs that are written (region and constants tables, bank port B, FIFO port A) and about 290 address and control inputs. About 870 delay cells, some 0.014 mm2, are counted in the cell estimate.

Bank merge
----------

Each bank's merge is a one-cycle loop beside its SRAM. The word registered at edge 8 + g is replaced by the newest bypass entry whose address matches, among the writes of the last two edges. Two are needed because a read and a write of one address at the same edge give undefined read data, as the macro has no collision handling. An entry expires two edges after its write. For writes to X and then Y followed by a read of X, entry 1 (X) matches and entry 0 (Y) does not, and the read sees X's last write. A word whose tag is not the object's tag counts as empty, and each object carries its event tag down the pipeline. The merge rules are those of the interface specification, section Window banks and merging.

Events and sweep
----------------

Events do not overlap in the banks, because the merge uses both ports of each bank at full rate. The expander marks the half of a group's first module and the half of its last module in a touched flag per chain half (512 flags), kept beside the 256-bit chain map, whose bit for a chain is the OR of its two half flags. The map and flags are complete once the event's last group has been issued, which makes the first touched half known before the marker arrives.

``obj_in`` raises ``marker_take`` for one cycle after the marker's transfer at edge M. The sweeper's bank command is registered, and the stall compare and the half search end in that flop, which drives the eight banks.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - M + 1
     - bank command registered (read enable and half address)
   * - M + 2
     - first half read on port A of all banks
   * - M + 3
     - words registered at the macro pins, tags compared, and the address cleared on port B
   * - M + 4
     - compactor selects the first two valid windows
   * - M + 5 or M + 6
     - first word written into the FIFO (M + 6 if the entry passes the queue register), a request or, for an event with no objects, the end-of-event word

The first word therefore reaches the FIFO 5 or 6 cycles after the marker's transfer, within the bound of 7. The sweeper walks the chain map in ascending order and reads only the halves whose flag is set, one per cycle. Each half read enters the window queue as one entry of up to 16 windows. The compactor drains the queue at two windows per cycle, slot 0 before slot 1 and in module order, and writes one 64-bit word per cycle. Queue entries and reads in flight together never exceed four, and within that limit reads run ahead of the compactor while earlier windows drain. After the last half the compactor adds the end-of-event word.

``sweep_busy`` falls once the last half has been read and cleared, and the next event's objects may then enter while the compactor still drains up to four entries. Neither is lost, because their windows carry the new tag and the queued windows keep their own.

FIFO and stall
~~~~~~~~~~~~~~

The sweep holds back a read while the free words, less the words owed by the queue, the reads in flight and the read itself, and less one word, are fewer than 8. The one word covers the compare being registered a cycle ahead, which keeps the stall term off the bank read enables' path. The free count is formed in the core domain from the write pointer and the Gray read pointer after two synchronizer stages. It lags the link's reads and is never larger than the true count. Each queue entry and each read in flight owes 9 words, because a half gives at most 16 windows (eight words) and the end-of-event word can follow it. With four outstanding, at most 36 words are owed, and a read is issued only if its words fit. The link side reads a word ahead into an output register, from which ``req_valid`` and ``req_data`` come straight.

Change A of the metal-only respin raises the threshold from 8 to 24 words.

Latency bounds
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - at G = 8
     - at G = 11
     - limit
   * - object transfer to its last window write
     - 8 + G
     - 16
     - 19
     - 19
   * - marker transfer to the event's first FIFO word
     - first write at M + 5 or M + 6
     - 5 or 6
     - 5 or 6
     - 7
   * - last object's transfer to the marker's transfer
     - 11 + G
     - 19
     - 22
     - none, counted in the event budget
   * - object acceptance interval
     - max(floor(64 / LANES), G)
     - 8
     - 11
     - 8 for objects of up to 8 groups

Both bounds count from the transfer, the edge at which valid and ready are both high. The marker is held off until the event's windows are written. The last write is at edge 8 + G after the last object. ``pipeline_idle`` is a register, so it is high from edge 9 + G, and the registered ``obj_ready`` pulse lets the marker transfer two edges later, at 11 + G (27 at G = 16 with four lanes). The hold-off lengthens the event, and the event budget counts it.

Event budget
------------

At 400 kHz an event has 117.5 MHz / 400 kHz = 293.75 core cycles, and the limit is 293. The budget counts from the event's first transfer to the first cycle after its sweep in which ``obj_ready`` could rise again. The sweep costs one cycle per half read and the compactor half a cycle per request. In chain order a stretch of sparse halves is limited by the reads and a stretch of dense halves by the compactor. The stretches add rather than overlap.

In the plain case, eight objects of 8 groups are accepted at edges 0 to 56. The last write is at 72 and the marker at 75. A sweep of 300 requests over about 40 chains (about 80 halves) is limited by the compactor at about 150 cycles. The last word is written near edge 230, and the budget's figure is a little below that.

The worst event uses fragmented runs, which raise G and leave halves that hold a single request. Each of eight objects has three runs of two modules that start at position 15 and one run of 58 modules (G = 11, 64 modules, no cut). The 24 short runs lie in chains 0 to 47, with one module in each of 48 halves, and give 48 requests. The long runs cover 126 modules in 16 halves of higher chains with both slots in use, which gives 252 requests and 300 in all. The worst order puts the dense halves first in chain order. Once they fill the four-entry queue, the sparse reads wait behind the compactor and then cost one cycle each, so the stretches add in that order too, with the sparse ones last. With the sparse halves first the same event reads 25 cycles less, because the budget ends at the last read and the last dense halves then drain from the queue while the next event starts.

.. list-table::
   :header-rows: 1

   * - step
     - edges from the first object's transfer
   * - eight objects, one every 11 cycles
     - 0 to 77
   * - last window write, 8 + G after the last object
     - 96
   * - marker transfer, 11 + G after the last object
     - 99
   * - 16 dense halves read, held back by the four-entry queue
     - from about 101
   * - 252 dense requests compacted, two per cycle (126 cycles)
     - about 104 to 230
   * - 48 sparse halves read, one per cycle, one request each, once the queue has room
     - about 237 to 285
   * - ``obj_ready`` can rise again (the budget's figure)
     - 288

Without half flags the sweeper would read both halves of each of the 48 sparse chains, 96 reads in place of 48, and the event would take about 48 cycles more, which does not fit. The intermediate figures above are estimates from the cycle model. The figure of 288 is measured: the event, built as above on revision 4's RTL (long runs from modules 0, 23, 45 and 68, two objects each, with zero constants there, objects 0 to 3 at time 20 and 4 to 7 at time 100 with resolution 2, so that each module gets two windows, and short runs at position 15 of chains 8 + 6i, 10 + 6i and 12 + 6i for object i), reads 288 in EVENT_CYCLES_MAX, and 263 with the long runs moved to module 2048 and up (record worst-event-order). The testbench's own worst-event run, with its windows overlapping across objects and the sparse halves first, reads 280. Every one is within the 293 cycles of 400 kHz at 117.5 MHz and the 312 at 125 MHz.

The worst event writes at most 175 words (48 with one request, 126 with two, and the end-of-event word). The link takes one word per link cycle, 175 x 12.475 ns, or about 256 core cycles. A ready link keeps up with events at 400 kHz, and the FIFO stays far from the stall.

Table access
------------

The region and constants tables are single-port SRAMs that objects read, and table accesses are scheduled against the objects. A write to TABLE_CMD makes ``ctrl_regs`` raise ``table_req`` with the command, address and staged data, all from control flops that hold until the access is done. The expander raises ``table_hold`` at once, and ``obj_in`` raises no new ``obj_ready`` pulse. A pulse already raised completes its transfer, and that object is expanded with the old contents. Once the expander holds no object, it performs the access in one cycle. A region write stores the whole 128-bit entry into both macros at one edge, and a constants write stores the row into both copies. A read returns the registered outputs. The expander then answers with ``table_done``, the control side answers the TABLE_CMD write, and ``table_hold`` falls.

The write response is held back until the access is done. If the core is in reset when the access is requested, or enters reset before it is done, ``ctrl_regs`` sees the core's synchronized reset, answers SLVERR and sets TABLE_ERROR. The control flops change only on control edges and the core samples them on its related edges. The core therefore sees either the whole request or none of it.

Latency monitors
----------------

``latency_monitor`` measures the trigger budget figures on all objects and events, and ``ctrl_regs`` shows them as registers. Each holds the largest value since the last core reset or counter clear and saturates. A signal that is high in cycle k was launched by edge k.

.. list-table::
   :header-rows: 1

   * - register
     - from
     - to
   * - OBJECT_LATENCY_MAX
     - the cycle of ``object_take``, for objects with modules
     - the cycle of the object's last ``last_write``
   * - EOE_LATENCY_MAX
     - the cycle of ``marker_take``
     - the first ``fifo_wr_en`` with the marker's tag, plus one
   * - EVENT_CYCLES_MAX
     - the event's first ``object_take``, or its ``marker_take`` if it has no object
     - the first cycle after ``marker_take`` with ``accept_idle`` high, plus one

``accept_idle`` is high in the cycle before the first in which ``obj_ready`` could rise again: for an object, or for a marker that waits (revision 5 on); in revisions 1 to 4, which are built at LANES = 8 only, for an object alone. From revision 5 on, the monitor asserts that no beat is taken while an event is closing.

Up to three objects with modules are in flight and they complete in order. The monitor keeps their take cycles in a four-entry FIFO. The testbench reads the registers at the end of its runs and compares them with its own measurement.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - drives
   * - ``clk_core``
     - 8.5106 ns (117.5 MHz)
     - south edge at the southwest corner
     - pipeline, banks, sweep, FIFO write side, counters
   * - ``clk_ctrl``
     - 17.0212 ns (core / 2)
     - south edge at the southwest corner
     - AXI4-Lite port and registers
   * - ``clk_link``
     - 12.4750 ns (80.16 MHz)
     - east edge beside the request port
     - FIFO read side and output register

``clk_ctrl`` is made by the chip's clock buffer from the core clock, and its rising edge is aligned with every second rising edge of ``clk_core`` at the block's boundary. We time the two as related clocks, one ``create_clock`` each with aligned waveforms, and their crossings need no synchronizers. The alignment at the two ports can differ by up to 0.10 ns, which chip integration must meet. That allowance is added to the setup and hold uncertainty between the two clocks in both directions.

``clk_link`` is asynchronous to both. The FIFO pointers cross in Gray code through two-stage ``rrg_sync`` synchronizers, and each reset pin reaches the domains it concerns through synchronizers as well. The paths into these synchronizers get a maximum delay of 6 ns without clock latency, below one core period, so that the bits of one pointer change arrive within one cycle and the synchronized pointer is never more than one step behind. The same bound holds from the reset pins. Their hold checks are dropped, since a synchronizer takes them. We set no clock groups, and any other crossing shows up as a failing path.

Port timing
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers on the port's paths, so the insertion is not charged to them, but those registers must be clocked close to their mean. Each port's registers therefore sit together near its pins on one branch of the tree. The trigger port leaves the tightest budget, 8.5106 - 3.8 - 0.2553 = 4.46 ns on each side, for the wire from the west edge and the register's setup, or for clock to output and the wire out on ``obj_ready``. The AXI4-Lite port keeps 17.0212 - 8.5 - 0.5106 = 8.0 ns in each direction, and the request port 12.475 - 5.0 - 0.3743 = 7.1 ns. The insertion cap of 3.0 ns keeps the block's port timing in line with its neighbours'.

Resets
------

Each domain takes every reset that concerns it through its own synchronizer, in assertion and in release. ``rrg_reset_sync`` shifts the pin through two flops without a reset of their own. A domain's reset thus starts and ends on that domain's edges and lasts as long as the pin is low, in whole cycles. In the FIFO, each side combines its own reset with the other side's pin, taken through a synchronizer on its own clock, in a register. Both FIFO sides are therefore cleared synchronously, and the sweep waits for ``fifo_ready`` before it reads on. Every register changes only on an edge of its own clock. No port accepts a transfer while the logic behind it is in reset: ``obj_ready`` stays low through a core reset and the bank clearing, the AXI4-Lite ready outputs through a control reset, and ``req_valid`` while either FIFO side is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - own domain
     - other domains
   * - ``rst_core_n``
     - pipeline, chain map and flags, event tag, counters and monitors, FIFO write side. After release the sweeper clears all 512 addresses of the eight banks (512 cycles) before ``obj_ready`` can rise.
     - The FIFO read side is held in reset through its synchronizer. ``req_valid`` falls and the FIFO empties. The control side answers a table access in flight with SLVERR and keeps its registers.
   * - ``rst_link_n``
     - FIFO read side and output register, ``req_valid`` low
     - The FIFO write side is held in reset through its synchronizer and its pointer returns to 0. The sweep and the compactor hold their words until the FIFO is out of reset and then go on. The words in the FIFO are lost.
   * - ``rst_ctrl_n``
     - registers and the AXI4-Lite port, which accepts nothing until the reset ends
     - None. A table access in flight in the core completes, and its response is dropped.

A reset reaches its own domain after two stages, and the far side of the FIFO after two stages and the combining register. It therefore takes effect within three cycles of each clock it reaches, and the slowest of these is the control clock, 3 x 17.0212 = 51.1 ns. The pin must stay low at least that long, so that the domains it reaches are in reset at the same time. We round up to one figure for all three, 70 ns (about four control cycles), which also covers a pin that falls just after a sampling edge. The clocks must run during a reset, because its assertion is synchronous too. In test mode ``test_mode`` bypasses the synchronizers, and each reset pin drives its domain directly.

Floorplan
---------

The 14 macros take 2.107 mm2.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (mm2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.48 x 191.34
     - 0.600
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 10
     - 685.49 x 219.77
     - 1.507

The cell area is about 0.55 mm2 by estimate, including the SRAM hold delay cells and the spare cells. Utilization is the cell and macro area over the core area, as OpenROAD's floorplan and placement reports count it. At 52% the core is (2.107 + 0.55) / 0.52 = 5.11 mm2, and at about 1.5:1 that is about 2,760 x 1,840 um. The macros fill 41% of it. The logic area of about 3.0 mm2 is lightly filled, and the routing at the macro pins sets the layout rather than cell area.

.. note::

   The first synthesis measured 574,777 um2 of cells after scan replacement. With the macros that is 2,681,687 um2, which fills 52% of 5.157 mm2, and at 1.5:1 on the site and row grid the core is 2781.12 x 1855.98 um (5,794 sites by 491 rows, 51.95%). The die is 2801.28 x 1878.66 um. This outline is fixed at RTL freeze.

The macros have their signal pins on the bottom edge, and each macro is turned to face the logic that uses it. The turned macros in the end columns are reached on Metal3, since their Metal2 pins then lie across that layer's preferred direction. Macros sit on the row grid (3.78 um) with halos in whole rows, and the halos and channel widths are set from the pin counts.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - reason
   * - west column (191 um)
     - region table pair, turned so that the pins face east (R90), one north and one south of the band, with ``obj_*`` on the west edge in the 271 um between them
     - the region read follows the peek register, so the pair sits at the input
   * - centre band (511 um), west to east
     - ``obj_in`` and expander, constants registers and lanes, rotator, sweeper and compactor, FIFO write side
     - the data flows west to east
   * - middle rows, one each side of the centre band
     - a constants copy at the west (200 um from the column channel) and bank 6 or 7 at the east, pins facing the centre band (south row MX, north row R0), with a 520 um gap between them
     - the constants rows feed the lanes, and banks 6 and 7 take the rotator's words, both from the centre band
   * - side bands (230 um), between each middle row and its edge row
     - the merge logic of the edge banks, at their pins
     - each bank's merge is a one-cycle loop beside its SRAM
   * - edge rows at the north and south edges
     - banks 0 to 2 at the north edge (R0, pins down) and banks 3 to 5 at the south edge (MX, pins up), flush with the east end, 2,096 um of the 2,280 um between the column channels
     - the free west end of the south row holds the south pins
   * - east column (220 um)
     - FIFO pair, turned so that the pins face west (R270), with the link side and ``req_*`` between them at the centre band's height
     - the read side and the output register sit at the request port
   * - south edge at the southwest corner
     - ``clk_core``, ``clk_ctrl``, their resets, ``s_axi_*`` and test pins, in the 180 um between the west column and bank 3
     - the clocks come from the chip's clock buffer at that corner

Heights add up as two edge rows (220 um each), two side bands (230 um each), two middle rows (220 um each) and the centre band. The flow's floorplan script prints the exact band and gap sizes. Metal2 and Metal4 cannot cross an SRAM, so every route between a side band and the centre band passes through the middle gap, the 200 um west of each constants copy or a column channel. Each SRAM faces the band that uses it, and only the words between the rotator and sweeper in the centre band and the edge banks in the side bands make that crossing, through gaps of 900 um in all.

An earlier floorplan put banks 0 to 5 around the centre band and the constants copies and banks 6 and 7 in outer rows at the die edges, facing edge channels of their own. Every route between an edge channel and the band then had to climb through the 184 um at the west end of the bank row or the 90 um column channel, and global routing kept 3,000 to 3,600 overflows on routes that would not detour around the banks (runs route-first-tree and passages in runs/).

Clock tree
----------

The core clock enters at the southwest corner, and the tree builder makes one tree from there for the flops and clock gates, with leaves of at most 8 sinks (the kit's fanout limit) and buffers at most 300 um apart. The three levels nearest each clock port carry a rule of double width and spacing; the branches below keep the default rule, because on them the wide rule took so many tracks that global routing never converged. Clock nets route on Metal3 to Metal5. SRAM clock pins are taken off before the tree is built and hung afterwards on the leaf net of the registers that take the SRAM's output, or on a sibling buffer of that leaf where it is full, so that each SRAM is clocked with its registers. The roots of the gated bank subtrees, which the builder gave 32 loads, are split by location among buffers of 8. On the routed design, with sign-off's extracted parasitics, the core tree's insertion is 2.362 ns at slow and its skew 0.577 ns, against targets of 3.0 ns and 0.6 ns (run middle rows in runs/).

The control tree is small and sits at the southwest corner, with an insertion of 0.6 to 0.9 ns at slow by estimate against 2.1 to 2.7 ns for the core tree. Because ``clk_ctrl`` is aligned with ``clk_core`` at the ports, the two trees must arrive together, or the control-to-core paths take their hold margin from delay cells and the core-to-control paths lose the difference from their setup slack. After the tree is built we therefore put a chain of buffers at the control root, one ``sg13g2_buf_4`` next to the tree and ``sg13g2_buf_1`` ahead of it, until the control tree's mean arrival is within 0.1 ns of the core tree's by the placement estimate at slow. On the rebuilt base that took six buffers and moved the control tree's mean arrival from 0.85 to 1.97 ns against 2.01 ns for the core. Measured on the tree before timing repair, the balance cut the hold cells on control-to-core paths from 506 to 281 and raised the worst core-to-control setup slack at slow from -0.294 to +0.281 ns by estimate (run record closure). A buffer chain tracks the core tree's buffers across corners better than delay cells would.

The same step delays any leaf whose sinks all arrive over 0.6 ns by estimate ahead of its clock's latest sink, with a buffer after the leaf's driver. The estimate here reads about 1.4 times the extracted skew (0.86 ns against 0.595 ns on the base of 1b64f86), so this aims the routed tree at about 0.45 ns. On the rebuilt base no leaf needed it. The link tree covers the east column only.

Power grid
----------

The grid has Metal1 rails along the rows, horizontal Metal5 straps and vertical TopMetal1 straps, which are the block's supply pins. TopMetal2 is the chip's and is not used. The Metal5 straps cross the vertical Metal4 supply pins of the banks and constants copies and connect to them with vias. The region and FIFO pairs are turned, and their Metal4 pins run east to west, parallel to Metal5. There the TopMetal1 straps cross them, and the grid connects TopMetal1 to Metal4 through a via stack. The macros' ``VDD!`` and ``VDDARRAY!`` pins connect to VDD and ``VSS!`` to VSS. Metal5 is also the top signal layer and carries much of the clock tree, and the strap pitch leaves it enough tracks. The TopMetal1 pitch puts a strap over the periphery supply of both the region and the FIFO pair, so it divides the span between them into whole steps of about 75.6 um. A strap must not cover the end of a Metal1 rail, where the rows are cut at a macro's keep-out, since its via stacks are then cut to the rail and break the TopVia1 rules. Where the nearest division covers one, the grid takes the nearest that does not (revision 5: 69.67 um).

The static IR drop must stay within 3% on each rail. It is judged with feed points where the chip's TopMetal2 grid meets our TopMetal1 straps.

Test
----

The block has full scan in eight chains, each within one clock domain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
   * - 6 (``scan_in[5:0]``)
     - ``clk_core``
     - core flops, including the counters in ``ctrl_regs`` and the spare flops
   * - 1 (``scan_in[6]``)
     - ``clk_ctrl``
     - AXI4-Lite port and registers
   * - 1 (``scan_in[7]``)
     - ``clk_link``
     - FIFO read side and output register

Every clock gate is an ``sg13g2_slgcp_1`` behind ``rrg_clock_gate``, with its test enable on ``test_mode``. The gates are open throughout test mode. ``test_mode`` also bypasses the reset synchronizers. Shift runs at 25 MHz on every clock. The scan mode leaves ``scan_en`` free as an input with the test ports' budget against the core clock, so that it is timed to every scan flop's enable at the shift rate, setup and hold, along with the shift paths and the flops' data inputs. In capture the link clock is pulsed apart from the core and control clocks, because its crossings are asynchronous. The SRAM arrays are outside the scan test, since their BIST ports are tied off. A scan shift simulation through every chain checks the stitching.

Spare cells
-----------

Spare cells take 2% of the cell area of the routed design, about 15,000 um2, in clusters on a grid of about 200 um. That is about 100 clusters of about 150 um2 each, room for one or two scan flops and ten small gates. The farthest point from a grid point is 200 / 1.414 = 141 um away, so every point of the logic area is within 150 um of a cluster. Grid points that fall on a macro move to the nearest channel, and the spare-cell check measures the distance on the routed design. The mix is dealt out in turn over neighbouring clusters, so that any four neighbours hold several flops and some forty gates. The core's spare flops are on the core clock tree and in a core scan chain, and their inputs are tied off.

A metal fix in the control registers or in the FIFO's link side needs a flop of that clock. Every cluster that is the nearest to some control flop therefore gets one more spare flop on ``clk_ctrl``, and every cluster nearest to a link flop one on ``clk_link``. The tree builder takes them into their own trees, and the scan stitching puts them in their own domain's chain.

The flow places the spares at global placement, where the cell area is smaller than on the routed database. The clock tree, the repairs and the antenna diodes then add to it: 733,700 um2 routed against 570,522 um2 at global placement in the run of 1b64f86, a growth of 1.286. Sized at 2% of the area at global placement, that run's spares came to 1.56% of the routed area. The flow therefore sizes them at 2.1% of 1.286 times the area at global placement, which leaves 0.1 point for the spread between runs. On the rebuilt base that gave 15,457 um2 in 103 clusters, 1,165 cells of which 77 are scan flops, 12 of them on the control and link clocks.

Metal-only respin
-----------------

The respin makes two changes on the routed base database, each with 30 gates or fewer from the spare cells. No cell is added, moved or resized, and every layer through contact stays identical, shown by an empty layer XOR of the two GDS. The respin is proved equivalent to the patched RTL and signed off again with its own configuration.

.. list-table::
   :header-rows: 1

   * - change
     - function
     - nets the base keeps
   * - A
     - the sweep stalls below 24 free words instead of 8, for the link block's next stepping, which answers a pause within 20 link cycles
     - the difference bits and sign of the free-word compare
   * - B
     - a sticky status bit (STATUS bit 8) set when a run is cut at 64 modules, read and cleared through AXI4-Lite
     - the cut condition that feeds CUT_COUNT and its copy one cycle later, and the terms of the TABLE_ERROR clear and of the STATUS read select, from which the write strobe and read-data bit 8 are rebuilt

Synthesis keeps these nets, and the respin only rewires spare cells. Change B, which awaits the trigger group's approval, takes one spare flop on the core clock near ``ctrl_regs``, which is already in a scan chain, and about eight gates. It is prepared as its own step on top of change A, so that revision 2 is handed off both without it and with it. Change A alters the stall term on a path that ends in the sweeper's command register. The base leaves slack on that path for two more gate levels and the wire to a spare cluster.

Synthesis builds the compare as an or4 of headroom bits 3, 4, 5 and 8 into a nor4 with the sign and the other bits, and bits 3 and 4 reach no other gate. Change A therefore puts the AND of bits 3 and 4 on both of those or4 inputs, which moves the threshold from 8 to 24, from the nearest free spare ``sg13g2_and2_1`` or ``sg13g2_mux2_1`` (wired as an AND, select on bit 3 and one data input on bit 4) whose pins no other net's Metal1 or Metal2 wire covers. On the signed-off base that is ``spare_50_4``, an ``sg13g2_and2_1`` 84 um from the compare's ``sg13g2_or4_1``. Only the four nets that it touches are routed again. Change B finds no STATUS write strobe or tied read-data bit in the netlist, where synthesis folded both into wider gates, so it rebuilds them from spare gates, as the next section describes.

Change B
~~~~~~~~

Change B adds RUN_CUT as STATUS bit 8 in revision 2 with change B, with the rules that the interface specification gives in its section on the run cut status. We put it in STATUS because that register already has a write-1-to-clear bit and a full read decode for its live bits, so both can be tapped. A free address such as 0x00C would need a new ten-bit decode for reads and for writes. All free STATUS bits cost the same, and bit 8 also has an inverter of ``write_data[8]`` in the netlist.

The cut is found in the expander's side pipeline. Its first stage clips the running sums of the run lengths at 64 (``clip64``), and ``object_cut`` is registered as ``sum_three > 64`` one cycle after the entry stage. It is high for one core cycle for each cut object, at most once in eight cycles, and it already drives CUT_COUNT. The expander keeps a copy one cycle later, ``count_cut``, for the group count. The patch brings that copy out as ``object_cut_late``.

RUN_CUT is one flop on ``clk_core`` beside the counters in ``ctrl_regs``, reset by the core's synchronized reset. It is set by ``object_cut`` or ``object_cut_late``, cleared by the STATUS write strobe with ``write_data[8]``, and taken straight into bit 8 of the read mux, as the counters are. The set therefore never crosses a domain. The clear comes from control flops, which change only at control edges, and the core flop samples it at both core edges of its control cycle, just as the expander samples ``table_req``. The read is a core-to-control path of one core period, like the counters' paths. Both are timed as paths between the related clocks.

The late copy is what keeps a cut from being lost. A clear is present at both core edges of its control cycle, W - 1 and W, where W is the control edge that raises BVALID. With ``object_cut`` alone, a cut counted at W - 1 would set the flop there and be cleared at W, although it came inside the clearing cycle. With the late copy it is applied again at W and wins. A cut counted at W wins at W directly. A cut counted at W - 2 or earlier came before the clearing cycle, so the write clears it as intended. Put from the edge that counts the cut: a cut is applied at that edge and at the next, so a cut counted at W - 1 or W is applied at W and survives the clear, while one counted at W - 2 is applied again at W - 1 and then cleared at W. Two cuts are at least eight cycles apart, so the two terms never merge two objects.

We chose write 1 to clear. A clear on a STATUS read would take one spare gate instead of three, but it loses cuts. The read takes its data at the control edge R, while its clear, made from the address handshake in the cycle before, acts already at R - 1, so a bit that was set before the read is cleared before the read samples it and is never reported. Avoiding that needs a second flop for the clock phase. A clear on read would also lose cuts whenever software polls STATUS for CORE_READY or SWEEP_BUSY.

Synthesis folded both nets that the table above lists for change B, in the synthesized netlist of the base as in the netlist of the signed-off database. There is no STATUS write strobe. The clear of TABLE_ERROR is a nor4 of the inverted ``write_data[3]``, the inverted write handshake (a nand2 of ``aw_held`` and ``w_held``), and the two inverted halves of the address compare (``write_addr[3:2]`` equal to 2'b10 and ``write_addr[11:4]`` equal to 0). Read-data bit 8 of STATUS is a constant 0, which synthesis removed, and no tie cell drives it. Bit 8 of ``s_axi_rdata`` is a nand4 of and-or-invert terms of the other registers. Both must therefore be rebuilt from spare gates. The change taps the three inverted nets of the TABLE_ERROR clear, the inverter of ``write_data[8]``, and the active-low STATUS read select of the live bits.

On the rebuilt base, ``make respin-b`` found every tapped net by query and took the spare flop ``spare_15_0`` on ``clk_core`` and eight gates from clusters 0, 3, 15, 27 and 40, the farthest 130 um from the cells that it connects. It routed 27 nets again, and the clear path kept 0.311 ns of hold at fast and the read path 4.3 ns of setup at slow. Sign-off of revision 2 with change B passed, with its layers through Cont equal to revision 1's (record closure).

.. list-table::
   :header-rows: 1

   * - function
     - spare cell
     - inputs
     - output
   * - flag
     - ``sg13g2_sdfrbpq_1`` on ``clk_core``, in its scan chain
     - D from the merge gate, RESET_B moved from its tie cell to the core's synchronized reset
     - RUN_CUT
   * - set
     - ``sg13g2_nor2_1``
     - ``object_cut``, ``count_cut``
     - set, inverted
   * - clear strobe decode
     - two ``sg13g2_or2_1``
     - inverted ``write_data[8]`` and inverted write handshake, and the two inverted address halves
     - the clear, inverted, in two halves
   * - hold
     - ``sg13g2_o21ai_1``
     - the two halves, RUN_CUT
     - RUN_CUT and not clear, inverted
   * - merge
     - ``sg13g2_nand2_1``
     - set and hold, inverted
     - flag D
   * - read select
     - ``sg13g2_inv_1``
     - active-low STATUS read select
     - STATUS read select
   * - read term
     - ``sg13g2_nand2_1``
     - STATUS read select, RUN_CUT
     - read term, inverted
   * - read-data mux bit
     - ``sg13g2_and2_1``
     - read term, and the net on one input of the nand4 of read-data bit 8
     - that nand4 input

That is eight gates and one flop, within the 30 gates. Every cell type is in the spare mix. The clear path runs from control flops to a core flop. The base gives such paths their hold margin with delay cells, which the respin cannot add, so where the ECO's timing shows this path short of hold, spare buffers go into it, and the count stays well within 30. The flop keeps its place in its scan chain, and the respin script must let the equivalence check pair it with ``run_cut``.

Power and revision 3
--------------------

Revision 3 is a full-mask revision with revision 2's function. It takes the frozen RTL with change A, fits the same place on the chip (same die, pins, supply straps and port clock allowance), and must bring the workload power at the typical corner to 27.5 mW or less, 20% below release 1.0's 34.41 mW. Revisions 1, 2 and 2 with change B stay as released, and revision 3's settings apply to its own build only (``flow/config_rev3.mk``).

The breakdown of release 1.0's workload power (``make power-breakdown``, committed as ``runs/2026-12-27-power-breakdown.rst``) shows where it goes.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - power (mW)
   * - clock buffers, ``sg13g2_buf_16``
     - 1,315
     - 15.14
   * - clock buffers, ``sg13g2_buf_8``, and the builder's dummy loads
     - 61 and 668
     - 1.15
   * - flip-flops on ungated clocks
     - 2,297
     - 10.36
   * - flip-flops behind the 45 clock gates
     - 2,981
     - 0.88
   * - SRAMs (banks 4.35, FIFO 1.6, tables 0.1)
     - 14
     - 6.05
   * - other logic and the clock gates
     - the rest
     - 0.83

The gated flops cost little, because their gates are open in 1% to 13% of the workload's cycles. The clock tree feeds almost all of its power into the free-running flops: the tree builder, given no buffer list, drove every level with ``sg13g2_buf_16``, and a leaf drives five clock pins on average. An ``sg13g2_buf_16`` has 4.6 times the input capacitance of an ``sg13g2_buf_4`` and more internal energy per edge. Among the free-running flops, 2,046 change their output in under 1% of the cycles. The largest groups are the sweeper's 512 chain-half flags (about 2.5 mW in their clock pins), the expander's 128-bit readback register and the five 32-bit event counters.

Each fix and what we expected of it, judged on the tree before routing with the placement estimate and the activity of the release's workload run (``make power-estimate``, within 0.7% of sign-off on revision 1's tree and on revision 3's first routed run), then what sign-off measured:

.. list-table::
   :header-rows: 1

   * - fix
     - expected saving (mW, estimate)
     - measured by sign-off
   * - each leaf set to the smallest buffer that keeps 100 ps of clock-pin slew at slow, mostly ``sg13g2_buf_4``
     - 4 to 7, by how the levels above are built
     - 7.26 with the levels on ``sg13g2_buf_8`` (34.41 to 27.15 mW), the tree that missed the skew
   * - clock gates on the chain-half flags (one per group of 16), the readback register and the counters
     - 3 to 4
     - 6.14 on that tree (27.15 to 21.01 mW), 3.9 in the flops and the rest in the leaves that feed them

The estimate keeps the release's activity on every register clock pin, so it does not see what a new clock gate saves. Sign-off computes its own activity from the workload run on the final netlist.

The tree builder is given revision 1's settings. Balanced with ``sg13g2_buf_8`` on its levels, the tree took 1.5 mW less by estimate, but once routed its core skew was 0.759 to 0.791 ns at slow against 0.6 ns, although the estimate had read 0.728 ns. Revision 1's ``sg13g2_buf_16`` levels lose about a third of their estimated skew once routed, and with the leaves sized and the clock gates in the tree routed at 0.607 ns with revision 3's own pin positions and at 0.489 ns with revision 1's, with 2.53 and 2.35 ns of insertion, for 24.3 to 24.4 mW (record revision-3). A clock pin that still sees more than 110 ps at slow first gets a larger driver, where its driver is a clock buffer below the trunk, and only then a buffer of its own, since such a buffer puts the pin about 0.2 ns after its leaf. The clustering diameter stays at revision 1's 60 um. Taken from the sink density, as the 90th percentile over the free-running clock pins of the distance to the seventh nearest pin on the same net, it came to 57 um on revision 3's placement without the gates and to 90 um with them, since the gated flags no longer count as free-running. With the ``sg13g2_buf_8`` levels the 90 um tree read 1 mW less than a 60 um one by estimate, with the same skew (0.845 against 0.858 ns), and it was not tried with revision 1's levels. The control tree's balance chain and the trunk rule are kept.

Revision 3's pins are placed at the floorplan from revision 1's io placement (``flow/pins_rev1.tcl``), since its own io placement moved 147 of the 268 signal pins. With those settings revision 3 signed off in the release 1.1 run at 24.44 mW, with 0.489 ns of core skew and 2.351 ns of insertion at slow, +0.109 ns of setup and +0.048 ns of hold (record release-1.1).

The SRAMs' power is their access energy. Banks write on port B in about 9% of the cycles and the FIFO in about 13%, and each of those writes stores a window or a request that a result uses. The region and constants tables are read once per object and group, and their output registers stay on the SRAM's own clock leaf, which the read path's timing needs, so they are not gated.

The new clock gates leave every port unchanged in every cycle. A flag group's gate opens when the group is cleared or a mark falls in it, the readback register's when a table read completes, and a counter's on its increment or a clear. Their test enables are on ``test_mode``, and the test-mode clocking check covers all 83 gates of revision 3. The RTL change is a patch in ``eco/`` applied to a copy after change A, and revision 3's bench runs on that copy.

Timing closure
--------------

Sign-off scales the kit's nominal extraction by 1.12 in capacitance at slow and by 0.88 at fast. Every repair of the flow works on estimates scaled the same way, at placement, after the tree and at global route, with margins of 0.05 ns for setup and 0.1 ns for hold. A timing ECO on the routed database then repairs what remains against its own extraction, scaled alike: it buffers pins over their slew or capacitance limit and weak drivers on near-critical paths, repairs setup and hold, legalises only the new and resized cells, and routes only the nets that changed.

The detailed router reads a routed wire back at the layer's default width, whatever rule drew it, so on a routed database it sees spacing markers on the double-width trunk wires and lays those nets again in part, which left clock leaf nets open (run record eco-open-trunks). Every incremental route on a routed database, in the ECO, its repairs and both respins, therefore holds the ruled wires as special wiring of their drawn shapes and puts them back afterwards. A trunk net in the way of the change loses its wire and is laid again at its rule. An open-net stage still extracts the ECO's database in a session of its own, lists every net whose driver reaches only part of its loads, or none, and lays those nets again. A repair stage after it extracts the finished database at both corners, mends slew, capacitance and hold, routes what it changed, and fails when misses remain after three rounds.

Revision 4, the 125 MHz grade
-----------------------------

Revision 4 is revision 3's function closed at an 8.0 ns core clock, with the control clock still the core clock divided by two (16.0 ns) and the link clock and scan shift unchanged. It is a new mask set that drops into the same place on the chip: same die, pins, sides, layers and positions, and the same TopMetal1 straps as revision 1, with the port budgets unchanged in nanoseconds and the power limit of revision 3 (27.5 mW at typical), now at 125 MHz. Its functional SDC is written from revision 1's by ``scripts/speed_grade_sdc.py``, which changes only the two periods and their setup uncertainties (0.24 and 0.48 ns), and its settings are ``flow/config_rev4.mk``. The testbench runs at 8.0 ns, and the workload's cycle figures do not change: an object every 8 cycles, 19 cycles to the last window write, 6 from marker to first request, and 280 cycles for the bench's worst-event run, 288 for the worst order (Event budget), against the 312 of 400 kHz.

Paths at 8.0 ns
~~~~~~~~~~~~~~~

Before the first run we timed revision 3's routed database at 8.0 ns with sign-off's extraction at slow (``make speed-paths``, committed as ``runs/2026-12-27-rev4-paths-rev3-at-8ns.rst``). Fourteen endpoints fail, and 417 lie within 0.4 ns. Grouped by the logic that they cross:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints failing (within 0.4 ns)
     - worst (ns)
     - what limits it
     - fix
   * - compactor head pointer to its output word
     - 10 (30)
     - -0.387
     - Logic depth behind fanout: the 2-bit head pointer selects the head and next entries' window flags in every slot, through four levels of fanout buffers (1.0 ns), ahead of two 16-bit lowest-bit searches and a 16:1 field select (23 to 31 cells, 7.1 ns of cells). The last three cells are size-1 gates with 0.6 to 0.96 ns of slew.
     - RTL: the search starts at flop copies of the head and next entries' flags, loaded with what the slots hold after each cycle's update (``eco/rev4_compactor.patch``), no cycle added. Expected 1 to 1.5 ns; a stand-alone synthesis with the flow's script moved the output word from +0.54 to +2.12 ns by placement estimate.
   * - bank merge loop to the window SRAM's write data
     - 2 (6)
     - -0.207
     - Hold cells on a setup path: nine delay cells (6 ns) that hold repair put on the SRAM's data inputs, whose hold at slow is up to 1.0 ns, while the SRAM's clock pin arrived 0.2 ns after the registers that feed it.
     - Tree: each SRAM clock pin one level up (``SRAM_CLOCK_UP``), so that the inputs need less hold delay and the read path, 6.6 ns from clock to output at slow, gains the same time.
   * - bank merge select to its bypass word
     - 1 (23)
     - -0.050
     - Logic depth: the merge loop's ten 7-bit compares and two 8-bit sums in one cycle, 35 cells.
     - Repair at 8.0 ns sizes it; no RTL change, since the loop is one cycle by design and missed by 50 ps.
   * - expander group start to the chain-half clock gate enables
     - 1 (22)
     - -0.009
     - Clock arrival: the gates sit above their leaves, so their clock pins arrive 0.67 ns before the launching register's (1.49 against 2.16 ns).
     - Repair at 8.0 ns (the enable's fanout buffers are size 1 and 2).
   * - window SRAM read data to the bank's read word
     - 0 (200)
     - +0.078
     - The SRAM's 6.6 ns clock to output at slow, and its clock pin after its registers'.
     - SRAM clock one level up, as above.

Estimates that hold after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's estimates at global route did not hold through detailed routing. On revision 3's run the global route read +0.752 ns at the registered idle flag where the routed database read -0.571 ns once extracted, and over the extraction's 1,230 worst endpoints the change from estimate to extraction spread from -1.32 to +0.79 ns (``make grt-compare``, each endpoint timed from the same startpoint). The split of each path's change showed the cause in the cells: up to 1.45 ns more cell delay on one path, in size-1 gates driving long wires, while the wires' own delay changed by less than 0.1 ns. The platform's layer values, which the estimates take, are far from sign-off's extraction. Fitted by least squares to the extraction of revision 3's 20,920 signal nets of 20 um or more (``scripts/rc_fit.py``), they compare as follows at slow:

.. list-table::
   :header-rows: 1

   * - layer
     - wire (mm)
     - estimate, fF/um
     - extraction, fF/um
     - estimate, ohm/um
     - extraction, ohm/um
   * - Metal2
     - 776
     - 0.189
     - 0.168
     - 2.54
     - 0.43
   * - Metal3
     - 1,259
     - 0.205
     - 0.158
     - 1.54
     - 0.44
   * - Metal4
     - 824
     - 0.186
     - 0.166
     - 0.63
     - 0.43
   * - Metal5
     - 534
     - 0.096
     - 0.169
     - 0.68
     - 0.44

A long net on Metal5 was estimated at little more than half its capacitance, so the repairs left small drivers on it, and resistance on Metal2 and Metal3 was estimated at four to six times its value, which made the clock tree's estimated arrivals 0.25 to 0.35 ns late at both ends of a path. Revision 4's estimates take the fitted values for each corner (``flow/rc_fitted.tcl``, written by ``make rc-fit`` from revision 3's sign-off extraction, 16% mean error in capacitance and 0.3% in resistance per net), and revision 1's settings keep the platform's. On the same routed run the fitted estimate comes much closer:

.. list-table::
   :header-rows: 1

   * - run, estimate
     - worst estimated (ns)
     - worst extracted (ns)
     - mean change (ns)
     - change, worst to best (ns)
   * - run A, platform values
     - -0.608
     - -0.466
     - +0.142
     - -1.223 to +1.194
   * - run A, fitted values
     - -0.022
     - -0.466
     - +0.000
     - -0.618 to +0.528
   * - run B, platform values
     - -0.817
     - -0.014
     - +0.179
     - -0.320 to +1.059
   * - run B, fitted values
     - +0.016
     - -0.014
     - +0.088
     - -0.407 to +0.486

Run A is revision 4's first routed run, without the RTL change, and run B the run with it. Each row times the extraction's 1,234 worst endpoints of that run's routed database, before the timing ECO, against the same run's global route estimated again with the values named. What remains after the fit is net by net: single weak cells on loads that the router's wires make up to a third larger than the guides did. Every endpoint of run A that failed once routed had been estimated at +0.240 ns or less, but a setup margin of 0.25 ns on the repairs before routing did not help, because they found nothing more to mend on those paths (run C read -0.056 ns once routed against run B's -0.014), so revision 4 keeps revision 1's margin of 0.05 ns.

With the fitted values the timing ECO is a small fix, as intended, once three faults of its own are
mended for revision 4 (record revision-4, runs E and F). Its design repair splits long nets, and the
route's antenna diodes stayed on the driver's side of each split, so that the driver kept its far wire
and the new buffer laid a second one beside it (-0.386 ns on bank 5's read word): the ECO now takes the
route's diodes off every net that it routes again and repairs antennas after its route. Its setup repair
runs on estimates of the nets that it makes, which ended 10 ps short once routed: the repair stage after
the last route now sizes cells where setup misses on its own extraction. And it buffers clock pins with a
slow edge one after another on estimates, which passed over one spare flop's pin: the repair stage also
buffers those on its extraction. Revision 4's ECO then changes 160 cells and ends at +0.056 ns of setup
at slow and +0.033 ns of hold, against -0.014 and +0.009 ns before it.

Hold cells and antenna rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the delay cells serve the SRAMs' inputs, whose hold at slow is up to 1.0 ns (0.4 ns at fast), and on their registers' leaf the SRAM clock pins arrived last of all core clock pins, 2.73 to 3.07 ns against the registers' 2.12 to 2.64 ns at slow by estimate. Delay cells there also sit on paths that setup needs, such as the merge loop's write data. Revision 4 hangs each SRAM clock pin on its leaf's parent, one level up (``SRAM_CLOCK_UP`` in ``flow/cts_post.tcl``), which clocks the SRAMs with their registers, and the tree's hold repair then took 1,670 cells against 1,828. The clock-pair report (``make hold-kinds``) names the kind of each cell's worst hold path: scan shift (a flop's output into the next scan input), an SRAM input, or a functional path between registers, with the clocks at both ends. Scan shift takes a further 350 or so, where the chain passes between leaves whose arrivals differ. The chains are stitched by location before the tree is built, and ordering them by clock arrival is left open.

Detailed routing on revision 1 took four rounds of antenna repair after its first pass (16, 3, 3 and 1 violations), each a further detailed route. The nets that took diodes there, against the global route's database (``flow/antenna_nets.tcl``), were long wires on Metal2 and Metal3 that the global route's own antenna repair had judged within the ratio, and on revision 3 seven of its 33 were wires of 400 to 600 um from a tie cell to an SRAM's test pin or a flop's reset pin. The floorplan gives each tied pin its own tie cell before anything is placed, and global placement left some of them far from their pins. Revision 4 moves every tie cell beside its pin after global placement (``flow/tie_cells.tcl``), and from run A to run B, which also took the RTL change and the SRAM clocks, the global route's diodes fell from 439 to 213 and detailed routing went from four repair rounds to two and from 27 to 20 minutes. A ratio margin of 30% on the global route's repair found no net to mend, so the remaining long Metal2 and Metal3 wires stay as the cause of the two rounds.

Revision 5, the compact outline
-------------------------------

Revision 5 is revision 4's RTL, constraints and limits in a smaller outline, for a chip with less room. It is not a drop-in: it has its own die, pin positions and LEF. Revision 4's content at the floorplan is 2,686,367 um2 of cells and SRAMs, and at 60% starting utilization and about 1.5:1 on the site and row grid the core is 2597.76 x 1723.68 um (5,412 sites by 456 rows). With revision 4's margins the die is 2617.92 x 1746.36 um, 4.572 mm2 against 5.263 mm2 (-13%), within the goal of 4.58 mm2. The SRAMs take 2.107 mm2 of it, so the area comes out of the channels and bands between them.

Arrangement
~~~~~~~~~~~

A scaled copy of revision 4's floorplan does not fit. The three-bank edge rows (2,056 um) lie between the region column (191 um) and the FIFO column (220 um), and in the narrower core that leaves 131 um for the column channels and the side gaps, where revision 4 has 314. The free west end of revision 4's south row holds the 135 south pins (clocks, resets, scan and AXI4-Lite) on 166 um, so those pins would no longer fit near the southwest corner. We therefore move the FIFO pair up against the north edge and let the south row run east under it. The north row stays between the columns, and its channels shrink to what revision 4's routed database shows they carry.

.. list-table::
   :header-rows: 1

   * - place
     - contents
     - change against revision 4
   * - west column
     - region table pair (R90, pins east), ``obj_*`` between them
     - obj gap 152 um (284)
   * - east column
     - FIFO pair (R270, pins west), the north one against the north edge, ``req_*`` and ``clk_link`` between them
     - raised by 74 um; request gap 112 um (156)
   * - south edge row
     - banks 3 to 5 (MX), from 185 um east of the west column, bank 5 reaching 75 um under the FIFO column
     - the pin strip west of it is 185 um (184); side gaps 10 um (20)
   * - north edge row
     - banks 0 to 2 (R0), flush with the east end of the zone between the column channels
     - column channels 55 um (184 and 90); side gaps 10 um (20)
   * - middle rows
     - a constants copy 300 um east of the west column, bank 6 or 7 25 um short of the north row's east end
     - west gap 300 um (290), middle gap 337 um (520), east gap 80 um (90)
   * - bands
     - side bands 204 um, centre band 432 um
     - 230 and 511 um

Channels
~~~~~~~~

Each channel is sized from the routing that crosses it in revision 4's routed database (``scripts/channel_demand.tcl`` on the database of the release 1.2 run). Demand is the routed wires that cross the channel's cut line, and capacity the tracks of the crossing layers in it, less the supply shapes (Metal2 and Metal4 at 0.48 um across a row's gap, Metal3 and Metal5 at 0.42 um across a band or a column's gap). Revision 4's fullest channel used 44% of its tracks and routed clean, and the global router keeps only 35% of Metal2 and 50% of Metal3 (``flow/fastroute.tcl``). We size each channel so that revision 4's demand stays at or below half of its tracks, the width in the fifth column. The global route of revision 4 agrees with its routed wires within a few nets in every channel, so revision 5's global route is the first test of this table.

.. list-table::
   :header-rows: 1

   * - channel
     - what crosses it
     - revision 4: width, nets, crossings
     - revision 4: share of tracks
     - width at 50%
     - revision 5 width
   * - west gap, south middle row
     - control register fan-out from the southwest corner into the centre band (154 nets from ``u_ctrl_regs``), 23 core clock nets
     - 290 um, 355, 369
     - 44% of Metal4
     - 184 um
     - 300 um
   * - west gap, north middle row
     - control registers to the expander, the north region macro's logic
     - 290 um, 117, 117
     - 16% of Metal2
     - 58 um
     - 300 um
   * - middle gaps
     - rotator words to the edge banks (52 south, 89 north), bank read data to the compactor (89, 91)
     - 520 um, 255 and 233, 261 and 238
     - 20% of Metal4
     - 130 um
     - 337 um
   * - east gaps, middle rows
     - FIFO macro pins to the FIFO logic, compactor to FIFO
     - 90 um, 61, 61
     - 22% of Metal4
     - 30 um
     - 80 um
   * - pin strip, south edge row
     - south pins and control registers (83 nets from ``u_ctrl_regs``), 15 scan nets
     - 184 um, 138, 138
     - 25% of Metal4
     - 69 um
     - 185 um
   * - west channel, north edge row
     - the north region macro's pins
     - 184 um, 32, 32
     - 7% of Metal2
     - 16 um
     - 55 um
   * - east channels and side gaps of the edge rows
     - in revision 4 nothing but the odd scan net; in revision 5 the north FIFO's pins face the east channel
     - 90 and 20 um, 0 to 4
     - 1% or less
     - 2 um
     - 55 and 10 um
   * - request gap
     - FIFO logic across the pair (55), ``req_*`` ports, 8 link clock nets
     - 156 um, 115, 123
     - 36% of Metal3
     - 91 um
     - 112 um
   * - obj gap
     - ``obj_*`` to ``u_obj_in``
     - 284 um, 34, 36
     - 6% of Metal3
     - 27 um
     - 152 um
   * - side bands, at the middle gap
     - the middle edge bank's merge logic, bank read data
     - 230 um, 165, 171
     - 36% of Metal3
     - 128 um
     - 204 um
   * - centre band, at the middle gap
     - expander to sweeper, lanes to rotator, sweeper and compactor, core clock
     - 511 um, 388, 407
     - 33% of Metal3
     - 308 um
     - 432 um

A fresh review of this plan on revision 5's placed database, globally routed before the tree, changed three widths before the first routed run (review R33 to R43). The router puts three quarters of the crossings of a row's gap on Metal4, since it keeps only 35% of Metal2, so the shares above understate Metal4. At a west gap of 200 um the south one already used 58% of its Metal4 tracks before the tree, against 33% in revision 4, so the constants copies moved 100 um east (west gaps 300 um). The request gap used 43% of its Metal3 before the tree (32% in revision 4), so the south FIFO macro came down to 16 um above bank 5 and the gap grew from 97 to 112 um. The north FIFO's pins now face the east gaps of the middle rows and the east channel of the north row, where revision 4 had a 90 um column channel, so banks 6 and 7 moved 25 um west (east gaps 80 um). The widths are for routing only. The channels that hold logic (the pin strip, the west gaps and the middle gaps) keep room for it, and the bands at the middle gap, which the global router saw at 67 to 77% of its Metal3 capacity on revision 4, lose 12 to 15% of their height (review R35).

Under the FIFO column bank 5's pins face 16 um of clearance below the south FIFO macro, 7.6 um of it the pin halo, so its easternmost 75 um of pins reach their logic along Metal3 and Metal5 westward (74 tracks each). The corner east of bank 5 and below the FIFO column is a hard placement blockage, since it is reached only through that strip.

Pins, keep-outs and grid
~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep their names, layers and edges (``flow/pins.tcl``). ``clk_core`` and ``clk_ctrl`` stay at the south edge 4 um east of the region column, and the resets, test and scan pins and ``s_axi_*`` follow them on Metal2 up to 12 um short of bank 3, 133 pins in a range of 149 um (166 um in revision 4), which the pin placer fills at 0.96 um, its two-track minimum. The 66 ``obj_*`` pins lie on the west edge in the obj gap, and the 66 ``req_*`` pins with ``clk_link`` on the east edge in the request gap, at 0.84 um. Revision 5 places its pins with the flow's pin placer inside those ranges, not at revision 1's positions.

Halos are as in revision 4: two rows (7.56 um) on each SRAM's pin edge and 5 um on its other edges, as hard placement blockages. In revision 5 they are written as rings round each SRAM, not as rectangles that cover it, because the macro placer's area check counts an SRAM again under a blockage that covers it and stops with MPL-0065 in the smaller core, although every SRAM is already placed.

The core clock enters at the southwest corner and reaches the centre band through the pin strip, the south side band and the west gap of the south middle row, as in revision 4. The farthest core sink lies 3,635 um from ``clk_core`` along the shortest route round the SRAMs, against 4,060 um in revision 4, so the trunk is shorter and the insertion delay was expected not to exceed revision 4's 2.40 ns at slow. It did (section Clock tree and hold cells). The power grid keeps its form: TopMetal1 straps 6 um wide, their pitch set so that one strap lies over each end column's periphery supply (76.88 um, 75.40 in revision 4, 34 pairs against 37), and Metal5 over the SRAM rows at 20 um. Static IR drop was 0.17% in revision 4, far below 3%, so the wider pitch is expected to leave it well under the limit (estimate). Spare clusters are set on the same 200 um grid over the logic area (``flow/spares.tcl``), and the spare check measures their reach from every cell, the pin strip and the open southeast corner included.

Clock tree and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The middle rows' macros lie on the register tree's lower branch lines: in the compact core the H-tree's branch points at the fifth and sixth levels fall on constants copy A and bank 7 or on their edges, and on copy B and bank 6. The tree builder moves a branch point that falls on a macro, and it moved most of them into the centre band between the middle rows: 41 of the 64 last-level branch buffers of the register tree stood there, up to 350 um from the registers that they serve. The leaves took those long wires, 78 of them with ``sg13g2_buf_8``, the shorter branches were padded with twice revision 4's delay buffers, 247 early leaves needed a buffer of their own, and the tree read 2.225 to 2.993 ns at slow by estimate. That was run B's tree, which routed at 0.634 ns of ``clk_core`` skew, needed the ECO's skew repair and took 28.12 mW against the limit of 27.5, 1.97 mW over revision 4, all of it in the tree (record revision-5).

Revision 5 therefore builds the tree with ``-no_obstruction_aware``: the branch buffers stay where the H-tree puts them, and the placer legalizes those on a macro beside it, next to the registers along the macro's edge. On the same placement the leaves then need 58 ``sg13g2_buf_8`` against 389, one early leaf is delayed, the tree reads 1.868 to 2.388 ns at slow, and its drivers take 15.3 mW against 20.2 mW at full clock rate by the same estimate (revision 4's tree: 14.3 mW; ``make tree-census``). The balance after the tree (``flow/cts_balance.tcl``) delays every leaf whose sinks arrive more than 0.45 ns ahead of the latest, and moves only that net's own clock pins behind the new buffer, since a net that also drives buffers would take their subtrees along. The timing ECO's repair stage delays early leaves and upsizes the drivers of the latest on its own extraction where the routed tree needs it (``ECO_CLOCK_SKEW`` 0.5 ns, ``ECO_CLOCK_LATEST`` 2.95 ns). In run C the routed tree spread 0.628 ns against 0.422 ns by estimate, and that repair delayed a leaf that also clocks bank 4's SRAM, whose read words then missed setup by 0.070 ns (record revision-5-tree). The repair stage therefore never delays an SRAM clock pin: the pin counts in the skew, and a delayed leaf's buffer takes only its register clock pins.

A register clock pin far from its leaf's driver gets a slow edge, and a buffer of its own mends the edge but makes the pin later still, so that the skew repair then delays every other leaf against it. In revision 5 the repair stage first moves such a pin to another leaf (``ECO_CLOCK_REHANG``, 50 um): a register clock pin over 0.13 ns of slew at slow, or one that a buffer serves alone and that arrives more than 0.05 ns after a leaf beside it, goes to the leaf of the same clock root (the same clock gate or port, through buffers alone) whose driver is within 50 um of the pin, whose pins are under 0.1 ns of slew, which has fewer than 8 loads and whose sinks arrive no later than the pin; of those, the latest. A clock buffer left without a load is removed, and a pin with no such leaf keeps its own buffer. A slow pin on a leaf that loses a pin waits for the next round, which sees that leaf's new edge. In revision 5's run E this moved six pins in two rounds and removed two buffers. Four of the pins are bank 5 pipeline flops, one of which a buffer served alone across the bank's SRAM from its leaf's driver, 0.2 ns after any other core-clock sink (record revision-5-run-e).

Revision 4 carries 1,848 delay cells and hold buffers. Revision 5 removes them at their cause where the reports show one:

.. list-table::
   :header-rows: 1

   * - kind (revision 4, routed)
     - cause
     - fix in revision 5
   * - scan shift (360, 57 also on a functional path)
     - The chains are stitched by location before the tree, so 3,949 of the 5,304 shift hops join flops on different leaves.
     - The chains are stitched again on the built tree, leaf by leaf, with the same ports, domains and lengths (``SCAN_ORDER_BY_LEAF``, ``flow/scan_order.tcl``). On revision 4's tree 1,179 hops still cross leaves, and the tree stage's hold repair put 95 cells on shift paths instead of 299.
   * - SRAM inputs from core registers (957)
     - The macro needs 0.26 to 0.39 ns of hold at fast, and a register next to its pin gives about 0.21 ns, so most inputs need a cell whatever the clocks do. On top of that the nine SRAM clock pins that the tree gives a buffer of their own for their slew arrive 0.15 to 0.20 ns after their registers.
     - Each such buffer is driven from one level up (``SRAM_CLOCK_PIN_UP``, ``flow/sram_clock_pins.tcl``), which took revision 4's tree stage from 922 cells on these inputs to 795 and gave the SRAM read paths 0.17 ns. Clocking the launching registers later was tried and moved the hold need onto their own inputs (1,715 cells in all).
   * - SRAM inputs from control registers (285)
     - The same macro hold requirement, and 0.15 ns of hold uncertainty between the two clocks.
     - None beyond the above.
   * - table readback (107)
     - The global-route estimate puts the control tree about 0.09 ns late at fast, so it reads these paths 0.09 ns worse than the extraction.
     - Open. A smaller margin for all paths would leave the control-to-SRAM inputs short, which the same estimate reads 0.07 ns optimistic.
   * - other functional (139) and cells put in before routing that routing did not need
     - The tree stage repairs hold on placement estimates. On revision 5's first routed run 500 of its 2,015 cells were not needed even at the 0.1 ns margin by the global route's own estimate, and 477 of them had been put in at the tree stage.
     - Hold is repaired at global route only (``TREE_HOLD_REPAIR = 0``), at the 0.1 ns margin that the global-route comparison supports (``make grt-compare-hold``): at 0.05 ns, 21 of the dropped cells would have been short once routed, at 0.1 none.

RTL freeze
----------

The RTL is frozen at commit dbc5b88, whose last change registered the pipeline idle flag after the first clock tree's timing report. The outline is fixed with it: die 2801.28 x 1878.66 um (5.263 mm2), core 2781.12 x 1855.98 um at (10.08, 11.34). From here on an RTL change needs a reason from a report, a review or a failing test, and the misses of the routed design are answered in the layout and by the timing ECO. The frozen RTL itself has not changed since. Later revisions change a patched copy: change A and change B for the respins, revision 3's clock gates for power, and revision 4's compactor copies, whose reason is the timing report at 8.0 ns (section Revision 4, the 125 MHz grade) and whose review is R27 to R32.
