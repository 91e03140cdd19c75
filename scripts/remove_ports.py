#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py netlist.v PORT [PORT ...] out.v")
    source, ports, target = sys.argv[1], sys.argv[2:-1], sys.argv[-1]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    for port in ports:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[: header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
