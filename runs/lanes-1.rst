lanes-1: the lane phase sweep run on the RTL
============================================

The ``lanes`` run of the testbench (``+test=lanes``) is the specification's 40,000-cycle lane run. It writes 128 bursts in two rows, then sends 40,000 cycles of mixed AXI traffic (90% reads of every kind, at most 24 transactions open) to them while the PHY model moves every lane clock against ``clk_core`` and skews the lanes against each other. Every R beat is compared with the reference model, the DRAM contents are compared at the end, and MISMATCH_COUNT, RECOVERY_COUNT, IRQ_STATUS and STATUS must hold no event. A lane fault, which the RTL raises for a write into a full RX lane, a word beyond the issued RDs or a pointer step of more than two words, counts in MISMATCH_COUNT and sets IRQ_STATUS[4].

What the run lacked
-------------------

We read the run, the PHY model and the scoreboard at 5aa86b9 against the specification's wording (phases swept over a core period, lanes up to two cycles apart, no lost, repeated or misaligned beat, no overflow):

- Phase sweep: each lane was given a drift (1,250 to 1,454 ps over the run) and the run printed what it should move, computed from the settings. Nothing measured it.
- Skew: each lane's words were held back by up to 0.9 of a period, and a word then waits for its lane's next edge. The widest spread between lanes, measured on each read word, was 1,904 ps (1.62 cycles) in the sign-off run, and at most 1.84 cycles over seeds 1 to 4. Lanes two cycles apart were never reached, and nothing required it.
- Overflow: R was ready 90% of the time, so the RX never filled. A temporary probe on the deskew's issue and release pointers (not kept, since the bench may not reach inside the design) gave at most 29 to 32 slots issued and 44 to 53 unreleased words on a lane, against 32 and 64, with the RX full for 0 to 26 cycles of the run.
- Lost, repeated and misaligned beats: checked at R by the model (every beat compared, RRESP included) and through IRQ_STATUS (a corrected or uncorrectable read sets it). These checks were sound, and the bad inputs below confirm them.

Changes to the bench
--------------------

Commits 8464848, c040706 and ba6f3c9 change ``tb/ddrc_phy.sv`` and ``tb/ddrc_tb.sv`` only.

- Each lane's rising edge is taken against the last ``clk_core`` edge and unwrapped over the 40,000 cycles. The run fails when a lane's phase moves less than one core period.
- The drift rates are 1/32, 2/32 and 3/32 ps per cycle late (l0, l2, ecc) and 1/30 and 2/30 ps per cycle early (l1, l3), so every lane moves at least 1,250 ps against ``clk_core`` and against every other lane. With the old rates l1 and l3 kept one phase against each other.
- A lane's skew is drawn at zero, at a period less 30 ps, or between them, a third of the time each. A delay common to all lanes, drawn while they are idle, puts the words 5 to 40 ps ahead of an edge of a lane without skew. The 30 ps keep every word within two cycles (the PHY model already fails a wider spread), and the run now fails when the widest spread is under 1.9 cycles.
- R is held for 300 cycles in every 5,000, which fills all 32 RX slots while the lanes are skewed.
- Each lane must have sent exactly two words for every burst launched in the run.
- The run prints its figures, one line each.

The run's lines in the sign-off run::

    lanes: cycles 40000 of traffic, 40248 to the last response
    lanes: phase steps 1250 1334 1250 1334 1250 per lane (l0 l1 l2 l3 ecc), swept 1249 1334 2498 2666 3747 ps, least 1.06 periods
    lanes: bursts checked 8374, two words each on every lane, 19472 R beats compared
    lanes: worst lane skew 2313 ps (1.97 cycles)
    lanes: overflow 0 at most (MISMATCH_COUNT, which counts every lane fault), IRQ_STATUS 0x00000000

"Bursts checked" counts the DRAM read bursts that crossed the lanes. Each one reached R, where its beats were compared, or fed a read-modify-write merge, whose result the final DRAM check compares (patrol scrub is off in this run). The skew is measured at the PHY's launch edges, and the controller captures every lane one lane edge later.

Figures
-------

The figures of record are from ``signoff run signoff/ddrc.toml --only bench -j 2`` at ba6f3c9, which ran every bench run on the RTL (``PASS bench 19 of 19 items passed``). The seeds ran the same bench binary from the worktree with the same plusargs and ``+seed=N`` added (``bench +verilator+seed+1 +test=lanes +seed=N +period_ns=1.176``). RX full cycles come from the temporary probe on the same source, which reproduced each run's figures exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic cycles (to the last response)
     - Phase steps per lane (l0 l1 l2 l3 ecc)
     - Phase swept per lane (ps)
     - Bursts checked
     - R beats compared
     - Worst lane skew
     - Overflow
     - RX full (cycles)
   * - sign-off (no seed)
     - 40,000 (40,248)
     - 1250 1334 1250 1334 1250
     - 1249 1334 2498 2666 3747
     - 8,374
     - 19,472
     - 2,313 ps (1.97 cycles)
     - 0
     - 1,432
   * - ``+seed=2``
     - 40,000 (40,173)
     - 1250 1334 1250 1334 1250
     - 1250 1333 2500 2668 3750
     - 8,462
     - 19,347
     - 2,316 ps (1.97 cycles)
     - 0
     - 1,358
   * - ``+seed=3``
     - 40,000 (40,157)
     - 1250 1334 1250 1334 1250
     - 1250 1333 2498 2666 3750
     - 8,244
     - 18,863
     - 2,313 ps (1.97 cycles)
     - 0
     - 1,501
   * - ``+seed=4``
     - 40,000 (40,170)
     - 1250 1334 1250 1334 1250
     - 1250 1333 2498 2668 3750
     - 8,286
     - 18,468
     - 2,316 ps (1.97 cycles)
     - 0
     - 721

Every run passed with IRQ_STATUS, MISMATCH_COUNT and RECOVERY_COUNT at zero, and a lane reached 64 unreleased words, the RX's last word, without a lane fault. Seeds 1 to 10 all pass with a worst skew of 2,309 to 2,316 ps. The two-cycle limit is 2,352 ps and the run's bar is 2,234 ps.

Before and after, in the sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 5aa86b9
     - ba6f3c9
   * - phase movement per lane
     - 1,250 to 1,454 ps from the settings, not measured
     - 1,249 to 3,747 ps measured, at least 1.06 periods
   * - worst lane skew
     - 1,904 ps (1.62 cycles), no bar
     - 2,313 ps (1.97 cycles), at least 1.9 required
   * - RX slots issued at most (probe)
     - 29 of 32, never full
     - 32 of 32, full for 1,432 cycles
   * - read bursts
     - 8,838
     - 8,374
   * - simulation time, lanes run / all eleven runs
     - 7.3 s / 37.8 s
     - 6.8 s / 37.2 s

Both bench runs shared the machine with other flow jobs. On a quieter machine the eleven runs took 25.5 s at the first of the three commits (8464848), against the 40 s that the sign-off allows.

Bad inputs
----------

Each new check, and the existing ones that cover lost, repeated and misaligned beats, was shown to fail. ``tests/cases/lanes_phy_faults.patch`` adds a ``+phy_fault=N`` setting to the PHY model and the run. It was applied to a copy of ba6f3c9 (``patch -p1``), never to the bench, built with the same files and run as ``+test=lanes +phy_fault=N``. Faults 3 to 6 act on lane l2 at the 1,000th burst of the run, and without the setting the run passes with the figures above.

.. list-table::
   :header-rows: 1

   * - Fault
     - What fired
   * - 1, no lane drift
     - ``lanes: lane l0 phase swept 0 ps, less than the core period``, and the same for the four other lanes
   * - 2, skew at most half a period
     - ``lanes: worst lane skew 1754 ps, under the 1.9 cycles that the sweep must reach``
   * - 3, a word lost
     - The PHY model's two-cycle limit on the burst's second word, then R beats with SLVERR (RRESP 2) that match no allowed data, until the bench stopped at 20 errors
   * - 4, a word repeated
     - 9 R beats with SLVERR, then a lane fault: MISMATCH_COUNT 1, RECOVERY_COUNT 1, IRQ_STATUS 0x1C, and the two-words-per-burst check on lane l2
   * - 5, the two words of a burst swapped
     - One R beat with SLVERR and IRQ_STATUS 0x0C (corrected and uncorrectable)
   * - 6, 70 extra words after a burst
     - The PHY model's two-cycle limit and SLVERR beats, stopped at 20 errors
   * - 7, 70 words with no read outstanding
     - A lane fault and its recovery: ``lanes: overflow 1 at most``, IRQ_STATUS 0x10, MISMATCH_COUNT 1, RECOVERY_COUNT 1, and the two-words-per-burst check

Fault 7 stands for an overflow. The controller never issues a read without a free RX slot, so the PHY can overrun a lane only with words that no RD asked for. The RTL flags the first such word, before the lane is full.

What was run and what was not
-----------------------------

- Run: the lanes run on the RTL within the sign-off's bench check, and on seeds 1 to 10 with the same binary. All eleven bench runs passed.
- Not run when this record was first written: the gate-level runs. The sign-off's gatesim check repeats every bench run on the synthesized netlist and on the final netlist, from three random starts and from all ones. The final netlist needs the routed top netlist, which does not exist yet. The synthesized top netlist's half ran later; see below.

The synthesized top netlist
---------------------------

``signoff run signoff/ddrc.toml --only gatesim -j 6`` on the top's synthesis of the frozen RTL with the routed copy's views (``build/flow/results/1_2_yosys.v``, written by commit aec92ce's flow; the copies are simulated from their RTL, since the sign-off configuration gives the hardened copy no model). The final half could not run: there is no ``6_final.odb`` of the top (``files.odb``), which the check reports as an error. The lanes run passed from every start, with these figures printed by the run:

.. list-table::
   :header-rows: 1

   * - Start
     - Cycles of traffic
     - Swept per lane (ps, l0 l1 l2 l3 ecc)
     - Bursts checked
     - R beats compared
     - Worst lane skew
     - Overflow
   * - seed1
     - 40,000
     - 1,249 1,334 2,498 2,666 3,747
     - 8,571
     - 19,849
     - 2,307 ps (1.96 cycles)
     - 0
   * - seed2
     - 40,000
     - 1,250 1,334 2,498 2,668 3,750
     - 8,535
     - 19,547
     - 2,315 ps (1.97 cycles)
     - 0
   * - seed3
     - 40,000
     - 1,249 1,334 2,498 2,666 3,747
     - 8,483
     - 19,335
     - 2,307 ps (1.96 cycles)
     - 0
   * - all ones
     - 40,000
     - 1,249 1,334 2,498 2,666 3,747
     - 8,571
     - 19,849
     - 2,307 ps (1.96 cycles)
     - 0

Every lane swept at least 1.06 core periods, in phase steps of 1,250 to 1,334 per lane. Of the other bench runs on this netlist, nine passed from every start and ``upsets`` failed from seed 2 (point 12, the hold rail: two mismatches and no recovery where one of each is expected), which is the open item of the P1 row in ``doc/design_review.rst``.

Limits of the checks
--------------------

- The bench sees an overflow only through the lane fault that the RTL raises (MISMATCH_COUNT, IRQ_STATUS[4]) and through the data. That the RX fills to its last slot was shown with the temporary probe, which the bench cannot keep.
- A lost word is not a lane fault in the RTL. The lane's pointer still steps by two words at most and stays within the issued reads, so the lane stays a word behind and later reads return SLVERR. The specification rules out such a PHY, and the bench catches it at R.
- The drift is linear: each lane passes each phase against ``clk_core`` once to three times (1.06 to 3.19 periods), with no jitter and no wander back and forth.
- A lane's skew and the common delay are drawn only while the lane (for the delay, every lane) is idle, so the spread stays fixed through a stream of back-to-back reads.
- The worst skew depends on the seed of ``$urandom``, which gatesim changes. The 40 seeded runs of c040706 and ba6f3c9 stay at least 67 ps above the 1.9-cycle bar.
