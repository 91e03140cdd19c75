#!/usr/bin/env python3
"""Compare the hold slack of every endpoint between the sign-off runs of two revisions.

Reads the timer's endpoint slacks that each sign-off run leaves beside its timing reports, in every
mode and corner. Fails when a scan input path ends under the required slack at the fast corner, or
when any other endpoint ends more than the allowed amount worse than before. Slack above a ceiling,
far beyond what flat chip timing takes from a block, counts as the ceiling. Rewired endpoints, whose
logic the ECO replaced, are reported apart. Also lists the worst hold paths of the new revision."""
import argparse
import glob
import os
import re
import sys


def read_slacks(folder):
    """{(mode, corner, endpoint): (slack_ps, startpoint)} from the sign-off run's timing folders."""
    slacks = {}
    files = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv")))
    if not files:
        raise SystemExit(f"{folder}: no timing/MODE/CORNER/sta.tsv")
    for path in files:
        corner = os.path.basename(os.path.dirname(path))
        mode = os.path.basename(os.path.dirname(os.path.dirname(path)))
        count = 0
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                if len(fields) != 7:
                    raise SystemExit(f"{path}: cannot read the line {line.strip()}")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise SystemExit(f"{path}: no slack in the line {line.strip()}")
                slacks[(mode, corner, fields[5])] = (slack, fields[6])
                count += 1
        if count == 0:
            raise SystemExit(f"{path}: no hold slack")
    return slacks


def changed_pins(report):
    """Pins whose fan-in the ECO replaced, and the cells that it added, from its change report."""
    pins, cells = set(), set()
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "rewired":
                pins.add(words[1])
            elif len(words) >= 2 and words[0] == "added":
                cells.add(words[1])
            elif len(words) == 5 and words[0] == "stitched":
                pins.add(f"{words[4]}/SI")
    if not pins:
        raise SystemExit(f"{report}: no rewired pin")
    return pins, cells


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", help="sign-off output folder of the start revision")
    parser.add_argument("--after", required=True, help="sign-off output folder of the ECO revision")
    parser.add_argument("--changes", help="the ECO stage's change report")
    parser.add_argument("--scan-only", action="store_true",
                        help="judge the scan inputs of one build alone, with no start revision")
    parser.add_argument("--scan-ps", type=float, default=10.0, help="least hold slack of a scan input path at FF")
    parser.add_argument("--scan-inputs", type=int, default=9, help="scan inputs that --scan-only expects to find")
    parser.add_argument("--worse-ps", type=float, default=1.0, help="most that another endpoint may lose")
    parser.add_argument("--ceiling-ps", type=float, default=50.0, help="slack above which an endpoint counts as the ceiling")
    arguments = parser.parse_args()

    if not arguments.scan_only and not (arguments.before and arguments.changes):
        parser.error("--before and --changes are needed unless --scan-only is given")
    before = read_slacks(arguments.before) if arguments.before else {}
    after = read_slacks(arguments.after)
    failed = False

    # Scan input paths at the fast corner
    scan = [(slack, key, start) for key, (slack, start) in after.items()
            if key[1] == "FF" and re.fullmatch(r"scan_in\[\d+\]", start)]
    if not scan:
        print("FAIL  scan_input_hold: no hold path from a scan input at FF")
        failed = True
    else:
        worst, key, start = min(scan)
        starts = len({start for _, _, start in scan})
        was = [slack for k, (slack, s) in before.items() if k[1] == "FF" and re.fullmatch(r"scan_in\[\d+\]", s)]
        result = "PASS" if worst >= arguments.scan_ps and (starts == arguments.scan_inputs or not arguments.scan_only) else "FAIL"
        failed |= result == "FAIL"
        print(f"{result}  scan_input_hold: worst {worst:.1f} ps at FF ({start} to {key[2]}, {key[0]}), "
              f"{starts} scan inputs, target {arguments.scan_ps:.1f}" + (f", {min(was):.1f} before" if was else ""))
    if arguments.scan_only:
        print(f"{'FAIL' if failed else 'PASS'}  hold_compare: scan inputs alone")
        return 1 if failed else 0

    pins, cells = changed_pins(arguments.changes)
    pins = {plain(pin) for pin in pins}

    # Every other endpoint against its slack before, both counted up to the ceiling
    worse, rewired_short, above, new = [], [], 0, []
    for key, (slack, start) in after.items():
        if key not in before:
            new.append((slack, key, start))
            continue
        if re.fullmatch(r"scan_in\[\d+\]", start):
            continue
        loss = before[key][0] - slack
        if loss <= arguments.worse_ps:
            continue
        if min(before[key][0], arguments.ceiling_ps) - slack <= arguments.worse_ps:
            above += 1
        elif plain(key[2]) in pins:
            rewired_short.append((loss, key, slack))
        else:
            worse.append((loss, key, slack))
    for name, items in (("unchanged_endpoints", worse), ("rewired_endpoints", rewired_short)):
        result = "PASS" if not items else "FAIL"
        failed |= bool(items)
        print(f"{result}  {name}: {len(items)} endpoint checks more than {arguments.worse_ps:.1f} ps worse than "
              f"before, slack over {arguments.ceiling_ps:.1f} ps counted as {arguments.ceiling_ps:.1f}")
        for loss, key, slack in sorted(items, reverse=True)[:10]:
            print(f"      {key[0]} {key[1]} {key[2]}: {slack:.1f} ps, {loss:.1f} ps worse")
    print(f"      {above} of {len(after)} endpoint checks lost more than {arguments.worse_ps:.1f} ps "
          f"but kept over {arguments.ceiling_ps:.1f} ps")
    if new:
        worst_new = min(new)
        print(f"      {len(new)} endpoint checks new in this revision, worst {worst_new[0]:.1f} ps at "
              f"{worst_new[1][2]} ({worst_new[1][0]} {worst_new[1][1]})")

    # The worst hold paths after the ECO, one line an endpoint, over modes and corners
    print("      worst hold paths after the ECO (slack, mode, corner, endpoint, startpoint):")
    by_endpoint = {}
    for (mode, corner, endpoint), (slack, start) in after.items():
        if endpoint not in by_endpoint or slack < by_endpoint[endpoint][0]:
            by_endpoint[endpoint] = (slack, mode, corner, start)
    for endpoint, (slack, mode, corner, start) in sorted(by_endpoint.items(), key=lambda item: item[1][0])[:10]:
        print(f"      {slack:6.1f} ps  {mode:5} {corner}  {endpoint}  from {start}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
