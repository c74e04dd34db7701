# Coesite-DDRC

Coesite-DDRC is a lockstep DDR5 ECC subchannel controller for an automotive SoC: a 256-bit AXI4 slave with 8-bit IDs and out-of-order reads, a DFI 5.0 interface at 1:4 to the PHY, five byte lanes (four data, one ECC) on their own read clocks, and a duplicated command unit and datapath whose outputs are compared before anything reaches the DRAM. A mismatch blocks the write, precharges the banks, resynchronizes the copies and replays from an ECC-protected retry log. The block is `ddrc` in ASAP7 at 850 MHz with ten SRAM macros, built in two levels: the lockstep copy `ddrc_copy` is hardened once and placed twice (`u_copy_a` at R0, `u_copy_b` mirrored about the compare channel between them).

The design is **not signed off**. This commit holds the specification, the RTL (frozen again after the two-level changes, see below), the testbench, the protocol models, the flows of both levels and their checks. The copy level was taken, on the RTL before the freeze, through the first pass of detailed routing to a GDS and a sign-off run (SIGNOFF FAIL, `runs/copy-4.rst`); on the frozen RTL it has run through placement only (in CI). The top has been placed, given its clock tree and globally routed only on a placed abstract of the copy, and its global route does not converge yet (`runs/top-trial-1.rst`). Every item that needs a finished layout stands open in `signoff/pending`. The figures of the earlier flat implementation (run-1, `runs/route-3.rst`) are kept in `runs/` as history; they do not describe what this commit builds.

![Trial placement of the top on the copy's placed abstract (runs/top-trial-1.rst): copies A (south) and B (north) as grey blocks around the compare channel, fault unit green, write buffer orange, AXI ports yellow, registers purple, DFI outputs cyan, lanes pink, WB (north) and RX (south) macros grey](runs/top-trial-1.png)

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
| `bash .ci/run` | the test command: installs packages, then `make ci` (about 35 minutes from a clean clone: the bench with coverage and mutants took 13 minutes beside 31 minutes of flow at 8 threads) |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` beside the flows: the copy through placement with `signoff run --early` and its floorplan check, the copy's placed abstract, and the top on that abstract through placement with its early check and floorplan check |
| `make copy-synth` ... `make copy-final`, `make copy-views` | the copy level (`flow/copy/config.mk`) into `build/copy`, and its LEF, Liberty at SS, TT and FF, netlists, SPEF and GDS into `build/copy/views` |
| `make copy-signoff` | `signoff run signoff/ddrc_copy.toml` on the routed copy |
| `make` | the top's flow to GDS on the copy's views, and the hand-off views |
| `make signoff` | `signoff run signoff/ddrc.toml` and the project's own scripts |
| `make model` | Rumur on both protocol models (outside CI) |

## Hand-off views

`make views` writes the views for chip integration, one folder per level with its own manifest: `build/views/ddrc_copy` from the routed copy and `build/views/ddrc` from the routed top, whose timing models are written on the copy's. Each folder holds the GDS, the LEF, Liberty at SS and FF (one corner per OpenROAD session, from the functional SDC without `set_driving_cell`), netlists with and without supplies, sign-off's SPEF at SS and FF, and the SDC of both modes. The manifest gives each file's source database and the commit of the checkout. The target reads each level's sign-off export and extraction, so it runs after `make copy-signoff` and `make signoff`, and it stops on a missing input. `make views VIEWS_UNROUTED=1` is a trial on placed databases, with no GDS and no SPEF. So far the views have run only that way, on the CI databases of both levels. What chip integration needs to place and connect the block is in `doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit 2ea1ca5. It holds the changes that the two levels and the open review items needed, each with the bench run that failed before it and passes after it (`upsets`, injection points 8 to 15 of `doc/interface.rst`): the copy's scan ports and no parameter override (`ddrc_copy` is one block for both instances), every copy output from a flop, the configuration with its check bits corrected inside each copy, the recovery, accept, response and event controls as two rails into the copies (P1), captured AW, AR and W entries reloaded from the other copy when their parity fails (C3), and the retry log's read index and pipeline voted with its slot match on corrected bits (W1, W2). W3 was closed by extending the protocol model, not the RTL. The earlier freeze was bfcae9e, whose RTL the flat run-1 used.

## Status

Figures come from the run and commit named in each row. Targets are the customer's. Paths through the register file macros rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| Sequential workload, 100 x cycles per burst | <= 200 | 200 | bench `workload`, 2ea1ca5 |
| Read latency, last lane word to first R beat | <= 12 cycles | 11 | bench `latency`, 2ea1ca5 |
| Bench runs | all pass | 11 of 11 (19 items) | `signoff --only bench`, 2ea1ca5 |
| Coverage, lines / branches | >= 90% | 99.77% / 99.42% | `signoff --only coverage`, 2ea1ca5 |
| Mutants | 26 of 30, 14 of 20 caught | 28 of 30, 18 of 20 (survivors in the voted retry log, the W staging rewrite and the queue write flag, below) | `signoff --only mutants`, 2ea1ca5 |
| rtl check (netlist against RTL) | proved | 35,544 of 35,553 registers proved, 9 on 64 random runs, no difference | synthesized flat netlist, 9ab3df5 (`runs/rtl-1.rst`) |
| Copy: outline | about 255 x 59 um | 250.2 x 58.32 um at 60% on the RTL of 96c6328; 279.1 x 58.32 um at 60% on the frozen RTL (2,885 pins, 12,777 flops) | copy-1 (`runs/copy-1.rst`); CI flow, 2ea1ca5 |
| Copy: `clk_core` tree | insertion set by its trial | 268.0 ps mean, 288.6 ps latest, 63.7 ps skew at SS | copy-1, RTL of 96c6328 |
| Copy: global routing overflow | 0 | 0 at 47.2% usage | copy-2 (`runs/copy-2.rst`) |
| Copy: detailed routing | 0 violations | 36,789 after the first pass (58 min at 8 threads) | copy-3 (`runs/copy-3.rst`) |
| Copy: sign-off on that routing | SIGNOFF PASS | FAIL: routing, slack (setup -239.8 ps at SS, hold -1.5 ps at FF), electrical (477 slew), drc, lvs (1,434 shorts), mutants (25 of 30), gatesim (2 of 4 starts); 13 checks pass, among them ir (0.21% VDD, 0.20% VSS at 17.2 mW against 0.5%), power, clocks, equiv, rtl, crossings, coverage | copy-4 (`runs/copy-4.rst`), RTL of 96c6328 |
| Top: die area | <= 54,000 um2 | 53,347 um2 on the RTL of cb68fea; 59,431 um2 at 52% on the frozen RTL (core 402.5 x 144.7 um) | top-trial-1 (`runs/top-trial-1.rst`); CI flow, 2ea1ca5 |
| Top: band / channel density after placement | <= 60% | 37.4% / 45.7% | top-trial-1 |
| Top: global routing overflow | 0 | not converged (15,001 to 26,172 overflow, stopped) | top-trial-1 |
| Flat `clk_core` insertion / skew | 350 / 80 ps | not measured on two levels; top registers 405 ps mean on the trial, copy tree 289 ps latest | top-trial-1, copy-1 |
| Everything that needs a routed layout (setup and hold extracted, DRC, LVS, IR, electrical, clocks, Gray report, scan through the routed chains, views) | | not run on two levels | |

Closed: the two-level RTL changes above with their bench runs, the rtl check's failing registers (flop names of mapped arrays, `runs/rtl-1.rst`), the copy level's flow through global routing with its constraints, budgets and grid, the top's floorplan on the copy's abstract with its checks, and CI on both levels. Review findings C3, W1, W2 and W3 are closed; P1 is built with the limits written in `doc/design_review.rst`; P2 to P5 are open until both levels are routed.

Open, each with its row in `signoff/pending`: the copy's rerun on the frozen RTL, detailed routing beyond the first pass, extraction and the full sign-off of both levels; the die area and aspect ratio, which the frozen RTL at 52% puts at 59,431 um2 (402.5 x 144.7 um core, 2.78:1) against 54,000 um2 and about 2.5:1; the top's global route (the copy's pins do not stand over the top's units they meet, and only the channel and band carry wires east to west, `runs/top-trial-1.rst`); the flat `clk_core` insertion, which is over 350 ps on the trial (top registers 405 ps, copy tree 289 ps latest); the top's grid and IR drop. An upset on the stopped, request accept, response taken or replay rail is detected but stops the block (a persistent fault), because recovery does not resynchronize the front ends; the fault unit's sequencer state, the retry log's arrival-order list and allocation stage, and the W strobes are still single points of failure (`doc/design_review.rst`, P1 and W rows).

Four mutants survive the bench at 2ea1ca5, within the bars: one of the three voted copies of the retry log's corrected entry stuck at 1 (masked by the vote, as designed; a point-14 injection into that copy during a replay would show it), the W staging byte rewrite's slot compare stuck at 1 in copy B (two draws of the same place), and bit 369 of copy B's queue entries stuck at 0 in the write-flag term, which no port shows because the front end never sets the partial or scrub flag without the write flag.
