#!/usr/bin/env python3
"""Lets the clear's counter advance while scan_en is high: scan_en is cut out of the counter's input cone."""
import argparse
import re
import sys

import plant

COUNT_FLOP = re.compile(r"u_secure\.g_count\[\d+\]\.u_bit\.u_flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        design = plant.read(arguments.netlist)
        flops = sorted(name for name in design.instances if COUNT_FLOP.fullmatch(name))
        if not flops:
            raise plant.FaultError("no counter flops u_secure.g_count[*].u_bit.u_flop")

        # CONE
        # Logic from the counter flops' D pins back to flops and ports. A pin
        # on scan_en, through buffers or inverters, gets the constant that
        # scan_en low gives it.
        cuts = {}
        visited = set()
        pending = [plant.instance(design, flop)[1]["D"] for flop in flops]
        while pending:
            net = pending.pop()
            if net in visited or net not in design.driver:
                continue
            visited.add(net)
            name, _ = design.driver[net]
            if name is None or design.is_macro(name) or plant.gates.SEQUENTIAL.match(design.kind(name)):
                continue
            pins = design.instances[name][1]
            for pin in design.cell(name).inputs:
                source = plant.port_source(design, pins[pin])
                if source is not None and source[0] == "scan_en":
                    cuts.setdefault(name, {})[pin] = source[1]
                else:
                    pending.append(pins[pin])
        if not cuts:
            raise plant.FaultError("scan_en does not reach the counter flops")

        ties = {False: (plant.fresh(design, "fault_scan_en_low"), "TIELOx1_ASAP7_75t_R", "L"),
                True: (plant.fresh(design, "fault_scan_en_high"), "TIEHIx1_ASAP7_75t_R", "H")}
        text = design.text
        for name, pins in sorted(cuts.items()):
            text = plant.gates.reconnect(text, plant.master_pattern(design, name), name,
                                         {pin: ties[inverted][0] for pin, inverted in pins.items()})
        used = sorted(set(inverted for pins in cuts.values() for inverted in pins.values()))
        text = plant.gates.add_cells(text, [ties[value][0] for value in used],
                                     [f"{ties[value][1]} {ties[value][0]}_tie (.{ties[value][2]}({ties[value][0]}));"
                                      for value in used])
    except (plant.FaultError, ValueError) as error:
        sys.exit(f"counter_during_shift: {error}")
    plant.write(text, arguments.output)
    pins = sum(len(value) for value in cuts.values())
    print(f"counter_during_shift: {pins} pins of {len(cuts)} cells in the cone of {len(flops)} counter flops "
          f"taken off scan_en ({', '.join(sorted(cuts))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
