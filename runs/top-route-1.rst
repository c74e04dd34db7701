top-route-1: the top on the routed copy's views
===============================================

The top's flow from synthesis on the views of the routed copy (copy-8: LEF, and Liberty at SS, TT and FF written one corner a session from sign-off's exported database and extraction, ``make copy-views``), at eight threads beside the copy's repair route (``runs/copy-10.rst``). Three runs share the synthesis, floorplan and placement of commit aec92ce's flow (setup after placement's repair as in ``runs/top-grt-1.rst``): top8-r (the flow as it stood), top9 (a clock buffer at each register file) and top10 (that buffer fed one tree level up). Timing below is the flow's own, on placement estimates after the tree, both corners loaded, unless a line says otherwise.

The register files' clock
-------------------------

After the tree the first run's hold repair started at -201.7 ps (2,401 endpoints, TNS -45.7 ns) and stopped at its buffer cap (3,140 buffers) with -163.1 ps left, all at the write buffer macros' data inputs. The worst path (FF, ``u_wbuf/wr_data_q[194]_reg`` to ``u_wbuf/u_ram_l3/u_macro/wdata_in[2]``)::

    clkbuf_4_4_0_clock_tap_75_net/Y   9 loads 129.0 fF   27.2 ps   308.1 ps
    u_wbuf/u_ram_l3/u_macro/wclk      slew 440.6 ps     193.9 ps   502.0 ps
    library hold time                                    50.0 ps
    slack                                             -168.6 ps

The tree step joins each macro clock pin to the leaf net whose driver stands nearest to it (``flow/cts_post.tcl``). The macro's two clock pins (25 fF each) then hang at the end of that leaf's longest wire, so the macro is clocked about 200 ps after the register that launches its data, while the register files ask for 50 ps of hold.

Cause and fix: each macro now gets one buffer (``BUFx12f``) beside its clock pins that drives both. In the first try (top9) a later macro's nearest leaf was often an earlier macro's new buffer, so three buffers ran in a chain (``macro_clock_11`` -> ``_14`` -> ``_15``, 97 ps); the leaf search now skips those buffers. Fed from the leaf itself, the macro still came one buffer after its registers, so the buffer is fed from the leaf's parent (``DDRC_MACRO_CLOCK_UP = 1``):

.. list-table:: Hold after the tree (flow estimates, both corners)
   :header-rows: 1

   * - Run
     - Before hold repair
     - After hold repair (cap 5%, 3,140 buffers)
     - Worst endpoint after repair
   * - top8-r, pins on the nearest leaf
     - -201.7 ps, 2,401 endpoints, TNS -45.7 ns
     - -163.1 ps, TNS -24.4 ns
     - ``u_wbuf/u_ram_l3/u_macro/wdata_in[2]``
   * - top9, one buffer a macro fed from its leaf (chained)
     - -90.0 ps, TNS -24.4 ns
     - -66.6 ps, TNS -8.1 ns
     - ``u_wbuf/u_ram_l3/u_macro/wdata_in[2]``
   * - top9, chain removed
     - -67.4 ps, 2,356 endpoints, TNS -16.7 ns
     - -55.8 ps, TNS -5.0 ns
     - ``u_axi/g_ring[5].entry_q[13]_reg/SI``
   * - top10, buffer fed from the leaf's parent
     - -67.4 ps, 2,304 endpoints, TNS -5.5 ns
     - -33.4 ps, TNS -0.43 ns
     - ``u_axi/g_ring[5].entry_q[13]_reg/SI``

Hold between clock-gate clones
------------------------------

What is left is led by shift paths between two clones of one clock gate. ``u_axi/g_ring[5]``'s registers are split over ``u_gate`` (trunk tap 48) and ``u_gate_split1`` (tap 49); at FF the launching register is clocked at 208 ps and the capturing one at 311 ps (the clone's gate output 57 ps later, and 41 ps of leaf wire with 125 ps of slew to the capturing register). The scan order keeps a gate's registers together (``flow/scan_stitch.tcl``), but the gates are split into clones by location only at the tree, after the chains are stitched, so a chain still hops between clones of one gate. On top9's tree 838 endpoints missed hold at FF after repair: 224 write buffer macro data inputs and 26 address inputs, about 230 RX macro data inputs, 94 scan inputs in the AXI port, 63 data inputs in the write buffer, 39 scan inputs in the fault unit, 28 data inputs in the DFI outputs and 27 ``axi_rdata`` outputs. Not fixed in this run; the fix belongs at the tree (clones balanced against each other) or in the chain order after the split.

Setup
-----

Setup after the tree is -312.0 ps (TNS -9.9 ns, 343 endpoints in the repair's count), on the response loop: ``u_copy_a`` clock to ``resp[23]`` 551 ps (the copy's insertion and its output path), 340 ps of compare logic in the fault unit, 75 ps of wire into ``u_copy_b/resp_taken``, and 452 ps of setup inside the copy. With the placed abstract (top8, ``runs/top-grt-1.rst``) the loop read -146.1 ps; the routed copy's outputs are slower (the copy's own output miss, ``runs/copy-8.rst``). The frozen RTL closes the loop without a register.

Global route
------------

top9's global route ended its 30 rounds with 53 overflow (34.6% usage, 50 min), and then the stock stage stopped with ``GRT-0116`` in the incremental route after its power recovery, which the flow's ``-allow_congestion`` did not reach, and wrote no database. A wrapper now adds the flag to every incremental route of the stage (``flow/global_route.tcl``, commit 374802c).

top10's route then ended its 30 rounds with 121 overflow, and the stage stopped again, at its last parasitic estimate (``EST-0005``, no global routes), after the antenna repair that follows the incremental route; it had found no violation and wrote no database either (56 min). With the antenna repair left out (``SKIP_ANTENNA_REPAIR = 1``; the kit has no antenna rules and no diode cell) a second run of the same stage on the same tree ended and wrote ``5_1_grt.odb`` (68 min)::

    M2              465340        214754           46.15%             1 /  0 /  7
    M3              693961        305005           43.95%             0 /  0 /  0
    M4              787023        386926           49.16%             1 /  0 / 20
    M5              649932        176291           27.12%             1 /  0 /  1
    M6              564507        212821           37.70%             2 /  0 / 91
    M7             1114408        174283           15.64%             1 /  0 /  2
    Total          4275171       1470080           34.39%             6 /  0 / 121

Total wire 981,738 um. All 104 entries of the last congestion report are horizontal and lie at x 100 to 150 um, 77 of them at x 125 to 150, where the copies begin (x 124.4 um) and the horizontal capacity is 0; their nets are the write data on its way to the WB macros (``wb_a``) and the write buffer's own nets (``u_wbuf/net*``), among them the hold buffers that the repair put on the macros' data inputs. This is the mouth of ``runs/top-grt-1.rst`` (4 overflow without the tree, 26 after it on the placed abstract) with more cells in it: the hold repair alone added 3,141 buffers. The route was not taken to detailed routing in this session.

.. image:: top-route-1.png
   :width: 800

top10 after its global route (``runs/top-route-1.png``, written by ``flow/top_picture.py`` from ``5_1_grt.odb`` and the route's last congestion report): copies A (south) and B (north) and the ten macros grey, fault unit green, write buffer orange, AXI port yellow, registers purple, DFI outputs and deskew cyan, lanes pink, clock tree olive, hold buffers white, overflowed gcells red (drawn at least 3 um wide). The overflow runs up copy B's west edge from the channel's mouth to the WB macros' row.
