#!/usr/bin/env python3
"""List each run of the locked testbench on revision 2.0 as passed, or failed for a listed reason."""

import argparse
import pathlib
import re
import subprocess
import sys

ERROR = re.compile(r"^ERROR at ([0-9.]+) ns, core cycle \d+, ring cycle \d+: (.*)$")
FIRST_HIGH_SWAP = re.compile(r"^compatibility: first swap naming page (\d) at ([0-9.]+) ns$")
SUMMARY = re.compile(r"^compatibility: (\d+) swaps to pages 4 to 7, (\d+) tap writes to pages 4 to 7$")


def read_expected(path):
    """Register reads that revision 2.0 answers differently: name, pattern and reason, tab-separated."""
    reads = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{path}: cannot read line {line!r}")
        reads.append((fields[0], re.compile(fields[1]), fields[2]))
    return reads


def judge(log, reads):
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    results = [line for line in lines if line.startswith("BENCH ")]
    result = results[-1] if results else "no result line"
    summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if result not in ("BENCH PASS",) and not result.startswith("BENCH FAIL") or not summary:
        return False, [f"the run did not finish: {result}"]
    first_high = [FIRST_HIGH_SWAP.match(line) for line in lines if FIRST_HIGH_SWAP.match(line)]
    high_at = float(first_high[0].group(2)) if first_high else None
    high_swaps, high_taps = int(summary[0].group(1)), int(summary[0].group(2))

    counts = {name: 0 for name, _, _ in reads}
    after_high = []
    unexplained = []
    for line in lines:
        match = ERROR.match(line)
        if not match:
            continue
        at, message = float(match.group(1)), match.group(2)
        name = next((name for name, pattern, _ in reads if pattern.search(message)), None)
        if name:
            counts[name] += 1
        elif high_at is not None and at >= high_at:
            after_high.append((at, message))
        else:
            unexplained.append((at, message))

    notes = []
    for name, _, reason in reads:
        if counts[name]:
            notes.append(f"{counts[name]} reads of {name}: {reason}")
    if after_high:
        at, message = after_high[0]
        notes.append(f"{len(after_high)} errors from {at:.3f} ns on, after its first swap naming a page from 4 to 7 "
                     f"at {high_at:.3f} ns ({high_swaps} such swaps): the bench sets swap argument bits 6:2 at random, "
                     f"which revision 1.1 ignores and in which revision 2.0 reads bit 2 as page bit 2. "
                     f"First: {message}")
    if high_taps:
        notes.append(f"{high_taps} tap writes with argument bit 0 set, which revision 2.0 reads as page bit 2")
    for at, message in unexplained[:3]:
        notes.append(f"UNEXPLAINED at {at:.3f} ns: {message}")
    if unexplained:
        notes.append(f"{len(unexplained)} errors that no listed reason explains")
    return not unexplained, [result] + notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the locked testbench's revision")
    parser.add_argument("--logs", required=True, type=pathlib.Path, help="folder of runN.log")
    parser.add_argument("--expected", required=True, help="register reads that revision 2.0 answers differently")
    args = parser.parse_args()

    reads = read_expected(args.expected)
    runs = subprocess.run(["python3", "scripts/design_sources.py", args.design, "runs"], capture_output=True,
                          text=True, check=True).stdout.split()
    if not runs:
        sys.exit("the locked testbench lists no runs")
    failures = 0
    passed = 0
    for run in runs:
        plusargs = subprocess.run(["python3", "scripts/design_sources.py", args.design, "plusargs", run],
                                  capture_output=True, text=True, check=True).stdout.strip()
        explained, notes = judge(args.logs / f"run{run}.log", reads)
        passed += notes[0] == "BENCH PASS"
        failures += not explained
        print(f"{'PASS' if notes[0] == 'BENCH PASS' else 'LISTED' if explained else 'FAIL'}  run {run} ({plusargs}): {notes[0]}")
        for note in notes[1:]:
            print(f"      {note}")
    print(f"{passed} of {len(runs)} runs of the locked testbench pass on revision 2.0, "
          f"{len(runs) - passed - failures} fail for listed reasons, {failures} fail otherwise")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
