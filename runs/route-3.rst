Detailed routing, GDS and the first full sign-off run of run-1
===============================================================

Run run-1 went on from its global route (``route-2.rst``) to a routed, filled GDS, and the whole of ``signoff run signoff/ddrc.toml`` ran on it in both modes. The routing is dirty, and the run is the list of what is left to fix.

Detailed routing
----------------

Detailed routing now runs the project's ``flow/detail_route.tcl`` in place of the stock step, with ``DDRC_ROUTE_END_ITER = 0`` (the first pass only), fourteen threads, no maze log and no SDC read. Pin access took 8 minutes and the first pass 86 minutes, against 12 and 117 at ten threads. The pass left the same 66,865 violations as in ``route-2.rst``, so the router is repeatable at a fixed netlist::

    [INFO DRT-0199]   Number of violations = 66865.
    [INFO DRT-0267] cpu time = 18:39:38, elapsed time = 01:25:53, memory = 46552.57 (MB), peak = 47775.17 (MB)
    Total wire length = 1444331 um.
    Total number of vias = 2088845.

Memory again climbed to all of the machine's 47 GB by 80% of the pass, and up to 12.5 GB went to swap (two 16 GB swap files). The optimization passes were not run. In ``route-2.rst`` the second pass went at about the first one's pace, so each further pass would have cost well over an hour before fill, GDS and the sign-off run. The database was written with its violations, and the stock fill and final steps followed (fill cells 3 minutes, final report 18 minutes, GDS 12 minutes).

The routed picture (``runs/run-1-route.png``, the flow's final image scaled down) shows the router's markers over the whole core, not at the macros or the pin edge. The placement leaves the north-east corner and the east edge empty while the centre carries the cells at the placer's target density of 0.62 and, after the tree and hold repair, 60% utilization overall. The next placement should spread the cells over the whole core and leave more room on M2, which carries 14,199 end-of-line keep-outs and 11,015 rechecks of the 66,865.

Names of the scan port buffers
------------------------------

The flow's own extraction could not be read back for 32 instances::

    [WARNING STA-1648] 6_final.spef line 4246465, instance scan_out\[8\]_buffer:A not found.

The scan stitch had named each core chain's port buffer after the port bit (``scan_in[0]_buffer``). A top-level name with brackets does not survive the SPEF round trip, so the 64 nets at those buffers had no parasitics, and sign-off's IR check stopped with "the parasitics do not fit the layout". The stitch now names them ``scan_in_0_buffer``, and the final step renames them in a database that was stitched before the change (``flow/final_report.tcl``). Run-1's final step was run again on the same routed database, and its extraction reads back without a warning.

Sign-off
--------

The full run (``make signoff``, ``-j 12``) started on the first GDS, before the rename, and took 136 minutes::

    SIGNOFF FAIL ddrc (not signed off): 18 passed; failed: rtl, routing, power, ir, lvs, parasitics, clocks, electrical, sdc; open: drc, slack; not applicable: frozen, antenna, rebuilt, levels, record

Passed: lock, design, size, structure, bench (18 items), coverage, equiv (the routed netlist proved equal to the synthesized one), grid, crossings, gatesim (20 items, on the synthesized and the routed netlist), placement, macros, mutants, corners, exceptions, constrained, goals and faults (all five planted faults caught). Antenna is not applicable on this kit, and levels has no hardened block to judge.

Power and IR stopped on the scan buffer names, and parasitics failed on the same 64 nets. After the rename, ``signoff run --only parasitics,slack,electrical,power,ir,clocks`` on the final database of the same routing gave parasitics and power passing (120.6 mW) and the rest as below. The shift SDC then counted each lane reset from its tree's mean arrival, as it already did the lane scan ports, and ``--only slack`` ran again; the slack figures below are from that run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run-1
     - Cause
   * - slack, setup
     - -118.7 ps at SS, 241 of 73,215 endpoints, -4.4 ns; worst ``u_wbuf/wb_written_slot[0]`` to copy A's ``merge_done_slot[4]``; ``scan_out[1]`` -62.7 ps
     - the W staging path, 9 ps short after the tree with placement parasitics, grew with the routed wires
   * - slack, hold
     - func -33.6 ps SS, -50.0 ps TT, -55.9 ps FF (1,724 endpoints, -18.3 ns); shift -33.8 ps SS (was -112.7 ps at the lane reset ports), -55.9 ps FF
     - scan shift paths between tree branches up to 100 ps apart (retry log ``check_q`` to ``body_q``); the flow's hold repair stopped at 5% buffers
   * - clocks
     - port skew of ``clk_core`` 86.6 ps at SS against 58.8 ps (one of 2,348 port registers); clock slew 123.7 ps at TT against 60 ps on 196 lane capture clock pins
     - the core tree's skew; each rebuilt lane tree drives its 122 sinks from two buffers
   * - electrical
     - slew over the limit on 1,927 pins at SS (worst 1.741 ns on a split clock gate's SE), capacitance on 4 pins (58.8 fF against 46.1 fF)
     - the split clock gates add SE and ENA pins to nets that placement had already buffered (85 SE pins on one scan enable branch)
   * - ir
     - VDD 3.46%, VSS 3.42% against 2%, worst at lane l2's receive macro
     - not diagnosed; each net is fed at its 17 M9 pin shapes, and the drop peaks at a macro on the south edge
   * - routing
     - 39,311 rule violations and 6,901 shorts
     - one pass of detailed routing
   * - drc
     - 1,296 markers of rules that stock blocks keep (M4.AUX.3 380, M4.S.2 346, M4.S.1 278), 66,815 stock-class markers
     - one pass of detailed routing
   * - lvs
     - 3,526 shorts
     - one pass of detailed routing
   * - rtl
     - 1,327 of 35,565 registers fail against the RTL, 627 final registers without partner, 717 undecided
     - not diagnosed; equivalence with the synthesized netlist and gate-level simulation pass
   * - sdc
     - lane read data in shift mode judged against the tree's mean arrival (max 0.398 ns against 0.47 ns)
     - the shift SDC timed the lane read data at the pin; it now counts them from the lane tree's mean arrival (not yet re-run). Setting ``against = "pin"`` in ``signoff/ddrc.toml`` instead fails the lock check, since an unlocked file may not move a budget

The project's scripts ran on the renamed database with sign-off's extraction: utilization (51.9% at the floorplan), SLVT share (5.8%), copy register counts (11,592 in each copy after synthesis and after routing), the scan shift through all 21 chains of the routed netlist and the four-state reset simulation pass. The Gray report passes (at most 190.6 ps and 43.9 ps of spread at SS, on lane l3's write pointer). The clock report fails on ``clk_core`` (476.2 / 191.2 ps at SS, 313.2 / 120.9 ps at FF) and passes on every lane clock (at most 117.0 / 52.8 ps). The first runs of the clock and Gray reports found thousands of tree nets without parasitics: sign-off's extraction declares ``|`` as the divider and names the tree buffers as sign-off's exported database does, so both reports now read that database and set the divider while the extraction is read.

What was not done
-----------------

No optimization pass of detailed routing, no ECO, and no repair after extraction. The hand-off views (``make views`` with the sign-off extraction) were written from this database and carry its misses.
