Copy level sign-off
===================

The copy's sign-off (``signoff/ddrc_copy.toml``) ran in three parts, each with its own output folder, because the routed database came too late for one whole run: the layout-independent checks on the sources, the netlist checks on the global-route database (``-D stage=5_1_grt``), and the layout checks on the routed database (``-D stage=5_2_route``). The netlist is the same in all three, since detailed routing adds no cell.

Sources and netlists
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause or note
   * - design, bench
     - pass (13 runs, 225 s)
     - tested where it stands, as ``dut.u_copy_a`` and ``dut.u_copy_b`` of the top's bench; ``burst_cycles_x100`` 200, read latency 11
   * - coverage
     - pass
     -
   * - mutants
     - fail, 25 of 30 caught over all modules (26 needed); the control set passed
     - survivors in the copy's modules that the top's bench does not reach, among them ``u_frontend.u_btable.free`` stuck, a corrector constant in ``ddrc_datapath_correct``, a head bank bit in ``ddrc_cmd`` and ``act_here & longer_q.ras`` in ``ddrc_cmd_bank``; they need better tests
   * - size, crossings, equiv, rtl
     - pass
     - equivalence and the RTL check with ``scan_en`` = 0; the copy has no crossing
   * - structure
     - fail, 19 constant outputs and 56 unread inputs not listed
     - port bits that the top had as inner nets: the parity and WLAST fields of the captured AXI entries, the PHY timing fields of the configuration, ``rx_data_valid`` (read only by an assertion), the chip selects of phases 1 and 3, fixed CA bits, and bit 0 of RRESP and BRESP. Each is now listed under ``[[allow]]`` with its reason
   * - gatesim
     - fail, 0 of 20 runs; seeds 1 and 2 pass, seed 3 and the all-ones start fail
     - the top's retry log assertion ``!(accept && !alloc_ok_q)`` (``ddrc_fault_log.sv`` line 564) fires at 1,000 ns, right after reset, on the synthesized and on the routed netlist alike. The check simulates the top as RTL, with its assertions, around the copy's netlist. Not yet diagnosed: either a copy output is not defined by the reset from these starts, or the assertion judges the first cycle after reset

Routed database
---------------

Run on ``5_2_route.odb`` (first routing pass only, ``copy-3.rst``) with ``-j 8``. The sign-off extraction read back with every driver annotated.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - placement, grid, parasitics, corners, structure, size, power, clocks, sdc, constrained, exceptions
     - pass
     - structure passes with the listed port bits; power 17.2 mW at TT in copy A's share of the top's workload
   * - ir
     - pass, 0.21% on VDD (1.45 mV) and 0.20% on VSS, fed at the 33 M6 pin shapes of each net
     - against 0.5%; the trial grid had read 0.46% at 20.7 mW with pdnsim's own figures
   * - slack
     - setup -239.8 ps at SS (859 of 23,977 endpoints, -33.0 ns), worst ``u_frontend/u_wstage/plan_valid`` into the write data encoder (``u_datapath/wb[282]``); output setup -112.4 ps at SS on ``resp`` (297 of 818 outputs) and -18.1 ps at TT; hold -1.5 ps at FF in both modes on 3 scan inputs
     - the encoder path was -83 ps after the tree, with its launch 47 ps later than its capture, and grew with the routed wires; the responses must reach their pins 181 ps after the mean clock arrival, which the flops under the response pins miss with the wire of a dirty first pass
   * - electrical
     - slew over the limit on 477 pins at SS (worst 0.733 ns against 0.32 ns at the ENA pin of a split clock gate, ``_96630_``), capacitance on one pin (47.3 fF against 46.1 fF)
     - the clock gate clones that ``icg_split.tcl`` adds before the tree join enable nets that placement had already buffered, as in the flat run; no repair of the design rules follows the split
   * - lvs (on ``6_final.gds``, separate run)
     - 1,434 shorts between nets traced in the metal (``VDD`` to ``VSS`` among them), 6 of 7 items pass
     - the 36,789 router violations of the first pass, 5,928 of them shorts
   * - routing
     - 4 of 38 items pass; the router's checker repeats the first pass's markers, among them 6,594 M2 end-of-line keep-outs and 847 V3, 526 V4 and 104 V5 cut spacings, most of the cut markers against ``VDD``
     - the unrepaired first pass; the cut markers sit where signal vias pass between the M5 straps, 2.7 um apart, and their via arrays
   * - drc (on ``6_final.gds``, 36 of the die's 156 windows)
     - 16 of 19 items fail on rules that stock blocks do not break, most of them M4.AUX.3 (484), M4.S.1 (430) and M4.S.2 (259); 27,336 markers of stock-class rules are not judged
     - the same unrepaired routing

The clock, SDC, constraint and exception checks of the routed database pass (clock slew and port register skew within their limits). The layout run ends::

    SIGNOFF FAIL ddrc_copy (not signed off): 13 passed; failed: routing, slack, electrical; not applicable: macros, antenna, goals

``record`` was left out, because the copy has no rows in ``runs/signoff.csv`` yet, and ``lock`` had no lock folder to compare with in this checkout. The copy's views (``make copy-views``) were written from ``6_final.odb`` with OpenRCX, one corner a session, and are not checked against the top.

Next
----

- Detailed routing with its optimization passes on an idle machine, after lowering the demand on M2 to M4 and reviewing the M5 strap pitch against the cut markers; the grid has 0.29 points of IR margin left at 0.21%.
- A design-rule repair after the clock gate split (``repair_design`` in the copy's post-CTS script) for the 477 slew misses.
- The encoder path from ``plan_valid`` and the response outputs for setup; the response budget leaves the copy 181 ps, which a flop away from its pin cannot meet.
- Better tests for the mutant survivors, and the diagnosis of the gate-level assertion.
- The rerun on the frozen RTL (configuration words and check bits, 58,622 cells), at 62% to stay within 255 um.
