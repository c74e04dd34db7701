top-route-2: the top with its clones stitched again, hold cells and the register files' clock two levels up
==========================================================================================================

top10 (``runs/top-route-1.rst``) left hold at -33.4 ps after a repair that stopped at its cap of 3,141 buffers, led by scan hops between clones of one split clock gate, and its global route kept 121 overflow at copy B's west edge, where those hold buffers stood. Commit a116792 made three changes for it, which top12 is the first run of:

- Once the clock gates are split by location, each gate's scan runs are stitched again clone by clone (``flow/icg_split.tcl``, ``DDRC_ICG_CHAIN_REGROUP = 1``).
- Each register file's clock buffer is fed two tree levels above the leaf nearest to it (``DDRC_MACRO_CLOCK_UP = 2``), so that the macro is clocked before its registers.
- The hold repair may use the HB hold cells.

top12 is the top's flow from synthesis on this checkout (commit 9246ac3's flow) at four threads, beside copy-13's route. Its copy views are the abstract of copy-13's tree database (``4_cts.odb``, LEF and Liberty on placement estimates with the copy's clock propagated), not the routed copy's, because copy-13 was still routing. A first try, top11, read the abstract of the copy's global placement, whose clock has no tree: its Liberty put the copy's clock pins at 2,724 ps, the trunk could not reach that target, and setup read -9.5 ns, so it was stopped after the tree. The placed abstract serves the top only through placement (CI).

Figures are the flow's own (``build/flow/logs/4_1_cts.log``, ``5_1_grt.log``), both corners loaded, placement estimates after the tree.

After the tree
--------------

The restitch moved 2,716 scan inputs on 126 runs. The trunk's taps ended at 331.7 to 354.5 ps mean after three rounds, with 220 delay buffers, and the copies' clock pins took one delay buffer (102.0 ps against the target of 112.1 ps, top registers 344.1 ps).

.. list-table:: Hold and setup after the tree
   :header-rows: 1

   * - Run
     - Hold before repair
     - Hold after repair
     - Setup after repair
   * - top10 (routed copy-8 views)
     - -67.4 ps, 2,304 endpoints, TNS -5.5 ns
     - -33.4 ps, TNS -0.43 ns, at the cap of 3,141 buffers
     - -312.0 ps, response loop
   * - top12 (copy-13 tree abstract)
     - -57.5 ps, 1,183 endpoints, TNS -3.3 ns
     - +15.0 ps (the margin), 1,179 buffers
     - -151.8 ps, ``u_copy_b/resp_taken``

The hold repair now ends within its margin with 1,179 buffers, where top10 stopped at 3,141. The worst hold endpoint before repair is still a scan input in the AXI port (``u_axi/g_ring[1].entry_q[28]_reg/SI``), but at -57.5 ps rather than -67.4 ps and with half the endpoints. The setup miss is the response loop of ``runs/top-route-1.rst``, from the copies' responses through the response compare back into both copies' ``resp_taken``, which the frozen RTL closes without a register. On the tree abstract the copy's outputs are faster than on copy-8's routed views, so the -151.8 ps is not comparable to top10's -312.0 ps; it is the same loop.

Global route
------------

::

    M2              473241        215484           45.53%             0 /  0 /  0
    M3              701115        305354           43.55%             0 /  0 /  0
    M4              793334        381359           48.07%             1 /  0 /  1
    M5              654179        178824           27.34%             1 /  0 /  1
    M6              564512        196378           34.79%             1 /  0 / 20
    M7             1114408        195951           17.58%             0 /  0 /  0
    Total          4300789       1473350           34.26%             3 /  0 / 22

Total wire 982,344 um on 62,522 nets. The overflow after 30 rounds fell from 121 to 22 with about 2,000 fewer hold buffers at the channel's west mouth.

Detailed routing
----------------

The route (``flow/detail_route.tcl``, four threads beside copy-13's and copy-14's routes, 1 h 50 min, 26.5 GB peak) took the 26,349 markers of its first pass to 168 after the fourth and to 14 after the eighth, where it stayed until the flow's pass limit::

    26,349  4,524  3,748  168  43  18  18  14  ...  14  27  27  14  ...  12

Total wire 847,666 um and 773,051 vias. Every one of the 12 markers left is an M6 short about 1 um long just inside a copy's outline: eight at copy B's west edge (x 124.4 to 125.8 um, y 104 to 132 um) on write buffer nets, ``wb_a[81]`` and a clock leaf, each against the copy's own VDD or VSS pin on M6 and the top's M6 obstruction over the copy, and four near copy A's north edge. Those nets leave the copy's area westward on M6 from M7 wires that run over the copy within a track or two of its edge, so the via down to M6 lands inside the outline. The next route needs the M7 tracks along each copy's edges kept clear (a narrow M7 blockage inside the outline) so that the drop to M6 falls outside; it was not run in this session.

The stock finishing steps (fill, GDS with the copy's GDS, final report) were then run on the routed database with the routed copy-13's views in place of the tree abstract. A first try through the project's ``make final`` started the top's synthesis again, because the stock flow's stages depend on the copy's Liberty, which the new views had replaced; it was stopped at global placement, the routed stages' files were touched in stage order, and the stock ``finish`` target was run on its own. The stopped run had overwritten top12's synthesis, floorplan and first placement files; the databases from global placement on, which the route came from, are unchanged.

.. image:: top-route-2.png
   :width: 800

top12 after fill (``runs/top-route-2.png``, written by ``flow/top_picture.py`` from ``6_final.odb`` and the global route's last congestion report): copies A (south) and B (north) and the ten macros grey, fault unit green, write buffer orange, AXI port yellow, registers purple, DFI outputs and deskew cyan, lanes pink, hold buffers white, the global route's 22 overflowed gcells red (drawn at least 3 um wide). They stand at copy B's west edge, where the detailed route's shorts are.

Sign-off
--------

``signoff run signoff/ddrc.toml -j 4`` on top12's ``6_final`` with the routed copy-13's views (``build/copy/views``, written from copy-13's sign-off export), the first sign-off run of the top on two levels. It ran beside copy-14's route and was read as far as it had come when this record was written; items not listed below had not finished.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, placement, equiv, grid, parasitics, corners, power, constrained, exceptions, sdc, bench, coverage
     - pass
     -
   * - structure
     - fail: the ``[[allow]]`` for ``axi_wlast`` as an unread input matches no finding
     - On two levels the AXI port passes WLAST into the copies, whose pins read it. The stale entry is removed from ``signoff/ddrc.toml`` after this run.
   * - crossings
     - fail: 17,466 crossings from ``u_copy_a`` and ``u_copy_b`` outputs (``cmd``, ``resp``) into ``u_fault``, taken as asynchronous
     - The copy's outputs are read as unclocked through its Liberty view; not diagnosed in this session.
   * - macros
     - fail: the copy's LEF in the views differs from the one the layout was made with (obstructions on the threshold-voltage implant layers and 7 more)
     - top12 was placed and routed on the tree abstract's LEF, and the check compares with the routed copy's.
   * - lvs
     - 3 shorts: VSS to ``u_wbuf/_0333_``; ``axi_wdata[112]``, ``copy_clock_root_net``, ``inject_b[0]`` and ``inject_b[2]``; VDD to a clock leaf and two write buffer nets
     - The 12 router markers at the copies' edges (above).
   * - slack
     - setup -803.1 ps at SS (1,974 of 29,997 endpoints, -428 ns), -417.1 ps at TT, -235.1 ps at FF; hold -216.7 ps at SS (13 endpoints), -236.2 ps at TT, -232.3 ps at FF; pulse width -448.8 ps on 2 clock pins; output setup -113.9 ps (``scan_out[11]``)
     - The worst setup path runs from ``u_fault/u_log/alloc_ok_reg`` into ``u_copy_a/req_accept``: a BUFx2 drives 97.6 fF, and the OR3x1 after it takes 875 ps with 0.6 ns of slew at its input. The top's global route stage repairs nothing (``SKIP_INCREMENTAL_REPAIR = 1``), so its long routed wires keep no repeater. Hold and pulse width are at ``u_dfi_out/wb_sent_slot``, whose clock has 1 ns of slew (below).
   * - electrical
     - 749 slew pins at SS (worst 1.86 ns in ``u_fault``), 220 at TT, 174 at FF; 8 or 9 capacitance pins
     - The same unrepaired long wires.
   * - clocks
     - clock slew at TT 1,004.5 ps at ``u_dfi_out/wb_sent_slot[2]_reg/CLK``, 125 of 12,758 pins over 60 ps
     - A clock leaf among the shorted nets (``clknet_1_0__leaf_clock_gated_8``).
   * - routing
     - 12 M6 shorts in the router's report, 5 shorts to VDD or VSS traced at copy B's west edge (x 124.4 um)
     - The router's markers above.
   * - drc
     - pass on 123 of the die's 615 windows (96,376 markers in 19 rules that stock blocks break too, not judged); the item fails only because the pending row ``ddrc:drc`` had nothing under it, and the row is removed
     - The router's M6 shorts are judged by routing and lvs.
   * - gatesim
     - every run passes on the synthesized and the routed netlist except ``upsets`` from seed 2 (point 12, rail 1, hold: 2 mismatches and no recovery)
     - The open P1 item of ``doc/design_review.rst``, seen before on the synthesized top.
   * - rtl
     - pass (7 of 7)
     -
   * - ir
     - VSS 110.2% (771 mV at ``u_axi/place13135``, x 382.9 um, y 70.2 um), VDD 2.45% (17.1 mV at ``u_lane_l0``'s macro)
     - A drop of the whole supply is a cell that the grid does not reach: the spot lies in the channel between the copies at its east end. Not diagnosed in this session.

The run ended in 76 minutes with SIGNOFF FAIL: 16 checks passed, among them ``mutants`` (the survivors of ``runs/copy-func-1.rst``); failed gatesim, structure, crossings, macros, drc (its stale pending row), record (``power_mw`` not yet in ``runs/signoff.csv``) and faults; open routing, ir, lvs, slack, clocks, electrical, levels (the copy has no PASS) and goals (die area 59,431 um2 against 54,000). ``faults`` ran each of the project's own checks once without its fault, and six of them failed there already, because the fault runs work in a copy of the checkout under ``/var/tmp`` whose ``build/`` holds neither level's databases (``FAIL after routing: no top database at .../build/flow/results/6_final.odb``).

The next top run therefore needs the global route stage's repair (as the copy has it), the M7 clearance along the copies' edges, the channel's supply checked at its east end, and the top placed and routed on the routed copy's own LEF.
