copy-7: the copy at 52% utilization, judged at global route
==========================================================

copy-6's first routing pass left 43,597 violations, spread over the whole copy, with twice the density of markers at x 160 to 180 um. We tried the customer's starting utilization of 52% in place of the plan's 60% to see whether lower cell density would ease detailed routing. The run used the copy flow of commit 5aa86b9 with three settings changed on the command line (``DDRC_COPY_UTILIZATION = 52``, ``PLACE_DENSITY = 0.55``, ``SKIP_INCREMENTAL_REPAIR = 0``), the synthesized netlist of copy-6, eight threads, and its own build folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - copy-6 (60%)
     - copy-7 (52%)
   * - core
     - 278.046 x 57.240 um
     - 320.814 x 57.240 um
   * - setup after the tree (flow estimate, SS)
     - -30.0 ps / -0.15 ns
     - -39.4 ps / -1.02 ns
   * - overflowed gcells at global-route rounds 5, 10, 15, 20
     - 66, 36, 7, 3
     - 193, 137, 105, 103
   * - overflow after 30 rounds
     - 0
     - 86 (M4 57, M2 14, M6 14)
   * - global-route wire length
     - 769,175 um
     - 862,231 um

Every overflowed gcell of copy-7 lies in one column, x 188 to 197 um, over the whole height::

    violation type: Horizontal congestion
        comment: capacity:22 usage:24 overflow:2
        bbox = (196.0800, 49.0200) - (196.6500, 49.5900) on Layer -

With overflow left, the incremental global route after ``repair_design`` did not end: after 50 minutes it was still in the maze router (``grt::GlobalRouter::updateDirtyRoutes`` under ``endIncremental``, read with gdb), and the run was stopped there. copy-6 never ran that step.

Cause
-----

We counted, on the tree database of each run, the signal nets whose placed pins lie on both sides of a vertical line, every 4 um. The count peaks at 2,212 nets at x = 196 um in copy-7 and at 2,133 at x = 168 um in copy-6, where the detailed router also left the most markers. At about 48 horizontal tracks per micron on M2, M4 and M6 after the reserves (M2 at 0.039 um and 60%, M4 at 0.048 um and M6 at 0.064 um at 95%), the copy's 57 um of height holds about 2,700, local wiring included. Widening the copy lowered the cell density but not this cut, and every net grew longer.

At x = 192 um in copy-7, 784 of the 2,130 crossing nets trace back to command unit registers, 321 to the datapath and 258 to the W staging (each net counted once, under the nearest named register or input pin upstream). The command unit's registers spread over x = 120 to 320 um in copy-7 (120 to 280 um in copy-6), between the AW queue near the copy's west end and the AR queue and replay pins east of the middle, while its 122 ``cmd`` pins stand 75 to 90 um from the west end. Its internal nets therefore run across most of the copy.

Decision
--------

The copy stays at 60%, which also keeps the top's lane pins at their pitch: with the 321.9 um copy the top's floorplan stopped at FLW-0910 (0.114 um a pin), and a core widened to hold them comes to 63,230 um2 of die (top-grt-1). The top's floorplan now widens its core by itself when a copy leaves the lane pins less than 0.15 um each (``flow/floorplan.tcl``, top-grt-1). Reducing the cut needs the command unit held together near its pins, which synthesis' flat netlist makes hard, since only registers keep their unit's name. copy-6's global route (no overflow) went on to detailed routing with all passes (copy-8).

Not run: detailed routing of copy-7, and its global route without the incremental repair (started and stopped to free the machine).
