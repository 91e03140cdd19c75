#!/usr/bin/env python3
"""Write the design.json of a layout of a revision: the same RTL and bench with its own settings, constraints and clk period."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the revision")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--settings", required=True, help="the layout's stage settings")
    parser.add_argument("--sdc", required=True, help="the layout's functional constraints")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"{arguments.design} has {len(clocks)} entries for clk, not one")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    design["flow"] = {"config": arguments.settings, "sdc": [arguments.sdc]}
    text = json.dumps(design, indent=2) + "\n"

    # Written only when it changes, so that the stages after it keep their dates
    if os.path.exists(arguments.output):
        with open(arguments.output) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"layout sources in {arguments.output}")


if __name__ == "__main__":
    main()
