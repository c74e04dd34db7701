First global route
==================

The clock tree database of ``cts-1`` (commit 46ad40e) was routed globally on M2 to M7 with the flow's layer adjustments (M2 0.5, M3 0.35, M4 to M7 0.2), at twelve threads, with no repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``). Detailed routing followed in the same run and was stopped in its first iteration (below).

Congestion
----------

Global routing ended without overflow, after 30 extra iterations against early overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          6936796       2756860           39.74%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1966424 um
    [INFO GRT-0303] Global routing runtime = 00:09:10

Pin access took 15 minutes of the stage and the routing itself 9.

Timing with global-route parasitics
-----------------------------------

An STA session on ``5_1_grt.odb`` with ``estimate_parasitics -global_routing`` (SS for setup, both corners for hold) read much worse than the placement estimate after the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree, placement parasitics
     - Global route parasitics
   * - Setup WNS (ps)
     - -36.8
     - -587.3
   * - Setup TNS (ns)
     - -2.6
     - -218.3
   * - Hold WNS (ps)
     - -119.0
     - -346.9
   * - Hold TNS (ns)
     - -26.4 (15 ps margin)
     - -187.2

Both worst paths come from the ``clk_core`` tree. The worst hold path is a scan shift path inside copy A whose capture clock arrives 438 ps after its launch clock::

    509.8  509.8   clock network delay (propagated)        launch, u_wstage/u_stage/data[1][674]_reg
    948.3  948.3   clock network delay (propagated)        capture, u_datapath/wb[324]_reg
    -346.9   slack (VIOLATED)

The worst setup path runs from an error injection register in ``ddrc_regs`` through the write buffer's injection decode into the WB macro's write data, and a net of the decode has a slew of 627 ps::

    577.2  577.2   clock network delay (propagated)
    ...    1152.9 v place30439/Y (BUFx2_ASAP7_75t_L)
    ...    1572.9 ^ u_wbuf/_6286_/Y (NOR2x1_ASAP7_75t_R)      slew 626.6
    ...    2136.8 v u_wbuf/u_ram_l0/u_macro/wdata_in[32] (fakeregfile_128x64)
    458.5 1634.5   clock network delay (propagated)       the macro's write clock
    -587.3   slack (VIOLATED)

Detailed routing
----------------

The router's pin access took another 15 minutes, and its first iteration then ran at 41.5 GB of the machine's 47 with twelve threads::

    Completing 30% with 18135 violations.
    elapsed time = 00:14:19, memory = 41257.59 (MB).
    Completing 40% with 18135 violations.
    elapsed time = 00:27:39, memory = 41520.24 (MB).

At that pace the first iteration alone would have taken about 70 minutes, with more iterations and the final stage after it, which would not have ended in the session. It was stopped at 40% to free the machine for clock tree trials, because the timing above has to be mended before a routed database is worth signing off. No DRC count, GDS or extracted timing came from this run. A later run needs fewer threads or more memory: at twelve threads the router holds about 3.5 GB a thread at this size.

Diagnosis and what follows
--------------------------

- The ``clk_core`` tree is the first fault. Its insertion reaches 950 ps with route parasitics and the registers of one unit spread over more than 400 ps, because the clock gates were built a tree of their own (``cts-1.rst``). The next run builds the planned trunk, or has the tree builder balance the gates with the registers, before any other timing work.
- The injection decode in ``ddrc_wbuf`` sits between a configuration register and the WB write data. Its select must be registered next to the macros, so that the injection register reaches the write path only through a flop (an RTL change with this report as its reason).
- The repair after global routing was skipped in this run to bound its time. It is needed once the tree is fixed.
