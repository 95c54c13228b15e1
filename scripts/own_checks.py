#!/usr/bin/env python3
"""Holds the results of the project's own checks to signoff/pending."""
import argparse
import re
import sys

PATTERNS = [
    (re.compile(r"^check (\w+): (PASS|FAIL)\b(.*)$"), None),
    (re.compile(r"^check_scan: (PASS|FAIL) (\w+):(.*)$"), "scan"),
]


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("pending")
    parser.add_argument("--prefix", default="floorplan",
                        help="key prefix for 'check NAME:' lines (default floorplan)")
    args = parser.parse_args()
    log_path, pending_path = args.log, args.pending
    pending = read_pending(pending_path)
    results = {}
    unparsed = []
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("check"):
                continue
            for pattern, prefix in PATTERNS:
                match = pattern.match(line)
                if match:
                    if prefix is None:
                        name, verdict, detail = match.groups()
                    else:
                        verdict, name, detail = match.groups()
                    results[f"{prefix or args.prefix}_{name}"] = (verdict, detail.strip())
                    break
            else:
                if re.match(r"^check(_scan)?[ :]", line) and not re.search(r"(checks failed|all checks pass|^check_scan:\s{2})", line):
                    unparsed.append(line)

    failures = 0
    text = open(log_path).read()
    if not re.search(r"(all checks pass(ed)?\b|\d+ checks failed)", text):
        print(f"own checks: FAIL {log_path} has no closing summary, so the check did not run to its end")
        failures += 1
    if not results:
        print(f"own checks: FAIL no check result in {log_path}")
        return 1
    for line in unparsed:
        print(f"own checks: FAIL unparsed line: {line}")
        failures += 1
    for key, (verdict, detail) in sorted(results.items()):
        if verdict == "PASS" and key in pending:
            print(f"own checks: FAIL {key} passes but is listed as pending; remove its row")
            failures += 1
        elif verdict == "PASS":
            print(f"own checks: pass {key}")
        elif key in pending:
            print(f"own checks: open {key} ({pending[key]}): {detail}")
        else:
            print(f"own checks: FAIL {key}: {detail}")
            failures += 1
    print(f"own checks: {len(results)} read, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
