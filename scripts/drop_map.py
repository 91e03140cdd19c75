#!/usr/bin/env python3
"""Where a layout's static drop comes from, read from the drop maps of a sign-off run: the worst
instances of each kind on each rail, and for each SRAM the vias on each cut layer inside its outline and
the current through them."""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY_VOLTS = 0.7
CUTS = {("M4", "M5"): "V4", ("M5", "M6"): "V5", ("M6", "M7"): "V6"}


def fail(message):
    sys.exit(f"drop map: {message}")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail(f"no macro size in {' '.join(lef_paths)}")
    return sizes


def macro_outlines(def_path, sizes):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no units in {def_path}")
    scale = float(units.group(1))
    outlines = {}
    pattern = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        outlines[name] = (master, x0, y0, x0 + width, y0 + height)
    if not outlines:
        fail(f"no SRAM placed in {def_path}")
    return outlines


def read_voltages(path, rail):
    worst = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            fail(f"{path} has no instance voltage header")
        for row in rows:
            if len(row) != 6:
                fail(f"{path}: cannot read the line {','.join(row)}")
            volts = float(row[5])
            drop = SUPPLY_VOLTS - volts if rail == "VDD" else volts
            name = row[0].replace("\\", "")
            worst[name] = max(worst.get(name, 0.0), drop)
    if not worst:
        fail(f"{path} lists no instance")
    return worst


def read_cuts(path, outlines):
    found = {name: {} for name in outlines}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[0] != "Node0 Layer" or header[-1] != "Current":
            fail(f"{path} has no wire current header")
        for row in rows:
            if len(row) != 7:
                fail(f"{path}: cannot read the line {','.join(row)}")
            cut = CUTS.get((row[0], row[3])) or CUTS.get((row[3], row[0]))
            if not cut:
                continue
            x, y, amps = float(row[1]), float(row[2]), abs(float(row[6]))
            for name, (_, x0, y0, x1, y1) in outlines.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    count, total, peak = found[name].get(cut, (0, 0.0, 0.0))
                    found[name][cut] = (count + 1, total + amps, max(peak, amps))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the run judged")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the SRAMs")
    parser.add_argument("--label", default="", help="name of the run in the report")
    args = parser.parse_args()

    outlines = macro_outlines(args.def_path, macro_sizes(args.lef))
    print(f"drop map {args.label}".rstrip())
    for rail in ("VDD", "VSS"):
        voltage_file = Path(args.ir) / f"{rail}.voltage.csv"
        current_file = Path(args.ir) / f"{rail}.current.csv"
        for path in (voltage_file, current_file):
            if not path.is_file():
                fail(f"{path} is missing")
        worst = read_voltages(voltage_file, rail)
        cells = {name: drop for name, drop in worst.items() if name not in outlines}
        cell, cell_drop = max(cells.items(), key=lambda item: item[1])
        print(f"{rail} worst standard cell {cell}: {1000 * cell_drop:.1f} mV ({100 * cell_drop / SUPPLY_VOLTS:.2f}%)")
        cuts = read_cuts(current_file, outlines)
        for name in sorted(outlines, key=lambda name: -worst.get(name, 0.0)):
            if name not in worst:
                fail(f"{voltage_file} has no voltage for {name}")
            drop = worst[name]
            parts = []
            for cut in ("V4", "V5", "V6"):
                count, total, peak = cuts[name].get(cut, (0, 0.0, 0.0))
                parts.append(f"{cut} {count} vias {1000 * total:.2f} mA (at most {1000 * peak:.3f} a via)")
            print(f"{rail} {name} ({outlines[name][0]}): {1000 * drop:.1f} mV ({100 * drop / SUPPLY_VOLTS:.2f}%); "
                  + "; ".join(parts))


if __name__ == "__main__":
    main()
