#!/usr/bin/env python3
"""Drives one scan_out port from its chain's tail, past the gate."""
import argparse
import re
import sys

import plant


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", type=int, default=23)
    arguments = parser.parse_args()
    gate = f"g_scan_out[{arguments.port}].u_gate.u_and"

    try:
        design = plant.read(arguments.netlist)
        master, pins = plant.instance(design, gate)
        if not master.startswith("AND2") or not {"A", "Y"} <= set(pins):
            raise plant.FaultError(f"{gate} ({master}) is not an AND2 with A and Y")
        tail, out = pins["A"], pins["Y"]
        written = design.written
        statement = re.compile(r"^\s*" + re.escape(master) + r"\s+" + re.escape(written(gate)) + r"\s*\(.*?\);",
                               re.M | re.S)
        buffer = f" BUFx2_ASAP7_75t_R {written(gate)} (.A({written(tail)}),\n    .Y({written(out)}));"
        text, count = statement.subn(lambda _: buffer, design.text)
        if count != 1:
            raise plant.FaultError(f"{gate} appears {count} times in the netlist")
    except (plant.FaultError, ValueError) as error:
        sys.exit(f"scan_out_bypass: {error}")
    plant.write(text, arguments.output)
    print(f"scan_out_bypass: {gate} replaced by a buffer from {tail} to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
