# Coesite-DDRC

Coesite-DDRC is a lockstep DDR5 ECC subchannel controller for an automotive SoC: a 256-bit AXI4 slave with 8-bit IDs and out-of-order reads, a DFI 5.0 interface at 1:4 to the PHY, five byte lanes (four data, one ECC) on their own read clocks, and a duplicated command unit and datapath whose outputs are compared before anything reaches the DRAM. A mismatch blocks the write, precharges the banks, resynchronizes the copies and replays from an ECC-protected retry log. The block is `ddrc`, one flat hard partition in ASAP7 at 850 MHz with ten SRAM macros.

The design is **not signed off**. This commit holds the specification, the full RTL (frozen, see below), the testbench, the protocol models, the flow to GDS and the hand-off views target. The frozen RTL (run run-1) has been taken to a routed, filled GDS and through the whole of `signoff run` in both modes (SIGNOFF FAIL). Detailed routing ran its first pass only, so the GDS carries the router's violations, and every failing item is listed in `signoff/pending` (see Status).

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

`make views` writes the views for chip integration into `build/views/` from the routed database `build/flow/results/6_final.odb`: the abstract `ddrc.lef` (pins on their layers, M1 to M9 blocked across the block, VDD and VSS on the M9 straps), the timing models `ddrc_ss.lib` and `ddrc_ff.lib`, the netlists `ddrc.v` (without supplies, fillers or taps) and `ddrc_pg.v` (with them, for LVS), the parasitics `ddrc_ss.spef` and `ddrc_ff.spef`, the integration constraints `ddrc_func.sdc` and `ddrc_shift.sdc`, the layout `ddrc.gds`, and `manifest.txt`, which gives each file's size and source. Each timing model is written in an OpenROAD session that holds only its own corner's Liberty, from the functional SDC without `set_driving_cell`, and carries no OCV derate. The SPEF files are the sign-off extraction when `build/signoff/full/parasitics` exists or `SPEF_DIR` is given, so the target should run again after `make signoff`. The views are then written from the database that sign-off exported beside its extraction (`layout/final.odb`, the routed database with the tree's escaped names made plain), since the extraction's names are that database's. Otherwise OpenRCX extracts them with the platform rules. A missing input stops the target. Both SDC files source `/opt/signoff/sdc.tcl`, which must be present where they are read, and the LEF has no antenna values. `VIEWS_DB` and `VIEWS_GDS` name other inputs, and `VIEWS_UNROUTED=1` accepts a database without routing for a trial, whose models rest on placement estimates and which gets no SPEF or GDS. On run-1's routed database with the sign-off extraction the target took 5.4 minutes (156 s for SS, 165 s for FF, at two threads).

## RTL freeze

The RTL is frozen at commit bfcae9e. A later RTL change needs a reason from a report, a review or a failing test. The open review cases C3 and W1 to W3 (`doc/design_review.rst`) are such reasons. Run run-1 synthesized the frozen RTL. The earlier runs (trial-1 to route-1) used the netlist of 46ad40e, whose RTL differs from the frozen one in two small changes: ERR_ADDR also records a corrected WB read-out word, and the write buffer registers its injection select.

## Status

Figures come from the run and commit named in each row. Targets are the customer's. The sign-off figures of run-1 come from the full run on its routed database (runs/route-3.rst), those on timing, power and IR from sign-off's extraction of the same routing after the scan buffers were renamed. Paths through the register file macros rest on their typical-only timing views and are estimates, as are power and IR drop, which count the macros only as far as their Liberty does.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| Sequential workload, 100 x cycles per burst | <= 200 | 200.00 | bench `workload`, bfcae9e |
| Read latency, last lane word to first R beat | <= 12 cycles | 11 | bench `latency`, bfcae9e |
| Coverage, lines / branches | >= 90% | 99.75% / 99.47% | `signoff --only coverage`, bfcae9e |
| Mutants | 26 of 30, 14 of 20 caught | 30 of 30, 19 of 20 (one survivor) | `signoff --only mutants`, d6bf0f8 |
| Synthesized cells | 150,000 logic cells (1.5 x planned 100,000) | 156,075 cells, 144,900 logic cells; size check passes | `signoff` of run-1, 847cb15 |
| Setup at SS | 0 ps (plan: within 5% of 1.176 ns after placement) | -118.7 ps, 241 endpoints, -4.4 ns in all (W staging of copy A) | `signoff` of run-1, 847cb15 |
| Hold at SS and FF, both modes | 0 ps | func -33.6 ps SS, -55.9 ps FF (1,724 endpoints, scan shift paths into the retry log); shift -33.8 ps SS (lane l3 reset into its synchronizer), -55.9 ps FF | `signoff` of run-1, 847cb15 |
| `clk_core` insertion / skew | 350 / 80 ps | 476.2 / 191.2 ps at SS, 313.2 / 120.9 ps at FF | `make check-clocks` on run-1, 847cb15 |
| Lane clock insertion / skew | 350 / 80 ps | at most 117.0 / 52.8 ps at SS, 83.2 / 51.6 ps at FF | `make check-clocks` on run-1, 847cb15 |
| Gray pointers to the first synchronizer flop | 600 ps, 120 ps spread | at most 190.6 ps, 43.9 ps spread at SS; 88.3 ps, 20.0 ps at FF | `make check-gray` on run-1, 847cb15 |
| Starting utilization | 52% | 51.9% at the floorplan, 59.5% placed (signoff), 60% with the routed netlist | `run-1`, 847cb15 |
| SLVT share | <= 35% | 5.8% after routing (10,185 of 176,007 cells) | `make check-utilization` on run-1, 847cb15 |
| Gate-level simulation | every bench run on both netlists | 20 of 20 pass on the synthesized and the routed netlist | `signoff` of run-1, 847cb15 |
| Equivalence, synthesized to routed netlist | proved | proved (6 of 6 items) | `signoff` of run-1, 847cb15 |
| Global routing overflow | 0 | 0 at 35.96% usage, 1.77 m of wire | `run-1`, 9eddb10 |
| DRC | 0 | 1,296 markers of rules that stock blocks keep, 66,815 stock-class markers; 66,865 router violations after the first pass of detailed routing | `signoff` of run-1, 847cb15 |
| LVS | clean | 3,526 shorts | `signoff` of run-1, 847cb15 |
| Static IR drop | 2% per rail | VDD 3.46%, VSS 3.42% at 120.6 mW | `signoff --only power,ir` of run-1, 847cb15 |

Closed: the specification and review table, the protocol models (both pass), the RTL of every unit at full size, the testbench with all ten runs passing, coverage and mutants, the size limit, the flow to a routed and filled GDS, the first full sign-off run in both modes (runs/route-3.rst), and the hand-off views written from that routed database, which carry its misses. On run-1 these pass: structure, equivalence of the routed netlist with the synthesized one, crossings, the supply grid, macros, placement, gate-level simulation of every bench run on the synthesized and routed netlists, parasitics, power, corners, exceptions, constrained, goals and the planted faults. Of the project's own scripts, utilization, SLVT share, the copy register counts, the scan shift through all 21 chains of the routed netlist, the Gray pointer report at SS and FF, the lane clock trees and the four-state reset simulation (60 control outputs known after reset) pass.

Open, each with its row in `signoff/pending`: detailed routing beyond its first pass, and with it DRC, LVS and the router's rules (runs/route-3.rst); setup (-118.7 ps) and hold (-55.9 ps, scan shift paths) with extraction; the split clock gates' enable and scan enable nets, which repair after the split would buffer (slew and capacitance); the `clk_core` tree's insertion and skew (three attempts in runs/cts-1.rst and runs/cts-2.rst, best 476 / 191 ps at SS with extraction, limited by a tree of 10 to 14 levels at about 30 ps each) and its port skew; clock slew at the lane capture registers; static IR drop (3.46%); the RTL check, whose 1,327 failing registers are not yet diagnosed; the copies' placement regions. Case C3 of the design review (reloading a copy whose captured request fails parity) is not built, and the weaknesses W1 to W3 are not fixed. One mutant survives, in the scrub interval compare: it delays a scrub at an interval of one cycle by one cycle, which the block cannot issue sooner anyway, so no port shows it and the specification gives no scrub timing to test against.

Run-1's detailed routing ran with `DDRC_ROUTE_END_ITER=0` (`make route DDRC_ROUTE_END_ITER=0 FLOW_CORES=14`); the default of 64 passes has not been run on this block, whose first pass alone takes 86 minutes at 14 threads and all of a 47 GB machine's memory. The sign-off check `sdc` failed in the full run on the shift-mode budget of the lane read data, which is judged against the lane tree's mean arrival while the shift SDC timed it at the pin. An unlocked file may not move a budget to the pin (the lock check fails on it), so the shift SDC now counts the lane read data from the tree's mean arrival. The check has not run on the new SDC, so `ddrc:sdc` stays listed.
