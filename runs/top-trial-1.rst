top-trial-1: the top on the copy's placed abstract
==================================================

The first trial of the two-level top: ``ddrc`` with ``u_copy_a`` and ``u_copy_b`` as two instances of a ``ddrc_copy`` abstract written from the copy level's placement and tree database (commit db884dc of the copy flow, RTL of cb68fea). It ran from synthesis to global routing at four threads in a scratch build. It judged the floorplan, the copies' clock branch and the routing over the copies; its timing rests on an abstract of an unrouted copy and is not a figure of record.

Floorplan
---------

``flow/floorplan.tcl`` fixes the core height at 144.72 um (536 rows) and takes the width from the whole block at 52%: the top's 7,468 um2 of cells after scan replacement, 2,575 um2 of register files and two copies of 8,562 um2 of cells. That gives a core of 361.0 x 144.7 um and a die of 53,347 um2, under the goal of 54,000 um2. The copies stand at the east end, x = 110.592 um (a multiple of the M3, M5 and M7 pitches and of the site), copy A at R0 on a band of 14.85 um, copy B mirrored 12.96 um above it. The lane slices keep the 109.5 um west of the copies, and their 685 pins the same width (0.157 um a pin); the other 897 pins spread under the band (0.280 um).

After placement the band holds 1,391 um2 of cells in 3,716 um2 (37.4%) and the channel 1,484 um2 in 3,243 um2 (45.7%), both under the 60% of design review P5. The floorplan check passes all 19 items on this placement (``check_floorplan: 19 passed, 0 failed``), and its bad case fails 7.

.. image:: top-trial-1.png
   :width: 600

Copy clock branch
-----------------

The copies' clock pins leave the net before the tree and hang on one BUFx16f on the channel's centre line, fed from the clock port through delay buffers until the pins reach the top registers' mean arrival less the copy's insertion (``flow/copy_clock.tcl``). The first abstract, written from the copy before its tree, gave its clock pin the load of every flop (9.8 fF became several pF) and the pins 2,026 ps. From the copy after its tree (insertion 191 to 295 ps at SS)::

    [INFO FLW-0985] Copy clock with 0 delay buffers: pins at 160.7 ps, target 260.2 ps (top registers 440.2 ps)
    [INFO FLW-0985] Copy clock with 2 delay buffers: pins at 210.6 ps, target 224.6 ps (top registers 404.6 ps)
    [INFO FLW-0985] Copy clock with 3 delay buffers: pins at 233.4 ps, target 224.7 ps (top registers 404.7 ps)

The top's own tree reaches its registers at 405 ps on average at SS, so the flat insertion (top tree to the copy pin, plus the copy's tree) is over 350 ps on both sides. Both trees must come down before the top's tree stage can pass the flat clock script (P2). After the tree, setup at SS with placement estimates was -72.7 ps (TNS -229 ps).

Routing over the copies
-----------------------

The first global route overflowed over both copies, with no vertical capacity left there at all. A test block with one net across the abstract showed the cause: the global router also blocks the layer above a block's highest obstruction. With the abstract's M6 obstruction, the net went round the copy (3,699 um of wire for a 100 um gap); without it, or with the same M6 obstruction placed at the top instead, it crossed straight on M7 (997 um, one M7 guide). The top now reads a run-time copy of the abstract without its M6 obstruction (``flow/copy_lef.py``) and places its own M6 obstruction over each copy (``flow/macros.tcl``).

With that, M7 over copy A carries the crossing nets, but the route still did not converge: overflow fell from 30,226 to 15,001 and rose again to 26,172 by the twentieth extra pass, when the run was stopped. The overflow is horizontal: over both copies, where no horizontal layer is open to the top, and in the channel. The nets in the overflowed cells of the last report, by bus or unit:

.. list-table::
   :header-rows: 1

   * - Net
     - Cells
   * - ``u_axi`` (AXI port)
     - 5,291
   * - ``w_b``, ``w_a`` (W captures into the copies)
     - 4,386, 4,041
   * - ``wb_a`` (encoded write data out of copy A)
     - 4,334
   * - ``u_regs``
     - 4,042
   * - ``u_fault``
     - 3,496
   * - ``cmd_a``
     - 2,344

Diagnosis and next run
----------------------

- The copy's pin groups do not stand over the top's units that they meet. The AXI captures sit at x 279 to 335 um on the copy's edge, while the AXI W pins and their capture registers are at x 151 to 233 um; every W bit then runs about 100 um east to west, in the band or in the channel. The copy's groups should follow the band's order and widths (command, AW, W, B, AR, R, register port), so that each crossing is straight up over copy A.
- Everything that goes west (read data into the copies, write data to the WB macros, the retry log and the registers) has only the channel and the band, each about 550 to 600 horizontal tracks after the reserves. The write data compare belongs in the channel beside the copies' ``wb`` pins, so that only one 320-bit stream goes west, and the band can give height to the channel: it is at 37%.
- Not tried yet: the band at about 10 um and the channel at about 18 um, both then still under 60%.
