#!/usr/bin/env python3
import collections
import re
import sys

final_netlist, synth_netlist, instance, report = sys.argv[1:5]
prefix = instance + "/"
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
cell_pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
skipped = {"input", "output", "wire", "assign", "module"}


def clean(name):
    return name.strip().lstrip("\\").strip()


def port_bits(body):
    bits = {}
    for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if not bus:
                bits[name] = direction
                continue
            high, low = map(int, bus[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def cells(body):
    for match in cell_pattern.finditer(body):
        master, name, pins = match.groups()
        if master in skipped:
            continue
        yield master, clean(name), {pin: clean(net) for pin, net in pin_pattern.findall(pins)}


# COPY PORTS OF EACH SYNTHESIZED PIN
# The copy module of the flat synthesis names the pins that a port bit
# reaches. Synthesis buffers every output, and floorplanning removes those
# buffers, so an output is also known by the driver of its buffer's input.
text = open(synth_netlist).read()
start = text.find("\nmodule ddrc_copy(")
body = text[start:text.find("endmodule", start)]
bits = port_bits(body)
ports_of_net = collections.defaultdict(list)
for bit in bits:
    ports_of_net[bit].append(bit)
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
    left, right = clean(left), clean(right)
    if bits.get(left) == "output":
        ports_of_net[right].append(left)
    if bits.get(right) == "input":
        ports_of_net[left].append(right)
port_of_pin = {}
synth_cells = set()
driver = {}
buffer_input = {}
for master, name, pins in cells(body):
    synth_cells.add(name)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = (name, pin)
        for port in ports_of_net.get(net, []):
            port_of_pin[(name, pin)] = port
    if master.startswith("BUF"):
        buffer_input[pins.get("Y")] = pins.get("A")
for net, ports in ports_of_net.items():
    driven = [port for port in ports if bits[port] == "output"]
    if driven and buffer_input.get(net) in driver:
        port_of_pin[driver[buffer_input[net]]] = driven[0]

# FLAT LAYOUT NETLIST
text = open(final_netlist).read()
body = re.search(r"module\s+\w+\s*\((.*?)\);(.*?)endmodule", text, re.S).group(2)
masters = {}
driver = {}
loads = collections.defaultdict(list)
driven_nets = collections.defaultdict(list)
for master, name, pins in cells(body):
    masters[name] = master
    for pin, net in pins.items():
        if not net:
            continue
        if pin in outputs or pin.startswith("rd_out"):
            driver[net] = (name, pin)
            driven_nets[name].append(net)
        else:
            loads[net].append((name, pin))
for bit, direction in port_bits(body).items():
    if direction == "input":
        driver[bit] = ("PORT", bit)
    else:
        loads[bit].append(("PORT", bit))


# Buffers that placement and repair added are looked through, wherever
# their names put them.
def added_buffer(name):
    if name == "PORT" or not re.match(r"(BUF|HB|INV|CKINV)", masters.get(name, "")):
        return False
    if name.startswith(prefix):
        return name[len(prefix):] not in synth_cells
    return "/" not in name or re.search(r"/(hold|place|rebuffer|split|wire|input|output|max_length|clone)\d", name)


def inside(name):
    return name.startswith(prefix)


# BOUNDARY PINS
# An input is timed at the copy's first loads, an output at the loads
# outside the copy. Scan and clock pins are left out.
with open(report, "w") as out:
    for net, (name, pin) in driver.items():
        if added_buffer(name) or pin == "GCLK":
            continue
        first_inside = []
        reached = []
        queue = [(net, name != "PORT" and inside(name))]
        seen = set()
        while queue:
            current, entered = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, load_pin in loads.get(current, []):
                if load_pin in ("SI", "SE", "CLK"):
                    continue
                now_inside = load != "PORT" and inside(load)
                if now_inside and not entered:
                    first_inside.append(f"{load}/{load_pin}")
                if added_buffer(load):
                    queue.extend((following, entered or now_inside) for following in driven_nets[load])
                else:
                    reached.append((load, load_pin))
        if name == "PORT" or not inside(name):
            copy_loads = [(load, load_pin) for load, load_pin in reached if load != "PORT" and inside(load)]
            if not copy_loads:
                continue
            ports = sorted({port_of_pin.get((load[len(prefix):], load_pin), "?") for load, load_pin in copy_loads})
            for target in first_inside:
                out.write(f"{','.join(ports)}\tinput\t{net}\t{target}\n")
        else:
            outside = [load if load == "PORT" else f"{load}/{load_pin}"
                       for load, load_pin in reached if load == "PORT" or not inside(load)]
            port = port_of_pin.get((name[len(prefix):], pin), "?")
            for target in outside:
                out.write(f"{port}\toutput\t{net}\t{target}\n")
