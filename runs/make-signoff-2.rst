make-signoff-2: make signoff on the RTL of record (in progress)
===============================================================

``make signoff SIGNOFF_ARGS=--record`` was started at 16:18 UTC on a
clean clone of dd2a221, the RTL of record, with an empty ``build``, at
the flow's eight threads. It is the first layout of the command unit's
run start mend (``runs/ports-5.rst``), which is inside both copies. The
commits after dd2a221 change only documents. This record holds the
stages that had ended when the session landed. The chain was stopped
there, and the top's later stages, its sign-off and ``make checks`` are
not in it yet.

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
     - running
     - in its extra iterations against overflow at 18:50

Not run yet: the top's detailed route and final stage, its sign-off and
``make checks``.
