top-route-7: the top on the RTL of record, on copy-19's views
=============================================================

top20 is the top built from synthesis on the RTL of record (6fdf1cb, the
RTL of the ports-3 mends, ``runs/ports-3.rst``) at eight threads, on copy-19's views
(``runs/copy-19.rst``), with the flow of 15b9880: the core's M5 stripe pair
within 4 um of the copies' west edges removed after pdngen (390 supply
shapes, FLW-0993), ``test_mode`` free in the flow, a legalizer reach of
70 um, and the copy's abstract with its west 1.08 um open on M6, which
the detailed route now puts back on the copies' master. ``make cts``,
``make grt``, ``make route DDRC_ROUTE_END_ITER=30`` and ``make final``
with ``FLOW_BUILD=build/flow``.

The copy is 291.1 um wide against copy-18's 282.5, so the core is
416.1 x 144.7 um and the die 61,438 um2 (FLW-0901; top18: 59,843 um2).

Synthesis to the tree took 11.5 minutes. An edit to a comment in
``flow/copy_lef.py`` then made the run-time abstract newer than the
synthesis database, and ``make grt`` ran floorplan, placement and the tree
again (the same databases, about 12 minutes) before its own stage.

Tree and global route stage
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - top18 (RTL a600e90, copy-18's views)
     - top20 (RTL 6fdf1cb, copy-19's views)
   * - Setup at SS after the tree's repair (placement estimates)
     - -265.7 ps at ``u_copy_b/resp_taken``
     - -213.0 ps at ``u_copy_a/rst``, TNS -1.16 ns
   * - Hold buffers at the tree
     - 1,343
     - 1,308
   * - Overflow after the first route's 30 rounds
     - 53 (40 on M6, 8 on M4)
     - 80 (60 on M6, 15 on M4, 5 on M2)
   * - Congestion report after the first route (gcells)
     - 88, of which 82 at x 122.5 to 126.5 um
     - 78: 10 at x 124 to 128 um, 67 at x 340 to 356 um
   * - Congestion report after the stage (gcells)
     - 88
     - 37: 9 at x 124 to 128 um, 28 at x 340 to 356 um
   * - Repair
     - 638 repeaters on long wires, 36 setup buffers, 764 cells resized, 4 hold buffers
     - 180 repeaters on 170 long wires, 128 setup buffers, 1,538 cells resized, 399 hold buffers
   * - Setup at SS after the stage (global route parasitics)
     - -318.5 ps at ``u_copy_b``'s ``resp_taken``
     - -427.5 ps at ``u_copy_a/wb_written_slot[5]`` (-553.0 ps at the start of the repair)
   * - Hold after the stage
     - -5.9 ps
     - -54.6 ps at ``u_axi/g_ring[0].entry_q[153]_reg/SI`` (RSZ-0064)

The stage took 5,771 s: 29 minutes of global routing, 26 of setup and
hold repair and 7.5 of long-wire repair.

The column at the copies' west edge, 82 gcells on top18, is down to 10 and
then 9, as the scratch route on top18's tree database foretold
(``runs/top-grt-2.rst``). A new column stands at x 340 to 356 um, over both
copies and in the band south of copy A. In the fifth round of the first
route it held 817 of 1,618 entries, most of them over the copies with no
horizontal capacity, and in the channel at 19 to 26 tracks. Its nets are
mostly the register unit's and the fault unit's, the copies' response,
request and injection buses, and the register unit's configuration check
bits. The copy's pins at x 210 to 232 um of the copy (resp, inject, ar,
req) lie above that column. On top18 the same column had 11 entries in the
fifth round. Why it grew was not traced further. The picture of the final
stage below shows the stage's last 37 gcells.

Detailed route
--------------

The detailed route took 71.5 minutes at eight threads and 27.8 GB at its
peak, and ended after 30 passes with 4 markers, a count it held from the
sixteenth pass on. Violations after each pass::

  31,436  6,548  5,063  498  109  95  18  15  14  14  13  7  7  5  5  5  4 (and 4 in each pass after it)

All four are M6 shorts of one net, ``u_wbuf/net20402``, which runs from a
repeater in the channel (x 134.8 um) to ``u_wbuf/wr_data_q[311]_reg``
(x 118.3 um, y 107.8 um), west of copy B. Its M6 wire lies inside copy B's
west edge at x 125.4 to 126.6 um, on the copy's VSS strap at y 126.4 um
and its VDD strap at y 120.5 um, where the open strip of the abstract ends
at x 125.496 um.

The new ``route-eco`` target (``flow/route_eco.tcl``) took that net,
reconnected it for an incremental global route, took off its wire and ran
the detailed route again on the routed database. After 41 minutes and 30
passes (12 markers after the first, then 4 in every pass) it left the same
four shorts. Whether the incremental route gave the net new guides was not
read. The database of the ECO is kept beside the route's and was not used
further. The final stage (fill, GDS and report, 8.3 minutes) ran on the
route's own database.

.. figure:: top-route-7.png

   top20 after the final stage (``flow/top_picture.py`` on ``6_final.odb``
   and the global route stage's congestion report): copies A (south) and B
   (north) and the ten register files grey, fault unit green, write buffer
   orange, AXI port yellow, register unit purple, DFI outputs and deskew
   cyan, lanes pink, hold buffers white, the 37 gcells of the congestion
   report red.

Sign-off
--------

Sign-off ran on top20's final stage with ``--record`` (``signoff run
signoff/ddrc.toml -j 12 --record``, beside the ECO route and a CI run),
with copy-19's views for the copies. The items that failed or stayed
open:

.. list-table::
   :header-rows: 1

   * - Check
     - top18 (``runs/top-route-6.rst``)
     - top20
   * - slack
     - setup -351.4 ps at SS (575 endpoints), -17.2 ps at TT; output setup -76.8 ps at ``scan_out[0]``; hold -30.7 ps at FF in the shift mode
     - setup -287.1 ps at SS from ``u_copy_b/resp[218]`` into ``u_copy_b/resp_taken`` (721 of 30,271 endpoints, -36.2 ns), met at TT and FF; output setup -66.3 ps at ``scan_out[0]`` (4 outputs); hold -80.8 ps at FF in both modes on the scan hop ``u_axi/g_ring[0].entry_q[203]_reg/QN`` to ``entry_q[153]_reg/SI`` (62 and 68 endpoints), -47.3 ps at SS in the shift mode from ``rst_core_n`` into ``u_rst_core/meta_q``
   * - electrical
     - 209 / 43 / 48 slew pins at SS / TT / FF, worst 1.77 ns on ``test_mode``
     - 238 / 55 / 60, worst 482 ps at ``u_deskew/_3540_/Y`` (SS) and 413 ps at the AXI port's split clock gates' SE pins (FF)
   * - clocks
     - 130.2 ps at TT, 83 of 12,765 clock pins over 60 ps
     - 198.2 ps at TT at ``u_wbuf/hold_addr_q[16]_reg/CLK``, 169 of 12,787 pins over 60 ps; port register skew 104.0 / 92.7 / 86.1 ps at SS / TT / FF against 58.8 ps (20 of 2,414 port registers, worst ``u_regs/reg_rdata[2]_reg``)
   * - routing
     - 14 M6 markers
     - the 4 M6 shorts above, and 2 shorts on V6
   * - lvs
     - 2 shorts
     - 1 short, VDD to VSS through ``u_wbuf/net20402``
   * - ir
     - VSS 1.63%, VDD 1.61%
     - VDD 2.11% (14.8 mV) at ``clkbuf_0_clock_tap_108_net``, VSS 1.65% (11.6 mV) at ``lane_clkbuf_l1_1``, both among the lanes' register files
   * - macros
     - fails on the M6 obstruction
     - passes
   * - gatesim
     - ``faults`` and ``upsets`` from seed 3
     - passes (24 of 25 items; the 25th was the stale pending row, now removed)
   * - levels
     - open
     - open: the copy has no PASS, and no copy run judged the GDS that the top merged (below)
   * - goals
     - die 59,843 um2
     - die 61,438 um2 against 54,000 um2
   * - faults
     - 5 of 8 cases
     - 7 of 8: ``flat_heavy_edge`` fails without its fault, on the design's own flat slack (func SS setup -297.5 ps on 3,574 endpoints, func FF hold -80.8 ps); ``slow_lane_clock`` and ``scan_gate_shut`` now pass (39,787 of 39,787 scan flops on the chains)

DRC, equivalence (with ``scan_en`` low), rtl, bench (20 items, 45 s of
simulation beside the other runs), coverage, mutants (29 of 30 and 19 of
20), power, crossings, grid, placement, structure, size, parasitics,
corners, SDC, exceptions and constraints pass.

The scan hop that misses hold joins two flops of the AXI port whose
clocks come from different taps: the launching flop's clock arrives at
213 ps through ``clock_branch_28`` and the capturing flop's at 356 ps
through ``clock_branch_3``, a trunk branch with 147 ps of delay into a
long wire. The flow's repair at the global route stage stopped on the same
hop at -54.6 ps (RSZ-0064) with 399 hold buffers placed elsewhere. A delay
cell on the capturing pin by ``insert_buffer -load_pins`` in an ECO round
was not tried.

The levels check found that no copy run had judged the GDS that the top
merged. The copy's ``6_final.gds`` was written again 15 s after the views
took their copy, and the two files differ only in their BGNLIB record and
174 BGNSTR records, which hold the write dates. The copy's own sign-off
judged the later file.

The verdict::

  SIGNOFF FAIL ddrc (not signed off): 19 passed; failed: gatesim, macros; open: routing, ir, lvs, slack, clocks, electrical, levels, goals, faults; not applicable: frozen, antenna, rebuilt, record

gatesim and macros failed only on their pending rows, under which
nothing failed any more. Both rows are removed. The recorded figures
include power 93.7 mW, wire length 896,210 um, 54,782 synthesized cells
and a cell area of 10,595 um2 (``runs/signoff.csv``).

Not run or not read
-------------------

- The cause of the congested column at x 340 to 356 um.
- Whether the ECO's incremental global route gave ``u_wbuf/net20402``
  new guides.
- A hold ECO on the routed database (a delay cell on the AXI port's scan
  hop, or the reset inputs in the shift mode).
- The cause of the VDD drop among the lanes' register files, and of the
  clock slew and port skew.
- The hand-off views of the top on this database.
