#!/usr/bin/env python3
"""Write the drop and power tables of the releases from their sign-off runs."""
import argparse
import json
import math
import os
import re
import sys

SUPPLY_MV = 700.0
RAIL_BUDGET_PCT = 3.0
COPIES = 16
RAILS = ("VDD", "VSS")

# Power groups of the sign-off report that add up to its total
POWER_GROUPS = (
    ("SRAMs, estimate from typical-only views", "macro_power_mw"),
    ("registers", "sequential_power_mw"),
    ("clock network", "clock_power_mw"),
    ("combinational logic", "combinational_power_mw"),
)
REPORT_KEYS = ("power_mw", "leakage_power_mw", "ir_drop_pct", "ir_drop_mv", "period_ns") + tuple(
    key for _, key in POWER_GROUPS)

NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
LOG_LINES = {
    "worst_v": ("Worstcase IR drop", re.compile(rf"^Worstcase IR drop\s*:\s*{NUMBER}\s*V\s*$")),
    "percent": ("Percentage drop", re.compile(rf"^Percentage drop\s*:\s*{NUMBER}\s*%\s*$")),
}
NET_LINE = re.compile(r"^Net\s*:\s*(\S+)\s*$")


class Missing(Exception):
    pass


def read_entry(text):
    label, separator, folder = text.partition("=")
    label, folder = label.strip(), folder.strip()
    if not separator or not label or not folder:
        raise Missing(f"'{text}' is not of the form LABEL=SIGNOFF_FOLDER")
    if not os.path.isdir(folder):
        raise Missing(f"{folder}: no such sign-off folder (entry '{label}')")
    return label, folder


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: not readable JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Missing(f"{path}: no 'figures' table")

    values = {}
    for key in REPORT_KEYS:
        if key not in figures:
            raise Missing(f"{path}: no figure '{key}'")
        value = figures[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Missing(f"{path}: figure '{key}' is {value!r}, not a number")
        # A zero here means the analysis did not run, never a real result
        if value <= 0:
            raise Missing(f"{path}: figure '{key}' is {value}, expected above 0")
        values[key] = float(value)

    groups = sum(values[key] for _, key in POWER_GROUPS)
    if abs(groups - values["power_mw"]) > 0.05:
        raise Missing(f"{path}: power groups add up to {groups:.2f} mW, the total is {values['power_mw']:.2f} mW")
    return values


def read_rail(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.log")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")

    found = {}
    nets = []
    for line in lines:
        text = line.strip()
        net = NET_LINE.match(text)
        if net:
            nets.append(net.group(1))
        for name, (start, pattern) in LOG_LINES.items():
            if not text.startswith(start):
                continue
            match = pattern.match(text)
            if not match:
                raise Missing(f"{path}: cannot read the drop in '{text}'")
            if name in found:
                raise Missing(f"{path}: more than one '{start}' line")
            found[name] = float(match.group(1))
    for name, (start, _) in LOG_LINES.items():
        if name not in found:
            raise Missing(f"{path}: no '{start}' line")
    if not nets or set(nets) != {rail}:
        raise Missing(f"{path}: the analysis is of net {', '.join(sorted(set(nets))) or 'none'}, expected {rail}")

    drop_mv = found["worst_v"] * 1000.0
    percent = found["percent"]
    if drop_mv <= 0 or percent <= 0:
        raise Missing(f"{path}: drop of {drop_mv:.1f} mV, {percent:.2f}%, expected above 0")

    # The log gives three digits of the drop and two decimals of the percentage
    if abs(percent - drop_mv / SUPPLY_MV * 100.0) > 0.02:
        raise Missing(f"{path}: {drop_mv:.1f} mV is not {percent:.2f}% of {SUPPLY_MV:.0f} mV")
    return drop_mv, percent


def read_release(label, folder):
    report = read_report(folder)
    rails = {rail: read_rail(folder, rail) for rail in RAILS}
    worst = max(percent for _, percent in rails.values())
    if abs(worst - report["ir_drop_pct"]) > 0.01:
        raise Missing(f"{folder}: report.json gives a drop of {report['ir_drop_pct']:.3f}%, "
                      f"the rail logs {worst:.2f}% at worst")
    return {"label": label, "folder": folder, "report": report, "rails": rails}


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda cells: ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [f".. table:: {title}", "", rule, line(header), rule, *map(line, rows), rule, ""]


def mw(value):
    return f"{value:,.1f}"


def figures(releases):
    runs = [f"{release['label']} ({release['folder']})" for release in releases]
    runs = " and ".join([", ".join(runs[:-1]), runs[-1]] if len(runs) > 1 else runs)
    budget_mv = SUPPLY_MV * RAIL_BUDGET_PCT / 100.0
    lines = [
        f".. Generated by scripts/release_figures.py from the sign-off runs {runs}. "
        "Do not edit: run the script again on the sign-off folders.",
        "",
    ]

    # Drop
    lines.append(f"Worst static drop of each rail in the block's own analysis, against {SUPPLY_MV / 1000:.1f} V, "
                 f"and the chip's share of the {RAIL_BUDGET_PCT:.0f}% ({budget_mv:.0f} mV) of a rail that it leaves.")
    lines.append("")
    rows = []
    for release in releases:
        for rail in RAILS:
            drop_mv, percent = release["rails"][rail]
            rows.append([release["label"], rail, f"{drop_mv:.1f}", f"{percent:.2f}",
                         f"{RAIL_BUDGET_PCT - percent:.2f}", f"{budget_mv - drop_mv:.1f}"])
    lines += table("Static drop of each rail",
                   ["release", "rail", "block (mV)", "block (%)", "chip's share (%)", "chip's share (mV)"], rows)

    # Power
    lines.append("Power of one copy in the window of each release's sign-off, in mW: the testbench's whole workload up "
                 "to 1.5, and from 2.0 on the part of it in which samples stream. The SRAMs, the registers, the clock "
                 "network and the combinational logic add up to the total. Leakage is part of those four and is shown on its own.")
    lines.append("")
    header = ["power (mW)", *(release["label"] for release in releases)]
    reports = [release["report"] for release in releases]
    rows = [
        ["clk (GHz)", *(f"{1.0 / report['period_ns']:.3f}" for report in reports)],
        ["total", *(mw(report["power_mw"]) for report in reports)],
        *([name, *(mw(report[key]) for report in reports)] for name, key in POWER_GROUPS),
        ["leakage", *(mw(report["leakage_power_mw"]) for report in reports)],
        [f"{COPIES} copies, total", *(mw(COPIES * report["power_mw"]) for report in reports)],
    ]
    lines += table("Power of one copy", header, rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("entries", nargs="+", metavar="LABEL=SIGNOFF_FOLDER",
                        help="a release's label and its sign-off folder, e.g. '1.1=build/signoff/subband_convolver_eco'")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        entries = [read_entry(text) for text in args.entries]
        labels = [label for label, _ in entries]
        if len(set(labels)) != len(labels):
            raise Missing(f"a label is given twice ({', '.join(labels)})")
        lines = figures([read_release(label, folder) for label, folder in entries])
    except Missing as error:
        print(f"release figures: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"release figures: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
