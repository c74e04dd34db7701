copy-5: the copy on the frozen RTL, to global route
===================================================

The copy of the frozen RTL (2ea1ca5) from its floorplan to global routing, at eight and six threads, on the synthesis that CI made of the same RTL. Figures are the flow's own, at SS with the sign-off derates and placement parasitics, clocks propagated after the tree.

Floorplan and pins
------------------

The synthesized copy needs 9,548 um2 after scan replacement. At 60% that gives a core of 278.046 x 57.240 um and a die of 279.126 x 58.320 um, and 2,885 pins on the north edge at 0.096 um::

    [INFO FLW-0972] Cells 9548 um2, core 278.046 x 57.240 um, die 279.126 x 58.320 um
    [INFO FLW-0975] Placed 2885 pins on the north edge at 0.096 um

The pins now follow the top's netlist (``flow/copy/pin_order.py``, the table in the plan's section on the copy's pins), so that the crossings over copy A run straight up. The scan chains keep each clock net's flops together (``flow/scan_stitch.tcl``).

Outputs at placement
--------------------

With ideal clocks the worst endpoints at placement were the response and command outputs, up to -148.6 ps against their 181 ps. Each starts at an SDFHx1 flop in RVT whose QN took 130 to 150 ps into an INVx1 and the port buffer::

    2    8.4  113.8  129.4  129.4 v u_datapath/r_data[235]_reg/QN (SDFHx1_ASAP7_75t_R)
    2   10.3  173.2  114.8  244.2 ^ _059345_/Y (INVx1_ASAP7_75t_R)
    1   11.7   27.1   77.8  322.0 ^ wire3618/Y (BUFx16f_ASAP7_75t_R)

The scan flops were barred from repair with the other ``SDF*`` cells, which only has to keep synthesis on DFFHQN. The post-tree scripts of both levels now allow repair to size them. The first tree stage without it spent its setup repair on these outputs and stalled at -96 ps (TNS -50 ns), and was stopped.

Clock tree
----------

Both trials ran from the same placement, with the design-rule repair of the split gates' enables before the tree and without the tree builder's dummy loads.

.. list-table:: Copy tree stage (SS, placement parasitics; FF for the last column)
   :header-rows: 1

   * - Trial
     - Arrival mean / min / max (ps)
     - Setup WNS / TNS
     - Hold buffers
     - Cells, utilization
   * - A: gates as synthesized (ICGx1, RVT)
     - 278.1 / 250.7 / 301.8
     - -27.8 ps / -0.21 ns
     - 1,888
     - 70,591, 69.8%
   * - B: gates swapped to ICGx2 in SLVT (kept)
     - 256.8 / 227.5 / 276.1
     - -30.0 ps / -0.15 ns
     - 1,503
     - 70,207, 69.7%

The latest register in trial A was reached through five BUFx16f levels to 188 ps, the gate (43 ps) and two more levels (46 ps) after it, from a pin that the SDC's driving cell reaches at 24 ps. The stronger SLVT gate saves 21 ps on the mean and 26 ps on the latest arrival. At FF trial B reaches its registers at 170.0 ps on average (149.6 to 187.0 ps). Only output ports fail setup in either trial (worst ``resp[23]``), and hold at FF ends at -2.5 ps after the repair. The scan chains grouped by clock net needed 1,503 hold buffers, against 3,116 with chains by location only on the RTL of 96c6328 (``copy-1.rst``).

Global route
------------

The first global route, on trial A, did not converge::

    build/copy/reports/congestion-5.rpt   517 overflowed tiles
    build/copy/reports/congestion-10.rpt  243
    build/copy/reports/congestion-15.rpt  242
    build/copy/reports/congestion-20.rpt  277
    build/copy/reports/congestion-25.rpt  262

Every overflow is horizontal and lies in one column at x = 160 to 170 um over the whole height, with one track too many in each tile. The nets there are long buffered wires: the read data from the correctors under the read data pins at the west (x about 51 um) to the response registers (x 134 to 181 um) and on to the response pins (x 196 to 240 um), and the write data from the W pins (x 98 to 180 um) to the encoder and the write data pins at the west. With the pins in the order of the top's nets, the read data crosses the copy inside the copy, where a cut has about 2,500 horizontal tracks, instead of in the top's channel, which has about 750.

The reserves that the global route keeps off each layer were made settings (``DDRC_COPY_ADJUST_M2``, ``DDRC_COPY_ADJUST_M4_M6``) and lowered one at a time, then together, each on the placement and tree of the trial named; overflowed tiles at every fifth round:

.. list-table::
   :header-rows: 1

   * - Trial
     - Reserves (M2, M4 to M6)
     - Overflowed tiles, rounds 5, 10, 15, 20, 25
   * - A
     - 0.45, 0.10
     - 517, 243, 242, 277, 262
   * - C (on A)
     - 0.40, 0.10
     - 335, 94, 123, 97
   * - D (on A)
     - 0.45, 0.05
     - 202, 139, 139, 112
   * - E (on B)
     - 0.40, 0.05
     - 99, 53, 29, 18, 14; then 37 to 67 in the later rounds
   * - F (routability-driven placement, E's reserves)
     - 0.40, 0.05
     - 110, 64, 73 (stopped in the first round)

Trial F also moved the tree's result (setup -18.6 ps / -0.17 ns, hold -0.5 ps) but routed worse, so placement stays timing-driven only. E's reserves are the default in the copy's configuration, and the global route stops after 30 rounds with what overflow is left (``-allow_congestion``), for detailed routing to clear. Trials C, D and F were stopped at the rounds shown; their build folders were not kept, and the machine that held them was replaced before the copy was routed, so the route of E is rebuilt from committed files in the next record.
