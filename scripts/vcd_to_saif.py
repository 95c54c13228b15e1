#!/usr/bin/env python3
"""Counts the toggles and high time of each net of one scope of a VCD over a
window and writes them as a SAIF file that scripts/ir_drop.tcl reads.

The window opens at the first value change (the $dumpvars values) and closes
at the first $dumpoff, or at the end of the file; --from-ns and --to-ns move
its edges, counted from its opening. The static IR analysis reads the clear's
activity this way because its VCD (every net of the flat netlist over 2,048
clk cycles) is too long for the analysis's own VCD reader.
"""
import argparse
import re
import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"vcd_to_saif: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="scope path such as scan_tb/dut")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--to-ns", type=float, default=None)
    args = parser.parse_args()

    wanted = args.scope.split("/")
    scopes = []
    bits = {}  # code -> list of (bit index or None, name)
    seconds = None
    try:
        handle = open(args.vcd, "rb")
    except OSError as error:
        fail(f"cannot open {args.vcd}: {error}")

    # HEADER
    pending = ""
    for raw in handle:
        line = raw.decode("ascii", "replace").strip()
        if pending:
            pending += " " + line
            if "$end" not in line:
                continue
            line, pending = pending, ""
        if line.startswith("$timescale") and "$end" not in line:
            pending = line
            continue
        if line.startswith("$timescale"):
            match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)", line)
            if not match:
                fail(f"unknown timescale: {line}")
            seconds = int(match.group(1)) * UNITS[match.group(2)]
        elif line.startswith("$scope"):
            scopes.append(line.split()[2])
        elif line.startswith("$upscope"):
            scopes.pop()
        elif line.startswith("$var"):
            if scopes != wanted:
                continue
            fields = line.split()
            width, code, name = int(fields[2]), fields[3], fields[4].replace("\\", "")
            rng = fields[5] if len(fields) > 6 else ""
            match = re.match(r"^\[(\d+):(\d+)\]$", rng)
            if width == 1:
                bits.setdefault(code, []).append((None, name))
            elif match:
                msb, lsb = int(match.group(1)), int(match.group(2))
                step = 1 if msb >= lsb else -1
                for j in range(width):
                    bits.setdefault(code, []).append((j, f"{name}[{lsb + step * j}]"))
            else:
                fail(f"vector without a range: {line}")
        elif line.startswith("$enddefinitions"):
            break
    if seconds is None:
        fail("no timescale")
    if not bits:
        fail(f"no net under {args.scope}")
    per_ns = 1e-9 / seconds

    # VALUE CHANGES
    value = {}
    since = {}
    high = {}
    toggles = {}
    time = 0
    start = None
    lower = upper = None
    closed = False

    def change(key, level):
        old = value.get(key)
        if old is None:
            value[key] = level
            since[key] = max(time, lower)
            return
        if old == level:
            return
        at = max(time, lower)
        if old == "1":
            high[key] = high.get(key, 0) + at - since[key]
        if time >= lower and old + level in ("01", "10"):
            toggles[key] = toggles.get(key, 0) + 1
        value[key] = level
        since[key] = at

    for raw in handle:
        first = raw[:1]
        if first == b"#":
            time = int(raw[1:])
            if upper is not None and time >= upper:
                closed = True
                break
            continue
        if first == b"$":
            if raw.startswith(b"$dumpoff"):
                if start is not None:
                    closed = True
                    break
            continue
        line = raw.strip()
        if not line:
            continue
        if start is None:
            start = time
            lower = start + round(args.from_ns * per_ns)
            upper = None if args.to_ns is None else start + round(args.to_ns * per_ns)
        if first in (b"b", b"B"):
            vector, code = line[1:].decode().split()
            if code not in bits:
                continue
            entries = bits[code]
            width = len(entries)
            pad = vector[0] if vector[0] in "xzXZ" else "0"
            vector = pad * max(0, width - len(vector)) + vector
            for j, _ in entries:
                change(f"{code}:{j}", vector[-1 - j])
        elif first in (b"r", b"R"):
            continue
        else:
            text = line.decode()
            code = text[1:]
            if code in bits:
                change(code, text[0])
    handle.close()
    if start is None:
        fail("no value changes")
    end = upper if upper is not None and closed else time
    if end <= lower:
        fail(f"empty window: {lower} to {end}")

    # SAIF
    span = end - lower
    lines = [
        f"// Written by scripts/vcd_to_saif.py from {args.vcd}, scope {args.scope}, "
        f"window {(lower - start) / per_ns:.3f} to {(end - start) / per_ns:.3f} ns",
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        '(PROGRAM_NAME "vcd_to_saif")',
        "(DIVIDER / )",
        f"(TIMESCALE {round(seconds / 1e-12)}ps)" if seconds >= 1e-12 else f"(TIMESCALE {round(seconds / 1e-15)}fs)",
        f"(DURATION {span})",
    ]
    depth = 0
    for name in wanted:
        lines.append(" " * depth + f"(INSTANCE {name}")
        depth += 1
    lines.append(" " * depth + "(NET")
    count = 0
    for code, entries in bits.items():
        for j, name in entries:
            key = code if j is None else f"{code}:{j}"
            if key not in value:
                continue
            on = high.get(key, 0)
            if value[key] == "1":
                on += end - since[key]
            safe = name.replace("(", "_").replace(")", "_")
            lines.append(" " * (depth + 1) + f"({safe} (T0 {span - on}) (T1 {on}) (TC {toggles.get(key, 0)}))")
            count += 1
    lines.append(" " * depth + ")")
    for _ in wanted:
        depth -= 1
        lines.append(" " * depth + ")")
    lines.append(")")
    with open(args.saif, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"vcd_to_saif: {count} nets over {span / per_ns:.1f} ns of {args.vcd} in {args.saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
