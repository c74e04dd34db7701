copy-8: the copy's detailed routing to zero
===========================================

copy-6's global route of the copy (60%, no overflow, ``build/copy/results/5_1_grt.odb`` of commit 33657f4's flow) went through detailed routing with every pass (``flow/detail_route.tcl``, ``DDRC_ROUTE_END_ITER = 64``) at ten threads, on a machine shared with the top's and the copy's other trials. It ended with no violation at the 32nd pass, 2 h 25 min after the router started and 2 h 35 min with pin access and guide reading, at a peak of 24.5 GB::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 632444 um.
    Total number of vias = 958320.
    [INFO DRT-0267] cpu time = 17:15:53, elapsed time = 02:24:47, memory = 20449.97 (MB), peak = 24487.03 (MB)

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8
     - 12
     - 16 to 31
     - 32
   * - Violations
     - 43,597
     - 13,270
     - 11,457
     - 1,205
     - 288
     - 174
     - 52
     - 8
     - 1 (a short on M3)
     - 0

The first three passes were copy-6's, and copy-6 had stopped in the third. From the fourth pass on, the router works only on the regions with markers, so each pass took a few minutes. Wire length by layer: M2 101,871 um, M3 169,679, M4 189,861, M5 67,020 and M6 104,012.

A first try continued from copy-6's first-pass database instead of starting again. It stopped three minutes into the first pass on pins whose routed nets no longer met their access points::

    [ERROR DRT-1231] Pin u_cmd\/g_store\[13\].stored_tag_q\[4\]_reg/D does not have access point

So a router run on a routed database has to unroute such nets first, which the copy's repair stage does for the cells that it changes and their abutting neighbours, with a retry on the pins that a failed route names (``flow/copy/eco.tcl``, ``flow/copy/eco_route.tcl``).

.. image:: copy-8.png
   :width: 600

The routed copy after fill (``runs/copy-8.png``, the flow's final routing picture, scaled down), north edge with its pins at the top.

Sign-off on the routed copy
---------------------------

The flow then placed fill, wrote the GDS and its final report on this database (no repair after routing), and ``signoff run signoff/ddrc_copy.toml --only placement,structure,routing,antenna,lvs,parasitics,slack,electrical -j 8`` read it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, structure, parasitics
     - pass (structure with the unread injection bits listed)
   * - routing, lvs
     - pass; both failed only on their pending rows, which had nothing left to hold and are removed
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - slack
     - setup -204.3 ps at SS (1,359 of 26,387 endpoints, -76.3 ns), from ``u_frontend/u_wstage/mend_beat[57]_reg`` into a clock gate's enable; output setup -134.2 ps at SS (218 of 1,218 outputs, ``u_datapath/r_data[100]_reg`` to ``resp[124]``), -97.5 ps at TT and -78.2 ps at FF; hold -5.2 ps at FF on 10 scan inputs
   * - electrical
     - 548 pins over the slew limit at SS (worst 0.595 ns against 0.32 ns), 199 at TT and 198 at FF
   * - drc (a run of its own, ``--only drc``)
     - pass in the 36 of 168 windows that the deck drew, with 32,556 markers in 13 rules that stock blocks break too; the pending row is removed
   * - the other checks
     - not in these runs

The repair stage on the same database (extraction by the flow's own rules) inserted 68 buffers on 96 nets for slew, resized 1,080 cells for setup and added 679 hold buffers, and read setup -204.3 ps before and -124.0 ps after (273 endpoints, TNS -18.3 ns), with hold at +15.0 ps; the worst path left is again ``resp[124]``. It changed 1,656 cells and unrouted 8,459 nets. The route of those nets (``flow/copy/eco_route.tcl`` at six threads) then reported over a million markers at 30% of its first pass, where the full route had reported 10,061::

    Completing 30% with 1088446 violations.

The cause was not found before the session had to land, and the route was stopped there. The repair stage is therefore kept out of the chain to the GDS and runs only as ``make copy-eco``, into a folder of its own. The repair found 96 slew violations where sign-off counts 548 pins; that difference was not looked into.
