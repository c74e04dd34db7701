Design review
=============

The plan was reviewed before design work by engineers who had no part in it and were given only the requirements and the plan. Each finding below comes with the concrete case that failed, and the plan was changed before the RTL was written. A second review of the plan added cases C1 to C6. Runs are named by their testbench plusargs (``+test=NAME``) or their make target.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With byte, burst column, bank group, 64 consecutive bursts share one bank group and are spaced by tCCD_L (17 nCK): about 420 against the 200 target, writes worse.
     - serious
     - Address map byte, bank group, burst column, bank, row, so a stream rotates over eight groups at tCCD_S.
     - ``workload`` (``burst_cycles_x100``), DRAM model checks tCCD_S, tCCD_L, tCCD_L_WR
   * - R2
     - AR1 (ID 7, row miss) then AR2 (ID 7, row hit): FR-FCFS issues AR2 first and its data leaves first.
     - serious
     - Column commands of same-ID reads issue in arrival order; row commands may go early. B of one ID in AW order.
     - ``ordering``, ``make model``
   * - R3
     - A one-byte write: nothing joins the new byte in the WB with the old burst arriving 35 to 40 cycles later.
     - serious
     - W staging buffer in each copy; partial bursts wait there for their merge read; WREADY falls when it is full.
     - ``partial``
   * - R4
     - All-bank refresh every 3.9 us costs about 276 of 3,315 cycles, about 218 against 200.
     - moderate
     - Same-bank refresh postponed away from the bank index in use; the figure includes refresh.
     - ``workload``
   * - R5
     - The east held about 90% of the logic while the band between RX and WB rows stayed empty.
     - serious
     - Retry log, scrub, registers and write data compare in that band; regions sized from unit areas.
     - trial placement density map, ``make check-floorplan``
   * - R6
     - A WR starting on p3 is cut only in its second half, so the DRAM writes a wrong column.
     - moderate
     - Two-cycle commands start only on p0 to p2 (column commands on p0, row commands on p2).
     - ``faults`` (command mismatch), DRAM model incomplete-command assertion
   * - R7
     - One flipped bit in a WB slot reaches the DFI register; the replay rewrites the same bad slot and the second mismatch stops the unit.
     - serious
     - Eight SEC correctors between the WB read port and the DFI write data register.
     - ``faults`` (point 5, WB word)
   * - R8
     - A WB read slot upset sends another write's valid data; a Gray pointer upset shifts one lane for good.
     - serious
     - Burst address folded into the check bits; RX and WB slots generated in both copies and compared; a pointer step larger than a core cycle allows is a lane fault.
     - ``faults`` (points 6 and 7)
   * - R9
     - A write data mismatch left nothing to re-encode once the master moved on.
     - serious
     - The W staging buffer keeps each beat until its encoded form passed the compare.
     - ``faults`` (point 3)
   * - R10
     - With BREADY low, a replayed write could send a reused WB slot's data, and a re-issued read could return newer data.
     - serious
     - Retry log phases (queued, issued, landed or merged, done); recovery replays only queued entries and delivers landed reads from the RX.
     - ``faults`` (R and B back-pressured, same-burst read then write), ``make model``
   * - R11
     - ``rst_l2_n`` in mid-traffic jumps l2's pointer, deskew loses alignment and recovery waits for dropped data.
     - serious
     - A lane reset clears only capture and valid registers and raises a lane fault; the core drains, resets every lane's pointers by handshake and reissues the lost reads.
     - ``resets``
   * - R12
     - 16 queued plus 32 reads held under R back-pressure need 48 log entries, against about 38.
     - moderate
     - QUEUE_DEPTH + 32 entries; acceptance stalls when full.
     - ``backpressure``
   * - R13
     - An RVT clock tree reaches about 365 ps of insertion against 350.
     - serious
     - LVT or SLVT tree buffers and ICGs, M5 clock wire RC, root near the centre of the edge.
     - clock tree run, ``make clock-report``
   * - R14
     - Placement adds 10k or more instances to the synthesized count; 50,000 cannot be met at QUEUE_DEPTH 12.
     - moderate
     - Budget placed instances (70k to 75k expected); set QUEUE_DEPTH at the first synthesis.
     - first synthesis and placement counts by unit (``plan.rst``, Size)
   * - R15
     - 1,176 - 35 - 110 - 32 ps left 999 ps before skew and OCV.
     - moderate
     - Budget about 850 ps of logic and wire; judge trial placement with propagated clocks and sign-off derates.
     - trial placement timing at SS (``runs/``)
   * - C1
     - A bit flip in the single DFI command register after the compare sends a WR to another burst with no error.
     - serious
     - DFI command, data-enable and write data output registers are three voted copies, kept apart by synthesis.
     - ``faults``; netlist register count of ``ddrc_dfi_out``
   * - C2
     - A mismatch five cycles after a WR: step 3 precharges at once and the copies lose the pending write; a cancelled word could carry an earlier RD's enable.
     - serious
     - Data enables and slots move at issue into a voted delay line outside the copies; recovery drains it and waits for tWR and tRTP before precharging.
     - ``faults`` (mismatch right after a WR), ``make model``
   * - C3
     - An upset in one copy's captured AW, AR or W staging entry leaves no good copy to replay from, and the mismatch comes back after every recovery.
     - serious
     - Parity made at the pins is stored with each entry and checked where the front end reads it. The copies exchange the entries they read through registered ports, and a copy whose entry fails takes the other copy's and writes it back. An AW or AR head is replaced before it is used, and a W byte after its half has disagreed at the write data compare, so that the recovery re-encodes good data.
     - ``upsets`` (points 8, 9 and 10 in each copy)
   * - C4
     - A scrub write-back of old data lands after a newer client write to the same burst.
     - serious
     - Scrub read and write-back are one read-modify-write request in the queue and retry log, held in order with every other request to that burst.
     - ``ecc`` (scrub racing a client write), ``make model``
   * - C5
     - An upset in the single WB write slot register writes X into Y's slot; the compare passes.
     - serious
     - Both copies' slots are registered at the memory, and the write is enabled only when they agree.
     - ``faults`` (point 3); a slot disagreement after the compare has no injection point, so the slot check is exercised only by the unit's own scratch bench, which is not kept
   * - C6
     - A one-step upset of lane 0's write pointer misaligns that lane for good.
     - serious
     - Two write pointers per lane compared on the lane clock; the Gray pointer moves only when they agree, otherwise the lane stops and raises a lane fault.
     - ``lanes``, ``faults`` (point 7)
   * - P1
     - Partition review: one upset outside the copies reaches both alike. TIMING0 flipped in ``cfg_q`` (tRCD 15 to 7, tRP 14 to 6) is taken by both copies until scrub repairs it, their command words agree and the DRAM sees tRP violated. A one-cycle ``flush`` clears both copies' bank state with rows open, and PREab violates tWR and tRAS.
     - serious
     - Each copy (and the DFI output) takes the configuration words with their check bits, corrects them and registers the fields. ``cfg_error`` from both copies stops the block. Recovery, accept, log-space and scrub controls leave the fault unit as two rails from separate registers, a rail disagreement is a mismatch, and a cycle in which the registered rails disagree accepts and takes nothing. The command compare reads slot, tag and address fields only with their valid bit. The events from the other units reach the copies as two rails as well. Every copy input from one source is listed below. Recovery from one wrong rail works for ``flush`` and ``hold`` only (below), and the other controls end in a persistent fault.
     - injection points 11 and 12 (``upsets``); netlist count of the rail registers
   * - P2
     - Partition review: a top tree built on the placed copy sees no insertion inside it, so the routed copy's registers arrive about 180 ps after the top's and top-to-copy paths miss hold at FF.
     - serious
     - The copy builds its own tree and its insertion is measured on its own trial (``runs/copy-1.rst``: 252 ps mean, 273 ps latest at SS). The copies' clock pins leave the macro tree and hang on one buffer on the channel's centre line, fed through delay buffers trimmed to the top registers' mean arrival less that insertion (``flow/copy_clock.tcl``). The top's tree waits for the routed copy's views.
     - open: the trim ran on the placed abstract (``runs/top-trial-1.rst``, pins 233 ps against a target of 225 ps); the flat clock report and flat hold at FF after the top's tree have not run
   * - P3
     - Partition review: a 1.2% share for the top where the same grid measured 3.46% flat.
     - serious
     - The limit is shared 1.5% (top) and 0.5% (copy). The copy's grid was measured on trials before routing (M5 every 2.7 um, M6 every 5.4 um: 0.46%, ``runs/copy-1.rst``). The top's M7 straps (10.8 um) join the copies' M6 supply pins and the M9 straps are its pins.
     - open: top20's sign-off reads 2.11% on VDD and 1.65% on VSS against the top's 1.5%, among the lanes' register files, and copy-19's at most 0.26% against 0.5% (``runs/top-route-7.rst``, ``runs/copy-19.rst``)
   * - P4
     - Partition review: a copy routed or strapped on M7 leaves the top no layer to cross it.
     - moderate
     - The copy's lock sets M6 as its top signal and supply layer; its floorplan check reads both. The top crosses the copies on M7. The global router blocks the layer above a block's highest obstruction, so the top's global route reads the abstract without its M6 obstruction and puts its own M6 obstruction over each copy. The detailed route gives the copies' master the abstract's M6 obstruction back, which leaves the copy's west 1.08 um open on M6, where the copy routes no signal on M6.
     - copy floorplan check (``routing_layers``, ``supply_layers``); the top's global route reached M7 over copy A but still overflowed horizontally (``runs/top-trial-1.rst``); on top20 the macros check passes with the abstract's M6 obstruction on the routed master, and the detailed route left 4 M6 shorts of one net just past the open strip at copy B's west edge (``runs/top-route-7.rst``); make-signoff-2, on the RTL of record, overflowed 3,819 times in the top's global route, 3,372 of them in gcells over the copies' west 26 um that have no horizontal capacity, where the top's nets between the cells west of the copies and the channel ran across the copies (``runs/make-signoff-2.rst``)
   * - P5
     - Partition review: a 12 um band at 66% and a stack of 147 um in a 144.7 um core.
     - moderate
     - Copies of 58.32 um, a channel of 18.36 um and a band of 9.72 um fill the 144.72 um core (top20). On the earlier floorplan of top-trial-1 (channel 12.96 um, band 14.85 um) the band held 37.4% and the channel 45.7% of their area after placement.
     - top floorplan check (``copy_placement``, band and channel density), ``runs/top-trial-1.rst``; on make-signoff-2 the top's cells in the channel at x 130 to 150 um, just east of its west mouth, came to 227.8 um2 at the tree against 110.4 um2 on make-signoff-1, and the global route overflowed over the copies beside them (``runs/make-signoff-2.rst``)

Copy inputs from one source
---------------------------

Finding P1 asks, for every input of ``ddrc_copy`` that comes from one source outside the copies, either two rails or the reason why one upset there cannot reach the DRAM or the AXI port undetected. The AXI requests are captured once for each copy and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Input
     - Source
     - Treatment
   * - ``cfg_word``, ``cfg_check``
     - ``ddrc_regs``
     - Corrected in each copy. Two flipped bits in one word raise ``cfg_error`` in both copies, and the block stops.
   * - ``flush``, ``hold``, ``stopped``, ``req_accept``, ``log_space``, ``resp_taken``, ``scrub_valid``, ``replay_valid``
     - ``ddrc_fault``
     - Two rails, each from its own registers and last gates, compared in every cycle.
   * - ``req_tag``, ``replay_req``, ``replay_tag``, ``replay_data_ready``
     - ``ddrc_fault_log``
     - Two nets from one set of log registers. An upset on one net reaches one copy, whose command word then differs. An upset in the registers themselves is the log's case (W1, W2, injection points 13 to 15).
   * - ``scrub_addr``
     - ``ddrc_fault``
     - One register. A scrub is a read-modify-write that writes back only the burst it read, corrected, in order with every request to that burst, so a scrub of a wrong burst changes no data.
   * - ``rx_data``
     - ``ddrc_deskew``
     - Code words with the burst address and beat folded into the check bits. One flipped bit is corrected in both copies. Data read from a wrong beat of the right slot, or from a slot that holds a burst whose address differs in one or two bits, decodes as uncorrectable and is answered SLVERR. A burst that differs in more address bits can decode clean, so such a wrong slot is open.
   * - ``rx_data_valid``
     - ``ddrc_deskew``
     - Removed. The copies decode on their own tokens, and the assertion that read it now checks the decode against the copy's own RX reads.
   * - ``rx_landed``, ``rx_landed_slot``
     - ``ddrc_deskew``
     - Two rails from the output registers, compared into ``source_differ``. Open behind them: the landed count and the synchronized pointers are single, so an upset there still gives both copies an early or misnamed landing. The old contents then fail the address check only when their burst address differs from the expected one in one or two bits. Otherwise they can be returned as good data. A second landing unit would be needed.
   * - ``rx_next_slot``
     - ``ddrc_deskew``
     - Removed. A copy takes the lowest free RX slot and counts its own plain read landings, so it reloads nothing from the RD count.
   * - ``wb_written``, ``wb_written_slot``, ``wb_written_half``
     - ``ddrc_wbuf``
     - Two rails from the output registers. The write enable and the two slot registers behind them are checked against each other (C5), so an upset there stops the write.
   * - ``wb_sent``, ``wb_sent_slot``
     - ``ddrc_dfi_out``
     - Two rails from the output registers. The sent tap is voted in the delay line, but the queue of WB slots behind it is single, so an upset in a queued slot reaches both rails alike. The WB correctors fold the burst address, but the data of a wrong slot reads as uncorrectable only when its burst address differs in one or two bits, and B is already OKAY. Open.
   * - ``phy_hold``, ``init_done``
     - ``ddrc_dfi_out``
     - Two rails, each its own register. ``init_done`` rail B keeps its own state. ``phy_hold`` rail B is loaded from the single PHY update state, so an upset in that state reaches both rails alike and is open.
   * - ``refresh_sent``, ``refresh_sent_all``, ``refresh_sent_index``
     - ``ddrc_dfi_out``
     - Two rails from the output registers, decoded from the voted command registers, so an upset in one of the three is outvoted.
   * - ``r_space``, ``b_space``
     - ``ddrc_axi_port``
     - Two rails from the output registers. The R and B queue counts behind them are single, so an upset in a count reaches both rails alike. Open.
   * - ``state_q`` of the recovery sequencer, ``stopped_q``, ``flushed_q``, the probation and the marks of a copy that acted alone
     - ``ddrc_fault``
     - Known single point. These registers sit ahead of every rail, so an upset in them reaches both copies alike, for example a jump into ``FLUSH`` without a drain. Not covered.
   * - ``rst``
     - ``ddrc_reset_sync``
     - A reset pulse resets the whole core domain together, which the ports show as a core reset. Not covered further.
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - pins
     - Held by case analysis in functional operation. No register of the block drives them.

One wrong rail for one cycle, injected at point 12 in mid-traffic, gives the outcomes below in the ``upsets`` run (seed 1, assertions on). The copies' read checks follow their own RX reads, so a copy that acted alone no longer trips them.

.. list-table::
   :header-rows: 1

   * - Control
     - Rail A (copy A acts alone)
     - Rail B (copy B acts alone)
   * - ``flush``
     - One mismatch, one recovery, no visible error, also while the merged halves of six partial writes are being written (7 offsets).
     - As rail A.
   * - ``hold``
     - One mismatch, one recovery, no visible error, also while six full reads are being delivered and their RX slots freed (6 offsets), with seeds 2 and 3, and with the other copy picking a REFsb or REFab in the held cycle or the cycle before.
     - As rail A.
   * - ``stopped``
     - Persistent fault after two mismatches. Every open request is answered SLVERR.
     - As rail A.
   * - ``req_accept``
     - Persistent fault after two mismatches. Before the stop's response path was fixed, an R burst ended early here (RLAST on beat 14 of 16).
     - Persistent fault after three mismatches and two recoveries. The mismatch comes back after each recovery, and the third one falls in the probation after a recovery. Before probation this case gave 103 recoveries and ten transactions that never completed.
   * - ``resp_taken``
     - Persistent fault after two mismatches. The copy that acted alone is not followed after the stop, so every R burst keeps its length.
     - As rail A.
   * - ``replay_valid``
     - Persistent fault after two mismatches, in the replay of a request compare injection.
     - As rail A.

Every case is detected, and none breaks a DRAM timing rule. A wrong ``flush`` or ``hold`` rail leaves no state that is in use in one copy alone after the recovery (microarchitecture note, Two-rail controls), and the ``traffic`` run injects the hold rail under random traffic. The persistent-fault outcomes are the ones that the interface specification gives for controls 2 to 5. The rails of the events from ``ddrc_deskew``, ``ddrc_wbuf``, ``ddrc_dfi_out`` and ``ddrc_axi_port`` have no injection point yet, so their compare is not exercised by any run.

Weaknesses found during implementation
--------------------------------------

These were found while the units were reworked for size. W1 and W2 are fixed in the RTL and W3 is closed by the protocol model; each row names its covering run.

.. list-table::
   :header-rows: 1

   * - Key
     - Failing case
     - Severity
     - Status
   * - W1
     - An upset in the retry log's read index or read pipeline registers, which carry no check bits, replays a wrong entry. A one-hot index that loses its bit reads an all-zero word, which is a valid code word.
     - serious
     - Fixed. Every register of the read pipeline, the read index among them, is held three times and voted where it is read, the one-hot index is decoded from the voted index, and the word keeps its check bits up to the corrector, so one upset is corrected in place. Folding the tag into the check bits was not taken because it only detects, and an index with two bits set reads the OR of two entries, which the code need not flag. The phase bits, whose three copies synthesis had merged, are now kept apart. Covered by ``upsets`` (point 13 on the read index and point 14 on the corrected entry, each in traffic and in a replay).
   * - W2
     - The WB slot match that marks write data ready reads the slot and write bits of the retry log without correction, so an upset there can release the wrong burst's data.
     - serious
     - Fixed. The write flag and WB slot of each entry have four Hamming check bits of their own, and the match uses the corrected bits. Covered by ``upsets`` (point 15 on a slot bit and on the write flag).
   * - W3
     - Recovery waits in its lost-reads phase until every lost read has been sent again and has left as a RD before it returns to the drain for a lane reset that arrives after the flush. The protocol model's rule M8 returned at once, and the wait was argued in the microarchitecture note (Recovery) but not model-checked.
     - minor
     - closed. ``messages.m`` has the three replay passes and the wait as the fault unit runs them, and passes ``make model`` with ownership, data, order, progress and every cover checked, the wait included. M8 now states the RTL's rule. M9 shows that a return at once from that phase drops a lost read. The ``resets`` run covers the merge, but no run aims a lane reset at the lost-reads phase yet (testbench case M9 of the protocol models).
