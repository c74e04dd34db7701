Trial 1: first full-size synthesis and placement
================================================

The first synthesis of the whole RTL (commit fcfc619, QUEUE_DEPTH 16, RVT with LVT and SLVT allowed, clock gates by Yosys ``clockgate``) was taken through global placement, scan stitching and resizing in a scratch build with the project's floorplan scripts. It decided QUEUE_DEPTH and showed that the plan's size estimate was far too low.

Synthesis
---------

.. list-table:: Cells by unit (Yosys ``stat``, ASAP7 cells, macros included)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_copy_a``, ``u_copy_b`` (each)
     - 63,274
     - 8,461
   * - ``u_fault``
     - 21,337
     - 2,992
   * - ``u_axi``
     - 7,995
     - 1,319
   * - ``u_regs``
     - 5,860
     - 703
   * - ``u_dfi_out``
     - 5,454
     - 920
   * - ``u_wbuf`` (five WB macros included)
     - 4,080
     - 2,030
   * - ``u_deskew``
     - 2,176
     - 291
   * - ``u_lane_*`` (each, RX macro included)
     - 397
     - 289
   * - Total
     - 175,400
     - 26,624

The design has 36,916 flip-flops against the plan's 22k. Inside one copy the command unit is about 20k cells at depth 16 (17k at depth 12), the front end 28k (W staging and its records 11.5k, R builder 8.5k) and the datapath 5k. The plan's 21.5k per copy left out the tables that the ordering and recovery rules need and their read multiplexers. The planned size in the locked limits (100,000 cells, files.synth up to 1.5 times that) is not met by this netlist.

QUEUE_DEPTH 12, the depth nearest the customer's estimate, was tried on the bench: the workload figure rose from 200.05 to 201.22 and the ``lanes`` run failed in the front end, so the default stays at 16 until the front end and scheduler are fixed. At 12 the fault unit shrinks from 19.4k to 16.6k cells and the command unit from 20k to 17k.

Placement
---------

The outline was derived from 52% utilization. Global placement reported 73% of its tiles overflowed in its routability estimate::

    [INFO GPL-0041] Total routing overflow: 88408.2539
    [INFO GPL-0042] Number of overflowed tiles: 129629 (73.34%)

After resizing, timing at SS with ideal clocks was far from the target::

    tns max -45726008.00
    wns max -3611.24
    worst slack min 25.37

The worst path (-3,611 ps) runs from a WB read-out register through the eight correctors to ``u_wbuf/rd_ce_reg``, with about 70 repeaters on it: the WB macros sit in the west lane slices and the correction logic was spread far from them. The worst lane crossing, from ``u_lane_l3/u_reset_sync`` to the first stage of ``u_in_reset_sync``, missed its 600 ps bound by 590 ps and passes through two gates ahead of the synchronizer, which the crossing rules do not allow.

What followed
-------------

- QUEUE_DEPTH stays at 16 for now (see above).
- The lane-in-reset signal must come straight from a register in the lane domain.
- The regions and the channel beside the WB macros must hold the read-out logic that serves them; the floorplan scripts were reworked on this evidence.
- Not checked in this run: clock trees, routing, hold after the tree, and every sign-off check after placement.

``trial-1.png`` is the globally placed database of this run, drawn from its DEF with KLayout (cell outlines, power stripes and pins).
