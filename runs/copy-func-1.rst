copy-func-1: the copy's function and logic checks on the frozen RTL
====================================================================

We ran the copy's gate-level simulation, RTL comparison and mutants (``signoff/ddrc_copy.toml``) on the frozen RTL (2ea1ca5), each with its own output folder. The netlist is the one that the flow synthesized from that RTL (``build/copy/results/1_2_yosys.v``, 12,777 flip-flops). The routed copy (``6_final.odb``) was not built yet, so the final netlist's half of gatesim could not run, and the RTL comparison was run on the database of the synthesized netlist (``-D stage=1_synth``).

Gate-level simulation
---------------------

Before the fix, from the bench at 33657f4::

    OPEN  gatesim      0 of 11 items passed, 750 s
        error final/build: files.odb: there is no file build/copy/results/6_final.odb
        fail synth/test=workload: fails from seed3, ones: %Error: ddrc_fault_log.sv:761: Assertion failed
             in ddrc_tb.dut.u_fault.u_log: 'assert' failed.

Every one of the ten runs failed in the same way from seed 3 and from the all-ones start, and passed from seeds 1 and 2. Line 761 is the retry log's check ``!(stage_valid_q && live[stage_tag_q])``, not the accept check that the pending list named, and ``[1000]`` is the first ``clk_core`` edge at 0.588 ns (the message gives ``$time`` rounded to 1 ns, in ps), not 1,000 ns.

Cause
~~~~~

The failure does not involve the netlist. The RTL bench built with random starts (``--x-initial unique``) fails at the same edge with ``+verilator+rand+reset+1`` and with ``+verilator+rand+reset+2 +verilator+seed+3``, and passes from seeds 1 and 2. A trace of that RTL run from the all-ones start shows, at time zero::

    rst_core_n 0   u_rst_core.meta_q 1   u_rst_core.sync_q 1   rst 0
    u_log.stage_valid_q 1   u_log.stage_tag_q 63   u_log.live all ones

The core reset comes from the two-flop synchronizer, so ``rst`` is ``!sync_q`` and stays low for the first two edges whenever ``sync_q`` starts at 1. The log's checks are qualified with ``!rst`` only, so they judge the power-up state before any reset has acted, and from these starts that state breaks the check. This is neither a race in the bench nor a difference between synthesis and the RTL. Nothing reaches a port in those edges, since the bench checks the outputs only from the fourth edge of a reset. Checks that hold from any power-up state would need a qualifier of their own in the RTL, which is frozen.

Fix
~~~

The bench now drives ``test_mode`` high for the first five edges of a run. The specification's test ports section says that ``test_mode`` bypasses the reset synchronizers, so every domain is held in reset from the first edge, while the pins are low, until the synchronizers have flushed. It falls at a negative edge, well before the lane and core resets are released. The mid-run resets and their synchronizers are tested as before.

After the fix, with the bench at e3f95bc (5621e25 gave the same)::

    OPEN  gatesim      10 of 11 items passed, 2049 s
        error final/build: files.odb: there is no file build/copy/results/6_final.odb

RTL against the netlist
-----------------------

::

    PASS  rtl          5 of 5 items passed, 417 s
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - registers
     - 12,809 of 12,809 next states proved equal to the RTL
   * - outputs
     - 1,232 of 1,232 proved
   * - clocks, resets
     - 12,791 of 12,791 proved
   * - points left to the random runs
     - none (``points.txt`` is empty)

The W staging, B table, R builder and datapath registers that once failed (``rtl-1.rst``) all have partners and prove equal on the copy alone, so synthesis and the frozen RTL agree. The check has not run on a routed netlist of the frozen RTL.

Mutants
-------

The draw over the copy's modules, before the new tests::

    OPEN  mutants      1 of 2 items passed, 1471 s
        fail all: 76.667 % (at least 85), 23 of 30 caught

and with the bench at e3f95bc::

    PASS  mutants      2 of 2 items passed, 1748 s

The control draw passed with 17 of 20. The seven survivors of the first draw, and what became of them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test
   * - 6, ``refresh_ab`` stuck at 0 in the copy's configuration register
     - Same-bank refresh in all-bank mode. The PHY model counted both kinds against the refresh debt, so nothing failed.
     - The PHY model fails a REFsb issued more than 16 cycles after all-bank mode was set. Caught in the backpressure run.
   * - 15, column of data bit 19 in corrector 3 (``0x38`` read as ``0x30``)
     - A single error in bit 19 of DRAM beat 3 or 11 is reported uncorrectable. The existing sweep injects into WB words, which other correctors decode.
     - The ecc run writes 40 bursts, flips one bit in every beat at bit (round + beat) mod 40, and reads them back, so each read corrector meets every column once. Caught (SLVERR and DUE_COUNT 2).
   * - 26, bit 1 of the head bank inverted
     - The oldest entry's bank is not closed for it, so a stream of younger hits holds the miss off.
     - The ordering run puts a row miss behind a stream of 160 younger hits to its bank (group 4, bank 1, bit 1 clear) and allows at most one queue of them (16) to end first. The RTL ends the miss with 160 left, the mutant with 129.
   * - 27, ``act_here & longer_q.ras`` stuck at 0 for bank 10
     - A PREab two cycles after an ACT to bank 10, when the ACT falls in the cycle before or the first cycle of the all-bank sequence.
     - The backpressure run ends with an 80-cycle all-bank interval, tRFC1 of 16 and one read to that bank every other interval, two cycles later each time, so that its ACT meets every second offset of the sequence. Caught (tRAS violated by the PREab, 2 cycles after the ACT).
   * - 2, ``free[21]`` of the WB slot list loses its hold value
     - Slot 21 is never reserved after a reset, so 63 of 64 slots remain.
     - None. It shows only when all 64 slots are in use at once, which no run reaches.
   * - 9, ``mend_bytes[22]`` stuck at 1 in the W staging
     - A parity mend also rewrites byte 22 from the other copy's beat, which holds the same byte.
     - None. It differs only if the other copy's byte 22 differs too.
   * - 21, a term of the configuration check for bit 29 of DFI_TIMING
     - Used only when that bit is set, and the register port masks it to 0.
     - None. No input of the block reaches it.

Results:

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (26 of 30 needed)
     - Control (14 of 20 needed)
   * - 33657f4
     - 23 of 30 (76.7%)
     - 17 of 20 (85%)
   * - 5621e25 (REFsb check, corrector sweep, first versions of the other two)
     - 25 of 30 (83.3%), 6 and 15 caught
     - 17 of 20
   * - e46420d (row-miss bound of 16, one bank in the sweep)
     - 26 of 30 (86.7%), 26 caught as well
     - 17 of 20
   * - e3f95bc (sweep every other interval)
     - 27 of 30 (90.0%), 27 caught as well
     - 17 of 20 (85%)

The refresh sweep took three versions. The first timed each read from the latest REFab and sent it to a rotating bank. The mutant touches only bank 10 (group 2, bank 1), and the ACTs locked 25 cycles ahead of the sequence, because each of them delayed the PREab by tRAS and so the REFab that timed the next read. The second sent every read to bank 10, one every 81 cycles from a single REFab, and its ACTs came no closer than 14 cycles to the sequence's start: an ACT within tRAS of it delays the PREab, and the REFab's tRFC1 then covers the next read, which waits for its end. With one read every other interval the refresh between them runs undisturbed.

The control survivors are the same three in every run: bit 11 of the same-bank interval (only a ``t_refi`` above 8,191 reaches it), the constant of one bank's wait timer, and the FIXED burst test of the read splitter.

The top's bench
---------------

The copy is tested where it stands, so the new tests run in the top's bench as well. CI's ``signoff run signoff/ddrc.toml --only lock,design,bench`` at e3f95bc::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        19 of 19 items passed, 702 s

The eleven runs took 35.7 s of simulation together, on a machine busy with three other jobs. The backpressure run grew from 22 to 29 us of simulated time, and every other run kept its own (ecc 39 us, ordering 27 us). ``lock`` was not applicable in that work tree, which has no lock folder beside it, so it compared nothing; both locked limits files were compared by hand and are equal.

The top's mutants at e46420d are as before the new tests, 28 of 30 over all modules and 18 of 20 in control logic, with the same survivors (a voted copy of the retry log's corrected entry, the W staging's mend slot compare in copy B, twice, and the write-flag term of copy B's queue).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bench at 33657f4
     - Bench at e3f95bc
   * - gatesim, synthesized netlist
     - 0 of 10 runs (seed 3 and all ones fail every run)
     - 10 of 10 runs from all four starts
   * - gatesim, final netlist
     - not run (no routed copy)
     - not run (no routed copy)
   * - rtl (synthesized netlist)
     - pass, 12,809 of 12,809 registers
     - unchanged (the bench is not used)
   * - mutants, copy
     - 23 of 30, 17 of 20
     - 27 of 30, 17 of 20 (pass)
   * - mutants, top
     - 28 of 30, 18 of 20 (the README's figures for 2ea1ca5)
     - 28 of 30, 18 of 20 at e46420d, not rerun at e3f95bc
   * - CI's bench (top)
     - not run here
     - pass, 19 of 19 items, 35.7 s of simulation

Not run
-------

- gatesim and rtl on the routed netlist, which does not exist yet for the frozen RTL.
- The top's mutants on the last version of the refresh sweep (e3f95bc), which changes only that part of the backpressure run.
- coverage, and the copy's other checks, which this work did not touch.

Survivors of both draws
-----------------------

We went back to the interface specification with the survivors of both draws, at the top (28 of 30, 18 of 20) and in the copy (27 of 30, 17 of 20). The draws, the RTL and the signoff configurations are unchanged. Each survivor now has a test or a written reason why no port can show it.

.. list-table::
   :header-rows: 1

   * - Draw and mutant
     - What it changes
     - Result
   * - top 16 (all) and 107 (control), ``mend_slot == SLOT_W'(s)`` stuck at 1 in copy B's W staging, slot 6, bytes 24 and 15
     - A parity rewrite of that byte in any slot also writes it into slot 6 from the other copy's half.
     - Caught in ``upsets``. Point 10 now also flips a byte of a full write among partial writes, which hold all eight slots until they are merged. The recovery merges them again from the damaged slot, and the block stops.
   * - copy 104 (control), bit 11 of the same-bank refresh interval stuck at 0
     - Reached only with a ``t_refi`` of 8,192 or more (16,384 with refresh_2x).
     - Caught in ``backpressure``. The run now holds 800 cycles at a ``t_refi`` of 8,200, and of 16,400 with refresh_2x, from a clean start and allows one round of four REFsb. The mutant issued 20.
   * - top 9 (all), ``fix_q[135]`` stuck at 1, ID bit 5 of the second voted copy of the retry log's corrected entry
     - Outvoted unless another copy flips the same bit of a replayed entry.
     - Not caught, see below.
   * - top 95 (control), ``req_q[369]`` stuck at 0 in the write term of copy B's queue
     - Changes ``entry_writes`` only for an entry with partial set and write clear.
     - Not testable. The front end sets partial only on writes, the log unpacks partial and scrub only with the write flag, and a single flip in the corrected entry is outvoted.
   * - copy 105 (control), bank 29's wait timer holds 1 instead of 0 once run out
     - The count toggles between 0 and 1 after it has run out.
     - Not testable. Ready is ``count <= 3`` either way and the count output is not read, so the mutant is equivalent. Its proof did not finish in time.
   * - copy 108 (control), ``burst != BURST_FIXED`` stuck at 1 in the read splitter
     - A FIXED read would move to the next burst at its second request.
     - Not testable. A FIXED read is split only beyond 16 beats, which AXI4 forbids.

The copy's survivors in the full draw (2, 9 and 21) are unchanged and keep the reasons given above. The PHY model now also fails a REFsb that runs more than five intervals ahead of the rate. It is counted like the refresh debt, leaving out REFab, because every recovery issues one.

For mutant 9 we tried a replayed chain of 14 reads of one ID that alternate between two rows of one bank, with point 14 at bit 56 armed after the recovery's PREab in each copy. With the mutant the flip fired inside the replay pass (INJECT.arm cleared between cycles 33,111 and 33,115, PREab at 33,097), but the RDs still left in column order, so nothing reached a port. The cause was not found and the case was taken out. Mutant 9 stays a survivor.

Every new case runs at the end of its run. When the staging cases ran earlier in ``upsets``, the existing flush rail case ``point 12 rail 1 flush`` stopped the block (``MISMATCH_COUNT rose by 2 and RECOVERY_COUNT by 0``, ``persistent fault (STATUS 0x00000005, IRQ_STATUS 0x00000003)``), and the existing point-14 and point-15 replay cases failed because their request-compare trigger never saw a request. The interface specification allows one recovery and no visible error for the flush rail, so this is an open weakness of the RTL, and the replay cases pass only on the current random sequence. Neither was diagnosed.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - mutants, top
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20 (``PASS mutants 2 of 2 items passed, 1260 s``)
   * - mutants, copy
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20 (``PASS mutants 2 of 2 items passed, 802 s``)
   * - bench, top
     - 19 of 19, 285 us simulated over 11 runs
     - ``PASS bench 19 of 19 items passed, 201 s``, 290 us (backpressure 29 to 31, upsets 36 to 39)

Not run: coverage, gatesim, and a bench run on the tree before the change under the same machine load.
