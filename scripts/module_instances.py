#!/usr/bin/env python3
"""Write a Tcl file naming the instances of the synchronizer modules in the RTL.

The layout flow keeps reset synchronizer flops out of the scan swap and keeps a
synchronizer's first stage off the end of a scan chain. Instance names are found in
the RTL text because synthesis flattens the hierarchy.
"""
import json
import re
import sys

MODULES = {"reset_sync": "reset_sync_instances", "sync_cell": "sync_cell_instances"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: module_instances.py design.json out.tcl")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    found = {module: [] for module in MODULES}
    for path in design["files"]:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for module in MODULES:
            pattern = rf"\b{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[[^\]]*\]\s*)?\("
            found[module] += re.findall(pattern, text)
    if not found["reset_sync"]:
        sys.exit("no instance of reset_sync in the RTL")
    with open(sys.argv[2], "w") as handle:
        for module, variable in MODULES.items():
            names = " ".join(sorted(set(found[module])))
            handle.write(f"set {variable} {{{names}}}\n")


if __name__ == "__main__":
    main()
