#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys

DELAY_RAM = "fakeram_256x64"
TAP_RAM = "fakeregfile_64x64"
ASPECT = 5.0
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
SIDES = [
    ("in_*", "north"),
    ("out_*", "south"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("ring_*", "west"),
    ("frame_strobe", "west"),
    ("scan_*", "east"),
]
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
ALLOWED_LAYERS = {f"M{index}" for index in range(1, 8)}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M)
        self.dbu = float(units.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text, re.M)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", self.text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
        self.components = {}
        for match in re.finditer(r"^\s+- (\S+) (\S+)([^;]*);", section(self.text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
            self.components[name] = {
                "master": master,
                "x": int(place.group(1)) / self.dbu if place else None,
                "y": int(place.group(2)) / self.dbu if place else None,
                "orientation": place.group(3) if place else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for block in re.split(r"\n\s+- ", section(self.text, "PINS"))[1:]:
            name = block.split()[0]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            layers = re.findall(r"\+ LAYER (\S+)", block)
            self.pins[name] = {
                "at": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "layers": layers, "special": "+ SPECIAL" in block,
            }
        self.nets = {}
        self.pin_net = {}
        for block in re.split(r"\n\s+- ", section(self.text, "NETS"))[1:]:
            head = block.split("+ ROUTED")[0]
            name = head.split()[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[name] = connections
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = name
        self.blockages = re.findall(r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(self.text, "BLOCKAGES"))

    def size(self, master):
        return MACRO_SIZES[master]

    def core(self):
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        row_height = sorted({row[1] for row in self.rows})
        y1 = max(row[1] for row in self.rows) + (row_height[1] - row_height[0])
        return x0, y0, x1, y1


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_instances(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) \{(.*)\}", line.strip())
            if match:
                found[match.group(1)] = match.group(2).split()
    return found


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def check_outline(report, floorplan, settings, target, starting):
    x0, y0, x1, y1 = floorplan.die
    width, height = x1 - x0, y1 - y0
    report.item("die_aspect", abs(height / width - ASPECT) < 1e-3, f"die {width:.3f} x {height:.3f} um, ratio {height / width:.4f}")
    report.item("utilization_setting", abs(float(settings.get("core_utilization", "nan")) - target) < 1e-9,
                f"core_utilization = {settings.get('core_utilization')}, planned {target}")
    cx0, cy0, cx1, cy1 = floorplan.core()
    core_area = (cx1 - cx0) * (cy1 - cy0)
    area = 0.0
    for component in floorplan.components.values():
        if component["master"].startswith("TAPCELL"):
            continue
        width, height = MACRO_SIZES[component["master"]]
        area += width * height
    utilization = area / core_area
    report.item("starting_utilization", abs(utilization - starting) <= UTILIZATION_TOLERANCE,
                f"{100 * utilization:.2f}% of {core_area:.1f} um2 at the floorplan, planned {100 * starting:.1f}%")


def check_macros(report, design, settings):
    cx0, cy0, cx1, cy1 = design.core()
    delay = [c for c in design.components.values() if c["master"] == DELAY_RAM]
    taps = [c for c in design.components.values() if c["master"] == TAP_RAM]
    report.item("macro_count", len(delay) == 4 and len(taps) == 3, f"{len(delay)} {DELAY_RAM}, {len(taps)} {TAP_RAM}")
    if not delay or not taps:
        return
    width, height = MACRO_SIZES[DELAY_RAM]
    report.item("delay_ram_orientation", all(c["orientation"] == "N" for c in delay), ", ".join(sorted({c["orientation"] for c in delay})))
    report.item("delay_ram_east_edge", all(abs(c["x"] + width - cx1) < 0.01 for c in delay),
                f"east edges at {sorted({round(c['x'] + width, 3) for c in delay})}, core edge {cx1:.3f}")
    bottom = min(c["y"] for c in delay)
    top = max(c["y"] for c in delay) + height
    middle = (cy0 + cy1) / 2
    report.item("delay_ram_middle", bottom < middle < top and abs((bottom + top) / 2 - middle) < 0.1 * (cy1 - cy0),
                f"column {bottom:.2f} to {top:.2f} um, core middle {middle:.2f} um")
    width, height = MACRO_SIZES[TAP_RAM]
    report.item("tap_ram_orientation", all(c["orientation"] == "FN" for c in taps), ", ".join(sorted({c["orientation"] for c in taps})))
    report.item("tap_ram_west_edge", all(abs(c["x"] - cx0) < 0.01 for c in taps),
                f"west edges at {sorted({round(c['x'], 3) for c in taps})}, core edge {cx0:.3f}")
    halo = float(settings.get("macro_halo", "0"))
    macros = delay + taps
    report.item("macro_halos", halo > 0 and all(c["halo"] and min(c["halo"]) >= halo - 1e-6 for c in macros),
                f"{sum(1 for c in macros if c['halo'])} of {len(macros)} macros with a halo of at least {halo} um")
    intruders = []
    for name, component in design.components.items():
        if component["x"] is not None and component["master"] not in (DELAY_RAM, TAP_RAM) and not component["master"].startswith("TAPCELL"):
            cell_width, cell_height = MACRO_SIZES[component["master"]]
            for macro in macros:
                macro_width, macro_height = MACRO_SIZES[macro["master"]]
                left, bottom_halo, right, top_halo = macro["halo"] or (0, 0, 0, 0)
                if (component["x"] < macro["x"] + macro_width + right - 1e-6 and macro["x"] - left < component["x"] + cell_width - 1e-6
                        and component["y"] < macro["y"] + macro_height + top_halo - 1e-6 and macro["y"] - bottom_halo < component["y"] + cell_height - 1e-6):
                    intruders.append(name)
    report.item("macro_keepouts", not intruders, f"{len(intruders)} cells inside a macro or its halo {intruders[:3]}")
    channels = len(design.blockages)
    report.item("pin_channels", channels >= 2, f"{channels} soft placement blockages at SRAM pin faces")


def edge_of(design, at):
    x0, y0, x1, y1 = design.die
    x, y = at
    near = 0.5
    if abs(x - x0) < near:
        return "west"
    if abs(x - x1) < near:
        return "east"
    if abs(y - y0) < near:
        return "south"
    if abs(y - y1) < near:
        return "north"
    return "inside"


def check_pins(report, design):
    wrong = []
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        expected = next((side for pattern, side in SIDES if glob_match(pattern, name.split("[")[0]) or glob_match(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} has no side")
        elif pin["at"] is None:
            wrong.append(f"{name} is not placed")
        elif edge_of(design, pin["at"]) != expected:
            wrong.append(f"{name} on {edge_of(design, pin['at'])}, not {expected}")
    report.item("pin_sides", not wrong, f"{len(wrong)} misplaced {wrong[:4]}")
    taps = [c for c in design.components.values() if c["master"] == TAP_RAM]
    if taps:
        height = MACRO_SIZES[TAP_RAM][1]
        low = min(c["y"] for c in taps)
        high = max(c["y"] for c in taps) + height
        inside = [name for name, pin in design.pins.items()
                  if pin["at"] and not pin["special"] and edge_of(design, pin["at"]) == "west" and low <= pin["at"][1] <= high]
        report.item("west_pins_clear_of_tap_rams", not inside, f"{len(inside)} west pins within {low:.2f} to {high:.2f} um {inside[:4]}")
    clock = design.pins.get("clk")
    if clock and clock["at"]:
        middle = (design.die[1] + design.die[3]) / 2
        off = abs(clock["at"][1] - middle)
        report.item("clock_pin_mid_height", off < 0.1 * (design.die[3] - design.die[1]), f"clk at {clock['at'][1]:.2f} um, {off:.2f} um from the middle")


def edge_order(design):
    order = {}
    for name, pin in design.pins.items():
        if pin["special"] or pin["at"] is None:
            continue
        edge = edge_of(design, pin["at"])
        along = pin["at"][0] if edge in ("north", "south") else pin["at"][1]
        order.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}


def check_pin_order(report, design, reference):
    got, wanted = edge_order(design), edge_order(reference)
    wrong = [edge for edge in sorted(set(got) | set(wanted)) if got.get(edge) != wanted.get(edge)]
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(got.items()))
    report.item("pin_order", not wrong, f"pins by edge {counts}; edges whose order differs from the reference: {wrong}")


def driver_of(design, net):
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            continue
        if pin in OUTPUT_PINS:
            return instance, pin
    return None


def clock_source(design, instance, pin="CLK"):
    for _ in range(32):
        net = design.pin_net.get((instance, pin))
        if net is None:
            return None
        ports = [pin_name for owner, pin_name in design.nets.get(net, []) if owner == "PIN"]
        if ports:
            return ports[0]
        driver = driver_of(design, net)
        if driver is None:
            return None
        instance = driver[0]
        master = design.components[instance]["master"]
        pin = "CLK" if master.startswith("ICG") else "A"
    return None


def check_scan(report, design, instances, suffix=""):
    scan_flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in design.components.items() if c["master"].startswith("DFF")
             and not any(f"{reset}." in name for reset in instances.get("reset_sync_instances", []))]
    report.item(f"scan_flops{suffix}", scan_flops and not plain, f"{len(scan_flops)} scan flops, {len(plain)} plain flops outside reset synchronizers {plain[:3]}")
    readers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            readers.setdefault(net, []).append((instance, pin))

    # Scan inputs and ports that a net reaches, through the buffers and inverters of repair
    def reached(net):
        found, ports, pending, visited = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in readers.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    found.append(instance)
                elif pin == "A" and design.components[instance]["master"].startswith(("BUF", "INV", "HB")):
                    pending.append(design.pin_net.get((instance, "Y")))
        return found, ports
    first_stages = set()
    for sync in instances.get("sync_cell_instances", []):
        members = [name for name in scan_flops if re.search(rf"(^|\.){re.escape(sync)}\.", name)]
        for name in members:
            net = design.pin_net.get((name, "QN"))
            targets = [owner for owner, pin in design.nets.get(net, []) if pin == "D"]
            for owner, pin in design.nets.get(net, []):
                if design.components.get(owner, {}).get("master", "").startswith("INV") and pin == "A":
                    targets += [o for o, p in design.nets.get(design.pin_net.get((owner, "Y")), []) if p == "D"]
            if any(target in members and target != name for target in targets):
                first_stages.add(name)
    seen = set()
    problems = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = next((n for n, conns in design.nets.items() if ("PIN", port_in) in conns), None)
        chain = []
        ended = False
        while net is not None:
            flops, ports = reached(net)
            flops = [flop for flop in flops if flop in scan_flops]
            if chain and port_out in ports and not flops:
                ended = True
                break
            if len(flops) != 1:
                problems.append(f"chain {index} forks or breaks after {len(chain)} flops")
                break
            flop = flops[0]
            if flop in seen:
                problems.append(f"chain {index} meets {flop} twice")
                break
            seen.add(flop)
            chain.append(flop)
            net = design.pin_net.get((flop, "QN"))
        if not ended:
            problems.append(f"chain {index} does not run from {port_in} to {port_out}")
            continue
        clocks = {clock_source(design, flop) for flop in chain}
        if clocks != {clock}:
            problems.append(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {clock}")
        if chain[-1] in first_stages:
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        print(f"      chain {index}: {len(chain)} flops on {clock}")
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:2]}")
    report.item(f"scan_chains{suffix}", not problems, f"{len(CHAIN_CLOCKS)} chains, {len(seen)} of {len(scan_flops)} scan flops {problems[:4]}")


def check_layers(report, design, settings):
    numbers = []
    for key in ("signal_layers", "clock_layers"):
        match = re.fullmatch(r"M(\d+)-M(\d+)", settings.get(key, ""))
        if match:
            numbers += [int(match.group(1)), int(match.group(2))]
        else:
            numbers.append(99)
    report.item("routing_layer_settings", max(numbers) <= 7 and min(numbers) >= 1,
                f"signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')}")
    used = set(re.findall(r"\b(M\d+|Pad)\b", section(design.text, "SPECIALNETS") + section(design.text, "NETS")))
    for pin in design.pins.values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer not in ALLOWED_LAYERS)
    report.item("no_shapes_above_m7", not above, f"layers used {sorted(used)}")


MACRO_SIZES = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="the flow's settings.tcl, then any file of settings read on top of it")
    parser.add_argument("--instances", required=True, help="synchronizer instances written by make")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--final", help="DEF of the finished layout, whose scan chains are checked as well")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="planned starting utilization")
    parser.add_argument("--starting-utilization", type=float,
                        help="starting utilization where the macros differ from those that set the outline")
    parser.add_argument("--pin-reference", help="DEF whose pin order on every edge the placed design must keep")
    args = parser.parse_args()
    MACRO_SIZES.update(lef_sizes(args.lef))
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    global TAP_RAM
    TAP_RAM = settings.get("tap_ram_master", TAP_RAM)
    instances = read_instances(args.instances)
    floorplan = Design(args.floorplan)
    placed = Design(args.placed)
    final = Design(args.final) if args.final else None
    designs = [floorplan, placed] + ([final] if final else [])
    unknown = {c["master"] for design in designs for c in design.components.values()} - set(MACRO_SIZES)
    if unknown:
        sys.exit(f"no LEF size for {sorted(unknown)[:5]}")
    report = Report()
    check_outline(report, floorplan, settings, args.utilization,
                  args.starting_utilization if args.starting_utilization is not None else args.utilization)
    check_macros(report, placed, settings)
    check_pins(report, placed)
    if args.pin_reference:
        check_pin_order(report, placed, Design(args.pin_reference))
    check_scan(report, placed, instances)
    check_layers(report, placed, settings)
    if final:
        check_scan(report, final, instances, "_final")
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, AttributeError, IndexError, ZeroDivisionError) as error:
        # A check that cannot run fails, and says so apart from a target that is missed
        print(f"ERROR  the check could not run: {error!r}")
        sys.exit(2)
