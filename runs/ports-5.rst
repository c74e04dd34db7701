ports-5: read streams into a bank index with open rows
=====================================================

A read stream that starts shortly after other traffic, into a bank index
whose groups still hold other rows, left the DFI data bus idle for one to
nine cycles inside the stream on 7ba3b12 (RTL of 6fdf1cb). The
requirement is one 64-byte burst per two core cycles, and the workload
figure allows no bubble at all (``doc/plan.rst``). Seen at the ports with
the reset configuration: 300 random transactions with ``axi_rready`` and
``axi_bready`` at half rate, 50 to 600 idle cycles, then 64 INCR reads of
4 KB. Two of 64 read sequences, the two with the shortest waits (50 and 60
cycles), read 200.10 and 200.02.

Cause
-----

The command unit held a CAS run that began on an idle data bus for a
fixed two cycles while other entries waited for their rows. Two cycles
fit the ACT times of an index whose banks are all closed: the eight ACTs
go at the first ACT + 0, 2, 4, 6, 10, 12, 14 and 16 under tRRD_S and tFAW,
and RDs at the first ACT + 17, 19, ... each meet tRCD (15). When a group
still holds another row, its PREpb comes first and its ACT follows tRP
later. The run still started at the first ACT + 17 and reached that group
inside tRCD. In the first failing sequence (start 0x0DF6C8000, index 1),
group 4's ACT came at cycle 24 against 10 for group 0, its RD was due at
35 and went at 39.

Mend
----

Each queue entry counts down the tRCD left on its row from the ACT of
that row. An entry that arrives on a row still inside tRCD takes the whole
tRCD, which can only lengthen the hold. Stage one counts, for each entry,
the older entries that want a CAS (k). A run that begins on an idle bus
(no CAS in the last three cycles) is held while an entry would be reached,
2k + 1 cycles after the run's first pick, before its tRCD ends. An entry
whose bank is closed counts as if its ACT went in the current cycle,
unless a refresh holds its index, and that part of the hold ends after
``t_rcd`` cycles so that a delayed ACT cannot stop the run. On an index
with all banks closed the run still starts at the first ACT + 17, and the
idle read latency is unchanged (11 cycles). The bank state and the command
word are unchanged.

The count and the per-entry timers cost 3,343 generic gates in
``ddrc_cmd`` alone (30,621 to 33,964, Yosys ``synth`` with ``abc -g``
before mapping), in each copy.

Bench case
----------

The ``workload`` run gains five read streams of 16 transactions of 4 KB
after a core reset. Single writes open row 0x0BEE in every group of a
neighbouring index and in some groups of the stream's index, and the
stream follows a short idle wait, before the idle row close has finished.
The case was written from the specification and the fault's description
without reading the RTL. Reads as openers left the rows closed by the
time the stream came (the close follows 64 idle cycles), so writes open
them.

.. list-table::
   :header-rows: 1

   * - Start
     - Groups holding row 0x0BEE
     - Idle cycles
     - 7ba3b12
     - dd2a221
   * - 0x0DF6C8000 (index 1, column 0)
     - 4
     - 48
     - 200.88
     - 200.00
   * - 0x0DF6C8000
     - 1, 4, 6
     - 52
     - 200.68
     - 200.00
   * - 0x0DF6CF000 (index 1, column 56)
     - 1, 4, 6
     - 50
     - 200.88
     - 200.00
   * - 0x1EC9F7000 (index 2, column 56)
     - all eight
     - 55
     - 200.10
     - 200.00
   * - 0x1EC9F0000 (index 2, column 0)
     - all eight
     - 60
     - 200.49
     - 200.00

On 7ba3b12 the run ends ``BENCH FAIL: 5 errors``, all five from this
case. Each variant fails only in a window of idle waits (group 4 alone up
to 50 cycles, three groups up to 56, all eight from 50 to 62), because
the rows must still be closing when the stream arrives.

Runs
----

Scratch Verilator builds of the bench at ``-O0`` (the sign-off build uses
``-O1``), ``+verilator+seed+1``:

- dd2a221: the twelve bench runs pass. Workload 200.00 on every stream
  (4,096-burst figure 200.00), read latency 11 cycles. The workload run
  took 24 s of wall time at ``-O0``.
- The traffic streams item at the fault's size (``+test=traffic +item=4
  +stream_transactions=300 +streams=64``) at stream seeds 1 to 64: every
  write and read stream reads 200.00 on dd2a221. On 7ba3b12 the same 64
  seeds also read 200.00, because only one of them drew a wait under 60
  cycles, so this sweep does not tell the two apart. The bench case above
  does.
- The twelve runs on dd2a221 end within 2 us of simulated time of the
  same runs on 7ba3b12 (for example ``partial`` at 39 against 37 us,
  ``ordering`` at 26 against 27 us), so the hold does not slow random
  traffic by much at the bench's scale.
- CI on a clean clone of dd2a221: bench 20 of 20 items, coverage 99.71% of
  lines and 99.55% of branches, mutants 29 of 30 and 19 of 20 with the
  same two survivors as before.

Not run here: a layout of this RTL.
