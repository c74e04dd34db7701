#!/usr/bin/env python3
"""Deliberate test bug: the register behind a control output loses its data input.

The flop that drives the port (reg_ack unless a second argument names
another) through buffers and inverters is left with its D pin open, as a
broken connection would leave it, so it never leaves the unknown state and
the port stays unknown after reset. The top netlist named on the command
line is rewritten in place, so run it on a copy.
"""
import re
import sys

path = sys.argv[1]
port = sys.argv[2] if len(sys.argv) > 2 else "reg_ack"
with open(path) as netlist:
    text = netlist.read()

# Instances as (cell, name, {pin: net}), from the flow's one-line-per-pin form.
instances = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    instances.append((match.group(1), match.group(2), pins, match.span(3)))

net = port
for depth in range(16):
    driver = next((item for item in instances
                   if net in (item[2].get(pin, "").strip() for pin in ("Y", "QN", "Q"))), None)
    if driver is None:
        sys.exit("no driver of " + net)
    cell, name, pins, span = driver
    if re.match(r"(DFF|SDF)", cell):
        body = re.sub(r"\.D\([^()]*\)", ".D()", text[span[0]:span[1]])
        text = text[:span[0]] + body + text[span[1]:]
        break
    if not re.match(r"(BUF|HB|INV)", cell):
        sys.exit(name + " drives " + net + " and is neither a buffer nor a flop")
    net = pins["A"].strip()
else:
    sys.exit("no flop behind " + port)

with open(path, "w") as netlist:
    netlist.write(text)
print("opened D of", name.strip(), "(" + cell + "), which drives", port)
