#!/usr/bin/env python3
"""Puts an inverter in front of the SI pin of one chain flop of a netlist."""
import argparse
import re
import sys

INVERTER = "INVx1_ASAP7_75t_R"


def netlist_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain description written by scripts/scan_chains.tcl")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()

    # FLOP IN THE MIDDLE OF THE CHAIN
    flops = []
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "flop" and int(fields[1]) == arguments.chain:
                flops.append((int(fields[2]), fields[4]))
    if not flops:
        sys.exit(f"bad_netlist: chain {arguments.chain} has no flops in {arguments.chains}")
    flops.sort()
    position, flop = flops[len(flops) // 2]

    # REWIRE ITS SI PIN
    text = open(arguments.netlist).read()
    instance = re.compile(r"^(\s*SDF\w+\s+" + re.escape(netlist_name(flop)) + r"\s*\()(.*?)(\);)", re.M | re.S)
    match = instance.search(text)
    if not match:
        sys.exit(f"bad_netlist: no scan flop {flop} in {arguments.netlist}")
    pins = match.group(2)
    connection = re.search(r"\.SI\(([^()]*)\)", pins)
    if not connection or not connection.group(1).strip():
        sys.exit(f"bad_netlist: {flop} has no SI connection")
    source = connection.group(1)
    pins = pins[:connection.start(1)] + "selftest_inverted" + pins[connection.end(1):]
    text = text[:match.start(2)] + pins + text[match.end(2):]

    # INVERTER AND ITS NET
    declaration = re.search(r"^ *wire\s", text, re.M)
    end = text.rfind("endmodule")
    if not declaration or end < declaration.start():
        sys.exit(f"bad_netlist: cannot find the wires and the end of the module in {arguments.netlist}")
    cell = f" {INVERTER} selftest_inverter (.A({source}),\n    .Y(selftest_inverted));\n"
    text = text[:end] + cell + text[end:]
    text = text[:declaration.start()] + " wire selftest_inverted;\n" + text[declaration.start():]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"bad_netlist: {INVERTER} in front of {flop}/SI (chain {arguments.chain} position {position}), "
          f"fed from {source.strip()}")


if __name__ == "__main__":
    sys.exit(main())
