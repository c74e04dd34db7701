#!/usr/bin/env python3
import json
import pathlib
import re
import sys

design = pathlib.Path(sys.argv[1]).resolve()
root = design.parent
macro_model = re.compile(r"^\s*module\s+fakeregfile_", re.MULTILINE)

# The macros come from their Liberty views, so their simulation models stay out.
names = []
for name in json.loads(design.read_text())["files"]:
    path = (root / name).resolve()
    if macro_model.search(path.read_text()):
        continue
    names.append(str(path))
print(" ".join(names))
