Copy level to the clock tree
============================

The copy ``ddrc_copy`` went through its own flow (``flow/copy/config.mk``) from synthesis to the clock tree, on the RTL of commit 96c6328, with eight threads. The flow's own figures are with placement parasitics at SS and the sign-off derates, ideal clocks before the tree and propagated clocks after it.

Synthesis and floorplan
-----------------------

Synthesized alone the copy has 56,033 cells and 7,712 um2, with 11,592 flops and 554 clock gates. Scan replacement swaps every flop and joins every gate's test enable::

    [INFO FLW-0900] Scan flops swapped: 11592, clock gate test enables joined: 554
    [INFO FLW-0972] Cells 8557 um2, core 249.156 x 57.240 um, die 250.236 x 58.320 um
    [INFO FLW-0975] Placed 1920 pins on the north edge at 0.129 um

The first floorplan at 63% gave a core 237.3 um wide. We took 60% instead, because the copy routes on M2 to M6 only and the flat run grew by 16% after the floorplan.

Port budgets
------------

The first SDC gave every input 700 ps and every output 800 ps. At placement it failed by 210 ps on ``flush`` into the command unit's valid bits, a path of 620 ps inside the copy. The budgets were then derived from run-1's routed timing at copy A's pins (``make copy-edge``, table in the plan), and the worst placement path was the ``resp_taken`` input at 550 ps into the R builder's busy flag (-106.7 ps). That input now gets 400 ps. After it, every failing endpoint at placement starts at a register.

Power grid trial
----------------

The first grid (M5 and M6 straps every 10.8 um) dropped 4.0% on VDD at the default activity (20.7 mW at TT), against the copy's 0.5%. The average drop was 0.27%, and the worst spot lay in the top rows above the write data pins. Eight trial grids on the placed copy (``flow/copy/ir_trial.tcl``, table in the plan) showed that the M5 pitch matters most there. M5 every 2.7 um and M6 every 5.4 um measured::

    Worstcase IR drop: 3.22e-03 V
    Percentage drop  : 0.46 %

Placement is the same with either grid (same WNS and TNS to the picosecond), because the placer does not see the straps.

Clock tree
----------

The copy's tree uses the flat flow's pre-CTS script (M5 wire RC, clock gates split over 24 sinks, SLVT buffers). Arrivals at the 11,592 registers after the tree, on the first placement (target density 0.70):

.. list-table::
   :header-rows: 1

   * - Trial
     - SS mean / latest / skew (ps)
     - FF mean / latest / skew (ps)
   * - gates split over 24 sinks (kept)
     - 251.6 / 272.8 / 53.0
     - 162.5 / 182.3 / 42.9
   * - gates not split
     - 267.4 / 297.9 / 60.9
     - 172.5 / 192.8 / 42.4

The split saves 25 ps of the latest arrival. The copy's insertion is therefore about 250 ps at SS rather than the 180 ps that the plan estimated. The builder makes a tree of its own under each of the 794 gated clocks, with three buffers even for eight registers, so the tree has 2,741 buffers and 579 dummy loads (955 um2, 6.7% of the core).

Hold repair after the tree stopped at its cap in every attempt. The failing endpoints were scan inputs (SI) whose neighbours in the chain hang on another tree branch, up to 50 ps earlier at FF:

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Hold buffers
     - Hold WNS at FF (ps)
     - Setup WNS / TNS at SS
   * - buffers, cap 5%
     - 3,116
     - -19.3 (250 SI pins)
     - -34.3 ps / -0.43 ns
   * - buffers, cap 10%
     - 6,232
     - -19.3
     - -57.1 ps / -0.95 ns
   * - hold cells allowed, cap 5%, setup repaired again (kept)
     - 3,116
     - +8.5
     - -83.2 ps / -0.51 ns
   * - as kept, setup repair over every failing endpoint
     - 3,116
     - +8.5
     - -83.7 ps / -0.41 ns

The hold cells (``HB*xp67``) are barred by the platform's ``*xp*`` pattern with the weak cells, and the copy's post-CTS script frees them for the hold repair alone. The worst setup path after it runs from ``u_frontend/u_wstage/plan_valid`` into the write data encoder (``u_datapath/wb[296]``) and is launched 47 ps later than it is captured. Setup repair does not mend it. Utilization grew from 61.1% at placement (57,331 cells) to 70.6% after the tree (64,047 cells).

The placement that went on to routing (``copy-2.rst``) spreads the cells at a target density of 0.62. Its tree came out at 268.0 / 288.6 / 63.7 ps at SS and 172.7 / 187.4 / 44.1 ps at FF (mean, latest, skew), with setup -25.3 ps (TNS -0.22 ns) and hold +3.8 ps after the tree's repair. The top has about 60 ps at SS from its ``clk_core`` pin to the copy's clock pin within 350 ps.

Not checked at this stage: routing, extraction and the sign-off run.
