#!/usr/bin/env python3
"""Bad input for the IR checks: a map with one bump of each rail, at opposite corners."""
import argparse
import re
import subprocess
import sys


def line_pattern(workload):
    return re.compile(rf"^check ir_{workload}_(vdd|vss): (PASS|FAIL) worst drop ([0-9.]+) mV \(([0-9.]+)% of [0-9.]+ V\), limit ([0-9.]+)%")


def bad_map(good, out):
    with open(good) as handle:
        lines = handle.read().splitlines()
    rows = [line.split(",") for line in lines if line and not line.startswith("#") and not line.startswith("net,")]
    vdd = min((row for row in rows if row[0] == "VDD"), key=lambda row: float(row[1]) + float(row[2]))
    vss = max((row for row in rows if row[0] == "VSS"), key=lambda row: float(row[1]) + float(row[2]))
    with open(out, "w") as handle:
        handle.write(f"# one bump of each rail at opposite corners, from {good}, for the IR self-test\n")
        handle.write("net,x_um,y_um,pad_um\n")
        for row in (vdd, vss):
            handle.write(",".join(row) + "\n")
    print(f"ir_selftest: {out}: VDD at ({vdd[1]}, {vdd[2]}), VSS at ({vss[1]}, {vss[2]})")
    return 0


def judge(log, workload):
    pattern = line_pattern(workload)
    found = {}
    with open(log) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found[match[1]] = (match[2], float(match[4]), float(match[5]))
    problems = []
    for net in ("vdd", "vss"):
        if net not in found:
            problems.append(f"no drop figure for {net.upper()}, so the check did not run")
            continue
        verdict, share, limit = found[net]
        if verdict == "PASS" or share <= limit:
            problems.append(f"{net.upper()} {verdict} at {share:g}% with one bump, limit {limit:g}%")
    if problems:
        print(f"ir_selftest: FAIL {'; '.join(problems)}")
        return 1
    print("ir_selftest: PASS the check fails with one bump of each rail: "
          + ", ".join(f"{net.upper()} {found[net][1]:g}%" for net in ("vdd", "vss")))
    return 0


def expect_report_failure(command):
    command = command[1:] if command[:1] == ["--"] else command
    result = subprocess.run(command, capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("ir_report: FAIL")]
    if result.returncode == 0 or not failures:
        print(f"ir_selftest: FAIL the IR report gave exit {result.returncode} with {len(failures)} failures on the bad map")
        print(result.stdout + result.stderr)
        return 1
    print(f"ir_selftest: PASS the IR report fails on the bad map: {failures[0][len('ir_report: FAIL '):]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    make = steps.add_parser("map", help="write the bad map from the block's map")
    make.add_argument("good")
    make.add_argument("out")
    check = steps.add_parser("judge", help="require both rails to fail on the bad map")
    check.add_argument("--workload", default="shift")
    check.add_argument("log")
    report = steps.add_parser("report", help="require the IR report to fail on the bad map's results")
    report.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.step == "map":
        return bad_map(args.good, args.out)
    if args.step == "judge":
        return judge(args.log, args.workload)
    return expect_report_failure(args.command)


if __name__ == "__main__":
    sys.exit(main())
