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
started at 12:48. The session's landing point came before its end (top20's
took about 80 minutes), and the landing stopped it, so this chain has no
verdict of the top and ran no ``make checks``. On a database that matches
top20 in every figure read above, top20's recorded sign-off
(``runs/top-route-7.rst``) is the expected verdict, but it was not
produced by this chain.

Not run: the top's sign-off to its end and the project's checks of this
chain; ``make views``, which is outside ``make signoff``.

Chain times
-----------

The copy's flow to its views took 1 h 45 min, the top's flow 3 h 42 min
(its global route stage slowed by the runs beside it), and the copy's
sign-off 65 minutes beside the top's flow. With the top's sign-off the
chain takes about seven hours at eight threads.

A checkout laid anew over a kept ``build`` is newer than every database,
so ``make signoff`` then writes the top's run-time abstract again, whose
prerequisite ``flow/copy_lef.py`` is newer (seen in a dry run, ``make -n
grt``, on a new clone over this build). The abstract is a prerequisite of
ORFS's synthesis and floorplan steps, so the top then runs again from
synthesis, as it did in top20's run after an edit to that script
(``runs/top-route-7.rst``); the dry run's ORFS part was not read. The copy's views are not written again, since they follow only the
copy's GDS.
