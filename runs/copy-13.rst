copy-13: the copy routed after its repair at the global route
=============================================================

copy-12 (``runs/copy-12.rst``) repaired the copy at its global route with long wires buffered, and then stopped after its antenna step with no database. copy-13 is the same flow with the antenna step left out (commit a116792's copy configuration, ``SKIP_ANTENNA_REPAIR = 1``), run from synthesis on a new machine whose build folder was empty (``make copy-final FLOW_CORES=10``), and taken through detailed routing, fill and the final report.

Tree and global route
---------------------

Every figure up to the global route's repair is equal to copy-12's, digit for digit, at the same thread count: 384 long wires and 388 buffers after the tree, -30.1 ps setup and +15.0 ps hold after its repair on placement estimates, 2 overflow after the route's 30 rounds, and a repair on the route's parasitics from -144.4 to -104.4 ps (``resp[230]``, 86 endpoints, endpoint TNS -2.0 ns). Hold was then repaired from 1,173 endpoints to +14.5 ps. This time the stage wrote ``5_1_grt.odb``.

Read on placement estimates, the global route's database misses by -50.7 ps at ``resp[23]``. Its path shows the cause of the output misses::

    clkbuf_leaf_27_clk_regs/Y       19   13.6 fF          277.8 ps
    u_datapath/r_resp[1]_reg/QN      2    9.1 fF   55.8   335.0 ps   (SDFHx4, SLVT)
    _058032_/Y                       1   13.6 fF    9.9   348.1 ps   (INVx11)
    wire18865/Y                      1   18.7 fF   30.2   392.4 ps   (+25.1 ps of wire into it)
    wire18864/Y                      1   19.0 fF   35.9   453.4 ps   (+26.2 ps of wire into it)
    output2396/Y                     1   10.2 fF   32.4   511.9 ps
    data required (960 ps output delay from the mean arrival of 280.9 ps)   461.9 ps

The register is already the strongest scan flop in SLVT, and its inverter is an INVx11. Two repeaters and about 110 ps of buffered wire lie between it and its pin: the response registers stand 107 um from their pins on average and up to 198 um after global placement, because the read data that feeds them is built at the copy's west end, while the top's net order puts the response pins at the east end of the north edge.

Output registers at the pins (trial)
------------------------------------

A trial on copy-13's own placement moved each output register that stood more than 20 um from its pin, with the buffers and inverters between them and the cell that drives its D pin alone, next to its pin after global placement, and stitched the chains afterwards (``flow/copy/edge_flops.tcl``, selected by ``POST_GLOBAL_PLACE_TCL=flow/copy/post_global_place.tcl``; 562 outputs moved, 651 left within 20 um). It ran at four threads from copy-13's ``3_2_place_iop.odb`` through the tree.

.. list-table:: After the tree's repairs, each ``4_cts.odb`` read on placement estimates at SS in one session
   :header-rows: 1

   * - Run
     - Worst output
     - Worst register
     - TNS
   * - copy-13
     - -27.4 ps (``resp[288]``)
     - -4.8 ps (``u_frontend/u_ar_fifo``)
     - -0.24 ns
   * - trial, output registers at their pins
     - -29.0 ps (``resp[78]``)
     - -52.4 ps (``u_cmd/u_bank`` read counters)
     - -3.55 ns

At its pin the response register still missed: its clock came 12 ps after the mean, its QN drove 11.5 fF of wire to the loads it had left behind (80.5 ps), and the repair kept an RVT INVx2 and the BUFx2 output buffer, 198 ps from clock to pin against 181 ps. The command unit's read counters fell to -52.4 ps and the TNS grew fifteen times, so the trial was dropped and the flow keeps the registers where the placer puts them. copy-9 (``runs/copy-9.rst``) had held the same registers under their pins from the start of placement and lost on the copy's cut and overflow instead; moving them only after global placement does not avoid the cost either. The script stays in the repository for this record; it is not in the flow.

Detailed routing
----------------

The route from copy-13's ``5_1_grt.odb`` (``flow/detail_route.tcl``, ten threads) converged in 17 passes and 66 minutes, against copy-8's 32 passes and 2 h 25 min, with the same peak of 24.7 GB::

    passes 0 to 16: 47,909  15,638  13,634  2,227  878  471  398  335  239  186  43  23  19  19  1  1  0

Total wire 644,399 um and 996,944 vias. Fill, GDS and the final report followed from the stock steps.

Sign-off
--------

``signoff run signoff/ddrc_copy.toml -j 8`` on the routed copy (``6_final``), 31 minutes: SIGNOFF FAIL, with 23 checks passed; failed are ``gatesim``, which passes all its runs and fails only because its pending row (``ddrc_copy:gatesim``) now has nothing under it, and ``record``, because ``runs/signoff.csv`` has no row for the copy yet; open are ``slack`` and ``electrical``. The bench, coverage, gatesim and mutant items of this run read a working tree whose testbench was being extended at the time (uncommitted changes in ``tb/``); the layout items do not depend on it.

.. list-table:: copy-8 against copy-13, sign-off's extraction
   :header-rows: 1

   * - Item
     - copy-8 (5276709)
     - copy-13
   * - Setup at SS, registers and inputs
     - -204.3 ps, 1,359 endpoints, -76.3 ns
     - -113.6 ps (``w[34]`` to ``u_frontend/u_wstage/rec_rmw[5]``), 1,267 endpoints, -38.9 ns; TT and FF pass
   * - Output setup at SS / TT / FF
     - -134.2 / -97.5 / -78.2 ps
     - -177.6 / -143.3 / -117.3 ps (``resp[77]``), 180 of 1,218 outputs at SS
   * - Hold at SS / TT / FF
     - FF -5.2 ps
     - +23.9 / +20.1 / +9.6 ps, met
   * - Slew pins over 0.32 ns at SS / TT / FF
     - 548 / 199 / 198
     - 245 / 50 / 57, worst 0.615 ns at ``output2504/A``
   * - Gatesim on the routed netlist
     - not run
     - every run passes
   * - Routing, LVS, DRC (36 of 168 windows), IR, rtl, mutants
     - routing, LVS and DRC pass; the others were not in that run
     - pass

The output misses are the response registers' long wires. Sign-off's worst paths all read the same way, a register, its inverter and then 52 fF of wire with no repeater into the output buffer::

    u_datapath/r_data[53]_reg/QN     3    5.1 fF    60.6   338.8 ps   (SDFHx4)
    _059163_/Y                       1   52.1 fF    13.4   352.3 ps   (INVx6)
    output2504/Y                     1   10.6 fF   284.6   636.9 ps   (slew 0.61 ns at its input)
    data required                                          461.0 ps

The global route stage had found 402 long wires and buffered them, and its setup repair then removed 167 buffers and put in 232 (the repair reads ``RSZ-0059 Removed 167 buffers``) without a slew or long-wire pass after it. The same wires give the worst slew pins. copy-14 keeps every buffer in that repair (``SKIP_BUFFER_REMOVAL``) and runs the long-wire and slew repair again after it (``flow/copy/global_route.tcl``).

copy-14: buffers kept in the global route's repair
--------------------------------------------------

copy-14 starts from copy-13's tree database in a build folder of its own, with the global route stage changed as above (commit 3900eed's ``flow/copy/global_route.tcl``), at ten threads beside the top's route and sign-off. The setup repair ended where copy-13's did (-104.4 ps at ``resp[230]``, 95 endpoints, endpoint TNS -2.0 ns) with 241 buffers added and none removed; hold took 694 buffers to +15.0 ps; and the long-wire pass after it found 123 long wires again and put 125 buffers on them. Detailed routing reached no violation after 30 passes (48,513 after the first, one marker from the 15th to the 29th) in 84 minutes, 24.7 GB peak, 644,218 um of wire.

Sign-off was run on it in part (``--only parasitics,slack,electrical,clocks,routing`` from a clean clone of 8cfcf9f with copy-14's build folder in place of the copy's):

.. list-table::
   :header-rows: 1

   * - Item
     - copy-13
     - copy-14
   * - Output setup at SS / TT / FF
     - -177.6 / -143.3 / -117.3 ps, 180 outputs at SS
     - -127.6 / -80.4 / -51.1 ps (``resp[126]``), 175 outputs at SS
   * - Setup at SS, registers and inputs
     - -113.6 ps, 1,267 endpoints, -38.9 ns
     - -118.9 ps (``u_cmd/cas_ready_q[6]`` to ``u_cmd/last_index_q[1]``), 1,356 endpoints, -40.1 ns; TT and FF met
   * - Hold
     - met
     - met
   * - Slew pins at SS / TT / FF
     - 245 / 50 / 57, worst 0.615 ns
     - 209 / 37 / 39, worst 0.388 ns

The outputs gained 50 ps at SS and 66 ps at FF, and no output buffer is fed by an unbuffered wire any more. The worst output now has one repeater (``wire18847``, a BUFx16f) driving 41 fF into the output buffer, 149 ps, so 100 um between repeaters is still too long for the 181 ps that the copy keeps after the mean clock arrival, with the response registers up to 200 um from their pins. The registers' miss at SS is in the command unit and did not move. The rest of sign-off was not run on copy-14 in this session, and its figures are not recorded in ``runs/signoff.csv``.

copy-14 sign-off in full
------------------------

``signoff run signoff/ddrc_copy.toml -j 8 --record`` on copy-14 (from a clean clone of 6344ceb with copy-14's build folder as the copy's, 33 minutes): SIGNOFF OPEN, 23 checks pass (lvs, drc, routing, ir, equiv, rtl, gatesim on the routed netlist, bench, coverage, mutants, clocks, sdc, constrained, exceptions, corners, parasitics, power, grid, placement, size, structure, crossings, design), open slack and electrical. ``lock`` read as not applicable in the clone, which has no locked copy beside it; the project's own checkout compares it. Its figures are the ``ddrc_copy`` rows of ``runs/signoff.csv``: setup slack -0.12758 ns, hold +0.0060 ns, power 20.8 mW, die 16,279 um2, 62,636 synthesized cells, 644,220 um of wire.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - output setup at SS / TT / FF
     - -127.6 / -80.4 / -51.1 ps, ``u_datapath/r_data[102]_reg`` to ``resp[126]``; 175, 36 and 11 of 1,218 outputs
   * - setup at SS, registers and inputs
     - -118.9 ps, ``u_cmd/cas_ready_q[6]_reg`` to ``u_cmd/last_index_q[1]_reg``; 1,356 of 26,387 endpoints, -40.1 ns
   * - slew at SS / TT / FF (both modes)
     - 209 / 37 / 39 pins over 320 ps, worst 388 ps at ``_074898_/B1``

Cause of the output miss, read from the layout: the read data pins ``rx_data`` lie at x 1.0 to 58.4 um on the copy's north edge and the response pins ``resp`` at x 138.3 to 242.0 um (the order follows the top's nets). The R data registers stand by the correctors that take the read data, near the west end (``r_data[102]_reg`` drives an inverter at x 98.9 um), so every response data bit crosses about 125 um of the copy. On ``resp[126]`` the chain is: clock to output 60.7 ps, inverter 15.7, ``place14759`` at x 116.7 um 23.0, ``wire18847`` at x 147.9 um 36.9, then 79 um of wire holding 41 fF into ``output2271`` at x 226.9 um, 149.4 ps with the output buffer. The flow's repeaters stand at most 100 um apart (``DDRC_COPY_MAX_WIRE_LENGTH``), so that segment was left whole. The slew pins are the same kind: the flow repaired slew on its own estimates without margin, and sign-off's extraction reads up to 21% more.

copy-15 (started from copy-14's tree database in its own build folder) takes repeaters at most 40 um apart and a slew margin of 25% in the global route stage's repair (``flow/copy/config.mk``). What it cannot remove is the 125 um itself: the response pins would have to move west beside the read data pins, with the top's response compare beside them, a change of both levels' pin order that has not been made.

copy-15: repeaters at most 40 um apart, judged at the global route
------------------------------------------------------------------

copy-15 ran the global route stage of ``flow/copy/config.mk`` at commit 42c0151 (repeaters at most 40 um apart, 25% slew margin) on copy-14's tree database, in a build folder of its own at six threads. The resizer warned that a maximum wire length under 151 um adds wire delay (``RSZ-0065``), and each long-wire pass took 22 to 62 minutes where copy-14's took three to four.

.. list-table:: Global route stage, the flow's own estimates at SS
   :header-rows: 1

   * - Figure
     - copy-14 (100 um)
     - copy-15 (40 um, 25% slew margin)
   * - buffers from the first long-wire and slew pass
     - 455 in 410 nets
     - 4,421 in 2,922 nets (+5.2% area)
   * - setup after the repair
     - -104.4 ps at ``resp[230]``, 95 endpoints, endpoint TNS -2.0 ns
     - -81.3 ps at ``resp[288]``, 386 endpoints, endpoint TNS -7.3 ns
   * - hold after the repair
     - +15.0 ps (the margin), 694 buffers
     - +8.8 ps, short of the margin (``RSZ-0064``)
   * - buffers from the last long-wire pass
     - 125
     - 733 (695 long wires)
   * - stage time
     - 42 min
     - 2 h 10 min

The worst output gained 23 ps, but three times as many endpoints miss, by more in all, and the copy took over 5,000 buffers more. The long wires do not come from sparse repeaters but from the 125 um between the read data pins and the response pins, so copy-15 was not routed. The copy's flow goes back to 100 um and keeps the 25% slew margin for the 209 slew pins of copy-14, which no copy run has yet tried on its own.
