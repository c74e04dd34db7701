top-route-3: the top on the routed copy's views, with repair at the global route
================================================================================

top12 (``runs/top-route-2.rst``) was placed and routed on the abstract of copy-13's tree database, repaired nothing after its global route, and left 12 M6 shorts at the copies' west edges, an IR spot of 110% in the channel and 17.1 mV at the receive macros. Commit caa680d changed the top's flow for each cause, and top13 is the first run of it:

- The global route stage repairs (``SKIP_INCREMENTAL_REPAIR = 0``, ``flow/global_route.tcl``): long wires with repeaters at most 80 um apart and slew, then setup and hold with every buffer kept and at most 200 passes, then long wires and slew again, as the copy's stage does.
- The copies' power grid halo is 0.54 um in place of the rows' 1.08 um (``DDRC_COPY_PDN_HALO``), so that the core's M5 stripes reach the outer VSS rails of the rows next to each copy. With the old halo the VSS stripes in the channel ran from y 70.717 to 85.883 um and missed the rails at 70.2 and 86.4 um, which the grid then fed only along 280 um of M1 and M2 rail from the lane slices. A trial of the new grid on top12's tap-cell database gave VSS stripes from 70.177 to 86.423 um.
- The register files' macro grid has its own M5 stripes every 1.62 um (five over each 8.36 um macro, where the core's 5.4 um pitch gave one or two), joined to the macros' M4 bars and the core's M6 straps.
- An M7 obstruction 3.24 um wide inside each copy's west edge (``DDRC_COPY_EDGE_M7``), so that nets turning west on M6 from M7 would do so outside the copy.

top13 runs this flow from synthesis at six threads, on the routed copy-13's views (``build/copy/views``, written from copy-13's sign-off export): the top's LEF of the copy is now the routed copy's, which the ``macros`` check compares with.

After the tree
--------------

From the flow's log (``4_1_cts.log``), both corners loaded, placement estimates. The trunk's taps ended at 342.3 to 363.4 ps mean after three rounds with 248 delay buffers; the target rose to 353.2 ps, the latest tap's mean, above the configured 325 ps. The copies' clock pins took two delay buffers (125.4 ps against a target of 120.3 ps; the routed copy's views put its insertion at 194.7 ps rise, where the tree abstract had about 232 ps). The top's registers then sit at 352.3 ps mean, over the flat limit of 350 ps before the copies' registers are counted.

Setup after the tree's repair is -299.7 ps at ``u_copy_a/resp_taken`` (342 endpoints, TNS -25.8 ns), the response loop, against -151.8 ps on the tree abstract in top12: on the routed copy's views the response outputs come as late as the copy's own sign-off reads them (``runs/copy-13.rst``, output setup -177.6 ps at SS on copy-13). Hold before repair -54.9 ps (1,270 endpoints, TNS -5.2 ns, led by the register block's inputs), after it +15.0 ps with 1,272 buffers.

Global route
------------

The route of top13, with the M7 strip, kept 197 overflow after its 30 rounds (M6 124, M4 50, M2 22, M3 1), against 22 on top12. 73 of them lay in the strip's columns inside the copies, on horizontal layers with no capacity there, and 50 more in the channel and band at the same x: the nets still came into the copy's outline, now to reach M7 east of the strip. The strip moved the demand without removing it, and top13 was stopped in its repair. ``flow/global_route.tcl`` keeps the strip behind ``DDRC_COPY_EDGE_M7``, which is now 0.

top13b starts from top13's tree database in its own build folder with the strip left out::

    M2              465270        211329           45.42%             1 /  0 / 12
    M3              694046        303685           43.76%             0 /  0 /  0
    M4              787073        380171           48.30%             1 /  0 / 22
    M5              643436        173549           26.97%             1 /  0 /  1
    M6              564507        206787           36.63%             2 /  0 / 93
    M7             1114408        176285           15.82%             0 /  0 /  0
    Total          4268740       1451806           34.01%             5 /  0 / 128

128 overflow against top12's 22. 71 of them lie inside the copies near copy B's and copy A's west edges (horizontal, no capacity), 27 at the channel's west mouth, and 11 in the band further east. The northeast corner of lane l3's slice (x 110 to 124.4 um, north of the channel) holds 735 cells and 68 hold buffers on top13 against 593 cells and 5 hold buffers on top12: the routed copy's views ask for more hold repair there, and those cells' nets reach into copy B's edge.

Repair at the global route
--------------------------

top13b was stopped in its first long-wire pass: with repeaters at most 80 um apart the resizer worked through about 1,000 nets a minute and would have taken an hour for the pass, and again after the setup repair. It warned that under 151 um a maximum wire length adds delay (``RSZ-0065``). top13c (commit 42c0151, 150 um) finished the pass in 15 minutes: 143 slew, one capacitance and 295 long-wire violations, 459 buffers in 322 nets. The stage then stopped in the stock script's legalization::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [ERROR DPL-0036] Detailed placement failed.

The cells it could not place were the new repeaters (``wire17568``, ``max_length17656`` and more). The repair puts them along each net's route, and a net that crosses a copy on M7 gets them over the copy, where the nearest rows lie up to 30 um away, over the limit of 100 rows (27 um). The stage now legalizes with up to 100 um by 70 um of displacement (``DDRC_GRT_MAX_DISPLACEMENT``), which a trial on top13's tree database accepted.

top13d (commit 928888b's flow, from top13's tree database, eight threads) ran the whole stage. The first long-wire pass was the same as top13c's, and its legalization took 13 seconds. On the global route's parasitics the top then read:

.. list-table:: top13d, global route stage, the flow's own estimates at SS
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - before the setup repair
     - -405.4 ps at ``u_fault/lost_slot_q[1]_reg/D``, 1,005 endpoints, endpoint TNS -51.0 ns
     -
   * - after the setup repair (201 of 1,005 endpoints, 743 cells resized, 58 buffers)
     - -378.4 ps at ``u_copy_b/resp_taken``, 64 endpoints, endpoint TNS -2.6 ns
     - -77.0 ps, 1,238 endpoints, TNS -15.6 ns before its repair
   * - after the hold repair (343 buffers, 1,060 rounds)
     - 
     - -42.1 ps at ``u_dfi_config/cfg[19]_reg/SI``, TNS -0.62 ns, short of the 15 ps margin (``RSZ-0064``)

The setup and hold repair took 69 minutes, most of it in the hold rounds, and the scan input ``u_dfi_config/cfg[19]_reg/SI`` stayed at -42.1 ps through the last 970 of them; its cause was not read in this session. The setup miss left is the response loop at -378.4 ps, 79 ps worse than after the tree: on the global route's parasitics the response wires across the channel come out longer than the placement estimates. Every second long-wire pass, the stage's last routes and the detailed route of top13d had not ended when this record was written, so top13d has no routing, IR or sign-off figure yet.

The stage's second long-wire pass put 158 buffers in 162 nets, and the whole stage took 2 h 8 min. The global route's overflow after its 30 rounds stayed at 128.

Detailed routing of top13d
--------------------------

The route (``flow/detail_route.tcl``, eight threads, 27 GB at its second pass) was still running at the session's stop. Its markers per pass::

    31,628  6,847  5,671  355  139  106  106  106  103  101  97  85  75  75

At the 15th pass, 74 of the 75 markers are M6 shorts (68 of them within 3.6 um of a copy's west edge, 6 further inside copy A or B) and one is an M2 spacing marker at the same edge. They are the same class as top12's 12 shorts, and there are more of them because the global route leaves 71 overflow in those columns. The cause sits in the demand at copy B's west edge, not in the router. Placement now puts 735 cells and 68 hold buffers in the northeast corner of lane l3's slice, against 593 and 5 on top12, and their nets cross into the copy's outline on horizontal layers to reach M7 over the copy. The next run has to keep that corner's cells off the copy's edge, for example with a partial placement blockage along it, or reduce the hold repair there. Neither was tried in this session. The route's final count, fill, GDS and sign-off of top13d were not reached.
