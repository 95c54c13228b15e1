#!/usr/bin/env python3
"""Confirms that the wiring comparison, the splice's connectivity check and the route's violation check fail on broken inputs."""
import argparse
import os
import re
import subprocess
import sys


def run(command, environment, log_path):
    settings = {"BLOCK_DIR": os.environ.get("BLOCK_DIR", "flow/txsec"), **environment}
    with open(log_path, "w") as log:
        result = subprocess.run(command, env={**os.environ, **settings}, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed database before the change")
    parser.add_argument("--spliced", required=True, help="database after the splice")
    parser.add_argument("--edited", required=True, help="edited database before the splice")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--wires", required=True, help="wires file from route_nets.tcl")
    parser.add_argument("--dir", required=True, help="folder for the broken inputs and logs")
    parser.add_argument("--def", dest="def_path", help="edited DEF: if given, the router also runs for one pass on it, "
                        "which must leave violations for route_nets.tcl to refuse")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    os.makedirs(arguments.dir, exist_ok=True)
    openroad = [arguments.openroad, "-no_init", "-exit"]
    failures = 0

    # COMPARISON WITH ONE EXTRA NET CHANGED
    bad_odb = os.path.join(arguments.dir, "bad_wiring.odb")
    status, lines = run(openroad + ["tests/eco/bad_wiring.tcl"],
                        {"GOOD_ODB": arguments.spliced, "BAD_ODB": bad_odb},
                        os.path.join(arguments.dir, "bad_wiring.log"))
    made = [match.group(1) for match in (re.match(r"^bad_wiring: (\S+) given ", line) for line in lines) if match]
    if status != 0 or len(made) != 1:
        print(f"selftest: FAIL the bad database was not built, see {arguments.dir}/bad_wiring.log")
        return 1
    victim = made[0]
    status, lines = run(openroad + ["scripts/compare_wiring.tcl"],
                        {"COMPARE_BEFORE": arguments.start, "COMPARE_AFTER": bad_odb, "COMPARE_ALLOWED": arguments.nets},
                        os.path.join(arguments.dir, "compare_bad.log"))
    verdicts = [line for line in lines if line.startswith("compare: FAIL")]
    listed = [line for line in lines if line == f"compare: differs {victim} (not allowed, clock)"]
    clock_line = [line for line in lines if re.match(rf"^compare: 1 of \d+ clock nets differ: {re.escape(victim)}$", line)]
    if status == 0 or not verdicts or not listed or not clock_line or "1 nets outside the allowed list differ" not in verdicts[0]:
        print(f"selftest: FAIL compare_wiring does not single out {victim} (exit {status}), see {arguments.dir}/compare_bad.log")
        failures += 1
    else:
        print(f"selftest: compare_wiring fails as it should: {verdicts[0][len('compare: FAIL '):]}")

    # SPLICE WITH A VIA MISSING
    with open(arguments.wires) as handle:
        wire_lines = handle.read().splitlines()
    dropped = next((index for index, line in enumerate(wire_lines) if line.startswith("tech_via ")), None)
    if dropped is None:
        print(f"selftest: FAIL no via in {arguments.wires}")
        return 1
    owner = next(line.split(" ", 1)[1] for line in reversed(wire_lines[:dropped]) if line.startswith("net "))
    owner = owner.strip("{}")
    bad_wires = os.path.join(arguments.dir, "bad_wires.txt")
    with open(bad_wires, "w") as handle:
        handle.write("\n".join(wire_lines[:dropped] + wire_lines[dropped + 1:]) + "\n")
    status, lines = run(openroad + ["eco/splice_wires.tcl"],
                        {"ECO_ODB": arguments.edited, "ECO_WIRES": bad_wires,
                         "ECO_OUT": os.path.join(arguments.dir, "bad_splice.odb")},
                        os.path.join(arguments.dir, "splice_bad.log"))
    opens = [line for line in lines if line.startswith("splice_wires: open on ")]
    verdicts = [line for line in lines if line.startswith("splice_wires: FAIL")]
    if status == 0 or len(opens) != 1 or not opens[0].startswith(f"splice_wires: open on {owner},") or not verdicts:
        print(f"selftest: FAIL the splice does not find the open on {owner} (exit {status}), see {arguments.dir}/splice_bad.log")
        failures += 1
    else:
        print(f"selftest: splice_wires fails as it should: {opens[0][len('splice_wires: '):]}")

    # ROUTE CUT SHORT
    # One pass of the detailed router leaves violations on the test change,
    # and the run takes about 4 minutes and 9 GB
    if arguments.def_path:
        status, lines = run(openroad + ["eco/route_nets.tcl"],
                            {"ECO_DEF": arguments.def_path, "ECO_NETS": arguments.nets,
                             "ECO_DIR": os.path.join(arguments.dir, "route_short"), "ECO_END_ITERATION": "0"},
                            os.path.join(arguments.dir, "route_short.log"))
        counts = [int(match.group(1)) for match in (re.match(r"^route_nets: FAIL (\d+) router violations", line) for line in lines) if match]
        if status == 0 or len(counts) != 1 or counts[0] == 0:
            print(f"selftest: FAIL route_nets does not refuse the violations of a cut-short route (exit {status}), "
                  f"see {arguments.dir}/route_short.log")
            failures += 1
        else:
            print(f"selftest: route_nets fails as it should: {counts[0]} router violations")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
