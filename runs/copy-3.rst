Copy level detailed routing
===========================

Detailed routing ran the project's ``flow/detail_route.tcl`` on the global route of ``copy-2.rst`` with eight threads.

The first attempt had the flat flow's pass limit (``DDRC_ROUTE_END_ITER = 64``). Pin access took 8 minutes and the first pass then ran at about 5 minutes per tenth while another run shared the machine::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 8452 violations.
        Completing 60% with 15967 violations.
        Completing 80% with 22166 violations.

At that pace the first pass alone would take about 45 minutes, and each further pass over more than 25,000 violations about as long, so the routed copy could not reach fill, GDS and sign-off in the time left. The attempt was stopped at 80% of its first pass, 64 minutes in, and the routing was run again with the first pass only (``DDRC_ROUTE_END_ITER = 0``), as run-1 did for the flat block. The router repeats exactly at a fixed thread count, and the second attempt showed the same counts at the same points.
