top-grt-1: horizontal capacity at the mouth of the copies
=========================================================

The two-level top did not converge in global routing (``runs/top-tree-1.rst``: 9,634 overflow after 20 extra rounds, almost all horizontal). This record finds the cause and the changes that bring the overflow to 4 after 30 rounds. Every trial was judged at placement and global route only, on the copy's placed abstract (``copyP/abstract_mix``, copy 279.126 x 58.32 um) unless the trial says otherwise. The figures rest on that abstract and are estimates.

Method
------

Each trial ran ``make floorplan`` and ``make place`` at six threads or fewer from the frozen RTL's top synthesis, then a scratch global route of ``3_place.odb`` with the layer settings of ``flow/fastroute.tcl`` and ``flow/global_route.tcl`` and ``global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose``. The scratch route reads no SDC, so ``clk_core`` is routed as a signal, and it skips ``pin_access``. The overflow by round is the sum over the congestion report of that round (a marker file, one entry a gcell). A report of round 5 with about 10,000 entries may have been cut short, so its sum is a lower bound. The final figure is the router's own ``Total`` line.

Crossings count the signal nets whose pins span a vertical line (by bounding box). Wires per strip count the nets that have a route guide on M2, M4 or M6 across the line in the band or in the channel.

Cause
-----

Over the copies the top has only M7, which is vertical, so every east-west wire across the copies' 279 um must use the band (9.72 um) or the channel (18.36 um). About 1,050 to 1,130 nets cross the line x = 135 um, 11 um inside the copies' west edge (the mouth): read data east (about 320), encoded write data west (about 320), the retry log's interface, which stays in the lane slices with the log (about 230), and DFI and control. With the reserves of top-tree-1 (M2 0.5, M4 to M7 0.2, less the M6 straps) the two strips hold about 1,180 horizontal tracks there, which is less than the demand once local wiring is added. The router then put horizontal wires over the copies, where the horizontal capacity is 0. In top-tree-1's last report 5,734 of 7,869 overflowed cells had capacity 0 (overflow 4,343 over copy B and 2,874 over copy A), at x 125 to 175 um and 250 to 350 um. The base run below shows the same on that placement without the tree (round 20: 2,420 of 3,339 cells at capacity 0).

Two things made it worse:

- The horizontal reserves were four times the copy's own (0.05 on M4 to M6), which converged at the same cell density (``runs/copy-5.rst``).
- The lane macros stood at the east end of every slice with their pins to the west. Lane l3's macros (x 113 to 122 um) blocked M2 to M4 right in front of the mouth from y 6.5 to 34.5 um and 112 to 146 um, and every east-west bus had to pass its own slice's macros as well.

Trials
------

.. list-table:: Overflow by round (sum of the congestion report) and the router's final total
   :header-rows: 1

   * - Run
     - Change
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
     - Final
   * - base
     - trial 4's placement of top-tree-1, reserves M2 0.5, M3 0.35, M4 to M7 0.2
     - 12,934
     - 6,256
     - 2,840
     - 3,994
     - stopped
     -
     -
   * - base-r
     - the same placement, reserves M2 0.40, M4 and M6 0.05
     - 1,202
     - 717
     - 134
     - 80
     - 35
     - 32
     - 31
   * - t1
     - own placement, new reserves, read-data registers in a band strip (below)
     - 4,791
     - 698
     - 213
     - 185
     - 168
     - 155
     - 151
   * - t2
     - t1 with the lane macros mirrored
     - 4,742
     - 515
     - 78
     - 61
     - 55
     - 55
     - 55
   * - t3
     - t2 with a core 150.12 um high (band 11.34, channel 22.14 um)
     - 16,147
     - 11,829
     - 4,741
     - stopped
     -
     -
     -
   * - t4
     - new reserves and mirrored lane macros, no band strip
     - 1,462
     - 526
     - 36
     - 6
     - 3
     - 3
     - 4
   * - t7
     - the 321.894 um copy with t1's flow
     - 19,202
     - 13,615
     - 11,366
     - stopped
     -
     -
     -
   * - t8
     - the 321.894 um copy with t4's flow
     - 13,628
     - 11,316
     - 7,450
     - stopped
     -
     -
     -

Trial 4 is the flow now. Its last report holds three single tracks over copy B's west column (x 125.4 um), write data (``wb_a[50]``, ``wb_a[291]``) on its way north to the WB macros::

    M2              474504        210321           44.32%             0 /  0 /  0
    M3              701115        290260           41.40%             0 /  0 /  0
    M4              793334        368083           46.40%             0 /  0 /  0
    M5              654179        148299           22.67%             0 /  0 /  0
    M6              564512        193996           34.37%             1 /  0 /  4
    M7             1114408        175511           15.75%             0 /  0 /  0
    Total          4302052       1386470           32.23%             1 /  0 /  4

The reserves changed the derated horizontal resources from 403,566 to 474,582 on M2, 652,739 to 795,336 on M4 and 495,467 to 564,290 on M6 (``GRT-0053``). Base-r, on top-tree-1's placement, shows that the reserves alone nearly converge. On the own placement the mirrored macros took most of the rest (t1 to t2, 151 to 55), and dropping the band strip below the last of it (t2 to t4, 55 to 4).

.. list-table:: Nets and wires at the mouth (x = 135 um)
   :header-rows: 1

   * - Run
     - Crossing nets
     - Band wires (M2, M4, M6)
     - Channel wires (M2, M4, M6)
   * - base-r (the base placement)
     - 1,044
     - 431 (121, 197, 113)
     - 685 (188, 315, 182)
   * - t1
     - 1,126
     - 451 (120, 209, 122)
     - 819 (245, 365, 209)
   * - t2
     - 1,109
     - 450 (117, 210, 123)
     - 779 (230, 347, 202)
   * - t4
     - 1,072
     - 418 (121, 188, 109)
     - 711 (194, 320, 197)

In t4 the crossing nets at the mouth are the write buffer's (215 within the unit, 133 from copy A's write data), the deskew's (194, and 37 to both copies), the fault unit's (170, and 54 to the retry log) and the DFI outputs' (50). Band and channel hold 1,021 and 2,190 um2 of cells after placement, 38% and 43% of their area.

Read data in the band
---------------------

In t1 and t2 the deskew's output registers and their inverters (640 cells, 130.6 um2) were held in a fence along the top of the band under the copies' ``rx_data`` pins, so that read data would run east in the band and climb across copy A on M7. The band took the read data, but the crossing moved to the lane-to-deskew nets, the mouth's total did not fall, and in t2 the band itself overflowed at x 125 to 150 um (34 of the last 55). Without the strip (t4) the router split the traffic between the strips by itself and did better, so the strip was dropped.

The fault unit's region
-----------------------

Top-tree-1 tried a region over the channel for the fault unit's own cells and global placement stalled. Two checks on t4's floorplan, without timing-driven mode:

- The region was left at the default type (``INCLUSIVE``), and the placer still made it a fence for every other cell: ``GPL-0009 Dummy instances: 3226`` in the top-level region.
- With every cell started at the core's centre, which lies in the channel, the region finished at iteration 366 and the rest stayed at overflow 0.42 to 0.51 up to iteration 1,810. Started in the lane slices instead, the region finished at iteration 373 and the rest diverged at once (``GPL-0324 Divergence detected``, ``GPL-0999 Revert to iter: 337 overflow: 0.213``). The starting point is therefore not the cause.

Synthesis keeps ``ddrc_fault`` but flattens its retry log, so the log's read and write logic carries the fault unit's own names: 5,474 nets join the fault unit's own cells and ``u_fault/u_log``. The region put that logic in the channel and left the log's registers outside, which the fence kept out. In the reverted placement the log's 1,664 um2 of registers were piled against the mouth (369 um2 in x 110 to 120 um alone). The band strip of t1, whose members have few nets to other cells, finished at iteration 296 without a divergence. The evidence therefore points to the cut through the log as the cause of the stall.

Holding the fault unit's compare logic in the channel is not needed at this size. In t4 the first-level compare already sits by the pins (465 um2 of the fault unit in the channel) and the log's interface costs about 230 crossing nets.

Height and width
----------------

- t3 (taller core, 52% kept, core 388.0 x 150.1 um, die 59,412 um2, aspect 2.58) gave the channel 3.8 um more, but the lane slices shrank to 107 um, 631 um2 of the retry log moved into the channel and 464 log nets crossed the mouth (1,486 crossings at x = 135 um). It was stopped after round 15. The height also stands fixed in the plan, so it is not proposed.
- The wider copy (321.894 x 58.32 um, ``copy7/abstract``) first stopped the floorplan at FLW-0910. The core width is now at least the copy's width plus the lane pins at 0.15 um, which gives a core of 428.3 x 144.7 um and a die of 63,230 um2 (``FLW-0905``), against 59,431 um2 with the 279.126 um copy. Both miss the goal of 54,000 um2, which stays listed. With that copy the west slices are 106 um wide and the retry log again straddled the mouth: with t1's flow 522 um2 of it stood in the channel (t7), with t4's flow 410 um2 (t8), and 1,321 nets crossed x = 118 um, 11 um inside that copy's west edge, against 1,072 at the same distance in t4. Both runs were stopped after round 15 or 16, not converging. The wider copy therefore needs the log held whole in the slices, or slices wide enough to hold it, before its top can route.

A fence for the retry log
-------------------------

To keep the log whole in the slices when they are narrow, a scratch script found the log's side of the fault unit by its connections: from the log's and order list's registers and from the cells on the copies' pins, each remaining fault cell took its neighbours' majority (15,121 cells and 2,822 um2 on the log's side, 5,710 cells on the compare side, 22 undecided). It fenced that side between the RX and WB rows at the slices' east end, at 50%, with the copy of either width. Global placement converged with the wider copy (``GPL-1016 Region 'retry_log' placement finished at iteration 441``) and diverged again with the 279.126 um copy (``GPL-0999 Revert to iter: 370 overflow: 0.195``). Detailed placement then failed with both: first on 40 cells inside the fence that joined no group (39 of them repair buffers, ``DPL-0036``), and, once every cell inside the fence joined it, on the log's own registers (``DPL-0017 cannot place instance u_fault/u_log\/body_q[776]_reg``), although every member stood inside the fence at 50%. That cause was not found, and the fence is not in the flow.

What failed or was not checked
------------------------------

- The scratch route read no SDC and skipped pin access, so the clock was routed as a signal on M2 to M7, and the tree, which adds its own nets, was not built. The flow's ``grt`` target was not run.
- Detailed routing was not run, so the lower reserves on M2, M4 and M6 are not proven against the router's pin access or DRC. The copy routed with the same values (``runs/copy-6.rst``) but left routing misses.
- The floorplan check (``scripts/check_floorplan.tcl``) was run on t4's placement only: ``check_floorplan: 17 passed, 0 failed, 2 open``, the open items being the aspect ratio (2.78:1) and the die area (59,431 um2), both listed in ``signoff/pending`` before this work.
- Base and base-r ran on top-tree-1's placement from another synthesis. The other trials ran on the frozen RTL's synthesis with the copy's placed abstract, so base-r and t1 differ in their netlists as well.
- ``flow/copy/pin_order.py`` counts a register file's data pins at the east end of its lane's pin group, where the macros stood. They now stand at the west end, about 12 um away. The pins bound for the lanes are clamped to the copy's west end either way, so the order changes little, but the copy level should take the new place in when it next makes the order (not done here: the copy's files were left alone).
- Timing was not read.

The flow's global route after the tree
--------------------------------------

The flow then ran from synthesis to ``grt`` at five threads on t4's settings (commit dc15131, copy views from the copy's tree abstract), with the trunk tree and its timing repair, pin access and the clock nets on M4 to M7. After the tree, setup at SS was -146.1 ps (TNS -8.0 ns) on the flow's estimate, again on the response loop between the copies. The route converged to 26 overflow::

    M4              793334        383241           48.31%             1 /  0 / 12
    M6              564512        211828           37.52%             1 /  0 / 13
    M7             1114408        195590           17.55%             1 /  0 /  1
    Total          4300729       1492713           34.71%             3 /  0 / 26
    [ERROR GRT-0116] Global routing finished with congestion.

The overflowed gcells in the congestion reports fell from 2,290 at round 5 to 597, 74 and 46 at rounds 10 to 20. The top's flow had no ``-allow_congestion`` and stopped on GRT-0116, so it now keeps the route after 30 rounds for detailed routing to clear, as the copy's does. Timing with global-route parasitics was not read: the scratch script that reloads the routes in a new session stopped at EST-0005.
