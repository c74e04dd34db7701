top-tree-1: the clk_core trunk of the two-level top
====================================================

The top's ``clk_core`` tree was built by hand as a trunk (``flow/clock_trunk.tcl``) in four trials on the frozen RTL (2ea1ca5), each from the same top synthesis and placement at six threads, with the copy as an abstract: LEF and netlist from the copy's global placement, Liberty at SS, TT and FF from the copy's tree database (``build/copy/results/4_cts.odb`` of copy-6). All figures are at SS with placement estimates and the clock wires at M5's RC, read by OpenSTA on the tree stage's database. They rest on that abstract and are estimates.

Structure
---------

The tree stage first takes the register files' and copies' clock pins off the net, splits clock gates over 24 registers and swaps them to ICGx2 in SLVT, as before. The trunk then groups the ``clk_core`` sinks by region (west lane slices, south band, compare channel) and kind:

- register taps, a BUFx16f for at most 150 registers, with a tree from the tree builder below (``clock_tree_synthesis -clk_nets`` lists the taps' nets);
- gate taps, a BUFx16f for at most 12 clock gates (ICGx5), each gate's own net with a tree below it;
- branches, BUFx16f at the centroids of groups of at most eight, up to one root per region;
- feeds from a root buffer beside the port to each region's root, with a repeater every 90 um or so;
- the copies' branch, a second buffer beside the port with its own feed to one BUFx16f on the channel's centre line between the two copy pins.

After the tree, delay buffers (BUFx4, about 22 ps each) go ahead of every tap whose registers' mean arrival is early against a target: the copies' pins plus the copy's insertion (232 ps from its pin, copy-6), at most 325 ps, and never earlier than the latest tap's mean. Three rounds measure again. The copies' branch is then trimmed in the same steps to the top registers' mean less the copy's insertion.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tap means before / after trim (ps)
     - Top registers min / mean / p95 / max (ps)
     - Copy pins (ps)
   * - 1
     - port at the command group's centre (x 136.4 um), copy abstract from placement
     - 233.0 to 291.6 / 314.2 to 335.7
     - not read
     - 2,312 (the abstract's clock pin carried every flop)
   * - 2
     - copy Liberty from the copy's tree database
     - 233.0 to 291.6 / 314.2 to 335.7
     - 287.7 / 325.8 / 338.8 / 398.7
     - 134.7, untrimmed, against a target of 93.5
   * - 3
     - gates' nets given trees, port moved
     - stopped: CTS-0056, the tree builder finds no net whose name holds a hierarchy separator
     -
     -
   * - 4
     - gates' nets renamed; ``clk_core`` in the middle of the AXI B group (x 261.5 um), under the copies' clock pins (x 264.0 um)
     - 205.5 to 341.6 / 330.0 to 353.6
     - 324.4 / 341.1 / 352.6 / 389.3
     - 78.9 untrimmed, 101.8 after one delay buffer (target 108.6)
   * - 5
     - each region's root where the trunk enters the region
     - 196.7 to 392.3 / not kept
     - not read
     - 78.9

In trial 2 the copies' branch ran 101 um along the south edge and 102 um up across copy A to the driver, two stages of 46 and 49 ps after the port's 35 ps. With the copy's registers 208 to 252 ps after its pin (copy-6), the pins must be reached within about 98 ps for the latest copy register to stay under 350 ps, which no buffering of a 205 um path gives. The port was therefore moved under the copies' clock pins (trial 4), and the path became one 77 um crossing of copy A with no repeater: 78.9 ps. The plan had ``clk_core`` in the middle of the command group, and ``doc/plan.rst`` now gives the reason for the move.

Trial 2 also showed two defects, both fixed in trial 4: five register files joined a gate tap's net, which the macro step took for a leaf (72 to 85 ps, against registers at 326 ps), and a gate that drove its 18 registers directly reached the farthest through 61 ps of wire at a slew of 215 ps.

In trial 4 the far west slices set the target. Their taps are reached through five trunk stages (the root, two feeds along the south edge, the region's root at the slices' centroid and a branch), 225 to 232 ps, and their registers about 100 ps after the tap (the tap, a gate and two tree levels). Every other tap was delayed up to them, by 205 buffers. Trial 5 put the region's root where the trunk enters, to save the path back from the centroid (up to 70 um), but that root then drove eight long branches from one net and its far taps came 50 ps later, so trial 4's structure stands.

Outcome and what is open
------------------------

Trial 4 is the flow's tree (``DDRC_CLOCK_TRUNK = 1``). Against the flat limits of 350 ps insertion and 80 ps skew it gives, with the copy's registers at 101.8 ps plus 208 to 252 ps (310 to 354 ps):

- insertion 389.3 ps at the latest top register (one register under a gate tap at a long leaf wire), 352.6 ps at the 95th percentile, against 350 ps;
- skew 79 ps between the earliest copy register and the latest top register, at the limit.

Both rest on M5's RC for every clock wire. The trunk's nets are long (about 90 um a stage), and routed on M6 and M7 they would be faster than the estimate; the flat clock script reads the routed figure. Not tried yet: trunk nets on M6 and M7 with a wide rule, smaller register taps (one tree level fewer), and gates clustered with their registers before the split.

Setup after the tree and repair was -183.1 ps (TNS -3.7 ns), all on the loop from the copies' responses through the response compare into both copies' ``resp_taken`` (runs/copy-5.rst). Hold repair stopped at its cap (3,131 buffers, 61,079 cells in all) with -122.5 ps and -21.7 ns left, worst at the write buffer's macro data inputs (``u_wbuf/u_ram_ecc/u_macro/wdata_in[13]``), whose clock pins now join the register trees at 339 to 362 ps. That miss was not diagnosed in this run.

Global route on trial 4
-----------------------

The top's global route ran on trial 4's tree database, with the tree's spacing rules taken off every net first (1,219 nets, as the copy needed in copy-6) and the top's reserves (M2 0.5, M3 0.35, M4 to M7 0.2). Pin access took 13 minutes. The overflow, summed over the congestion reports, did not converge, and the run was stopped after 20 extra rounds::

    round  5  12,680
    round 10  10,976
    round 15   7,840
    round 20   9,634 (7,869 cells, all but 9 horizontal)

In the last report the overflow stands at the copies' west edge (x 125 to 150 um, 3,123 + 935) and over the middle of the copies (x 250 to 325 um, 4,302), on every row from the band to copy B. The nets in overflowed cells belong mostly to the AXI port (9,380 cells), the fault unit (8,104), the write buffer (5,823), the registers (5,373) and copy A's write data (2,530). Only the band (9.72 um) and the channel (18.36 um) offer horizontal tracks across the copies' 279 um, and these nets run east to west across it; the copy's pin order from the top's nets (copy-5) shortened them but did not take them out of those two strips. The placement picture of the tree database shows why so many cross. Cell area by unit and region (west slices, band, channel), from trial 4's database:

.. list-table::
   :header-rows: 1

   * - Unit
     - Area (um2)
     - West slices
     - Band
     - Channel
   * - ``u_fault``
     - 3,512
     - 2,941
     - 1
     - 571
   * - ``u_axi``
     - 1,533
     - 0
     - 883
     - 649
   * - ``u_dfi_out``
     - 1,155
     - 1,049
     - 90
     - 15
   * - ``u_wbuf``
     - 1,014
     - 835
     - 0
     - 179
   * - ``u_regs``
     - 774
     - 0
     - 39
     - 735

The placer put 84% of the fault unit, which compares every command, write data and response bit of both copies, in the west slices, and filled the channel with the registers and half the AXI port. Every compared bit of both copies then leaves the channel at its west mouth. The next run should hold the fault unit's compare logic in the channel and the registers in the band (regions, or soft blockages over the channel for the other units), and read the global route again.

One such try was made on trial 4's floorplan: a region over the channel (x 124.4 um to the core's east edge, between the copies) holding the fault unit's own 16,134 cells, without the retry log and the order list, put in place ahead of global placement. Global placement then stalled, its overflow at 0.45 to 0.50 from iteration 1,000 to 2,880 while the density penalty grew by eleven orders, and the run was stopped there. The region's type was left at the default and its cause of the stall was not looked into; the channel held 2,425 um2 of cells in trial 4, and the members need about 1,700 um2 of its 5,120 um2. Soft blockages over the channel for the other units, or a region that also takes the band, are the next things to try.

.. image:: top-tree-1.png
   :width: 600

Placement of trial 4 (``runs/top-tree-1.png``): fault unit green, AXI port yellow, registers purple, write buffer orange, DFI outputs cyan, lanes pink, copies and macros grey.
