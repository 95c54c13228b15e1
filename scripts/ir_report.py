#!/usr/bin/env python3
"""Collects the static IR results of each workload into one report, and fails on a rail that is missing, over its limit or without its map."""
import argparse
import csv
import os
import re
import sys

RAILS = ("VDD", "VSS")
PICTURE_BUDGET = 300_000
TITLES = {"shift": "shift of the alternating pattern", "func": "GCMP-256 at full rate",
          "clear": "secure entry clear, all 2,048 clk cycles at 1.125 GHz (every scan flop shifting alternating data)",
          "clear_write": "secure entry clear, its first 512 clk cycles (zeros written to the ten cleared macros)"}


def read_rails(reports, workload, problems):
    path = os.path.join(reports, f"ir_{workload}_rails.csv")
    if not os.path.exists(path):
        problems.append(f"{workload}: no {path}, so the analysis did not finish")
        return {}
    with open(path, newline="") as handle:
        rows = {row["net"]: row for row in csv.DictReader(handle)}
    for net in RAILS:
        if net not in rows:
            problems.append(f"{workload}: {net} has no result in {path}")
    return rows


def read_log(path, workload, problems):
    if not os.path.exists(path):
        problems.append(f"{workload}: no log {path}")
        return {}
    text = open(path).read()
    if not re.search(r"^check_ir: (all checks passed|\d+ checks failed)$", text, re.M):
        problems.append(f"{workload}: {path} has no closing summary, so the analysis did not run to its end")
    verdicts = dict(re.findall(rf"^check ir_{workload}_(vdd|vss): (PASS|FAIL)", text, re.M))
    for line in re.findall(rf"^check ir_{workload}_\w+: FAIL.*$", text, re.M):
        problems.append(f"{workload}: {line[6:]}")
    for line in re.findall(rf"^ir_{workload}: (?:VDD|VSS) no map.*$", text, re.M):
        problems.append(f"{workload}: {line}")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workloads", nargs="+", choices=sorted(TITLES))
    parser.add_argument("--reports", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    table = []
    for workload in args.workloads:
        verdicts = read_log(os.path.join(args.logs, f"ir_{workload}.log"), workload, problems)
        rows = read_rails(args.reports, workload, problems)
        for net in RAILS:
            row = rows.get(net)
            if row is None:
                continue
            if verdicts.get(net.lower()) != row["verdict"]:
                problems.append(f"{workload}: {net} is {row['verdict']} in the table and "
                                f"{verdicts.get(net.lower(), 'absent')} in the log")
            worst, limit = float(row["worst_pct"]), float(row["limit_pct"])
            if worst > limit:
                problems.append(f"{workload}: {net} drops {worst:.2f}%, limit {limit:g}%")
            picture = row["map"]
            if picture == "none" or not os.path.exists(picture):
                problems.append(f"{workload}: {net} has no map")
            elif os.path.getsize(picture) > PICTURE_BUDGET:
                problems.append(f"{workload}: {picture} is {os.path.getsize(picture) / 1e3:.0f} kB, "
                                f"over {PICTURE_BUDGET / 1e3:.0f} kB")
            place = row["instance"] if row["nearest"] == row["instance"] else f"{row['instance']} beside {row['nearest']}"
            table.append((workload, net, float(row["scale"]), float(row["power_mw"]), float(row["worst_mv"]), worst,
                          float(row["x_um"]), float(row["y_um"]), float(row["average_mv"]),
                          float(row["average_pct"]), limit, place, os.path.basename(picture)))

    lines = ["Static IR drop per rail at TT, fed at the bumps of the SoC map", ""]
    lines.append(f"{'workload':<11} {'net':<4} {'scale':>5} {'power_mW':>9} {'worst_mV':>9} {'worst_%':>8} "
                 f"{'x_um':>8} {'y_um':>8} {'avg_mV':>7} {'avg_%':>6} {'limit_%':>7}  {'map':<18} worst spot")
    for workload, net, scale, power, worst_mv, worst, x, y, average_mv, average, limit, place, picture in table:
        lines.append(f"{workload:<11} {net:<4} {scale:>5g} {power:>9.2f} {worst_mv:>9.2f} {worst:>8.2f} "
                     f"{x:>8.2f} {y:>8.2f} {average_mv:>7.2f} {average:>6.2f} {limit:>7g}  {picture:<18} {place}")
    lines.append("")
    for workload in args.workloads:
        lines.append(f"{workload}: {TITLES[workload]}")
    for problem in problems:
        lines.append(f"problem: {problem}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:2 + 1 + len(table)]))

    if problems:
        for problem in problems:
            print(f"ir_report: FAIL {problem}")
        return 1
    print(f"ir_report: PASS {len(table)} rails within their limits, each with its map; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
