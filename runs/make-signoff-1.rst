make-signoff-1: make signoff from a clean checkout
===================================================

``make signoff SIGNOFF_ARGS=--record`` was started at 07:21 UTC on a clean
clone of fdfad5d with an empty ``build``, at the flow's eight threads. It is
the chain in which the copy's detailed route had stopped at its start
(``detail_route.tcl``, line 37, ``invalid command name "NULL"``) before
fdfad5d. The RTL is 6fdf1cb's, the RTL of copy-19 and top20.

fdfad5d ran the copy's sign-off and the top's flow side by side with
``make -j2``, and stopped the chain at the first failing sign-off. The
later commits (240b230, cf50482) change only the order of the chain after
the copy's views and when the views are written again, so the stages below
are the same.

Copy level
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - Synthesis to the global route stage
     - 07:59
     - 5_1_grt.odb (global route stage 16 min 15 s)
   * - Detailed route
     - 09:00
     - 0 violations after 9 passes: 43,316, 11,607, 10,080, 838, 72, 22,
       21, 21, 0, the sequence of copy-19 (``runs/copy-19.rst``)
   * - Final stage and GDS
     - 09:04
     - 6_final.gds
   * - Views (``make copy-views``)
     - 09:06
     - LEF 291.114 x 58.32 um with M6 open over the west 1.08 um; the
       views' GDS is byte for byte the flow's 6_final.gds
   * - Sign-off (``signoff/ddrc_copy.toml``, beside the top's flow)
     - 10:25
     - SIGNOFF OPEN ddrc_copy: 22 passed; open: slack, clocks, electrical
       (3,908 s)

The copy's sign-off gave the figures of copy-19: setup -115.118 ps at SS,
hold +8.6 ps, 20.828 mW, 643,898 um of wire, 64,755 synthesized cells and
16,978 um2 of die. ``--record`` wrote its 14 figures to
``runs/signoff.csv``, which was left unchanged: each equals the row there.
Bench (12 of 12 items), coverage, mutants, gatesim (18 of 18), rtl,
routing, LVS, DRC, IR and equivalence pass.

Top level
---------

The top's synthesis started at 09:06 on these views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result, against top20 (``runs/top-route-7.rst``)
   * - Synthesis to the tree
     - 09:18
     - 1,308 hold buffers at the tree, as top20
   * - Global route stage
     - 11:38
     - 80 overflow after the first route (60 on M6, 15 on M4, 5 on M2),
       setup -427.472 ps at ``u_copy_a/wb_written_slot[5]`` and hold
       -54.641 ps at ``u_axi/g_ring[0].entry_q[153]_reg/SI`` after the
       repair, as top20. The stage took 2 h 20 min against top20's 96
       minutes, beside the copy's sign-off and two CI runs; its setup and
       hold repair alone took 3,104 s.
   * - Detailed route (30 passes)
     - 12:40
     - 31,436 violations after the first pass, then 6,548, 5,063, 498, 109,
       95, 18, 15, 14, 14, 13, 7, 7, 5, 5, 5 and 4 in each pass after, as
       top20: the same four M6 shorts of ``u_wbuf/net20402`` on copy B's
       VSS and VDD straps at x 125.4 to 125.7 um, y 126.4 um. 896,205 um of
       wire.
   * - Final stage and GDS
     - 12:48
     - 6_final.odb, 6_final.gds

The top's sign-off (``signoff run signoff/ddrc.toml -j 12 --record``)
started at 12:48 and was stopped by that session's landing. It was run
again on the same database, in the same clone, from 13:31 to 14:37 UTC
(66 minutes), and then ``make -k checks``::

  SIGNOFF OPEN ddrc (not signed off): 20 passed; open: routing, ir, lvs, slack, clocks, electrical, levels, goals, faults; not applicable: lock, frozen, antenna, rebuilt, record

Every open check fails on its pending row and with top20's figures:
setup -287.1 ps at SS on the response loop, hold -80.8 ps at FF on the
AXI port's scan hop, the 4 M6 shorts and the LVS short, IR drop VDD
2.11% and VSS 1.65%, die area 61,438 um2 and ``flat_heavy_edge`` among
the faults. ``levels`` now reads the copy's own run, which judged the
GDS that the top merged, and fails only because that run is OPEN.
gatesim and macros, which failed in top20's run on stale pending rows,
pass. ``record`` wrote 15 figures to the clone's ``runs/signoff.csv``
without a lock to compare them with. They equal top20's row but for
power: 135.33 mW against 93.67 mW. The difference is 41.66 mW, twice
the copy's 20.83 mW, and this run notes that each copy counts with the
power of its own run, so top20's figure left the copies out. The clone's
file was not committed.

``make -k checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-utilization
     - PASS, 51.6% at the floorplan against 52%; SLVT 1.1% and 10.1%
   * - check-copies
     - PASS, 13,500 registers in each copy after synthesis and routing
   * - check-flat-timing
     - FAIL: 97,342 cell pins drive nets without parasitics
   * - check-clocks
     - FAIL, on the same unannotated sessions
   * - check-gray
     - PASS at SS and FF, at most 241.3 ps on lane l3's write pointer
   * - check-scan
     - PASS, 39,787 of 39,787 scan flops on the chains
   * - check-reset
     - PASS, 42 control outputs known for 400 cycles after reset

The flat sessions had switched the network's divider to the top
extraction's ``|`` while reading it, and the installed ``sta`` (3.1.0)
then found none of the top's flat names (``instance
u_dfi_out/hold18715:A not found``, 1.66 million warnings in one
session). Read under the network's own ``/``, the same files leave 810
drivers unannotated, all of them ports or outputs that nothing reads,
and none that the script counts. The fix is in ``scripts/flat_sta.tcl``.
With it, the two checks were run again on the chain's database:

.. list-table::
   :header-rows: 1

   * - Check
     - Unannotated sessions
     - Fixed script
   * - check-flat-timing, func SS
     - setup -197.0 ps (1,507), hold -92.7 ps (248)
     - setup -297.5 ps (3,574), hold -34.6 ps (3)
   * - check-flat-timing, func FF
     - hold -109.9 ps (1,148)
     - hold -80.8 ps (155)
   * - check-flat-timing, shift SS and FF
     - hold -92.7 ps (14) and -109.4 ps (188)
     - hold -46.4 ps (7) and -59.3 ps (19)
   * - check-clocks, ``clk_core`` at SS
     - insertion 488.8 ps, skew 167.8 ps
     - insertion 497.3 ps, skew 172.4 ps
   * - check-clocks, ``clk_core`` at FF
     - insertion 353.4 ps, skew 140.9 ps
     - insertion 358.8 ps, skew 140.3 ps

Both still fail, now on the design's own figures, which stand in
``signoff/pending`` (``check_flat_timing``, ``check_clocks``); the four
flat figures of top20's fault row are the same. The lane clocks pass
(at most 143.8 ps insertion and 57.0 ps skew, ``rclk_ecc`` at SS).

Not run: ``make views``, which is outside ``make signoff``.

Chain times
-----------

The copy's flow to its views took 1 h 45 min, the top's flow 3 h 42 min
(its global route stage slowed by the runs beside it), the copy's
sign-off 65 minutes beside the top's flow, the top's sign-off 66 minutes
and ``make checks`` 24 minutes. The chain takes about 7.2 hours at eight
threads.

A checkout laid anew over a kept ``build`` is newer than every database,
so ``make signoff`` then writes the top's run-time abstract again, whose
prerequisite ``flow/copy_lef.py`` is newer (seen in a dry run, ``make -n
grt``, on a new clone over this build). The abstract is a prerequisite of
ORFS's synthesis and floorplan steps, so the top then runs again from
synthesis, as it did in top20's run after an edit to that script
(``runs/top-route-7.rst``); the dry run's ORFS part was not read. The copy's views are not written again, since they follow only the
copy's GDS.
