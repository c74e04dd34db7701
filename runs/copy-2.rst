Copy level global route
=======================

The first global route of the copy did not converge. It ran on the placement of ``copy-1.rst`` (target density 0.70) with the flat block's layer adjustments (M2 0.5, M3 0.35, M4 and up 0.2). Thirty rounds of rerouting left overflow, and the router then took the double spacing off the clock root and began another thirty::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

It was stopped after 38 minutes. Its congestion reports counted 595 overflowed tiles after five rounds, 186 after ten and 198 after fifteen. Most of them lay in a column at x = 125 to 150 um over the whole height, crossed by the AXI write data (``w``, ``aw``) on its way from the east pins to the W staging and the encoder, and by the command unit's request nets.

Cause
-----

Two things together. The placer packed the cells unevenly: at 0.70 the 25 um tiles ranged from 12% (the south corners) to 73%, and after the tree and hold repair the tiles under the AXI write data pins reached 96%. And the flat block's adjustments, chosen for a block with M7, left the copy's horizontal layers short where the write data crosses the centre.

Fix
---

- Target density 0.62 (``flow/copy/config.mk``). The tiles now range from 46% to 68% after placement and 47% to 93% after the tree. The tree and its repair also came out better (``copy-1.rst``). ``copy-2.png`` shows the placement after the tree: the command unit (red) in the south-east, the datapath (blue) under the west pins, the front end (green) elsewhere, the tree's buffers white and the hold cells orange.
- The copy's own adjustments (``flow/copy/global_route.tcl``): M2 0.45, M3 0.3, M4 to M6 0.1.

Trials, all from the same synthesis and floorplan:

.. list-table::
   :header-rows: 1

   * - Trial
     - Density
     - Adjustments M2 / M3 / M4-M6
     - Result
   * - first
     - 0.70
     - 0.5 / 0.35 / 0.2
     - overflow after 30 rounds, stopped in the second thirty
   * - density
     - 0.62
     - 0.5 / 0.35 / 0.2
     - 38 overflowed tiles after 10 rounds, 64 after 15, two of them at ten times their capacity on the split clock gates' nets at the centre; stopped in the second thirty
   * - kept
     - 0.62
     - 0.45 / 0.3 / 0.1
     - no overflow after 6 rounds, 12 minutes

The kept route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              233002        161308           69.23%             0 /  0 /  0
    M3              439852        236456           53.76%             0 /  0 /  0
    M4              429786        240545           55.97%             0 /  0 /  0
    M5              393852         93829           23.82%             0 /  0 /  0
    M6              305724        118426           38.74%             0 /  0 /  0
    Total          1802216        850564           47.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 614539 um
    [INFO FLW-0009] Clock clk_core slack -110.040

The slack is the flow's own, with global-route parasitics at SS. The lower reserve on M4 to M6 is a risk for detailed routing, which the next run judges.
