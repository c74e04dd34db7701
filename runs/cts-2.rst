Core clock tree with split clock gates
======================================

The first tree (``cts-1.rst``) missed both clock targets for ``clk_core``: 659 ps of insertion and 225 ps of skew at SS. Six sets of tree-builder options had left the spread between 350 and 495 ps, so the structure had to change.

Cause
-----

Synthesis gives one ICG to each enable. Of 1,263 gates on the trial placement, 733 carry eight registers or fewer and 22 carry more than 128 (up to 386 below ``u_copy_a``'s command decode enable). The tree builder takes every gate as one sink of the top tree and builds the tree below each gate apart. The deep trees under the large gates came out late, and the registers next to the root early.

Fix
---

``flow/icg_split.tcl`` (sourced by ``cts_pre.tcl``) clones every gate with more than 24 sinks. The sinks are cut into groups by median bisection along the longer side of their bounding box, each group after the first gets a clone on the same clock, enable and test enable, placed at the group's centroid, and the legalizer places the clones after the tree. The function is unchanged. On the trial placement this split 251 gates into 905 more. The tree buffers also moved from LVT to SLVT (``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f``).

Trials on the placement of ``exp-6`` (commit 46ad40e), tree built alone without timing repair, arrivals at every ``clk_core`` register with placement parasitics (``sta_corner.tcl`` estimates, as ``scripts/clock_report.tcl`` reads them before extraction):

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates split
     - Buffers
     - Options
     - SS earliest / latest (ps)
     - FF earliest / latest (ps)
   * - cts-1 (before)
     - no
     - LVT
     - stock
     - spread 225, latest 659
     - spread 163, latest 446
   * - split_L
     - 24 sinks
     - LVT
     - stock
     - 454 / 552
     - 279 / 343
   * - split_SL
     - 24 sinks
     - SLVT
     - stock
     - 386 / 493
     - 267 / 379
   * - X1
     - 24 sinks
     - SLVT
     - clustering 30 sinks, 60 um, buffers every 100 um
     - 375 / 530
     - -
   * - X2
     - 24 sinks
     - SLVT
     - ``-balance_levels``
     - 425 / 541
     - -
   * - X3
     - 32 sinks
     - SLVT
     - clustering 40 sinks, 80 um
     - 425 / 529
     - -

The split halved the spread and cut about 170 ps from the latest register. The latest registers in every SLVT trial are the bank timers of ``u_copy_a``'s command unit (``g_bank[*].u_pre`` and ``u_wait``), ungated and 14 levels deep, about 250 registers in a tail beyond the rest. The trees have 10 to 14 levels, and at SS each level costs about 30 ps, so 350 ps of insertion needs a tree about four levels shallower than the builder makes across this 360 by 144 um core. The setting kept is split_SL. Neither target is met by it.

Lane trees
----------

Lane read data is timed against the lane clock at the pin with an 80 ps minimum input delay, so lane tree insertion is lost from hold one for one. The builder gave each lane four levels (151 ps at FF to ``u_lane_l3/capture_data_q[53]_reg``), and the flow's hold repair stopped at the capture registers at -66 ps while it kept adding buffers elsewhere (8,700 at no gain on a first attempt of this run, which then stopped at the new 5% cap with RSZ-0060). ``flow/lane_trees.tcl`` now replaces each lane tree after CTS by two ``BUFx16f`` SLVT buffers in parallel, each at the centroid of half of the lane's sinks, hangs the lane's clock gate (now ``ICGx4``) on the pin beside them so that its 21 registers see about the same insertion, and removes the builder's dummy loads. On the trial placement the capture register's hold went from -59 to -6 ps at SS before any repair.

Two constraint faults showed up in the same attempts. The lane scan ports were timed against the lane clock at the pin, so each lane chain's head missed hold by the lane's insertion; they now count from the lane tree's mean arrival like every other scan port. The scan enable's hold to 35,000 SE pins, which neither sign-off mode times, took most of the hold repair's buffers; the flow SDC now makes it false for hold as it already was for setup.

Run run-1
---------

Frozen RTL (the netlist of ``1_2_yosys.v`` at commit 9eddb10), 8 threads. Figures are the flow's, with placement parasitics:

::

    repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 20 -setup
        final |  3 |  1387 |  79 | 0 | 12 | +0.0% |  -9.014 | -26778.2 | -63.5 | 21 | scan_out[5]
    repair_timing -hold_margin 15 -max_buffer_percent 5 -hold
    [INFO RSZ-0046] Found 21369 endpoints with hold violations.
        final |  0 |  8694 |      | +2.1% | -25.456 | -6216.554 | u_fault/u_log/body_q[2336]_reg/SI
    [WARNING FLW-0962] Hold repair stopped: RSZ-0060

``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement estimates):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion / skew (ps)
     - FF insertion / skew (ps)
     - Result
   * - clk_core (cts-1)
     - 659 / 225
     - 446 / 163
     - fail
   * - clk_core (run-1)
     - 503 / 160
     - 346 / 97
     - fail
   * - rclk_l0 to rclk_l3, rclk_ecc (run-1)
     - at most 153 / 77
     - at most 119 / 79
     - pass

The earliest ``clk_core`` pin is an RX macro's read clock, joined after the tree, and the latest is in the retry log (``u_fault/u_log/body_q[2336]_reg``). Setup after repair is -9 ps over 21 endpoints (-37 ps in cts-1), and hold is left at -25 ps against the 15 ps margin, on scan shift paths into the retry log. The Gray report passes (at most 199 ps of 600 at SS, spread at most 52 ps of 120).
