top-route-4: vertical room at the channel's west mouth
=======================================================

top13d (``runs/top-route-3.rst``) kept 128 overflow after its global route, 71 of it in gcells inside the copies next to their west edges, and its detailed route left 74 M6 shorts in the same place. We read the cause from top13d's congestion report and route guides before changing anything.

Cause
-----

Of the 220 congested gcells, 136 lie inside copy B and 48 inside copy A, all horizontal and at zero capacity, in the first four columns east of the copies' west edge (x 124.4 to 128.5 um). A net that shows the pattern is ``net13440``, from the channel (x 152.8, y 74.7 um) to lane l3's slice (x 122.0, y 124.3 um). Its guides run west in the channel, north on M7 over copy B from y 87.2 to 95.8 um, then west on M6 through the copy's edge, and north again on M3 and M5 in the slice. The M6 leg inside the copy is the overflow, and in detailed routing it becomes the short against the M6 obstruction that stands over each copy.

The detour is taken because the slices' east column just north of the channel (x 110 to 124.4 um) has no vertical room left. That corner holds 1,048 cells of the write buffer unit (182 um2 in 385 um2), which sit between the copies' write data pins at the channel's west end and the five WB macros along the north edge, so the write data leave the corner northwards and westwards. Over copy B, M7 is almost empty, and the router reaches it with the M6 turns.

Trials
------

Each trial ran the flow's global route alone on top13d's tree database (``4_cts.odb`` with its SDC, so that the 2,983 clock nets are routed as clock nets, pin access first, 30 rounds). The baseline repeats the flow's own route within its run-to-run spread.

.. list-table:: Global route of top13d's tree database, overflow after 30 rounds
   :header-rows: 1

   * - Trial
     - Vertical reserves (M3 / M5 / M7)
     - Overflow (M2 / M4 / M6 / other)
     - In copy A / copy B
     - Channel / band
   * - flow, top13d
     - 0.35 / 0.2 / 0.2
     - 128 (12 / 22 / 93 / 1)
     - 71 together
     - 27 / 11
   * - E2, baseline
     - 0.35 / 0.2 / 0.2
     - 115 (11 / 23 / 80 / 1)
     - 14 / 53
     - 28 / 11
   * - D2
     - 0.25 / 0.1 / 0.1
     - 18 (1 / 3 / 13 / 1)
     - 6 / 6
     - 1 / 1

Two more trials went wrong and are not counted. Region adjustments over the slices' east column, meant to raise the capacity there alone, lowered it (the tool applies a region's value as a further reduction and wrapped a zero capacity to 65,533 in one of them, GRT-0114). Trials without the SDC found no clock nets and gave 56 and 32 overflow for the same two settings, so the clock nets carry a large part of the demand at the mouth.

The top's global route now keeps 0.25 of M3 and 0.1 of M5 and M7 in reserve (``flow/global_route.tcl``). Of D2's 12 overflowed gcells in the copies, ten are M6 turns in the second column inside a copy's west edge (x 125.4 um), and two are clock nets over copy A at x 287 um.

top14
-----

top14 runs the global route stage of this setting from top13d's tree database (same placement and tree, eight threads), and then detailed routing with at most 20 passes.
Its first global route, before the stage's repairs, kept 13 overflowed gcells (2 on M4, 11 on M6) against 128 on top13d. The stage's repair was still running when the machine that held it was replaced, and its build folder was lost with it, so top14 has no ``5_1_grt.odb``, no detailed route and no sign-off figure.

top13d's detailed route to the end
----------------------------------

Before the reserves were changed, top13d's detailed route was run again from its ``5_1_grt.odb`` with at most 20 passes (eight threads, 65 minutes). It ended with 81 markers: 78 M6 shorts at the copies' west edges (x 124 to 126 um), two V6 cut spacing markers and one M2 spacing marker. Fill, GDS and the final report followed (``6_final``). No sign-off was run on it before the machine was replaced, so its IR, timing and LVS figures were not measured.

The M6 shorts are the nets that turn on M6 just inside a copy's west edge on their way to M7, against the obstruction that stands for the copy's own M6. The top's detailed route now starts that obstruction 1.08 um inside each copy's west edge (``DDRC_COPY_M6_INSET``, ``flow/detail_route.tcl``), and the copy keeps its signal wires on M6 out of its west 1.28 um (``DDRC_COPY_M6_KEEPOUT``, ``flow/copy/global_route.tcl``), so the turns have room that no copy wire can take. Neither has yet been through a route.
