#!/usr/bin/env python3
"""Leaves one key flop out of the clear: its SE pin moves from the scan_shift tree to the scan_en port."""
import argparse
import sys

import plant


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", default="kx_key[159]_reg")
    arguments = parser.parse_args()

    try:
        design = plant.read(arguments.netlist)
        master, pins = plant.instance(design, arguments.flop)
        if not master.startswith("SDFH") or "SE" not in pins:
            raise plant.FaultError(f"{arguments.flop} is not a scan flop")
        source = plant.port_source(design, pins["SE"])
        if source is not None and source[0] == "scan_en":
            raise plant.FaultError(f"{arguments.flop}/SE is on scan_en already")
        if "scan_en" not in design.ports:
            raise plant.FaultError("the netlist has no scan_en port")
        text = plant.gates.reconnect(design.text, plant.master_pattern(design, arguments.flop), arguments.flop,
                                     {"SE": "scan_en"})
    except (plant.FaultError, ValueError) as error:
        sys.exit(f"flop_left_out: {error}")
    plant.write(text, arguments.output)
    print(f"flop_left_out: {arguments.flop}/SE moved from {pins['SE']} to scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
