Interface
=========

``ddrc`` is one DDR5 subchannel controller. It accepts AXI4 traffic on a 256-bit slave port and drives one rank of five x8 DDR5 devices (four data, one ECC) through a DFI 5.0 PHY at a 1:4 clock ratio. Every 32-bit beat on the DRAM bus carries eight check bits of a (40,32) SEC-DED code. All ports sit on the south edge. This document gives what is seen at the ports and registers, fully enough to verify the block from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk_core``
     - Core clock, 850 MHz (1.176 ns), shared with the PHY's DFI clock. 100 MHz in scan shift.
   * - ``rclk_l0``, ``rclk_l1``, ``rclk_ecc``, ``rclk_l2``, ``rclk_l3``
     - Lane read clocks from the PHY, 850 MHz each, the lane's read strobe divided by four. Their phase drifts, so each is asynchronous to ``clk_core`` and to the others.
   * - ``rst_core_n``
     - Core reset, low active, asynchronous at the pin. It is synchronized to ``clk_core`` and applied synchronously.
   * - ``rst_l0_n`` .. ``rst_l3_n``, ``rst_ecc_n``
     - Lane resets, low active, each synchronized to its lane clock.

A core reset clears the whole core domain. The reset pin passes a two-flop synchronizer, so the reset takes effect at the third ``clk_core`` rising edge after ``rst_core_n`` falls and ends at the third edge after it rises. From the fourth edge after the fall until the fourth edge after the rise, every ready and valid output is low, ``reg_ack`` is low and every DFI command phase is a deselect (``dfi_cs_n_p*`` high). After that, AXI requests and register accesses are accepted, and a register request that was already high is acknowledged in the cycle that begins at that edge. DRAM commands start once ``dfi_init_complete`` has been seen high.

A lane reset alone clears that lane's capture and valid registers only. The core sees it as a lane fault and recovers without any visible error (see Recovery): reads in flight are delayed, not lost or repeated, and no AXI handshake is affected. Lane resets that arrive during one recovery are merged into it.

AXI4 slave port
---------------

Widths: 8-bit IDs, 33-bit addresses (8 GiB), 256-bit data. ``axi_awlock``, ``axi_awcache``, ``axi_awprot`` and ``axi_awqos`` (and the AR equivalents) are accepted and ignored; an exclusive access is treated as a normal one and answered OKAY, as AXI4 allows for a slave without exclusive support. The block counts W beats from AWLEN, so ``axi_wlast`` is not read. A master must still drive it as AXI4 requires.

Byte lanes: byte ``4k + j`` of a 256-bit data beat (``k`` from 0 to 7, ``j`` from 0 to 3) travels on DRAM beat ``8h + k`` of its burst on data lane ``j`` (``l0`` to ``l3``), where ``h`` is address bit 5 of the beat, so the lower 32 bytes of a 64-byte burst are beats 0 to 7 and the upper 32 bytes beats 8 to 15.

Supported transactions: INCR, WRAP and FIXED bursts of any length that AXI4 allows, with sizes of 1 to 32 bytes. A burst must not cross a 4 KB boundary. AWSIZE or ARSIZE above 5, and a burst type of 3, are answered SLVERR without a DRAM access. Narrow and unaligned transfers are supported: a read beat returns the whole 256-bit half of the 64-byte burst that holds its address, and a write beat writes the bytes that its strobes select.

.. list-table:: Ordering and hazards
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Reads with the same ID
     - R data returns in AR order, and the beats of one transaction in address order.
   * - Reads with different IDs
     - Order is free. Beats of different transactions may interleave, at 64-byte burst boundaries only.
   * - Writes with the same ID
     - B returns in AW order.
   * - Writes with different IDs
     - B order is free.
   * - Two writes to the same 64-byte burst
     - Applied in the order in which their last W beat for that burst was accepted. Bytes that both write take the later one's value. A FIXED write is applied beat by beat, each beat as one write to its burst.
   * - A read and a write to the same burst
     - A read whose AR handshake completes after the write's B handshake returns the written data. A write whose first W beat is accepted after a read's last R beat does not affect that read. In every other overlap, either order is allowed, but each read access of a burst returns either all of the write's bytes to that burst or none of them. A read transaction reads each 64-byte burst that it touches in one access, except a WRAP burst with a container larger than 64 bytes that starts inside a burst: it reads that burst twice, once for its first beats and once for the beats after the wrap, and the two accesses may see different writes.
   * - AW and AR in the same cycle
     - Both are accepted in that cycle if both are ready. Their order is free, under the row above.
   * - W before AW
     - ``axi_wready`` stays low until the beat's AW has been accepted.
   * - Partial writes (strobes that do not cover a whole 64-byte burst, or narrow transfers)
     - The burst is read, the new bytes are merged, and the merged burst is written, as one step with respect to every other request to that burst. If the old data has an uncorrectable error, the burst is not written and the transaction's BRESP is SLVERR.
   * - Patrol scrub against traffic
     - A scrub is a read-modify-write with no bytes of its own. It never overwrites data written by a write whose B has been sent. It is scheduled like any other request, one at most every SCRUB_INTERVAL cycles, so below 16 several scrubs can go ahead of a waiting read.
   * - Recovery against traffic
     - Invisible at the AXI port except as stalls: every accepted transaction completes exactly once, with the data and response it would have had without the fault.

Responses: RRESP is OKAY, or SLVERR on every beat served from a 32-byte half of a burst in which a DRAM beat had an uncorrectable error. BRESP is OKAY, or SLVERR when a burst of the transaction was not written. After a persistent fault every outstanding and every new transaction is answered SLVERR (read data zero) without a DRAM access, until a core reset.

Timing at the pins: the AXI payload and valid inputs are registered at the pin, ``axi_rready`` and ``axi_bready`` act directly on the R and B output registers, and each output comes from a register. ``axi_*ready`` may be low for any number of cycles. Every write, partial writes included, is answered while ``axi_rready`` is low, however long it stays low. With ``axi_rready`` and ``axi_bready`` high and the DRAM idle, a sequential stream of full 256-bit beats runs at one beat per cycle in each direction.

Register port
-------------

A single-word request/acknowledge port on ``clk_core``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``. The block answers with ``reg_ack`` high for exactly one cycle, one or two cycles after ``reg_req`` rises, with ``reg_rdata`` valid in that cycle and ``reg_err`` high for an address that is not in the map or a write to a read-only register. ``reg_req`` must be low for at least one cycle between accesses. ``reg_rdata`` is zero when ``reg_ack`` is low. ``reg_irq`` is high while any bit set in IRQ_STATUS is enabled in IRQ_ENABLE.

.. list-table:: Register map (byte addresses, ``reg_addr`` is the word index)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44445235
     - Block identifier.
   * - 0x004
     - CTRL
     - RW
     - 0x00000008
     - [0] scrub_en, [1] refresh_ab (all-bank refresh), [2] refresh_2x (above 85 C), [3] refresh_en.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] init_done, [1] recovering, [2] stopped (persistent fault), [7:3] lane_in_reset for l0, l1, l2, l3, ecc.
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] mismatch, [1] persistent, [2] corrected, [3] uncorrectable, [4] lane_fault, [5] config_corrected.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0x0000000A
     - Same bits as IRQ_STATUS.
   * - 0x014
     - SCRUB_INTERVAL
     - RW
     - 0x00001000
     - [23:0] cycles between scrub requests (0 acts as 1).
   * - 0x018
     - SCRUB_ADDR
     - RO
     - 0
     - [26:0] next burst address to scrub.
   * - 0x01C
     - CE_COUNT
     - RO
     - 0
     - [31:0] corrected errors on reads and WB read-out, saturating. A read counts one per 32-byte half with an error, at every read.
   * - 0x020
     - DUE_COUNT
     - RO
     - 0
     - [31:0] uncorrectable errors, saturating. A read counts one per 32-byte half with an error, at every read.
   * - 0x024
     - ERR_ADDR
     - RO
     - 0
     - [26:0] burst address of the last corrected or uncorrectable error.
   * - 0x028
     - MISMATCH_COUNT
     - RO
     - 0
     - [31:0] compare mismatches that start a recovery or stop the block, and lane faults outside a stop, saturating.
   * - 0x02C
     - RECOVERY_COUNT
     - RO
     - 0
     - [31:0] recoveries that end, saturating. A recovery cut short by a stop is not counted.
   * - 0x030
     - INJECT
     - RW
     - 0
     - [3:0] point, [4] copy (0 is A), [12:5] bit, [15:13] lane (0 to 4, l0 to l3 then ecc), [31] arm. The block clears [31] when the injection has happened.
   * - 0x040
     - TIMING0
     - RW
     - 0x2A1C0E0F
     - [7:0] t_rcd 15, [15:8] t_rp 14, [23:16] t_ras 28, [31:24] t_rc 42.
   * - 0x044
     - TIMING1
     - RW
     - 0x020A0502
     - [7:0] t_rrd_s 2, [15:8] t_rrd_l 5, [23:16] t_faw 10, [31:24] t_ccd_s 2.
   * - 0x048
     - TIMING2
     - RW
     - 0x29060905
     - [7:0] t_ccd_l 5, [15:8] t_ccd_l_wr 9, [23:16] t_rtp 6, [31:24] t_wr 41.
   * - 0x04C
     - TIMING3
     - RW
     - 0x00181203
     - [7:0] t_rtw 3, [15:8] t_wtr_s 18, [23:16] t_wtr_l 24.
   * - 0x050
     - TIMING4
     - RW
     - 0x006F0CF3
     - [15:0] t_refi 3315, [23:16] t_rfc_sb 111.
   * - 0x054
     - TIMING5
     - RW
     - 0x000000FB
     - [8:0] t_rfc_ab 251.
   * - 0x058
     - DFI_TIMING
     - RW
     - 0x00010C0C
     - [7:0] t_rddata_en 12, [15:8] t_phy_wrlat 12, [19:16] t_phy_wrdata 1. Only t_rddata_en of 1 to 31, t_phy_wrlat of at least 1 and t_phy_wrlat + t_phy_wrdata of 6 to 23 are allowed.

Bits outside the listed fields read as zero and ignore writes.

Injection points: 1 request compare, 2 command compare, 3 write data compare, 4 response compare, 5 WB word (the bit is flipped on its way into the WB memory of the selected lane), 6 WB read slot (the slot field of a WR's command word in the selected copy), 7 lane pointer (the synchronized write pointer of the selected lane, in the core). Points 1 to 4 and 6 flip bit ``bit`` of the selected copy's compared value the next time that point carries a valid value (a CAS for point 6). Every injection at points 1 to 4, 6 and 7 leads to one recovery and no visible error; point 5 leads to one corrected error in CE_COUNT. Point 7 is taken as a lane fault (IRQ_STATUS[4]).

Points 8 to 15 model a single upset in a register that one compare alone would not reveal. Each fires once, at the event given below, and then clears ``arm``.

.. list-table::
   :header-rows: 1

   * - Point
     - Upset
     - Outcome
   * - 8
     - The next AW that the selected copy captures is stored with bit ``bit`` flipped (taken modulo the stored width, parity included).
     - At most one recovery, no visible error, no persistent fault.
   * - 9
     - As 8, for the next captured AR.
     - As 8.
   * - 10
     - The next W beat that the selected copy writes into its W staging buffer with the strobe of that bit's byte set is stored with bit ``bit`` flipped (data bits 0 to 255).
     - As 8.
   * - 11
     - Bit ``bit[4:0]`` of configuration word TIMING0 + ``lane`` (0 to 4) is flipped in its register, without its check bits.
     - No mismatch, no recovery, no DRAM timing violation; scrub repairs the word and sets config_corrected. A bit outside the word's fields is not stored, so its flip changes nothing.
   * - 12
     - One rail of one recovery or accept control is inverted for one cycle. ``bit`` selects the control (0 flush, 1 hold, 2 stopped, 3 request accept, 4 response taken, 5 replay request) and ``copy`` the rail. Controls 0 to 2 fire in the next cycle, 3 in the next cycle that presents a request, 4 in the next cycle that presents a response, 5 in the next replayed request.
     - Controls 0 and 1: one mismatch and one recovery, no visible error. Controls 2 to 5: the mismatch is detected, and because the copy on that rail has already acted alone (stopped, taken a request or a response, or queued a replay) and recovery does not resynchronize the front ends, the block stops as for a persistent fault: every outstanding request is answered with SLVERR, R bursts keep their length and RLAST, and no response after the upset carries OKAY with data that differs from the reference. For every control, no DRAM timing violation.
   * - 13
     - Bit ``bit`` of the retry log's read index is flipped at its next read.
     - At most one recovery, no visible error, no persistent fault.
   * - 14
     - Bit ``bit`` of the retry log's read pipeline register is flipped at its next read.
     - As 13.
   * - 15
     - Bit ``bit`` of the WB slot or write flag of the next entry written into the retry log is flipped in its stored bits.
     - As 13.

Timing registers are in core cycles and already include the two-phase offset between a row command on phase 2 and a column command on phase 0. Configuration registers are stored with SEC-DED check bits and scrubbed continuously: a single flipped bit is corrected and sets config_corrected. The controller corrects CTRL, the timing registers and DFI_TIMING again on its own side before it uses them, so a single flipped bit never changes its behaviour, and a written value is in use from the cycle after ``reg_ack``. A new timing value governs every spacing whose first command comes four or more cycles after ``reg_ack`` (a shorter ``t_rp`` later, see DDR5 timing), and a spacing that starts earlier may keep the old value. Two flipped bits in one of these registers cannot be corrected: the block then stops as after a persistent fault (see Recovery), sets IRQ_STATUS[3] as well and counts one error in DUE_COUNT.

DDR5 timing that the controller obeys
-------------------------------------

The reset values are for DDR5-6800 (tCK 0.294 ns, CL 56, CWL 54) and 16 Gb x8 devices. One core cycle is four DRAM clocks (nCK). Commands on phase ``p`` of core cycle ``n`` occupy DRAM clock ``4n + p``; a two-cycle command also occupies ``4n + p + 1``. ``t_rp``, ``t_ras`` and ``t_rc`` must be at least 6. ``t_ras``, ``t_rtp`` and ``t_wr`` must be at most 64, which the drain before a recovery's PREab covers.

.. list-table::
   :header-rows: 1

   * - Rule
     - nCK
     - Register (cycles)
   * - ACT to RD or WR, same bank (tRCD)
     - 56
     - t_rcd 15
   * - PRE to ACT, same bank (tRP)
     - 56
     - t_rp 14
   * - ACT to PRE, same bank (tRAS)
     - 109
     - t_ras 28
   * - ACT to ACT, same bank (tRC)
     - 165
     - t_rc 42
   * - ACT to ACT, different group (tRRD_S) / same group (tRRD_L)
     - 8 / 17
     - t_rrd_s 2 / t_rrd_l 5
   * - Four ACTs in a window (tFAW)
     - 37
     - t_faw 10
   * - CAS to CAS, different group (tCCD_S)
     - 8
     - t_ccd_s 2
   * - RD to RD or WR to RD, same group (tCCD_L)
     - 17
     - t_ccd_l 5
   * - WR to WR, same group (tCCD_L_WR)
     - 34
     - t_ccd_l_wr 9
   * - RD to PRE, same bank (tRTP)
     - 26
     - t_rtp 6
   * - WR to PRE, same bank (CWL + 8 + tWR)
     - 164
     - t_wr 41
   * - RD to WR, any bank (CL - CWL + 8 + 2)
     - 12
     - t_rtw 3
   * - WR to RD, different group / same group (CWL + 8 + tWTR)
     - 71 / 96
     - t_wtr_s 18 / t_wtr_l 24
   * - REFsb to ACT or REFsb of that bank index, and to PREab or REFab (tRFCsb)
     - 442
     - t_rfc_sb 111
   * - REFab to any ACT (tRFC1)
     - 1003
     - t_rfc_ab 251
   * - Average refresh interval (tREFI)
     - 13,260
     - t_refi 3315

Across a write of a timing register, two commands are spaced by at least the smaller of the old and the new value. A shorter ``t_rp`` is used for PRE to ACT only once ``t_rp`` has been unchanged for 256 cycles, so that a bank activated before the write still meets its ``t_rc``.

Every bank must be refreshed once per ``t_refi`` on average, with at most four intervals postponed. With same-bank refresh (the reset setting), one REFsb covers bank index ``b`` in all eight groups, and four REFsb commands (one per bank index) fall in every ``t_refi``. A bank must be precharged before REFsb or REFab reaches it. Above 85 C software sets refresh_2x, which halves the interval. A new ``t_refi`` or refresh_2x takes effect at the end of the refresh interval under way. An all-bank refresh whose sequence has begun still ends with its REFab after refresh_en is cleared.

DFI 5.0 command interface
-------------------------

Each core cycle carries four DRAM clocks, phases 0 to 3. ``dfi_cs_n_pN`` is low in the first clock of a command. A two-cycle command (ACT, RD, WR) puts its second half on the next phase with ``dfi_cs_n`` high, and starts only on phases 0 to 2. The controller issues RD and WR on phase 0 and row commands on phase 2. A deselect has ``dfi_cs_n`` high and the address zero.

.. list-table:: Command encoding on ``dfi_address`` (CA[13:0])
   :header-rows: 1

   * - Command
     - First clock (CS low)
     - Second clock (CS high)
   * - ACT
     - CA[1:0]=00, CA[5:2]=R[3:0], CA[7:6]=BA, CA[10:8]=BG, CA[13:11]=0
     - CA[11:0]=R[15:4], CA[13:12]=0
   * - RD
     - CA[4:0]=11101, CA[5]=1, CA[7:6]=BA, CA[10:8]=BG, CA[13:11]=0
     - CA[0]=1, CA[8:1]=C[10:3], CA[9]=1, CA[13:10]=0
   * - WR
     - CA[4:0]=01101, CA[5]=1, CA[7:6]=BA, CA[10:8]=BG, CA[13:11]=0
     - CA[0]=1, CA[8:1]=C[10:3], CA[9]=1, CA[13:10]=0
   * - PREpb
     - CA[4:0]=11011, CA[7:6]=BA, CA[10:8]=BG, other bits 0
     - one clock only
   * - PREab
     - CA[4:0]=01011, other bits 0
     - one clock only
   * - REFsb
     - CA[4:0]=10011, CA[7:6]=BA, CA[10]=1, other bits 0
     - one clock only
   * - REFab
     - CA[4:0]=10011, CA[10]=0, other bits 0
     - one clock only

Bit positions in the CA[4:0] column are written CA[4] first. The column address C[10:0] of a 64-byte burst is its burst column in C[9:4], with C[3:0] and C[10] zero, so CA[8:1] carries C[10:3].

The burst address (AXI address bits 32:6) maps, low to high, to bank group (3 bits), burst column (6), bank (2) and row (16). A sequential stream therefore rotates over the eight bank groups.

DFI data interface
------------------

Writes: for a WR on phase 0 of the cycle in which it appears on the pins, ``dfi_wrdata_en_<lane>[3:0]`` is all ones for the two cycles starting ``t_phy_wrlat`` cycles later, and ``dfi_wrdata_<lane>`` carries the burst in the two cycles starting ``t_phy_wrdata`` cycles after that. In each of those cycles ``dfi_wrdata_<lane>[8k+7:8k]`` is beat ``k`` (first cycle) or ``8+k`` (second cycle) of that lane, with phase ``p`` carrying beats ``2p`` and ``2p+1``. All five lanes' write data is on ``clk_core``.

Reads: for a RD on the pins, ``dfi_rddata_en_p0`` to ``p3`` are high for the two cycles starting ``t_rddata_en`` cycles later. The PHY returns the burst on each lane as two words, on two consecutive rising edges of that lane's clock with ``dfi_rddata_valid_<lane>`` high, in RD order, with the same beat layout as write data. Lane words may arrive up to two core cycles apart between lanes. A lane never returns more words than the RDs issued.

Other DFI signals: ``dfi_reset_n`` is low during a core reset and high after it. ``dfi_init_start`` is high from the end of a core reset until ``dfi_init_complete`` is seen high. ``dfi_ctrlupd_req`` and ``dfi_dram_clk_disable`` stay low. When the PHY raises ``dfi_phyupd_req``, the controller stops issuing commands, waits until every data transfer has ended, raises ``dfi_phyupd_ack`` and holds it until ``dfi_phyupd_req`` falls; commands resume in the cycle after. The read data of a RD has ended when its last word is back on every lane. A lane that still owes words 64 cycles after the last cycle of ``dfi_rddata_en`` and of write data is not waited for any longer.

Data protection
---------------

Each 32-bit beat is stored with eight check bits of a Hsiao code extended with the burst address: data bit ``i`` has the ``i``-th weight-3 column (ascending numeric order), check bit ``j`` has unit column ``j``, burst address bit ``k`` has the ``k``-th weight-2 column and bit ``k`` (0 to 3) of the beat index (0 to 15) the ``k``-th weight-4 column. A single flipped bit on the DRAM is corrected and counted in CE_COUNT. Two flipped bits in a beat, data read from a wrong beat of the same burst, or data read from a burst whose address differs in one or two bits give an uncorrectable error. DUE_COUNT counts it, and every R beat served from that 32-byte half is answered SLVERR. A burst whose address differs in more bits can decode clean.

Recovery
--------

Nothing at the ports shows a single upset inside the block other than a stall. After a compare mismatch or a lane fault the block stops issuing commands, lets every command already issued finish, precharges all banks, refreshes, and replays every request that had not been issued, in its original order. R and B responses are held until the block issues commands again, starting with the PREab, and then resume with the first beat not yet sent while the REFab and the replay go on. The recovery ends when its replay has ended. MISMATCH_COUNT and RECOVERY_COUNT count the events and IRQ_STATUS[0] or [4] is set. A second mismatch before the recovery has finished stops the block (persistent fault): IRQ_STATUS[1] is set, every transaction is answered SLVERR and no further DRAM command is issued. A mismatch that comes back after a recovery, before any request has been accepted, any CAS issued or any transaction answered, and within 1024 cycles of the recovery's end, is persistent in the same way, so a cause that recovery cannot mend stops the block after one recovery. An R burst that the stop cuts short is completed with SLVERR beats, so it keeps its length and ends with RLAST.

Test ports
----------

``test_mode`` is low in functional operation. ``test_mode`` high bypasses the reset synchronizers, and ``scan_en`` high selects scan shift and enables every clock gate. ``scan_in[15:0]`` and ``scan_out[15:0]`` are the 16 chains on ``clk_core``, and ``scan_in_<lane>`` and ``scan_out_<lane>`` the lane chains. Scan chains invert: a flop's scan output is its inverted state.
