#!/usr/bin/env python3
"""Break a sign-off run's workload power down by unit and by kind."""
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

# Fixed power in mW that the sign-off adds to each SRAM on top of its Liberty figures
SRAM_ADDERS_MW = {"fakeram_256x64": 2.0, "fakeregfile_64x64": 1.2, "fakeregfile_128x64": 1.44}
SRAM_CELL = re.compile(r"fake(ram|regfile)")
REGISTER_CELL = re.compile(r"(S?DFF|SDF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"ICG")
PHYSICAL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")

CLOCK_TREE_NAME = re.compile(r"clk(buf|load|inv)(_|\d)")
BUFFER_NAME = re.compile(r"((hold|rebuffer|load_slew|input|output|repeater|fanout|max_cap|max_length|wire|split)\d+"
                         r"|hold_\w+_\d+|scan_hold_\d+_\d+)")
PHYSICAL_NAME = re.compile(r"(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")
FLATTENED_NAME = re.compile(r"(eco_)?_\d+_|remap\d+")

CLOCK_TREE = "clock tree"
BUFFERS = "top-level buffers"
FLATTENED = "top-level logic"
OTHER = "other top-level cells"
PHYSICAL = "fill, tap and edge cells"

# Output pins of the ASAP7 cells and the SRAMs, which drive the nets of a flat netlist
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

TOTAL_TOLERANCE_MW = 0.01
CLOCK_PIN_TOLERANCE = 1e-3

KINDS = (
    ("sram_clock", "SRAM clock pins"),
    ("sram_data", "SRAM data pins and SRAM leakage"),
    ("sram_adder", "fixed SRAM adder of the sign-off"),
    ("sram_unsplit", "SRAMs, pins not split"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data (rest of the flops)"),
    ("register_unsplit", "registers, pins not split"),
    ("clock_gate", "clock gates (ICG)"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("logic", "data logic (combinational)"),
    ("leakage", "standard cell leakage"),
)
UNIT_COLUMNS = ("registers", "clock", "logic", "sram")


class BreakdownError(Exception):
    pass


def read_instances(path):
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields instead of 6")
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power figure is not a number") from None
            # Liberty's internal power may be slightly negative on a cell that hardly switches
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path}:{number}: a power figure is not finite")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise BreakdownError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if not name or not cell or name in seen:
                raise BreakdownError(f"{path}:{number}: empty or repeated instance name")
            seen.add(name)
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_clock_pins(path):
    table = {}
    workload_total = None
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "kind", "clock_pins", "internal_w", "switching_w", "leakage_w", "total_w",
                      "clock_pin_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# workload_total_w" and len(fields) == 2:
                workload_total = float(fields[1])
                continue
            if len(fields) != 9 or fields[2] not in ("register", "sram"):
                raise BreakdownError(f"{path}:{number}: not a register or SRAM row")
            try:
                figures = [float(value) for value in fields[4:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power figure is not a number") from None
            table[fields[0]] = (fields[1], fields[2], *figures)
    if workload_total is None:
        raise BreakdownError(f"{path}: no workload total")
    return table, workload_total


def read_netlist(path):
    """Drivers and sinks of every net between instances of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\);(.*)\bendmodule", text, re.S)
    if not body:
        raise BreakdownError(f"{path}: no module body")
    drivers, sinks = defaultdict(list), defaultdict(list)
    cells = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise BreakdownError(f"{path}: cannot read the statement '{statement[:60]}'")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, nets in CONNECTION.findall(connections):
            for net in nets.strip().strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if net and "'" not in net:
                    (drivers if pin in OUTPUT_PINS else sinks)[net].append(name)
    return cells, drivers, sinks


def trace_units(units, open_names, netlist):
    """Give flattened logic the unit of the registers and SRAMs that it feeds, level by level backwards
    through logic and buffers, and logic that feeds no unit the unit that drives it."""
    cells, drivers, sinks = netlist
    fanin, fanout = defaultdict(list), defaultdict(list)
    for net, sources in drivers.items():
        for source in sources:
            fanout[source].extend(sinks.get(net, ()))
            for sink in sinks.get(net, ()):
                fanin[sink].append(source)
    missing = [name for name in open_names if name not in cells]
    if missing:
        raise BreakdownError(f"netlist lacks {len(missing)} instances, among them {missing[:3]}")

    label = dict(units)
    still_open = set(open_names)
    for links in (fanin, fanout):
        frontier = list(label)
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in links.get(name, ()):
                    if other in still_open:
                        votes[other][label[name]] += 1
            for name, counter in votes.items():
                label[name] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
                still_open.discard(name)
            frontier = list(votes)
    return {name: label[name] for name in open_names if name in label}


def group_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if CLOCK_TREE_NAME.match(name):
        return CLOCK_TREE
    if PHYSICAL_NAME.match(name):
        return PHYSICAL
    if BUFFER_NAME.fullmatch(name):
        return BUFFERS
    if FLATTENED_NAME.fullmatch(name):
        return FLATTENED
    return OTHER


def breakdown(rows, clock_pins, netlist):
    units = {name: group_of(name) for name, *_ in rows}
    traced = 0
    if netlist:
        named = {name: unit for name, unit in units.items() if "." in name}
        flattened = [name for name, unit in units.items() if unit == FLATTENED]
        buffers = [name for name, unit in units.items() if unit == BUFFERS]
        found = trace_units(named, flattened + buffers, netlist)
        for name in flattened:
            if name in found:
                units[name] = found[name]
                traced += 1

    by_kind = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    cell_counts = Counter()
    sram_counts = Counter()
    total_w = 0.0
    registers_seen = set()
    for name, cell, internal, switching, leakage, total in rows:
        unit = units[name]
        cell_counts[unit] += 1
        total_w += total
        if PHYSICAL_CELL.match(cell) or units[name] == PHYSICAL:
            if total:
                raise BreakdownError(f"physical cell {name} ({cell}) draws {total} W")
            by_unit[unit]["logic"] += 0.0
            continue
        if SRAM_CELL.match(cell):
            if cell not in SRAM_ADDERS_MW:
                raise BreakdownError(f"no fixed sign-off adder known for the SRAM {cell}")
            sram_counts[cell] += 1
            adder = SRAM_ADDERS_MW[cell] * 1e-3
            by_kind["sram_adder"] += adder
            by_unit[unit]["sram"] += adder
            if clock_pins is None:
                by_kind["sram_unsplit"] += total
                by_unit[unit]["sram"] += total
                continue
            clock = clock_pin_power(clock_pins, name, cell, "sram", (internal, switching, leakage, total))
            registers_seen.add(name)
            by_kind["sram_clock"] += clock
            by_kind["sram_data"] += total - clock
            by_unit[unit]["clock"] += clock
            by_unit[unit]["sram"] += total - clock
            continue
        by_kind["leakage"] += leakage
        dynamic = total - leakage
        if REGISTER_CELL.match(cell):
            if clock_pins is None:
                by_kind["register_unsplit"] += dynamic
                by_unit[unit]["registers"] += total
                continue
            clock = clock_pin_power(clock_pins, name, cell, "register", (internal, switching, leakage, total))
            registers_seen.add(name)
            by_kind["register_clock"] += clock
            by_kind["register_data"] += dynamic - clock
            by_unit[unit]["clock"] += clock
            by_unit[unit]["registers"] += total - clock
        elif CLOCK_GATE_CELL.match(cell):
            by_kind["clock_gate"] += dynamic
            by_unit[unit]["clock"] += total
        elif unit == CLOCK_TREE:
            by_kind["clock_tree"] += dynamic
            by_unit[unit]["clock"] += total
        else:
            by_kind["logic"] += dynamic
            by_unit[unit]["logic"] += total

    if clock_pins is not None:
        table, workload_total = clock_pins
        extra = sorted(set(table) - registers_seen)
        if extra:
            raise BreakdownError(f"clock-pin table has {len(extra)} instances that are no register or SRAM here, "
                                 f"among them {extra[:3]}")
        if not math.isclose(workload_total, total_w, rel_tol=CLOCK_PIN_TOLERANCE):
            raise BreakdownError(f"clock-pin run gave {workload_total * 1e3:.4f} mW on the workload, instances "
                                 f"{total_w * 1e3:.4f} mW")
    return by_kind, by_unit, cell_counts, sram_counts, total_w, traced


def clock_pin_power(clock_pins, name, cell, kind, figures):
    table, _ = clock_pins
    if name not in table:
        raise BreakdownError(f"clock-pin table has no row for {name}")
    row = table[name]
    if row[0] != cell or row[1] != kind:
        raise BreakdownError(f"clock-pin table has {name} as {row[0]} ({row[1]}), instances as {cell} ({kind})")
    for label, theirs, ours in zip(("internal", "switching", "leakage", "total"), row[2:6], figures):
        if not math.isclose(theirs, ours, rel_tol=CLOCK_PIN_TOLERANCE, abs_tol=1e-12):
            raise BreakdownError(f"{name}: {label} power of the clock-pin run {theirs} W, instances {ours} W")
    clock = row[6]
    if clock < 0 or clock > figures[0] * (1 + CLOCK_PIN_TOLERANCE) + 1e-15:
        raise BreakdownError(f"{name}: clock-pin power {clock} W against internal power {figures[0]} W")
    return clock


def rst_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return "   " + " ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                                for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule, *map(line, rows[:-1]), rule, line(rows[-1]), rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("--instances", help="instance power table instead of the folder's")
    parser.add_argument("--report", help="sign-off report.json instead of the folder's")
    parser.add_argument("--clock-pins", help="register and SRAM clock-pin table of scripts/power_clock_pins.tcl")
    parser.add_argument("--netlist", help="flat netlist that gives the flattened logic cells their unit")
    parser.add_argument("--tsv", action="store_true", help="print a TSV instead of reStructuredText")
    args = parser.parse_args()

    if not args.signoff and not (args.instances and args.report):
        parser.error("name a sign-off folder, or both --instances and --report")
    instances = args.instances or os.path.join(args.signoff, "power", "instances.tsv")
    report = args.report or os.path.join(args.signoff, "report.json")
    for path in (instances, report, args.clock_pins, args.netlist):
        if path and not os.path.isfile(path):
            sys.exit(f"power breakdown: no file {path}")

    try:
        with open(report) as handle:
            power_mw = float(json.load(handle)["figures"]["power_mw"])
        rows = read_instances(instances)
        clock_pins = read_clock_pins(args.clock_pins) if args.clock_pins else None
        netlist = read_netlist(args.netlist) if args.netlist else None
        by_kind, by_unit, cell_counts, sram_counts, total_w, traced = breakdown(rows, clock_pins, netlist)
    except (BreakdownError, KeyError, ValueError, json.JSONDecodeError) as error:
        sys.exit(f"power breakdown: {error}")

    kinds_mw = sum(by_kind.values()) * 1e3
    adder_mw = by_kind["sram_adder"] * 1e3
    if abs(kinds_mw - power_mw) > TOTAL_TOLERANCE_MW:
        sys.exit(f"power breakdown: the kinds add up to {kinds_mw:.4f} mW (instances {total_w * 1e3:.4f} mW and "
                 f"SRAM adder {adder_mw:.4f} mW), the sign-off reports {power_mw:.4f} mW")

    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    unit_rows = [(unit, cell_counts[unit], sum(by_unit[unit].values()) * 1e3,
                  *(by_unit[unit][column] * 1e3 for column in UNIT_COLUMNS)) for unit in units]
    column_totals = [sum(row[index] for row in unit_rows) for index in range(2, 7)]
    kind_rows = [(label, by_kind[key] * 1e3) for key, label in KINDS if key in by_kind]

    if args.tsv:
        print("table\trow\tcells\ttotal_mw\tregisters_mw\tclock_mw\tlogic_mw\tsram_mw")
        for unit, cells, *figures in unit_rows:
            print("\t".join(["unit", unit, str(cells)] + [f"{value:.6f}" for value in figures]))
        for label, value in kind_rows:
            print(f"kind\t{label}\t\t{value:.6f}\t\t\t\t")
        print(f"total\tall\t{len(rows)}\t{kinds_mw:.6f}\t\t\t\t")
        return 0

    lines = rst_table("Power by unit (mW)", ("unit", "cells", "total", "registers", "clock", "logic", "SRAM"),
                      [(unit, cells, *(f"{value:.3f}" for value in figures)) for unit, cells, *figures in unit_rows]
                      + [("all", len(rows), *(f"{value:.3f}" for value in column_totals))])
    lines += rst_table("Power by kind", ("kind", "mW", "share"),
                       [(label, f"{value:.3f}", f"{100 * value / kinds_mw:.1f}%") for label, value in kind_rows]
                       + [("all", f"{kinds_mw:.3f}", "100.0%")])
    counts = ", ".join(f"{count} {cell} at {SRAM_ADDERS_MW[cell]:.1f} mW" for cell, count in sorted(sram_counts.items()))
    lines.append(f"The instances add up to {total_w * 1e3:.3f} mW and the fixed SRAM adder ({counts}) to "
                 f"{adder_mw:.3f} mW, together {kinds_mw:.3f} mW against {power_mw:.3f} mW in the report.")
    if clock_pins is not None:
        lines.append("Clock pins are the internal power left on a register or SRAM with every other pin held still. "
                     "The clock column holds them, the clock gates and the clock tree.")
    if netlist is not None:
        lines.append(f"{traced} flattened logic cells took their unit from the registers and SRAMs they feed.")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
