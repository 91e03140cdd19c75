#!/usr/bin/env python3
"""Bring the fan-in cones of changed registers from a resynthesized netlist into an older one.

The changed points (register data, clock gate enables, output ports) are those that the
equivalence checker reports between the two synthesized netlists. For each, the new netlist's
cone is copied back to register outputs, ports and macro outputs, the point is rewired to it,
and gates of the old netlist that then drive nothing are swept. Registers that only the new
netlist has are added with their cones. The result is written twice: as the edited old netlist,
which the checker then compares with the new one, and as a Tcl edit list for the layout."""
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

PREFIX = "eco_"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = 0
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell is None:
                    cell = {"pins": {}, "state": False, "gate": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    if match and depth == cell_depth + 1:
                        pin = match.group(1)
                        cell["pins"][pin] = {"direction": None}
                    elif stripped.startswith(("ff ", "ff(", "latch ", "latch(", "statetable")):
                        cell["state"] = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell["state"] = cell["gate"] = True
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            cell["pins"][pin]["direction"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = pin = None
                elif pin is not None and depth <= cell_depth + 1:
                    pin = None
    return cells


def direction(cell, pin):
    """A pin's direction; a bit of a bus takes the bus's."""
    entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0], {})
    return entry.get("direction")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"module\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
        self.top = header.group(1)
        self.port_order = [clean(name) for name in header.group(2).split(",")]
        body = text[header.end():text.rindex("endmodule")]
        self.ports = {}
        self.wires = []
        self.instances = {}
        self.order = []
        self.assigns = []
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                kind, bus, high, low, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    if kind == "wire":
                        self.wires.append((name, bus))
                    else:
                        self.ports[name] = (kind, int(high) if bus else None, int(low) if bus else None)
            elif words[0] == "assign":
                left, right = words[1].split("=")
                self.assigns.append((clean(left), clean(right)))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"cannot read the statement: {statement[:120]}")
                master, name, connections = match.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", connections):
                    if net.startswith("{"):
                        bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    elif net:
                        pins[pin] = clean(net)
                self.add(clean(name), master, pins)
                self.instances[clean(name)]["raw"] = connections

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for character in body:
            if character == "\\":
                escaped = True
            elif character.isspace():
                escaped = False
            if character == ";" and not escaped:
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)

    def add(self, name, master, pins):
        if name in self.instances:
            raise SystemExit(f"instance {name} twice")
        self.instances[name] = {"master": master, "pins": dict(pins)}
        self.order.append(name)

    def remove(self, name):
        del self.instances[name]

    def bit_ports(self, kind):
        names = []
        for name, (port_kind, high, low) in self.ports.items():
            if port_kind != kind:
                continue
            if high is None:
                names.append(name)
            else:
                step = -1 if high >= low else 1
                names.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        return names


def index(netlist, cells):
    """Driver and loads of every net: (instance, pin), or ('', port)."""
    drivers = {}
    loads = defaultdict(list)
    for port in netlist.bit_ports("input"):
        drivers[port] = ("", port)
    for port in netlist.bit_ports("output"):
        loads[port].append(("", port))
    for left, right in netlist.assigns:
        loads[right].append(("", left))
    for name, instance in netlist.instances.items():
        cell = cells.get(instance["master"])
        if cell is None:
            raise SystemExit(f"no Liberty view of {instance['master']} ({name})")
        for pin, net in instance["pins"].items():
            pin_direction = direction(cell, pin)
            if pin_direction == "output":
                if net in drivers:
                    raise SystemExit(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            elif pin_direction == "input":
                loads[net].append((name, pin))
    return drivers, loads


def is_boundary(netlist, cells, instance_name):
    """A register, clock gate or macro: cones stop at its outputs."""
    master = netlist.instances[instance_name]["master"]
    cell = cells[master]
    return cell["state"] or master.startswith(("fakeram", "fakeregfile"))


def point_pin(netlist, cells, point):
    """The checker's name of a compare point as (instance, pin), or ('', port)."""
    if ":" not in point:
        return ("", point)
    name, kind = point.rsplit(":", 1)
    instance = netlist.instances.get(name)
    if instance is None:
        raise SystemExit(f"point {point}: no instance {name} in the new netlist")
    cell = cells[instance["master"]]
    if cell["gate"] and kind == "input":
        return (name, "ENA")
    pins = {"data": "D", "clear": "RESETN", "preset": "SETN"}
    if kind in pins and pins[kind] in instance["pins"]:
        return (name, pins[kind])
    if kind in instance["pins"]:
        return (name, kind)
    raise SystemExit(f"point {point}: cannot tell its pin on {instance['master']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the synthesized netlist that the layout holds")
    parser.add_argument("--new", required=True, help="the netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="file of changed compare points, one a line")
    parser.add_argument("--netlist-output", required=True, help="the old netlist with the cones brought in")
    parser.add_argument("--edits-output", required=True, help="the edits as a Tcl data file for the layout")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    new_drivers, _ = index(new, cells)
    old_drivers, old_loads = index(old, cells)

    # Which points a round of the checker finds, and in what order, depends on the timing of its
    # threads. Everything below follows the sorted points, so that one set of points gives one
    # edit list on any machine.
    points = sorted({line.strip() for line in open(arguments.points) if line.strip() and not line.startswith("#")})

    # Registers that only the new netlist has come whole, with every input pin's cone
    added_registers = sorted(name for name in new.order if is_boundary(new, cells, name) and name not in old.instances)
    endpoints = [point_pin(new, cells, point) for point in points]
    for name in added_registers:
        master = new.instances[name]["master"]
        for pin, net in new.instances[name]["pins"].items():
            if direction(cells[master], pin) == "input":
                endpoints.append((name, pin))
    endpoints = sorted(set(endpoints))

    # The cones in the new netlist, back to boundaries that the old netlist also has
    cone_gates = []
    seen = set()
    leaves = {}

    def leaf_of(net):
        driver = new_drivers.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "":
            return ("port", pin)
        if is_boundary(new, cells, instance):
            if instance in added_registers:
                return ("new", PREFIX + net)
            if instance not in old.instances:
                raise SystemExit(f"boundary {instance} is missing from the old netlist")
            return ("pin", instance, pin)
        return None

    def walk(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = leaf_of(current)
            if leaf is not None:
                leaves[current] = leaf
                continue
            instance, _ = new_drivers[current]
            cone_gates.append(instance)
            master = new.instances[instance]["master"]
            for pin, input_net in new.instances[instance]["pins"].items():
                if direction(cells[master], pin) == "input":
                    stack.append(input_net)

    for instance, pin in endpoints:
        if instance == "":
            net = next(right for left, right in new.assigns if left == pin) if any(
                left == pin for left, _ in new.assigns) else pin
        else:
            net = new.instances[instance]["pins"][pin]
        walk(net)
    cone_gates = sorted(set(cone_gates))

    def reference(net):
        """A net of the new cones as the old netlist names it."""
        leaf = leaves.get(net)
        if leaf is None:
            return ("new", PREFIX + net)
        return leaf

    def old_net(ref):
        if ref[0] == "new":
            return ref[1]
        if ref[0] == "port":
            return ref[1]
        return old.instances[ref[1]]["pins"][ref[2]]

    # Edits on the old netlist: new gates and registers by name, then the endpoints rewired
    def new_name(name):
        return name if name in added_registers else PREFIX + name

    edits = []
    new_nets = set()
    for name in sorted(added_registers + cone_gates, key=new_name):
        instance = new.instances[name]
        master = instance["master"]
        pins = {}
        for pin, net in instance["pins"].items():
            pin_direction = direction(cells[master], pin)
            if pin_direction == "output":
                ref = ("new", PREFIX + net)
                new_nets.add(PREFIX + net)
            elif name in added_registers and direction(cells[master], pin) == "input" \
                    and new_drivers.get(net, ("", ""))[0] == "" and net in ("clk", "ring_clk"):
                ref = ("clock", net)
            else:
                ref = reference(net)
            pins[pin] = ref
        edits.append(("instance", new_name(name), master, pins))

    rewired = []
    for instance, pin in endpoints:
        if instance in added_registers:
            continue
        if instance == "":
            raise SystemExit(f"output port {pin} changed: not handled")
        net = new.instances[instance]["pins"][pin]
        ref = reference(net)
        old_instance = old.instances[instance]
        rewired.append((instance, pin, old_instance["pins"].get(pin), ref))
        edits.append(("rewire", instance, pin, ref))

    for kind, name, *rest in edits:
        if kind == "instance":
            master, pins = rest
            old.add(name, master, {pin: old_net(ref) if ref[0] != "clock" else ref[1] for pin, ref in pins.items()})
        else:
            pin, ref = rest
            old.instances[name]["pins"][pin] = old_net(ref)
            old.instances[name].pop("raw", None)

    # Sweep the old gates that drive nothing now
    swept = []
    candidates = [old_drivers.get(net) for _, _, net, _ in rewired if net]
    while candidates:
        driver = candidates.pop()
        if driver is None or driver[0] == "" or driver[0] not in old.instances:
            continue
        name = driver[0]
        if is_boundary(old, cells, name):
            continue
        instance = old.instances[name]
        master = instance["master"]
        outputs = [net for pin, net in instance["pins"].items()
                   if direction(cells[master], pin) == "output"]
        used = set()
        for other in old.instances.values():
            for pin, net in other["pins"].items():
                if net in outputs and direction(cells[other["master"]], pin) == "input":
                    used.add(net)
        used.update(net for net in outputs if net in old.bit_ports("output"))
        used.update(net for net in outputs if any(right == net for _, right in old.assigns))
        if used:
            continue
        inputs = [net for pin, net in instance["pins"].items()
                  if direction(cells[master], pin) == "input"]
        old.remove(name)
        swept.append((name, master))
        candidates.extend(old_drivers.get(net) for net in inputs)

    # The edited old netlist
    with open(arguments.netlist_output, "w") as handle:
        handle.write(f"// Generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n")
        handle.write(f"module {old.top}({', '.join(old.port_order)});\n")
        for name, (kind, high, low) in old.ports.items():
            bus = f" [{high}:{low}]" if high is not None else ""
            handle.write(f"  {kind}{bus} {name};\n")
        declared = set(old.ports)
        for name, bus in old.wires:
            if name not in declared:
                handle.write(f"  wire {bus + ' ' if bus else ''}\\{name} ;\n")
                declared.add(name)
        for name in sorted(new_nets):
            if name not in declared:
                handle.write(f"  wire \\{name} ;\n")
        for left, right in old.assigns:
            handle.write(f"  assign {left} = {right};\n")

        def net_text(net):
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", net):
                return net
            return f"\\{net} "
        for name in list(old.instances):
            instance = old.instances[name]
            if "raw" in instance:
                pins = instance["raw"].strip()
            else:
                pins = ", ".join(f".{pin}({net_text(net)})" for pin, net in instance["pins"].items())
            handle.write(f"  {instance['master']} \\{name}  ({pins});\n")
        handle.write("endmodule\n")

    # Tcl data for the layout: one list a line
    def tcl(word):
        return "{" + str(word) + "}"
    with open(arguments.edits_output, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py: cones of the changed registers, for flow/eco.tcl\n")
        for kind, name, *rest in edits:
            if kind == "instance":
                master, pins = rest
                words = " ".join(f"{tcl(pin)} {{{' '.join(tcl(part) for part in ref)}}}" for pin, ref in pins.items())
                handle.write(f"instance {tcl(name)} {tcl(master)} {{{words}}}\n")
            else:
                pin, ref = rest
                handle.write(f"rewire {tcl(name)} {tcl(pin)} {{{' '.join(tcl(part) for part in ref)}}}\n")

    with open(arguments.report, "w") as handle:
        json.dump({
            "points": points,
            "added_registers": added_registers,
            "cone_gates": {PREFIX + name: new.instances[name]["master"] for name in cone_gates},
            "rewired": [f"{instance}/{pin}" for instance, pin, _, _ in rewired],
            "swept_in_synthesized_netlist": {name: master for name, master in sorted(swept)},
        }, handle, indent=1)
    print(f"{len(points)} changed points, {len(added_registers)} registers added, {len(cone_gates)} cone gates, "
          f"{len(rewired)} pins rewired, {len(swept)} old gates swept")


if __name__ == "__main__":
    sys.exit(main())
