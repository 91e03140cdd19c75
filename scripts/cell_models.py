#!/usr/bin/env python3
"""Simulation models for every cell of a routed netlist, with LVT and SLVT cells mapped onto the kit's RVT models."""
import argparse
import re
import sys

from gate_netlist import Netlist


def model_ports(paths):
    """Ports of every module in the model files, in order, each with its direction."""
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            outputs = set()
            for declaration in re.findall(r"^\s*output\b([^;]*);", match.group(3), re.M):
                outputs.update(re.findall(r"\w+", re.sub(r"\[[^]]*\]|\breg\b|\bwire\b", " ", declaration)))
            names = [port.strip() for port in match.group(2).split(",") if port.strip()]
            ports[match.group(1)] = [(name, "output" if name in outputs else "input") for name in names]
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--output", required=True, help="Verilog file of the mapped cells")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    ports = model_ports(args.models)
    masters = sorted({master for master, _ in netlist.instances.values()})

    # The kit models its RVT cells only. An LVT or SLVT cell has the function of the RVT cell of the
    # same name, so it becomes a wrapper around that model.
    mapped, missing = [], []
    for master in masters:
        if master in ports:
            continue
        twin = re.sub(r"_S?L$", "_R", master)
        if twin != master and twin in ports:
            mapped.append((master, twin))
        else:
            missing.append(master)
    if missing:
        print(f"FAIL  cell_models: no model for {len(missing)} cells {missing[:6]}")
        return 1

    with open(args.output, "w") as handle:
        for master, twin in mapped:
            pins = ports[twin]
            handle.write(f"module {master} ({', '.join(name for name, _ in pins)});\n")
            for name, direction in pins:
                handle.write(f"  {direction} {name};\n")
            connections = ", ".join(f".{name}({name})" for name, _ in pins)
            handle.write(f"  {twin} model ({connections});\nendmodule\n\n")
    print(f"PASS  cell_models: {len(masters)} cell types, {len(masters) - len(mapped)} with their own model, "
          f"{len(mapped)} LVT and SLVT cells mapped onto RVT models")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR  the models could not be prepared: {error}")
        sys.exit(2)
