top-route-6: the top on the frozen RTL, on the routed copy's views
==================================================================

top18 is the top built from synthesis on the RTL of a600e90 (flow of
b7311c0, with clock gates split by span) at eight threads, on copy-18's
views (``runs/copy-18.rst``): ``make cts``, ``make grt`` and ``make route``
with ``FLOW_BUILD=build/flow``, at most 30 detailed-route passes. Synthesis
to the tree took 20 minutes beside the copy's sign-off, the global route
stage 4,960 s.

Tree and global route stage
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - top17 (RTL 0f5cb72, copy's tree abstract)
     - top18 (RTL a600e90, routed copy-18's views)
   * - Setup at SS after the tree's repair
     - not read
     - -265.7 ps at ``u_copy_b/resp_taken``, TNS -1.74 ns (placement estimates)
   * - Hold buffers at the tree
     - not read
     - 1,343
   * - Overflow after the first route's 30 rounds
     - 5 (M4 and M6)
     - 53 (40 on M6, 8 on M4)
   * - Congestion report after the stage (gcells)
     - 2
     - 88, of which 82 at x 122.5 to 126.5 um (the copies' west edges)
   * - Repair
     - not read
     - 500 + 138 repeaters on long wires, 36 setup buffers, 764 cells resized, 4 hold buffers
   * - Setup at SS after the stage (``scripts/tns_by_unit.tcl``, global route parasitics)
     - -170.4 ps, 10 endpoints, -0.73 ns
     - -318.5 ps at ``u_copy_b``'s ``resp_taken``, 243 endpoints, -11.4 ns
   * - Hold after the stage (flow's repair)
     - +12.7 ps
     - -5.9 ps inside the repair's 15 ps margin at ``u_wbuf/wb_written_slot_b_n_q[1]_reg/D``, 95 endpoints within the margin at its start

Setup by unit after the stage::

  unit u_copy_b          6  tns   -724.2  worst  -318.5
  unit u_copy_a          3  tns   -540.5  worst  -290.1
  unit u_fault/u_log   190  tns  -9314.6  worst   -69.2
  unit u_regs/cfg_word  30  tns   -424.6  worst   -22.8

The worst path at the tree shows where the response loop's period goes. Of
the 1,141 ps left after the clock uncertainty, the copy's own arcs take
982 ps: 551 ps from its clock pin to ``resp[33]`` (the response registers
stand about 125 um from their pins) and a 431 ps setup arc on
``resp_taken``. The response compare and the two rails in the fault unit
take 358 ps and the wires in and out 66 ps. The loop cannot close at
850 MHz while ``resp_taken`` returns into the copies in the cycle of the
response; the routed copy's views make it 48 ps worse than its tree
abstract did.

Most of the overflowed gcells lie along the copies' west edges, many of
them with zero capacity, as top17's two did on the tree abstract. Why the
routed copy's abstract gives so many more was not read in this session. The detailed route was
started on it anyway, because the next RTL window changes the copy and the
top again, and the aim of this run is the top's sign-off figures on the
frozen RTL.

Detailed route
--------------

The detailed route (``flow/detail_route.tcl``, copies' M6 obstructions
starting 1.08 um inside their west edges, eight threads) took 57 minutes and
27.1 GB at its peak. It ended after 26 passes (its limit was 30) with 14 markers, all on M6,
a count it held from the eleventh pass on. Violations after each pass::

  19,940  5,663  4,574  322  129  92  45  45  34  34  14 (and 14 in each of the 15 passes after it)

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
     - Where
   * - Short
     - 10
     - signal nets against VDD or VSS straps or the copies' obstructions, at x 123.6 to 125.4 um
   * - End of line spacing
     - 2
     - x 123.8 um
   * - Metal spacing
     - 2
     - x 130.9 um

The final stage (fill, GDS, final report) followed at eight threads.

.. figure:: top-route-6.png

   top18 after the final stage (``flow/top_picture.py`` on ``6_final.odb``
   and the global route stage's congestion report): copies A (south) and B
   (north) and the ten register files grey, fault unit green, write buffer
   orange, AXI port yellow, register unit purple, DFI outputs and deskew
   cyan, lanes pink, hold buffers white, the 88 gcells of the congestion
   report red.

The red gcells form one column at x 122.5 to 126.5 um over the whole height
of the die, in the channel between the copies and south of copy A as well as
beside the copies' west edges, so the cause is not only the copies'
obstructions. The detailed route's markers lie in the same column.

Sign-off
--------

Sign-off ran on top18's final stage with ``--record`` (``signoff run
signoff/ddrc.toml -j 12 --record``, beside a CI run), with copy-18's views
for the copies. The items that failed or stayed open:

.. list-table::
   :header-rows: 1

   * - Check
     - top12 (``runs/top-route-2.rst``)
     - top18
   * - slack
     - setup -803.1 ps at SS (1,974 endpoints), hold -216.7 ps
     - setup -351.4 ps at SS from ``u_copy_a/resp[34]`` into ``u_copy_b/resp_taken`` (575 of 30,159 endpoints, -19.2 ns), -17.2 ps at TT (1 endpoint), met at FF; output setup -76.8 ps at ``scan_out[0]``; hold met in the functional mode, -30.7 ps in the shift mode from ``rst_l1_n`` into the lane's reset synchronizer
   * - electrical
     - 749 / 220 / 174 slew pins at SS / TT / FF
     - 209 / 43 / 48, worst 1.77 ns on the ``test_mode`` input net (15 pins)
   * - lvs
     - 3 shorts
     - 2 shorts (VSS to ``wb_a[13]``, ``wb_a[5]`` and ``u_wbuf/net16701``; VDD to ``rx_data[109]`` and ``u_wbuf/net12516``) at the router's M6 shorts
   * - routing
     - 12 markers
     - the 14 M6 markers above
   * - clocks
     - 1,004.5 ps at TT on a shorted leaf, 125 pins
     - 130.2 ps at ``u_dfi_out/address_q[49]_reg/CLK``, 83 of 12,765 clock pins over 60 ps at TT
   * - ir
     - VSS 110.2% at an isolated channel cell
     - VSS 1.63% (11.4 mV), VDD 1.61% at ``u_lane_l1``'s register file, against 1.5%
   * - gatesim
     - ``upsets`` from seed 2
     - ``faults`` and ``upsets`` from seed 3 on the synthesized and the final netlist
   * - macros
     - passed
     - fails: the top was routed on the copy's abstract with the M6 obstruction starting 1.08 um inside the west edge, which differs from the copy's view
   * - goals
     - die area over 54,000 um2
     - die area 59,843 um2 against 54,000 um2

Both gate-level failures are the RTL's. The RTL bench with the same
arguments (``+verilator+rand+reset+2 +verilator+seed+3``) fails the same way:
``faults`` with a WR that carries another burst's check bits (the open
retire case of protocol model finding P3, ``runs/copy-18.rst``), and
``upsets`` with a one-rail hold 20 to 25 cycles into a read stream::

  BENCH FAIL 54448.800 ns: point 12 rail 0 hold, 24 cycles into a read stream: MISMATCH_COUNT rose by 2 and RECOVERY_COUNT by 2, one mismatch and one recovery expected

The second is a one-rail hold state that the mends of ``runs/ports-1.rst``
left. The block recovers, but with two recoveries where the interface
specification gives one, and the project's own bench does not reach it at
its seed.

The verdict::

  SIGNOFF FAIL ddrc (not signed off): 19 passed; failed: macros; open: gatesim, routing, ir, lvs, slack, clocks, electrical, levels, goals, faults; not applicable: frozen, antenna, rebuilt, record

levels is open because the copy has no sign-off PASS of its own. In faults,
five of the eight cases pass, and flat_heavy_edge, slow_lane_clock and
scan_gate_shut fail already without their fault: in their copies of the
checkout the first two find no sign-off extraction of the top or the copy,
although their needs name those files, and the scan trace fails. Their cause
was not found in this session.
