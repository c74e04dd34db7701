#!/usr/bin/env python3
"""Deliberate test bug: the top's net into one copy pin carries 40 times its capacitance.

The net that reaches u_copy_b:resp_taken, the response-taken rail into copy B,
is slowed in the top's SPEF, which makes the paths from the response compare
into copy B miss setup in the flat timing. The SPEF named on the command line
is rewritten in place, so run it on a copy:
  tests/cases/flat_heavy_edge.py build/checks/flat/top_estimated.spef
An optional second argument names another pin as INSTANCE:PIN.
"""
import re
import sys

path = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else "u_copy_b:resp_taken"
factor = 40.0
with open(path) as spef:
    lines = spef.readlines()

# The sign-off extraction writes a name map and its own hierarchy divider.
names = {}
for line in lines:
    if line.startswith("*PORTS") or line.startswith("*D_NET"):
        break
    match = re.match(r"\*(\d+)\s+(\S+)", line)
    if match:
        names["*" + match.group(1)] = match.group(2).replace("\\", "")


def resolve(name):
    instance, _, pin = name.rpartition(":")
    return names.get(instance, instance) + ":" + pin


start = None
found = None
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = index
    elif line.startswith("*I ") and start is not None and resolve(line.split()[1]) == target:
        found = start
        break
if found is None:
    sys.exit("no net reaches " + target)

section = None
for index in range(found, len(lines)):
    words = lines[index].split()
    if index == found:
        words[2] = "%g" % (float(words[2]) * factor)
        lines[index] = " ".join(words) + "\n"
    elif words and words[0].startswith("*"):
        section = words[0]
        if section == "*END":
            break
    elif section == "*CAP" and len(words) == 3:
        words[2] = "%g" % (float(words[2]) * factor)
        lines[index] = " ".join(words) + "\n"

with open(path, "w") as spef:
    spef.writelines(lines)
print("net", lines[found].split()[1], "to", target, "now carries", lines[found].split()[2])
