# Coesite-DDRC

Coesite-DDRC is a lockstep DDR5 ECC subchannel controller for an automotive SoC: a 256-bit AXI4 slave with 8-bit IDs and out-of-order reads, a DFI 5.0 interface at 1:4 to the PHY, five byte lanes (four data, one ECC) on their own read clocks, and a duplicated command unit and datapath whose outputs are compared before anything reaches the DRAM. A mismatch blocks the write, precharges the banks, resynchronizes the copies and replays from an ECC-protected retry log. The block is `ddrc`, one flat hard partition in ASAP7 at 850 MHz with ten SRAM macros.

The design is **not signed off**. This commit holds the specification, the full RTL, the testbench, the protocol models and the flow through placement; timing, routing and the hand-off views are open (see Status).

![Trial placement](runs/trial-1.png)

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
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | `signoff run --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make model` | Rumur on both protocol models (outside CI) |
| `make` | the flow to GDS and the hand-off views |
| `make signoff` | every sign-off check and the project's own scripts |

## Status

Figures come from the commit named in each row. Targets are the customer's.

| Target | Limit | Measured | Run / commit |
|---|---|---|---|
| Sequential workload, 100 x cycles per burst | <= 200 | 200.00 | bench `workload`, 8cae50f |
| Read latency, last lane word to first R beat | <= 12 cycles | 11 | bench `latency`, 8cae50f |
| Setup at SS after placement | within about 5% of 1.176 ns | -3,611 ps (ideal clocks, after resizing) | trial-1, fcfc619 |
| Placed instances | about 50,000 (customer estimate); 100,000 planned | 175,400 synthesized cells at QUEUE_DEPTH 16 | trial-1, fcfc619 |
| Starting utilization | 52% | 52.6% at global placement | ci-gp, 3b1aa0a |
| Clock insertion / skew | 350 / 80 ps | not yet built | - |
| Gray pointers | 600 ps, 120 ps spread | not yet measured on a placed tree | - |
| SLVT share | <= 35% | not yet measured | - |
| Static IR drop | 2% per rail | not yet run | - |

Closed: the specification and review table, the protocol models (both pass), the RTL of every unit at full size, the testbench with ten runs of which nine pass (workload, latency, lanes, ordering, partial, ecc, faults, backpressure, regs), the flow through global placement with the early sign-off (sdc, constrained, exceptions and taps pass), and the four-state reset simulation (`scripts/reset_sim.sh`).

Open, each with its row in `signoff/pending`: timing after placement, the size against the planned 100,000 cells, clock trees, routing, GDS and every check after placement, and the hand-off views. Case C3 of the design review (reloading a copy whose captured request fails parity) is not built.
