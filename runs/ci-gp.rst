CI through global placement
===========================

The CI part of the flow (``make ci``) was run from a clean clone of commit 3b1aa0a on the shared machine with eight threads: synthesis, floorplan, taps, power grid, pin and macro placement, global placement and scan stitching, then ``signoff run --early`` on ``3_3_place_gp.odb`` and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Synthesis to global placement
     - 29 min
   * - ``signoff run --early``
     - 9 min
   * - ``scripts/check_floorplan.tcl``
     - 2 min

The early sign-off passed sdc (27 items), constrained (19), exceptions (3) and placement (taps)::

    PASS  exceptions   3 of 3 items passed, 504 s
    PASS  constrained  19 of 19 items passed, 505 s
    PASS  sdc          27 of 27 items passed, 507 s

The floorplan check passed 14 of 16 items and failed two, which stand open in ``signoff/pending``::

    FAIL macro_keepout: halo 1.08 um, 10512 cells and 0 rows inside it
    FAIL copy_regions: 0 overlapping region boxes, cells outside their own region: u_copy_a 11076, u_copy_b 18288

Global placement did not converge. It reverted to an earlier iterate with 74% of its routing tiles overflowed in its own estimate::

    [INFO GPL-0042] Number of overflowed tiles: 130842 (74.14%)
    [WARNING GPL-0999] Revert to iter:  615 overflow: 0.240 HPWL: 7571095741

Detailed placement then fails on cells of ``u_copy_b`` (DPL-0017) in the scratch runs, so CI stops after global placement and takes the early sign-off there. The cause is the size: the copies are two thirds of 175,533 synthesized cells, and their regions, sized for the plan's 63k-cell design, cannot hold them. Reducing the front end's tables and the W staging buffer, then resizing the regions, is the next work. Not run: resizing, detailed placement, clock trees, routing and every check after them.
