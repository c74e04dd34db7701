ports-3: the faults mended in the RTL of 6fdf1cb
================================================

Three faults of the RTL of 3b8eb97 were shown at the block's ports: one
flipped hold rail under random traffic stopped the block on most sequences,
a sequential stream that followed other traffic still missed one burst per
two cycles at some draws, and a switch to all-bank refresh issued its PREab
while a REFsb was pending. Each mend came with a bench case that was
committed before it and fails on 3b8eb97. No port of ``ddrc`` or
``ddrc_copy`` changed.

Causes and mends
----------------

- Hold rail under traffic. In the held cycle the copy that was not held
  moved ``ahead_slot``, the R builder's search pointer over landed
  read-modify-writes, which only reset cleared. After the flush both copies
  started a merge from their own pointer and the compare stopped the block.
  Every rollback now clears the pointer. A per-cycle compare of the two
  copies in a scratch testbench (not committed) found one more state of
  the same kind by reading: the request register survives the flush and an
  empty one loaded whenever the queue had room, which follows the copy's
  own CAS. It now loads only while ``log_space`` is high, which it is in
  neither copy from the cycle after a mismatch until the recovery ends. The
  other registers that the compare showed different after a recovery are
  cleared by the flush or are data fields read only with their valid bit.
  The flush rail inverted early in a drain, which the microarchitecture
  note listed, was judged not to leave state: no beat is taken after the
  cycle in which a recovery starts, and a rollback restarts delivery behind
  the RX slot freed in its own cycle.
- Stream after traffic. Two causes: a REFsb to the bank index that the
  stream enters next, which the ``ahead`` rule allowed once two refreshes
  were owed (item seed 72: 66 idle cycles), or which went to the index
  after the traffic's last CAS while the stream started in another (item
  seed 32); and rows left open in that index, whose PREpb and ``t_rp`` the
  stream's own entries come too late to cover. A new register,
  ``stream_next``, holds the index after that of the newest request while
  that request lies in the last 16 columns of its index. That index is
  kept out of the REFsb target until four are owed, and its open banks that
  no entry hits are precharged.
- PREab while a REFsb is pending. The all-bank sequence left its idle state
  on the registered pending flag, which the REFsb picked in the same cycle
  had not yet set. The PREab now waits for ``refab_ok`` as the REFab does
  (no refresh pending, tRFCsb and tRFC1 run out). The same gate keeps a
  recovery's PREab out of a REFsb's tRFCsb, which the bench now checks and
  which four ``upsets`` cases broke on 3b8eb97.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - On 3b8eb97
   * - Hold rail
     - ``traffic``: hold item at item seed 3011; a new run ``traffic +seed=4 +seed_hold=11 +hold_only``
     - "hold rail upsets: MISMATCH_COUNT +2 and RECOVERY_COUNT +0 after upset 1" and "MISMATCH_COUNT +4 and RECOVERY_COUNT +2 after upset 3 (point 12 copy 1 bit 1)"
   * - Stream
     - ``traffic``: streams item at item seeds 72 and 32 (32 writes only)
     - "read stream at 212.89 cycles x100 per burst" and "write stream at 200.20"
   * - PREab
     - ``backpressure``: eight switches to all-bank refresh swept over the cycles of a REFsb pick; the PHY model fails a PREab, REFab or REFsb of the same index inside tRFCsb
     - "ddrc_cmd.sv:1006: Assertion failed" in both copies; ``upsets``, four recovery cases: "tRFCsb violated by CMD_PREA bg 0 ba 0, 98 cycles after the previous command, 111 needed"

The bench had all twelve runs in use, so the read latency case now opens
the ``regs`` run and the freed run repeats ``traffic`` at ``+seed=4``. That
run keeps only the items up to its first hold item, because the hold
item's draw depends on everything that the run drew before it. The
``+seed=4`` draw and the item seed 3011 draw at the run's own seed are the
same item seed (4011) in different runs, and each failed on 3b8eb97.

The three branches passed the whole bench each. Merged, ``upsets`` failed
at "point 12 rail 1 hold 7 cycles before a REFab, random traffic: no two
refreshes 96 cycles apart while idle". Two bisecting builds put it on the
PREab gate: with four REFab owed after the case's traffic, each all-bank
sequence now waits out the last REFab's tRFC1 (60 cycles at the case's
settings) before its PREab, so the backlog outlasted the case's window of
eight refresh periods. The window is now 32 periods. On 3b8eb97 the PREab
of a backlog could follow a REFab inside its tRFC1, which the PHY model
checks only for ACTs.

Results
-------

On 6fdf1cb (``signoff run --only design,bench``, beside the copy's flow at
eight threads): bench 20 of 20 items, burst figure 200, read latency 11
cycles. The runs took 42 s together against the 40 s that the tool asks
for, which it reports as a note: upsets 8.3 s, lanes 5.8, workload 4.5,
partial 3.7, ecc 3.6, traffic 3.3, backpressure 3.1, faults 2.8, ordering
2.8, resets 2.0, traffic at ``+seed=4`` 1.3, regs 0.9. A profile of the
bench (perf and callgrind) put 60 to 67% of its time in the design, 23 to
26% in the simulator's scheduling and 4 to 8% in the testbench's models,
so the models cannot give back the difference.

On 6fdf1cb the full check of the RTL (``signoff run --only
lock,design,bench,coverage,mutants -j 3``, beside the copy's detailed
route) passed: bench 20 of 20 items (45 s of simulation under that load),
coverage 99.71% of lines and 99.54% of branches, mutants 29 of 30 and 19
of 20, with the same two survivors as on 3b8eb97 (``fix_q[135]`` of the
retry log stuck at 1, and the write flag term of copy B's queue).

On 3b8eb97's RTL with the final testbench the bench fails the new cases
(``traffic`` at item seed 72, and the ``+seed=4`` run with the message
above).

Checked in scratch runs, not in the bench: the ``traffic`` run at
``+seed=2``, ``3`` and ``4`` and at ``+seed=1`` to ``20`` with the hold
items with and without scrub (42 draws, 189 recoveries) with no register
left different between the copies after a recovery for the flush or hold
rails; the streams item at item seeds 1 to 90 (all 450 streams at 200.00);
the workload's streams after traffic at ``+seed=1`` to ``16`` (200.00).

Not done
--------

- The issue's own stream input (300 random transactions, then 64
  transactions of 4 KB from a random base) was not run: its scratch build
  did not finish compiling. Nor was the issue's 40-upset hold input over 24
  sequences; the bench's hold items run three upsets each.
- The request register mend has no case that fails without it.
- The PREab case sweeps the switch over eight cycles around a REFsb pick
  and does not check that one of them met the pick; a change of the pick's
  latency by more than about three cycles would leave it passing without
  reaching the fault. On the merged RTL with the PREab gate taken out it
  still fails ("ddrc_cmd.sv:1033: Assertion failed"), as do ``upsets`` and
  ``traffic`` on the tRFCsb rule.
- A forced refresh (four owed) can still hold a stream, and the stream
  rule closes rows of the next index under random traffic as well, whose
  effect on random throughput was not measured.
