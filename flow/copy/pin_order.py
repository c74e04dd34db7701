#!/usr/bin/env python3
"""Order of the copy's pins along its north edge, from the top's netlist.

Reads the top's synthesized netlist as dumped by pin_order_dump.tcl
(netlist.tsv: one line per instance pin and per port; ports.tsv: the top's
ports in their west-to-east order with their group) and writes, for every
pin of copy A, the position along the top's south edge of the top ports that
its nets reach first. The copy places its pins in that order, so that each
copy pin stands over the part of the south band (or, west of the copy, the
lane slices) that it meets, and the top's wires cross copy A straight up on
M7 instead of running east to west in the channel and the band.

Position u: the band's pins spread evenly under the copy, so u = 0 at the
copy's west end and 1 at its east end; the lane slices' pins lie west of the
copy at u < 0, in proportion to their zone's width (LANE_ZONE of the copy's
width).

Search: from the net on each copy pin, breadth first through the top's cells
(combinational or sequential), not through either copy and not along nets of more than MAX_FANOUT pins (clock, reset, scan
enable and wide enables would reach every port). At the first depth that
reaches any port, u is the mean of those ports' positions. A peer pin
(peer_*_out, peer_*_in) joins only the other copy, so it takes the position
of the same bit of its bus (aw, ar, w). Pins that reach no port within
MAX_DEPTH cells take the mean of their bus's other bits, or, if no bit of the
bus reaches a port, the mean of all pins.

A register file's data pins count as a port at the east end of its lane's
pin group, where the top's floorplan places it; the search does not pass
through a register file, nor stop at its address and enable pins.

Usage: pin_order.py netlist.tsv ports.tsv output.tsv
"""

import collections
import re
import sys

MAX_FANOUT = 24
MAX_DEPTH = 12
LANE_ZONE = 0.43
COPY = "u_copy_a"
OTHER = "u_copy_b"


def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def main(netlist_path, ports_path, out_path):
    net_pins = collections.defaultdict(list)   # net -> [(inst, pin)]
    inst_nets = collections.defaultdict(list)  # inst -> [net]
    port_net = {}
    copy_pins = {}                             # copy pin -> net
    masters = {}
    macro_pins = collections.defaultdict(list)
    with open(netlist_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                _, inst, master, pin, _io, net = fields
                masters[inst] = master
                macro_pins[inst].append((pin, net))
                net_pins[net].append((inst, pin))
                if inst == COPY:
                    copy_pins[pin] = net
                if inst not in (COPY, OTHER):
                    inst_nets[inst].append(net)
            elif fields[0] == "P":
                _, port, _io, net = fields
                port_net[port] = net
            else:
                sys.exit(f"pin_order: unparsed line in {netlist_path}: {line!r}")

    groups = []
    with open(ports_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"pin_order: unparsed line in {ports_path}: {line!r}")
            groups.append(tuple(fields))
    lane = [port for group, port in groups if group.startswith("lane_")]
    band = [port for group, port in groups if not group.startswith("lane_")]
    position = {}
    for rank, port in enumerate(lane):
        position[port] = -LANE_ZONE + LANE_ZONE * rank / max(1, len(lane) - 1) - 0.001
    for rank, port in enumerate(band):
        position[port] = rank / max(1, len(band) - 1)
    net_ports = collections.defaultdict(list)
    for port, net in port_net.items():
        if port not in position:
            sys.exit(f"pin_order: port {port} in no group")
        net_ports[net].append(port)

    # Register files: a port at the east end of their lane's group.
    lane_east = {}
    for group, port in groups:
        if group.startswith("lane_"):
            lane_east[group[5:]] = max(lane_east.get(group[5:], -1.0), position[port])
    macros = set()
    for inst, master in masters.items():
        if not master.startswith("fakeregfile"):
            continue
        match = re.search(r"u_(?:ram|lane)_([a-z0-9]+)", inst)
        if not match or match.group(1) not in lane_east:
            sys.exit(f"pin_order: register file {inst} in no lane")
        macros.add(inst)
        position[inst] = lane_east[match.group(1)]
        for pin, net in macro_pins[inst]:
            if pin.startswith(("wdata", "rdata")):
                net_ports[net].append(inst)

    def search(start):
        seen_nets = {start}
        seen_insts = set()
        frontier = [start]
        for depth in range(MAX_DEPTH + 1):
            found = [port for net in frontier for port in net_ports.get(net, [])]
            if found:
                return depth, found
            following = []
            for net in frontier:
                pins = net_pins[net]
                if net != start and len(pins) > MAX_FANOUT:
                    continue
                for inst, _pin in pins:
                    if inst in (COPY, OTHER) or inst in macros or inst in seen_insts:
                        continue
                    seen_insts.add(inst)
                    for other in inst_nets[inst]:
                        if other in seen_nets or len(net_pins[other]) > MAX_FANOUT:
                            continue
                        seen_nets.add(other)
                        following.append(other)
            frontier = following
            if not frontier:
                break
        return None, []

    result = {}
    how = {}
    for pin, net in copy_pins.items():
        if pin.startswith("peer_") or pin == "clk":
            continue
        depth, found = search(net)
        if found:
            result[pin] = sum(position[port] for port in found) / len(found)
            first = sorted(found, key=lambda port: position[port])[0]
            how[pin] = f"depth {depth}, {len(found)} ports, first {first}"

    # Peer pins take the position of the same bit of their bus.
    for pin in copy_pins:
        if not pin.startswith("peer_"):
            continue
        bus, bit = bus_bit(pin)
        base = re.sub(r"^peer_(.*)_(in|out)$", r"\1", bus)
        twin = f"{base}[{bit}]" if bit >= 0 else base
        if twin in result:
            result[pin] = result[twin]
            how[pin] = f"as {twin}"

    # Pins that reach no port: their bus's mean, else the mean of all.
    by_bus = collections.defaultdict(list)
    for pin, u in result.items():
        by_bus[bus_bit(pin)[0]].append(u)
    overall = sum(result.values()) / len(result)
    for pin in copy_pins:
        if pin in result or pin == "clk":
            continue
        bus = bus_bit(pin)[0]
        if by_bus.get(bus):
            result[pin] = sum(by_bus[bus]) / len(by_bus[bus])
            how[pin] = f"no port within {MAX_DEPTH}: mean of {bus}"
        else:
            result[pin] = overall
            how[pin] = f"no port within {MAX_DEPTH}: mean of all pins"

    def key(pin):
        bus, bit = bus_bit(pin)
        return (result[pin], bus, bit)

    with open(out_path, "w") as handle:
        handle.write("# Generated by flow/copy/pin_order.py from the top's synthesized netlist\n")
        handle.write("# (make copy-pin-order); do not edit. Copy pin, position u along the\n")
        handle.write("# copy's edge (0 west end, 1 east end, < 0 west of the copy), and how\n")
        handle.write("# the position was found.\n")
        for pin in sorted(result, key=key):
            handle.write(f"{pin}\t{result[pin]:.4f}\t{how[pin]}\n")
    unresolved = sum(1 for text in how.values() if text.startswith("no port"))
    print(f"pin_order: {len(result)} pins, {unresolved} without a port within {MAX_DEPTH} cells")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
