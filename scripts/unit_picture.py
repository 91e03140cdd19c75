#!/usr/bin/env python3
"""Draw the placed cells of a finished DEF coloured by the top-level unit they belong to."""
import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Legend order follows the data from north to south, then the control units
UNITS = [
    ("sample input", ["u_sample_input"], 0x17BECF),
    ("analysis filter", ["u_analysis"], 0x1F77B4),
    ("forward FFT", ["u_fft_forward"], 0x9467BD),
    ("delay line", ["u_delay_line"], 0x2CA02C),
    ("tap store", ["u_tap_store"], 0xBCBD22),
    ("subband FIR", ["u_fir"], 0xFF7F0E),
    ("inverse FFT", ["u_fft_inverse"], 0xE377C2),
    ("synthesis filter", ["u_synthesis"], 0xD62728),
    ("output stage", ["u_output"], 0x8C564B),
    ("sequencer", ["u_sequencer"], 0x393B79),
    ("page control", ["u_page_control"], 0xF5C000),
    ("ring interface", ["u_ring"], 0x17A589),
    ("reset synchronizers", ["u_core_reset_sync", "u_ring_reset_sync", "u_core_reset_ring_sync"], 0x000000),
]
UNIT_ORDER = {label: index for index, (label, _, _) in enumerate(UNITS)}
CLOCK_TREE = "clock tree"
BUFFERS = "buffers added by the flow"
WELL_TAPS = "tap and edge cells"
FILL = "fill cells"
ECO = "cells added by the ECO"
ECO_COLOR = 0xFF00FF
FLOW_CLASSES = [(CLOCK_TREE, 0x505050), (BUFFERS, 0xA8A8A8), (WELL_TAPS, 0xDADADA)]

CLOCK_TREE_NAME = re.compile(r"clk(buf|load|inv)_")
BUFFER_NAME = re.compile(r"(hold|rebuffer|load_slew|input|output|repeater|fanout|max_cap|max_length|wire|split)\d+$"
                         r"|hold_\w+_\d+$|scan_hold_\d+_\d+$")
WELL_TAP_NAME = re.compile(r"(TAP_TAPCELL|PHY_EDGE)_ROW_")
FILL_NAME = re.compile(r"FILLER_")
# Synthesis flattens the hierarchy, so only registers keep their path. Its own logic (_123_, or
# eco__123_ where an ECO brought it in) and the cells that the flow's remapping makes (remap12) are
# given a unit through their nets.
TRACED_NAME = re.compile(r"(eco_)?_\d+_|remap\d+")

PIN_GROUPS = [
    ("sample in", ["in_*"]),
    ("sample out", ["out_*"]),
    ("clocks, resets,\nstrobe", ["clk", "rst_n", "frame_strobe", "ring_clk", "ring_rst_n"]),
    ("ring", ["ring_in_*", "ring_out_*"]),
    ("scan in", ["scan_en", "scan_in*"]),
    ("scan out", ["scan_out*"]),
]
PIN_COLOR = 0x202020
MACRO_TINT = 0.3

HEIGHT_PIXELS = 1300
TEXT = 3.0
SMALL_TEXT = 2.3


class PictureError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_lefs(paths):
    sizes, outputs, blocks = {}, {}, set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                blocks.add(name)
            outputs[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S)
                             if re.search(r"DIRECTION OUTPUT", pin_body)}
    return sizes, outputs, blocks


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise PictureError(f"{path} has no units or die area")
    dbu = int(units.group(1))
    die = [int(value) for value in die.groups()]

    components = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             section(text, "COMPONENTS"), re.M):
        name, master, x, y, orientation = match.groups()
        components[name] = (master, int(x), int(y), orientation)

    pins = {}
    for block in re.split(r"\n\s+- ", section(text, "PINS"))[1:]:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place and "+ SPECIAL" not in block:
            pins[block.split()[0]] = (int(place.group(1)), int(place.group(2)))

    nets = []
    for block in re.split(r"\n\s+- ", section(text, "NETS"))[1:]:
        head = re.split(r"\s\+ ", block, maxsplit=1)[0]
        nets.append(re.findall(r"\( (\S+) (\S+) \)", head))
    return design.group(1) if design else "", dbu, die, components, pins, nets


def unit_of(name, prefixes):
    return prefixes.get(name.split(".", 1)[0]) if "." in name else None


def classify(components, prefixes):
    classes, traced, unknown = {}, [], []
    for name, (master, *_) in components.items():
        unit = unit_of(name, prefixes)
        if unit:
            classes[name] = unit
        elif CLOCK_TREE_NAME.match(name):
            classes[name] = CLOCK_TREE
        elif BUFFER_NAME.match(name):
            classes[name] = BUFFERS
        elif WELL_TAP_NAME.match(name) or master.startswith("TAPCELL"):
            classes[name] = WELL_TAPS
        elif FILL_NAME.match(name) or master.startswith(("FILLER", "DECAP")):
            classes[name] = FILL
        elif TRACED_NAME.fullmatch(name):
            traced.append(name)
        else:
            unknown.append(f"{name} ({master})")
    if unknown:
        raise PictureError(f"cells that fit no unit and were not added by the flow: {len(unknown)}, "
                           f"among them {', '.join(unknown[:5])}")
    return classes, traced


def spread_votes(frontier, links, label, open_cells):
    """Give every open cell linked to the frontier the label most of its frontier links carry."""
    votes = defaultdict(Counter)
    for cell in frontier:
        for other in links.get(cell, ()):
            if other in open_cells:
                votes[other][label[cell]] += 1
    found = []
    for cell, counter in votes.items():
        label[cell] = max(counter.items(), key=lambda item: (item[1], -UNIT_ORDER[item[0]]))[0]
        open_cells.discard(cell)
        found.append(cell)
    return found


def trace(components, classes, traced, nets, outputs):
    fanin, fanout = defaultdict(list), defaultdict(list)
    for connections in nets:
        drivers, sinks = [], []
        for instance, pin in connections:
            if instance in components:
                is_output = pin in outputs.get(components[instance][0], ())
                (drivers if is_output else sinks).append(instance)
        for driver in drivers:
            fanout[driver].extend(sinks)
            for sink in sinks:
                fanin[sink].append(driver)

    # Logic takes the unit of the registers and macros it feeds, found level by level backwards
    # through logic and flow buffers. Logic that feeds no unit takes the unit that drives it.
    label = {name: unit for name, unit in classes.items() if unit in UNIT_ORDER}
    open_cells = set(traced) | {name for name, kind in classes.items() if kind == BUFFERS}
    for links in (fanin, fanout):
        frontier = list(label)
        while frontier:
            frontier = spread_votes(frontier, links, label, open_cells)

    lost = sorted(name for name in traced if name not in label)
    if lost:
        raise PictureError(f"logic cells that connect to no unit through their nets: {len(lost)}, "
                           f"among them {', '.join(lost[:5])}")
    for name in traced:
        classes[name] = label[name]


def placed_box(component, sizes, dbu):
    master, x, y, orientation = component
    if master not in sizes:
        raise PictureError(f"no LEF size for {master}")
    width, height = (round(value * dbu) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def pin_clusters(pins, die, gap):
    """Pins by group and die edge, split where neighbouring pins lie further apart than gap."""
    x0, y0, x1, y1 = die
    found = defaultdict(list)
    for name, (x, y) in pins.items():
        base = name.split("[")[0]
        group = next((label for label, patterns in PIN_GROUPS if any(glob_match(p, base) for p in patterns)), None)
        if group is None:
            raise PictureError(f"pin {name} is in no pin group")
        edge = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        along = y if edge in ("west", "east") else x
        found[(group, edge)].append((along, x, y))
    clusters = []
    for (group, edge), points in found.items():
        points.sort()
        start = 0
        for index in range(1, len(points) + 1):
            if index == len(points) or points[index][0] - points[index - 1][0] > gap:
                clusters.append((group, edge, points[start:index]))
                start = index
    return clusters


def text_region(lines, height, dbu, align="left"):
    """Text as polygons, cap height in um, first line's baseline at 0."""
    generator = db.TextGenerator.default_generator()
    magnification = height / 0.7
    region = db.Region()
    for number, line in enumerate(lines):
        shape = generator.text(line, 1.0 / dbu, magnification)
        shift = {"left": 0, "right": -shape.bbox().right, "center": -shape.bbox().center().x}[align]
        region += shape.moved(shift, -round(number * 1.5 * height * dbu))
    return region


def spread_along(wanted, extent, minimum, maximum):
    """Move label centres apart so that blocks of the given extent do not overlap."""
    order = sorted(range(len(wanted)), key=lambda index: wanted[index])
    placed = dict(zip(order, (wanted[index] for index in order)))
    for _ in range(50):
        moved = False
        for first, second in zip(order, order[1:]):
            need = (extent[first] + extent[second]) / 2
            if placed[second] - placed[first] < need:
                push = (need - (placed[second] - placed[first])) / 2
                placed[first] -= push
                placed[second] += push
                moved = True
        for index in order:
            placed[index] = min(max(placed[index], minimum + extent[index] / 2), maximum - extent[index] / 2)
        if not moved:
            break
    return [placed[index] for index in range(len(wanted))]


def tint(color, share):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


class Canvas:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("units")
        self.styles = []

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, fill if frame is None else frame, hollow, width))
        return index

    def add(self, layer, shapes):
        self.top.shapes(layer).insert(shapes)

    def um(self, value):
        return round(value * self.dbu)

    def save(self, path, margin, scale=None):
        box = self.top.bbox().enlarged(self.um(margin), self.um(margin))
        height_pixels = round(scale * box.height() / self.dbu) if scale else HEIGHT_PIXELS
        width_pixels = round(height_pixels * box.width() / box.height())
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # Layers are painted in list order, so the ones made last lie on top
        for number, fill, frame, hollow, width in self.styles:
            properties = lay.LayerProperties()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(path, width_pixels, height_pixels, 0, 3, 0, box.to_dtype(self.layout.dbu), False)
        return width_pixels, height_pixels


def draw(path, dbu, die, components, classes, pins, sizes, blocks, design, added, scale=None):
    canvas = Canvas(dbu)
    um = canvas.um
    x0, y0, x1, y1 = die
    colors = {label: color for label, _, color in UNITS} | dict(FLOW_CLASSES)
    if added:
        colors[ECO] = ECO_COLOR

    # Cells by class, merged so that a unit reads as one area
    cell_layers = {label: canvas.layer(color) for label, color in colors.items()}
    regions = defaultdict(db.Region)
    macros = []
    for name, component in components.items():
        kind = classes[name]
        if kind == FILL:
            continue
        box = placed_box(component, sizes, dbu)
        if component[0] in blocks:
            macros.append((name, kind, box))
        elif name in added:
            regions[ECO].insert(box.enlarged(um(0.3), um(0.3)))
        else:
            regions[kind].insert(box)
    # The ECO's cells go on top, each a little larger so that a single cell shows
    for kind in sorted(regions, key=lambda kind: kind == ECO):
        canvas.add(cell_layers[kind], regions[kind].merged())

    # Macros, tinted in their unit's colour and named along their long side
    macro_layers = {}
    for name, kind, box in macros:
        if kind not in macro_layers:
            macro_layers[kind] = canvas.layer(tint(colors[kind], MACRO_TINT), 0x000000, width=2)
        canvas.add(macro_layers[kind], box)
    label_layer = canvas.layer(0x000000)
    for name, kind, box in macros:
        parts = name.split(".")
        lines = [".".join(parts[:1]) + ".", ".".join(parts[1:])]
        longest = max(len(line) for line in lines)
        upright = box.height() > box.width()
        long_side, short_side = (box.height(), box.width()) if upright else (box.width(), box.height())
        height = min(0.9 * long_side / dbu / (longest * 0.6 / 0.7), short_side / dbu / (2 * 1.5 + 0.5), 3.0)
        text = text_region(lines, height, dbu, "center")
        if upright:
            text = text.transformed(db.Trans(db.Trans.R90))
        center = box.center() - text.bbox().center()
        canvas.add(label_layer, text.moved(center.x, center.y))

    # Die outline
    outline = canvas.layer(0x000000, hollow=True, width=2)
    canvas.add(outline, db.Box(x0, y0, x1, y1))

    # Pin groups: a tick per pin, a bar over each run of pins and its label beside the edge
    pin_layer = canvas.layer(PIN_COLOR)
    clusters = pin_clusters(pins, die, um(50))
    tick, bar_gap = um(1.2), um(2.0)
    for edge in ("north", "south", "west", "east"):
        chosen = [cluster for cluster in clusters if cluster[1] == edge]
        if not chosen:
            continue
        vertical = edge in ("west", "east")
        labels = [text_region(group.split("\n"), TEXT, dbu, "left") for group, _, _ in chosen]
        for _, _, points in chosen:
            for _, x, y in points:
                if vertical:
                    canvas.add(pin_layer, db.Box(x - tick if edge == "west" else x, y - um(0.15),
                                                 x if edge == "west" else x + tick, y + um(0.15)))
                else:
                    canvas.add(pin_layer, db.Box(x - um(0.15), y - tick if edge == "south" else y,
                                                 x + um(0.15), y if edge == "south" else y + tick))
        wanted = [(points[0][0] + points[-1][0]) / 2 for _, _, points in chosen]
        extent = [(label.bbox().height() if vertical else label.bbox().width()) + um(2) for label in labels]
        low, high = (y0 - um(40), y1 + um(40)) if vertical else (x0 - um(60), x1 + um(60))
        centres = spread_along(wanted, extent, low, high)
        for (_, _, points), block, centre in zip(chosen, labels, centres):
            first, last = points[0][0], points[-1][0]
            offset = tick + bar_gap
            if edge == "west":
                bar = db.Box(x0 - offset - um(0.4), first, x0 - offset, last + um(0.3))
                anchor = db.Point(x0 - offset - um(2) - block.bbox().right, round(centre) - block.bbox().center().y)
                joint = [db.Point(x0 - offset, round((first + last) / 2)), db.Point(x0 - offset - um(1.5), round(centre))]
            elif edge == "east":
                bar = db.Box(x1 + offset, first, x1 + offset + um(0.4), last + um(0.3))
                anchor = db.Point(x1 + offset + um(2), round(centre) - block.bbox().center().y)
                joint = [db.Point(x1 + offset, round((first + last) / 2)), db.Point(x1 + offset + um(1.5), round(centre))]
            elif edge == "north":
                bar = db.Box(first, y1 + offset, last + um(0.3), y1 + offset + um(0.4))
                anchor = db.Point(round(centre) - block.bbox().center().x, y1 + offset + um(2))
                joint = []
            else:
                bar = db.Box(first, y0 - offset - um(0.4), last + um(0.3), y0 - offset)
                anchor = db.Point(round(centre) - block.bbox().center().x, y0 - offset - um(2) - block.bbox().top)
                joint = []
            canvas.add(pin_layer, bar)
            if joint:
                canvas.add(pin_layer, db.Path(joint, um(0.3)))
            canvas.add(pin_layer, block.moved(anchor.x, anchor.y))

    # Legend beside the east pin labels
    counts = Counter(kind for name, kind in classes.items() if kind != FILL and name not in added)
    counts[ECO] = sum(name in added for name in classes)
    left = max(canvas.top.bbox().right, x1) + um(10)
    text_layer = canvas.layer(0x000000)
    grey_layer = canvas.layer(0x606060)
    step = um(TEXT * 2.0)
    y = y1 - um(TEXT)
    canvas.add(text_layer, text_region([design], TEXT * 1.3, dbu).moved(left, y))
    y -= step
    size = f"{(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um, north up"
    canvas.add(grey_layer, text_region([size], SMALL_TEXT, dbu).moved(left, y))
    y -= round(1.5 * step)
    rows = [(label, colors[label]) for label, _, _ in UNITS] + list(FLOW_CLASSES) + ([(ECO, ECO_COLOR)] if added else [])
    names = [text_region([label], TEXT, dbu) for label, _ in rows]
    count_right = left + um(6) + max(name.bbox().width() for name in names) + um(22)
    for (label, color), name in zip(rows, names):
        swatch = canvas.layer(color, 0x000000)
        canvas.add(swatch, db.Box(left, y - um(0.3), left + um(TEXT + 0.6), y + um(TEXT + 0.3)))
        canvas.add(text_layer, name.moved(left + um(6), y))
        canvas.add(text_layer, text_region([f"{counts[label]:,}"], TEXT, dbu, "right").moved(count_right, y))
        y -= step
    y -= round(0.5 * step)
    notes = ["Cells per unit. Synthesis logic is", "given the unit of the registers", "and SRAMs it feeds.",
             f"{sum(kind == FILL for kind in classes.values()):,} fill cells are not drawn."]
    canvas.add(grey_layer, text_region(notes, SMALL_TEXT, dbu).moved(left, y))

    return canvas.save(path, margin=4, scale=scale)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--changes", help="an ECO's change report, whose added cells are drawn on top")
    parser.add_argument("--scale", type=float, help="pixels per um, so that two layouts can be shown at one scale")
    args = parser.parse_args()

    try:
        sizes, outputs, blocks = read_lefs(args.lef)
        design, dbu, die, components, pins, nets = read_def(args.def_file)
        if not components:
            raise PictureError(f"{args.def_file} has no placed components")
        prefixes = {prefix: label for label, group, _ in UNITS for prefix in group}
        classes, traced = classify(components, prefixes)
        trace(components, classes, traced, nets, outputs)
        added = set()
        if args.changes:
            with open(args.changes) as handle:
                added = {line.split()[1] for line in handle if line.startswith("added ")}
            if not added:
                raise PictureError(f"{args.changes} lists no added cell")
            missing = sorted(name for name in added if name not in components)
            if missing:
                raise PictureError(f"{len(missing)} added cells are not in the layout, among them {', '.join(missing[:5])}")
        width, height = draw(args.output, dbu, die, components, classes, pins, sizes, blocks, design, added, args.scale)
    except PictureError as error:
        sys.exit(f"unit picture: {error}")

    traced_count = Counter(classes[name] for name in traced)
    counts = Counter(classes.values())
    print(f"{'class':28} {'cells':>8} {'traced':>8}")
    for label in [label for label, _, _ in UNITS] + [CLOCK_TREE, BUFFERS, WELL_TAPS, FILL]:
        print(f"{label:28} {counts[label]:8} {traced_count[label]:8}")
    print(f"wrote {args.output}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
