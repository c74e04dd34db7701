# Coesite-DDRC

Coesite-DDRC is a lockstep DDR5 ECC subchannel controller for an automotive SoC: a 256-bit AXI4 slave with 8-bit IDs and out-of-order reads, a DFI 5.0 interface at 1:4 to the PHY, five byte lanes (four data, one ECC) on their own read clocks, and a duplicated command unit and datapath whose outputs are compared before anything reaches the DRAM. A mismatch blocks the write, precharges the banks, resynchronizes the copies and replays from an ECC-protected retry log. The block is `ddrc` in ASAP7 at 850 MHz with ten SRAM macros, built in two levels: the lockstep copy `ddrc_copy` is hardened once and placed twice (`u_copy_a` at R0, `u_copy_b` mirrored about the compare channel between them).

The design is **not signed off**. This commit holds the specification, the RTL of record (below), the testbench, the protocol models, the flows of both levels and their checks. The RTL of record (dd2a221) adds to the RTL of 6fdf1cb a mend of read streams that start into a bank index with open rows (`runs/ports-5.rst`). Both levels were laid out on 6fdf1cb's RTL: the copy as copy-19 and the top, on copy-19's views, as top20. The mend changes the command unit, which is inside both copies, so neither layout is of the RTL of record. Its layout, `make signoff` from a clean checkout of dd2a221 (make-signoff-2, `runs/make-signoff-2.rst`), started at 16:18 UTC and had not finished at this commit: the copy routed to no violation after 10 passes (300.564 x 58.32 um) and its sign-off gave SIGNOFF OPEN ddrc_copy (22 passed; slack at -149.2 ps, clocks and electrical open), and the top's global route stage overflowed 3,819 times, most of them over the copies' west 26 um, which have no horizontal capacity for the top (make-signoff-1 on 6fdf1cb: 80), leaving setup at -463.8 ps; its detailed route was stopped by this commit's landing in its seventh pass, with 5,789 violations after the sixth (top20: 95), and the top's sign-off has not run. Layout and sign-off figures below are top20's and copy-19's unless a row names top18 (RTL a600e90, copy-18's views).

- The copy level (copy-19, `runs/copy-19.rst`, RTL of 6fdf1cb) routed to no violation after 9 passes. Its sign-off passes 19 checks, among them routing, LVS, DRC, IR, equivalence and rtl. Slack is open at -115.1 ps at SS on the response outputs, whose registers stand far from their pins, and -88.4 ps on registers, electrical at 7 slew pins at SS, and clocks at 8 clock pins over 60 ps at TT. Its bench, coverage, mutants and gate-level runs failed in that run on a stale bench list of the copy. Run again on the same layout with the list mended, bench, coverage and the gate-level runs pass, and with two backpressure cases added (96cca11) mutants pass at 27 of 30.
- The top (top20, `runs/top-route-7.rst`, RTL 6fdf1cb, flow of 15b9880) ran on copy-19's views through the final stage, with the core's M5 stripe pair at the copies' west edges removed, `test_mode` free in the flow and the copy's abstract leaving its west 1.08 um open on M6. Its global route stage left 37 congested gcells, 9 of them at the copies' west edge (82 on top18) and 28 in a new column at x 340 to 356 um over both copies. The detailed route ended after 30 passes with 4 M6 shorts on one net, `u_wbuf/net20402`, on copy B's supply straps just inside its west edge, which sign-off reads as one LVS short from VDD to VSS through that net; an ECO route of the net left the same four. Its sign-off with --record (`runs/top-route-7.rst`) passes 19 checks, among them DRC, equivalence, rtl, bench, coverage, mutants, power, crossings and grid, and leaves open slack, routing, LVS, IR, clocks, electrical, levels, goals and faults (the flat timing case fails on the design's own slack); gatesim and macros failed only on pending rows that nothing failed under any more, which are now removed.
- Against top18, setup at SS went from -351.4 to -287.1 ps and is met at TT, the macros check passes now that the routed master and the copy's abstract agree on M6, the `test_mode` net no longer leads the slew list, and the gate-level runs pass. Hold is now missed by 80.8 ps at FF on a scan hop between two AXI port flops whose clocks arrive 142 ps apart, clock slew and port skew got worse (169 clock pins over 60 ps at TT, port skew 104 ps), and the VDD drop rose to 2.11% among the lanes' register files.
- The response loop (the copies' responses through the response compare back into their `resp_taken`) decides the clock. The copy's own arcs take 982 ps of the 1,141 ps of the cycle, so the loop cannot close at 850 MHz while `resp_taken` returns into the copies in the cycle of the response. Moving the copy's response pins beside its read data pins (copy-16, `runs/copy-16.rst`) cut the loop at the top's tree from -189.4 to -48.2 ps but made the top's global route overflow 30,482 times, so that order was reverted.
- `make signoff` from a clean checkout (make-signoff-1, `runs/make-signoff-1.rst`, fdfad5d, at eight threads) routes the copy again, whose route had stopped at its start before fdfad5d. The copy's flow, views and sign-off gave copy-19's figures again (SIGNOFF OPEN ddrc_copy: 22 passed; slack, clocks and electrical open; every recorded figure equal), and the top's flow matched top20 at each stage read (1,308 hold buffers at the tree, 80 overflow, the same setup and hold after the global route stage, the same 4 M6 shorts after 30 passes, 896,205 um of wire). The top's sign-off on that database gave SIGNOFF OPEN ddrc (20 passed; routing, IR, LVS, slack, clocks, electrical, levels, goals and faults open, with top20's figures), and `levels` now fails only on the copy's OPEN. In `make checks`, utilization, copies, Gray, scan and reset pass. Flat timing and clocks first failed on unannotated parasitics, because the flat sessions changed the network's divider while reading the top's extraction. With `scripts/flat_sta.tcl` mended they fail on the design's own figures (func SS setup -297.5 ps, `clk_core` insertion 497.3 ps at SS against 350 ps), which stand in `signoff/pending`.

Every item that needs a finished layout stands open in `signoff/pending`. The earlier top runs (top12 to top18) and copy runs are recorded in `runs/`. The figures of the earlier flat implementation (run-1, `runs/route-3.rst`) are kept there as history and do not describe what this commit builds.

![The top of 6fdf1cb's RTL after its final stage (runs/top-route-7.rst, top20): copies A (south) and B (north) and the ten macros grey, fault unit green, write buffer orange, AXI port yellow, registers purple, DFI outputs and deskew cyan, lanes pink, the global route stage's 37 congested gcells red, at the copies' west edge and in a column at x 340 to 356 um](runs/top-route-7.png)

![copy-19 after its final stage (runs/copy-19.rst): command unit red, datapath blue, front end green, configuration purple, clock tree white, hold buffers orange](runs/copy-19.png)

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, budgets and size.
- `doc/interface.rst`: ports, registers, ordering rules and DDR5/DFI timing, enough to verify the block from.
- `doc/microarchitecture.rst`: how the units talk to each other, cycle by cycle.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/protocol_models.rst`: the Murphi models of the replay and ordering rules and what they found.
- `doc/integration.rst`: what chip integration needs to place and connect the block, and its known misses.
- `runs/`: a record of each run that decided something, with pictures and report excerpts, and `runs/signoff.csv` with the figures that sign-off recorded.

## Tools

The machine's `signoff` command (1.6d) is the sign-off, and only its SIGNOFF PASS signs the block off. The build also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and, for `make model`, Rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` (22.3 minutes from a clean clone of cf50482 with an empty HOME, beside the end of the top's global route stage and the start of its detailed route; 21.9 minutes for feaf430 beside the copy's global route and detailed route) |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` beside the flows: the copy through global placement and its placed abstract, then the copy's `signoff run --early` and floorplan check on that placement beside the top on the abstract through placement with its early check and floorplan check |
| `make copy-synth` ... `make copy-final`, `make copy-views` | the copy level (`flow/copy/config.mk`) into `build/copy`, and its LEF, Liberty at SS, TT and FF, netlists, SPEF and GDS into `build/copy/views`, written again only when the copy's GDS is newer than `build/copy/views/manifest.txt` (remove that file after a change to the copy's SDC or to the scripts that write the views) |
| `make copy-signoff` | `signoff run signoff/ddrc_copy.toml` on the routed copy |
| `make` | the copy's views (`make copy-views`), then the top's flow to GDS on them (`make cts`, `make grt`, `make route` and `make final` run single stages into `FLOW_BUILD`; the detailed route at both levels stops after `DDRC_ROUTE_END_ITER` passes, 30 by default, as in the recorded runs) |
| `make signoff` | both levels from a clean checkout: `make copy-views`, then `make copy-signoff` beside the top's flow to GDS, then `signoff run signoff/ddrc.toml` and the project's own checks (`make checks`); a failing sign-off does not stop the other level's, and the target fails at the end if any part failed. At eight threads the chain took about 7.2 hours in make-signoff-1 (`runs/make-signoff-1.rst`): the copy's flow 1 h 45 min, the top's 3 h 42 min with the copy's sign-off beside it, the top's sign-off 66 minutes and `make checks` 24 minutes |
| `make views` | the hand-off views of both levels (below) |
| `make model` | Rumur on both protocol models (outside CI) |

Two ECO stages stay in the tree outside the chain to the GDS and outside CI. `make copy-eco` (`flow/copy/eco.tcl`, `flow/copy/eco_route.tcl`) repairs timing on the routed copy and routes it again; it ran at 7defec7 and 2236de9 on copy-10 and copy-11 (`runs/copy-10.rst`), and copy-19 was routed without it. `make route-eco` (`flow/route_eco.tcl`) routes again the nets that the top's detailed route left with markers; it ran at a2192f4 on top20 and left the same four markers (`runs/top-route-7.rst`).

## Hand-off views

`make views` writes the views for chip integration, one folder per level with its own manifest: `build/views/ddrc_copy` from the routed copy and `build/views/ddrc` from the routed top, whose timing models are written on the copy's. Each folder holds the GDS, the LEF, Liberty at SS and FF (one corner per OpenROAD session, from the functional SDC without `set_driving_cell`), netlists with and without supplies, sign-off's SPEF at SS and FF, and the SDC of both modes. The copy's LEF leaves its west 1.08 um open on M6, as the top's routed master does. The manifest gives each file's source database and the commit of the checkout. The target reads each level's sign-off export and extraction, so it runs after `make copy-signoff` and `make signoff`, and it stops on a missing input. `make views VIEWS_UNROUTED=1` is a trial on placed databases, with no GDS and no SPEF.

`make views` ran on the sign-off exports of copy-19 and top20 (5 minutes 20 seconds, on 4f850ef with this commit's Makefile), and each level's folder held every file of its list. The views carry top20's misses (`doc/integration.rst`, Known misses).

## RTL

The RTL of record is dd2a221's. Against 6fdf1cb it mends one fault seen at the ports, with a bench case that fails on 6fdf1cb's RTL (`runs/ports-5.rst`):

| Fault on 6fdf1cb | Mend | Bench case |
|---|---|---|
| A read stream that started 50 to 60 cycles after other traffic, into a bank index whose groups still held other rows, left the data bus idle inside the stream (200.10 and 200.02): a run that began on an idle bus was held for a fixed two cycles, which fits only an index whose banks are all closed | each queue entry counts down the tRCD left on its row, and a run that begins on an idle bus is held until every entry that it reaches (2k + 1 cycles after its first pick, k older entries wanting a CAS) meets tRCD; entries of closed banks count as if their ACT went now, for at most `t_rcd` cycles | `workload`, five streams into open rows (200.10 to 200.88 on 7ba3b12, 200.00 on dd2a221) |

6fdf1cb, the RTL of copy-19 and top20, had mended three faults against 3b8eb97, each with a bench case that was committed before its mend and fails on 3b8eb97 (`runs/ports-3.rst`):

| Fault on 3b8eb97 | Mend | Bench case |
|---|---|---|
| One flipped hold rail under random traffic stopped the block: the copy that was not held moved the R builder's merge search pointer, which no flush cleared | every rollback clears the pointer, and an empty request register loads only while `log_space` is high | `traffic`, hold item at item seed 3011, and the run `traffic +seed=4 +seed_hold=11 +hold_only` |
| A stream after other traffic read 212.89 and 200.20 at two item seeds: a REFsb to the bank index that the stream enters next, and rows left open there | the index after that of the newest request, once it is in the last 16 columns of its index, is kept out of the REFsb target until four are owed, and its idle open banks are precharged | `traffic`, streams item at item seeds 72 and 32 |
| A switch to all-bank refresh issued its PREab while a REFsb was pending, and a recovery's PREab could fall inside a REFsb's tRFCsb | the PREab waits for the same `refab_ok` as the REFab | `backpressure`, eight switches around a REFsb pick; the PHY model checks tRFCsb against PREab and REFab |

Against a600e90, 3b8eb97 had mended four faults seen at the ports, each with a bench case that failed on a33e62b (the same RTL as a600e90), and added a twelfth bench run, `traffic`, written from the specification and the faults' descriptions without reading the RTL (`runs/ports-2.rst`):

| Fault on a33e62b | Mend | Bench case |
|---|---|---|
| A one-rail hold in the cycle of a refresh pick stopped the block: the copy that was not held counted its cancelled REFsb or REFab | the owed count, same-bank round and tRFCsb and tRFC1 timers follow a two-rail `refresh_sent` event from the DFI output; the flush clears the last CAS bank index | `upsets`, six refresh cases |
| A flush or hold rail wrong in the flush cycle kept one copy from flushing | the fault unit repeats the flush once when the rails disagree in its cycle | `upsets`, eight recovery rail cases |
| A retire in a command word that the compare cancelled was lost, and the replay wrote another burst's data (finding P3) | a merge that writes nothing passes the write data compare as a half marked skip, and the front end and the log act on the write buffer's report of it | `upsets`, eight skip cases |
| A partial write could not complete while `axi_rready` was low | RX slots are taken and freed in any order: the deskew keeps each RD's slot in RD order and each lane writes its burst there | `backpressure`, three rounds of reads and partial writes under held R |
| A sequential stream after other traffic took 215 to 246 (100 times cycles per burst) against 200 | a full write that meets a running plan is planned for the next cycle; a same-bank refresh rule for the stream's next index, which 6fdf1cb replaced (above) | `workload`, streams after random traffic |

The freeze before 3b8eb97 was a600e90, which mended six faults seen at the ports against 0f5cb72 (`runs/ports-1.rst`): the first mends of the one-rail flush and hold, the PHY update ack, tRC across a TIMING0 write, all-bank refresh at a short interval, a bounded mend of partial writes under held R, and same-bank refresh on a stream's next bank index. The freeze before that was 0f5cb72. Against the freeze before it (2ea1ca5) it changes only the R queue of `ddrc_axi_port`: `axi_rready` reaches only the head's gate enable and the queue's pointers, which took the R queue's setup misses at the top's tree from 370 endpoints to 11 with the same function (`runs/rqueue-1.rst`). On 0f5cb72 lock, design, bench (19 of 19 items), coverage and mutants pass, with the same two survivors at the top as before. The freeze at 2ea1ca5 holds the changes that the two levels and the open review items needed, each with the bench run that failed before it and passes after it (`upsets`, injection points 8 to 15 of `doc/interface.rst`): the copy's scan ports and no parameter override (`ddrc_copy` is one block for both instances), every copy output from a flop, the configuration with its check bits corrected inside each copy, the recovery, accept, response and event controls as two rails into the copies (P1), captured AW, AR and W entries reloaded from the other copy when their parity fails (C3), and the retry log's read index and pipeline voted with its slot match on corrected bits (W1, W2). W3 was closed by extending the protocol model, not the RTL. The earlier freeze was bfcae9e, whose RTL the flat run-1 used.

## Status

Figures come from the run and commit named in each row. Targets are the customer's. Paths through the register file macros rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| Sequential workload, 100 x cycles per burst | <= 200 | 200; 200.00 on the streams from 0x022024000 (writes) and 0x147C74000 (reads, lanes up to two cycles apart) on the streams after random traffic in `workload` and in `traffic` (item seeds 14, 72 and 32) and on the five streams into open rows in `workload`; the `traffic` streams item at the fault's size (300 random transactions, 64 streams of 4 KB) at stream seeds 1 to 64 reads 200.00 throughout | scratch bench builds of dd2a221 (`runs/ports-5.rst`); on 6fdf1cb, 200.00 except the streams into open rows (200.10 to 200.88) |
| Read latency, last lane word to first R beat | <= 12 cycles | 11 | bench `regs` (its first case), CI on dd2a221; 11 on 6fdf1cb |
| Bench runs | all pass, under 40 s together | 12 of 12 (20 items); 20.5 s of simulation together by the runs' own walltime lines in CI on dd2a221 (the workload run 2.8 s); 39.4 s on 7fc2d7b and 45 s in top20's sign-off beside other runs | `signoff --only bench` in CI, dd2a221; 7fc2d7b (RTL 6fdf1cb); top20 sign-off |
| Lane run, 40,000 cycles | phases over a core period, lanes up to two cycles apart, no lost, repeated or misaligned beat, no overflow | on the RTL: every lane swept 1,249 to 3,747 ps (at least 1.06 periods), worst lane skew 2,313 ps (1.97 cycles), 8,374 bursts and 19,472 R beats checked, no overflow, seeds 1 to 10 pass. On the top's synthesized netlist (copies from their RTL): passes from seeds 1 to 3 and all ones, worst skew 2,315 ps (1.97 cycles), 8,483 to 8,571 bursts, no overflow. The routed netlist not yet | bench `lanes`, ba6f3c9; gatesim on the synthesized top of aec92ce's flow (`runs/lanes-1.rst`) |
| Coverage, lines / branches | >= 90% | 99.71% / 99.55% | `signoff --only coverage` in CI, dd2a221; 99.71% / 99.54% on 7fc2d7b (RTL 6fdf1cb) and in top20's sign-off |
| Mutants | 26 of 30, 14 of 20 caught | 29 of 30, 19 of 20 (survivors in the voted retry log and the queue write flag, below) | `signoff --only mutants` in CI, dd2a221; 7fc2d7b (RTL 6fdf1cb) and top20's sign-off; the same on the testbench of 60ec5af (`runs/copy-func-1.rst`) |
| rtl check (netlist against RTL) | proved | 35,544 of 35,553 registers proved, 9 on 64 random runs, no difference | synthesized flat netlist, 9ab3df5 (`runs/rtl-1.rst`) |
| Copy: outline | about 255 x 59 um, from the synthesized area | 291.114 x 58.32 um (16,978 um2; 13,500 registers, 74,155 placed cells); copy-6 on the freeze of 2ea1ca5: 279.126 x 58.32 um | copy-19 sign-off (`runs/copy-19.rst`); copy-6 (`runs/copy-6.rst`) |
| Copy: `clk_core` tree | insertion set by its trial | 256.8 ps mean, 276.1 ps latest from the SDC's driver at SS (208 to 252 ps after the pin), ICGx2 in SLVT | copy-5 trial B (`runs/copy-5.rst`), d5830e9 |
| Copy: global routing overflow | 0 | 0 at 49.0% usage (M2 69.7%), with the tree's spacing rules taken off | copy-19, RTL 6fdf1cb |
| Copy: detailed routing | 0 violations | 0 after 9 passes (43,316 after the first; 68 min at eight threads); copy-18 on a600e90: 0 after 28 passes | copy-19, RTL 6fdf1cb (`runs/copy-19.rst`); copy-18 (`runs/copy-18.rst`) |
| Copy: setup / hold, sign-off extraction | met | outputs -115.1 / -56.4 / -23.1 ps at SS / TT / FF (`resp[109]`, 244 outputs at SS), registers and inputs -88.4 ps at SS (the front end's request record into the write data encode, 1,608 endpoints), hold +8.6 ps | copy-19 sign-off, RTL 6fdf1cb (`runs/copy-19.rst`) |
| Copy: mutants | 26 of 30, 14 of 20 caught | 27 of 30, 18 of 20: survivors the B table's free flag, a W staging mend byte and a check bit of the configuration corrector (full draw), an expired bank timer's count and the FIXED read split (control draw) | copy's mutant check on copy-19 with the bench of 96cca11 (`runs/copy-19.rst`) |
| Copy: gatesim | every start passes | 18 of 18 runs on the synthesized and the final netlist, from seeds 1 to 3 and all ones (the `faults` failure of copy-18 at seed 3 is gone) | copy's sign-off on copy-19, 5f1e210 |
| Copy: rtl check | proved | passes on the routed netlist (5 of 5 items) | copy-19 sign-off |
| Copy: sign-off | SIGNOFF PASS | not signed off. On copy-19 with --record: 19 checks pass (routing, LVS, DRC, IR, equivalence, rtl, sdc, power among them), slack, electrical and clocks open, and bench, coverage, mutants and gatesim failed on the stale bench list. Run again on the same layout with the list mended: bench (12 of 12 items), coverage and gatesim pass, mutants fail (above); figures recorded (power 20.8 mW, die 16,978 um2) | copy-19, recorded at 799bc84; checks again at 5f1e210 (`runs/copy-19.rst`) |
| Top: die area | <= 54,000 um2 | 61,438 um2 (core 416.1 x 144.7 um, 2.88:1) on the RTL of record with copy-19's outline; 59,431 um2 at 52% on the frozen RTL | top20 (`runs/top-route-7.rst`); CI flow, 2ea1ca5 |
| Top: band / channel density after placement | <= 60% | 37.4% / 45.7% | top-trial-1 |
| Top: global routing overflow | 0 | 80 after the first route's 30 rounds (60 on M6); 37 gcells in the congestion report after the stage, 9 at the copies' west edge (82 on top18) and 28 in a column at x 340 to 356 um over both copies | top20, RTL 6fdf1cb, flow 15b9880 (`runs/top-route-7.rst`); top18 (`runs/top-route-6.rst`) |
| Top: detailed routing | 0 violations | 4 M6 shorts of one net (`u_wbuf/net20402`) on copy B's supply straps after 30 passes, the same after an ECO route of that net; 31,436 after the first pass | top20 |
| Top: setup / hold after the global route stage | met | setup -427.5 ps at SS at `u_copy_a/wb_written_slot[5]` (1,219 endpoints before the repair); hold -54.6 ps on a scan hop in the AXI port, which the repair could not mend (RSZ-0064) | top20, global route parasitics |
| Top: hold after the tree | met | the repair's 15 ps margin with 1,308 hold buffers; setup -213.0 ps at `u_copy_a/rst` (placement estimates) | top20 |
| Top: clock leaves | no leaf reaching across the block | clock gates are also split when their registers span more than 40 um: at top16's tree the clock nets reaching 60 um or more fall from 48 to 11 (the trunk's feeds, the copies' clock and one leaf) | span trial, 7ffc7d8 (`runs/top-route-5.rst`) |
| Flat `clk_core` insertion / skew | 350 / 80 ps | estimated at placement on the trunk: 389 ps latest (95th percentile 353 ps) and 79 ps; top registers 324 to 389 ps, copy pins 102 ps, copy registers 310 to 354 ps | top-tree-1, trial 4, 450bf74 |
| Top: sign-off | SIGNOFF PASS | not signed off. SIGNOFF OPEN in `make signoff` from a clean checkout: 20 checks passed (DRC, equivalence, rtl, bench, coverage, mutants, gatesim, macros, power, crossings, grid, sdc among them); open slack, routing, LVS, IR, clocks, electrical, levels, goals and faults, each with top20's figures; power 135.3 mW with both copies. top20's own run with --record gave SIGNOFF FAIL on two stale pending rows, since removed, and recorded 93.7 mW, which left the copies' 2 x 20.8 mW out | make-signoff-1, top20's layout rebuilt at fdfad5d (`runs/make-signoff-1.rst`); top20, RTL 6fdf1cb on copy-19, flow 15b9880 (`runs/top-route-7.rst`) |
| Gray report, lanes on the routed netlist, flat clock script on extraction, views of the top | | not run on two levels | |

Closed: the two-level RTL changes above with their bench runs, the rtl check's failing registers (flop names of mapped arrays, `runs/rtl-1.rst`), the copy level's flow through sign-off on 6fdf1cb's RTL with its constraints, budgets and grid (no router violation; routing, LVS, DRC, IR, equivalence and rtl pass on copy-19, `runs/copy-19.rst`), the lane run's sweep, skew and fill on the RTL and on the top's synthesized netlist (`runs/lanes-1.rst`), the copy's gate-level runs on copy-19, the top's floorplan and `clk_core` trunk with their checks, the register files' clock at the top (hold -201.7 to -67.4 ps before repair, `runs/top-route-1.rst`), the R queue off `axi_rready`'s path (`runs/rqueue-1.rst`), and CI on both levels. The faults mended in 3b8eb97 and 6fdf1cb hold at the ports, each with its case, and the inputs of 6fdf1cb's three faults pass at their full size on 6fdf1cb (`runs/ports-2.rst`, `runs/ports-3.rst`, `runs/ports-4.rst`). Read streams into a bank index with open rows keep one burst per two cycles on dd2a221, with their case (`runs/ports-5.rst`). The copy's mutant bar passes with the bench of 96cca11, and the top's macros and gate-level checks pass on top20. Review findings C3, W1, W2 and W3 are closed, and finding P3 is mended in the RTL; P1 is built with the limits written in `doc/design_review.rst`; P2, P4 and P5 stay open: the flat clock report and the band and channel density have not been read on top20, whose detailed route left 4 M6 shorts at copy B's west edge.

Open: a layout of the RTL of record. make-signoff-2, `make signoff SIGNOFF_ARGS=--record` on a clean clone of dd2a221 at eight threads, started at 16:18 UTC and run on from the top's tree at 19:47 UTC in the same clone, had not finished at this commit: the top's global route stage overflowed 3,819 times over the copies' west edge, and its detailed route stood at 5,789 violations after six passes when the landing stopped it (`runs/make-signoff-2.rst`); until it does, every layout and sign-off figure here is of 6fdf1cb's RTL, whose command unit lacks the run-start mend. Open as well, each with its row in `signoff/pending`: the copy's output setup (-115.1 ps at SS on copy-19; each response data bit crosses the copy from the R data registers beside the correctors to its pin), its setup at SS on registers (-88.4 ps), 7 slew pins at SS and 8 clock pins over 60 ps at TT (`runs/copy-19.rst`); top20's items (`runs/top-route-7.rst`): setup -287.1 ps at SS on the response loop, output setup at `scan_out[0]` (-66.3 ps), hold at FF on a scan hop in the AXI port (-80.8 ps in both modes) and in the shift mode at `rst_core_n` (-47.3 ps at SS), the 4 M6 shorts of one net on copy B's supply straps and the LVS short between VDD and VSS that they make, 238 slew pins at SS, 169 clock pins over 60 ps at TT and the port register skew (104 ps at SS), the IR drop among the lanes' register files (VDD 2.11%, VSS 1.65%), the congested column at x 340 to 356 um, and levels, which needs the copy's PASS; the die area and aspect ratio, 61,438 um2 (416.1 x 144.7 um core, 2.88:1) against 54,000 um2 and about 2.5:1; the flat `clk_core` insertion, 497.3 ps at SS on top20's layout against 350 ps, because the far west slices sit five trunk stages from the port, and flat timing through both copies (func SS setup -297.5 ps, make-signoff-1); setup on the loop from the copies' responses through the response compare back into their `resp_taken`, which the RTL closes without a register (above). An upset on the stopped, request accept, response taken or replay rail is detected but stops the block (a persistent fault), because recovery does not resynchronize the front ends; the fault unit's sequencer state, the retry log's arrival-order list and allocation stage, and the W strobes are still single points of failure (`doc/design_review.rst`, P1 and W rows). The retry log's assertions judge the flops before any reset has reached them, so the bench holds `test_mode` for the first five edges at power-on; the RTL's checks would need a reset-seen qualifier to hold from any power-up state (`runs/copy-func-1.rst`). A lane word lost by the PHY raises no lane fault: the lane stays a word behind and later reads return SLVERR, which the bench catches but the block does not recover from by itself (`runs/lanes-1.rst`). The copy's east-west cut (about 2,100 nets across its middle, most of them the command unit's) limits its routing and its output timing (`runs/copy-7.rst`, `runs/copy-9.rst`). The bench's twelve runs took 20.5 s together in CI on dd2a221, by their own walltime lines, against the 40 s that sign-off asks for; earlier runs took 39.4 to 45 s (45 s in top20's sign-off beside other runs), of which 60 to 67% was the design (`runs/ports-3.rst`). After a checkout laid anew over a kept `build`, `make signoff` runs the top's flow again from synthesis, since the top's run-time abstract and ORFS's steps follow their inputs' dates. CI took 22.6 minutes from a clean clone of dd2a221 with an empty HOME beside the copy's synthesis and placement in make-signoff-2 (22.3 minutes for cf50482 beside the top's routes, 19.5 minutes for 3ad47a5 on a quiet machine), against the aim of 20: the copy's synthesis and global placement and then the top's chain to placement run in order, since the top reads the copy's abstract.

The three faults' own inputs at their full size pass on 6fdf1cb's RTL at the ports (`runs/ports-4.rst`): the hold rail with 40 upsets in each of 24 sequences, with and without patrol scrub (1,920 recoveries, never the stopped state), the write and read streams of 64 transactions of 4 KB after 300 random ones at 16 item seeds each (200.00), and the all-bank switch after 4,000 cycles of traffic at 8 seeds. On 3b8eb97 the same runs fail 18, 22, 1, 1 and 8 times. The backpressure sweep now fails unless a switch takes effect in the cycle of a REFsb pick or the one before. Open on the RTL of record (`runs/ports-3.rst`): the request register mend has no failing case; a forced refresh (four owed) can still hold a stream; the PHY update ack can rise with words owed once 64 cycles have passed after the delay lines emptied, if a lane never returns them, and no bench run reaches that bound; at an all-bank refresh interval close to `t_rfc_ab` the block answers about three requests per interval. The crossings check passes on top20's database, which holds the RX slot table of 3b8eb97 (its run on top18's database of a600e90 failed on the table's entry, as it must). The four-state reset check judges all 42 control outputs and fails with the flop behind `axi_awready` opened (`runs/reset-check-1.rst`); its `rtl` mode does not build in Icarus 13.

On the testbench of 60ec5af the bars hold with these survivors, each with its reason in `runs/copy-func-1.rst`. At the top one survives each draw: a voted copy of the retry log's corrected entry stuck at 1 (masked by the vote; a replayed chain with a point-14 injection did not show it) and the write-flag term of copy B's queue, which no port shows because the front end never sets the partial or scrub flag without the write flag. In the copy three survive the full draw (the B table's free flag, a W staging mend byte and a check bit of the configuration corrector, as before) and two the control draw: a wait timer's constant, which is equivalent, and the FIXED burst test of the read splitter, which only a burst longer than AXI4 allows reaches.
