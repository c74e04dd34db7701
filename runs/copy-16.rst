copy-16: response pins beside the read data pins
=================================================

copy-14 (``runs/copy-13.rst``) missed its output budget by up to 127.6 ps at SS, and the top's response loop (a copy's ``resp`` through the response compare into both copies' ``resp_taken``) missed by 300 ps and more on the routed copy's views. Both have the same cause: the response registers stand beside the correctors that take the read data at the copy's west end, while the response pins stood about 125 um further east, above the AXI port's R and B ports that the pin order followed. Each response bit crossed that distance inside the copy, on the output's 181 ps.

The AXI port registers every response before its pins (its R and B queues), so the copy's pins need not stand above those ports. ``flow/copy/pin_order.py`` now places ``resp`` and ``resp_taken`` just east of the lane slices' pins, in bit order with ``resp_taken`` in their middle, and every other pin in the order of the top's nets as before (commit bc832a7). The copy's edge keeps the lane slices' pins at x 1 to 64 um; the response pins stand at x 64.6 to 92.4 um where they stood at x 138 to 242 um.

All runs below were made on a machine whose build folder was empty, from the copy's synthesis of this session (equal RTL and synthesis script to copy-13).

Trial and baseline
------------------

The trial moved only the response pins of the committed order (the other pins kept the order generated at commit 0b12200) and ran from the shared synthesis in a build folder of its own at six threads through the tree and the global route stage. The baseline is the committed order of a1e5b1e, from the same synthesis at eight threads through the tree; its global route was stopped when the trial looked better at the copy, and taken up again once the top's global route had decided against the trial (below). Both were read at SS on placement estimates with the copy's SDC.

.. list-table:: The copy, SS, placement estimates
   :header-rows: 1

   * - Figure
     - baseline (order of a1e5b1e)
     - trial (response pins moved)
   * - after placement: worst, TNS
     - -177.7 ps, -48.1 ns
     - -112.7 ps, -22.7 ns
   * - after placement: outputs missing, of which ``resp``
     - 403, 284 (worst -145.3 ps)
     - 244, 140 (worst -76.3 ps)
   * - after the tree's repair: worst, TNS
     - -23.6 ps (``u_cmd/cas_ready_q[7]``), -1.08 ns
     - -22.6 ps (``u_frontend/u_wstage/walk_revisit``), -0.53 ns
   * - after the tree's repair: outputs missing
     - 21, worst -19.5 ps at ``resp[23]``, 33 fF of wire on its output buffer
     - 33, worst -12.4 ps; ``resp[91]`` has 10 fF on its output buffer

After the tree the baseline's worst output still drives 33 fF of wire from a BUFx12f (127.5 ps); the trial's worst output drives 10 fF, and what it misses is a clock leaf under a clock gate (307 ps against the mean of about 280 ps) and cells that the tree's repair, which works on 20% of the violating endpoints, did not reach.

The trial's global route stage (three threads, 43 minutes) repaired setup to -5.4 ps at ``scrub_ready`` on the route's parasitics, against -104.4 ps at ``resp[230]`` in copy-14's. After the stage's last long-wire pass and incremental route the database reads -115.3 ps and TNS -4.3 ns, with one output missing (``resp[37]``, -1.6 ps). The worst paths are now the W data's ECC encode into the lane write registers (``u_datapath/wb[312]``, from ``u_frontend/u_wstage/plan_valid`` through a 28-load select and about 100 um of buffered wire to the encoder's XOR tree): the W staging stands beside the W pins, which the response pins pushed 28 um east.

The top on each copy
--------------------

Each copy's tree database was written as an abstract (LEF and Liberty on placement estimates, ``make copy-abstract COPY_ABSTRACT_DB=...4_cts.odb``) and the top was run on it from synthesis through its tree at four threads, each in its own build folder, with the flow of a1e5b1e (top-pins-base on the baseline, top-pins-trial on the trial). Read at SS on placement estimates:

.. list-table:: The top after its tree, SS, placement estimates
   :header-rows: 1

   * - Figure
     - top-pins-base
     - top-pins-trial
   * - worst, TNS
     - -189.4 ps, -24.8 ns
     - -156.1 ps, -32.0 ns
   * - response loop, into ``resp_taken``
     - -189.4 ps: copy B's ``resp[1]`` 454.7 ps after its clock pin, 406 ps of compare, 62 ps of wire, 406 ps of setup inside copy A
     - -48.2 ps, from ``u_regs/inject[12]`` through the fault unit's rails (weak cells the tree's repair did not reach); no path from a copy's ``resp`` is among the worst
   * - R head register and its clock gates (from ``axi_rready``)
     - 283 endpoints, -18.9 ns, worst -163.2 ps
     - 279 endpoints, -19.7 ns, worst -120.8 ps
   * - R queue entries' clock gates (``g_ring``)
     - 84 endpoints, -3.9 ns, worst -83.6 ps
     - 82 endpoints, -7.6 ns, worst -156.1 ps
   * - retry log and order list (``u_fault/u_log``, ``u_order``)
     - 9 endpoints, -0.2 ns
     - 143 endpoints, -2.9 ns, worst -100.3 ps

The response loop, which no attempt at the top had closed (``signoff/pending``, ``ddrc:slack``), loses 141 ps of its miss, and the paths that are left are of the kind a repair on the global route fixes (weak cells, unbuffered wire). What the top pays is wire from the compare, now at the channel's west part, to the AXI port's R queue in the band and to the retry log; those paths start from the copies' registers and have a whole cycle. The R head register's miss, from the ``axi_rready`` input's 590 ps external delay into the head register's select and clock gates, is the same on both and is a top item of its own. Its cause, read on top-pins-trial's ``axi_rdata[100]`` register: the AXI inputs' 590 ps external delay is referenced to the top registers' mean clock arrival, 428 ps after the tree, while the R head registers are clocked at 342 ps (their trunk tap at 283 ps, a gate and two buffers) and their gates at 309 ps; the head register's select, from ``axi_rready`` through the head-free logic to 256 registers, then misses by about 40 ps and the gates' enable by up to 121 ps. The mean itself stands above the trunk's target of 368.6 ps because some gates after a tap add up to 98 ps (``clone_1_u_fault/_34758__split2``, an ICGx5 behind a tap that drives 43 fF).

The rule and copy-16
--------------------

The rule went into ``flow/copy/pin_order.py`` (commit bc832a7), applied to the top's synthesized netlist of this session (``make copy-pin-order``). Besides the response pins, the regenerated order differed from the trial's in 34 other pins, which moved a few places among the command pins (the earlier order had been generated at 0b12200 from an older top netlist). copy-16 is ``make copy-views`` on that order at eight threads.

copy-16's tree (eight threads, from floorplan to tree in about 30 minutes) and its global route stage (0 overflow after the first route, 45.8% usage, M2 69%, 698,251 um) went through without a stop. The setup repair on the route's parasitics found 772 violating endpoints and ended at -11.5 ps (``cmd[97]``); after the last long-wire pass and incremental route the stage's database reads, at SS on the global route's parasitics:

.. list-table:: Global route stage's database, SS, global route parasitics
   :header-rows: 1

   * - Figure
     - copy-14 (3900eed)
     - copy-16
   * - worst, endpoints missing, TNS
     - -104.4 ps at ``resp[230]`` after the setup repair (95 endpoints, endpoint TNS -2.0 ns)
     - -63.7 ps at ``u_datapath/wb[302]`` (the W data's ECC encode), 191 endpoints, TNS -2.3 ns
   * - outputs missing
     - 95 (``resp``)
     - 4: ``cmd`` 3 (worst -36.1 ps), ``wb`` 1 (-42.0 ps); every ``resp`` output met

Detailed routing (``flow/detail_route.tcl``, eight threads, beside the top trials and CI) reached no violation in 9 passes and 1 h 34 min, 23.2 GB peak (38,404, 9,410, 7,978, 549, 38, 13, 4, 4, 0), with 575,138 um of wire and 914,119 vias, against copy-13's 17 passes and 644,399 um. Fill, GDS and the copy's views followed.

The top's global route decides against it
-----------------------------------------

The top's global route was then run on each top tree database above, with the flow's reserves of a1e5b1e (0.25 of M3, 0.1 of M5 and M7), pin access first and 30 rounds:

.. list-table:: The top's first global route, after 30 rounds
   :header-rows: 1

   * - Figure
     - top-pins-base (earlier order)
     - top-pins-trial (response pins moved)
   * - overflow (M2 / M3 / M4 / M5 / M6 / M7)
     - 14 (0 / 1 / 5 / 0 / 8 / 0)
     - 30,482 (1,328 / 7 / 2,555 / 74 / 26,158 / 360)
   * - usage, wire
     - 31.6%, not read
     - 36.0%, 1,166,155 um
   * - where
     - 8 gcells at the copies' west edges (x 124 to 158 um)
     - 10,098 gcells, horizontal, x 125 to 255 um: 8,443 over the copies, 876 in the channel, 588 in the band
   * - route time
     - 41 minutes (six threads)
     - 64 minutes (six threads)

Over the copies the top has no horizontal layer, so every east-west wire of the top must run in the channel or the band. The nets in the overflow were 5,985, among them the command outputs, the lane events (``rx_landed_slot``, ``wb_sent_slot``), the retry log's gated clock leaves (one leaf spanning x 95 to 249 um) and the request tags: with the response pins taking 28 um of the edge just east of the lane pins, every later group stood 28 um east of the band's ports it serves, and the compare's results had to run east to the AXI port in the band. Wires that the copy carried on its own M6 (45% used) became horizontal wires of the top, which has no room for them. The top's repair stage on the trial was stopped.

The rule was reverted (the pin order of a1e5b1e again), and the copy of record is rebuilt from that order: the baseline's tree database, taken on through its global route stage in this session. copy-16's sign-off, run from a clone of 6ce4472 on copy-16's build folder for the record of the copy-level figures, is given below where it ended before the session's close. The copy's output miss and the top's response loop stay open; what this shows is that a fix must keep the copy's pins over the band's ports, for instance by moving the response registers or the read data path inside the copy, or by a register between the compare and the copies' ``resp_taken`` (an RTL change).

copy-16's sign-off
------------------

``signoff run signoff/ddrc_copy.toml -j 6`` from a clone of 6ce4472 on copy-16's build folder, beside the copy's global route; the items below had ended when the session closed (about 21 minutes of checks), the rest (drc, routing, ir, power, gatesim, rtl, bench, coverage, mutants, clocks and the others) had not, so copy-16 has no verdict and no row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - copy-14 (earlier order, no slew margin)
     - copy-16 (response pins moved, 25% slew margin)
   * - setup at SS, registers and inputs
     - -118.9 ps, 1,356 of 26,387 endpoints, -40.1 ns
     - -112.5 ps (``u_frontend/u_wstage/plan_valid`` to ``u_datapath/wb[302]``, the W data's ECC encode), 620 endpoints, -10.8 ns
   * - output setup at SS / TT / FF
     - -127.6 / -80.4 / -51.1 ps, 175 / 36 / 11 outputs
     - -79.9 ps (``wb[190]``, 61 outputs) / -6.2 ps (``cmd[94]``, 2 outputs) / met
   * - electrical
     - 209 / 37 / 39 slew pins at SS / TT / FF
     - every item passes; the check fails only because the pending row ``ddrc_copy:electrical`` has nothing under it
   * - lvs, equiv, crossings, parasitics, corners, grid, structure, size, placement
     - pass
     - pass

The slew margin of 25% in the global route stage's repair, which no copy had yet been routed with, removed every slew pin at sign-off; the copy of record, rebuilt on the earlier order with the same margin, has still to show it.
