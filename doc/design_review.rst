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
     - An upset in one copy's captured AW or AR leaves no good copy to replay from.
     - serious
     - Parity is generated ahead of capture and carried with the captured fields. Reloading the failing copy from the other is not built: the second mismatch stops the block with SLVERR. Listed as open.
     - open (``signoff/pending``)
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

Weaknesses found during implementation
--------------------------------------

These were found while the units were reworked for size and are not yet reviewed or fixed. Each is listed in ``signoff/pending``.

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
     - Recovery waits in its lost-reads phase until every lost read has been sent again before it returns to the drain for a lane reset that arrives after the flush. The protocol model's rule M8 returns at once. The wait is argued to end in ``microarchitecture.rst`` but is not model-checked.
     - minor
     - open; the ``resets`` run covers the merge.
