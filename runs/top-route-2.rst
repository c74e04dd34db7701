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
