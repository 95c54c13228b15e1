#!/usr/bin/env python3
"""Cuts the keys-cleared flag out of the slot check: the slot gate's B input is tied high."""
import argparse
import sys

import plant

GATE = "u_pn.u_slot_gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        design = plant.read(arguments.netlist)
        master, pins = plant.instance(design, GATE)
        if "B" not in pins:
            raise plant.FaultError(f"{GATE} ({master}) has no B input")
        high = plant.fresh(design, "fault_slot_enable_high")
        text = plant.gates.reconnect(design.text, plant.master_pattern(design, GATE), GATE, {"B": high})
        text = plant.gates.add_cells(text, [high], [f"TIEHIx1_ASAP7_75t_R {high}_tie (.H({high}));"])
    except (plant.FaultError, ValueError) as error:
        sys.exit(f"slot_gate_open: {error}")
    plant.write(text, arguments.output)
    print(f"slot_gate_open: {GATE}/B moved from {pins['B']} to a tie-high cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
