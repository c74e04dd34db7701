#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
# The global router blocks the layer above a block's highest obstruction, so
# an abstract that obstructs M6 leaves no M7 over the copies, where the top
# routes its signals (runs/top-trial-1.rst). The top's run-time copy drops the
# M6 obstruction, and the top places its own M6 obstruction over each copy
# (flow/macros.tcl), which keeps M6 free of top wires and M7 open. Detailed
# routing gives the master the abstract's M6 obstruction back
# (flow/detail_route.tcl).
obstructions = re.sub(r"    LAYER M6 ;\n(     RECT [^\n]*\n)+", "", text[start:end] + "\n")
if "LAYER M6 ;" in obstructions:
    sys.exit("M6 obstruction left in " + source)
open(target, "w").write(text[:start] + obstructions.rstrip("\n") + text[end:])
