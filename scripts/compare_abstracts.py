#!/usr/bin/env python3
"""Hold a block's abstract to a reference one: the same outline, the same signal pins in the same
order and shape, and supply straps at least wherever the reference has them."""
import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    order = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
                continue
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect:
                if layer is None:
                    raise SystemExit(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, *(round(float(value), 4) for value in rect.groups())))
        if not shapes:
            raise SystemExit(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else None, "shapes": sorted(shapes)}
        order.append(name)
    if not order:
        raise SystemExit(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), pins, order


def covered(shape, shapes):
    layer, x0, y0, x1, y1 = shape
    return any(other[0] == layer and other[1] <= x0 and other[2] <= y0 and other[3] >= x1 and other[4] >= y1
               for other in shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    arguments = parser.parse_args()
    reference_size, reference, reference_order = read_abstract(arguments.reference)
    size, candidate, order = read_abstract(arguments.candidate)
    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failures += not passed

    item("outline", size == reference_size, f"{size[0]} x {size[1]} um against {reference_size[0]} x {reference_size[1]}")

    signals = [name for name in reference_order if name not in SUPPLIES]
    candidate_signals = [name for name in order if name not in SUPPLIES]
    item("pin_order", candidate_signals == signals,
         f"{len(candidate_signals)} signal pins against {len(signals)}"
         + ("" if candidate_signals == signals else
            f", first difference at {next((i for i, pair in enumerate(zip(candidate_signals, signals)) if pair[0] != pair[1]), min(len(signals), len(candidate_signals)))}"))
    moved = [name for name in signals if name in candidate and
             (candidate[name]["shapes"] != reference[name]["shapes"] or candidate[name]["direction"] != reference[name]["direction"])]
    item("pin_shapes", not moved and all(name in candidate for name in signals),
         f"{len(moved)} pins differ in layer, shape or direction" + (f", such as {moved[:4]}" if moved else ""))

    for supply in SUPPLIES:
        if supply not in reference or supply not in candidate:
            item(f"{supply}_straps", False, "no supply pin in " + ("the reference" if supply not in reference else "the candidate"))
            continue
        straps = [shape for shape in reference[supply]["shapes"] if shape[0] == "M7"]
        missing = [shape for shape in straps if not covered(shape, candidate[supply]["shapes"])]
        item(f"{supply}_straps", straps and not missing,
             f"{len(straps) - len(missing)} of the reference's {len(straps)} M7 straps covered"
             + (f", missing {missing[:2]}" if missing else ""))

    print(f"{'PASS' if failures == 0 else 'FAIL'}  pins_match: {failures} of {3 + len(SUPPLIES)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
