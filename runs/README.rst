Runs
====

One row per run that reached a stage. Slack is at SS with the sign-off derates and 35 ps of setup uncertainty, ideal clocks before the tree and propagated clocks after it, from the flow's own estimates (placement or global-route parasitics) unless the row says otherwise. A dash is a figure the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std cell area (um2)
   * - trial-1 (QUEUE_DEPTH 16)
     - fcfc619
     - resized placement (3_4)
     - -3,611
     - -45,726
     - 25
     - -
     - -
     - 24,050
   * - ci-gp (QUEUE_DEPTH 16)
     - 3b1aa0a
     - global placement (3_3), clean checkout
     - -
     - -
     - -
     - 74% of tiles in the placer's estimate
     - -
     - 23,966
   * - exp-1 (no regions)
     - 8412a15
     - global route (scratch, from the legal placement)
     - -269
     - -169
     - -
     - 0 (29.75% usage)
     - -
     - 24,380
   * - exp-6 (no regions)
     - 46ad40e
     - clock tree with setup and hold repair (4_1)
     - -37
     - -2.6
     - -106 (15 ps margin)
     - -
     - -
     - 28,100
   * - route-1
     - 46ad40e
     - global route (5_1); detailed routing stopped at 40% of its first iteration
     - -587 (global-route parasitics)
     - -218
     - -347
     - 0 (39.74% usage)
     - -
     - 28,100
   * - run-1 (frozen RTL, split gates, lane trees)
     - 9eddb10
     - clock tree with setup and hold repair (4_1)
     - -9.0
     - -0.06
     - -25.5 (15 ps margin)
     - -
     - -
     - 28,505 (182,550 cells and taps)
   * - run-1
     - 9eddb10
     - global route (5_1); detailed routing's first pass
     - -
     - -
     - -
     - 0 (35.96% usage)
     - 66,865 after the first pass
     - -
   * - run-1, signed-off figures
     - 847cb15
     - routed and filled GDS (6_final), first pass of detailed routing; sign-off extraction
     - -118.7
     - -4.4
     - -55.9 (FF)
     - 0 (35.96% usage)
     - 1,296 deck markers beyond stock, 39,311 router rule violations, 6,901 shorts
     - 28,315 (176,007 cells)
   * - copy-1 (``ddrc_copy``, density 0.62)
     - 52c735d
     - clock tree (4_cts), RTL of 96c6328
     - -25.3
     - -0.22
     - +3.8
     - -
     - -
     - 70.6% of a 249.2 x 57.2 um core (64,047 cells)
   * - copy-2 (``ddrc_copy``)
     - 52c735d
     - global route (5_1)
     - -110.0 (global-route parasitics)
     - -
     - -
     - 0 (47.2% usage)
     - -
     - as copy-1
   * - copy-3/copy-4 (``ddrc_copy``, signed-off figures)
     - 6be6d2d
     - routed GDS, first pass of detailed routing; sign-off extraction
     - -239.8
     - -33.0
     - -1.5 (FF)
     - 0
     - 36,789 router violations; 16 of 19 deck items fail in 36 of 156 windows
     - 10,069 (63,996 cells)
   * - top-trial-1 (``ddrc`` on the copy's placed abstract)
     - 4615071
     - clock tree (4_cts), global route stopped after 20 extra passes
     - -72.7
     - -0.23
     - -
     - 15,001 to 26,172, not converged
     - -
     - 7,468 at the floorplan (top cells only)
   * - top-grt-1, t4 (``ddrc`` on the copy's placed abstract)
     - 1e70e25
     - global route (scratch, from the legal placement, 30 rounds)
     - -
     - -
     - -
     - 4 (32.23% usage)
     - -
     - 8,652 after placement (top cells only)
   * - top-grt-1, flow (``ddrc`` on the copy's tree abstract)
     - dc15131
     - global route (5_1) after the trunk tree, 30 rounds
     - -146.1 (after the tree)
     - -8.0
     - -
     - 26 (34.7% usage)
     - -
     - -
   * - copy-7 (``ddrc_copy`` at 52%)
     - 5aa86b9
     - global route (5_1), stopped in the incremental repair
     - -39.4 (after the tree)
     - -1.02
     - -
     - 86 (50.1% usage)
     - -
     - 9,603 at placement
   * - copy-8 (``ddrc_copy``, copy-6's global route)
     - 5276709
     - routed GDS, all passes of detailed routing; sign-off extraction
     - -204.3
     - -76.3
     - -5.2 (FF)
     - 0
     - 0 router violations; drc passes in 36 of 168 windows
     - 11,090
   * - copy-9 (``ddrc_copy``, output registers under their pins)
     - 5aa86b9
     - global route (5_1), stopped after round 10
     - -18.7 (after the tree)
     - -0.49
     - -
     - 760 overflowed gcells at round 10
     - -
     - -
   * - copy-10 (``ddrc_copy``, repair stage on copy-8's routing)
     - 7defec7
     - repair on the routed database, then every net routed again from its guides; stopped in its sixth pass by the machine's shutdown, no database
     - -123.9 (the stage's own extraction, after repair; new wires unextracted)
     - -3.3
     - +5.0
     - 0
     - 21,276 router markers after pass 4 (not finished)
     - -
   * - copy-11 (``ddrc_copy``, repair stage with long wires buffered)
     - 2236de9
     - repair on the routed database only, not routed
     - -45.8 (the stage's own extraction, after repair; new wires unextracted)
     - -0.40
     - +5.0
     - -
     - -
     - -
   * - top-route-1, top10 (``ddrc`` on the routed copy's views)
     - 374802c
     - global route (5_1) after the trunk tree, 30 rounds
     - -312.0 (after the tree)
     - -9.9
     - -33.4 (after the capped repair)
     - 121 (34.39% usage)
     - -
     - -
   * - copy-12 (``ddrc_copy``, repair at the global route, long wires buffered)
     - ad6c656
     - global route's repair done; stage stopped at EST-0005 after its antenna step, no database
     - -104.4 (global route's parasitics, after repair; ``resp[230]``)
     - -2.0 (endpoints)
     - +14.5
     - 2 before repair; 15 gcells after
     - -
     - -
   * - copy-13 (``ddrc_copy``, copy-12's flow without the antenna step)
     - a116792
     - routed to no violation (17 passes), fill, GDS; full sign-off
     - -177.6 (sign-off, outputs ``resp``); -113.6 on registers and inputs
     - -38.9 (registers and inputs) and -6.5 (outputs)
     - +9.6 (FF)
     - 2 before repair
     - 0 router violations; sign-off DRC pass
     - 11,303
   * - copy-13 trial (output registers moved to their pins after global placement)
     - a116792 with ``flow/copy/edge_flops.tcl``
     - clock tree (4_1)
     - -52.4 (placement estimates; outputs -29.0)
     - -3.55
     - +15.0
     - -
     - -
     - -
   * - copy-14 (``ddrc_copy``, buffers kept in the global route's repair, long wires repaired after it)
     - 3900eed
     - routed to no violation (30 passes), fill, GDS; sign-off slack, electrical and parasitics only
     - -127.6 (sign-off, outputs ``resp``); -118.9 on registers and inputs
     - -40.1 (registers and inputs) and -5.2 (outputs)
     - met
     - 2 before repair
     - 0 router violations
     - -
   * - top-route-2, top12 (``ddrc`` on copy-13's tree abstract)
     - 9246ac3
     - detailed routing (12 markers left after 55 passes), fill, GDS; sign-off run read in part
     - -803.1 (sign-off, SS); -151.8 after the tree on estimates
     - -4.7 (endpoints)
     - +15.0 after the tree (1,179 hold buffers); -216.7 at sign-off
     - 22 (34.26% usage)
     - -
     - -
   * - copy-14 (``ddrc_copy``, buffers kept in the global route's repair)
     - 3900eed
     - detailed routing (0 after 30 passes), fill, GDS; full sign-off recorded: SIGNOFF OPEN, 23 checks pass
     - -127.6 (sign-off, outputs at SS); -118.9 registers
     - -45.2 (sign-off, outputs and registers at SS)
     - +6.0 (sign-off)
     - -
     - 0 router violations
     - 11,385
   * - copy-15 (``ddrc_copy``, 40 um repeaters, 25% slew margin)
     - 42c0151
     - global route with repair, from copy-14's tree; not routed
     - -81.3 (estimates, after the setup repair)
     - -7.3 (endpoints)
     - +8.8
     - -
     - -
     - -
   * - top13 (``ddrc`` on copy-13's routed views, M7 strip)
     - caa680d
     - global route (stopped in its repair)
     - -299.7 after the tree on estimates
     - -8.1 (endpoints, after the tree)
     - +15.0 after the tree (1,272 hold buffers)
     - 197
     - -
     - -
   * - top13b (no M7 strip, repeaters at 80 um)
     - 5120e70
     - global route (stopped in its first long-wire pass, about an hour)
     - -
     - -
     - -
     - 128
     - -
     - -
   * - top13d (legalizing over the copies)
     - 928888b
     - finished (20-pass detailed route from its global route: 81 markers, 78 of them M6 shorts at the copies' west edges; not signed off, lost with the machine)
     - -378.4 (estimates, after the global route's repair)
     - -2.6 (endpoints)
     - -42.1 (one scan input, after 343 hold buffers)
     - 128
     - 81 (20th pass)
     - -
   * - top13c (repeaters at 150 um)
     - 42c0151
     - global route; the stage stopped on DPL-0036 after its long-wire pass
     - -
     - -
     - -
     - 128
     - -
     - -
   * - top14 (top13d's tree, reserves 0.25 / 0.1 / 0.1)
     - 54e366f
     - global route (13 overflow after its first route; its repair was lost with the replaced machine)
     - -
     - -
     - -
     - 13 (first route)
     - -
     - -
   * - copy-16 (response pins beside the read data pins)
     - bc832a7
     - finished, views; sign-off from a clone of 6ce4472 (``runs/copy-16.rst``)
     - -63.7 (global route parasitics, after the stage)
     - -2.3
     - -
     - 0
     - 0 (9th pass)
     - -
   * - copy-16 pin trial (response pins moved, earlier order otherwise)
     - a1e5b1e + order edit
     - global route stage
     - -115.3 (global route parasitics, after the stage)
     - -4.3
     - -
     - -
     - -
     - -
   * - top-pins-base (``ddrc`` on the earlier order's tree abstract)
     - a1e5b1e
     - global route (first route only)
     - -189.4 after the tree (response loop)
     - -24.8 (after the tree)
     - -
     - 14
     - -
     - -
   * - top-pins-trial (``ddrc`` on the pin trial's tree abstract)
     - a1e5b1e + order edit
     - global route (first route; repair stopped)
     - -156.1 after the tree (R queue gates)
     - -32.0 (after the tree)
     - -
     - 30,482
     - -
     - -
   * - copy-17 (``ddrc_copy`` of record candidate, earlier pin order, 8 threads)
     - a1e5b1e
     - global route stage; detailed routing at 5 violations after 28 passes, still running at the landing (``runs/copy-17.rst``)
     - -126.0 (global route parasitics, after the stage, outputs)
     - -
     - -2.5 (one scan input)
     - 0
     - 5 (28th pass)
     - -
   * - top15 (top-pins-base continued)
     - a1e5b1e (RTL 2ea1ca5)
     - global route stage; first detailed-route pass, then stopped (``runs/top-route-5.rst``)
     - -259.7 (global route parasitics, response loop)
     - -13.5
     - -37.6 (FF, a scan input at a clock leaf)
     - 10
     - 29,844 (first pass)
     - -
   * - top16 (R queue change)
     - 0f5cb72 RTL, a1e5b1e flow
     - global route stage (``runs/rqueue-1.rst``, ``runs/top-route-5.rst``)
     - -166.7 (global route parasitics, response loop)
     - -4.8
     - -220.2 (FF, a scan input at a far clock leaf)
     - 1
     - -
     - -
   * - span trial (clock gates split by span, on top16's placement)
     - 7ffc7d8
     - tree
     - -157.5 (placement parasitics, response loop)
     - -1.4
     - -
     - -
     - -
     - -

``runs/signoff.csv`` is written by ``signoff run --record``: the ``ddrc`` rows are the figures of the flat run-1's full sign-off, and the ``ddrc_copy`` rows those of copy-14's.

Records
-------

- ``trial-1.rst``: the first full-size synthesis and placement, which showed the size against the plan and the long wires between the west memories and the east copies.
- ``ci-gp.rst``: the CI flow from a clean checkout through global placement, with the early sign-off and the floorplan check, which set where CI stops.
- ``placement-2.rst``: why the placement did not converge (regions that left other cells no room, the routability mode) and the settings that made it converge.
- ``cts-1.rst``: the first clock tree, with setup within 5% of the period, hold and the core clock tree's insertion and skew not met, and the sign-off items read on that database.
- ``route-1.rst``: the first global route, without overflow, and its timing, which shows the core clock tree and the WB injection decode as the next faults.
- ``cts-2.rst``: the core tree with split clock gates and SLVT buffers (insertion 659 to 503 ps, skew 225 to 160 ps at SS, both still over their limits), the lane trees rebuilt for hold at the pins, and the constraint faults found on the way.
- ``route-2.rst``: run-1's global route without overflow and the first pass of detailed routing (66,865 violations, 47 GB of memory).
- ``route-3.rst``: run-1's detailed routing (first pass only), GDS and the first full sign-off run in both modes, with every failure and its cause; the scan buffer names that stopped the IR check, and the shift-mode constraint fixes.
- ``rtl-1.rst``: the rtl check's failing registers, which were arrays widened into rows by synthesis and lost their RTL names; with arrays mapped to flops first the check passes on the synthesized netlist.
- ``copy-1.rst``: the copy level to its clock tree (outline, port budgets from the flat timing at copy A's pins, power grid trials for 0.5%, the tree's insertion that sets the top's share, hold repair of the scan paths).
- ``copy-2.rst``: the copy's global route, which converged once the placement was spread and the copy had its own layer reserves.
- ``copy-3.rst``: the copy's detailed routing (first pass only).
- ``copy-4.rst``: the copy's sign-off on that routing, check by check, with causes and next steps.
- ``copy-func-1.rst``: the copy's gatesim, rtl and mutants on the frozen RTL: the bench's power-on that let the retry log's checks judge the state before any reset, the rtl check on the synthesized netlist, and the tests for the surviving mutants.
- ``copy-5.rst``: the copy on the frozen RTL to its global route: the pin order from the top's nets, two tree trials that set the clock gates to ICGx2 in SLVT, and the layer reserves that let the global route converge.
- ``copy-6.rst``: the copy rebuilt on a new machine and routed: the global route's spacing rules on clock nets, which it took off one net at a time, and the detailed routing.
- ``copy-7.rst``: the copy at 52% utilization, judged at global route: overflow in one column where the command unit's nets cross the copy, an incremental repair that did not end, and why the copy stays at 60%.
- ``copy-8.rst``: the copy's detailed routing with every pass, to no violation at the 32nd pass, and the repair stage on the routed database.
- ``copy-9.rst``: the copy's output registers held under their pins, which raised the copy's cut and its global-route overflow, so the hook was not kept.
- ``top-tree-1.rst``: the hand-built ``clk_core`` trunk of the top in five trials, the move of the clock port under the copies' clock pins, and the insertion and skew it leaves.
- ``top-trial-1.rst``: the top on the copy's placed abstract: outline, band and channel density, the copies' clock branch, why the global router saw no M7 over the copies, and the horizontal overflow that remains.
- ``lanes-1.rst``: the lane phase sweep run on the RTL: what it did not measure or reach (phase movement, lanes two cycles apart, a full RX), the bench changes that make it, its figures per seed, the bad PHY inputs that its checks catch, and the netlist runs that wait for the routed top.
- ``copy-10.rst``: the repair stage on the routed copy: its figures with every violating endpoint and a 5 ps hold margin, why routing only the changed nets broke down (not the guides), and the full reroute from the guides.
- ``copy-12.rst``: the copy repaired at its global route with long wires buffered every 100 um after the tree and at the route: -104.4 ps against -130.0 without the long wires; the stage's stop after its antenna step.
- ``copy-16.rst``: the response pins moved beside the read data pins: the copy's outputs met at its global route and it routed in 9 passes, the top's response loop fell from -189.4 to -48.2 ps at its tree, but the top's global route overflowed 30,482 times against 14, so the order was reverted.
- ``copy-13.rst``: copy-12's flow routed to no violation in 17 passes and signed off to all but slack and electrical: the response outputs' long wires, whose repeaters the global route's setup repair removed; output registers moved to their pins after global placement, which made the command unit's paths worse.
- ``top-route-2.rst``: the top with split clock gates' scan runs stitched again, the hold cells and the register files' clock two levels up: hold met after repair with 1,179 buffers (3,141 at the cap before) and 22 overflow after the global route (121 before).
- ``top-route-1.rst``: the top on the routed copy's views: the register files' clock pins at the end of long leaf wires (hold -201.7 ps) and their own clock buffer, hold between clones of one clock gate, the response loop after the tree, and the global route stage's two stops and its 121 overflow at the copies' west edge.
- ``top-route-3.rst``: the top on the routed copy's views with repair at its global route, the grid fixes for the channel's outer rails and the register files, the M7 strip at the copies' west edges that raised the overflow, and the repair's long-wire spacing and legalization.
- ``top-route-4.rst``: the channel's west mouth out of vertical room, new vertical reserves judged by global-route trials (115 to 18 overflow on top13d's tree), top13d's 20-pass route (81 markers at the copies' west edges) and the M6 inset at the top with a keep-out in the copy.
- ``top-grt-1.rst``: the top's horizontal overflow at the mouth of the copies' channel and band, the copy's reserves on M2, M4 and M6 and the mirrored lane macros that bring the global route to 4, why the fault unit's channel region stalled placement, and the taller core, the wider copy and the fences that did not help.
- ``rqueue-1.rst``: the R queue's head and ring gates taken off ``axi_rready``'s path in the RTL with the same function: at the top's tree the failing endpoints fall from 422 to 55, the R queue's own from 370 to 11.
- ``top-route-5.rst``: the top's global route stage on each RTL (top15, top16), the hold misses at far-reaching clock leaves of the gated trees, the clock gates split by span, and top15's first detailed-route pass.
- ``copy-17.rst``: the copy of record candidate on the earlier pin order through its global route stage (setup -126.0 ps on the response outputs, no overflow) and into detailed routing, slower to converge than copy-16's.
- ``make-signoff-1.rst``: ``make signoff`` from a clean checkout of fdfad5d: the copy's flow, views and sign-off with copy-19's figures, the top's flow with top20's at every stage read, the top's sign-off on that database (SIGNOFF OPEN, top20's figures, power with both copies), and ``make checks``, whose flat timing and clock reports read the top's extraction again under the network's own divider.
- ``ports-5.rst``: read streams into a bank index with open rows: the fixed two-cycle run start hold, the mend that holds a run until every entry it reaches meets tRCD, and the workload case that fails on 7ba3b12 and passes on dd2a221.
- ``make-signoff-2.rst``: ``make signoff`` from a clean checkout of dd2a221, the RTL of record, as far as it ran before two landings: the copy routed to no violation with its sign-off (SIGNOFF OPEN ddrc_copy), the top's global route stage with 3,819 overflow over the copies' west edge and its cause read from the report and the placement, and the top's detailed route to its sixth pass (5,789 violations).
