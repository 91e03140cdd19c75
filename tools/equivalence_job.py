#!/usr/bin/env python3
"""Write the equivalence checker's job for a netlist against the RTL reference or another netlist,
or sum up the reports of finished jobs."""
import argparse
import json
import os
import sys


def job(arguments):
    quoted = ", ".join(f"'{lib}'" for lib in arguments.libs)
    if arguments.golden:
        designs = f"""  - ['inputs/{arguments.golden}']
  - ['inputs/{arguments.netlist}']"""
    else:
        designs = f"""  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/{arguments.netlist}', 'inputs/reference.v.boxes']"""
    lines = [f"""input_paths:
{designs}
verilog_design1_top: '{arguments.top}'
verilog_design2_top: '{arguments.top}'
liberty_files: [{quoted}]
mode: {"strict" if arguments.strict else "replace"}
golden_x: free"""]

    # The word-level reading and the synthesis stages serve only against the RTL reference
    if not arguments.golden:
        lines.append("coarse_cells: true")
    lines.append("""clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']""")
    if not arguments.golden:
        lines.append("hints: ['inputs/stages']")
    if arguments.threads:
        lines.append(f"threads: {arguments.threads}")
    lines.append("""budget_wall_s: 1800
report_json: 'report.json'""")
    # An ECO round lists every point that differs, with the registers paired by name
    if arguments.strict:
        lines.append("max_reported_differences: 5000")
    print("\n".join(lines))


def summary(name, folder):
    # status.txt holds a line a job: its folder, the checker's exit status and the seconds taken
    with open(os.path.join(folder, "status.txt")) as handle:
        runs = [line.split() for line in handle if line.strip()]
    proven = failed = undecided = seconds = 0
    passed = bool(runs)
    for job_name, status, taken in runs:
        status, taken = int(status), int(taken)
        seconds += taken
        path = os.path.join(folder, job_name, "report.json")
        if not os.path.exists(path):
            print(f"      {job_name}: no report, exit {status}, {taken} s")
            passed = False
            continue
        with open(path) as handle:
            report = json.load(handle)
        if len(report.get("designs", [])) != 2:
            print(f"      {job_name}: {report.get('verdict', 'no verdict')} (exit {status}), no designs read, {taken} s")
            passed = False
            continue
        golden, candidate = (os.path.basename(design["inputs"][0]) for design in report["designs"])
        points = report["designs"][0]["compare_points"]["common"]
        compared = report["comparison"]["compare_points_compared"]
        if status == 0 and report["verdict"] == "EQUIVALENT":
            job_proven, job_failed = compared, 0
        else:
            job_proven, job_failed = 0, report["comparison"]["differences_found"]
            passed = False
        job_undecided = points - job_proven - job_failed
        passed = passed and points > 0 and job_undecided == 0
        proven, failed, undecided = proven + job_proven, failed + job_failed, undecided + job_undecided
        print(f"      {job_name}: {golden} against {candidate}, {report['verdict']} (exit {status}), "
              f"{job_proven} of {points} points proven, {job_failed} failed, {job_undecided} undecided, {taken} s")
        if report.get("why"):
            print(f"      {job_name}: {report['why']}")
        stores = report["counted"]["stores"]
        if golden != "reference.v" and stores[0] != stores[1]:
            print(f"      {job_name}: {stores[0] - stores[1]} register copies in {golden}, taken to power up like their sources")
    result = "PASS" if passed else "FAIL"
    print(f"{result}  {name}: {proven} points proven, {failed} failed, {undecided} undecided in {len(runs)} jobs, {seconds} s")
    return 0 if passed else 1


def points(folder):
    """The compare points that a finished job found different, one a line, as the ECO script names them."""
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    if report.get("verdict") == "EQUIVALENT":
        return 0
    failing = (report.get("diagnosis") or {}).get("failing") or []
    if not failing:
        sys.exit(f"{folder}: verdict {report.get('verdict')} names no differing point")
    for point in failing:
        print(point["golden"])
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "points":
        if len(sys.argv) != 3:
            sys.exit("usage: equivalence_job.py points FOLDER")
        sys.exit(points(sys.argv[2]))
    if len(sys.argv) > 1 and sys.argv[1] == "summary":
        if len(sys.argv) != 4:
            sys.exit("usage: equivalence_job.py summary NAME FOLDER")
        sys.exit(summary(sys.argv[2], sys.argv[3]))
    parser = argparse.ArgumentParser(description="Write an equivalence job to standard output.")
    parser.add_argument("--netlist", default="placed.v", help="netlist under inputs/ that is checked")
    parser.add_argument("--golden", help="netlist under inputs/ that stands in for the RTL reference")
    parser.add_argument("--threads", type=int)
    parser.add_argument("--strict", action="store_true", help="pair registers by name, and list every differing point")
    parser.add_argument("top")
    parser.add_argument("libs", nargs="+")
    job(parser.parse_args())


if __name__ == "__main__":
    main()
