top-grt-2: the M5 stripe pair beside the copies' west edges
============================================================

top18 (``runs/top-route-6.rst``) left 88 overflowed gcells after its global route stage, all but a few in one column at x 122.5 to 126.5 um over the whole height of the die, and its detailed route ended with 14 M6 markers in the same column. This record finds what closes the horizontal tracks there.

Method
------

A scratch global route of top18's tree database (``build/flow/results/4_cts.odb`` of the RTL of a600e90) with the layer settings of ``flow/fastroute.tcl`` and ``flow/global_route.tcl``, the tree's non-default rules taken off, and ``global_route -congestion_iterations 30 -verbose -allow_congestion``, at two threads. It runs no repair, so it takes about 30 minutes against the stage's 83. The figures are the router's own ``Final congestion report`` and the entries of its congestion report.

Cause
-----

Outside the copies, the gcells of the column at x = 125.40 um hold the core's M5 stripe pair (VSS at x 125.52 um, VDD at 125.71 um), which stands 2.8 um inside the copies' x range. Its via stacks drop to every M1 and M2 rail, 0.27 um apart, with M3 and M4 landings on each. Every net between the lane slices, write buffer or fault unit and the copies' pins passes that column in the channel or in the strip south of copy A, so its horizontal tracks are the scarcest of the die. Inside the copies the horizontal capacity is 0 in any case (M2 and M4 under the copies' obstruction, M6 under the top's).

.. list-table::
   :header-rows: 1

   * - Run
     - Total overflow (M2 / M4 / M6)
     - Congestion report entries, in the column x 122 to 127 um
   * - base: top18's tree database as it is
     - 46 (8 / 6 / 32)
     - 45, 41
   * - base with ``-grid_origin`` moved by 0.138 um, so that a gcell edge lies on the copies' west edge
     - 46, the same route
     - 45, 41 (the router reports the origin and routes as before)
   * - the stripe pair removed over the whole height (390 shapes)
     - 13 (0 / 4 / 9)
     - 9, 7 (all in the gcell that holds the copies' edge)

Change
------

``flow/pdn_post.tcl`` (the flow's step after pdngen) removes every supply shape that lies wholly within ``DDRC_COPY_M5_CLEAR`` = 4.0 um east of a copy's west edge: the stripe pair and its via stacks. The channel's rails stay fed by the stripes 5.4 um to either side. On the RTL of 3b8eb97, with an abstract of the copy from its global placement, the step removed 390 shapes and the top's placement, early check and floorplan check passed (``check_floorplan: 17 passed, 0 failed, 2 open``).

Not run: the top's own global route stage, detailed route and sign-off with this change, and the IR drop with the pair removed. The remaining column at the copies' edge gcell is not explained.
