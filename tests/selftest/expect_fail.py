#!/usr/bin/env python3
"""Confirms that the scan check, the scan shift simulation or the reset check failed on its bad input by measurement."""
import argparse
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        print(f"selftest: FAIL cannot read {path}: {error}")
        return None


def scan_checks(lines, path, names):
    failures = 0
    for name in names:
        verdicts = [match for match in (re.match(rf"^check_scan: (PASS|FAIL) {name}: (.*)$", line) for line in lines) if match]
        if len(verdicts) != 1:
            print(f"selftest: FAIL {name} reported {len(verdicts)} times in {path}")
            failures += 1
        elif verdicts[0].group(1) == "PASS":
            print(f"selftest: FAIL {name} passes on a bad database: {verdicts[0].group(2)}")
            failures += 1
        else:
            print(f"selftest: {name} fails as it should: {verdicts[0].group(2)}")
    return failures


# A run that stops before comparing, on a missing file or a compile error,
# proves nothing, so the closing FAIL line must carry the measurement
def simulation(lines, path, tool, measured):
    passes = [line for line in lines if line.startswith(f"{tool}: PASS")]
    verdicts = [line for line in lines if re.match(rf"^{tool}: FAIL {measured}", line)]
    if passes:
        print(f"selftest: FAIL {tool} passes on a bad input: {passes[0]}")
        return 1
    if not verdicts:
        print(f"selftest: FAIL {tool} did not measure, no '{tool}: FAIL {measured}' line in {path}")
        return 1
    print(f"selftest: {tool} fails as it should: {verdicts[0][len(tool) + 7:]}")
    return 0


# Every bit out of the broken chain must be wrong, and no other
def broken_chain(lines, path, chain):
    listed = [int(match.group(1)) for match in (re.match(r"^scan_sim: chain (\d+) bit ", line) for line in lines) if match]
    others = sorted(set(listed) - {chain})
    outputs = [int(match.group(1)) for match in (re.match(rf"^scan_sim: chain +{chain} length .*, (\d+) bits out$", line) for line in lines) if match]
    wrong = [int(match.group(1)) for match in (re.match(r"^scan_sim: FAIL (\d+) of ", line) for line in lines) if match]
    if others:
        print(f"selftest: FAIL wrong bits on chains {others}, where only chain {chain} is broken")
        return 1
    if len(outputs) != 1 or len(wrong) != 1 or wrong[0] != outputs[0]:
        print(f"selftest: FAIL {wrong[0] if wrong else 'no'} bits wrong in {path}, "
              f"{outputs[0] if outputs else 'unknown'} out of chain {chain}")
        return 1
    print(f"selftest: all {outputs[0]} bits out of chain {chain} are wrong, and no other")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["scan", "scan_sim", "reset_check"])
    parser.add_argument("log")
    parser.add_argument("names", nargs="*", help="check names for scan, the broken chain for scan_sim")
    arguments = parser.parse_args()
    lines = read(arguments.log)
    if lines is None:
        return 1

    if arguments.kind == "scan":
        if not arguments.names:
            parser.error("scan needs the names of the checks that must fail")
        failures = scan_checks(lines, arguments.log, arguments.names)
    elif arguments.kind == "scan_sim":
        if len(arguments.names) != 1 or not arguments.names[0].isdigit():
            parser.error("scan_sim needs the index of the broken chain")
        failures = simulation(lines, arguments.log, "scan_sim", r"[1-9]\d* of \d+ bits wrong")
        failures += broken_chain(lines, arguments.log, int(arguments.names[0]))
    else:
        failures = simulation(lines, arguments.log, "reset_check", r"control outputs unknown in [1-9]")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
