Protocol models
===============

We check the replay and ordering rules of ``ddrc`` with two Murphi models in ``model/protocol``, explored by Rumur. ``messages.m`` follows the messages between the AXI master, the controller, the retry log and the DRAM. ``pipeline.m`` follows the command unit and the retry log cycle by cycle, with the registers, event delays and compare points described in the microarchitecture note. In both models the two lockstep copies are one logical controller, and a fault is a compare point that disagrees. Both use the smallest sizes at which requests collide on a burst, an ID, a slot or a log entry.

``make model`` runs ``scripts/run_models.sh`` outside CI. Each model is translated by ``rumur``, compiled with ``cc -O2 -mcx16`` and run on four threads with a limit of five minutes. A failed assertion or invariant, a cover that is never reached, a state with no enabled rule, a failed liveness property, a time-out or a missing tool fails the run. The logs go to ``build/model``.

What the models check
---------------------

Every transaction is one 64-byte burst, returned or written as two halves. A write writes both halves. A partial write writes half 0 only and keeps half 1 through its read-modify-write. Data values are transaction numbers, so every half in the DRAM and in every R beat names the write that produced it.

- Ownership. A RD takes only a free RX slot, read data lands only in the slot that its RD was given, and a slot is freed only after its last R beat was taken or its merge was written. A WB slot belongs to one burst from its request until its data has been sent, the delay line reads only a slot that holds its own burst's data, and no slot is freed while a WR still needs it.
- Data. Each WR that reaches the DRAM is the next write of its burst in acceptance order, is never executed twice, and writes exactly its own bytes over the latest content. A scrub write-back writes back what the DRAM holds at that moment, so it never overwrites newer data. Each read returns the content of its burst after one write in its window, both halves from the same point. The window follows the ordering table of the interface note. It starts at the latest write to that burst whose B handshake came before the AR handshake, and ends at the latest write whose W data was accepted before the read's last R beat.
- Order. R beats of one ID leave in AR order, B of one ID in AW order. Same-burst order follows from the data checks.
- Progress. From every reachable state a state in which every accepted transaction has completed can be reached (a Rumur liveness property), and no state other than that one is without an enabled rule. Faults are bounded, so every recovery ends.
- Coverage. Each model lists the scenarios that must be reached, for example a WR whose data is still in the delay line at a mismatch. A scenario that is never reached fails the run.

Message model
-------------

``messages.m`` has the AXI master, the front end with its W staging, the request compare and retry log, the command queue with open-page scheduling of one bank, the RX and WB slots, the lanes returning read data in RD order, the write data delay line, the DRAM, and the recovery sequence with its drain, lane reset, flush (PREab, REFab) and three replay passes. The merge pass sends the landed read-modify-writes while the command unit is still held. The lost reads phase then sends the reads that a lane reset dropped, in RD order, and the queue pass sends every other request that has not left, in arrival order. The lost reads are kept as the retry log keeps them. A read leaves the log's arrival order at its RD, so after a lane reset it is found only through the RX slots from the landed boundary on, and once it is sent again it is in neither until its RD leaves.

A compare mismatch or a lane fault can occur in any state while a transaction is outstanding. A mismatch before the first flush of a recovery joins it, and a mismatch after that flush and before the recovery has ended is a persistent fault, after which every outstanding transaction is answered SLVERR. A lane fault is never persistent. Before the flush it joins the running drain or pointer reset. After the flush it sends the recovery back to the drain (M8): at once from the merge and queue passes, and from the lost reads phase only when every lost read has been sent and has left as a RD (M9). DDR timing appears only where it orders events. A RD waits until every earlier WR has sent its data (t_wtr), and a PRE waits until the data of every WR has been sent (t_wr).

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - ``messages.m``
     - ``pipeline.m``
   * - AXI IDs
     - 2
     - 1
   * - Burst addresses
     - 2, in one bank on two rows
     - 2
   * - Transactions per run
     - 3, one of which may be a patrol scrub
     - 3
   * - Retry log entries
     - 3
     - 3
   * - Queue entries
     - 2
     - 2
   * - RX slots, WB slots
     - 2, 2
     - 2, 2
   * - W staging entries
     - 2
     - not modelled
   * - Faults per run
     - 2, compare mismatches or lane faults
     - 2 compare mismatches, the second after the first recovery
   * - Kinds of request
     - read, write, partial write, scrub
     - read, write, partial write (its old data may be uncorrectable)

It leaves out:

- Transactions of more than one burst, narrow, WRAP and FIXED bursts, and W data before AW.
- More than one bank, periodic refresh, PHY update stalls, the register port and resets.
- The retry log's read pipeline and its credits. A replay step takes one queue entry whenever one is free, and the pointer reset handshake is a single step, so a lane fault during it joins it.
- Uncorrectable read data, except through a scrub that finds nothing to correct.
- Four or more transactions. With four, the message model did not finish in five minutes even with one fault (57 million states explored), so both models run with three.
- The two copies as separate state. A fault is only a compare that disagrees. An upset in state that recovery keeps, such as a front end's slot table, is not modelled.

Pipeline model
--------------

``pipeline.m`` advances every register by one core cycle per step. It has the request compare with the registered ``log_space``, the command queue and the command word register with its compare, the DFI command register and the ``cas_issued`` event a cycle later, the read return pipe and lane write pointer with the deskew's release count, the write data delay line with ``wb_sent``, the copies' RX slot table and R builder, the response register and the port R queue, the merge and encoders feeding the write data compare, the WB with ``wb_written`` a cycle after the write, and the recovery sequence. Only the stalls and bypasses of the microarchitecture note are modelled, plus those that the findings below made necessary. Latencies are shortened but keep their order:

.. list-table:: Latencies in ``pipeline.m``
   :header-rows: 1

   * - Path
     - Cycles
   * - RD on the pins to its burst in the RX
     - 2
   * - WR on the pins to its data sent
     - 2
   * - WR to the next RD (t_wtr)
     - 3
   * - WR to PRE (t_wr)
     - 6
   * - CAS to CAS (t_ccd)
     - 2
   * - Flush to PREab, PREab to REFab
     - 1, 1
   * - RX read to the response register or the merge
     - 1

It leaves out lane faults and the persistent fault (both are in the message model), row commands other than PREab and REFab, more than one ID, and patrol scrub (its no-write path is exercised by partial writes whose old data is uncorrectable). The R builder has one beat in flight, and R and B share the response register.

Results
-------

.. list-table:: ``scripts/run_models.sh`` on four threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 5,517,909
     - 13,482,486
     - 103 s
     - pass, every cover reached
   * - ``pipeline.m``
     - 1,024,758
     - 2,078,324
     - 57 s
     - pass, every cover reached

Both pass only with the rules we decided below. Each rule as first written is kept as a constant under ``RULES AS FIRST WRITTEN`` at the top of its model, false in the checked model. Setting one to true and running ``scripts/run_models.sh messages`` (or ``pipeline``) reproduces its counterexample, with the trace in ``build/model``. M9 appears at the checked sizes.

M8 needs a larger case than the checked sizes hold, and it needs the first form of the message model, in which the reads that a lane reset dropped went back to queued and were sent in the queue pass. ``LOST_READS_IN_QUEUE_PASS`` restores that form. With both constants set and ``TRANS_COUNT`` 4, ``LOG_COUNT`` 4, ``RX_COUNT`` 1 and ``SCRUB_LIMIT`` 0, the deadlock appears within 14 million states (about a minute). With the lost reads phase, ``LANE_FAULT_WAITS_FOR_REPLAY`` alone misses only the covers of the restart at the checked sizes, and with those covers taken out the run passes, liveness included (5,761,907 states). The queue pass then holds only requests that were in the queue at the flush, so it always finds room. The restart is therefore no longer needed for progress, and we check it because the RTL has it. ``LOST_READS_IN_QUEUE_PASS`` alone also passes (5,192,611 states).

Findings
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Constant
     - What fails
     - Rule modelled instead
   * - M1
     - ``REPLAY_QUEUED_ONLY``
     - A partial write or scrub whose RD has issued is never written and never completes, and a younger write to its burst can overtake it.
     - A read-modify-write stays in the replay set until its WR has left. It is replayed without its RD once its RD has landed, and with data ready once its merge is in the WB.
   * - M2
     - ``REPLAY_IN_TAG_ORDER``
     - Tags are reused lowest first, so tag order is not age order. A replay then writes a burst out of order, or returns R data out of AR order.
     - The log keeps arrival order apart from the tag, and the replay follows it.
   * - M3
     - ``LANE_DRAIN_WAITS_FOR_LANDING``
     - After a lane reset, the drain waits for a burst that deskew can never release.
     - For a lane fault the drain waits a fixed time for the PHY and drops the words of bursts that did not complete. Their reads are sent again in the lost reads phase, and their read-modify-writes in the queue pass.
   * - M4
     - ``LANE_DROPS_LANDED``
     - A read with half its beats sent is read again after a younger write and returns a mix of two writes.
     - A lane reset keeps every RX slot that had landed. Only RDs whose burst had not landed are sent again, and none of them has sent a beat.
   * - M5
     - ``HOLD_UNTIL_REPLAY_DONE``
     - A read that a lane fault lost is sent again but cannot issue while hold is high, so the lost reads phase never ends.
     - Commands resume after the merge pass, while the replay continues. Their first CAS still waits for PREab and REFab.
   * - M6
     - ``ACCEPT_DURING_RECOVERY``
     - A request accepted during the replay overtakes an older one of its ID that is not yet replayed.
     - ``req_accept`` stays low from the mismatch until the replay pass has ended.
   * - M7
     - ``PRE_COUNTS_BLOCKED``
     - Without any fault the scheduler deadlocks. The open row is kept for a read that may not pass an older read of its ID, and that older read needs another row.
     - An entry that an ordering rule holds back does not keep its row open.
   * - M8
     - ``LANE_FAULT_WAITS_FOR_REPLAY`` with ``LOST_READS_IN_QUEUE_PASS``
     - A lane fault after the flush is held until the replay ends. RDs issued during the replay lose their data, their entries and RX slots never free, and the replay finds no queue space, so it never ends.
     - A lane fault after the flush sends the recovery back to the drain, at once from the merge and queue passes and from the lost reads phase as M9 states.
   * - M9
     - ``LOST_PHASE_RESTARTS_AT_ONCE``
     - A second lane fault arrives while a lost read that was sent again waits in the queue. The recovery goes back to the drain at once and the flush empties the queue. The read left the arrival order at its first RD and the pointer reset freed its RX slot, so no pass sends it again and it never completes.
     - The lost reads phase sends every lost read, waits until each has left as a RD and only then goes back to the drain. The next pointer reset finds each of them in the log's RD table again.
   * - P1
     - ``RX_TABLE_FROM_WORD``
     - A cancelled RD leaves its RX slot marked busy, and after the flush the next RD waits for that slot forever.
     - A flush frees the RX slot of every RD that has not landed, and drops its plain read position.
   * - P2
     - ``FREE_AS_PULSE``
     - The ``rx_free`` pulse in a cancelled word is lost, so the lanes count a slot as used for good and later report an overflow.
     - The RX takes no frees: each lane writes a burst at the slot of its RD, and each copy frees its own slots from events that both copies see.
   * - P3
     - ``RETIRE_AS_PULSE``
     - A retire in a cancelled word is lost, a younger write to the burst leaves in the next word, and the replayed read-modify-write is written after it.
     - The no-write decision of a merge passes the write data compare as a marked half. The log and the front end learn it from ``wb_written``.
   * - P4
     - ``DRAIN_ON_LOG_ONLY``
     - A WR in the DFI command register is not yet in the log, the drain ends, and PREab violates t_wr.
     - The drain also waits until the command word and DFI command registers hold no CAS whose ``cas_issued`` is unlogged, and until the merge stage, the write data register and ``wb_written`` are empty.
   * - P5
     - ``REPLAY_READS_OLD_LOG``
     - A write whose last half is reported in the cycle it is replayed enters the queue without data ready and never issues.
     - The replay port reads the log with the events of its own cycle applied.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample is written here as a sequence of requests and faults that the testbench can drive. X and Y are bursts in one bank on different rows. "Mismatch" is a single injection at any compare point unless a point is named.

- **M1.** Send a partial write P1 to X, then a full write W2 to X. Inject a mismatch after P1's RD has landed and before its WR has issued, for example at the write data compare of P1's merged half. Expect P1 then W2 applied to X, both B OKAY, and a later read of X returning W2's data.
- **M2.** A read R1 takes tag 0 and a partial write P2 to X takes tag 1. R1 completes, and a full write W3 to X takes tag 0. Inject a mismatch while P2 and W3 are both queued. Expect P2 applied before W3. The same holds for three reads of one ID, where R3 reuses the tag of a completed R1 while R2 is queued, and R2's data must come first.
- **M3.** Issue a read or a partial write, then reset one lane while its data is in flight. Expect the recovery to end, the RD to be issued again, and the transaction to complete once.
- **M4.** Read R1 of X. After its first R beat, with RREADY low, write W3 to X and let its B return. Reset one lane. Expect R1's second beat from the same burst as its first, both from before W3.
- **M5.** Fill the queue with reads while at least one earlier RD is still in flight, and reset one lane before that RD lands. Expect every read to complete, in AR order within each ID.
- **M6.** Read R2 with ID 0 queued at a mismatch, and a new read R3 with ID 0 presented during the replay. Expect R2's data first.
- **M7.** No fault. Leave the bank open on Y (for example by a scrub or a read of Y), then send read R2 of X and read R3 of Y, both ID 0. Expect both to complete, R2 first.
- **M8.** Reset one lane while RDs are in flight and the queue is full of reads, so that more reads must be replayed than the queue holds. Reset a lane again after PREab and REFab, while the replay is still sending entries and replayed RDs are in flight. Expect the recovery to restart and every transaction to complete.
- **M9.** Read R1 of X, and reset one lane while its data is in flight. After PREab and REFab, reset a lane again while R1 has been sent again and its RD has not yet left, sweeping the second reset over the lost reads phase. Expect the recovery to go back to the drain only after R1's RD has left, R1 to complete once, and RECOVERY_COUNT to rise by one.
- **P1.** Inject at the command compare on the cycle of a RD. Expect the read to be replayed and complete, with no stall on its RX slot.
- **P2.** Inject at the command compare on the word that follows a read's last R beat, the word that frees its RX slot. Then hold RREADY low and send reads until every RX slot is in use. Expect no lane fault, and every read completes.
- **P3.** Partial write P2 to X with an uncorrectable error injected in its old data, then a full write W3 to X queued behind it. Inject at the command compare in the cycle after the merge decides not to write. Expect P2's B SLVERR, W3's B OKAY, and X holding W3's data.
- **P4.** Inject at any compare point other than the command compare in the cycle in which the WR of a write W2 passes the command compare. Expect t_wr met before the PREab of the recovery, and W2 written once.
- **P5.** Accept a full write W3 in the cycle of a mismatch, with other entries queued, so that its halves are encoded after the flush while the replay is still running. Sweep the injection cycle so that W3 is replayed in the cycle its second half is reported. Expect W3 to issue and its B to return.

Other decisions
---------------

These were needed to make the models pass, or follow from the findings, and belong in the specification.

- The merge pass and the queue pass each walk the log's arrival order once. An entry that has been sent is not sent again, even while its ``cas_issued`` has not yet reached the log (a model that looked for queued entries not in the queue issued a read twice).
- The R builder, the merge and the encoders pause while recovery holds the command unit, like the command unit itself. R and B resume with commands, after the merge pass.
- A read-modify-write keeps its place in the same-burst order from its RD to its WR or retire, because its entry stays in the queue in between. A younger request to the burst may not issue in that time.
- A RD issues only after the data of every earlier WR has been sent, so a merge sees the latest data. The t_wtr timers provide this only while ``t_wtr_s`` and ``t_wtr_l`` exceed ``t_phy_wrlat`` + ``t_phy_wrdata`` + 2, which holds at the reset values (18 and 24 against 15).
- After a persistent fault the delay line still sends the data of every WR already on the pins, so the DRAM never executes a WR without data.
- One more command word can leave after the cancelled one, since the copies build it before ``hold`` rises. The pipeline model keeps this behaviour and finds it safe under the drain rule of P4. With t_ccd of two cycles it can never be a second CAS after a cancelled CAS.

What is not checked
-------------------

Four or more outstanding transactions, more than two faults, and the sizes of the design itself (32 RX slots, 64 WB slots, QUEUE_DEPTH + 32 log entries) are not explored by ``make model``. For the lane fault rules (M8, M9) we also ran the checked message model with four transactions, four log entries, one RX slot, no scrub and lane faults only, with the covers that need a mismatch or a scrub taken out. All of its 123 million states were explored in 689 s with no failed assertion, no state without an enabled rule and every remaining cover reached. Its liveness pass proved only a few hundred states a second and was stopped after a minute, so progress is shown there only in the sense that no state is stuck. The pipeline model does not combine lane faults or persistent faults with cycle timing. Neither model checks the RTL, so the testbench cases above carry the findings to it.
