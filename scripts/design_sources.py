#!/usr/bin/env python3
"""Print what design.json names: the top, the RTL files, or the bench's top, files and runs."""
import json
import sys

QUERIES = ("top", "files", "bench_top", "bench_files", "runs", "plusargs")

if len(sys.argv) not in (3, 4) or sys.argv[2] not in QUERIES:
    sys.exit("usage: design_sources.py design.json top|files|bench_top|bench_files|runs|plusargs [RUN]")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
bench = design.get("bench") or {}
query = sys.argv[2]
if query == "top":
    print(design["top"])
elif query == "files":
    files = design["files"]
    if not files:
        sys.exit("design.json lists no RTL files")
    print(" ".join(files))
elif query == "bench_top":
    print(bench["top"])
elif query == "bench_files":
    print(" ".join(bench["files"]))
elif query == "runs":
    runs = bench.get("plusargs") or []
    if not runs:
        sys.exit("design.json lists no bench runs")
    print(" ".join(str(number) for number in range(1, len(runs) + 1)))
else:
    print(bench["plusargs"][int(sys.argv[3]) - 1])
