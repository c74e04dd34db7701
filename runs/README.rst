Runs
====

One row per run that reached a stage. Slack is at SS with the sign-off derates and 35 ps of setup uncertainty, ideal clocks before the tree. A dash is a figure the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std cell area (um2)
   * - trial-1 (QUEUE_DEPTH 16)
     - fcfc619
     - resized placement (3_4)
     - -3,611
     - -45,726
     - 25
     - -
     - -
     - 24,050

Records
-------

- ``trial-1.rst``: the first full-size synthesis and placement, which set QUEUE_DEPTH and showed the long wires between the west memories and the east copies.
