#!/usr/bin/env python3
"""Print the top module or the RTL files that design.json names."""
import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("top", "files"):
    sys.exit("usage: design_sources.py design.json top|files")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
if sys.argv[2] == "top":
    print(design["top"])
else:
    files = design["files"]
    if not files:
        sys.exit("design.json lists no RTL files")
    print(" ".join(files))
