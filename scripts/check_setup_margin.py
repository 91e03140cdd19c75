#!/usr/bin/env python3
"""Check that the worst setup slack of the functional mode at SS, from a sign-off run, leaves at least
the given margin beyond the setup uncertainty that the run applied to clk."""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--uncertainty-ps", type=float, default=27.0)
    arguments = parser.parse_args()

    path = os.path.join(arguments.run, "timing", "func", "SS", "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    uncertainty = None
    worst = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["sdc", "set_clock_uncertainty", "-setup"] and len(fields) == 5 and fields[4] == "clk":
                uncertainty = float(fields[3]) * 1000.0
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            if len(fields) != 7:
                sys.exit(f"{path}: cannot read the line {line.strip()}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"{path}: no slack in the line {line.strip()}")
            if worst is None or slack < worst[0]:
                worst = (slack, fields[5], fields[6])
    if uncertainty is None:
        sys.exit(f"{path}: no setup uncertainty on clk")
    if worst is None:
        sys.exit(f"{path}: no setup slack")

    slack, endpoint, startpoint = worst
    failed = 0
    result = "PASS" if abs(uncertainty - arguments.uncertainty_ps) < 0.05 else "FAIL"
    failed += result == "FAIL"
    print(f"{result}  setup_uncertainty: {uncertainty:.1f} ps on clk (specification {arguments.uncertainty_ps:.1f} ps)")
    result = "PASS" if slack >= arguments.margin_ps else "FAIL"
    failed += result == "FAIL"
    print(f"{result}  setup_margin: worst setup slack at SS {slack:.1f} ps beyond the uncertainty "
          f"(at least {arguments.margin_ps:.1f} ps), {startpoint} to {endpoint}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
