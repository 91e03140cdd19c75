#!/usr/bin/env python3
"""Write the build's figures for the integration notes from the hand-off views and the layout reports."""
import argparse
import re
import sys

CORNERS = (("slow", "SS"), ("fast", "FF"))

# Port groups of the interface, by base name
PORT_GROUPS = (
    ("sample input", ("in_valid", "in_i", "in_q")),
    ("frame strobe", ("frame_strobe",)),
    ("sample output", ("out_valid", "out_i", "out_q")),
    ("ring input", ("ring_in_valid", "ring_in_data")),
    ("ring output", ("ring_out_valid", "ring_out_data")),
    ("clocks", ("clk", "ring_clk")),
    ("resets", ("rst_n", "ring_rst_n")),
    ("scan enable", ("scan_en",)),
    ("scan input", ("scan_in",)),
    ("scan output", ("scan_out",)),
)
INPUT_GROUPS = ("sample input", "frame strobe", "ring input", "scan input")
OUTPUT_GROUPS = ("sample output", "ring output", "scan output")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Missing(Exception):
    pass


def base_name(pin):
    return pin.split("[")[0]


def group_of(pin):
    for name, bases in PORT_GROUPS:
        if base_name(pin) in bases:
            return name
    return None


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
            elif token == ";":
                index += 1
            elif tokens[index + 1] == ":":
                stack[-1].attributes[token] = tokens[index + 2].strip('"')
                index += 3
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index + 2)
                args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
                if end + 1 < len(tokens) and tokens[end + 1] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].complex.setdefault(token, []).append(args)
                    index = end + 1
            else:
                raise ValueError(f"unexpected '{token}'")
    except (IndexError, ValueError) as error:
        raise Missing(f"{path}: not a readable Liberty file ({error})")
    if len(stack) != 1 or not root.find("library"):
        raise Missing(f"{path}: no complete library group")
    return root.find("library")[0]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and x > axis[low + 1]:
        low += 1
    fraction = (x - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


class Library:
    def __init__(self, path, transition, load):
        self.path = path
        library = parse_liberty(path)
        time_unit = library.attributes.get("time_unit", "")
        scales = {"1ps": 1.0, "1ns": 1000.0}
        if time_unit not in scales:
            raise Missing(f"{path}: time unit '{time_unit}' is neither 1ps nor 1ns")
        self.time_scale = scales[time_unit]
        cap_unit = library.complex.get("capacitive_load_unit", [[]])[0]
        cap_scales = {"ff": 1.0, "pf": 1000.0}
        if len(cap_unit) != 2 or cap_unit[1].lower() not in cap_scales:
            raise Missing(f"{path}: capacitive load unit {cap_unit} is not in fF or pF")
        cap_scale = float(cap_unit[0]) * cap_scales[cap_unit[1].lower()]
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        self.point = {
            "related_pin_transition": transition / self.time_scale,
            "constrained_pin_transition": transition / self.time_scale,
            "input_net_transition": transition / self.time_scale,
            "total_output_net_capacitance": load / cap_scale,
        }
        cells = library.find("cell")
        if len(cells) != 1:
            raise Missing(f"{path}: {len(cells)} cells, expected the block alone")
        self.cell = cells[0].args[0]
        self.pins = {}
        for group in cells[0].groups:
            members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                self.pins[pin.args[0]] = pin

    def lookup(self, table):
        name = table.args[0] if table.args else "scalar"
        rows = [numbers(row) for row in table.complex.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise Missing(f"{self.path}: a {table.kind} table has no values")
        if name == "scalar":
            return rows[0][0] * self.time_scale
        template = self.templates.get(name)
        if template is None:
            raise Missing(f"{self.path}: no table template {name}")
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        axes = []
        for number, variable in enumerate(variables, 1):
            if variable not in self.point:
                raise Missing(f"{self.path}: no operating point for table variable {variable}")
            index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            axes.append(numbers(index[0][0]))
        if len(axes) == 1:
            value = interpolate(axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], self.point[variables[0]])
        else:
            along = [interpolate(axes[1], row, self.point[variables[1]]) for row in rows]
            value = interpolate(axes[0], along, self.point[variables[0]])
        return value * self.time_scale

    def arcs(self, pin, kinds):
        """Values of every table of the pin's timing groups whose type starts with one of kinds, and their clocks."""
        values, clocks = [], set()
        for timing in self.pins[pin].find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if not timing_type.startswith(kinds):
                continue
            clocks.add(timing.attributes.get("related_pin", ""))
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    values.append(self.lookup(table))
        return values, clocks


# Abstract, constraints and reports

def read_lef(path):
    text = read_text(path)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        raise Missing(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not shapes:
            raise Missing(f"{path}: pin {name} has no shape")
        layer, *corners = shapes[0]
        x0, y0, x1, y1 = map(float, corners)
        edges = [edge for edge, touches in (("west", x0 <= 0.0), ("east", x1 >= width),
                                            ("south", y0 <= 0.0), ("north", y1 >= height)) if touches]
        if len(edges) != 1:
            raise Missing(f"{path}: pin {name} is not on exactly one edge of the outline")
        along = (y0 + y1) / 2 if edges[0] in ("west", "east") else (x0 + x1) / 2
        pins[name] = (edges[0], layer, along)
    if not pins:
        raise Missing(f"{path}: no signal pins")
    return width, height, pins


def port_names(text):
    match = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\s*\]\s*$", text)
    if not match:
        return []
    return (match.group(1) or match.group(2)).split()


def read_sdc(path):
    text = re.sub(r"\\\r?\n", " ", read_text(path))
    periods, budgets, loads = {}, {}, {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name\s+\{?([^\s}]+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            if name and period:
                periods[name.group(1)] = float(period.group(1))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?([^\]}\s]+)\}?\]|(\S+))", line)
            bounds = [bound for bound in ("max", "min") if f"-{bound}" in words] or ["max", "min"]
            for port in port_names(line):
                entry = budgets.setdefault(port, {"clock": clock.group(1) or clock.group(2) if clock else ""})
                for bound in bounds:
                    entry[bound] = value
        elif words[0] == "set_load":
            value = re.match(r"set_load\s+(?:-\w+\s+)*([\d.]+)", line)
            for port in port_names(line):
                loads[port] = float(value.group(1)) if value else None
    return periods, budgets, loads


def read_clock_tree(path):
    text = read_text(path)
    if re.search(r"^ERROR", text, re.M):
        raise Missing(f"{path}: the clock tree check did not run to the end")
    closing = re.search(r"^(\d+) failed\s*$", text, re.M)
    if not closing:
        raise Missing(f"{path}: no closing count of failed items")
    if int(closing.group(1)):
        raise Missing(f"{path}: the clock tree check failed {closing.group(1)} items")
    insertion = {}
    pattern = (r"^\s+(\S+) (\w+): insertion min ([-\d.]+) mean ([-\d.]+) max ([-\d.]+) ps, "
               r"skew ([-\d.]+) ps over (\d+) registers")
    for clock, corner, low, mean, high, skew, count in re.findall(pattern, text, re.M):
        insertion[(clock, corner)] = (float(low), float(mean), float(high), float(skew), int(count))
    return insertion


def read_scan_chains(path):
    chains = {}
    for line in read_text(path).splitlines():
        match = re.match(r"chain (\d+) clock (\S+) flops (\d+)\b", line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise Missing(f"{path}: no chain lines")
    if sorted(chains) != list(range(len(chains))):
        raise Missing(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


# Output

def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda cells: ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [f".. table:: {title}", "", rule, line(header), rule, *map(line, rows), rule, ""]


def ps(value):
    return f"{value:.1f}"


def signed(value):
    return f"{value:+.1f}"


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}" if len(values) > 1 else f"{values[0]:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True, help="constraints written with the views")
    parser.add_argument("--clock-tree", required=True, help="report of scripts/check_clock_tree.tcl")
    parser.add_argument("--scan-chains", required=True, help="scan chain report of the layout flow")
    parser.add_argument("--transition", type=float, default=20.0, help="transition at every input and clock pin, ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        lines = figures(args)
    except Missing as error:
        print(f"handoff figures: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"handoff figures: wrote {args.output}")
    return 0


def figures(args):
    periods, budgets, loads = read_sdc(args.sdc)
    for clock in ("clk", "ring_clk"):
        if clock not in periods:
            raise Missing(f"{args.sdc}: no period of {clock}")
    output_loads = sorted({value for value in loads.values() if value is not None})
    if len(output_loads) != 1 or None in loads.values():
        raise Missing(f"{args.sdc}: expected one load on every output, found {output_loads or 'none'}")
    load = output_loads[0]
    libraries = {corner: Library(path, args.transition, load)
                 for corner, path in (("slow", args.slow_lib), ("fast", args.fast_lib))}
    width, height, lef_pins = read_lef(args.lef)
    insertion = read_clock_tree(args.clock_tree)
    chains = read_scan_chains(args.scan_chains)

    # Every port in exactly one group, and the same ports in every view
    ports = set(lef_pins)
    for corner, library in libraries.items():
        if set(library.pins) != ports:
            difference = sorted(set(library.pins) ^ ports)
            raise Missing(f"{library.path}: pins differ from the abstract's ({', '.join(difference[:6])})")
    for port in sorted(ports):
        if group_of(port) is None:
            raise Missing(f"{args.lef}: pin {port} belongs to no port group")
    for name, bases in PORT_GROUPS:
        for base in bases:
            if not any(base_name(port) == base for port in ports):
                raise Missing(f"{args.lef}: no pin of {base} ({name})")

    lines = [
        ".. Generated by scripts/handoff_figures.py from the hand-off views and the layout reports. "
        "Do not edit: make handoff_figures regenerates it.",
        "",
    ]

    # Pins
    rows = []
    for name, bases in PORT_GROUPS:
        members = sorted(port for port in ports if base_name(port) in bases)
        places = sorted({lef_pins[port][:2] for port in members})
        for edge, layer in places:
            along = [lef_pins[port][2] for port in members if lef_pins[port][:2] == (edge, layer)]
            rows.append((name, len(along), edge, layer, span(along)))
    lines += [f"The abstract is {width:.3f} x {height:.3f} um. Pin positions are the centres of the pin "
              "shapes, from the south edge on the west and east edges and from the west edge on the north "
              "and south edges.", ""]
    lines += table("Pins of the abstract", ("group", "pins", "edge", "layer", "position (um)"), rows)

    # Clock insertion
    rows = []
    for clock in ("clk", "ring_clk"):
        for corner, tag in CORNERS:
            if (clock, corner) not in insertion:
                raise Missing(f"{args.clock_tree}: no insertion of {clock} at the {corner} corner")
            low, mean, high, skew, count = insertion[(clock, corner)]
            library = libraries[corner]
            if clock not in library.pins:
                raise Missing(f"{library.path}: no clock pin {clock}")
            early, _ = library.arcs(clock, ("min_clock_tree_path",))
            late, _ = library.arcs(clock, ("max_clock_tree_path",))
            period, _ = library.arcs(clock, ("minimum_period",))
            if not early or not late or not period:
                raise Missing(f"{library.path}: {clock} lacks its clock tree path or minimum period")
            rows.append((clock, tag, ps(low), ps(mean), ps(high), ps(skew), count,
                         f"{ps(min(early))} to {ps(max(late))}", ps(max(period))))
    lines += ["Register insertion delays are those of the routed block (clock tree report), midway between "
              f"early and late. The models' clock tree paths are read at {args.transition:g} ps on the clock pin.", ""]
    lines += table("Clock insertion", ("clock", "corner", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)",
                                       "registers", "model path (ps)", "model min period (ps)"), rows)

    # Port timing
    def group_figures(name, corner, kinds):
        library = libraries[corner]
        members = sorted(port for port in ports if group_of(port) == name)
        by_clock = {}
        for port in members:
            for kind in kinds:
                values, clocks = library.arcs(port, (kind,))
                if not values or len(clocks) != 1:
                    raise Missing(f"{library.path}: {port} has no single-clock {kind} arc")
                clock = clocks.pop()
                if port not in budgets or budgets[port].get("clock") != clock or \
                        "max" not in budgets[port] or "min" not in budgets[port]:
                    raise Missing(f"{args.sdc}: {port} has no min and max budget on {clock}")
                entry = by_clock.setdefault(clock, {"ports": set(), "max": set(), "min": set()})
                entry.setdefault(kind, []).extend(values)
                entry["ports"].add(port)
                entry["max"].add(budgets[port]["max"])
                entry["min"].add(budgets[port]["min"])
        return by_clock

    def budget(values):
        return ps(values.pop()) if len(values) == 1 else f"{ps(min(values))} to {ps(max(values))}"

    input_rows, output_rows, ring = [], [], {}
    for name in INPUT_GROUPS + OUTPUT_GROUPS:
        for corner, tag in CORNERS:
            kinds = ("setup", "hold") if name in INPUT_GROUPS else ("rising_edge",)
            for clock, entry in sorted(group_figures(name, corner, kinds).items()):
                if clock not in periods or (clock, corner) not in insertion:
                    raise Missing(f"{name}: no period or no {corner} insertion of its clock {clock}")
                period = periods[clock]
                reference = insertion[(clock, corner)][1]
                label = f"{name} ({len(entry['ports'])})"
                if name in INPUT_GROUPS:
                    setup, hold = max(entry["setup"]), max(entry["hold"])
                    latest, earliest = period - setup - reference, hold - reference
                    input_rows.append((label, clock, tag, ps(setup), ps(hold), ps(latest), ps(earliest),
                                       budget(set(entry["max"])), budget(set(entry["min"])),
                                       signed(latest - max(entry["max"])), signed(min(entry["min"]) - earliest)))
                    if name == "ring input":
                        ring.setdefault(tag, {})["input"] = max(entry["max"])
                else:
                    early, late = min(entry["rising_edge"]), max(entry["rising_edge"])
                    first, last = early - reference, late - reference
                    output_rows.append((label, clock, tag, ps(early), ps(late), ps(first), ps(last),
                                        budget(set(entry["max"])), budget(set(entry["min"])),
                                        signed(period - max(entry["max"]) - last), signed(first + min(entry["min"]))))
                    if name == "ring output":
                        ring.setdefault(tag, {}).update(first=first, last=last)
    lines += [f"Model figures are read at {args.transition:g} ps on every input and clock pin and "
              f"{load:g} fF on every output (the load of the views' constraints), as the worst pin of each "
              "group. Setup, hold and clock to output count from the clock pin. The times after the register "
              "edge count from the mean register insertion above, which is where the budgets count from. "
              "A positive margin is time the model leaves beyond the budget.", ""]
    lines += table("Inputs (ps)", ("group (pins)", "clock", "corner", "setup", "hold", "latest arrival",
                              "earliest change", "budget max", "budget min", "margin max", "margin min"),
                   input_rows)
    lines += table("Outputs (ps)", ("group (pins)", "clock", "corner", "clock to out min", "clock to out max",
                               "after edge min", "after edge max", "budget max", "budget min", "margin max",
                               "margin min"), output_rows)

    # Ring hop
    rows = []
    for corner, tag in CORNERS:
        hop = ring.get(tag, {})
        if not {"input", "first", "last"} <= set(hop):
            raise Missing(f"no ring input or ring output figures at the {corner} corner")
        rows.append((tag, ps(hop["first"]), ps(hop["last"]), ps(hop["input"] - hop["last"]), ps(hop["first"])))
    lines += ["From one slice's ``ring_out`` to the next one's ``ring_in``: the time left in the next slice's "
              "input budget for the wire and the ``ring_clk`` skew between the two copies, and the skew that "
              "the earliest change allows with no wire delay at all.", ""]
    lines += table("Ring hop (ps)", ("corner", "ring_out after edge min", "ring_out after edge max",
                                     "left for wire and skew", "hold allows skew"), rows)

    # Scan chains
    rows = []
    for chain, (clock, flops) in sorted(chains.items()):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in ports:
                raise Missing(f"{args.scan_chains}: chain {chain} has no port {port}")
        _, clocks = libraries["slow"].arcs(f"scan_in[{chain}]", ("setup",))
        if clocks != {clock}:
            raise Missing(f"{args.scan_chains}: chain {chain} is on {clock}, its scan input on {sorted(clocks)}")
        rows.append((chain, clock, flops, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``"))
    totals = {}
    for clock, flops in chains.values():
        totals[clock] = totals.get(clock, 0) + flops
    counts = " and ".join(f"{total:,} flops on ``{clock}``" for clock, total in sorted(totals.items()))
    longest = max(flops for _, flops in chains.values())
    lines += [f"The chains of the routed block hold {counts}. The longest has {longest:,} flops, so a full "
              f"load takes {longest:,} shift cycles.", ""]
    lines += table("Scan chains", ("chain", "clock", "flops", "input", "output"), rows)
    return lines


if __name__ == "__main__":
    sys.exit(main())
