copy-19: the copy level of the RTL of 6fdf1cb
=============================================

copy-19 is the copy level built from the RTL of 6fdf1cb (the same RTL as
7c17d43 and 5f1e210) at eight threads in build ``copy`` (``make copy-grt``,
``make copy-route``, ``make copy-views``, then ``make copy-signoff
SIGNOFF_ARGS=--record``), beside the RTL's full check and a CI run.
Synthesis to the global route stage took 41 minutes, the global route
stage 1,190 s and the detailed route 68 minutes at 33.2 GB at its peak.
The outline follows the synthesized area, so the die grew to 291.114 x
58.32 um (16,978 um2, against 282.528 um and 16,477 um2 on copy-18).

.. list-table::
   :header-rows: 1

   * - Item
     - copy-18 (RTL a600e90)
     - copy-19 (RTL 6fdf1cb)
   * - Overflow after the global route stage
     - 0 (50.0% usage)
     - 0 (49.0% usage, M2 69.7%)
   * - Setup at SS after the stage (the flow's repair)
     - -72.3 ps at ``resp[65]``, 59 endpoints
     - -68.2 ps at ``cmd[10]``, 78 endpoints
   * - Hold after the stage
     - +15.0 ps (the repair's margin)
     - +15.0 ps
   * - Detailed route
     - 0 after 28 passes
     - 0 after 9 passes

Violations after each pass::

  43,316  11,607  10,080  838  72  22  21  21  0

Sign-off
--------

The first sign-off run (``--record``) ended::

  SIGNOFF FAIL ddrc_copy (not signed off): 19 passed; failed: bench, coverage, mutants; open: gatesim, slack, clocks, electrical

bench, coverage, mutants and the gate-level runs failed on "unknown run
latency": the copy's own bench list (``designs/ddrc_copy.json``) still
named the latency run, which the window moved into the head of the
``regs`` run. The list was mended in 5f1e210, and those checks ran again
on the same layout in a run of their own (below).

.. list-table::
   :header-rows: 1

   * - Item
     - copy-18
     - copy-19
   * - Output setup at SS / TT / FF
     - -127.6 / -76.6 / -47.0 ps at ``resp[33]`` (213 of 1,218 outputs at SS)
     - -115.1 / -56.4 / -23.1 ps at ``resp[109]`` from ``u_datapath/r_data[85]_reg`` (244 of 1,212 outputs, -5.7 ns at SS)
   * - Setup at SS on registers and inputs
     - -115.3 ps, 1,011 of 26,482 endpoints
     - -88.4 ps, ``u_frontend/req_rec[0]_reg`` to ``u_datapath/wb[306]_reg`` (1,608 of 27,866 endpoints, -36.7 ns)
   * - Hold
     - +9.7 ps
     - +8.6 ps at FF
   * - Signal slew over 320 ps
     - 1 pin in each corner
     - 7 pins at SS (worst ``_093875_/A``, 369 ps) and 5 at FF, in both modes
   * - Clock slew over 60 ps at TT
     - 7 of 12,824 clock pins, worst 82.6 ps
     - 8 of 13,500, worst 68.6 ps at ``u_frontend/req[44]_reg/CLK``
   * - Power, IR drop
     - 20.8 mW
     - 20.8 mW, 0.257% (1.8 mV)
   * - Cells, wire
     - 640,487 um
     - 74,155 placed, 643,898 um, 990,161 vias

Every other check of the first run passed: placement, size, structure,
grid, crossings, parasitics, corners, LVS, equivalence (with ``scan_en``
low), exceptions, constraints, SDC, power, routing, DRC, rtl and IR.

The copy's outputs still miss for the reason of copy-18: the response pins
lie far from the R data registers beside the correctors. The register
miss moved from the W staging plan into the write data encode to the
front end's request record into it. Neither was worked on in this run.

Run again on the same layout with the bench list of 5f1e210 (``signoff
run signoff/ddrc_copy.toml --only lock,design,bench,coverage,mutants,gatesim
-j 8``)::

  SIGNOFF FAIL ddrc_copy (not signed off): 4 passed; failed: mutants, gatesim

- bench 12 of 12 items and coverage pass.
- gatesim passes every run on both netlists from every start. It failed
  only on the pending row of copy-18's ``faults`` failure at seed 3, which
  nothing fails under any more, so the row is gone.
- mutants: 25 of 30 of the full draw (83.3% against 85%) and the control
  draw passes (18 of 20). Three survivors are those of the testbench of 60ec5af (the B
  table's free flag, a W staging mend byte, a check bit of the
  configuration corrector). Two are new: the landed slot compare that marks
  an RX slot busy again in ``ddrc_frontend_rbuild`` (inverted), and the
  tRAS term of PRE readiness in ``ddrc_cmd_bank`` (stuck at 0). The copy's
  bench list holds nine of the top's twelve runs, without ``upsets`` and
  ``traffic``. No better test has been written for them yet.

Mutants on the bench of 96cca11
-------------------------------

Two backpressure cases were added for the new survivors, and the mutant
check was run again on the same layout (``signoff run
signoff/ddrc_copy.toml --only lock,design,bench,mutants -j 3``, at
7fc2d7b, whose bench is that of 96cca11)::

  PASS  mutants      2 of 2 items passed, 1768 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of 5f1e210
     - Bench of 96cca11
   * - Full
     - 25 of 30
     - 27 of 30
   * - Control
     - 18 of 20
     - 18 of 20

- With reads waiting on R, exactly 31 RDs must issue in each round (28 RX
  slots and 3 bursts in the R queue). The inverted landed slot compare
  leaves one slot busy, and the round issues 30.
- An ACT falls in the cycle that makes four refreshes owed, at a
  ``t_refi`` of 0, where one refresh falls due in every cycle. With the
  tRAS term stuck at 0 the PHY model reports the PREab 2 cycles after the
  ACT. The PHY model skips its refresh debt check at a ``t_refi`` of 0,
  which the case relies on.
- Survivors of the full draw: the B table's free flag of slot 21 (the
  slot is never taken again, and at most about 50 of 64 slots can be in
  use), W staging mend byte 22 (seen only with two point-10 upsets in one
  staged half, one in each copy), and a check bit of the configuration
  corrector that only bit 29 of DFI_TIMING reaches, which the register
  unit masks off. Of the control draw, the count of an expired bank
  timer alternating 1 and 0 (ready is the same) and the FIXED read split,
  which only an illegal FIXED burst of more than 16 beats reaches. These
  were judged by reading the RTL, not proved.
- The control draw had the same two survivors in the earlier run, which
  the pending row and the README gave as 19 of 20.
