First clock tree
================

The netlist of commit 46ad40e (the reworked RTL of 284f355, 154,271 cells) was placed without copy regions (``placement-2.rst``) and taken through the clock tree with setup and hold repair after it. Placement ran at five threads and the tree at six, in a scratch build named exp-6 that then became the main build, so ``make`` at its eight threads rebuilds a similar but not bit-equal database.

Timing after the tree
---------------------

The SDC was read again after the tree, so the port budgets count from the mean clock arrival. Both figures are the flow's own, at SS for setup and at both corners for hold, with parasitics estimated from placement::

    repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 20 -setup -verbose
        final |       7 |    1424 |       71 |      0 |    12 |    +0.0% |  -36.754 |     -450.0 |    -2618.1 |    222 | u_copy_a/_95713_/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 20 -hold -verbose
    [INFO RSZ-0046] Found 25515 endpoints with hold violations.
        final |       3 |    5161 |            0 |    +5.9% | -106.340 | -26356.732 | u_lane_l3/capture_data_q[53]_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS (ps)
     - -390.2
     - -36.8
   * - Setup TNS (ns)
     - -163.0
     - -2.6
   * - Hold WNS (ps), 15 ps margin
     - -492.6 (scan enable pins)
     - -106.3 (lane capture)
   * - Hold TNS (ns), 15 ps margin
     - -339.2
     - -26.4

Setup is within 5% of the period (about -60 ps) after the tree, which is what the trial milestone asked of the placement. Hold is not met. The worst hold endpoints are the lane capture registers, whose data is timed against the lane clock at its pin with an 80 ps minimum input delay, and the repair stopped there. The scan enable's hold to every SE pin, a path that neither sign-off mode times (both hold ``scan_en`` by case analysis), took the first 27 buffers of the repair.

Clock trees
-----------

``scripts/clock_report.tcl`` and ``scripts/gray_report.tcl`` were run on ``4_cts.odb`` with placement parasitics (no extraction yet), so these figures are estimates::

      clock      corner   sinks   insertion   earliest       skew   fanout  result
      clk_core   SS       34446       659.2      434.3      224.9       27  FAIL
      clk_core   FF       34446       445.6      282.8      162.8       27  FAIL
      rclk_l0    SS         122       167.8      144.0       23.7       21  PASS
      rclk_l3    SS         122       259.4      212.8       46.6       17  PASS
    GRAY PASS: every bus within limit at SS and FF

The lane trees pass (at most 259 ps of insertion and 47 ps of skew at SS), and every Gray pointer bus stays within 180 ps of the 600 ps bound with at most 38 ps of spread. ``clk_core`` fails both limits. The tree builder took the 1,258 clock gates as macros and built their tree apart from the 6,529 registers on the ungated clock::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 1258 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 6529 sinks.

Each gate's registers then got a tree of their own below it, so the gated registers (four fifths of all) sit one tree deeper than the rest, and the RX macros' read clocks, joined to the register tree after it was built, arrive earliest. The skew of 225 ps runs from ``u_lane_l1/u_ram/u_macro/rclk`` to a register of the R builder.

Other project scripts on this database
--------------------------------------

- ``scripts/utilization.tcl``: 51.9% at the floorplan (target 52%), 59.1% after the tree; SLVT 0 of 154,415 cells at the floorplan and 1,599 of 190,128 (0.8%) after the tree, against at most 35%.
- ``scripts/scan_sim.sh`` on the tree's netlist: all 21 chains shift 128 bits with no error (16 on ``clk_core`` of 2,151 or 2,152 flops, five lane chains of 121), and 35,036 of 35,036 scan flops are on a chain::

      scan_in[0]     scan_out[0]    clk_core      2151      yes      128       0
      scan_in_l3     scan_out_l3    rclk_l3        121      yes      128       0
      SCAN PASS

Sign-off items read on this database
------------------------------------

``signoff run -D stage=4_cts --only structure,crossings,macros,grid,placement,size``: macros, placement and size pass (the size figure is 154,260 synthesized cells, within 1.5 times the planned 100,000 once buffers are left out). Three items failed and were mended in the configuration and the flow for the next run:

- structure: ``axi_wlast`` is no longer read, because the front end counts W beats from AWLEN. The interface specification now says so, and ``signoff/ddrc.toml`` lists it.
- crossings: the lane-in-reset crossing now leaves ``u_lane_*.in_reset_q_reg``, a register of the lane domain, and had no entry under that name.
- grid: 93,570 supply pins of cells added after the power grid (placement, repair and hold buffers) were on no net. ``global_connect`` now runs after the tree and before the final database.

With the configuration mended, ``--only structure,crossings`` passed on the same database (7 and 6 items), and ``--only grid`` passed (7 items) on a copy of it after ``global_connect``.

Tree builder trials
-------------------

After the route run was stopped, the tree was built again on the same placement in scratch sessions, with the flow's buffer list and M5 clock wires and no repair, and ``report_clock_latency`` read with placement parasitics at SS. The latest register in every trial sits below the clock gate ``u_copy_a/_95714_`` (enable ``dec_valid``), one ICGx1 that drives 386 registers of the R builder's token stages, so the gate's own subtree sets the maximum.

.. list-table::
   :header-rows: 1

   * - Options added to the flow's
     - Min latency (ps)
     - Max latency (ps)
     - Spread (ps)
   * - none (the flow's tree)
     - 242
     - 601
     - 359
   * - ``-balance_levels``
     - 242
     - 601
     - 359
   * - ``-balance_levels``, sink clusters of 20 within 50 um
     - 249
     - 599
     - 350
   * - ``-no_insertion_delay``, with or without ``-balance_levels``
     - 176
     - 671
     - 495
   * - ``-sink_clustering_levels 2 -balance_levels``
     - 242
     - 601
     - 359
   * - gate clusters of 2 within 20 um, sink clusters of 16 within 40 um
     - 249
     - 607
     - 358

None of the options moves the maximum, because they all leave the gated subtrees to be built below their gates after the gates' own tree. The next tree therefore needs its structure changed: large gated groups split over several gates near their registers (or the gate cloned per cluster), and the gated subtrees built first so that the gates' tree can be balanced to their measured latency.

What follows
------------

- ``clk_core``: build the planned trunk, or make the tree builder balance the clock gates with the registers, and take the macros' read clocks off the earliest leaves.
- Hold at the lane capture registers: the lane trees' insertion (up to 172 ps at FF) exceeds the 80 ps minimum input delay, so the data needs delay on its way in, or the trees must be shorter.
- Not checked on this database: timing with extracted parasitics, and every check after routing.
