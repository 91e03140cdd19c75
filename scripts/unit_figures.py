#!/usr/bin/env python3
"""Cells, area, extent and routed wire of each top-level unit of a finished DEF."""
import argparse
import re
import statistics
import sys
from collections import defaultdict

import unit_picture as units

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def routed_length(block, dbu):
    """Length in um of the routed wire of one net entry of the NETS section."""
    total = 0
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        points = []
        for x, y in POINT.findall(statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            total += abs(x1 - x0) + abs(y1 - y0)
    return total / dbu


PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def bands(text, dbu, components, sizes):
    """Standard cell area against the room for it north of, beside and south of the delay SRAM column."""
    rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit("unit figures: no rows")
    row_height = sorted({row[1] for row in rows})
    core = (min(row[0] for row in rows) / dbu, row_height[0] / dbu, max(row[0] + row[2] for row in rows) / dbu,
            (row_height[-1] + row_height[1] - row_height[0]) / dbu)
    halos = {name: [int(value) / dbu for value in halo] for name, *halo in
             re.findall(r"^\s+- (\S+) \S+ [^;]*?\+ HALO (\d+) (\d+) (\d+) (\d+)", units.section(text, "COMPONENTS"), re.M)}
    keepouts = []
    for name, (master, x, y, _) in components.items():
        if name in halos:
            width, height = sizes[master]
            left, bottom, right, top = halos[name]
            keepouts.append((x / dbu - left, y / dbu - bottom, x / dbu + width + right, y / dbu + height + top, "macro"))
    for x0, y0, x1, y1 in re.findall(r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     units.section(text, "BLOCKAGES")):
        keepouts.append((int(x0) / dbu, int(y0) / dbu, int(x1) / dbu, int(y1) / dbu, "channel"))
    delay = [(components[name][2] / dbu - halos[name][1], components[name][2] / dbu + sizes[components[name][0]][1] + halos[name][3])
             for name in halos if components[name][0] == "fakeram_256x64"]
    if not delay:
        sys.exit("unit figures: no delay SRAM with a halo")
    low, high = min(box[0] for box in delay), max(box[1] for box in delay)
    limits = [("north", high, core[3]), ("middle", low, high), ("south", core[1], low)]
    print(f"{'band':8} {'y_um':>15} {'room_um2':>9} {'net_um2':>9} {'cells_um2':>9} {'density':>8} {'net':>6}")
    for label, y0, y1 in limits:
        room = (core[2] - core[0]) * (y1 - y0)
        channels = 0.0
        for x0, b0, x1, b1, kind in keepouts:
            overlap = max(0.0, min(x1, core[2]) - max(x0, core[0])) * max(0.0, min(b1, y1) - max(b0, y0))
            if kind == "macro":
                room -= overlap
            else:
                channels += overlap
        area = 0.0
        for name, (master, x, y, _) in components.items():
            if master.startswith(PHYSICAL_ONLY) or name in halos:
                continue
            width, height = sizes[master]
            if y0 <= y / dbu + height / 2 < y1:
                area += width * height
        print(f"{label:8} {y0:6.1f} to {y1:5.1f} {room:9.0f} {room - channels:9.0f} {area:9.0f} "
              f"{100 * area / room:7.1f}% {100 * area / (room - channels):5.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--bands", action="store_true",
                        help="also the standard cell density north of, beside and south of the delay SRAM column")
    args = parser.parse_args()

    sizes, outputs, _ = units.read_lefs(args.lef)
    design, dbu, die, components, pins, nets = units.read_def(args.def_file)
    if not components:
        sys.exit(f"unit figures: {args.def_file} has no placed components")
    prefixes = {prefix: label for label, group, _ in units.UNITS for prefix in group}
    try:
        classes, traced = units.classify(components, prefixes)
        units.trace(components, classes, traced, nets, outputs)
    except units.PictureError as error:
        sys.exit(f"unit figures: {error}")

    # Wire of each net, counted for the unit of its driver
    with open(args.def_file) as handle:
        text = handle.read()
    wire = defaultdict(float)
    net_count = 0
    for block in re.split(r"\n\s+- ", units.section(text, "NETS"))[1:]:
        head = re.split(r"\s\+ ", block, maxsplit=1)[0]
        driver = None
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance in components and pin in outputs.get(components[instance][0], ()):
                driver = instance
        length = routed_length(block, dbu)
        wire[classes.get(driver, "ports") if driver else "ports"] += length
        net_count += 1
    if not net_count:
        sys.exit(f"unit figures: {args.def_file} has no nets")

    area, count, ys, xs = defaultdict(float), defaultdict(int), defaultdict(list), defaultdict(list)
    for name, component in components.items():
        unit = classes[name]
        master = component[0]
        if master not in sizes:
            sys.exit(f"unit figures: no LEF size for {master}")
        width, height = sizes[master]
        area[unit] += width * height
        count[unit] += 1
        xs[unit].append(component[1] / dbu + width / 2)
        ys[unit].append(component[2] / dbu + height / 2)

    print(f"design {design}, die {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um")
    print(f"{'unit':28} {'cells':>7} {'area_um2':>9} {'y10_um':>7} {'y50_um':>7} {'y90_um':>7} "
          f"{'x10_um':>7} {'x90_um':>7} {'wire_um':>9}")
    labels = [label for label, _, _ in units.UNITS] + [units.CLOCK_TREE, units.BUFFERS, units.WELL_TAPS, units.FILL]
    for label in labels + ["ports"]:
        if label not in count and label not in wire:
            continue
        if count[label]:
            y = statistics.quantiles(ys[label], n=10) if count[label] > 1 else ys[label] * 9
            x = statistics.quantiles(xs[label], n=10) if count[label] > 1 else xs[label] * 9
            place = f"{y[0]:7.1f} {y[4]:7.1f} {y[8]:7.1f} {x[0]:7.1f} {x[8]:7.1f}"
        else:
            place = " ".join(["      -"] * 5)
        print(f"{label:28} {count[label]:7} {area[label]:9.1f} {place} {wire[label]:9.0f}")
    print(f"{'total':28} {sum(count.values()):7} {sum(area.values()):9.1f} {'':39} {sum(wire.values()):9.0f}")
    if args.bands:
        print()
        bands(text, dbu, components, sizes)


if __name__ == "__main__":
    main()
