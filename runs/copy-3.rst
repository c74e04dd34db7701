Copy level detailed routing
===========================

Detailed routing ran the project's ``flow/detail_route.tcl`` on the global route of ``copy-2.rst`` with eight threads.

The first attempt had the flat flow's pass limit (``DDRC_ROUTE_END_ITER = 64``). Pin access took 8 minutes and the first pass then ran at about 5 minutes per tenth while another run shared the machine::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 8452 violations.
        Completing 60% with 15967 violations.
        Completing 80% with 22166 violations.

At that pace the first pass alone would take about 45 minutes, and each further pass over more than 25,000 violations about as long, so the routed copy could not reach fill, GDS and sign-off in the time left. The attempt was stopped at 80% of its first pass, 64 minutes in, and the routing was run again with the first pass only (``DDRC_ROUTE_END_ITER = 0``), as run-1 did for the flat block. The router repeats exactly at a fixed thread count, and the second attempt showed the same counts at the same points.

The first pass took 58 minutes (19.9 GB at its peak) and left the routing with violations in every layer::

    [INFO DRT-0199]   Number of violations = 36789.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    863      0    529      0    105      0
    EOL                  0      0   1161      0    501      0    554      0     55      0      3
    Metal Spacing      188      0    739      0   2624      0   1953      0    418      0    107
    Recheck             11      0   4468      0   3330      0   1247      0    236      0     24
    Short                0      1   1991    110   1341     57   1923     58    310     20    117
    eolKeepOut           0      0   6738      0   1610      0   3079      0    294      0     24
    Total wire length = 496571 um.
    Total number of vias = 821421.

The check of antennas found nothing, as ASAP7 has no rules for it. Most markers are end-of-line keep-outs and shorts on M2 to M4 (13,431 of the 36,789), where global routing filled M2 to 69% and M4 to 56%. The optimization passes that clear such markers were not run. The next attempt should run them on a machine that is otherwise idle, and should first lower the demand on M2 to M4: fewer clock buffers (the builder makes a tree of its own under each of the 794 gated clocks, ``copy-1.rst``) and a higher reserve on M4 than the 0.1 that let global routing converge.
