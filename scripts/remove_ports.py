#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires, and register copies folded if
asked. The copy is written only if every net that it connects is declared."""
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
NAME = re.compile(r"\\\S+(?=\s)|[A-Za-z_][\w$]*")


def fold_copies(text, source, keep=None):
    """Drop the register copies <register>_clone<N> and hand their loads to the register itself, but
    for the copies whose name matches keep."""
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[match.group(2).strip()] = (pins, match.span())

    renamed = {}
    spans = []
    registers = set()
    copies = set()
    for name, (pins, span) in instances.items():
        original = re.match(r"(.*)_clone\d+$", name)
        if not original or not ({"Q", "QN"} & pins.keys()) or (keep and re.search(keep, name)):
            continue
        register = original.group(1)
        if register not in instances:
            sys.exit(f"{source}: copy {name} has no register {register}")
        register_pins = instances[register][0]
        for pin in {"Q", "QN"} & pins.keys():
            if not pins[pin]:
                continue
            if not register_pins.get(pin):
                sys.exit(f"{source}: copy {name} drives {pin}, which {register} leaves open")
            renamed[pins[pin]] = register_pins[pin]
        spans.append(span)
        registers.add(register)
        copies.add(name)

    # A copy may itself have been copied in a later round (<register>_clone<N>_clone<M>), so each
    # folded net goes to the end of its chain: to the register that is kept
    for net in renamed:
        target, seen = renamed[net], {net}
        while target in renamed:
            if target in seen:
                sys.exit(f"{source}: the copies of {net} fold onto each other")
            seen.add(target)
            target = renamed[target]
        renamed[net] = target

    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    for net in renamed:
        text = re.sub(rf"^[ \t]*wire[ \t]+{re.escape(net)}\s*;[ \t]*\n", "", text, count=1, flags=re.M)

    # An escaped name ends at white space, so one put in place of a plain name takes a blank
    def rename(match):
        net = renamed.get(match.group(0))
        if net is None:
            return match.group(0)
        return net + " " if net.startswith("\\") else net

    text = NAME.sub(rename, text)
    print(f"{source}: {len(spans)} copies of {len(registers - copies)} registers folded")
    return text


DECLARATION = re.compile(r"^[ \t]*(?:wire|input|output|inout)[ \t]+(?:\[[^\]]+\][ \t]*)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def check_declared(text, source):
    """Every net that a pin or an assignment names must be declared, since the equivalence checker cannot
    read an undeclared name that holds a dot."""
    declared = set(DECLARATION.findall(text))
    used = []
    for match in INSTANCE.finditer(text):
        used += [net.strip() for _, net in PIN.findall(match.group(3))]
    for match in ASSIGN.finditer(text):
        used += [match.group(1).strip(), match.group(2).strip()]
    undeclared = []
    for net in used:
        if not net or re.match(r"\d", net):
            continue
        name = net if net.startswith("\\") else re.sub(r"\[\d+\]$", "", net)
        if name not in declared:
            undeclared.append(net)
    if undeclared:
        sys.exit(f"{source}: {len(undeclared)} connections name an undeclared net, the first {undeclared[0]}")


def main():
    arguments = sys.argv[1:]
    fold = "--fold-copies" in arguments
    arguments = [argument for argument in arguments if argument != "--fold-copies"]
    keep = None
    if "--keep-copies" in arguments:
        at = arguments.index("--keep-copies")
        if at + 1 >= len(arguments):
            sys.exit("--keep-copies needs a pattern")
        keep = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) < 3:
        sys.exit("usage: remove_ports.py [--fold-copies [--keep-copies PATTERN]] netlist.v PORT [PORT ...] out.v")
    source, ports, target = arguments[0], arguments[1:-1], arguments[-1]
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
    if fold:
        text = fold_copies(text, source, keep)
    check_declared(text, target)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
