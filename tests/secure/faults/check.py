#!/usr/bin/env python3
"""Plants each secure-entry fault in a copy of a netlist and confirms that the secure test catches it."""
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
import run  # noqa: E402

FAULTS = [
    ("a", "a key flop left out of the clear", "flop_left_out.py"),
    ("b", "the clear one address short in bank 3", "bank_address_short.py"),
    ("c", "the clear's counter running while scan_en is high", "counter_during_shift.py"),
    ("d", "scan_out[23] driven past its gate", "scan_out_bypass.py"),
    ("e", "the keys-cleared flag cut from the slot check", "slot_gate_open.py"),
    ("f", "the PN store's clock gates on scan_en, open in the clear", "pn_store_in_clear.py"),
]


# A fault is caught when some part fails a kind of check that the clean
# netlist passes in that part, so a failure the clean netlist already has
# proves nothing
def caught(clean, faulty):
    return {part: sorted(set(kinds) - set(clean.get(part, []))) for part, kinds in faulty.items()
            if set(kinds) - set(clean.get(part, []))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", default="a b c d e f")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    selected = arguments.faults.split()
    unknown = [name for name in selected if name not in [fault[0] for fault in FAULTS]]
    if unknown or not selected:
        print(f"secure_fault: FAIL unknown faults '{arguments.faults}'")
        return 1
    netlist = os.path.abspath(arguments.netlist)
    chains = os.path.abspath(arguments.chains)
    out = os.path.abspath(arguments.out)
    parts = sorted(run.judge.PART_NAMES)

    print("secure_fault: the clean netlist")
    _, clean = run.run_parts(netlist, chains, os.path.join(out, "clean"), parts, arguments.jobs, arguments.timeout,
                             arguments.timeout)
    if any(kind in ("build", "description", "run") for kinds in clean.values() for kind in kinds):
        print("secure_fault: FAIL the test does not run on the clean netlist")
        return 1

    results = []
    for name, text, script in FAULTS:
        if name not in selected:
            continue
        folder = os.path.join(out, f"fault_{name}")
        os.makedirs(folder, exist_ok=True)
        planted = os.path.join(folder, "planted.v")
        print(f"secure_fault: ({name}) {text}")
        edit = subprocess.run([sys.executable, os.path.join(HERE, script), netlist, planted],
                              capture_output=True, text=True)
        print((edit.stdout + edit.stderr).strip())
        if edit.returncode != 0:
            results.append(f"secure_fault: ({name}) {text} FAIL the fault could not be planted")
            continue
        _, faulty = run.run_parts(planted, chains, os.path.join(folder, "sim"), parts, arguments.jobs,
                                  arguments.timeout, arguments.timeout)
        found = caught(clean, faulty)
        if found and not any(kind in ("build", "run") for kinds in found.values() for kind in kinds):
            where = ", ".join(f"part {part} ({' '.join(kinds)})" for part, kinds in sorted(found.items()))
            results.append(f"secure_fault: ({name}) {text} caught by {where}")
        else:
            results.append(f"secure_fault: ({name}) {text} FAIL not caught"
                           + (f", the runs broke: {found}" if found else ""))
    for line in results:
        print(line)
    passed = all(" FAIL " not in line for line in results)
    print(f"secure_fault: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
