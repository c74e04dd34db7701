#!/usr/bin/env python3
"""Deliberate test bug: the first clock gate of a netlist is held shut.

Its enable and its test enable are tied low, as if the test enable had never
been joined to scan_en, so the flops behind it stop shifting. The netlist
named on the command line is rewritten in place, so run it on a copy.
"""
import re
import sys

path = sys.argv[1]
with open(path) as netlist:
    lines = netlist.readlines()

start = next(index for index, line in enumerate(lines) if re.match(r"\s*ICGx\w+_ASAP7_75t_\w+\s", line))
end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
for index in range(start, end + 1):
    lines[index] = re.sub(r"\.(ENA|SE)\([^()]*\)", r".\1(1'b0)", lines[index])

with open(path, "w") as netlist:
    netlist.writelines(lines)
print("held shut:", lines[start].split()[1])
