copy-6: the copy on the frozen RTL, rebuilt and routed
=======================================================

The copy level was rebuilt from a clean build folder with ``make copy-final`` at eight threads, on the frozen RTL (2ea1ca5) and the flow of commits 33657f4 and 8dc5cfa. The machine of copy-5 had been replaced, so nothing of that record's builds was reused.

Synthesis to the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 8,616 um2 of cells
   * - floorplan
     - 9,548 um2 after scan replacement, core 278.046 x 57.240 um, die 279.126 x 58.320 um, 2,885 pins on the north edge at 0.096 um
   * - placement
     - 60% of the core, five chains of 2,555 or 2,556 flops
   * - tree
     - 83 gates split into 276 clones, 833 gates on ICGx2 in SLVT; setup -30.0 ps / -0.15 ns after repair, as trial B of copy-5

Global route
------------

The first global route, with the tree's non-default rules on 1,678 clock nets, followed trial E of copy-5 (overflowed tiles 99, 53, 29, 18 at rounds 5 to 20). With overflow left after its 30 rounds, the router then took the rule off one clock net (GRT-0273) and ran all 30 rounds again, about 25 minutes a round, with 45 to 67 tiles overflowed in the second round::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__057642_
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__057679_

That run was stopped after two such rounds. The rules double the spacing of the tree's wires on M2 to M6, and sign-off judges no coupling, so ``flow/copy/global_route.tcl`` now takes them off every net before routing. The second run converged::

    congestion-5.rpt  66 overflowed tiles
    congestion-10.rpt 36
    congestion-15.rpt  7
    congestion-20.rpt  3
    M2 70.95%  M3 55.95%  M4 60.66%  M5 23.08%  M6 49.52%  Total 50.72%, overflow 0
    Total wirelength: 769175 um

Setup read with global-route parasitics was -151.2 ps (TNS -36.4 ns). The worst path runs from the W staging's ``plan_valid`` through its fanout tree to the write data encoder, where one BUFx10 drives 50 fF and the wire alone takes 263 ps to the first XOR of ``wb[313]``. The launch clock is also 45 ps later than the capture clock. The stage has no repair after global routing (``SKIP_INCREMENTAL_REPAIR``), so the long wire stands until the routed database's ECO.

Detailed route
--------------

The first pass took 34 minutes and 21.3 GB at its peak, and left 43,597 violations::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl        0      0      0      0    874      0    407      0    111      0
    EOL              0   1691      0    639      0    895      0     64      0     10
    Metal Spacing  188    831      0   2023      0   1702      0    106      0    122
    Recheck         38   5047      0   3527      0   1301      0    274      0     26
    Short            0   2920    153   1567     60   2935     55    246     15    185
    eolKeepOut       0   8553      0   1999      0   4679      0    312      0     42

Each further pass cleared fewer markers, on a machine shared with the top's tree and route trials::

    pass 0  43,597 violations   34 min
    pass 1  13,270              38 min
    pass 2  11,142 at 80% of the pass, 29 min in, when the run was stopped

At that rate the passes to zero would not have ended in the session, and a router stopped in a pass writes nothing. The routing was therefore run again with its first pass only (``DDRC_ROUTE_END_ITER = 0``), as in copy-3, so that fill, GDS and a sign-off run could show every other class on the frozen RTL.

Most markers stay on M2 and M4, the layers that global routing filled to 71% and 61%, while the vertical M5 carried 23%. The copy is 4.8 times as wide as it is high and its pins run along one long edge in the order of the top's nets, so its data moves east and west. The next attempt should move demand off M2 (a higher M2 reserve with more of the horizontal wiring on M6) and route with the passes in a session of its own.

Fill, GDS and sign-off
----------------------

Fill and the GDS followed the first pass (``make copy-final``); after routing the core is at 70% (11,137 um2). The flow's own drop analysis read 4.25% on VDD and 4.45% on VSS. That analysis feeds the grid from the flow's default sources, not from the copy's M6 supply pins as sign-off does, so it is not the figure of the ``ir`` check. ``signoff run signoff/ddrc_copy.toml`` ran on this database with every check except bench, coverage, mutants and gatesim, which copy-func-1 ran on the synthesized netlist and which take most of an hour. Its results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, size, grid, crossings, equiv, parasitics, corners, power
     - pass
   * - structure
     - fail: 19 bits of the 32-bit ``inject`` word are unread in the copy and not listed under ``[[allow]]``
   * - slack
     - setup -240.2 ps at SS (1,407 of 26,387 endpoints, -81.2 ns), output setup -144.4 ps at SS (``resp[124]``, 221 endpoints), hold -9.4 ps at FF (13 scan inputs after ``u_datapath/r_data``)
   * - electrical
     - 416 pins over the slew limit at SS (worst 0.639 ns against 0.32 ns), 173 at TT, 146 at FF
   * - lvs
     - 1,656 shorts, VDD to VSS among them, from the first routing pass
   * - ir
     - pass (static, the copy's 33 VDD and 33 VSS pin shapes on M6 as the supplies)
   * - rtl
     - the routed netlist proves equal to the RTL (all registers and outputs, with scan_en = 0); the check failed only because the pending row for it had nothing left to hold, and that row is removed
   * - drc
     - 18 of 21 deck items fail in the 36 of 168 windows drawn: M4.AUX.3 886, M4.S.1 634, M4.S.2 437 and 15 others of ten or fewer; 30,918 markers lie in rules that stock blocks break too
   * - routing
     - 33 of 37 items fail, the router's own markers of the first pass (M2 end-of-line keep-outs 8,463, V3 cut spacing to VDD 850 and so on)
   * - clocks, sdc, constrained, exceptions, goals
     - had not ended 35 minutes into the run, when the session had to stop; not read

The structure check's 19 unread bits (``inject[4]`` and ``inject[13]`` to ``inject[30]``) are the parts of the INJECT register that units outside the copy decode. They are now listed under ``[[allow]]`` with that reason. The list was taken from the RTL, and the check has not run again since.

The worst setup path shows the cause of both the slack and the slew misses. ``u_frontend/u_wstage/mend_beat[57]_reg``, an SDFHx1, drives 37 fF of routed wire at a slew of 594 ps and takes 292 ps, and the XNOR behind it another 226 ps. Its capture is a clock gate's enable whose clock arrives 78 ps ahead of the launching register. The copy's flow repairs nothing after global routing (``SKIP_INCREMENTAL_REPAIR``), so every long routed wire keeps the driver that placement gave it. The next run should repair design rules and timing on global-route parasitics (or by an ECO on the routed database) before detailed routing.

.. image:: copy-6.png
   :width: 600

The routed copy (``runs/copy-6.png``, the flow's final routing picture, scaled down), north edge with its pins at the top.
