Core clock tree with split clock gates
======================================

The first tree (``cts-1.rst``) missed both clock targets for ``clk_core``: 659 ps of insertion and 225 ps of skew at SS. Six sets of tree-builder options had left the spread between 350 and 495 ps, so the structure had to change.

Cause
-----

Synthesis gives one ICG to each enable. Of 1,263 gates on the trial placement, 733 carry eight registers or fewer and 22 carry more than 128 (up to 386 below ``u_copy_a``'s command decode enable). The tree builder takes every gate as one sink of the top tree and builds the tree below each gate apart. The deep trees under the large gates came out late, and the registers next to the root early.

Fix
---

``flow/icg_split.tcl`` (sourced by ``cts_pre.tcl``) clones every gate with more than 24 sinks. The sinks are cut into groups by median bisection along the longer side of their bounding box, each group after the first gets a clone on the same clock, enable and test enable, placed at the group's centroid, and the legalizer places the clones after the tree. The function is unchanged. On the trial placement this split 251 gates into 905 more. The tree buffers also moved from LVT to SLVT (``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f``).

Trials on the placement of ``exp-6`` (commit 46ad40e), tree built alone without timing repair, arrivals at every ``clk_core`` register with placement parasitics (``sta_corner.tcl`` estimates, as ``scripts/clock_report.tcl`` reads them before extraction):

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates split
     - Buffers
     - Options
     - SS earliest / latest (ps)
     - FF earliest / latest (ps)
   * - cts-1 (before)
     - no
     - LVT
     - stock
     - spread 225, latest 659
     - spread 163, latest 446
   * - split_L
     - 24 sinks
     - LVT
     - stock
     - 454 / 552
     - 279 / 343
   * - split_SL
     - 24 sinks
     - SLVT
     - stock
     - 386 / 493
     - 267 / 379
   * - X1
     - 24 sinks
     - SLVT
     - clustering 30 sinks, 60 um, buffers every 100 um
     - 375 / 530
     - -
   * - X2
     - 24 sinks
     - SLVT
     - ``-balance_levels``
     - 425 / 541
     - -
   * - X3
     - 32 sinks
     - SLVT
     - clustering 40 sinks, 80 um
     - 425 / 529
     - -

The split halved the spread and cut about 170 ps from the latest register. The latest registers in every SLVT trial are the bank timers of ``u_copy_a``'s command unit (``g_bank[*].u_pre`` and ``u_wait``), ungated and 14 levels deep, about 250 registers in a tail beyond the rest. The trees have 10 to 14 levels, and at SS each level costs about 30 ps, so 350 ps of insertion needs a tree about four levels shallower than the builder makes across this 360 by 144 um core. The setting kept is split_SL. Neither target is met by it.
