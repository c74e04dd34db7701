Coesite-DDRC plan
=================

Coesite-DDRC is the controller of one DDR5-6800 subchannel in an automotive SoC. It takes 256-bit AXI4 traffic from the NoC and drives one rank of five x8 devices (four data, one ECC) through a DFI 5.0 PHY at 1:4. Every beat on the DRAM bus is a (40,32) SEC-DED code word. The command unit and datapath run as two copies in lockstep, and their outputs are compared before anything leaves the block. A mismatch blocks the output, precharges the DRAM, resynchronizes the copies and replays the outstanding requests, following the duplicate, compare, repair and retry scheme (Dual redundancy with repair and retry, chapter 2).

The block is ``ddrc`` in ASAP7 at 850 MHz, with ten SRAM macros, built in two levels: the lockstep copy ``ddrc_copy`` is hardened once (Copy level, below) and placed twice in the top. What is seen at its ports is in ``interface.rst``. How the units talk to each other is in ``microarchitecture.rst``.

Rates
-----

DDR5-6800 runs the DRAM clock at 3400 MHz, so a 1:4 DFI clock is 850 MHz and equals ``clk_core`` (1.176 ns). A BL16 burst on the 32-bit subchannel is 64 bytes and takes 8 DRAM clocks, which is 2 core cycles. One burst every two core cycles therefore keeps the data bus full, and the AXI side matches it with one 256-bit beat per cycle. Each core cycle the write path carries 8 beats of 40 bits (320 bits), and each byte lane returns 64 bits per lane clock, so a burst is two lane words per lane.

The workload figure ``burst_cycles_x100`` is 100 times the core cycles per burst on the DFI data bus over 4,096 sequential bursts, the larger of a read and a write stream, refresh included. A full bus gives exactly 200, which is the limit. That leaves no room for a bus bubble, so:

- the address map (burst address, low to high: bank group 3 bits, burst column 6, bank 2, row 16) rotates a stream over the eight bank groups at tCCD_S (8 nCK, 2 cycles);
- refresh is same-bank (REFsb), postponed away from the bank index in use, so it costs the data bus nothing;
- the command word has a column slot (phase 0) and a row slot (phase 2) every cycle, so ACT, PRE and REFsb never take a column command's place.

A stream changes bank index every 512 bursts and row every 2,048 bursts. The eight ACTs of a bank change need about 19 cycles under tFAW (4 per 10 cycles) and must finish tRCD (15 cycles) before their groups' first CAS. The queue sees 16 bursts (32 cycles) ahead, which covers the 34 cycles only because the first group's CAS comes 14 cycles after the first ACT is possible; the scheduler issues an ACT as soon as a queued request needs an idle bank.

Memories and slots
------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Kit cell
     - Count
     - Ports
     - Contents
   * - RX
     - ``fakeregfile_64x64``
     - 5, one per lane
     - write on the lane clock, read on ``clk_core``
     - 32 bursts of two 64-bit words, elastic buffer and read return buffer
   * - WB
     - ``fakeregfile_128x64``
     - 5, one per lane
     - both on ``clk_core``
     - 64 encoded bursts of two 64-bit words

A read takes an RX slot when its RD is issued and frees it when its last R beat has passed the response compare, so the PHY can never overrun the RX. RX slots are taken in RD order because the lanes write them in arrival order. A write takes a WB slot when its last W beat for the burst is in the staging buffer and frees it when its data has left on the DFI. The macros have one typical Liberty view and no GDS, so every timing figure on their pins is an estimate, and sign-off derates them by 10%. The kit's Verilog models have the wrong ports; ``rtl/models`` holds the project's own. Write masks are tied to all ones.

The retry log has QUEUE_DEPTH + 32 entries (48 at depth 16): 16 queued requests and 32 reads waiting in the RX under R back-pressure fill it exactly, and acceptance stalls when it is full.

Read latency
------------

From the last lane word at its pin to the first R beat, in core cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Capture register and RX write with the Gray pointer (lane clock, up to one more for phase)
     - 2
   * - Two-flop synchronizer
     - 2
   * - Deskew release (landed)
     - 1
   * - RX read command in the copy's command word
     - 1
   * - RX memory read
     - 1
   * - Transfer register
     - 1
   * - Decode and correct, two stages (the second is the response register)
     - 2
   * - Response compare into the R output register
     - 1
   * - Total
     - 11

The limit is 12.

Fault handling
--------------

The sphere of replication is ``ddrc_copy``. Everything entering it is captured separately for each copy, and everything leaving it is compared.

.. list-table::
   :header-rows: 1

   * - Compare point
     - Width (bits)
     - On a mismatch
   * - Burst requests into the retry log
     - 62
     - nothing is logged, recover
   * - DFI command words with CAS fields and RX read and free slots
     - 122
     - the DFI command registers load deselect in the same cycle, recover
   * - Encoded write data with WB slot and half
     - 328
     - the WB is not written, recover and re-encode
   * - R and B responses with the AXI ready outputs
     - 289
     - nothing is sent, recover

Outside the sphere, data is carried as code words whose check bits include the burst address and beat index. They cover the RX and WB macros and the lane logic. Eight SEC correctors sit between the WB read port and the DFI write data registers. The DFI command, data-enable and write data output registers are three voted copies each, because an upset there would reach the DRAM directly. Each lane keeps two write pointers and compares them on the lane clock. The WB write slot is registered from both copies and the write happens only when they agree. Configuration registers and retry log entries carry SEC-DED check bits and are scrubbed continuously.

Recovery (``microarchitecture.rst``, Recovery) keeps the front ends and resets the command units. The front ends only advance on events from outside the sphere, so after a flush they agree with what has left the block. An upset inside a front end's own state is detected at the next compare but not repaired: the replay mismatches again and the block stops with SLVERR. This is the known limit of C3 in ``design_review.rst`` and stands open.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period func / shift (ns)
     - Domain
   * - ``clk_core``
     - SoC PLL, shared with the PHY's DFI clock
     - 1.176 / 10
     - everything but lane capture
   * - ``rclk_l0``, ``rclk_l1``, ``rclk_ecc``, ``rclk_l2``, ``rclk_l3``
     - PHY, read strobe divided by four
     - 1.176 / 10
     - capture registers, RX write port, write pointers

The lane clocks are asynchronous to ``clk_core`` and to each other. Each lane crossing is a 7-bit Gray write pointer into the core through ``ddrc_sync``, bounded by ``set_max_delay -ignore_clock_latency`` 0.6 ns with a false hold path. The lane reset level and the pointer reset handshake cross the same way. Each lane also reads the RX slot of its next burst from a table in the core, written at least two core cycles before the first word of that burst can arrive and bounded by 0.6 ns in the same way. Each domain has its own reset pin, synchronized in its domain and applied synchronously.

Modes: ``func``, and ``shift`` with ``scan_en`` and ``test_mode`` held high by case analysis and all six clocks at 100 MHz. There are 21 scan chains, 16 on ``clk_core`` and one per lane clock. No chain crosses a domain and none ends on a synchronizer's first stage. Flops are swapped for scan flops and stitched by location with the project's own odb script, and ``SDFHx*`` has only QN, so the chains invert.

Floorplan
---------

Every interface sits on the south edge, west to east: lane 0, lane 1, ECC lane, lane 2, lane 3, command/address, AXI AW, W, B, AR, R, the register port, then the test ports. Bits ascend west to east and each lane clock is centred in its group. That is 1,582 pins on M3, M5 and M7 in turn.

The flat first pass (``runs/route-3.rst``) placed 176,007 cells in one partition, and its detailed routing could not finish on this machine. The top now holds every unit but the copies, and ``u_copy_a`` and ``u_copy_b`` are two instances of the hardened ``ddrc_copy``. The core height is fixed at 144.72 um (536 rows) by the stack below, and the width holds the whole block at 52%: the top's cells after scan replacement, the ten macros and both copies' cells, as ``flow/floorplan.tcl`` derives it. On the trial of ``runs/top-trial-1.rst`` that gave a core of 361.0 x 144.7 um and a die of 53,347 um2, under the goal of 54,000 um2.

- West, x = 0 to about 110 um: five lane slices, one above each lane's pin group, whose 685 pins take the slices' width (0.157 um a pin). The RX macro sits just above the pin band and the WB macro flush with the north edge, both at the west end of the slice and mirrored (MY), so that their M4 pins face a logic channel of at least 10 um to the east. Read and write data then leave and reach the macros on the side towards the copies, and the last slice's logic, not its macros, stands at the mouth of the channel and the band (``runs/top-grt-1.rst``). Macros may be mirrored, never rotated. Lane logic, deskew, the WB read-out with its correctors, the DFI write data registers, the retry log and the registers fill the slices.
- East, from x = 110.592 um (a multiple of the M3, M5 and M7 pitches and of the site): the south band of 14.85 um under the command, AXI and register pins, with the AXI port registers, the DFI command registers and the register port's pin registers; copy A at R0 above it; the compare channel of 12.96 um with the request, command, write data and response compares and the recovery sequencer; and copy B, mirrored (MX), along the north edge. Every copy pin faces its twin across the channel at the same x, so each copy-to-top net has the same length from either copy. The two copies are separate blocks, which keeps them apart against a common upset.
- Wires between the channel and the band cross copy A on M7. The global router blocks the layer above a block's highest obstruction, so the top reads a run-time copy of the copy's abstract without its M6 obstruction and places its own M6 obstruction over each copy (``flow/copy_lef.py``, ``flow/macros.tcl``). The detailed route puts the abstract's M6 obstruction back on the copies' master (``flow/detail_route.tcl``), so the routed master and the copy's view agree. The abstract leaves the west 1.08 um of the copy open on M6, where the copy routes no signal on M6 (1.28 um), so that nets which reach M7 over a copy can turn there.

Power: M1/M2 rails and a sparse M5/M6 grid in the top's rows, with M5 crossing the macros' M4 supply pins. M7 straps every 10.8 um run north to south over everything, join the copies' M6 supply pins and the top's M6, and carry the current to the M8/M9 mesh. The block's supply pins are the M9 straps, fed by the SoC grid along their length. The static drop limit of 2% per rail (14 mV at 0.7 V), with 2.0 mW per macro, is shared: 1.5% for the top from its M9 pins to every cell, macro and copy supply pin, and 0.5% inside the copy from its M6 pins. Signals are routed on M2 to M7 in the top and M2 to M6 in the copy. Over the copies the top has only M7, so every east-west wire across them runs in the band or the channel, and at the channel's west mouth about 1,100 nets cross. The top's global route therefore keeps the copy's reserves on the horizontal layers (40% of M2, 5% of M4 and M6), with 35% of M3 and 20% of M5 and M7 (``runs/top-grt-1.rst``).

Clock trees
-----------

``clk_core`` enters in the middle of the AXI B group, under the copies' clock pins, and is built as a trunk of placed BUFx16f buffers in SLVT, with the clock wire RC set to M5, so that insertion stays under 350 ps and skew under 80 ps across about 12,000 top registers and the two copies. The plan first had the port in the middle of the command group (x 136 um). From there the copies' branch needed 135 ps to reach their pins (x 264 um), while the copy's registers come 208 to 252 ps after its pin, so the latest would have been at 387 ps. Under the pins the branch is one 77 um crossing of copy A, 79 ps (``runs/top-tree-1.rst``).

Synthesis gives one ICG to each enable, so a few gates carry several hundred registers. Before the tree every gate with more than 24 registers is cloned, and its registers are shared among the clones by median bisection of their positions. The trunk groups the sinks by region (west slices, south band, channel) into register taps of at most 150 registers and gate taps of at most 12 gates, joins the taps by bisection into branches at their centroids, one root per region, and feeds each root from a buffer beside the port with a repeater about every 90 um. The tree builder works only below the register taps and below each gate. After it, delay buffers ahead of the early taps bring every tap's registers to a common mean arrival. With LVT buffers and the stock tree builder on the flat block the first tree reached 659 ps of insertion and 225 ps of skew at SS (``runs/cts-1.rst``). The macros' clock pins are taken off the tree before CTS and joined to the nearest register tree afterwards. Each lane clock drives a local tree of one level under its own pins, because the lane data is timed against the clock at the pin and its 80 ps minimum input delay leaves little room for insertion at the fast corner. After CTS the builder's tree of each lane is replaced by two SLVT buffers in parallel, and the lane's clock gate hangs on the pin beside them and drives its 21 registers itself (``runs/cts-2.rst``).

The copy builds its own tree, and its insertion (about 250 ps at SS, ``runs/copy-1.rst``) sets the top's share: 350 ps less that insertion from the ``clk_core`` pin to the copy's clock pin. The copies' clock pins are taken off the tree builder's macro tree like the SRAMs' and hang on one BUFx16f on the channel's centre line, fed from a second buffer beside the clock port, so that the copies' pins see no load of the top's. Delay buffers ahead of that driver trim the pins to the top registers' mean arrival less the copy's insertion (``DDRC_COPY_INSERTION``), so that registers in the copies and in the top are clocked together. The top's tree is built only on the routed copy's views.

Timing budget
-------------

At SS, 0.63 V, 100 C, 35 ps of setup uncertainty, clock-to-Q (about 110 ps) and setup (about 30 ps) leave about 1,000 ps of the 1,176 ps period. Skew and 5% OCV on clock and data take about 145 ps more, so a stage gets about 850 ps of logic and wire. Macro arcs carry a further 10% derate (RX clock-to-Q about 240 ps). The known hard paths are the scheduler's pick among QUEUE_DEPTH entries, the one-cycle cancel from both copies' command registers through the compare to the DFI command registers, the 320-bit write data compare ahead of the WB write, the response compare ahead of the R output register, and the RX clock-to-Q into the transfer register.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Input min / max (ns)
     - Output min / max (ns)
     - Timed against
   * - ``dfi_rddata_<lane>``, ``dfi_rddata_valid_<lane>``
     - 0.08 / 0.47 on the lane clock
     -
     - the clock at the pin
   * - other ``dfi_*``
     - 0.0 / 0.42
     - 0.0 / 0.42
     - mean clock arrival
   * - ``axi_*``
     - 0.0 / 0.59
     - 0.0 / 0.59
     - mean clock arrival
   * - ``reg_*``
     - 0.0 / 0.53
     - 0.0 / 0.53
     - mean clock arrival
   * - ``scan_*`` (shift)
     - 0.0 / 2.0
     - 0.0 / 2.0
     - mean clock arrival

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. RVT is the primary threshold, and SLVT stays at or below 35% of cells.

Size
----

The sizing parameter is QUEUE_DEPTH (12 to 24). The plan's cell estimate was 63k before buffering and 70k to 75k placed. The first synthesis (``runs/trial-1.rst``) gave 175,400 cells at depth 16, with 36,916 flip-flops. The units were then reworked for size without changing what they do: table reads through decoded selects, clock gates in place of load multiplexers, one read port on the retry log and on the RX slot table, narrower records. The synthesis of commit 27d3df6 gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - First synthesis
     - Commit 27d3df6
     - Plan
   * - Each copy (command unit, front end, datapath)
     - 63,274
     - 55,570
     - 21,500
   * - Fault unit with the retry log
     - 21,337
     - 15,151
     - 8,000
   * - AXI ports
     - 7,995
     - 7,669
     - 1,500
   * - Registers
     - 5,860
     - 4,657
     - 2,500
   * - DFI output (three voted copies)
     - 5,454
     - 6,037
     - in the write buffer path
   * - Write buffer and correctors
     - 4,080
     - 4,947
     - 5,000
   * - Lanes and deskew
     - 4,161
     - 4,639
     - 2,500
   * - Total (buffers included)
     - 175,400
     - 154,271
     - 63,000

The total holds about 11,100 buffers, so the logic cells that the size limit counts are about 143,000, against 150,000 allowed (1.5 times the planned 100,000). The plan left out the tables that the ordering and recovery rules need (transaction tables, RX slot metadata, W staging records, retry log arrival order), and the W staging buffer needs all eight beat slots, because a slot is held for eight cycles from ``w_ready`` to the WB write report. QUEUE_DEPTH stays at 16: depth 12, nearest the customer's estimate of 50,000, saved about 6k cells at the first synthesis but lowered the workload figure. The planned size is corrected to about 155,000 synthesized cells; the locked planned size of 100,000 is not met and stands in ``signoff/pending``.

Verification
------------

The testbench (``tb/``) is written from ``interface.rst`` alone. It models the PHY and the DRAM, checks every DDR5 timing rule on every command, and compares every response with the reference model (``model/ddrc_model.sv``). Its runs are ``workload``, ``lanes``, ``ordering``, ``partial``, ``ecc``, ``faults``, ``resets``, ``backpressure``, ``regs`` (which opens with the read latency case), ``upsets``, ``traffic`` and ``traffic`` at a second seed. The replay and ordering rules are model-checked with Rumur (``make model``, ``protocol_models.rst``).

Sign-off is ``signoff run signoff/ddrc.toml`` with the locked limits in ``signoff/ddrc.limits.toml``. Project scripts cover what it does not measure: utilization, SLVT share, insertion delay and skew per clock, the Gray pointer report, scan shift through every chain, a four-state reset simulation in Icarus, and the copy register count.

Copy level
----------

``ddrc_copy`` is hardened once and placed twice in ``ddrc``. Copy A stands at R0 above the south band with its pins on its north edge, facing the compare channel. Copy B is mirrored about the channel's centre line (MX) and has the same pins facing the channel from above. The copy holds the front end, the command unit and the datapath and no macro. It is built by its own flow (``flow/copy/config.mk``, ``make copy-synth`` to ``make copy-views``) into ``build/copy`` and signed off by ``signoff/ddrc_copy.toml`` against its own lock.

Size and outline
~~~~~~~~~~~~~~~~

Synthesized alone, the copy of the frozen RTL has 62,636 cells and 8,616 um2 (12,777 flops, 557 clock gates). Scan replacement brings it to 9,548 um2. On the RTL of 96c6328, before the freeze's parity storage, peer registers, configuration correctors and two rails, it had 56,033 cells and 7,712 um2 (11,592 flops), close to the 55,600 cells that each copy had in the flat netlist. The figures below the width were taken on that RTL.

- Height. The top's core is 144.7 um tall and holds the south band (about 15 um), two copies and the channel (about 12 um), which leaves at most 58.85 um a copy. We take 58.32 um, which is 216 rows. An even row count puts the same rail at the bottom and the top edge, so copy B keeps the top's rail pattern when it is mirrored.
- Margins. The core stands two rows (0.54 um) inside the die on every side, which keeps the cells clear of the pins and of the top's wiring along the edge.
- Width. At 60% of the core for the scan netlist, 9,548 / 0.60 / 57.24 um gives a core 278.046 um wide and a die of 279.126 x 58.320 um on the frozen RTL (249.156 um on the RTL of 96c6328). That is over the plan's 255 um. The top's width follows from the whole block at 52% all the same (Top level), so a denser copy would only move area from the copies to the lane slices.

We kept 60% on the frozen RTL rather than the 62 to 65% that would bring the copy back to about 255 um, because the tree, the hold buffers and repair took it from 60% after placement to 69.7% after the tree (``runs/copy-5.rst``), and the global route already needed its reserves lowered to nearly converge.

We chose the low end of the plan's 60 to 65% because the copy routes on five layers (M2 to M6) where the flat block had six, and because scan, port buffers, the tree and hold repair added 16% of area in the flat run. In the copy they took it from 61.1% after placement (57,268 cells) to 70.6% after the tree (63,996 cells), of which the tree's buffers and dummy loads take 6.7 points and the hold cells 2.2. The placer's target density is 0.62, so that the cells spread over the whole core. Global routing keeps 40% of M2 and 30% of M3 in reserve for pin access and the pin edge, and 5% of M4 to M6. These were 45% and 10% on the RTL of 96c6328, and were lowered for the read and write data that cross the copy on the frozen RTL (``runs/copy-5.rst``).

Pins
~~~~

Every pin is on the north edge, on M3 and M5 in turn, which are the vertical layers below the top's M7. The 2,885 pins of the frozen RTL are spread evenly over the core width at 0.096 um, so each layer has a pin every 0.192 um.

Over the copies the top has only M7, which runs north to south, so every east-west wire of the top must run in the channel or in the south band. On the first top trial the copy's pin groups did not stand over the band's units that they meet, and the global route overflowed with wires running east to west (``runs/top-trial-1.rst``). The order of the pins is therefore taken from the top's netlist. ``flow/copy/pin_order.py`` searches from the net on each pin of copy A, breadth first through the top's cells and not along nets of more than 24 pins, to the first top ports or register-file data pins that it reaches. The pin's position is the mean position of those along the top's south edge, counted from the copy's west end (the lane slices lie west of it). Peer pins reach only the other copy and take the position of the same bit of their AXI bus. The pins are placed in order of position. A rule that placed the response pins beside the read data pins instead, where their registers stand, cut the copy's output misses but raised the top's first global route from 14 to 30,482 overflow, since the wires moved from the copy's free M6 to the top's horizontal layers in the channel and band; it was reverted (``runs/copy-16.rst``). The generated order (``flow/copy/pin_order.tsv``, ``make copy-pin-order``) is committed, because the top's synthesis reads a view of the copy.

.. list-table:: Where the groups fall on copy A's edge (x in um from the west edge, 5% to 95% of the group's pins)
   :header-rows: 1

   * - Group
     - Pins
     - x
     - Reached first
   * - read data (``rx_data``)
     - 320
     - 2.6 to 56.9
     - the lanes' RX macros
   * - write data (``wb``)
     - 328
     - 8.7 to 63.0
     - the WB macros' write ports
   * - command (``cmd``)
     - 122
     - 65.3 to 76.9
     - the DFI command pins
   * - AW (``aw``, ``peer_aw_*``)
     - 166
     - 78.9 to 93.3
     - the AXI AW pins
   * - W (``w``, ``peer_w_*``)
     - 898
     - 98.4 to 179.7
     - the AXI W pins
   * - clock
     - 1
     - 139.6
     - the middle of the edge, under the top's clock buffer on the channel's centre line
   * - request and replay
     - 141
     - 172.0 to 196.1
     - the AXI B and W handshakes
   * - AR (``ar``, ``peer_ar_*``)
     - 166
     - 198.2 to 213.0
     - the AXI AR pins
   * - response (``resp``, ``resp_taken``, ``r_space``)
     - 294
     - 196.6 to 240.6
     - the AXI B and R pins
   * - scrub, error reports, configuration
     - 404
     - 212.2 to 274.9
     - the register port's pins
   * - test (``rst``, ``test_mode``, ``scan_*``)
     - 13
     - 276.9 to 278.1
     - the test pins

The lane events (``rx_landed*``, ``wb_written*``, ``wb_sent*``) and the recovery controls (``hold``, ``flush``, ``stopped``) are single bits and fall where their logic leads. A pin that reaches no port within 12 cells takes its bus's mean position (``replay_data_ready`` and one ``replay_req`` bit). The mirror keeps the x order, so each peer output crosses the channel straight to copy B's input of the same bit. A pin that the order file does not list, or one that it lists and the copy does not have, stops the floorplan.

Port budgets
~~~~~~~~~~~~

The budgets come from the routed flat block (run-1, with its sign-off extraction), timed at copy A's pins at SS and FF (``make copy-edge``). For an input, the latest and earliest data at the copy's first loads is the top's share as the flat layout had it, and the required time there is what the copy needs. For an output, the arrival and the required time are taken at the loads outside the copy. Every figure counts from the mean clock arrival at copy A's registers (341 ps at SS, 224 ps at FF). The setup uncertainty (35 ps) is applied by the SDC on top of each budget.

.. list-table:: Flat timing at copy A's pins and the budgets (ps)
   :header-rows: 1

   * - Ports
     - Flat arrival, max (SS)
     - Flat required, min (SS)
     - Flat arrival, min (FF)
     - Budget min / max
   * - ``aw*``, ``ar*``, ``w``, ``w_valid``
     - 291
     - 289
     - 11
     - 10 / 300
   * - ``cfg*``
     - 363
     - 428
     - 37
     - 30 / 400
   * - ``rx_data``
     - 474
     - 718
     - 34
     - 30 / 480
   * - ``rx_data_valid``, ``rx_landed*``
     - 370
     - 279
     - 82
     - 30 / 300
   * - ``wb_written*``
     - 358
     - 177
     - 46
     - 30 / 250
   * - ``wb_sent*``
     - 590
     - 720
     - 182
     - 30 / 600
   * - ``hold``, ``flush``, ``stopped``, ``phy_hold``, ``init_done``
     - 574
     - 158
     - 38
     - 30 / 250
   * - ``req_accept``, ``req_tag``, ``log_space``, ``replay_*``, ``scrub_*``
     - 728
     - 475
     - 30
     - 30 / 500
   * - ``resp_taken``
     - 671
     - 591
     - 109
     - 30 / 400
   * - ``r_space``, ``b_space``
     - 218
     - 340
     - 34
     - 30 / 300
   * - ``rst``
     - 829
     - 536
     - 115
     - 30 / 300
   * - ``cmd``, ``req``, ``req_valid``, ``scrub_ready``, ``resp``, ``ce_event``, ``due_event``, ``err_addr`` (out)
     - 376
     - 135
     - 15
     - 0 / 960
   * - ``wb`` (out)
     - 404
     - 293
     - 18
     - 0 / 850

An input budget is the top's share of the period and the rest belongs to the copy. An output budget is the top's share after the copy's pin. We set each input budget at the flat arrival rounded up wherever the copy's own need allowed it (AXI captures, configuration, read data, ``wb_sent*``, ``r_space``). The handshake and recovery inputs arrived late in the flat layout because the fault unit drove them from logic spread over the core, and the copy needs most of the period behind them (``hold`` has to arrive by 158 ps). These get 250 to 500 ps, which the top meets by driving them from flops, as the two-rail recovery and accept controls already require. The reset comes from the top's reset synchronizer and gets 300 ps, since its fan-out tree is now inside the copy.

Every copy output comes from a flop, so the copy keeps only its clock-to-output, the port buffer and the wire to the pin: 181 ps (1,176 - 35 - 960) for the command words, requests, responses and error reports, and 291 ps for the encoded write data. The top's share covers the channel wire (about 12 um), the compare and, for the command words, the cancel into the DFI command register. In the flat layout the worst of these needed 970 ps (command words) and 1,006 ps (responses) from the load, because the compares stood up to 100 um from the interleaved copies. In the channel the compares sit next to the pins, which saves more than the 10 and 46 ps that separate those figures from the budget. The encoded write data has 850 ps to the WB write ports at the west, against 848 ps that the flat layout needed.

Minimum budgets follow the earliest flat arrival at FF, rounded down (10 ps for the AXI captures, 30 ps elsewhere). Outputs get a minimum of 0, so the copy never changes an output before the mean clock arrival plus the hold uncertainty, and the top's registers behind the compares repair any further hold themselves. Peer ports get 900 ps out and 400 ps in, which leaves about 60 ps of channel wire and 100 ps in reserve. Scan ports keep the top's 530 ps in ``func`` and 2 ns in ``shift``, and the reset gets 2 ns in ``shift``.

Power grid
~~~~~~~~~~

M1 and M2 rails feed the rows, M5 straps gather them and M6 straps carry the current to the copy's supply pins. The M6 straps are the pins, over their full length, so the top joins them from its M7 straps wherever those cross. Nothing of the copy's grid lies above M6.

Sign-off feeds the copy at its M6 pins, so the copy's 0.5% (3.5 mV at 0.7 V) covers the rails and straps alone. We measured trial grids on the placed copy with ``analyze_power_grid`` and every M6 strap as a source (``flow/copy/ir_trial.tcl``). The power was the default activity's (20.7 mW, TT), above the flat run's share per copy (7.5 mW in its cells and about 8 mW of its part of the tree, so 16 mW):

.. list-table:: Trial grids on the placed copy (worst drop on VDD at 20.7 mW)
   :header-rows: 1

   * - M5 strap (width / pitch, um)
     - M6 strap (width / pitch, um)
     - Drop
   * - 0.12 / 10.8
     - 0.288 / 10.8
     - 4.53%
   * - 0.12 / 5.4
     - 0.288 / 10.8
     - 2.57%
   * - 0.216 / 5.4
     - 0.288 / 10.8
     - 1.64%
   * - 0.12 / 5.4
     - 0.288 / 5.4
     - 0.91%
   * - 0.216 / 5.4
     - 0.288 / 5.4
     - 0.64%
   * - 0.312 / 5.4
     - 0.288 / 5.4
     - 0.57%
   * - 0.12 / 5.4
     - 0.288 / 2.7
     - 0.80%
   * - 0.12 / 2.7
     - 0.288 / 5.4
     - 0.46%

The worst spot in every trial is in the top rows above the write data pins (x 70 to 90 um), where the encoded write data flops and their port buffers stand densest. Wider M5 straps gain little there, while a closer M5 pitch shortens the rail runs to each strap. We keep M5 at 0.12 um every 2.7 um and M6 at 0.288 um every 5.4 um, which measured 0.46% (3.2 mV) at 20.7 mW. That is within the limit at a power above the flat run's share. With the pins, the grid takes 25% of the M5 tracks and 23% of M6 in the global router's count.

Clock tree
~~~~~~~~~~

The copy builds its own tree from its clock pin with the flat flow's pre-CTS script: clock wire RC of M5, SLVT buffers, and every clock gate over 24 registers cloned by location. Before the tree every gate is swapped from synthesis' ICGx1 in RVT to ICGx2 in SLVT, and the gates' enable nets are repaired for slew and capacitance after the split. The tree builder's dummy loads are left out. After the tree the registers' arrivals, which the top's tree is trimmed to, are (``runs/copy-5.rst``, the frozen RTL):

.. list-table:: Copy clock arrival at its registers (placement parasitics, from the SDC's driver at the clock pin)
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - SS
     - 256.8
     - 227.5
     - 276.1
   * - FF
     - 170.0
     - 149.6
     - 187.0

The pin itself is reached at about 24 ps at SS from the SDC's driving cell, so the copy's own share after its pin is about 232 ps on average and 252 ps at most. Within the 350 ps of ``clk_core`` that leaves the top about 98 ps at SS from its ``clk_core`` port to the copies' clock pins. The budgets in the copy's SDC count from the mean arrival, which makes them independent of the exact figure.

The scan chains keep the flops of one clock net together (one gate's registers, or the ungated ones), each group in serpentine order, so only the hops between groups can need hold repair. The hold repair after the tree may use the hold cells (``HB*xp67``), which the flat flow leaves barred. It added 1,503 buffers on the frozen RTL, where chains by location alone needed 3,116 on the RTL of 96c6328.

Checks
~~~~~~

CI runs the copy through global placement and the early check on it (``make copy-ci``), which holds the copy's SDC to its limits in both modes. The full copy flow and its sign-off (``make copy-signoff``) run outside CI, ahead of the top's tree, because the top's clock and timing views come from the routed copy.
