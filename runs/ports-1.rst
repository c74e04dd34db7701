ports-1: six faults at the ports mended in one RTL window
=========================================================

Six faults of the RTL of 0f5cb72 were shown at the block's ports: a flush or
hold rail inverted for one cycle under traffic stopped the block,
``dfi_phyupd_ack`` rose while lanes still owed read words, two ACTs of one
bank came inside tRC across a TIMING0 write, all-bank refresh at a short
interval answered nothing, a partial write waited for R, and same-bank
refresh hit the bank index that a sequential stream entered next. Each got a
bench case written from the specification before its mend, and each case
failed on 0f5cb72.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and case
     - On 0f5cb72 (seed 1)
   * - One-rail flush or hold
     - ``upsets``, 26 cases of point 12 (flush and hold, both rails) at
       offsets 20 to 26 cycles into six partial writes or six full reads
     - 79 of 84 cases: "point 12 rail 0 flush, 23 cycles into a partial
       write stream: MISMATCH_COUNT rose by 2 and RECOVERY_COUNT by 0",
       persistent fault, 65 responses SLVERR
   * - PHY update ack
     - ``lanes``, ten PHY updates with bursts returned 2 to 4 cycles after
       the first ``dfi_rddata_en`` cycle; the PHY model checks at the ack
       that no word of an issued RD is owed
     - "dfi_phyupd_ack raised at cycle 40966 while words of issued RDs are
       still owed", 10 of 10 updates
   * - tRC across a TIMING0 write
     - ``regs``, TIMING0 writes under reads to two banks of two groups; the
       PHY model holds each pair of commands to the lower of the old and
       the new value
     - "tRC violated by CMD_ACT bg 0 ba 0, 37 cycles after the previous
       command, 45 needed"
   * - All-bank refresh every 301 cycles
     - ``backpressure``, CTRL 0x0000000E, TIMING4 0x006F025B, 16 random
       transactions, each answered within 4,000 cycles
     - "9 transactions still open after 4000 cycles"
   * - Partial write with R held
     - ``backpressure``, 48 reads with ``axi_rready`` low, then a full and a
       narrow write, each B within 2,000 cycles
     - "a narrow write got no B in 2000 cycles while axi_rready was low"
   * - Refresh on the stream's next bank index
     - ``workload``, writes from 0x022024000 and reads from 0x147C74000
       (lanes up to two cycles apart), 1,408 bursts each after a core reset
     - 204.12 and 201.99 cycles x100 per burst against 200

Mends
-----

- Flush and hold rails (``ddrc_frontend_wstage``, ``ddrc_frontend_rbuild``,
  ``ddrc_copy``). A flush keeps every written flag of a merging record and
  drops only the offers not yet written, a ``wb_written`` report also marks
  its half offered, and a landing marks its RX slot busy again. RX frees no
  longer wait on hold, the flush restarts delivery behind a slot freed in
  its own cycle, error beats resume after a flush only once one was taken,
  and ``scrub_ready`` ignores hold. A copy takes a flush only together with
  hold, which every flush of a recovery has, so a one-rail flush outside a
  recovery is seen by the rail compare alone.
- PHY update (``ddrc_dfi_out``). The drain also waits for ``rx_pending`` of
  the deskew, through a register, and at most 64 cycles after the delay
  lines have emptied, so that a lane fault that stops the landing cannot
  hold the ack for ever.
- tRC (``ddrc_cmd_bank``). A PRE loads the largest ``t_rp`` in use since
  ``t_rp`` was last steady for 256 cycles (24 flip-flops per command unit).
  Every other derived spacing takes its parts at one command.
- All-bank refresh (``ddrc_cmd_refresh``). The PREab and REFab sequence
  starts when the queue is empty or four REFab are owed, and no ACT is
  issued in the last ``t_rcd`` + 2 cycles before four are owed.
- Partial writes with R held (``ddrc_cmd``, ``ddrc_frontend``,
  ``ddrc_frontend_rbuild``). A plain RD also needs the next four RX slots
  free, a landed merge behind a read that waits for R is merged out of
  order, a write depends only on older writes to its burst, two queue
  entries are kept from reads, and plain reads hold no row while the RX is
  closed to them.
- Same-bank refresh target (``ddrc_cmd_refresh``, ``ddrc_cmd``). The index
  after that of the latest CAS is skipped while requests are queued, a
  REFsb holds off only the ACTs of its own index, and refresh row commands
  give way to a ready ACT unless four are owed.

Results
-------

Each mend was run on its own branch with the whole bench. Merged, the
faults run failed once (a WR with check bits off by 0x35, the data of
another burst) with the refresh and partial-write mends together and
without the rail mend; with the rail mend merged it passes. The trace of
the same signature in the rail work points at a retire lost in a cancelled
command word (finding P3 of the protocol models), which no mend here
removes, so it stays open.

What is still open:

- A partial write waits for R once four partial bursts (or scrubs) are in
  flight with R held, because the RX slots are used in ring order.
- A few states can still change in one copy alone under a one-rail flush or
  hold in narrow windows (microarchitecture note, Two-rail controls),
  among them the lost retire above.
- The PHY update ack can rise with words owed after 64 cycles, if a lane
  never returns them.
- At an all-bank interval close to ``t_rfc_ab`` the block answers about
  three requests per interval.
- After some stalls a write stream settles at 2.5 cycles per burst (one W
  beat missing every five cycles), and the workload figure depends on the
  traffic before it; the new stream cases start after a core reset to keep
  this apart. Not diagnosed.
- Before the flush of a recovery the drain waits a fixed 64 cycles, so with
  ``t_ras`` or ``t_wr`` programmed above that the PREab after the flush
  could break tRAS or tWR. Found by reading, not run.
