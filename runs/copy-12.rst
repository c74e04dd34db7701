copy-12: the copy repaired at its global route, long wires buffered
====================================================================

Why
---

The copy routed without any repair after the tree missed setup by 204.3 ps at SS on sign-off's extraction (copy-8, ``runs/copy-8.rst``), led by the response outputs. The repair stage on the routed database could not be routed again (copy-10, ``runs/copy-10.rst``). So the repair moves ahead of detailed routing: the global route's stage repairs on its own parasitics (``SKIP_INCREMENTAL_REPAIR = 0``, every violating endpoint), and long wires get repeaters every 100 um both after the tree (``flow/copy/cts_post.tcl``) and in that stage's slew repair (``flow/copy/global_route.tcl``, ``DDRC_COPY_MAX_WIRE_LENGTH = 100``). The cause of the output miss is in ``runs/copy-10.rst`` (copy-11): a response register's inverter driving 250 um of wire to its output buffer, which the timing repair could not rebuffer.

Runs
----

A first trial in the previous session, on copy-6's tree database without the long-wire repair and with the flow's first fifth of the endpoints, reached -130.0 ps (``resp[23]``, 103 endpoints, endpoint TNS -2.36 ns) and +15.0 ps hold with 829 buffers, at no overflow (50.7%); the machine that ran it was shut down before its database was kept.

copy-12 is the copy's chain from synthesis on commit ad6c656's flow (this checkout's ``make copy-final FLOW_CORES=10``, on a new machine whose build folder was empty), all figures from the flow's logs (``build/copy/logs/4_1_cts.log``, ``5_1_grt.log``), with both corners loaded:

* After the tree: 384 long wires found and 388 buffers put on 385 nets before the setup repair; setup then -30.1 ps (TNS -0.14 ns) and hold -2.5 ps after 1,514 hold buffers, on placement estimates.
* Global route: 2 overflow after its 30 rounds (51.4% usage, 777,002 um of wire).
* Slew repair on the global route's parasitics: 402 long wires and 35 slew misses, 455 buffers on 410 nets (+1.2% area).
* Setup repair (every endpoint, 3,000 iterations, 17 minutes): -144.4 ps to -104.4 ps, endpoint TNS -48.2 to -2.0 ns, 1,495 to 86 violating endpoints; 232 buffers added, 167 removed, 841 cells resized (462 of them to a faster Vt). The worst endpoint stayed ``resp[230]`` from iteration 16 on; the repair reports it cannot repair all setup violations (RSZ-0062).
* Hold: 1,173 endpoints, -13.1 ps, to +14.5 ps.
* The routes after the repairs end with congestion: 15 gcells one track over, all horizontal at x 163 to 167 um, the copy's east-west cut of ``runs/copy-7.rst``.

The stage then stopped at its last parasitic estimate (``EST-0005``) after its antenna step, which found no violation, and wrote no database, as top10 had (``runs/top-route-1.rst``). The antenna step is now left out of the copy's stage too (``SKIP_ANTENNA_REPAIR = 1``; the kit has no antenna rules in sign-off and no diode cell), and the stage was started again on the same tree database (``make copy-grt``); it had not ended when these figures were written.

Against copy-12's first trial, the long wires took the global route's worst setup from -130.0 to -104.4 ps and the failing endpoints from 103 to 86. The responses still lead; their paths at the global route were not read in this session, so whether the output budgets of the copy's edge (``doc/plan.rst``) leave room for a buffered 250 um wire is open. Not detailed-routed; sign-off's extraction has not timed it.
