# Coesite-DDRC

Coesite-DDRC is a lockstep DDR5 ECC subchannel controller for an automotive SoC: a 256-bit AXI4 slave with 8-bit IDs and out-of-order reads, a DFI 5.0 interface at 1:4 to the PHY, five byte lanes (four data, one ECC) on their own read clocks, and a duplicated command unit and datapath whose outputs are compared before anything reaches the DRAM. A mismatch blocks the write, precharges the banks, resynchronizes the copies and replays from an ECC-protected retry log. The block is `ddrc` in ASAP7 at 850 MHz with ten SRAM macros, built in two levels: the lockstep copy `ddrc_copy` is hardened once and placed twice (`u_copy_a` at R0, `u_copy_b` mirrored about the compare channel between them).

The design is **not signed off**. This commit holds the specification, the RTL (frozen again after the two-level changes, see below), the testbench, the protocol models, the flows of both levels and their checks. On the frozen RTL the copy level is routed to no router violation after a repair at its global route, and its sign-off passes every check except slack and electrical (copy-14, recorded in `runs/signoff.csv`, `runs/copy-13.rst`): the response pins stand about 125 um along the copy's edge from the read data pins whose registers feed them, and the flow's slew repair had no margin over sign-off's extraction. The top has been detailed-routed once (top12, `runs/top-route-2.rst`): its first sign-off run showed 12 shorts at the copies' edges, unrepaired long wires (setup -803 ps, 749 slew pins) and an IR spot in the channel. The flow now repairs at the top's global route and has a grid fix for each IR cause, and the crossing and fault entries of the top's sign-off configuration were mended; top13d is the first top run with them. It reached setup of -378.4 ps on the response loop at its global route and 128 overflow, and its detailed route had 75 markers after 15 passes when the session stopped, all but one of them M6 shorts at the copies' west edges (`runs/top-route-3.rst`). Since then the top's global route keeps more vertical room (top14's first route: 13 overflow) and its detailed route lets nets turn on M6 just inside the copies' west edges, where the copy now keeps its own M6 out (`runs/top-route-4.rst`); no top has been routed to its end with these yet: top15, on the RTL before the last freeze, ran the global route stage with them (10 overflowed gcells after its repairs) and one detailed-route pass (`runs/top-route-5.rst`). A trial that moved the copy's response pins beside its read data pins (copy-16, `runs/copy-16.rst`) met all the copy's response outputs at its global route and cut the top's response loop from -189.4 to -48.2 ps at its tree, but the top's global route then overflowed 30,482 times against 14 on the earlier order, so the order was reverted. The layout runs above and the top's global route stage below are of the RTL of 0f5cb72 or earlier, which takes `axi_rready` off the R queue's data selects and ring gates with the same function (`runs/rqueue-1.rst`); on it the top's global route stage (top16) leaves the response loop (-166.7 ps at SS) as the worst setup path and a hold miss of -220.2 ps at a far clock leaf, which splitting clock gates by span removes (top17: -5.1 ps at the start of the hold repair, and setup left on the response loop alone, `runs/top-route-5.rst`). The RTL is now frozen at a600e90, which mends six faults seen at the ports (below); it has not been laid out yet, so no layout figure in this README is of the frozen RTL. Its copy level (copy-18, `runs/copy-18.rst`) routed to no violation after 28 passes with setup -72.3 ps at its global route stage; its final stage, views and sign-off and the top on it are not run yet. Every item that needs a finished layout stands open in `signoff/pending`. The figures of the earlier flat implementation (run-1, `runs/route-3.rst`) are kept in `runs/` as history; they do not describe what this commit builds.

![The routed top (runs/top-route-2.rst, top12): copies A (south) and B (north) and the ten macros grey, fault unit green, write buffer orange, AXI port yellow, registers purple, DFI outputs and deskew cyan, lanes pink, the global route's overflowed gcells red at copy B's west edge](runs/top-route-2.png)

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
| `bash .ci/run` | the test command: installs packages, then `make ci` (21.7 minutes from a clean clone of 1bdde5f with an empty HOME, beside a detailed route; 37.6 minutes for 54f66e7) |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` (16 minutes) beside the flows: the copy through global placement (19 minutes) and its placed abstract, then the copy's `signoff run --early` and floorplan check on that placement beside the top on the abstract through placement (16 minutes) with its early check and floorplan check |
| `make copy-synth` ... `make copy-final`, `make copy-views` | the copy level (`flow/copy/config.mk`) into `build/copy`, and its LEF, Liberty at SS, TT and FF, netlists, SPEF and GDS into `build/copy/views` |
| `make copy-signoff` | `signoff run signoff/ddrc_copy.toml` on the routed copy |
| `make` | the top's flow to GDS on the copy's views, and the hand-off views |
| `make signoff` | `signoff run signoff/ddrc.toml` and the project's own scripts |
| `make model` | Rumur on both protocol models (outside CI) |

## Hand-off views

`make views` writes the views for chip integration, one folder per level with its own manifest: `build/views/ddrc_copy` from the routed copy and `build/views/ddrc` from the routed top, whose timing models are written on the copy's. Each folder holds the GDS, the LEF, Liberty at SS and FF (one corner per OpenROAD session, from the functional SDC without `set_driving_cell`), netlists with and without supplies, sign-off's SPEF at SS and FF, and the SDC of both modes. The manifest gives each file's source database and the commit of the checkout. The target reads each level's sign-off export and extraction, so it runs after `make copy-signoff` and `make signoff`, and it stops on a missing input. `make views VIEWS_UNROUTED=1` is a trial on placed databases, with no GDS and no SPEF. So far the views have run only that way, on the CI databases of both levels. What chip integration needs to place and connect the block is in `doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit a600e90. Against 0f5cb72 it mends six faults seen at the ports, each with a bench case written from the specification that failed on 0f5cb72 and passes on a600e90 (`runs/ports-1.rst`):

| Fault on 0f5cb72 | Mend | Bench case |
|---|---|---|
| A flush or hold rail inverted for one cycle under partial writes or reads stopped the block | a flush keeps a merging record's written halves, RX frees ignore hold, a copy takes a flush only together with hold | `upsets`, 26 point-12 cases |
| `dfi_phyupd_ack` rose while lanes still owed read words | the update drain also waits for the deskew's pending reads, at most 64 cycles after the delay lines empty | `lanes`, ten PHY updates |
| Two ACTs of one bank inside tRC across a TIMING0 write | PRE to ACT keeps the larger `t_rp` until `t_rp` has been steady for 256 cycles | `regs`, TIMING0 writes under traffic |
| All-bank refresh at a 301-cycle interval answered nothing | the PREab and REFab sequence waits for an empty queue or four owed, and no ACT is issued just before | `backpressure`, last case |
| A partial write waited for R | four RX slots are kept from plain reads, a landed merge behind a read that waits for R is merged out of order | `backpressure`, first case |
| Same-bank refresh on the bank index that a stream enters next | that index is skipped while requests are queued, and refresh row commands give way to a ready ACT | `workload`, streams from 0x022024000 and 0x147C74000 |

On a600e90 lock, design, bench (19 of 19 items), coverage (99.78% of lines, 99.63% of branches) and mutants (29 of 30, 19 of 20, the same two survivors as before) pass. The partial-write mend is bounded: with R held, at least four partial bursts are written, and a later one can wait until `axi_rready` rises. A retire lost in a command word that a compare mismatch cancels (protocol model finding P3) can still leave a log entry that is replayed with another burst's data; it showed once in the `faults` run while the mends were merged and is open.

The freeze before it was 0f5cb72. Against the freeze before it (2ea1ca5) it changes only the R queue of `ddrc_axi_port`: `axi_rready` reaches only the head's gate enable and the queue's pointers, which took the R queue's setup misses at the top's tree from 370 endpoints to 11 with the same function (`runs/rqueue-1.rst`). On 0f5cb72 lock, design, bench (19 of 19 items), coverage and mutants pass, with the same two survivors at the top as before. The freeze at 2ea1ca5 holds the changes that the two levels and the open review items needed, each with the bench run that failed before it and passes after it (`upsets`, injection points 8 to 15 of `doc/interface.rst`): the copy's scan ports and no parameter override (`ddrc_copy` is one block for both instances), every copy output from a flop, the configuration with its check bits corrected inside each copy, the recovery, accept, response and event controls as two rails into the copies (P1), captured AW, AR and W entries reloaded from the other copy when their parity fails (C3), and the retry log's read index and pipeline voted with its slot match on corrected bits (W1, W2). W3 was closed by extending the protocol model, not the RTL. The earlier freeze was bfcae9e, whose RTL the flat run-1 used.

## Status

Figures come from the run and commit named in each row. Targets are the customer's. Paths through the register file macros rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| Sequential workload, 100 x cycles per burst | <= 200 | 200, and 200.00 on the streams from 0x022024000 (writes) and 0x147C74000 (reads, lanes up to two cycles apart) | bench `workload`, a600e90 |
| Read latency, last lane word to first R beat | <= 12 cycles | 11 | bench `latency`, a600e90 |
| Bench runs | all pass | 11 of 11 (19 items), 38.7 s of simulation together | `signoff --only bench`, a600e90 |
| Lane run, 40,000 cycles | phases over a core period, lanes up to two cycles apart, no lost, repeated or misaligned beat, no overflow | on the RTL: every lane swept 1,249 to 3,747 ps (at least 1.06 periods), worst lane skew 2,313 ps (1.97 cycles), 8,374 bursts and 19,472 R beats checked, no overflow, seeds 1 to 10 pass. On the top's synthesized netlist (copies from their RTL): passes from seeds 1 to 3 and all ones, worst skew 2,315 ps (1.97 cycles), 8,483 to 8,571 bursts, no overflow. The routed netlist not yet | bench `lanes`, ba6f3c9; gatesim on the synthesized top of aec92ce's flow (`runs/lanes-1.rst`) |
| Coverage, lines / branches | >= 90% | 99.78% / 99.63% | `signoff --only coverage`, a600e90 |
| Mutants | 26 of 30, 14 of 20 caught | 29 of 30, 19 of 20 (survivors in the voted retry log and the queue write flag, below) | `signoff --only mutants`, a600e90 and 0f5cb72; the same on the testbench of 60ec5af (`runs/copy-func-1.rst`) |
| rtl check (netlist against RTL) | proved | 35,544 of 35,553 registers proved, 9 on 64 random runs, no difference | synthesized flat netlist, 9ab3df5 (`runs/rtl-1.rst`) |
| Copy: outline | about 255 x 59 um, from the synthesized area | 279.126 x 58.32 um at 60% (8,616 um2 synthesized, 9,548 um2 after scan replacement, 2,885 pins, 12,777 flops) | copy-6 (`runs/copy-6.rst`), 33657f4 |
| Copy: `clk_core` tree | insertion set by its trial | 256.8 ps mean, 276.1 ps latest from the SDC's driver at SS (208 to 252 ps after the pin), ICGx2 in SLVT | copy-5 trial B (`runs/copy-5.rst`), d5830e9 |
| Copy: global routing overflow | 0 | 0 at 50.7% usage (M2 71%), with the tree's spacing rules taken off | copy-6, 8dc5cfa |
| Copy: detailed routing | 0 violations | 0 after 28 passes on the frozen RTL (43,986 after the first; 86 min at eight threads); copy-14: 0 after 30 passes; copy-16 (response pins moved, reverted): 0 after 9 passes | copy-18, RTL a600e90 (`runs/copy-18.rst`); copy-14, 3900eed (`runs/copy-13.rst`); copy-16, bc832a7 (`runs/copy-16.rst`) |
| Copy: setup / hold, sign-off extraction | met | outputs -127.6 / -76.6 / -47.0 ps at SS / TT / FF (`resp[33]`, 213 outputs at SS), registers and inputs -115.3 ps at SS (W staging into the write data encode, 1,011 endpoints), hold +9.7 ps | copy-18 sign-off, RTL a600e90 (`runs/copy-18.rst`) |
| Copy: mutants | 26 of 30, 14 of 20 caught | 27 of 30, 18 of 20 | `signoff --only mutants` on the copy, testbench of 60ec5af (`runs/copy-func-1.rst`) |
| Copy: gatesim | every start passes | 18 of 20: `faults` fails from seed 3 on the synthesized and the final netlist, and the RTL fails the same way with the same arguments (a WR with another burst's check bits, the open retire case of protocol model finding P3) | copy-18 sign-off (`runs/copy-18.rst`) |
| Copy: rtl check | proved | passes on the routed netlist (5 of 5 items) | copy-18 sign-off |
| Copy: sign-off | SIGNOFF PASS | SIGNOFF FAIL, not signed off: 22 checks pass (routing, LVS, DRC, IR, equivalence, rtl, mutants, sdc among them); failed are gatesim (above) and clocks (7 clock pins over 60 ps at TT, worst 82.6 ps); open are slack (above) and electrical (1 slew pin, 366 ps at SS); figures recorded (power 20.8 mW, die 16,477 um2) | copy-18, RTL a600e90, recorded at eae7d57 (`runs/copy-18.rst`) |
| Top: die area | <= 54,000 um2 | 59,431 um2 at 52% on the frozen RTL (core 402.5 x 144.7 um) | CI flow, 2ea1ca5; floorplan check on top-tree-1 |
| Top: band / channel density after placement | <= 60% | 37.4% / 45.7% | top-trial-1 |
| Top: global routing overflow | 0 | 128 after 30 rounds on the routed copy's views (34.01% usage, 71 inside the copies near their west edges); 22 on copy-13's tree abstract | top13b/top13d, caa680d..928888b (`runs/top-route-3.rst`); top12, 9246ac3 (`runs/top-route-2.rst`) |
| Top: global routing overflow, flow of a1e5b1e | 0 | 14 after 30 rounds (first route, no repair) on the copy's tree abstract; 13 on top13d's tree (top14, its repair lost); 30,482 with the copy's response pins moved (reverted) | top-pins-base, top14 (54e366f), top-pins-trial (`runs/copy-16.rst`, `runs/top-route-4.rst`) |
| Top: hold after the tree | met | +15.0 ps (the repair's margin) with 1,272 hold buffers, from -54.9 ps (placement estimates, routed copy-13's views); top12: +15.0 ps with 1,179 | top13, caa680d; top12, 9246ac3 |
| Top: setup at the global route | met | -378.4 ps at SS at `u_copy_b/resp_taken` after the stage's setup repair (64 endpoints, TNS -2.6 ns), the response loop (flow estimates) | top13d, 928888b (`runs/top-route-3.rst`) |
| Top: after the global route stage, RTL of 0f5cb72 | met, 0 overflow | setup -166.7 ps at SS on the response loop (87 endpoints, TNS -4.8 ns; the R queue no longer fails); hold -220.2 ps at FF at a register 93 um from the leaf of its unsplit clock gate; 1 overflowed gcell. On the RTL of 2ea1ca5 (top15): -259.7 ps, 242 endpoints, TNS -13.5 ns, hold -37.6 ps, 10 overflowed gcells | top16 and top15 on a1e5b1e's flow (`runs/top-route-5.rst`) |
| Top: clock leaves | no leaf reaching across the block | clock gates are also split when their registers span more than 40 um: at top16's tree the clock nets reaching 60 um or more fall from 48 to 11 (the trunk's feeds, the copies' clock and one leaf) | span trial, 7ffc7d8 (`runs/top-route-5.rst`) |
| Flat `clk_core` insertion / skew | 350 / 80 ps | estimated at placement on the trunk: 389 ps latest (95th percentile 353 ps) and 79 ps; top registers 324 to 389 ps, copy pins 102 ps, copy registers 310 to 354 ps | top-tree-1, trial 4, 450bf74 |
| Top: sign-off | SIGNOFF PASS | SIGNOFF FAIL, 16 checks passed. First run on a routed top: setup -803.1 ps at SS (unrepaired long wires), hold -216.7 ps, 749 slew pins, 3 LVS shorts from 12 router markers at the copies' edges, IR VSS 110.2% at one cell the grid does not reach, clock slew 1 ns on a shorted leaf, the copies' outputs taken as asynchronous by the crossing check (19 tied outputs each, now listed as static; crossings then passes on top12), gatesim passes on the routed netlist except `upsets` from seed 2 (the open P1 item); the project's own checks failed their fault runs because the faults named too few built files (now all named, not yet rerun); drc (123 of 615 windows), mutants, bench, coverage, equiv, rtl, grid, power, sdc pass | top-route-2 (top12), 9246ac3 |
| Gray report, lanes on the routed netlist, flat clock script on extraction, views of the top | | not run on two levels | |

Closed: the two-level RTL changes above with their bench runs, the rtl check's failing registers (flop names of mapped arrays, `runs/rtl-1.rst`), the copy level's flow through detailed routing on the frozen RTL with its constraints, budgets and grid (no router violation; routing, LVS and DRC pass, `runs/copy-8.rst`), the lane run's sweep, skew and fill on the RTL and on the top's synthesized netlist (`runs/lanes-1.rst`), the copy's gatesim on its synthesized netlist (a bench power-on fault, `runs/copy-func-1.rst`) and on the repaired netlist that copy-10 is routed from, and its mutant bar, the top's floorplan and `clk_core` trunk with their checks, the register files' clock at the top (hold -201.7 to -67.4 ps before repair, `runs/top-route-1.rst`), the R queue off `axi_rready`'s path (`runs/rqueue-1.rst`), and CI on both levels. Review findings C3, W1, W2 and W3 are closed; P1 is built with the limits written in `doc/design_review.rst`; P2 to P5 are open until both levels are routed.

Open, each with its row in `signoff/pending`: the copy's output setup and slew on the response outputs' long wires and its setup at SS on inputs and registers (`runs/copy-13.rst`: copy-14, which keeps every buffer in the global route's setup repair and repairs long wires after it, reads -127.6 ps on the outputs and 209 slew pins at SS; the response pins lie at x 138 to 242 um and the read data pins at x 1 to 58 um of the copy's edge, so each response data bit crosses about 125 um; moving the response pins beside the read data pins was tried in copy-16 and reverted, because the top's global route then overflowed 30,482 times, `runs/copy-16.rst`), and the top's routing, timing, electrical, LVS, clocks and IR items from its first routed run (`runs/top-route-2.rst`); the die area and aspect ratio, which the frozen RTL at 52% puts at 59,431 um2 (402.5 x 144.7 um core, 2.78:1) against 54,000 um2 and about 2.5:1; the flat `clk_core` insertion, estimated at 389 ps (95th percentile 353 ps) on the trunk against 350 ps, because the far west slices sit five trunk stages from the port; setup on the loop from the copies' responses through the response compare back into their `resp_taken` (-312.0 ps at the top after its tree on the routed copy's views, -183 ps on the abstract, -166.7 ps after top16's global route stage), which the frozen RTL closes without a register; hold at the gated trees' far leaves after the global route (top16 -220.2 ps), for which the clock gates are now split by span, not yet through a global route. An upset on the stopped, request accept, response taken or replay rail is detected but stops the block (a persistent fault), because recovery does not resynchronize the front ends; the fault unit's sequencer state, the retry log's arrival-order list and allocation stage, and the W strobes are still single points of failure (`doc/design_review.rst`, P1 and W rows). The retry log's assertions judge the flops before any reset has reached them, so the bench holds `test_mode` for the first five edges at power-on; the RTL's checks would need a reset-seen qualifier to hold from any power-up state (`runs/copy-func-1.rst`). A lane word lost by the PHY raises no lane fault: the lane stays a word behind and later reads return SLVERR, which the bench catches but the block does not recover from by itself (`runs/lanes-1.rst`). The copy's east-west cut (about 2,100 nets across its middle, most of them the command unit's) limits its routing and its output timing (`runs/copy-7.rst`, `runs/copy-9.rst`). CI took 37.6 minutes from a clean clone of 54f66e7 with an empty HOME beside the copy's detailed route (21.8 minutes for c149882 beside two global routes), against the aim of 20: the copy's synthesis and global placement (19 minutes) and then the top's chain to placement (16 minutes) run in order, since the top reads the copy's abstract; an abstract from the copy's first global placement stopped the top's placement (RSZ-2008). The top's gate-level run of `upsets` fails from seed 2 on its synthesized netlist, the open P1 item.

Open on the frozen RTL (a600e90), each listed in `signoff/pending` under `design_review.P1` or `interface.axi_r_held` and in `runs/ports-1.rst`: a partial write waits for R once four partial bursts or scrubs are in flight with `axi_rready` low, because the RX slots are used in ring order; a retire in a command word that a compare mismatch cancels is lost for the log (finding P3), and the replay can then write another burst's data; a few states can still change in one copy alone under a one-rail flush or hold in narrow windows (`doc/microarchitecture.rst`, Two-rail controls); the PHY update ack can rise with words owed once 64 cycles have passed after the delay lines emptied, if a lane never returns them, and no bench run reaches that bound; at an all-bank refresh interval close to `t_rfc_ab` the block answers about three requests per interval; after some stalls a write stream settles at 2.5 cycles per burst, so the workload figure depends on the traffic before it (the new stream cases start after a core reset to keep this apart; not diagnosed); the drain before a recovery's flush waits a fixed 64 cycles, so a PREab after it could break tRAS or tWR programmed above that (found by reading the RTL, not run). The four-state reset check judges all 42 control outputs and fails with the flop behind `axi_awready` opened (`runs/reset-check-1.rst`); its `rtl` mode does not build in Icarus 13.

On the testbench of 60ec5af the bars hold with these survivors, each with its reason in `runs/copy-func-1.rst`. At the top one survives each draw: a voted copy of the retry log's corrected entry stuck at 1 (masked by the vote; a replayed chain with a point-14 injection did not show it) and the write-flag term of copy B's queue, which no port shows because the front end never sets the partial or scrub flag without the write flag. In the copy three survive the full draw (the B table's free flag, a W staging mend byte and a check bit of the configuration corrector, as before) and two the control draw: a wait timer's constant, which is equivalent, and the FIXED burst test of the read splitter, which only a burst longer than AXI4 allows reaches.
