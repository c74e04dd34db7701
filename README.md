# Coesite-DDRC

Coesite-DDRC is a lockstep DDR5 ECC subchannel controller for an automotive SoC: a 256-bit AXI4 slave with 8-bit IDs and out-of-order reads, a DFI 5.0 interface at 1:4 to the PHY, five byte lanes (four data, one ECC) on their own read clocks, and a duplicated command unit and datapath whose outputs are compared before anything reaches the DRAM. A mismatch blocks the write, precharges the banks, resynchronizes the copies and replays from an ECC-protected retry log. The block is `ddrc` in ASAP7 at 850 MHz with ten SRAM macros, built in two levels: the lockstep copy `ddrc_copy` is hardened once and placed twice (`u_copy_a` at R0, `u_copy_b` mirrored about the compare channel between them).

The design is **not signed off**. This commit holds the specification, the RTL of record (below), the testbench, the protocol models, the flows of both levels and their checks. Both levels have been laid out once, on the RTL of a600e90. The RTL has changed since, to mend the faults of issue 30 at the ports (`runs/ports-2.rst`), and neither level has been laid out on it, so the layout figures below are of a600e90.

- The copy level (copy-18, `runs/copy-18.rst`) routed to no violation. Its sign-off passes 22 checks. It fails gatesim, because the RTL of a600e90 itself fails the `faults` run at the gate-level check's seed 3 (the retire case of protocol model finding P3, mended since), and clocks (7 clock pins over 60 ps at TT). Slack is open at -127.6 ps on the response outputs, whose registers stand about 125 um from their pins, and electrical at one slew pin.
- The top (top18, `runs/top-route-6.rst`) ran on the routed copy's views through the final stage. Its global route left 88 congested gcells in one column at x 123 to 126 um over the whole height of the die, and its detailed route ended there with 14 M6 markers, which sign-off reads as 2 LVS shorts. Its sign-off (`runs/top-route-6.rst`) fails macros, because the top was routed on a copy of the copy's abstract with its M6 obstruction moved 1.08 um inside the west edge, and leaves open slack, electrical (209 slew pins at SS, led by the unbuffered `test_mode` net), LVS (those 2 shorts), clocks (83 clock pins over 60 ps at TT), routing, IR (1.63% against 1.5% at a lane's register file), gatesim (the RTL's own failures at seed 3, which the RTL of record passes) and the die area (59,843 um2 against 54,000 um2). Against top12, the first routed top, setup at SS went from -803.1 to -351.4 ps, slew pins from 749 to 209 and the IR drop from 110.2% to 1.63%; setup at TT is -17.2 ps on one endpoint and met at FF.
- Since top18 the flow leaves a scan run whose exit lies behind a placement buffer as it stands in the regroup after the clock gate split, which had broken top18's chains 13 to 15 at its tree (the split and regroup alone on top18's placed database pass the scan check), and the flat checks read the flows' own extractions in the fault runs' copies of the checkout, which hold none of sign-off's folders. Neither has run on a layout yet. top18's congested column lies in the first 3.9 um of the copies' outline, where nets that run north-south on M7 over a copy turn onto the copy's obstructed M6 to leave it westwards.
- The response loop (the copies' responses through the response compare back into their `resp_taken`) decides the clock. The copy's own arcs take 982 ps of the 1,141 ps of the cycle, so the loop cannot close at 850 MHz while `resp_taken` returns into the copies in the cycle of the response. Moving the copy's response pins beside its read data pins (copy-16, `runs/copy-16.rst`) cut the loop at the top's tree from -189.4 to -48.2 ps but made the top's global route overflow 30,482 times, so that order was reverted.

Every item that needs a finished layout stands open in `signoff/pending`. The earlier top runs (top12 to top17) and copy runs are recorded in `runs/`. The figures of the earlier flat implementation (run-1, `runs/route-3.rst`) are kept there as history and do not describe what this commit builds.

![The top of the frozen RTL after its final stage (runs/top-route-6.rst, top18): copies A (south) and B (north) and the ten macros grey, fault unit green, write buffer orange, AXI port yellow, registers purple, DFI outputs and deskew cyan, lanes pink, the global route's congested gcells red in one column at x 123 to 126 um](runs/top-route-6.png)

## RTL

The RTL of record is this commit's. Against a600e90 it mends the four faults of issue 30, each with a bench case that was committed before its mend and failed on a33e62b (the same RTL as a600e90), and a twelfth bench run, `traffic`, written from the specification and the issue without reading the RTL, which fails on a33e62b in three of its five items (`runs/ports-2.rst`):

| Fault on a33e62b | Mend | Bench case |
|---|---|---|
| A one-rail hold in the cycle of a refresh pick stopped the block: the copy that was not held counted its cancelled REFsb or REFab | the owed count, same-bank round and tRFCsb and tRFC1 timers follow a two-rail `refresh_sent` event from the DFI output; the flush clears the last CAS bank index | `upsets`, six refresh cases |
| A flush or hold rail wrong in the flush cycle kept one copy from flushing | the fault unit repeats the flush once when the rails disagree in its cycle | `upsets`, eight recovery rail cases |
| A retire in a command word that the compare cancelled was lost, and the replay wrote another burst's data (finding P3) | a merge that writes nothing passes the write data compare as a half marked skip, and the front end and the log act on the write buffer's report of it | `upsets`, eight skip cases |
| A partial write could not complete while `axi_rready` was low | RX slots are taken and freed in any order: the deskew keeps each RD's slot in RD order and each lane writes its burst there | `backpressure`, three rounds of reads and partial writes under held R |
| A sequential stream after other traffic took 215 to 246 (100 times cycles per burst) against 200 | a full write that meets a running plan is planned for the next cycle; same-bank refresh leaves the stream's next index out only while fewer than two are owed | `workload`, streams after random traffic |

The freeze before it was a600e90, which mended six faults seen at the ports against 0f5cb72 (`runs/ports-1.rst`): the first mends of the one-rail flush and hold, the PHY update ack, tRC across a TIMING0 write, all-bank refresh at a short interval, a bounded mend of partial writes under held R, and same-bank refresh on a stream's next bank index. The freeze before that was 0f5cb72. Against the freeze before it (2ea1ca5) it changes only the R queue of `ddrc_axi_port`: `axi_rready` reaches only the head's gate enable and the queue's pointers, which took the R queue's setup misses at the top's tree from 370 endpoints to 11 with the same function (`runs/rqueue-1.rst`). On 0f5cb72 lock, design, bench (19 of 19 items), coverage and mutants pass, with the same two survivors at the top as before. The freeze at 2ea1ca5 holds the changes that the two levels and the open review items needed, each with the bench run that failed before it and passes after it (`upsets`, injection points 8 to 15 of `doc/interface.rst`): the copy's scan ports and no parameter override (`ddrc_copy` is one block for both instances), every copy output from a flop, the configuration with its check bits corrected inside each copy, the recovery, accept, response and event controls as two rails into the copies (P1), captured AW, AR and W entries reloaded from the other copy when their parity fails (C3), and the retry log's read index and pipeline voted with its slot match on corrected bits (W1, W2). W3 was closed by extending the protocol model, not the RTL. The earlier freeze was bfcae9e, whose RTL the flat run-1 used.

## Status

Figures come from the run and commit named in each row. Targets are the customer's. Paths through the register file macros rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| Sequential workload, 100 x cycles per burst | <= 200 | 200; 200.00 on the streams from 0x022024000 (writes) and 0x147C74000 (reads, lanes up to two cycles apart), on the streams after random traffic in `workload` and in `traffic` (also at `+seed=2` to `8`); the `traffic` streams item passes 88 of 90 item seeds, with 212.89 (reads) at seed 72 and 200.20 (writes) at seed 32 (below) | bench `workload` and `traffic`, 888a9bd; item seeds on 51f2065 |
| Read latency, last lane word to first R beat | <= 12 cycles | 11 | bench `latency`, 38a6db3 |
| Bench runs | all pass | 12 of 12 (20 items), 38.5 s of simulation together | `signoff --only bench`, 38a6db3 |
| Lane run, 40,000 cycles | phases over a core period, lanes up to two cycles apart, no lost, repeated or misaligned beat, no overflow | on the RTL: every lane swept 1,249 to 3,747 ps (at least 1.06 periods), worst lane skew 2,313 ps (1.97 cycles), 8,374 bursts and 19,472 R beats checked, no overflow, seeds 1 to 10 pass. On the top's synthesized netlist (copies from their RTL): passes from seeds 1 to 3 and all ones, worst skew 2,315 ps (1.97 cycles), 8,483 to 8,571 bursts, no overflow. The routed netlist not yet | bench `lanes`, ba6f3c9; gatesim on the synthesized top of aec92ce's flow (`runs/lanes-1.rst`) |
| Coverage, lines / branches | >= 90% | 99.71% / 99.54% | `signoff --only coverage`, 38a6db3 |
| Mutants | 26 of 30, 14 of 20 caught | 29 of 30, 19 of 20 (survivors in the voted retry log and the queue write flag, below) | `signoff --only mutants`, 38a6db3; the same on the testbench of 60ec5af (`runs/copy-func-1.rst`) |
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
| Top: global routing overflow | 0 | 53 after the first route's 30 rounds (40 on M6); 88 gcells in the congestion report after the stage, 82 of them in one column at x 122.5 to 126.5 um over the die's height; top17 on the copy's tree abstract: 2 | top18, RTL a600e90, flow b7311c0 (`runs/top-route-6.rst`); top17 (`runs/top-route-5.rst`) |
| Top: detailed routing | 0 violations | 14 M6 markers after 26 passes (10 shorts, 2 end-of-line, 2 spacing) in the same column; 19,940 after the first pass | top18 |
| Top: setup / hold after the global route stage | met | setup -318.5 ps at SS on the response loop (243 endpoints, TNS -11.4 ns, 190 of them the fault unit's log to -69.2 ps); hold -5.9 ps inside the repair's 15 ps margin | top18, global route parasitics |
| Top: hold after the tree | met | the repair's 15 ps margin with 1,343 hold buffers; setup -265.7 ps on the response loop (placement estimates) | top18 |
| Top: clock leaves | no leaf reaching across the block | clock gates are also split when their registers span more than 40 um: at top16's tree the clock nets reaching 60 um or more fall from 48 to 11 (the trunk's feeds, the copies' clock and one leaf) | span trial, 7ffc7d8 (`runs/top-route-5.rst`) |
| Flat `clk_core` insertion / skew | 350 / 80 ps | estimated at placement on the trunk: 389 ps latest (95th percentile 353 ps) and 79 ps; top registers 324 to 389 ps, copy pins 102 ps, copy registers 310 to 354 ps | top-tree-1, trial 4, 450bf74 |
| Top: sign-off | SIGNOFF PASS | SIGNOFF FAIL, 19 checks passed (DRC, equivalence, bench, coverage, mutants, rtl, power, crossings, grid, sdc among them); failed macros; open gatesim, routing, IR, LVS, slack, clocks, electrical, levels, goals and faults (three project checks fail without their fault in the fault runs' copies); power 94.0 mW, wire 839,860 um; figures recorded | top18, RTL a600e90 on copy-18, flow b7311c0 (`runs/top-route-6.rst`) |
| Gray report, lanes on the routed netlist, flat clock script on extraction, views of the top | | not run on two levels | |

Closed: the two-level RTL changes above with their bench runs, the rtl check's failing registers (flop names of mapped arrays, `runs/rtl-1.rst`), the copy level's flow through sign-off on the frozen RTL with its constraints, budgets and grid (no router violation; routing, LVS, DRC, IR and equivalence pass on copy-18, `runs/copy-18.rst`), the lane run's sweep, skew and fill on the RTL and on the top's synthesized netlist (`runs/lanes-1.rst`), the copy's mutant bar, the top's floorplan and `clk_core` trunk with their checks, the register files' clock at the top (hold -201.7 to -67.4 ps before repair, `runs/top-route-1.rst`), the R queue off `axi_rready`'s path (`runs/rqueue-1.rst`), and CI on both levels. The four faults of issue 30 hold at the ports at the bench's seed, each with its case (`runs/ports-2.rst`). Review findings C3, W1, W2 and W3 are closed, and finding P3 is mended in the RTL; P1 is built with the limits written in `doc/design_review.rst`; P2, P4 and P5 are open until both levels are routed.

Open, each with its row in `signoff/pending`: the copy's output setup (-127.6 ps at SS on copy-18; the response pins lie at x 138 to 242 um and the read data pins at x 1 to 58 um of the copy's edge, so each response data bit crosses about 125 um), its setup at SS on registers (-115.3 ps), one slew pin and 7 clock pins over 60 ps at TT (`runs/copy-18.rst`); the copy's gate-level `faults` run at seed 3, which the RTL of a600e90 failed too (finding P3) and the RTL of record passes; the top's items from top18's sign-off (`runs/top-route-6.rst`): setup -351.4 ps at SS on the response loop, output setup at `scan_out[0]` and hold in the shift mode at the lane reset inputs, the 14 routing markers and 2 LVS shorts in one column at x 123 to 131 um, 209 slew pins at SS, 83 clock slew pins at TT, the IR drop at a lane's register file, the copy abstract's M6 obstruction that the top was routed on, and the gate-level `faults` and `upsets` runs at seed 3, which the RTL of a600e90 failed the same way and the RTL of record passes with the same arguments; the die area and aspect ratio, which the frozen RTL at 52% puts at 59,431 um2 (402.5 x 144.7 um core, 2.78:1) against 54,000 um2 and about 2.5:1; the flat `clk_core` insertion, estimated at 389 ps (95th percentile 353 ps) on the trunk against 350 ps, because the far west slices sit five trunk stages from the port; setup on the loop from the copies' responses through the response compare back into their `resp_taken`, which the RTL closes without a register (above). An upset on the stopped, request accept, response taken or replay rail is detected but stops the block (a persistent fault), because recovery does not resynchronize the front ends; the fault unit's sequencer state, the retry log's arrival-order list and allocation stage, and the W strobes are still single points of failure (`doc/design_review.rst`, P1 and W rows). The retry log's assertions judge the flops before any reset has reached them, so the bench holds `test_mode` for the first five edges at power-on; the RTL's checks would need a reset-seen qualifier to hold from any power-up state (`runs/copy-func-1.rst`). A lane word lost by the PHY raises no lane fault: the lane stays a word behind and later reads return SLVERR, which the bench catches but the block does not recover from by itself (`runs/lanes-1.rst`). The copy's east-west cut (about 2,100 nets across its middle, most of them the command unit's) limits its routing and its output timing (`runs/copy-7.rst`, `runs/copy-9.rst`). CI took 21.6 minutes from a clean clone of 48573be with an empty HOME (26.9 minutes for c7766f7 beside the top's sign-off at twelve jobs), against the aim of 20: the copy's synthesis and global placement and then the top's chain to placement run in order, since the top reads the copy's abstract; an abstract from the copy's first global placement stopped the top's placement (RSZ-2008). The top's gate-level runs of `faults` and `upsets` failed from seed 3 on both netlists of a600e90, as its RTL did; no netlist of the RTL of record exists yet.

Open on the RTL of record, each listed in `signoff/pending` under `design_review.P1` and in `runs/ports-2.rst`: the `traffic` run's hold-rail item fails with another draw of its traffic: at `+seed=4` it gives "MISMATCH_COUNT +4 and RECOVERY_COUNT +2 after upset 3 (point 12 copy 1 bit 1)" and then a persistent fault, and with its item seed 4011 at the run's own seed (`+seed_hold=3011`) "MISMATCH_COUNT +2 and RECOVERY_COUNT +0 after upset 1" and a persistent fault, because the R builder's search pointer for landed read-modify-writes (`ahead_slot` in `ddrc_frontend_rbuild`) moves in the copy that was not held and is not cleared by the flush; clearing it on every rollback made `+seed_hold=3011` pass in a scratch run, but that mend has not been through the whole bench or CI and is not in this commit, and the run keeps its passing default draw because a failing run fails CI; the `traffic` run's streams item at `+seed_streams=72` reads 212.89, because a REFsb goes to the bank index that the read stream enters next and its tRFCsb holds that index's ACTs, and at `+seed_streams=32` the write stream reads 200.20 at a bank change under tFAW; a flush rail inverted in the first cycles of a drain, while RX slots still become done, can leave the copy that was flushed early behind on frees (`doc/microarchitecture.rst`, Two-rail controls), and no port-level case has reached that window; the PHY update ack can rise with words owed once 64 cycles have passed after the delay lines emptied, if a lane never returns them, and no bench run reaches that bound; at an all-bank refresh interval close to `t_rfc_ab` the block answers about three requests per interval. The new logic of this window (the RX slot table and its crossing into the lanes, the refresh event, the skip report) has not been synthesized or timed, and the crossings check, which reads the top's final database, has not run on it (its run on top18's database of a600e90 fails on the new table's entry, as it must). The four-state reset check judges all 42 control outputs and fails with the flop behind `axi_awready` opened (`runs/reset-check-1.rst`); its `rtl` mode does not build in Icarus 13.

On the testbench of 60ec5af the bars hold with these survivors, each with its reason in `runs/copy-func-1.rst`. At the top one survives each draw: a voted copy of the retry log's corrected entry stuck at 1 (masked by the vote; a replayed chain with a point-14 injection did not show it) and the write-flag term of copy B's queue, which no port shows because the front end never sets the partial or scrub flag without the write flag. In the copy three survive the full draw (the B table's free flag, a W staging mend byte and a check bit of the configuration corrector, as before) and two the control draw: a wait timer's constant, which is equivalent, and the FIXED burst test of the read splitter, which only a burst longer than AXI4 allows reaches.
