#!/usr/bin/env python3
"""Confirms that each named check failed on its bad database by measurement."""
import re
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: expect_fail.py LOG CHECK...")
        return 2
    log_path, names = sys.argv[1], sys.argv[2:]
    try:
        with open(log_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"selftest: FAIL cannot read {log_path}: {error}")
        return 1

    failures = 0
    for name in names:
        verdicts = [match for match in (re.match(rf"^check {name}: (PASS|FAIL) (.*)$", line) for line in lines) if match]
        if len(verdicts) != 1:
            print(f"selftest: FAIL {name} reported {len(verdicts)} times in {log_path}")
            failures += 1
        elif verdicts[0].group(1) == "PASS":
            print(f"selftest: FAIL {name} passes on a bad database: {verdicts[0].group(2)}")
            failures += 1
        elif verdicts[0].group(2).startswith("cannot be judged"):
            # A check that breaks down proves nothing about its limit
            print(f"selftest: FAIL {name} did not measure: {verdicts[0].group(2)}")
            failures += 1
        else:
            print(f"selftest: {name} fails as it should: {verdicts[0].group(2)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
