make-signoff-2: make signoff on the RTL of record (in progress)
===============================================================

``make signoff SIGNOFF_ARGS=--record`` was started at 16:18 UTC on a
clean clone of dd2a221, the RTL of record, with an empty ``build``, at
the flow's eight threads. It is the first layout of the command unit's
run start mend (``runs/ports-5.rst``), which is inside both copies. The
commits after dd2a221 change only documents. A landing stopped the
chain at 19:18 UTC in the top's global route stage. The same command was
run again in the same clone at 19:47 UTC: make went on from the top's
last finished stage, the tree, and ran the global route stage again from
its start, with the same figures as before the stop (3,819 overflow at
its end in both runs). ``copy-signoff`` is a recipe target, so the
copy's sign-off ran again beside it and ended at 21:02 UTC with the same
verdict and figures. A second landing stopped the chain again
at about 01:00 UTC, in the detailed route's seventh pass. The top's sign-off and ``make checks`` are not in this
record yet.

Copy level
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result, against copy-19 (``runs/copy-19.rst``)
   * - Synthesis and floorplan
     - 16:23
     - cells 10,284 um2, die 300.564 x 58.32 um (copy-19: 291.114 x
       58.32 um)
   * - Tree
     - 16:42
     - 21 setup buffers, no hold buffer; WNS -52.7 ps after the repair
   * - Global route stage
     - 17:05
     - 0 overflow (M2 70.5%, M4 60.4%), 454 hold buffers and 223 setup
       buffers after the repair
   * - Detailed route
     - 18:12
     - 0 violations after 10 passes: 45,074, 13,569, 11,100, 861, 119,
       54, 25, 12, 12, 0; 690,710 um of wire (copy-19: 9 passes,
       643,898 um)
   * - Final stage, GDS and views
     - 18:18
     - LEF 300.564 x 58.32 um

The copy's sign-off ran beside the top's flow and ended at 19:16::

  SIGNOFF OPEN ddrc_copy (not signed off): 22 passed; open: slack, clocks, electrical; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Routing, LVS, DRC, IR, equivalence, rtl, bench, coverage, mutants and
gatesim pass. Its figures: 67,521 synthesized cells (copy-19: 64,755),
17,529 um2 of die (16,978), 12,340 um2 of cells, 690,710 um of wire,
21.4 mW (20.8), hold +8.7 ps. The same three checks are open as on
copy-19:

- slack: setup -149.2 ps at SS from ``u_frontend/u_wstage/plan_ptr[2]``
  into ``u_datapath/wb[289]`` (1,052 of 28,152 endpoints; copy-19 -88.4
  ps on registers), output setup -119.0 ps at SS and -63.5 ps at TT at
  ``resp[91]`` (copy-19 -115.1 and -56.4 ps);
- electrical: 9 pins over the 320 ps slew limit at SS, worst 360.6 ps at
  ``u_datapath/r_data[212]_reg/D`` (copy-19: 7);
- clocks: clock slew 83.0 ps at TT at ``u_frontend/req[29]_reg/CLK``, 11
  of 13,635 pins over 60 ps (copy-19: 68.6 ps, 8 pins).

Top level
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result, against top20 (``runs/top-route-7.rst``)
   * - Synthesis and floorplan
     - 18:21
     - core 424.7 x 144.7 um, die 62,699 um2 (top20: 61,438 um2), copy
       cells 2 x 10,296 um2
   * - Tree
     - 18:31
     - 1,206 hold buffers and 18 setup buffers (top20: 1,308 hold
       buffers)
   * - Global route stage
     - 23:24 (run again from the tree, 19:47 to 23:24)
     - 3,819 overflow after the first route and its 30 extra iterations
       (M6 3,178, M4 329, M2 212, M7 95; make-signoff-1 and top20: 80),
       3,944 congested gcells in the report (top20: 37 after the stage);
       908 repeaters on 581 nets, then setup repair from -1,211.6 ps at
       ``u_fault/u_log/fix_q[74]`` to -463.8 ps at
       ``u_fault/u_log/word_q[24]`` (1,001 of 1,476 endpoints still
       missing; top20: -553.0 to -427.5 ps), 99 setup buffers, 1,690
       cells resized, 29 hold buffers leaving -17.9 ps (RSZ-0064), then
       296 repeaters on 256 nets. The stage took 3 h 37 min: 46 minutes
       of global routing, 61 and 25 of long-wire repair and 63 of setup
       and hold repair.
   * - Detailed route
     - started 23:25, stopped in its seventh pass by the landing
     - 54,052, 19,141, 13,928, 7,091, 6,273 and 5,789 violations after the first six passes (top20: 31,436, 6,548, 5,063, 498, 109 and 95); 25 to 28 GB of memory

Not run yet: the rest of the detailed route, the final stage, the top's
sign-off and ``make checks``. The route stage writes no database until
it ends, so the chain goes on from ``5_1_grt.odb``.

The global route's congestion
-----------------------------

Of the 3,944 congested gcells, 3,372 have no horizontal capacity at all:
they lie inside the copies, in a column from the copies' west edge at
x 124.4 um to x 150.5 um (130 or so in each 0.57 um column at x 124 to
136 um, fewer further east), at every height of both copies. The router
ran horizontal wires across the copies' blocked layers there. The nets
named in them are the top's own (``u_fault`` 825 times, ``u_wbuf`` 708,
``u_dfi_out`` 205, and the copy A write data ``wb_a``), and each joins a
cell west of the copies to a pin or a cell in the channel between them.
For example ``wb_a[209]`` runs from copy A's pin on the channel to
``u_wbuf/wr_data_q[209]_reg`` at x 119.6 um, y 94.5 um, west of copy B,
and to the compare cell ``u_fault/_32356_`` in the channel at x 185.4
um. Such a net should leave the channel at its west mouth (x 110 to 124
um, 18.36 um high) and turn north west of the copies; in this run it
climbs over copy B on M7 and runs west across copy B's blocked layers.

The copy's pins keep their order and spread in proportion over the
wider north edge (the copy is 9.45 um wider), and the copies' west edge
stays at x 124.4 um as on top20. What changed is the cells in the
channel just east of the mouth: top cell area in the channel at x 130
to 150 um is 227.8 um2 at the tree (115.3 and 112.5 um2 in the two 10
um bins), against 110.4 um2 on make-signoff-1's tree (74.2 and 36.2
um2). Elsewhere in the channel's rows each 10 um bin is within 37 um2 of
make-signoff-1's, but for the east end, which moved with the wider copy. The mouth was the
narrow place of the earlier top runs as well (82 congested gcells at
x 122.5 to 126.5 um on top18). This is read from the congestion report,
the placement at the tree and the picture below; no trial of a change
has been run.

.. figure:: make-signoff-2-grt.png

   The top at its tree with the global route's 3,944 congested gcells in
   red (``flow/top_picture.py`` on ``4_cts.odb`` and the stage's
   congestion report; the picture's rows run from north at the top of the
   image to south, so copy B is the upper grey block): the red column at
   the copies' west edge, over both copies.
