top-route-5: the top's global route stage on each RTL, hold at the clock leaves
===============================================================================

Two top runs went through the whole global route stage on the same copy
abstract (the tree of build ``copy`` at a1e5b1e, ``make copy-abstract``):

- top15 continues top-pins-base (runs/copy-16.rst): the flow of a1e5b1e on
  the RTL of 2ea1ca5, from its tree.
- top16 is the R queue trial of runs/rqueue-1.rst: the same flow on the RTL
  of 0f5cb72, synthesis to the tree at four threads.

Both stages ran ORFS's ``5_1_grt`` with the project's global route script
(reserves 0.25 / 0.1 / 0.1 on M3 / M5 / M7) at seven (top15) and four
(top16) threads beside the copy's route. Timing figures are read from each
``5_1_grt.odb`` and ``5_1_grt.sdc``: setup at SS by ``scripts/tns_by_unit.tcl``
with ``DDRC_PARASITICS=global_routing``, hold at FF by ``report_checks`` with
the global route's parasitics in an OpenROAD session with the FF Liberty
files and the abstract's FF model.

Global route stage
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - top15 (2ea1ca5 RTL)
     - top16 (0f5cb72 RTL)
   * - Stage time
     - 9,677 s (pin access 562 s, first route 2,507 s)
     - 9,676 s
   * - Overflow, first route / after the stage
     - 14 / 10 gcells (eight at the copies' west edges, x 124.3 to 126.0 um)
     - 4 / 1
   * - Repair
     - 570 + 185 repeaters on long wires, 49 setup buffers, 536 cells resized, 253 hold buffers
     - 131 repeaters in the last pass, 28 setup buffers, 871 cells resized, 256 hold buffers
   * - Setup at SS, failing endpoints / TNS
     - 242 / -13.49 ns
     - 87 / -4.79 ns
   * - Worst setup
     - -259.7 ps, response loop into ``u_copy_b``
     - -166.7 ps, response loop into ``u_copy_a``
   * - Other setup misses
     - ``u_dfi_out`` read and write enable lines, 96 + 96 endpoints to -74.0 ps, from ``u_regs/inject[4]`` through two BUFx2 (LVT) placed buffers driving 38.5 fF; the fault unit's registers behind the compare; three scan outputs
     - the fault unit's registers behind the compare (-51.6 to -135.8 ps); ``u_regs/ce_count_q`` (31, to -24.6 ps); three scan outputs
   * - Hold at FF
     - -37.6 ps at ``u_dfi_out/cas_addr_q[3]_reg/SI``, TNS -350.7 ps
     - -220.2 ps at ``u_fault/u_log/stage_req_q[52]_reg/SI``, TNS -521.5 ps; -121.5 ps at ``u_dfi_out/wb_sent_slot[4]_reg/SI``

The hold repair of top15 ran 700 rounds: its TNS stayed at -347.1 ps from
the 100th round on, while it kept adding buffers at endpoints inside the
15 ps margin.

.. figure:: top-route-5.png

   top16 after its global route stage (``flow/top_picture.py`` on
   ``5_1_grt.odb`` and the stage's last congestion report): copies A (south)
   and B (north) and the ten register files grey, fault unit green, write
   buffer orange, AXI port yellow, register unit purple, DFI outputs and
   deskew cyan, lanes pink, hold buffers white, the one overflowed gcell red.

Cause of the hold misses
------------------------

Both worst hold paths are scan hops whose capturing register hangs on a
clock leaf that reaches far:

- top16: the gate ``u_fault/_34807_`` (``clock_gated_6``, under the 24-sink
  split limit, so never split) has its registers at x 44 to 86 um and
  ``stage_req_q[52]`` at x 173 um. The tree's leaf buffer for the west
  group, at x 80.4 um, also drives ``stage_req_q[52]``: 264 ps of wire at FF
  on the global route, so the register is clocked at 538 ps against its
  scan predecessor's 198 ps.
- top15: the two leaves under ``u_dfi_out/_9395__split1`` differ by 77 ps
  at FF (68.5 ps of buffer and 38.7 ps of wire on one leaf against 21.0 and
  8.8 ps on the other).

``scripts/clock_reach.tcl`` on top16's ``5_1_grt.odb`` gives the reach of
every clock net (largest driver to sink distance): of 2,961 clock nets,
2,695 reach less than 20 um, 196 20 to 40 um, 22 40 to 60 um, 44 60 to
100 um and 4 100 um or more. Most of the far leaves are under the R ring's
split gates (``u_axi/g_ring``, 93 to 119 um), whose 24-sink groups run
along the R port's 256 data bits.

Change: clock gates split by span
---------------------------------

A gate whose registers' bounding box is longer than ``DDRC_ICG_MAX_SPAN``
(40 um, ``flow/config.mk``) on either side is now cut by median bisection
too, however few sinks it has (``flow/icg_split.tcl``). It was judged at the
tree: the trial reran top16's tree stage (``4_1_cts``) from top16's
placement with the change, at four threads.

.. list-table::
   :header-rows: 1

   * - Item at the tree
     - top16
     - span trial
   * - Gates split, clones added
     - 92, 438
     - 93, 628
   * - Clock nets reaching 40 to 60 / 60 to 100 / 100 um and more
     - 22 / 44 / 4 (of 2,956)
     - 19 / 9 / 2 (of 3,632)
   * - Trunk delay buffers; top registers' mean at SS
     - 232; 349.8 ps
     - 309; 351.1 ps
   * - Setup at SS, placement parasitics (failing, TNS, worst)
     - 55, -2.26 ns, -157.5 ps
     - 60, -1.40 ns, -157.5 ps
   * - Hold at FF, placement parasitics (worst, TNS)
     - -50.3 ps, -5.16 ns
     - -50.0 ps, -5.10 ns

The clock nets that still reach 60 um or more are the trunk's own feeds,
the copies' clock and one leaf of a trunk tap's tree (``clock_tap_113``,
116 um to ``u_dfi_out/address_q[155]``). The hold figures at the tree come
from a session that reads the FF Liberty files of the cells, the register
files and the abstract, with placement parasitics; the flow's own repair at
the tree reported hold met, and the worst endpoints of that session are the
write buffer's register file inputs in both runs, so the session does not
repeat the flow's view of the macros and is read only as a comparison
between the two runs. Hold at the clock leaves shows on the global route's
wires, which the trial has not reached.

Detailed route of top15
-----------------------

top15's detailed route (``flow/detail_route.tcl`` with the copies' M6
obstructions starting 1.08 um inside their west edges, six threads) ended
its first pass with 29,844 violations after 46 min 39 s, beside the copy's
detailed route. It was stopped there: the two routes held 44.9 GB of the
machine's 47 GB, and the landing's CI run needed room. Its mix after the
first pass:

.. list-table::
   :header-rows: 1

   * - Type
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Vias (V2 to V6)
   * - Short
     - 0
     - 1,814
     - 774
     - 1,470
     - 266
     - 286
     - 10
     - 209
   * - End of line and its keep-out
     - 0
     - 5,125
     - 1,504
     - 2,664
     - 243
     - 85
     - 12
     - 0
   * - Metal spacing
     - 110
     - 549
     - 1,448
     - 846
     - 43
     - 15
     - 4
     - 0
   * - Cut spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 877 (and 2 M3 rect-only markers)
   * - Recheck
     - 30
     - 5,133
     - 3,965
     - 1,486
     - 518
     - 260
     - 96
     - 0

A first pass does not show whether the inset removes top13d's M6 shorts at
the copies' west edges; that needs the route to its end.

top17: the span split through the global route stage
----------------------------------------------------

top17 is the top from synthesis at e4d6b9a (RTL of 0f5cb72 with the span
split of 7ffc7d8) at four threads, on the tree abstract of a copy built
afresh from the same commit (``make copy-cts``, then ``make copy-abstract``
on its ``4_cts.odb``), on a replaced machine. Synthesis to the tree took 13
minutes and the global route stage 5,615 s (top16: 9,676 s).

.. list-table::
   :header-rows: 1

   * - After the global route stage
     - top16
     - top17
   * - Overflowed gcells (flow's congestion report)
     - 1
     - 2 (5 overflow on M4 and M6 after the first route's 30 rounds), both
       on gcells of zero capacity beside copy A
   * - Setup at SS, the flow's repair (worst, failing endpoints, TNS)
     - -166.7 ps, 87, -4.8 ns
     - -170.4 ps at ``u_copy_a/resp_taken``, 10, -0.73 ns
   * - Hold, the flow's repair (worst at its start, at its end)
     - -220.2 ps, met only inside the margin
     - -5.1 ps (``u_axi/w_a[298]_reg/D``), +12.7 ps

Splitting the gates by span takes the hold misses at the far leaves out:
the worst hold at the start of the repair is 5.1 ps instead of 220.2 ps,
and the repair no longer buffers scan hops across the block. Setup is now
the response loop alone (the copies' responses through the response
compare back into their ``resp_taken``), which is RTL. The top17 trial
stops here: its RTL is not the one that will be laid out next, so no
detailed route was started.
