Microarchitecture
=================

This note fixes how the units of ``ddrc`` talk to each other, cycle by cycle. The ports and types are in ``rtl/ddrc.sv`` and ``rtl/ddrc_pkg.sv``. The external behaviour is in ``interface.rst``.

Conventions
-----------

- Every output of ``ddrc_copy`` comes straight from a register. ``cmd.rx_read`` and ``resp.r_valid`` have registers of their own in the R builder, loaded with the product of the stage valid bit and the stage field one cycle ahead, so they add no cycle. The fault unit compares the two copies' registered outputs in the same cycle and acts on the result in that cycle.
- Two compare results go back into the copies combinationally in the same cycle: ``req_accept`` (the request of this cycle was logged) and ``resp_taken`` (the response and ready outputs of this cycle passed the compare). Like every control that both copies act on, each leaves the fault unit as two rails (see Two-rail controls). Everything else that the copies learn from outside arrives as a registered event (``rx_landed``, ``rx_data``, ``wb_written``, ``wb_sent``, ``refresh_sent``) one or more cycles after it happened, and every such event except ``rx_data`` also arrives as two rails.
- Events that come from outside the sphere of replication are the only thing that advances a copy's record of what has left the block. A copy never assumes that a command word, a write or a response left: it learns it from an event. This is what lets recovery keep the front ends and only reset the command units.
- All resets are synchronous and active high inside the block (``rst`` from ``ddrc_reset_sync``).
- Lane index 0 to 3 is the data lanes ``l0`` to ``l3`` and index 4 is ``ecc``. A 320-bit lane word is lane-major: bit ``64*lane + 8*beat + i`` is bit ``i`` of beat ``beat`` on that lane. Beat ``8*half + beat`` of the burst has data byte ``lane`` on lanes 0 to 3 and its check byte on lane 4. AXI data byte ``4*beat + lane`` of a 256-bit beat is that byte of DRAM beat ``8*half + beat``, where ``half`` is AXI address bit 5.

Configuration
-------------

``ddrc_regs`` stores every read-write register with seven check bits of a (39,32) SEC-DED code and scrubs one register per cycle. Data bit ``i`` has the ``i``-th seven-bit column of weight three, in ascending order, and check bit ``j`` the unit column ``j`` (``cfg_code`` in ``ddrc_pkg``). The eight words that the copies use leave the register port as stored, on ``cfg_word`` with their check bits on ``cfg_check``:

.. list-table::
   :header-rows: 1

   * - Word
     - Register
   * - 0
     - CTRL
   * - 1 to 6
     - TIMING0 to TIMING5
   * - 7
     - DFI_TIMING

Each copy corrects the words in its own ``ddrc_copy_config`` and registers the fields (``cfg_t``, laid out by ``cfg_fields``) before any unit reads them. The DFI output has a corrector of its own. An upset in a stored word, or on the wires to one copy, is corrected on the way in, and the scrub repairs the stored word within one pass of the eleven registers. The fault unit and the register port read their own fields (scrub, interval, INJECT, IRQ_ENABLE) straight from the stored registers.

A syndrome that is neither zero nor a single column comes from at least two flipped bits. The corrector then raises ``cfg_error``, a register output of the copy, which the fault unit treats like the other compared outputs:

- Raised by one copy alone, it is a mismatch and a recovery runs, because only an upset inside that copy can cause it.
- Raised by both, it stops the block as a persistent fault and reports an uncorrectable error. Two upsets in one word are beyond the single-upset model, and the timing that both copies use may then be wrong.

Request path
------------

``ddrc_axi_port`` has two capture registers per AXI channel, one for each copy, marked ``keep``, each behind a clock gate of its own (``ddrc_clock_gate``). Parity (one bit over AW and AR fields, one bit per W byte) is made from the pin values and captured with them. A copy's ready output in cycle ``t`` (``resp.aw_ready``, ``w_ready``, ``ar_ready``) passes the response compare, is registered into the ready pin in ``t+1``, and a transfer in ``t+1`` is presented to the copies as ``aw_valid`` (``w_valid``, ``ar_valid``) in ``t+2``. A copy must accept everything that it has made ready for, so its intake keeps two entries of room behind each ready.

``ddrc_frontend`` splits each AXI transaction into burst requests (``breq_t``), one per 64-byte burst that the transaction touches, in address order. A FIXED read gives one request for all of its beats (AXI4 allows at most 16); a FIXED write gives one request per beat, each a partial write. A WRAP write that comes back into its first burst adds its wrapped beats to that burst's request, so a write to one burst is always one request. A read request lists its beats (``offset``, ``size``, ``beats``, ``hold_half``); ``hold_half`` is set when a WRAP container is under 64 bytes or the burst is FIXED. W beats are gathered into the W staging buffer. It has eight beat slots, each holding one 32-byte half with its strobes, and eight burst records that point to them. A write burst becomes a request only when all of its beats are in staging, so ``partial`` (strobes not all set over the 64 bytes) is known. Each write request takes a free WB slot at that moment. A scrub request takes a WB slot and a record with no beat slots.

Eight slots is the number that one W beat per cycle needs. A slot stays in use until the written report of its half, and the ready decision that lets a new beat into it comes three cycles before that beat arrives:

.. list-table:: Life of a beat slot, first half of a full write
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``w_ready`` decided from the free slots, frees of this cycle included
   * - 3
     - beat arrives and is stored
   * - 4
     - second half arrives, the burst closes and loads the request register
   * - 5
     - request accepted, half encoded
   * - 6
     - write data compare, WB write stage
   * - 7
     - WB written
   * - 8
     - ``wb_written`` frees the slot for the decision of this cycle

The second half runs one cycle later. With one beat per cycle, eight slots are therefore in use at any time, and a partial write holds both of its slots until its merged data is written. The data is only read through one multiplexer, which the encoder owns. The address check bits of the encoded half are made from the record's burst address.

A copy presents ``req_valid`` and ``req`` only when ``log_space`` and its command queue's ``enq_space`` are both high. A plain read is loaded into the request register only while ``enq_read_space`` is high, which needs two more free entries than ``enq_space``. Reads that wait for RX slots therefore cannot fill the queue ahead of a write. With at most 28 RX slots and 15 queue entries, they also leave the retry log (48 entries) room for a write. The fault unit compares ``req_valid`` and ``req`` of the two copies. If they agree and the request is valid, it is logged at tag ``req_tag`` and ``req_accept`` is high in the same cycle; both copies then enqueue it with that tag. If they disagree, nothing is accepted and recovery starts.

A full write burst is encoded as soon as its request is accepted (one half a cycle, so two cycles) and offered to the write data compare as ``wb``. When the encoder is still busy with another half in the accept cycle, the first half is planned for the next cycle while the request is presented, and is dropped there if the request was not accepted. A stream that falls behind this way holds each slot a cycle longer, so ``w_ready`` soon leaves a gap, and the stream is back in phase after it. A partial write or a scrub waits in staging for its read-modify-write read.

Captured entry parity
---------------------

We keep the parity of every captured AW, AR and W entry with the entry in each copy and check it where the front end reads the entry. A copy whose version fails takes the other copy's version, so a single upset in a captured entry costs at most one recovery. The copies show each other what they read through three pairs of ports, which ``ddrc`` wires from ``u_copy_a`` straight to ``u_copy_b`` and back:

.. list-table::
   :header-rows: 1

   * - Ports
     - Type
     - Carries
   * - ``peer_aw_out``, ``peer_aw_in``
     - ``axi_addr_t``
     - position 1 of the AW intake queue
   * - ``peer_ar_out``, ``peer_ar_in``
     - ``axi_addr_t``
     - position 1 of the AR intake queue
   * - ``peer_w_out``, ``peer_w_in``
     - ``staged_beat_t``
     - the staging half read for the encoder in the previous cycle, data and byte parity

Every output is a register and every input goes straight into a register, because these nets cross the compare channel. The parity is even, so an AW or AR entry passes when the XOR of all its bits, parity included, is zero, and a staged byte passes when its eight bits and its parity bit XOR to zero. Packed as ``axi_addr_t``, an AW or AR entry is 55 bits, with the parity in bit 0, burst in 2:1, size in 5:3, length in 13:6, address in 46:14 and ID in 54:47.

The AW and AR intake queues work as follows:

- A queue has three positions. Entries move down one position per cycle towards the head (position 0), and a new entry always enters at position 1 or above, so a request reaches the head two cycles after it is presented to the copy, one cycle later than in a plain queue.
- When an entry moves to the head, the copy also registers the other copy's position 1 (``peer_head``). From then on each copy holds both versions of its head.
- The front end reads its own head if it passes parity. Otherwise it reads ``peer_head`` if that passes, and writes it over its own head.
- The cycle in which the head is taken never depends on the other copy. An upset in ``peer_head`` or on the wires between the copies is then harmless unless the own head also fails. If the copies waited on each other, such an upset could let one copy's intake run a cycle ahead, and recovery keeps the front ends, so the copies would never agree again.

The W staging buffer stores one parity bit per data byte, written with the byte under its strobe. The check runs on the encoder's read, which serves full writes, merges and the re-encoding after a recovery alike:

.. list-table:: Parity check of one staged half
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - half read for the encoder, the bytes under its strobes checked, the half registered into ``peer_w_out``
   * - 1
     - encoded half at the write data compare; the other copy's half is registered
   * - 2
     - bytes that failed here and passed in the other copy are rewritten from the other copy's half

The encoder path is not lengthened. A failing byte therefore reaches the write data compare and disagrees, and the recovery re-encodes the half from the rewritten slot. The rewrite shares the staging write port, so it waits for a cycle without a W beat, and a beat into the same slot cancels it. For a half that disagreed the wait is short, because W beats stop when ``hold`` rises, and no beat can enter its slot, which stays in use until the half is written.

When both versions fail (two upsets), nothing is rewritten. Each copy goes on with its own entry, the copies disagree at the request or write data compare, and the entry that caused it is still there after the flush. The mismatch comes back right after the recovery, before any progress, and the block stops as for a persistent fault (see Recovery). The strobes carry no parity, and neither do the transaction tables, which take the ID and length from the capture register rather than from the queue. An upset there is seen only by the compares.

Command unit
------------

``ddrc_cmd`` holds ``QUEUE_DEPTH`` entries. Each entry is a ``breq_t`` with its tag, a data-ready bit for writes and a read-issued bit for read-modify-writes. The command word is built in one register stage from the queue, the bank state and the timers:

- Phase 0 and 1 carry a column command (RD or WR), phase 2 and 3 a row command (ACT, PREpb, PREab, REFsb, REFab). A two-cycle command therefore never starts on phase 3.
- All timers count core cycles with the register values in ``cfg``. The values already include the two-phase offset between a row command on phase 2 and a column command on phase 0.
- Column commands: FR-FCFS over entries whose bank is open on their row and whose timers allow it. A read may not pass an older read of the same ID or an older request to the same burst. A write may not pass an older write to the same burst, but it may pass a plain read, because that read can be waiting for an RX slot that only R frees. A read-modify-write entry issues its RD first and its WR only after ``data_ready`` names its WB slot.
- A run of CAS commands that starts on an idle data bus (no CAS in the last three cycles) is held until every entry that it will reach meets tRCD on time. Entries are taken in age order at one CAS per two cycles, so an entry with k older entries that want a CAS is reached 2k + 1 cycles after the run's first pick. Each entry counts down the tRCD left on its row from the ACT of that row. An entry that arrives while its row is still inside tRCD takes the whole of it, which can only lengthen the hold. An entry whose bank is closed counts as if its ACT went in the current cycle, unless a refresh holds its bank index. That part of the hold ends after ``t_rcd`` cycles, because the ACT can still wait for tFAW or a refresh. A sequential stream opens a row in all eight groups at its start, behind a PREpb wherever earlier traffic left another row open, and tFAW and tRP space these ACTs by more than the two cycles of a CAS. A run started at the first group's tRCD would therefore stall at the first late group.
- A RD takes the lowest RX slot whose ``rx_busy`` bit is low. Slots are taken and freed in any order.
- The RD of a plain read also needs ``RX_SPARE`` = 4 more slots free, so plain reads hold at most 28. A plain read keeps its slot until R takes its last beat, while a read-modify-write frees its slot once merged, so these four slots let every partial write and scrub read while R is held. While a plain read cannot have a slot (``read_slots_q`` low), plain reads neither keep a row open nor ask for an ACT or PRE, so that a read-modify-write to the same bank is not held behind them.
- Row commands: ACT for the oldest entry whose bank is idle, PREpb for a bank whose open row no queued entry wants while another entry waits for it (the lowest such bank first), and refresh.
- Open banks that no queued entry hits are also precharged in two cases. Once the queue has been empty for ``IDLE_CLOSE`` = 64 cycles, every such bank is closed. While the newest request lies in the last 16 columns of its bank index, the banks of the next index (``stream_next``, index 0 after index 3) are closed, because a sequential stream enters that index next. A stream that enters a bank index left open on another row, by earlier traffic or by its own earlier pass, would otherwise need a PREpb and ``t_rp`` ahead of each ACT, and the queue's lead over the data bus covers ``t_rcd`` but not both.
- Same-bank refresh issues REFsb to bank index ``b`` in all groups once per ``t_refi/4`` (halved with ``refresh_2x``), postponed by up to four intervals while queued entries use bank index ``b``. While the queue holds requests, ``stream_next`` is postponed as well, because the ACTs of the stream would wait for ``t_rfc_sb`` there. Earlier in an index a stream still has at least 128 bursts (256 cycles) to go, so a REFsb of the next index then ends before the stream needs it (for a ``t_rfc_sb`` of up to about 200 cycles). A PREpb or REFsb of a refresh gives way to an ACT unless four are owed, and a REFsb holds off only the ACTs of its own index, because the ACTs of a stream at a bank change have no cycle to spare under tFAW.
- ``refresh_ab`` selects REFab once per ``t_refi`` instead. The PREab and REFab sequence starts when the queue is empty or when four REFab are owed. No ACT is issued in the last ``t_rcd`` + 2 cycles before four are owed, because its row could not reach a CAS before the sequence.
- The owed count, the same-bank round and the tRFCsb and tRFC1 timers follow ``refresh_sent`` from the DFI output (see Two-rail controls), never the copy's own command word, so a refresh that the compare cancels counts in neither copy. The event comes three cycles after the pick. Until then the refresh is pending, and it holds off every other refresh, the start of an all-bank sequence and the ACTs that its timer will block. The flag is set in the cycle after the pick, so an all-bank sequence can still start in the cycle of a REFsb pick. Its PREab therefore waits, like the REFab, until no refresh is pending and tRFCsb and tRFC1 have run out, which also holds it after a flush while a refresh is in progress. Stage one reads the flag late as well, but only for the next command word, in which no refresh command may follow the pick. The timers load two cycles short and so end in the same cycle as a load from the pick.
- ``hold``, ``phy_hold`` or a low ``init_done`` give an empty command word (all ``cs_n`` high, no CAS). Timers keep running.
- ``flush`` empties the queue, resets bank state, pending refreshes and every timer except tRFCsb and tRFC1, clears ``stream_next`` and sets the last CAS bank index to 0. The unit then issues PREab, waits ``t_rp``, issues REFab, waits ``t_rfc_ab`` and resumes. Replayed requests arrive on the enqueue port meanwhile.
- ``data_skip`` with a slot retires that entry without a WR. The front end raises it from the write buffer's report of the skip (see Write path).
- ``cas_req`` is the request of the CAS in the word, for the front end's RX slot table. Only its address is zeroed when no CAS goes, because only the address is compared (as ``cas_addr``). The front end reads the other fields with a RD alone.

Queue and bank state:

- An entry's request, tag and dependency bits change only when it is allocated, and each entry loads them through its own ``ddrc_clock_gate``. The dependency bits are not cleared when the entry that they name leaves. A bit that names an entry allocated again since is masked with the age order, because the new occupant is younger.
- Each entry keeps a hit bit and an open bit for its bank. Both are set at allocation from the bank state and follow each ACT, PREpb and PREab of that bank one cycle late. Because a CAS needs an open bank and an ACT a closed one, one lookup of a per-bank vector serves both, and the open bit tells them apart. In the cycle after a PRE the vector leaves out ACT readiness for that bank, because the hit bits still show it open.
- PRE readiness is kept per bank rather than per entry, from two per-bank flags: an entry misses the open row and is free to issue, or it misses and waits for an older entry.
- Each bank's open row loads through its own clock gate on an ACT to that bank.
- The PRE timer of every bank and the RD timer of every group keep the longer of the running count and a new CAS spacing. One CAS is taken in per cycle, so a single compare, on the count of the CAS bank or group, serves them all.
- tRC is met through the PRE. The ACT loads the PRE timer with the longer of ``t_ras`` and ``t_rc - t_rp``, and the PRE loads the bank's wait timer with ``t_rp``. A register write can shorten ``t_rp`` between the two, so the PRE loads the largest ``t_rp`` in use since ``t_rp`` was last steady for 256 cycles, a span longer than any ``t_rc``. This takes an 8-bit register of that value, the previous ``t_rp`` and an 8-bit age counter, shared by all banks. Every other spacing is a single register field loaded at the first command of its pair.

Read path
---------

Each ``ddrc_lane_rx`` captures ``dfi_rddata`` and ``dfi_rddata_valid`` on its lane clock, writes the word into its RX memory in the next lane cycle and advances two copies of the write pointer. The two copies are compared on the lane clock; the Gray pointer only advances when they agree, otherwise the lane stops writing and raises ``error``. The Gray pointer crosses into the core through ``ddrc_sync``, and so do ``error``, the pointer reset acknowledge and the lane reset level, which is registered on the lane clock first because in scan it comes from the pin. Every crossing bit therefore leaves a register of its own domain and enters the first synchronizer flop with no gate in between.

Each burst is written at the RX slot that its RD took, so slots can be used and freed in any order. ``ddrc_deskew`` keeps the slot of every RD in RD order (``rd_slot``, 32 entries), and each lane reads the entry of its next burst, by its write pointer, on its own clock. The entry is written from copy A's command word in the RD's own cycle. The RD is on the pins a cycle later and ``t_rddata_en`` is at least 1, so the entry is stable at least two core cycles before the first word of its RD can reach a lane memory, and ``set_max_delay`` bounds the path to 0.6 ns like the Gray pointers. The entry is written again only by the RD 32 later, which needs a free slot and therefore comes after the burst has landed on every lane. A cancelled RD writes only the entry of the next RD, which that RD writes again, and no entry is written while all 32 wait for their landing, so an upset in copy A cannot move a burst in flight. The lane has no overflow check of its own: a lane that returns more words than the RDs issued is a lane fault in the deskew (below).

``ddrc_deskew`` converts the five synchronized pointers and releases RD ``n`` (lane words ``2n`` and ``2n+1``) when every lane holds both words: ``rx_landed`` for one cycle with the RD's slot (``rx_landed_slot``) and its place in RD order (``rx_landed_index``), in RD order, one per cycle at most. A synchronized pointer that steps by more than two words in one core cycle, or passes the number of words that the issued RDs can return, is a lane fault.

The RX read address comes from copy A's command word (``cmd_a.rx_read``, ``rx_slot``, ``rx_half``) directly, because a read changes no state; the command compare still covers it. The memory samples the address at the next edge and the transfer register captures all five lanes one edge later, so the data is on ``rx_data`` ``RX_READ_LATENCY`` = 2 cycles after the command word. The copies pipeline their own metadata alongside and decode on their own tokens. A copy checks its decode against its own RX reads, because after an upset on one rail copy B can be out of step with the reads that copy A's word makes.

In the copy, the R builder writes its tables from ``cas_req`` when a RD leaves in its command word, and keeps plain reads and read-modify-writes apart:

- Plain reads take positions in RD order. A position keeps the RX slot, the tag, the read transaction, the first beat's offset, the number of beats, the size, ``hold_half`` and ``last``. Plain reads land in order, so a landing whose slot holds a plain read marks the next position landed. Delivery takes the positions in order, reads each needed half (``rx_read``), and the datapath decodes it in two register stages, the second of which is the ``resp`` register. A position and its slot are freed in order once the response compare has taken the last beat. The R builder issues an RX read only while its beats in flight are fewer than ``r_space``.
- A read-modify-write is kept by its RX slot, with its tag and WB slot. The landed ones are searched from the slot after the last one tried, each is read in both halves and sent to the merge instead of R, and its slot is freed as soon as the merge data has been written to the WB or no write is needed. A merge therefore never waits for a plain read that waits for R.

One slot is freed per cycle, a plain read first (``rx_free`` in the command word, ``rx_busy`` low). The kind of every slot is written by its RD and survives a flush, because the landings of the drain still need it. A flush drops the positions that have not landed, which are the youngest. The burst address is kept by RX slot, and the beat token reads it one stage ahead of the decode. The AXI ID comes from the read transaction table as the beat enters the response register.

Latency from the last lane word at its pin to the first R beat, in core cycles: capture and memory write with pointer 2 (at most, with phase), synchronizer 2, landed 1, RX read command 1, memory 1, transfer 1, decode 2 (the second is the response register), compare into the R output register 1. That is 11 of the allowed 12.

Write path
----------

The write data compare covers ``wb`` (slot, half, skip bit and 320 bits). When the copies agree the fault unit raises ``wb_load`` and passes copy A's value with copy B's slot as ``wb_slot_b``. ``ddrc_wbuf`` registers both slots and writes the five memories at ``{slot, half}`` only when they are equal. It then reports ``wb_written`` with slot and half one cycle later. The staging entry is freed when both halves have been reported. A write data mismatch flushes the encoders, and the unreported halves are encoded again after recovery. A merge starts again from its read and encodes both halves again, but a half already reported stays reported, so the record completes on the first report that finds its other half written.

A merge that writes nothing (its old data is uncorrectable, or a scrub found nothing to correct) offers its first half marked ``skip`` and no second half. The skip passes the write data compare like any half. ``ddrc_wbuf`` writes no memory for it and reports it as ``wb_written`` with ``wb_written_skip``. Only that report lets the merge go: the front end frees the record, the RX slot and the WB slot and raises ``data_skip``, and the log frees the entry and takes it out of the arrival order. A compare that cancels the skip half leaves the merge in place, and the recovery merges it again (P3).

When a WR leaves, ``ddrc_dfi_out`` puts it into a delay line (three voted copies) that reads the WB slot, corrects each of the eight code words with the burst address and beat (``ecc_fold``) and loads the voted write data registers so that ``dfi_wrdata_en`` rises ``t_phy_wrlat`` cycles and data follows ``t_phy_wrdata`` cycles after the WR cycle on the pins. After the second half has been sent it reports ``wb_sent`` with slot and tag; the copies free the WB slot and count the burst towards its B response.

The DFI command registers are three voted copies. A command word loads them only when ``cmd_load`` is high, otherwise they load deselect. The command compare takes ``ca`` and ``cs_n`` whole, and every slot, tag and address field only with its valid bit (``cas_valid``, ``rx_read``, ``rx_free``), as every unit that reads them does. A copy that loaded a stage a cycle late would otherwise keep a stale field until its next load and fail the first compare after the flush. RD commands likewise start ``dfi_rddata_en`` for two cycles ``t_rddata_en`` cycles after the RD cycle on the pins.

A PHY update raises ``phy_hold`` in the cycle after ``dfi_phyupd_req``. The ack waits until the delay lines and the read enable register are empty and ``rx_pending`` from ``ddrc_deskew``, registered, is low, so every RD that left has landed on all five lanes, whether it came from a read, a merge, a scrub, a replay or the lost reads phase. A lane fault stops the landing until recovery resets the lane pointers, and in the lost reads phase recovery first waits for RDs that ``phy_hold`` keeps back. The wait therefore also ends 64 cycles (``RETURN_WAIT``) after the lines have emptied, the time that the drain of a lane fault allows the PHY. This bound also covers a lane that never returns a word and a lane fault after a persistent stop.

Responses
---------

The response compare covers ``resp`` (R beat with its tag and burst end, B, and the three ready outputs). When the copies agree, ``resp_taken`` is high and ``ddrc_axi_port`` pushes the R beat into a seven-entry R queue (its head is the R output register) and the B into a two-entry B queue. Seven entries are what one beat per cycle needs: a free entry reaches the R builder as ``r_space`` a cycle later, and the beat that it lets through is pushed five cycles after that. ``r_space`` and ``b_space`` are registered and count the free entries after the beats already presented. Only the head's clock gate and the queue's pointers depend on ``axi_rready``: a ring entry's gate opens on every offered beat at the write pointer (a beat that goes straight to the head writes a free entry of an empty ring), and the head's data multiplexer selects the ring whenever the ring holds a beat, which is the only source the head can load from then. A mismatch holds everything back (the ready pins fall) and recovery starts.

The remaining copy outputs are compared as well: ``scrub_ready`` in every cycle, and ``ce_event``, ``due_event`` and ``err_addr`` (the address only with an event). A disagreement is a mismatch like any other, and ``ddrc_regs`` counts an ECC event only when both copies report it.

B for a write transaction is presented when ``wb_sent`` (or a reported skip) has been seen for every burst of the transaction and every older write transaction with the same ID has had its B taken. The B table keeps no burst counts. Each WB slot records its owner transaction when a write request takes it and is held until ``wb_sent`` or a skip, and the oldest transaction is complete once its last burst has been logged and it holds no slot. BRESP is SLVERR if any burst was retired without a write. RRESP is SLVERR on every beat served from a 32-byte half whose data was uncorrectable.

Recovery
--------

The fault unit runs the sequence when any compare point disagrees, ``ddrc_wbuf`` finds the two copies' write slots different, or a lane fault is raised. The rules below are the ones that the protocol models (``protocol_models.rst``, findings M1 to M8 and P1 to P5) showed to be needed.

1. ``hold`` rises in the cycle after the mismatch. The cancelled command word loaded deselect already. ``req_accept`` stays low from the mismatch until the replay pass has ended (M6). The R builder, the merge and the encoders pause with the command unit. RX slot frees and ``scrub_ready`` go on, because they follow only events that both copies see.
2. Drain: wait until the command word and DFI registers and the write data delay line are empty, every WR that left has sent its data, and then ``t_wr`` and ``t_rtp`` have passed since the last of them (P4). For a compare mismatch, also wait until every RD that left has landed. For a lane fault, wait a fixed time for the PHY instead (M3).
3. For a lane fault: ``lane_reset_req`` until ``lane_reset_done``. ``ddrc_deskew`` sets every lane's write pointer to the landed boundary (twice the landed count) through the handshake, so every RX slot that had landed survives and the words of bursts that had not completed are dropped. Only RDs whose burst had not landed go back to queued, and none of them has sent a beat (M4).
4. One ``flush`` pulse: both command units reset and issue PREab and REFab. The copies drop every pipeline stage that had not passed a compare, and the R builder and encoders roll back to the last taken beat and the last written half.
5. Landed read-modify-writes first, with ``hold`` still high: each is replayed as a write without data ready, so the command unit waits for the merge instead of reading again, and the front end merges it again from the RX once ``hold`` falls. Then, for a lane fault, the reads whose burst had not landed, found by walking the log's RD table from the landed count. This phase ends only when every one of them has left as a RD again.
6. Replay: one pass over the log in arrival order (M2). Every entry that has not issued is sent on the replay port, and so is a read-modify-write until its WR has left: without its RD once the RD has landed, and with ``replay_data_ready`` once its merge is in the WB (M1). The replay port sees the events of its own cycle (P5). Commands, R and B resume once PREab and REFab have been issued, while the replay continues (M5); ``hold`` falls then.

A copy drops the RX slots and plain read positions of RDs that had not landed at the flush, so a cancelled RD never holds a slot (P1). No free can be lost in a cancelled word (P2), because the RX needs none: the lanes write only at slots that RDs took, and each copy frees its slots from events that both copies see. No-write decisions reach the log and the copies as a report of the write buffer, never through the command word (P3).

The drain uses ``rx_pending`` from ``ddrc_deskew`` and ``wr_pending`` from ``ddrc_dfi_out``, and the lane pointer target reaches each lane through its own synchronizer (``u_target_sync``). The log is read one entry every two cycles, and a credit per queue entry keeps the replay from overfilling the command queues.

A second compare mismatch after the flush and before the replay pass ends is a persistent fault: ``stopped`` rises and stays until reset. The copies then answer every outstanding and every new request with SLVERR and issue no command, and the delay line still sends the data of every WR already on the pins. Lane faults never make a fault persistent, and a lane fault during a recovery is merged into it, as ``interface.rst`` requires:

- Before the flush, the drain that runs takes it, and the lanes are reset together.
- After the flush, the same recovery goes back to the drain (M8). It resets the lanes, flushes and replays again, and RECOVERY_COUNT counts it once, when that replay has ended.
- In the lost reads phase the return to the drain waits until every lost read sent so far has left as a RD. Otherwise the second flush would drop a lost read that sits in the command queues, because it is then in neither the arrival list nor the RX slot table. Only lost reads can issue a RD in that phase, and the flush has freed the RX slots that they lost, so the wait always ends.

Once a flush has resynchronized the copies, a compare mismatch before the recovery ends is persistent, also in the drain of a recovery that went back for a lane fault.

A recovery cannot mend every cause. When both copies' captured entries are bad, or a front end has acted alone, the copies disagree again as soon as the recovery ends. We therefore keep the block on probation from the end of each recovery until it has made progress, and a mismatch during probation is persistent, like one after the flush. Progress is any of:

- a request accepted into the log,
- a CAS loaded into the DFI command registers,
- a response taken that ends a transaction (an R beat with RLAST, or a B),
- 1024 cycles (``PROBATION_CYCLES``) without a mismatch.

The last item keeps an unrelated upset in an idle block from stopping it. A cause that needs more than 1024 quiet cycles to show again still gives one recovery each time. Lane faults do not end probation and are not affected by it.

The stop rolls the copies back to their last taken beat. The response path stays shut in the first cycle of ``STOPPED``, because the beat presented then follows the one that the failing compare did not take, and taking it would skip a beat. From the second cycle on, each copy finishes a burst that the stop cut short with SLVERR beats and then answers every open transaction, oldest first, with SLVERR. Every R burst therefore keeps its length and ends with RLAST.

A copy that acted alone on one of its rails (``req_accept``, ``resp_taken``, ``stopped`` or ``replay_valid`` differing from the fault unit's own decision) has a record of accepted requests and taken beats that differs from the log and the AXI port. The fault unit marks such a copy until the next recovery ends. After the stop it takes the responses of the other copy alone, without the compare, and passes them to the AXI port. Both copies issue no command then, and every response after the stop is SLVERR with zero data, so the missing compare cannot let wrong data out as OKAY.

Two-rail controls
-----------------

Every control that both copies act on leaves the fault unit as two rails, rail A into ``u_copy_a`` and rail B into ``u_copy_b``, named ``<signal>_a`` and ``<signal>_b`` at the top. One upset on one rail reaches one copy only, and the fault unit also compares the rails in every cycle. A disagreement is a mismatch like any other compare: it starts a recovery, and after the flush of a recovery it is a persistent fault.

.. list-table::
   :header-rows: 1

   * - Control
     - Rail A
     - Rail B
   * - ``flush``, ``hold``, ``stopped``
     - own register
     - own register, holding the inverted value
   * - ``req_accept``, ``log_space``
     - the fault unit's own decision, which the log follows, from ``accept_open_q``
     - own gates from its own ``accept_open`` register
   * - ``resp_taken``
     - ``resp_load``, which the AXI port follows
     - own gate from its own ``resp_open`` register
   * - ``scrub_valid``
     - ``scrub_valid_q``
     - own register, holding the inverted value
   * - ``replay_valid``
     - ``replay_emit``
     - own copy of the emit logic
   * - ``replay_req``, ``replay_tag``, ``replay_data_ready``, ``req_tag``
     - the log's read-out and free-entry search
     - the same nets

Rail B's registers hold the inverted value, so that synthesis cannot merge them with rail A's, whose inputs are otherwise the same. A keep attribute on a variable keeps only its net, and one merged register would feed both copies. The flat synthesis keeps all twelve rail registers, six on each rail, and connects each copy to its own rail. In a cycle in which the registered rails disagree, no request is accepted and no response is taken anywhere, because the copy on the wrong rail is held or flushed and would not record it. The comparators ahead of the rails are shared. On their own they can only hold a request or response back, and the log, the AXI port and both copies all see that. The replay fields and the tag come from single registers in the log, whose upsets are the log's own case (injection points 13 to 15).

The events that the copies take from the other units leave their units as two rails in the same way. The plain name is rail A, which goes to copy A and to every other reader, and ``<signal>_b`` is rail B, which goes to copy B only. ``ddrc`` compares the rails into ``source_differ``, which the fault unit treats as a mismatch. A slot or half is compared only with its event, like the compared fields of the copies.

.. list-table::
   :header-rows: 1

   * - Events
     - Unit
     - Rail B
   * - ``rx_landed``, ``rx_landed_slot``
     - ``ddrc_deskew``
     - own registers, holding the inverted value
   * - ``wb_written``, ``wb_written_slot``, ``wb_written_half``, ``wb_written_skip``
     - ``ddrc_wbuf``
     - own registers, holding the inverted value
   * - ``wb_sent``, ``wb_sent_slot``
     - ``ddrc_dfi_out``
     - own registers, holding the inverted value
   * - ``phy_hold``, ``init_done``
     - ``ddrc_dfi_out``
     - own registers, holding the inverted value. Rail A of ``phy_hold`` is now a register loaded with the next update state, where it used to be decoded from the state.
   * - ``refresh_sent``, ``refresh_sent_all``, ``refresh_sent_index``
     - ``ddrc_dfi_out``
     - own registers, holding the inverted value, decoded from the voted command registers
   * - ``r_space``, ``b_space``
     - ``ddrc_axi_port``
     - own registers, holding the inverted value

The rails start at the unit's last register. The state behind them (the landed count, the PHY update state, the delay line and the R and B queues) is single or voted as before, and an upset there reaches both rails alike. The design review lists what that leaves open (finding P1).

Injection point 12 inverts one rail for one cycle. ``flush``, ``hold`` and ``stopped`` are inverted at the register input, so the rail is wrong in the cycle after the injection fires. The other controls are inverted at the rail's last gate. Recovery brings the copies back together only where the copy that acted alone can be rolled back by the flush. The results of each control are in the design review, finding P1.

A copy acts on ``flush`` only while its ``hold`` is high, as it is in every flush of a recovery. A ``flush`` rail inverted outside a recovery therefore changes nothing in the copies and is seen only by the rail compare. A ``hold`` rail inverted for one cycle freezes one copy in that cycle, and both copies are held from the next cycle until the recovery's flush. The state that survives the flush is kept in step as follows:

- RX slot frees ignore ``hold``. A free can then come in the flush cycle, and the flush restarts delivery behind it.
- While the ``flush`` or ``hold`` rails disagree in the flush cycle, the fault unit repeats the flush once in the next cycle, so the copy that missed it flushes one cycle later. Mismatches in the repeated cycle still count as before the flush, and rails that still disagree after it stop the block.
- ``scrub_ready`` ignores ``hold``, and its record check counts two granted W beats whatever ``w_ready`` was.
- The error beats of a read that needs no DRAM access start only without ``hold``. The flush starts them again unless one of their beats has been taken.
- The R builder's search pointer over landed read-modify-writes (``ahead_slot``) moves only without ``hold``, so every rollback returns it to slot 0.
- The request register survives the flush, and the command queue's room can differ between the copies once one of them has issued a CAS that the compare cancelled. An empty request register therefore loads only while ``log_space`` is high, which it is in neither copy from the cycle after the mismatch until the recovery ends.
- A ``flush`` rail inverted during the drain rolls one copy back early. W staging keeps every written half through a flush and marks a half offered when its report arrives, and a landing marks its RX slot busy again, so the reports and landings of the drain have the same effect in both copies.

No beat is taken after the cycle in which a recovery starts, and a rollback restarts delivery behind a free of its own cycle, so a copy flushed early in the drain frees the same RX slots as the other copy. Every other register that one copy can change alone before the flush is cleared by the flush, or is a data field that is read only with its valid bit and that the next valid load writes in both copies alike: the R builder's RX slot tables, current slot and beat stages, the command queue's fields of free entries and the bank of its refresh pick, the open row of a closed bank, the corrector and response registers, and the merge and parity mend fields of W staging.

Retry log
---------

``QUEUE_DEPTH`` + 32 entries of ``breq_t`` with a phase (queued, issued, landed or merged, done), each with eight SEC-DED check bits over the entry and rewritten when a single error is found. An entry is held in 59 bits: a write carries none of the read fields and a read none of the write flags, so the two share one field, and a read's beat count (1 to 64) is held as beats - 1. Tags are allocated lowest free first. Phases advance on ``cas_issued`` (RD or WR left), ``rx_landed`` (through a table in RD order written from ``cas_issued`` at ``rx_next_slot``, whose one read port serves a landing first and the walk over the lost reads otherwise), ``wb_written`` (merge written, for read-modify-writes, or skipped), ``wb_sent`` and the end of a read. A read entry is freed when its burst's last R beat is taken; a write entry when its data is sent or its skip is reported. ``log_space`` is high while at least two entries are free.

The entries are flip-flops. Their one read port is shared by the replay and the log scrub, and is an AND-OR over the entries selected by a one-hot index, which is about half the size of a multiplexer tree on a binary index. The index is registered in binary and decoded to one-hot in the read cycle. The word is read in the cycle after the index, the state bits in the cycle after that, and the corrected entry register, which drives the replay port and the scrub write-back, is loaded one cycle later.

Every register of the log that decides which entry is replayed, and with what, corrects a single upset in place:

- The body and its check bits are corrected at every read, and a scrub read that corrects a live entry writes it back.
- The phase bits (live, data ready, landed) are held three times and voted every cycle.
- The write flag and WB slot of each entry have four check bits of their own. They form a Hamming code in which bit ``k`` of ``{write, wb_slot}`` has the column 3, 5, 6, 7, 9, 10 or 11 and check bit ``j`` the unit column. The slot match that marks write data ready on ``wb_written`` compares ``wb_written_slot`` with the corrected bits of each entry. The correction works on stored bits only, so the path from ``wb_written_slot`` is still one compare per entry.
- In the read pipeline the step bit, the index, the valid, replay and stale bits, the state bits read and the corrected entry with its tag are held three times and voted where they are read. The word between the read port and the corrector keeps its check bits instead, so an upset there is corrected like one in the entry.

No single upset in the log therefore needs a recovery or shows at the ports. Two errors in one entry still give ``read_due``, which stops the block when the entry is replayed and is reported once when the scrub finds it.

The index load, from ``read_tag`` through the index multiplexer, is one of the longest paths into the log, so nothing is added to it. The one-hot index is therefore not registered: three copies of it would triple the load on its decoder at the end of that path. It is decoded from the voted binary index in the read cycle, which has time to spare. The only voter on a path out of the log is the one between the corrected entry registers and the replay port into the copies. No stage is added, so the read keeps its latency, and with it the cycle in which the data-ready bit is sampled against the copies' own data-ready events (P5).

Yosys keeps the copies of a voted register apart only when each copy is written by a process of its own, so every voted register is written from a generate loop over its copies and marked ``keep``. When the phase bits were written by one process, synthesis merged their three copies into one flop per entry. Against that netlist the log holds 628 more flops: 148 in the read pipeline (with no one-hot index register), 192 slot check bits and 288 phase bits.

Injection points 13 to 15 flip one bit as its register is loaded. The bit number is taken modulo the width given here.

.. list-table::
   :header-rows: 1

   * - Point
     - Register and moment
     - Bits
   * - 13
     - Read index, copy ``copy`` of three, when it is loaded for the next read (scrub or replay)
     - 6: the binary index
   * - 14
     - Corrected entry register, copy ``copy`` of three, when it is loaded at the next read
     - 68: 0 to 61 the entry as ``breq_t`` (bit 0 is ``wb_slot[0]``), 62 to 67 its tag
   * - 15
     - Body of the next entry allocated, after its check bits are made, so the entry holds one error
     - 7: 0 to 5 ``wb_slot``, 6 the write flag

Outside a recovery nearly every read is a scrub read, on which even an unprotected flip rarely shows, so points 13 and 14 are armed in a replay to reach a replayed entry. A flip at point 15 is corrected by the slot match at once, and by the scrub when it next reads the entry, which sets IRQ_STATUS[2] without a count in CE_COUNT.

Patrol scrub
------------

With ``scrub_en`` set, a scrub request for the next burst address (``SCRUB_ADDR``, counting up and wrapping) is offered every ``SCRUB_INTERVAL`` cycles. It is an ordinary read-modify-write request with no strobes: the write-back happens only when the read found a correctable error, and the queue's same-burst rule keeps every later request to that burst behind it.

Error injection
---------------

``INJECT`` (see ``interface.rst``) arms one injection. The fault unit flips the selected bit of the selected copy's value at a compare point the next time that point has a valid value, and ``ddrc_wbuf`` and ``ddrc_deskew`` do the same for a WB word on its way into the memory and for a synchronized lane pointer. ``inject_done`` clears the arm bit. ``ddrc_regs`` carries out point 11 itself: it flips the stored bit without its check bits and clears the arm bit in the next cycle. ``ddrc_wbuf`` registers the arm bit, lane and bit index next to the memories, so its injection starts one cycle after the register write and the register's wires stay off the WB write data path.

Points 8 to 10 are inside the copies. ``ddrc`` passes the ``INJECT`` word only to the copy that its copy bit selects, and the front end registers it. It flips the chosen bit of the next entry written into the AW or AR intake queue (bit modulo 55) or the chosen data bit of the next W beat stored in staging whose strobes include that byte, and returns a one-cycle done pulse from a register, which ``ddrc`` ORs into ``inject_done``.
