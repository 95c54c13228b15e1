#!/usr/bin/env python3
"""Writes zero-delay models of a netlist's kit cells from their Liberty functions, for Verilator."""
import argparse
import glob
import gzip
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """Text between the brace that opens at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """Top-level groups of one kind in a block, as (arguments, body)."""
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        depth = text[:match.start()].count("{") - text[:match.start()].count("}")
        if depth == 0:
            found.append((match.group(1).strip(), block(text, match.start())))
    return found


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def expression(function, cell):
    """A Liberty function in Verilog operators."""
    tokens = re.findall(r"\w+|[!*&+|^()]|\S", function)
    out = []
    for token in tokens:
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif re.match(r"^[A-Za-z_]\w*$", token):
            if out and (re.match(r"^\w", out[-1]) or out[-1] == ")"):
                sys.exit(f"ir_cells: {cell}: operands side by side in '{function}'")
            out.append(token)
        else:
            sys.exit(f"ir_cells: {cell}: cannot read '{token}' in '{function}'")
    return " ".join(out).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def edge(clock, cell):
    match = re.match(r"^\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*$", clock)
    if not match:
        sys.exit(f"ir_cells: {cell}: clock '{clock}' is not one pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(name, body):
    pins = []
    lines = []
    for pin, text in groups(body, "pin"):
        direction = attribute(text, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(text, "function") or attribute(text, "state_function")))
    if not pins:
        return None

    # STATE
    for arguments, text in groups(body, "ff"):
        state, inverse = [part.strip() for part in arguments.split(",")]
        for unsupported in ("clear", "preset"):
            if attribute(text, unsupported):
                sys.exit(f"ir_cells: {name}: flops with {unsupported} are not modelled")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge(attribute(text, 'clocked_on'), name)}) {state} <= {expression(attribute(text, 'next_state'), name)};"]
    for arguments, text in groups(body, "latch"):
        state, inverse = [part.strip() for part in arguments.split(",")]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always_latch if ({expression(attribute(text, 'enable'), name)}) {state} <= {expression(attribute(text, 'data_in'), name)};"]

    # The integrated clock gates are given by a state table, which is read here
    # as the gating type that the cell declares
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            sys.exit(f"ir_cells: {name}: clock gate of type {gating} is not modelled")
        roles = {}
        for pin, text in groups(body, "pin"):
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if attribute(text, role) == "true":
                    roles[role] = pin
        enable = " | ".join(roles[role] for role in ("clock_gate_enable_pin", "clock_gate_test_pin") if role in roles)
        lines += ["  reg IQ;", f"  always_latch if (!{roles['clock_gate_clock_pin']}) IQ <= {enable};"]
    elif groups(body, "statetable"):
        sys.exit(f"ir_cells: {name}: a state table outside a clock gate is not modelled")

    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                sys.exit(f"ir_cells: {name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function, name)};")
    header = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    header += [f"  {direction} {pin};" for pin, direction, _ in pins]
    return "\n".join(header + lines + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="models to write")
    parser.add_argument("--logic", required=True, help="the netlist without physical-only cells")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    netlist = read_text(args.netlist)
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist, re.M))
    if not masters:
        sys.exit(f"ir_cells: no kit cells in {args.netlist}")
    logical = {master for master in masters if not PHYSICAL.match(master)}

    # The typical views, which hold the same functions as every corner
    paths = sorted(glob.glob(os.path.join(args.liberty, "asap7sc7p5t_*_*VT_TT_nldm_2*.lib*")))
    models = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in logical and match.group(1) not in models:
                models[match.group(1)] = model(match.group(1), block(text, match.start()))
    missing = sorted(logical - set(name for name, text in models.items() if text))
    if missing:
        sys.exit(f"ir_cells: no Liberty function for {', '.join(missing)}")

    with open(args.cells, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            handle.write(models[name] + "\n")

    # Physical-only cells have no pins to simulate
    kept = [line for line in netlist.splitlines(keepends=True)
            if not re.match(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\s*\)\s*;", line) or not PHYSICAL.match(line.strip())]
    with open(args.logic, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.writelines(kept)
    print(f"ir_cells: {len(models)} cell models from {len(paths)} Liberty files, "
          f"{len(masters) - len(logical)} physical-only cell types left out of {args.logic}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
