#!/usr/bin/env python3
"""Starting and final utilization of the layout, and the die's aspect ratio."""
import argparse
import re
import sys

ASPECT = 5
STARTING = 54.0
STARTING_TOLERANCE = 0.5
FINAL_CEILING = 70.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
        components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not units or not die or not components:
            raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
        self.dbu = int(units.group(1))
        self.die = [int(value) for value in die.groups()]

        # Core box from the rows, whose last one is a row height below the top edge
        rows = [tuple(int(value) for value in match.groups()) for match in
                re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        if len(rows) < 2:
            raise ValueError(f"{path}: fewer than two rows")
        heights = sorted({row[1] for row in rows})
        self.core = (min(row[0] for row in rows), heights[0],
                     max(row[0] + row[2] * row[4] for row in rows), heights[-1] + heights[1] - heights[0])

        self.masters = re.findall(r"^\s*- \S+ (\S+)", components.group(2), re.M)
        if len(self.masters) != int(components.group(1)):
            raise ValueError(f"{path}: {len(self.masters)} components read, {components.group(1)} declared")

    def core_area(self):
        x0, y0, x1, y1 = self.core
        return (x1 - x0) * (y1 - y0) / self.dbu ** 2


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise ValueError("no cell size in the LEF files")
    return sizes


# Standard cells and macros over the core; taps and fillers are left out, as in the floorplan's sizing
def utilization(layout, sizes):
    unknown = sorted({master for master in layout.masters if master not in sizes})
    if unknown:
        raise ValueError(f"no LEF size for {unknown[:5]}")
    counted = [master for master in layout.masters if not master.startswith(PHYSICAL_ONLY)]
    area = sum(sizes[master] for master in counted)
    return 100.0 * area / layout.core_area(), len(counted), area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--final", required=True, help="DEF of the finished layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--starting", type=float, default=STARTING, help="planned starting utilization in percent")
    parser.add_argument("--final-ceiling", type=float, default=FINAL_CEILING, help="final utilization ceiling in percent")
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    floorplan = Layout(args.floorplan)
    final = Layout(args.final)
    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failures += not passed

    # Die, exactly 5:1 in database units
    for label, layout in (("floorplan", floorplan), ("final", final)):
        x0, y0, x1, y1 = layout.die
        width, height = x1 - x0, y1 - y0
        item(f"die_aspect_{label}", height == ASPECT * width,
             f"die {width / layout.dbu:.3f} x {height / layout.dbu:.3f} um, ratio {height / width:.5f}")
    item("same_die", floorplan.die == final.die and floorplan.core == final.core,
         f"floorplan die {floorplan.die}, final die {final.die}")

    # Utilization at the floorplan and after finishing
    start, count, area = utilization(floorplan, sizes)
    item("starting_utilization", abs(start - args.starting) <= STARTING_TOLERANCE,
         f"{start:.2f}% ({count} cells and macros, {area:.1f} of {floorplan.core_area():.1f} um2), "
         f"target {args.starting:.1f} +- {STARTING_TOLERANCE}")
    end, count, area = utilization(final, sizes)
    item("final_utilization", end < args.final_ceiling,
         f"{end:.2f}% ({count} cells and macros, {area:.1f} of {final.core_area():.1f} um2), below {args.final_ceiling:.0f}")

    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        # A check that cannot run fails, apart from a missed target
        print(f"ERROR  the check could not run: {error}")
        sys.exit(2)
