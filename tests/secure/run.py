#!/usr/bin/env python3
"""Builds the secure test bench on a netlist, runs each part with both key sets and judges the pairs."""
import argparse
import concurrent.futures
import glob
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import judge  # noqa: E402
from chains import Description, DescriptionError  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TOOLS = ("verilator", "python3")


def run_step(command, log, timeout):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        # A step runs in a session of its own, so a time-out ends the compilers
        # that Verilator started too
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write(f"timed out after {timeout} s\n")
            return False
    return returncode == 0


def tail(log, lines=15):
    try:
        with open(log) as handle:
            return "".join(handle.readlines()[-lines:])
    except OSError:
        return ""


# BUILD
# Cells are modelled from their Liberty functions without delays, so all four
# groups shift on the same edge; the lockup latches then act as wires, as
# they do in the second half of the shift period in silicon
def build(netlist, chains, out, jobs, timeout):
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "build.log")
    open(log, "w").close()
    for tool in TOOLS:
        if shutil.which(tool) is None:
            return f"{tool} is not installed"
    for path in (netlist, chains):
        if not os.path.isfile(path):
            return f"{path} is missing"
    macros = sorted(glob.glob(os.path.join(ROOT, "macros", "*.sv")))
    if not macros:
        return "no macro models in macros/"
    # Loops over register bits stay loops (--unroll-count 1): unrolled, they
    # make the bench's one coroutine too large to compile in a few minutes
    steps = [
        ["python3", "scripts/ir_cells.py", netlist, "--cells", os.path.join(out, "cells.v"),
         "--logic", os.path.join(out, "netlist.v")],
        ["python3", "tests/secure/probe.py", chains, os.path.join(out, "netlist.v"), os.path.join(out, "secure_map.svh")],
        ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "--top-module", "secure_tb",
         "--x-assign", "0", "--x-initial", "0", "--unroll-count", "1", "-j", str(jobs), "--build-jobs", str(jobs),
         "-Mdir", os.path.join(out, "obj"), "-o", "secure", "-I" + out,
         "tb/txsec_model_pkg.sv", "tests/secure/secure_tb.sv", os.path.join(out, "netlist.v"),
         os.path.join(out, "cells.v")] + macros,
    ]
    for command in steps:
        if not run_step(command, log, timeout):
            return f"'{' '.join(command[:2])}' failed, see {log}:\n{tail(log)}"
    if not os.access(os.path.join(out, "obj", "secure"), os.X_OK):
        return f"no bench binary in {out}/obj"
    return None


def simulate(out, part, keys, timeout):
    trace = os.path.join(out, f"part{part}_{keys}.trace")
    log = os.path.join(out, f"part{part}_{keys}.log")
    open(log, "w").close()
    if os.path.exists(trace):
        os.remove(trace)
    started = time.time()
    passed = run_step([os.path.join(out, "obj", "secure"), f"+part={part}", f"+keys={keys}", f"+trace={trace}"],
                      log, timeout)
    return passed, time.time() - started, log


def run_parts(netlist, chains, out, parts, jobs, timeout, build_timeout):
    """Prints one line a part and the verdict; returns the verdict and each part's failed check kinds."""
    started = time.time()
    problem = build(netlist, chains, out, jobs, build_timeout)
    if problem:
        for part in parts:
            print(f"secure_test: part {part} {judge.PART_NAMES.get(part, '')} FAIL the bench was not built: "
                  f"{problem.splitlines()[0]}")
        print(problem)
        print("secure_test: FAIL")
        return False, {part: ["build"] for part in parts}
    built = time.time() - started
    try:
        description = Description(chains)
    except (OSError, DescriptionError) as error:
        print(f"secure_test: FAIL {error}")
        return False, {part: ["description"] for part in parts}

    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        # the long parts first
        order = sorted(parts, key=lambda part: {4: 0, 3: 1, 7: 2, 6: 3, 2: 4, 5: 5, 1: 6}.get(part, 9))
        for part in order:
            for keys in "ab":
                runs[part, keys] = pool.submit(simulate, out, part, keys, timeout)
        results = {name: future.result() for name, future in runs.items()}

    passed_all = True
    failed = {}
    for part in parts:
        name = judge.PART_NAMES.get(part, "unknown part")
        crashed = [keys for keys in "ab" if not results[part, keys][0]]
        seconds = max(results[part, keys][1] for keys in "ab")
        if crashed:
            keys = crashed[0]
            log = results[part, keys][2]
            print(f"secure_test: part {part} {name} FAIL run {keys} stopped with an error, see {log}")
            print(tail(log, 5), end="")
            passed_all = False
            failed[part] = ["run"]
            continue
        passed, text, kinds = judge.judge(part, os.path.join(out, f"part{part}_a.trace"),
                                   os.path.join(out, f"part{part}_b.trace"), description)
        print(f"secure_test: part {part} {name} {'PASS' if passed else 'FAIL'} ({seconds:.0f} s) {text}")
        passed_all = passed_all and passed
        failed[part] = kinds
    print(f"secure_test: bench built in {built:.0f} s, {len(parts)} parts in {time.time() - started:.0f} s in all")
    print(f"secure_test: {'PASS' if passed_all else 'FAIL'}")
    return passed_all, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--parts", default="1 2 3 4 5 6 7")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one run of a part")
    parser.add_argument("--build-timeout", type=int, default=1200)
    arguments = parser.parse_args()
    try:
        parts = [int(part) for part in arguments.parts.split()]
    except ValueError:
        print(f"secure_test: FAIL cannot read the parts '{arguments.parts}'")
        return 1
    if not parts or any(part not in judge.PART_NAMES for part in parts):
        print(f"secure_test: FAIL parts must be among 1 to {max(judge.PART_NAMES)}, not '{arguments.parts}'")
        return 1
    passed, _ = run_parts(os.path.abspath(arguments.netlist), os.path.abspath(arguments.chains),
                       os.path.abspath(arguments.out), parts, max(1, arguments.jobs), arguments.timeout,
                       arguments.build_timeout)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
