#!/usr/bin/env python3
"""Count standard cells by threshold voltage in a netlist and hold SLVT to its share."""
import argparse
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?\S+\s*\(", re.M)
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    counts = {name: 0 for name in FLAVOR.values()}
    for match in CELL.finditer(text):
        if match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[FLAVOR[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.netlist}: no standard cell found")
    share = 100.0 * counts["SLVT"] / total
    print(f"{args.netlist}: {total} cells, " + ", ".join(f"{name} {count}" for name, count in counts.items() if count))
    print(f"slvt_share_pct {share:.1f} (limit {args.limit:.0f})")
    if share > args.limit:
        print(f"FAIL  slvt_share: {share:.1f}% of {total} cells")
        sys.exit(f"SLVT share {share:.1f}% is over {args.limit:.0f}%")
    print(f"PASS  slvt_share: {share:.1f}% of {total} cells")


if __name__ == "__main__":
    main()
