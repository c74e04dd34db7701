#!/usr/bin/env python3
import re
import sys

# The copy routes no signal on M6 within DDRC_COPY_M6_KEEPOUT of its west
# edge, so its abstract leaves that edge open on M6 and the top's nets can
# turn there on their way to M7. The supply straps that cross the strip stay
# pins of the abstract.
path, open_um = sys.argv[1], float(sys.argv[2])
text = open(path).read()
start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start) + 1
pattern = re.compile(r"(    LAYER M6 ;\n     RECT  )0 ([0-9.]+) ([0-9.]+) ([0-9.]+) ;\n")
found = pattern.findall(text, start, end)
if len(found) != 1:
    sys.exit(f"{path}: expected one M6 obstruction from the west edge, found {len(found)}")
body = pattern.sub(lambda m: f"{m.group(1)}{open_um:g} {m.group(2)} {m.group(3)} {m.group(4)} ;\n", text[start:end])
open(path, "w").write(text[:start] + body + text[end:])
