Integration notes
=================

``ddrc`` is the controller of one DDR5-6800 subchannel. It takes 256-bit AXI4 traffic from the NoC on its south edge and drives one rank of five x8 devices through a DFI 5.0 PHY at 1:4, which abuts the same edge. Inside, the command unit and datapath run as two lockstep copies whose outputs are compared before anything leaves the block. The block is built on two levels: the copy ``ddrc_copy`` is hardened once and placed twice in the top, as ``u_copy_a`` at R0 above the south band and ``u_copy_b`` mirrored (MX) about the compare channel. Chip integration places and connects ``ddrc`` only. The copy's views come with it, for flat timing and hierarchical LVS of the two instances that the top contains.

The block is not signed off. Both levels have been routed and run through sign-off on the RTL of 6fdf1cb: the copy as copy-19 and the top, on copy-19's views, as top20. The RTL of record (dd2a221) changes the command unit, which is inside both copies, so that read streams into a bank index with open rows keep one burst per two cycles. Its layout, ``make signoff`` from a clean checkout (make-signoff-2), has not finished: the copy routed to no violation and its sign-off is open on slack, clocks and electrical as on copy-19, the top's global route stage overflowed 3,819 times at the copies' west edge, and its detailed route stood at 5,789 violations after six of its 30 passes when it was stopped. So no finished layout of the RTL of record exists yet. Every figure names its run, and a figure that the two-level block has not produced yet is marked open.

Hand-off views
--------------

``make views`` writes each level into its own folder, ``build/views/ddrc`` and ``build/views/ddrc_copy``, each with a ``manifest.txt``. The views are built, not committed. They are written from the routed database that each level's sign-off run exported beside its extraction, so they need ``make copy-signoff`` and ``make signoff`` first. A missing input stops the target, and so does an extraction that was taken from another database or is older than the flow's final one.

.. list-table::
   :header-rows: 1

   * - File (``ddrc`` shown, ``ddrc_copy`` alike)
     - Contents
   * - ``ddrc.gds``
     - Layout from the flow's final database. The top's GDS holds both copies.
   * - ``ddrc.lef``
     - Abstract with pins. Every occupied layer is blocked over the whole core.
   * - ``ddrc_ss.lib``, ``ddrc_ff.lib``
     - Timing models at SS and FF in mode ``func``, each written in an OpenROAD session with that corner's Liberty alone, from the functional SDC without ``set_driving_cell``. The top's models are written on the copy's models of the same corner.
   * - ``ddrc.v``, ``ddrc_pg.v``
     - Netlist without and with supplies. The netlist with supplies keeps the taps and fillers.
   * - ``ddrc_ss.spef``, ``ddrc_ff.spef``
     - Sign-off's extraction at SS and FF, with the names of the exported database.
   * - ``ddrc_func.sdc``, ``ddrc_shift.sdc``
     - Integration constraints per mode (``constraints/``).
   * - ``manifest.txt``
     - For each file, its size and source database, the extraction it used, the macro Liberty files, and the commit of the checkout with its state (clean or dirty).

``make views VIEWS_UNROUTED=1`` is a trial on databases without wires. Its models rest on placement estimates, a clock without its tree stays ideal, and it writes no GDS and no SPEF, which the manifest states. The views have been written from the sign-off exports of copy-19 and top20, and in this trial mode on the CI databases of both levels through placement.

Outline and orientation
-----------------------

The block is a rectangle with its pins on the south edge and is placed at R0. The PHY abuts the west part of that edge and the NoC endpoint the east part. Mirroring would reverse the lane order that the PHY expects, and a rotation would move the pins off the abutting edge.

The core is 144.72 um (536 rows) high, fixed by the stack of south band, copy A, compare channel and copy B, and its width holds the whole block at 52%. The die adds a margin of four rows (1.08 um) on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - Die area
     - at most 54,000 um2
     - 59,431 um2 (core 402.5 x 144.7 um)
     - CI flow on the frozen RTL, 2ea1ca5
   * - Aspect ratio
     - about 2.5:1
     - 2.78:1
     - CI flow on the frozen RTL, 2ea1ca5
   * - Copy outline
     - about 255 x 59 um
     - 279.1 x 58.32 um
     - CI flow on the frozen RTL, 2ea1ca5
   * - Routed outline
     -
     - open: not yet measured on the routed top
     -

The LEF of the views gives the exact size and every pin position.

Pins
----

Every signal pin sits on the south edge. The pins take M3, M5 and M7 in turn, each at its layer's minimum width and long enough for its minimum area. The lane groups are spread evenly over the lane slices west of the copies, and the other groups over the south band under copy A. The flow stops if a pitch falls below 0.15 um. Bits ascend west to east, and each lane clock stands at the centre of its group. ``clk_core`` stands in the middle of the AXI B group, under the copies' clock pins.

.. list-table:: Pin groups, west to east
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - lane ``l0``, ``l1``, ``ecc``, ``l2``, ``l3`` (each)
     - ``rclk_<lane>``, ``rst_<lane>_n``, ``dfi_rddata_<lane>[63:0]``, ``dfi_rddata_valid_<lane>``, ``dfi_wrdata_<lane>[63:0]``, ``dfi_wrdata_en_<lane>[3:0]``, ``scan_in_<lane>``, ``scan_out_<lane>``
     - 137
   * - command
     - ``rst_core_n``, ``dfi_address_p0`` to ``p3``, ``dfi_cs_n_p*``, ``dfi_rddata_en_p*``, ``dfi_reset_n``, ``dfi_init_start``, ``dfi_ctrlupd_req``, ``dfi_phyupd_ack``, ``dfi_dram_clk_disable``, ``dfi_init_complete``, ``dfi_ctrlupd_ack``, ``dfi_phyupd_req``, ``dfi_phyupd_type[1:0]``
     - 75
   * - AXI AW
     - ``axi_aw*``
     - 68
   * - AXI W
     - ``axi_w*``
     - 291
   * - AXI B
     - ``axi_b*``, ``clk_core``
     - 13
   * - AXI AR
     - ``axi_ar*``
     - 68
   * - AXI R
     - ``axi_r*``
     - 269
   * - register port
     - ``reg_*``
     - 79
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34

That is 1,582 signal pins. The supply pins are described under Power.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal (0.63 V at SS). Its supply pins are the M9 straps, a ``VDD`` and a ``VSS`` strap 1.6 um wide and 0.4 um apart every 21.6 um, running north to south over the whole core height. Below them an M8 mesh at the same pitch, M7 straps every 10.8 um and a sparse M5/M6 grid carry the current to the rows, the register files and the copies' M6 supply pins.

The SoC must connect every M9 strap along its whole length, with V9 from its grid on the layer above, because sign-off feeds each net over the full length of its pins. The static drop limit is 2% per rail (14 mV at 0.7 V) from those pins to every cell, with 2.0 mW for each register file macro. It is shared between the levels, because their drops add: 1.5% for the top, from its M9 pins to every cell, macro and copy supply pin, and 0.5% inside the copy, from its M6 pins. The SoC's own drop up to the M9 pins is not part of the block's 2%.

.. list-table:: Power and static drop
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Top, static drop on VDD / VSS
     - 1.5%
     - 2.11% / 1.65%, among the lanes' register files at the south edge
     - top20
   * - Copy, static drop on VDD / VSS
     - 0.5%
     - at most 0.26% (1.80 mV) on either net
     - copy-19
   * - Copy, power at TT in the top's workload
     -
     - 20.8 mW
     - copy-19
   * - Block power
     -
     - 93.7 mW
     - top20

The top's drop of top20 is 0.61 points over its share on VDD and 0.15 on VSS, at clock buffers among the lanes' register files (top18: 0.11 to 0.13 points, at a lane's register file). The grid fixes that top13 carried (a copy grid halo of 0.54 um, and M5 stripes every 1.62 um over each register file joined to its M4 bars and the core's M6 straps) took the VSS drop from 110.2% on top12 to 1.63%.

The flat block that preceded the two levels measured 120.6 mW and a drop of 3.46% on VDD, worst at lane ``l2``'s receive macro (run-1). Those figures describe a design that this checkout no longer builds, and they are kept only as a scale for the SoC grid.

Keep-outs
---------

- The abstract blocks M1 to M9 over the core and the south margin, so the SoC routes nothing over the block and reaches the signal pins from the south only. The M9 supply pins are the exception, reached from above.
- The block's signals use M2 to M7 and its grid M1, M2 and M5 to M9. Inside, the copies route on M2 to M6, and the top crosses them on M7.
- No SoC cell may stand inside the die outline. The margin of four rows keeps the block's own cells 1.08 um inside the die edge on every side.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period func / shift (ns)
     - Relation
   * - ``clk_core``
     - SoC PLL, shared with the PHY's DFI clock
     - 1.176 / 10
     - reference for every port except the lane read data
   * - ``rclk_l0``, ``rclk_l1``, ``rclk_ecc``, ``rclk_l2``, ``rclk_l3``
     - PHY, the lane's read strobe divided by four
     - 1.176 / 10
     - asynchronous to ``clk_core`` and to each other, with drifting phase. The words of one burst may arrive up to two core cycles apart between lanes.

Every crossing between a lane clock and ``clk_core`` is a Gray pointer or a held level through a two-flop synchronizer inside the block, so the SoC needs no relation between the clocks. In shift mode all six clocks run at 100 MHz from the tester, and no chain crosses a domain.

Port budgets on ``clk_core`` count from the mean arrival of the clock at the block's registers, not from the pin. The SoC's registers that talk to the block (the NoC endpoint, the PHY's DFI registers and the register master) must therefore be clocked at about the block's mean insertion, or the difference comes off the budgets below. The timing models carry that insertion as the clock pin's tree path. The lane read data is timed against the lane clock at the pin, so the PHY's lane clock and data need no insertion figure from the block.

.. list-table:: Clock insertion
   :header-rows: 1

   * - Clock, where
     - Target at SS
     - Measured
     - Run
   * - ``clk_core``, pin to every register of the block (copies included)
     - 350 ps insertion, 80 ps skew
     - open: not yet measured on the routed top
     -
   * - ``clk_core``, top registers on the placed abstract
     - 
     - 405 ps mean (placement estimates)
     - top-trial-1
   * - ``clk_core``, copy pin to copy registers
     - set by its own trial
     - 268.0 ps mean, 288.6 ps latest, 63.7 ps skew (FF 172.7, 187.4, 44.1 ps), placement parasitics
     - copy-1 (RTL of 96c6328)
   * - lane clocks, pin to capture registers
     - 350 ps insertion, 80 ps skew
     - open: not yet measured on the routed top
     -

On the trial the two trees add up to well over 350 ps, so the top's tree must come down before the insertion from the pin can meet the target (Design review, P2). The flat block had at most 117.0 ps insertion and 52.8 ps skew on the lane clocks after extraction (run-1).

Resets
------

Each domain has its own reset pin, low active (``rst_core_n``, ``rst_l0_n``, ``rst_l1_n``, ``rst_ecc_n``, ``rst_l2_n``, ``rst_l3_n``). A pin is asynchronous, passes a two-flop synchronizer in its own domain and is applied synchronously. A reset therefore takes effect at the third rising edge of its own clock after the pin falls and ends at the third edge after it rises, and its clock must run while the pin is low.

At power-up the testbench holds all six resets low for 10 core cycles with every clock running, releases the five lane resets together and releases ``rst_core_n`` four core cycles later. That is the order we verified, and we recommend it. After a core reset the core resets every lane's write pointers through a handshake with each lane, which waits until every lane has acknowledged and none is in reset, so every lane clock must run after a core reset as well. DRAM commands start once ``dfi_init_complete`` is high.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears the whole core domain. From the fourth ``clk_core`` edge after the fall until the fourth edge after the rise, every ready and valid output and ``reg_ack`` are low and every DFI phase is a deselect. ``dfi_reset_n`` is low from the third edge after the fall until the third edge after the rise. Transactions that were outstanding get no response, so the AXI master must abandon them, as the testbench does. A persistent fault is cleared only by a core reset.
   * - ``rst_<lane>_n``
     - Clears that lane's capture and valid registers only. The core takes it as a lane fault and recovers with no visible error: reads in flight are delayed, never lost or repeated, and no AXI handshake is affected. STATUS shows the lane in reset, and IRQ_STATUS sets lane_fault. Lane resets that arrive within one recovery are merged into it.

The ``resets`` run of the testbench applies each reset alone in mid-traffic and makes an access in the first cycle after each one ends. It passes at the RTL freeze (2ea1ca5) with the other ten bench runs.

Port timing
-----------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. Uncertainty is 35 ps for setup and 10 ps for hold in both modes, and cells and nets carry 5% derates. Delays are in ps from the mean arrival of the named clock at the block's registers, except where the table says at the pin.

.. list-table:: Port budgets by interface
   :header-rows: 1

   * - Ports
     - ``func`` input min / max
     - ``func`` output min / max
     - ``shift`` input min / max
     - ``shift`` output min / max
   * - ``dfi_rddata_<lane>*``, ``dfi_rddata_valid_<lane>`` (``rclk_<lane>``)
     - 80 / 470 at the pin
     -
     - 80 / 470
     -
   * - DFI command, write data and enables, ``dfi_reset_n``, ``dfi_init_start``, ``dfi_ctrlupd_req``, ``dfi_phyupd_ack``, ``dfi_dram_clk_disable``
     -
     - 0 / 420
     -
     - 0 / 420
   * - ``dfi_init_complete``, ``dfi_ctrlupd_ack``, ``dfi_phyupd_req``, ``dfi_phyupd_type``
     - 0 / 420
     -
     - 0 / 420
     -
   * - ``axi_*``
     - 0 / 590
     - 0 / 590
     - 0 / 590
     - 0 / 590
   * - ``reg_*``
     - 0 / 530
     - 0 / 530
     - 0 / 530
     - 0 / 530
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 0 / 530
     - 0 / 530
     - 0 / 2,000
     - 0 / 2,000
   * - ``scan_in_<lane>``, ``scan_out_<lane>`` (``rclk_<lane>``)
     - 0 / 530
     - 0 / 530
     - 0 / 2,000
     - 0 / 2,000
   * - ``rst_core_n``, ``rst_<lane>_n`` (own clock)
     - asynchronous, at most 600 to the first synchronizer stage, no hold check
     -
     - 0 / 2,000
     -
   * - ``scan_en``, ``test_mode``
     - held 0
     -
     - held 1
     -

In ``shift`` the tester drives each reset in step with its own clock, because ``test_mode`` bypasses the synchronizers. The lane read data keeps its functional budget in ``shift`` but counts from the lane tree's mean arrival there.

The SDC files take each mean arrival from ``at_mean_arrival`` of the sign-off tool's own SDC helper (``/opt/signoff/sdc.tcl``), which they source. A SoC timing run that does not have it must replace each ``at_mean_arrival`` with the clock and a reference register of its own choice.

Scan and test mode
------------------

There are 21 chains. ``scan_in[15:0]`` and ``scan_out[15:0]`` are the 16 chains on ``clk_core``: chains 0 to 4 run through copy A, 5 to 9 through copy B and 10 to 15 through the top's own core registers. Each lane has one chain on its own clock (``scan_in_<lane>``, ``scan_out_<lane>``). No chain crosses a clock domain, and none ends on a synchronizer's first stage.

- Shift: ``scan_en`` and ``test_mode`` high, all six clocks at 100 MHz.
- ``test_mode`` high bypasses the reset synchronizers, so each reset pin acts directly.
- ``scan_en`` high enables every clock gate. In a capture cycle the gates follow their functional enables.
- The scan flops have only an inverted output, so a flop's scan output is its inverted state. ATPG takes the order and polarity of each chain from ``ddrc.v``.
- Only ``func`` and ``shift`` are constrained. A capture cycle (``test_mode`` high, ``scan_en`` low) has no SDC of its own.

.. list-table:: Chains
   :header-rows: 1

   * - Figure
     - Measured
     - Run
   * - Chain lengths on the two levels
     - 2,700 flops in each of chains 0 to 9 (five in each copy), 2,042 in each of chains 10 to 15 (top), 107 in each lane chain, which inverts; 39,787 scan flops in all
     - top20, ``make check-scan`` in sign-off's fault run
   * - Shift through every chain of the routed netlist
     - 128 bits through each of the 21 chains with no error, at 100 MHz, on top20's routed netlist with both copies' routed netlists
     - top20, ``make check-scan`` in sign-off's fault run
   * - Flops in one copy (five chains)
     - 13,500
     - copy-19

Timing views and estimates
--------------------------

The models describe mode ``func`` at SS (0.63 V, 100 C) and at FF, one corner each. Mode ``shift`` has no model and is timed with ``ddrc_shift.sdc`` on the netlist and SPEF. ASAP7 has one set of extraction rules, so both SPEF files come from the same rules. The top's models take each copy from the copy's own model, so paths inside a copy enter them only as the copy's port arcs.

These figures are estimates:

- Every path through an RX or WB macro pin, because the register files have one typical Liberty view that is loaded at SS and at FF alike. Sign-off derates them by 10%. The ports reach the macros only through registers, so no port arc of the models runs through a macro, but the internal slack figures do.
- Power and static drop, which take 2.0 mW for each macro.
- Every figure of the top that was taken on the copy's placed abstract (top-trial-1), and every figure from placement estimates.
- The copy's figures of copy-1 to copy-4, which are from the RTL before the freeze (96c6328).

In the trial mode a clock without its tree stays ideal, so the models of a placed database leave insertion out of their clock-to-output figures. The copy's model still reports the unbuffered clock net as its clock pin's tree path, and the top's model then gives the scan outputs that leave the copies (``scan_out[9:0]``) a clock-to-output earlier than the clock edge. Trial models serve to check pins and corners only.

Known misses
------------

Each row stands in ``signoff/pending`` with its figure, or in the status of the README. Both levels' rows are of 6fdf1cb's RTL, on copy-19 and top20.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Top: slack
     - Setup is -287.1 ps at SS from ``u_copy_b/resp[218]`` into ``u_copy_b/resp_taken`` (721 of 30,271 endpoints, TNS -36.2 ns), and met at TT and FF. Output setup is -66.3 ps at ``scan_out[0]``. Hold is -80.8 ps at FF in both modes on a scan hop between two flops of the AXI port whose clocks arrive 142 ps apart, and -47.3 ps at SS in mode ``shift`` from ``rst_core_n`` into its reset synchronizer. The loop from the copies' responses through the response compare into their ``resp_taken`` sets the clock: the copy's own arcs take 982 ps of the 1,141 ps cycle.
     - top20
   * - Top: routing and LVS
     - The detailed route ended after 30 passes with 4 M6 shorts, all on one net, ``u_wbuf/net20402``, which lies on copy B's VSS and VDD straps just inside its west edge. LVS reads one short from VDD to VSS through that net. The global route stage left 37 congested gcells, 28 of them in a column at x 340 to 356 um.
     - top20
   * - Top: electrical and clocks
     - 238 pins are over the slew limit at SS, 55 at TT and 60 at FF, worst 482 ps in the deskew unit. Clock slew reaches 198.2 ps at TT (169 of 12,787 clock pins over 60 ps), and the port registers' skew is 104.0 ps at SS against 58.8 ps.
     - top20
   * - Top: static IR drop
     - VDD 2.11% and VSS 1.65% against 1.5%, among the lanes' register files.
     - top20
   * - Top: ``clk_core`` insertion through either copy
     - 497.3 ps at SS and 358.8 ps at FF with 172.4 and 140.3 ps of skew, against 350 and 80 ps, from the flat clock script on the extracted top. The five lane clocks pass.
     - make-signoff-1 (top20's layout)
   * - Top: flat timing through both copies
     - Setup -297.5 ps at SS (3,574 endpoints) and hold -80.8 ps at FF (155 endpoints) in the functional mode, hold -46.4 ps at SS and -59.3 ps at FF in the shift mode.
     - make-signoff-1 (top20's layout)
   * - Levels: the copy's sign-off PASS that the top needs
     - The copy's sign-off ends without a PASS. Routing, LVS, DRC, IR, equivalence and rtl pass, and slack, electrical and clocks (8 clock pins over 60 ps at TT) are open.
     - copy-19
   * - Copy: slack
     - Output setup is -115.1 / -56.4 / -23.1 ps at SS / TT / FF (``resp[109]``, 244 outputs at SS). Setup on registers and inputs is -88.4 ps at SS (the front end's request record into the write data encode, 1,608 endpoints). Hold is met (+8.6 ps). Each response data bit crosses the copy from the R data registers to its pin.
     - copy-19
   * - Copy: electrical
     - 7 pins over the 320 ps slew limit at SS (369 ps) and 5 at FF.
     - copy-19
   * - Copy outline
     - 291.1 x 58.32 um against about 255 um
     - copy-19
   * - Die area and aspect ratio
     - 61,438 um2 against 54,000 um2, 2.88:1 against about 2.5:1
     - top20
   * - Single points of failure (design review P1)
     - An upset on the stopped, request accept, response taken or replay rail stops the block as a persistent fault. The fault unit's sequencer state, the retry log's arrival-order list and allocation stage and the W strobes are single. The flush and hold rails cost one recovery in every case of the RTL bench, including the hold items under random traffic (``runs/ports-3.rst``).
     - ``upsets`` and ``traffic`` bench runs

Until these are closed the views carry the misses of the database they were written from, and the SoC should treat every timing figure in them as provisional.
