# Coesite-DDRC

Coesite-DDRC is a lockstep DDR5 ECC subchannel controller for an automotive SoC: a 256-bit AXI4 slave with 8-bit IDs and out-of-order reads, a DFI 5.0 interface at 1:4 to the PHY, five byte lanes (four data, one ECC) on their own read clocks, and a duplicated command unit and datapath whose outputs are compared before anything reaches the DRAM. A mismatch blocks the write, precharges the banks, resynchronizes the copies and replays from an ECC-protected retry log. The block is `ddrc`, one flat hard partition in ASAP7 at 850 MHz with ten SRAM macros.

The design is **not signed off**. This commit holds the specification, the full RTL (frozen, see below), the testbench, the protocol models, the flow to GDS and the hand-off views target. The frozen RTL (run run-1) has been placed, given its clock trees and routed globally without overflow. Detailed routing's first pass left 66,865 violations and the run did not reach a GDS within the session, so no full sign-off run has been made yet (see Status).

![Run run-1 after the clock tree, cells coloured by unit: copy A red, copy B blue, fault unit green, write buffer orange, AXI ports yellow, registers purple, DFI outputs cyan, lanes pink, WB (north) and RX (south) macros grey](runs/run-1.png)

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, budgets and size.
- `doc/interface.rst`: ports, registers, ordering rules and DDR5/DFI timing, enough to verify the block from.
- `doc/microarchitecture.rst`: how the units talk to each other, cycle by cycle.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/protocol_models.rst`: the Murphi models of the replay and ordering rules and what they found.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The machine's `signoff` command (1.6d) is the sign-off. The build also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and, for `make model`, Rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` (34 minutes from a clean clone of 70eb29b) |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on the placed database, and the floorplan check |
| `make model` | Rumur on both protocol models (outside CI) |
| `make` | the flow to GDS and the hand-off views |
| `make signoff` | every sign-off check and the project's own scripts |
| `make views` | the hand-off views from the routed database (below) |

## Hand-off views

`make views` writes the views for chip integration into `build/views/` from the routed database `build/flow/results/6_final.odb`: the abstract `ddrc.lef` (pins on their layers, M1 to M9 blocked across the block, VDD and VSS on the M9 straps), the timing models `ddrc_ss.lib` and `ddrc_ff.lib`, the netlists `ddrc.v` (without supplies, fillers or taps) and `ddrc_pg.v` (with them, for LVS), the parasitics `ddrc_ss.spef` and `ddrc_ff.spef`, the integration constraints `ddrc_func.sdc` and `ddrc_shift.sdc`, the layout `ddrc.gds`, and `manifest.txt`, which gives each file's size and source. Each timing model is written in an OpenROAD session that holds only its own corner's Liberty, from the functional SDC without `set_driving_cell`, and carries no OCV derate. The SPEF files are the sign-off extraction when `build/signoff/full/parasitics` exists or `SPEF_DIR` is given, so the target should run again after `make signoff`. Otherwise OpenRCX extracts them with the platform rules. A missing input stops the target. Both SDC files source `/opt/signoff/sdc.tcl`, which must be present where they are read, and the LEF has no antenna values. `VIEWS_DB` and `VIEWS_GDS` name other inputs, and `VIEWS_UNROUTED=1` accepts a database without routing for a trial, whose models rest on placement estimates and which gets no SPEF or GDS. A trial on the clock tree database took 101 s for SS and 96 s for FF at two threads.

## RTL freeze

The RTL is frozen at commit bfcae9e. A later RTL change needs a reason from a report, a review or a failing test. The open review cases C3 and W1 to W3 (`doc/design_review.rst`) are such reasons. Run run-1 synthesized the frozen RTL. The earlier runs (trial-1 to route-1) used the netlist of 46ad40e, whose RTL differs from the frozen one in two small changes: ERR_ADDR also records a corrected WB read-out word, and the write buffer registers its injection select.

## Status

Figures come from the run and commit named in each row. Targets are the customer's. Flow figures are the flow's own estimates (placement parasitics) until routing and extraction are done.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| Sequential workload, 100 x cycles per burst | <= 200 | 200.00 | bench `workload`, bfcae9e |
| Read latency, last lane word to first R beat | <= 12 cycles | 11 | bench `latency`, bfcae9e |
| Coverage, lines / branches | >= 90% | 99.75% / 99.47% | `signoff --only coverage`, bfcae9e |
| Mutants | 26 of 30, 14 of 20 caught | 30 of 30, 19 of 20 (one survivor) | `signoff --only mutants`, d6bf0f8 |
| Synthesized cells | 150,000 logic cells (1.5 x planned 100,000) | 154,271 cells, about 143,000 without buffers; size check passes | `cts-1`, 46ad40e |
| Setup at SS | 0 ps (plan: within 5% of 1.176 ns after placement) | -9.0 ps WNS, -63 ps TNS over 21 endpoints after the tree (placement parasitics); -171 ps, -13.9 ns with global-route parasitics; not yet extracted | `run-1`, 9eddb10 |
| Hold at SS and FF | 0 ps | -25.5 ps against the flow's 15 ps margin after the tree (scan shift into the retry log); -48.8 ps, -16.9 ns with global-route parasitics (scan shift paths); not yet extracted | `run-1`, 9eddb10 |
| `clk_core` insertion / skew | 350 / 80 ps | 503 / 160 ps at SS, 346 / 97 ps at FF (placement parasitics) | `run-1`, 9eddb10 |
| Lane clock insertion / skew | 350 / 80 ps | at most 153 / 77 ps at SS, 119 / 79 ps at FF | `run-1`, 9eddb10 |
| Gray pointers to the first synchronizer flop | 600 ps, 120 ps spread | at most 199 ps, 52 ps spread at SS | `run-1`, 9eddb10 |
| Starting utilization | 52% | 51.9% at the floorplan, 59.1% after the tree | `run-1`, 9eddb10 |
| SLVT share | <= 35% | 5.8% after the tree (10,185 of 176,007 cells) | `run-1`, 9eddb10 |
| Gate-level simulation | every bench run on both netlists | 20 of 20 pass on the synthesized and the placed netlist | `signoff --only gatesim` on `3_place`, run-1, 4b60b26 |
| Global routing overflow | 0 | 0 at 35.96% usage, 1.77 m of wire | `run-1`, 9eddb10 |
| DRC | 0 | 66,865 router violations after the first pass of detailed routing; no GDS yet | `run-1`, 9eddb10 |
| Static IR drop | 2% per rail | not run | - |

Closed: the specification and review table, the protocol models (both pass), the RTL of every unit at full size, the testbench with all ten runs passing, coverage and mutants, the size limit, the flow through global routing with placement converged and no routing overflow, the early sign-off on the placed database (sdc, constrained, exceptions and taps), structure, crossings, the supply grid, macros, placement and size on run-1's global-route database (runs/route-2.rst), gate-level simulation of every bench run on the synthesized and placed netlists of run-1, the lane clock trees and the Gray pointer report on run-1's tree (runs/cts-2.rst), the floorplan check apart from the copy regions, the scan shift simulation through all 21 chains on the tree's netlist of cts-1, and the four-state reset simulation (`scripts/reset_sim.sh`, 60 control outputs known after reset, at bfcae9e).

Open, each with its row in `signoff/pending` where it is a measured miss: setup and hold after extraction, the `clk_core` tree's insertion and skew (three attempts in runs/cts-1.rst and runs/cts-2.rst, best 503 / 160 ps at SS, limited by a tree of 10 to 14 levels at about 30 ps each), the copies' placement regions, detailed routing (66,865 violations after the first pass, and 47 GB of memory, runs/route-2.rst), the GDS and every check that needs it (the full sign-off run in both modes, timing with extraction, power, IR drop, DRC, LVS, equivalence), and the hand-off views from a routed database (`make views` has only run on the tree's database of cts-1). Case C3 of the design review (reloading a copy whose captured request fails parity) is not built, and the weaknesses W1 to W3 are not fixed. One mutant survives, in the scrub interval compare: it delays a scrub at an interval of one cycle by one cycle, which the block cannot issue sooner anyway, so no port shows it and the specification gives no scrub timing to test against.
