Routing of run-1
================

Run run-1 took the frozen RTL through the tree of ``cts-2.rst`` to global and detailed routing at 850 MHz, in the main build at eight threads up to global routing and ten for detailed routing.

Global routing
--------------

Global routing on M2 to M7 (clock nets on M4 to M7) ended without overflow after 15 extra iterations, in 28 minutes at 5.4 GB::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          6977831       2509201           35.96%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1771919 um

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (46ad40e)
     - run-1 (frozen RTL)
   * - Usage
     - 39.74%
     - 35.96%
   * - Wire length
     - 1.97 m
     - 1.77 m
   * - Overflow
     - 0
     - 0

Timing with global-route parasitics (flow SDC, both corners loaded, ``estimate_parasitics -global_routing``), against route-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1 (46ad40e)
     - run-1 (frozen RTL)
   * - Setup WNS / TNS
     - -587 ps / -218 ns
     - -171 ps / -13.9 ns
   * - Hold WNS / TNS
     - -347 ps / -187 ns
     - -48.8 ps / -16.9 ns

The worst setup paths now end in copy A's W staging (``u_copy_a/u_frontend/u_wstage/merge_done_slot[2]_reg/D`` at -171 ps, then ``slot_busy[*]`` at about -75 ps), paths that met after the tree with placement parasitics, so the wires the router found are longer than the estimate. The worst hold endpoints are scan inputs of the retry log, copy A's datapath and the write buffer (``u_fault/u_log/check_q[40]_reg/SI`` at -48.8 ps), shift paths between registers whose clocks the core tree delivers up to 160 ps apart. The Gray pointers have over 340 ps of slack against their 600 ps bound.

On the global-route database, ``signoff run --only structure,crossings,grid,macros,placement,size -D stage=5_1_grt`` passes all six checks (structure 7, crossings 6, grid 7, macros 11, placement 4, size 2 items), so the lane tree rebuild and the split gates left the crossings as listed.

Detailed routing
----------------

Detailed routing was given one optimization pass after the first (``DETAILED_ROUTE_END_ITERATION = 1``) so that it could end within the session. Pin access took 12 minutes. The first pass took 117 minutes at ten threads and left 66,865 violations, most of them end-of-line keep-outs and rechecks on M2 and M3::

    [INFO DRT-0199]   Number of violations = 66865.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1176      0    858      0    104      0     58      0
    EOL                  0   2259      0    572      0    623      0     76      0     18      0      4
    Metal Spacing      694   1524      0   4872      0   2703      0    818      0    176      0     20
    Recheck             59  11015      0   7585      0   2159      0    444      0     90      0     16
    Short                0   4129    194   1589     67   2016    107    542     21    290      7     24
    eolKeepOut           0  14199      0   2174      0   3093      0    384      0     90      0     15
    [INFO DRT-0267] cpu time = 18:38:43, elapsed time = 01:57:23, memory = 46105.80 (MB), peak = 47753.42 (MB)
    Total wire length = 1444331 um.
    Total number of vias = 2088845.

The router's memory grew from 5 GB after track assignment to 47.3 GB at 80% of the first pass, which is all of this machine's memory; a 16 GB swap file kept it alive, and the last 20% of the pass ran about half as fast. Memory does not follow the thread count: a second start from the same global route at four threads, without the maze and DRC reports, held 16.6 GB at 10% of the first pass (18.3 GB at ten threads) and took 8.7 minutes a tenth (4 at ten threads). It grows with the share of the core routed, so fewer threads only make the pass slower. The next attempt should run at the most threads the machine has, with swap, and save the database after each pass. The violations are spread over the whole core rather than gathered at the macros, as the M2 end-of-line counts show.

What was not done
-----------------

The optimization pass started at the 118th minute and was stopped 15 minutes later, because at the first pass's pace it could not end, and fill, GDS and the full sign-off run follow it, before the session had to land. No figure of this run comes from sign-off's extraction. The timing figures of run-1 are the flow's after the tree (``cts-2.rst``).
