#!/usr/bin/env python3
"""Confirms that scan or layout check items passed on a good copy and that each detail names what the copy holds."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("pairs", nargs="+", metavar="CHECK PATTERN",
                        help="a check name and a regular expression that its detail must match")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        parser.error("every check needs a pattern")
    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"selftest: FAIL cannot read {arguments.log}: {error}")
        return 1

    failures = 0
    for name, pattern in zip(arguments.pairs[::2], arguments.pairs[1::2]):
        line_forms = (rf"^check_scan: (PASS|FAIL) {name}: (.*)$", rf"^check {name}: (PASS|FAIL) (.*)$")
        verdicts = [match for match in (re.match(form, line) for line in lines for form in line_forms) if match]
        if len(verdicts) != 1:
            print(f"selftest: FAIL {name} reported {len(verdicts)} times in {arguments.log}")
            failures += 1
        elif verdicts[0].group(1) == "FAIL":
            print(f"selftest: FAIL {name} fails on a good copy: {verdicts[0].group(2)}")
            failures += 1
        elif not re.search(pattern, verdicts[0].group(2)):
            print(f"selftest: FAIL {name} passes without '{pattern}' in its detail: {verdicts[0].group(2)}")
            failures += 1
        else:
            print(f"selftest: {name} passes as it should: {verdicts[0].group(2)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
