ports-4: the inputs of the three port faults at their full size
===============================================================

The RTL of record (6fdf1cb, unchanged at 0d6ddd6) mends three faults that
were seen at the block's ports: a flipped hold rail under traffic that
stopped the block, a stream after other traffic that missed one burst per
two cycles, and a PREab inside the tRFCsb of a pending REFsb. The bench
cases added with the mends run these inputs at reduced size. We ran each
input at the size at which it was first seen, from the ports only, with
the project's own bench build, and made the all-bank switch sweep prove
that it reaches the REFsb pick.

Bench changes
-------------

The traffic run takes new plusargs, whose defaults are those of the
sign-off runs, so the twelve runs are unchanged.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Sets
   * - ``+hold_upsets=N``
     - 3
     - upsets in each hold rail item
   * - ``+stream_transactions=N``
     - 60
     - random transactions before the streams
   * - ``+streams=N``
     - 8
     - 4 KB transactions per stream
   * - ``+stream_only=write`` or ``read``
     - both
     - one stream direction after the random traffic
   * - ``+item=N``
     - all
     - that item alone, seeded as inside the whole run

The backpressure run now checks its switch sweep. A CTRL write takes
effect in the copies in the cycle after ``reg_ack``, because each copy
registers its corrected configuration words, and a picked REFsb is at the
DFI two cycles after the pick (command word register, then the voted
output registers). A switch in the pick cycle therefore shows as a REFsb
3 cycles after ``reg_ack``, and one in the cycle before the pick as 4. The
sweep fails unless one switch falls there. On the bench, leads 122 and 123
give 4 and 3 cycles, leads 124 and 125 give 2 and 1, and leads 118 to 121
see no REFsb. With the sweep moved six cycles earlier in a scratch copy,
the run fails::

  all-bank switch sweep: 0 switches at a REFsb pick
  BENCH FAIL 32214.756 ns: all-bank switch sweep: no switch took effect in the cycle of a REFsb pick or the one before

With ``+switch_traffic=N`` the run adds the case in its original form:
same-bank refresh at TIMING4 = 0x006F01F4 under N cycles of full-burst
traffic, then CTRL = 0xA once all is answered. The switch is timed from
the REFsb pace at the pins, so that the next REFsb is due 1 to 8 cycles
after ``reg_ack``, in eight tries with their own traffic each.

Inputs as run
-------------

Every run used the bench binary built from the commit below with the
sign-off tool's command line, three at a time. The sign-off tool's build
moves the testbench's initial coroutine (about 2.1 million lines of C++)
into a file of its own that is compiled without optimization. A scratch
build from the logged Verilator and make commands alone compiles it at
-O1 with the rest, which had not finished after 39 minutes, so the
scratch builds here make the same move and take about 9 minutes with
Verilator.

- Hold rail: ``+test=traffic +item=0 +hold_upsets=40 +seed_hold=K`` and
  ``+item=1 +seed_hold_scrub=K`` for K = 1 to 24. The item's traffic is
  that of the fault (16 bursts, 11 of them in one row, six IDs, up to
  eight beats, narrow, WRAP, FIXED, masked strobes and 3% illegal, 12 to
  14 outstanding, ready pins high in 60 to 100% of cycles, lanes at random
  phases). Each upset waits 0 to 30 cycles, writes INJECT = 0x8000002C or
  0x8000003C with the copy drawn per upset, waits for the recovery to end
  and for 20 more transactions. The scrub variant runs with CTRL = 0x9 and
  SCRUB_INTERVAL 4 to 24.
- Stream: ``+test=traffic +item=4 +stream_transactions=300 +streams=64
  +stream_only=write`` (or ``read``) ``+seed_streams=K`` for K = 1 to 16.
  300 random transactions over 48 bursts with eight IDs and both ready
  pins at half rate, 50 to 600 idle cycles, then 64 INCR transactions of
  128 beats (4,096 bursts) from a random 4 KB-aligned base. The write and
  the read run at one K see the same traffic and base.
- PREab: ``+test=backpressure +switch_traffic=4000 +seed=K`` for K = 1 to
  8, each with eight switches after 4,000 cycles of full-burst reads and
  writes from six IDs to 24 bursts of bank index 0 (all eight groups,
  rows 0 to 3).

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Runs
     - Passed
     - Worst figure
     - Recoveries
     - Misses
   * - Hold rail, 40 upsets
     - 24
     - 24
     - MISMATCH_COUNT and RECOVERY_COUNT +40 in every run
     - 960
     - none
   * - Hold rail with patrol scrub, 40 upsets
     - 24
     - 24
     - MISMATCH_COUNT and RECOVERY_COUNT +40 in every run
     - 960
     - none
   * - Write stream after traffic
     - 16
     - 16
     - 200.00 cycles x100 per burst (8,192 cycles for 4,096 bursts)
     - none
     - none
   * - Read stream after traffic
     - 16
     - 16
     - 200.00 cycles x100 per burst
     - none
     - none
   * - All-bank switch after traffic
     - 8
     - 8
     - REFsb 1, 2, 3 and 4 cycles after ``reg_ack`` in every run, two of
       them at the pick
     - none
     - none

Every hold run ended with STATUS 0x00000001, never stopped, answered every
transaction as the scoreboard expected and passed the final DRAM compare.
In the switch runs the four later switches took effect before the next
REFsb was picked, and no REFsb followed them. No run had a PHY-model or
DFI rule failure or an RTL assertion. The runs took 330 s of CPU together
(hold 94 s, hold with scrub 100 s, write streams 37 s, read streams 37 s,
switch runs 62 s).

Before the mends
----------------

The same 89 runs (the 88 above and the plain sweep with ``+verbose``)
were made on a scratch copy with the RTL of 3b8eb97 and the bench of
c2fb9fc. ``+verilator+error+limit+1000`` kept the switch runs going past
the RTL's assertion, so that every switch was seen.

.. list-table::
   :header-rows: 1

   * - Input
     - 3b8eb97
     - 6fdf1cb
   * - Hold rail, 40 upsets
     - 6 of 24 pass, 17 stopped, 1 with a recovery PREab inside tRFCsb
     - 24 of 24, 960 recoveries
   * - Hold rail with patrol scrub, 40 upsets
     - 2 of 24 pass, 22 stopped
     - 24 of 24, 960 recoveries
   * - Write stream after traffic
     - 15 of 16, worst 200.37 (item seed 1)
     - 16 of 16, worst 200.00
   * - Read stream after traffic
     - 15 of 16, worst 200.39 (item seed 1)
     - 16 of 16, worst 200.00
   * - All-bank switch after traffic
     - 0 of 8, assertion at 16 of 64 switches
     - 8 of 8
   * - All-bank switch sweep
     - assertion at leads 122 and 123
     - pass, hits at leads 122 and 123

A stopped hold run reads, for example::

  BENCH FAIL 1197.168 ns: hold rail upsets: MISMATCH_COUNT +3 and RECOVERY_COUNT +1 after upset 2 (point 12 copy 0 bit 1), one each per upset expected

and each failing switch::

  %Error: ddrc_cmd.sv:1006: Assertion failed in ddrc_tb.dut.u_copy_a.u_cmd: 'assert' failed.
  BENCH FAIL 32235.924 ns: DRAM: tRFCsb violated by CMD_PREA bg 0 ba 0, 2 cycles after the previous command, 111 needed (the lower of the old and the new setting across a register write)

On 3b8eb97 the switches that fail are exactly those that the new check
counts as meeting the pick (REFsb 3 or 4 cycles after ``reg_ack``), in
the plain sweep and after traffic, while those with the REFsb 1 or 2
cycles after ``reg_ack`` pass. This confirms the offsets read from the
RTL.
The runs on 3b8eb97 took 193 s of CPU.

Per run
-------

Each cell gives the result on 6fdf1cb and, in parentheses, on 3b8eb97:
for a hold run the verdict and its recoveries, or the upset after which
the block stopped; for a stream its rate in cycles x100 per burst; for a
switch run its verdict, where a failing run had two switches of the plain
sweep and two after traffic assert. Every run on 6fdf1cb ended with
BENCH PASS.

.. list-table::
   :header-rows: 1

   * - Item seed
     - Hold
     - Hold, scrub
     - Write stream
     - Read stream
     - Switch (run seed)
   * - 1
     - pass, 40 (stop at upset 14)
     - pass, 40 (stop at upset 1)
     - 200.00 (200.37)
     - 200.00 (200.39)
     - pass (4 switches assert)
   * - 2
     - pass, 40 (stop at upset 23)
     - pass, 40 (stop at upset 38)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - pass (4 switches assert)
   * - 3
     - pass, 40 (pass, 40)
     - pass, 40 (stop at upset 26)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - pass (4 switches assert)
   * - 4
     - pass, 40 (stop at upset 8)
     - pass, 40 (stop at upset 16)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - pass (4 switches assert)
   * - 5
     - pass, 40 (stop at upset 24)
     - pass, 40 (stop at upset 22)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - pass (4 switches assert)
   * - 6
     - pass, 40 (stop at upset 16)
     - pass, 40 (stop at upset 5)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - pass (4 switches assert)
   * - 7
     - pass, 40 (PREab in tRFCsb)
     - pass, 40 (pass, 40)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - pass (4 switches assert)
   * - 8
     - pass, 40 (stop at upset 28)
     - pass, 40 (stop at upset 27)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - pass (4 switches assert)
   * - 9
     - pass, 40 (stop at upset 3)
     - pass, 40 (stop at upset 11)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - 
   * - 10
     - pass, 40 (pass, 40)
     - pass, 40 (stop at upset 30)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - 
   * - 11
     - pass, 40 (stop at upset 7)
     - pass, 40 (stop at upset 31)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - 
   * - 12
     - pass, 40 (pass, 40)
     - pass, 40 (stop at upset 1)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - 
   * - 13
     - pass, 40 (stop at upset 9)
     - pass, 40 (pass, 40)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - 
   * - 14
     - pass, 40 (stop at upset 32)
     - pass, 40 (stop at upset 33)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - 
   * - 15
     - pass, 40 (stop at upset 2)
     - pass, 40 (stop at upset 3)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - 
   * - 16
     - pass, 40 (pass, 40)
     - pass, 40 (stop at upset 8)
     - 200.00 (200.00)
     - 200.00 (200.00)
     - 
   * - 17
     - pass, 40 (pass, 40)
     - pass, 40 (stop at upset 9)
     - 
     - 
     - 
   * - 18
     - pass, 40 (stop at upset 36)
     - pass, 40 (stop at upset 1)
     - 
     - 
     - 
   * - 19
     - pass, 40 (pass, 40)
     - pass, 40 (stop at upset 3)
     - 
     - 
     - 
   * - 20
     - pass, 40 (stop at upset 17)
     - pass, 40 (stop at upset 3)
     - 
     - 
     - 
   * - 21
     - pass, 40 (stop at upset 36)
     - pass, 40 (stop at upset 16)
     - 
     - 
     - 
   * - 22
     - pass, 40 (stop at upset 37)
     - pass, 40 (stop at upset 31)
     - 
     - 
     - 
   * - 23
     - pass, 40 (stop at upset 7)
     - pass, 40 (stop at upset 20)
     - 
     - 
     - 
   * - 24
     - pass, 40 (stop at upset 27)
     - pass, 40 (stop at upset 15)
     - 
     - 
     - 

Sign-off bench
--------------

With the changed testbench the bench passes (``signoff run --only
lock,design,bench -j 3``): 20 of 20 items in the twelve runs, burst figure
200, read latency 11 cycles. The tool reports::

  PASS  bench        20 of 20 items passed, 664 s
          note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The runs of 0d6ddd6's bench, built beside it, took 39.9 s. The difference
lies in runs that the change does not touch (``lanes`` 5.3 to 6.7 s,
``ecc`` 3.7 to 4.7 s, ``ordering`` 2.4 to 3.2 s), and paired runs of the
two binaries side by side gave ``backpressure`` 2.77 to 2.94 s against
2.79 to 3.25 s and ``lanes`` 4.71 to 5.27 s against 4.80 to 5.31 s. The
excess over 40 s is therefore load on the machine.

Commits: RTL 6fdf1cb (RTL of record, unchanged at 0d6ddd6), bench c2fb9fc.

Not run
-------

- The draws on which the faults were first seen cannot be repeated,
  because they came from another testbench. The inputs were drawn here at
  item seeds 1 to 24 (hold), 1 to 16 (streams) and run seeds 1 to 8
  (switch), and the copy of each upset was drawn per upset, so the split
  between copy A and copy B was not counted.
- The stream figures were taken on the write and read streams at 64
  transactions only, not at other lengths or gaps than those drawn.
- The points 1 to 4 item and the held R item were not run at larger
  sizes, and coverage and mutants were not run on the changed bench.
