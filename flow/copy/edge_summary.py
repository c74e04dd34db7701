#!/usr/bin/env python3
import collections
import re
import sys


def rows(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path)]
    return lines[2:]


def number(text):
    return None if text == "-" else float(text)


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


# Per port bus: the latest arrival (inputs, at the copy's loads; outputs, at
# the loads outside) and the earliest required time at SS, and the earliest
# arrival at FF, all against the mean clock arrival at the copy's registers.
slow, fast = rows(sys.argv[1]), rows(sys.argv[2])
buses = collections.defaultdict(lambda: collections.defaultdict(list))
for slow_row, fast_row in zip(slow, fast):
    ports = [port for port in slow_row[0].split(",") if port != "?"] or ["?"]
    bus = re.sub(r"\[\d+\]", "", ports[0])
    key = (bus, slow_row[1])
    arrival, required = number(slow_row[3]), number(slow_row[5])
    if arrival is not None:
        buses[key]["arrival"].append(arrival)
    if required is not None:
        buses[key]["required"].append(required)
    if arrival is not None and required is not None:
        buses[key]["slack"].append(required - arrival)
    if number(fast_row[4]) is not None:
        buses[key]["early"].append(number(fast_row[4]))

print("bus\tdirection\tpins\tSS arrival max\tSS arrival p95\tSS required min\tSS slack min\tFF arrival min")
for (bus, direction), figures in sorted(buses.items()):
    arrival = sorted(figures["arrival"])
    required = sorted(figures["required"])
    print("\t".join([bus, direction, str(len(arrival)),
                     f"{arrival[-1]:.0f}", f"{percentile(arrival, 0.95):.0f}",
                     f"{required[0]:.0f}" if required else "-",
                     f"{min(figures['slack']):.0f}" if figures["slack"] else "-",
                     f"{min(figures['early']):.0f}" if figures["early"] else "-"]))
