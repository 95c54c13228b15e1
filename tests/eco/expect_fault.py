#!/usr/bin/env python3
"""Confirms that the macro shift test failed on the one clock gate left half done, and for that gate alone."""
import argparse
import os
import re
import sys

PORTS = 18

# Gate instance to the macro clock pin that it drives, as the testbench names it
GATE_PINS = [
    (r"u_aes\.u_bank(\d)\.u_gate\.u_icg", r"u_aes.u_bank\1.u_ram clk"),
    (r"(u_egress\.g_bank\[\d\]\.u_ram|u_in_fifo\.u_ram_\w+|u_pn\.u_store)\.u_gate_write\.u_icg", r"\1.u_rf wclk"),
    (r"(u_egress\.g_bank\[\d\]\.u_ram|u_in_fifo\.u_ram_\w+|u_pn\.u_store)\.u_gate_read\.u_icg", r"\1.u_rf rclk"),
]


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        print(f"selftest: FAIL cannot read {path}: {error}")
        return None


def toggle_part(lines, pin):
    toggles = {}
    for line in lines:
        match = re.match(r"^macro_shift: (\S+ \w+) (\d+) toggles, ", line)
        if match:
            toggles[match.group(1)] = int(match.group(2))
    verdicts = [line for line in lines if re.match(r"^macro_shift: toggle (PASS|FAIL) ", line)]
    if len(toggles) != PORTS or pin not in toggles or len(verdicts) != 1:
        print(f"selftest: FAIL the toggle part did not measure, {len(toggles)} pins and {len(verdicts)} verdicts")
        return 1
    others = sorted(name for name, count in toggles.items() if count and name != pin)
    if others:
        print(f"selftest: FAIL {len(others)} pins toggle besides {pin} ({others[0]} first), "
              "so the netlist without the fault already fails and the fault proves nothing")
        return 1
    if not verdicts[0].startswith("macro_shift: toggle FAIL") or toggles[pin] == 0:
        print(f"selftest: FAIL the toggle part passes with the fault on {pin}: {verdicts[0]}")
        return 1
    print(f"selftest: the toggle part fails as it should, {toggles[pin]} toggles on {pin} alone")
    return 0


# Only a fault on a test macro's written port can lose its word
def retention_part(lines, pin, plan):
    tested = {}
    for line in plan:
        fields = line.split()
        if fields and fields[0] == "bank":
            tested[f"u_aes.u_bank{fields[1]}.u_ram clk"] = f"u_aes.u_bank{fields[1]}.u_ram"
        elif fields and fields[0] == "egress":
            tested[f"u_egress.g_bank[{fields[1]}].u_ram.u_rf wclk"] = f"u_egress.g_bank[{fields[1]}].u_ram.u_rf"
    verdicts = [line for line in lines if re.match(r"^macro_shift: retention (PASS|FAIL) ", line)]
    if len(tested) != 2 or len(verdicts) != 1:
        print(f"selftest: FAIL the retention part did not measure, {len(tested)} test macros and {len(verdicts)} verdicts")
        return 1
    verdict = verdicts[0]
    if pin not in tested:
        if not verdict.startswith("macro_shift: retention PASS"):
            print(f"selftest: FAIL the retention part fails with the fault on {pin}, which writes no test macro: {verdict}")
            return 1
        print(f"selftest: the retention part passes, since {pin} writes no test macro")
        return 0
    lost = re.findall(r"(\S+) reads [0-9a-fx]+, written", verdict)
    if not verdict.startswith("macro_shift: retention FAIL after the middle shift") or lost != [tested[pin]]:
        print(f"selftest: FAIL the retention part does not lose exactly the word of {tested[pin]}: {verdict}")
        return 1
    print(f"selftest: the retention part fails as it should, {tested[pin]} alone loses its word")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of make macro-shift on the netlist with the fault")
    parser.add_argument("gate", help="the clock gate that half_done_gate.py changed")
    arguments = parser.parse_args()

    pins = [re.sub(pattern, replacement, arguments.gate) for pattern, replacement in GATE_PINS
            if re.fullmatch(pattern, arguments.gate)]
    if len(pins) != 1:
        print(f"selftest: FAIL {arguments.gate} is not a macro clock gate")
        return 1
    lines = read(os.path.join(arguments.folder, "macro_shift.log"))
    plan = read(os.path.join(arguments.folder, "plan.txt"))
    if lines is None or plan is None:
        return 1
    return toggle_part(lines, pins[0]) | retention_part(lines, pins[0], plan)


if __name__ == "__main__":
    sys.exit(main())
