#!/usr/bin/env python3
"""Lets the PN store write during the clear: its clock-gate enables lose the clear's term and follow scan_en alone."""
import argparse
import sys

import plant

GATES = ("u_pn.u_store.u_gate_write.u_icg", "u_pn.u_store.u_gate_read.u_icg")
SHIFT = "u_secure.u_shift"
CLEARING = "u_secure.u_clearing"


# Follows a net up through buffers and inverters to the cell that drives it;
# returns that cell and whether an odd number of inverters lies between
def cell_source(design, net):
    inverted = False
    seen = set()
    while net in design.driver and net not in seen:
        seen.add(net)
        name, _ = design.driver[net]
        if name is None:
            return None
        kind = design.kind(name)
        cell = design.cell(name)
        if cell is None or not (plant.PASS_THROUGH.match(kind) or kind == "ASSIGN") or len(cell.inputs) != 1:
            return name, inverted
        if kind.startswith(("INV", "CKINV")):
            inverted = not inverted
        net = design.instances[name][1][cell.inputs[0]]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        design = plant.read(arguments.netlist)
        if "scan_en" not in design.ports:
            raise plant.FaultError("the netlist has no scan_en port")
        plant.output_net(design, SHIFT)
        plant.output_net(design, CLEARING)

        # ENABLE CONES
        # Logic from each gate's enable back to flops and ports. A pin on
        # scan_shift moves to scan_en, and a pin on clearing is tied to the
        # level that clearing low gives it, each through the buffers and
        # inverters found between.
        cuts = {}
        for gate in GATES:
            master, pins = plant.instance(design, gate)
            if "ENA" not in pins:
                raise plant.FaultError(f"{gate} ({master}) has no ENA pin")
            found = len(cuts)
            visited = set()
            pending = [pins["ENA"]]
            while pending:
                net = pending.pop()
                if net in visited or net not in design.driver:
                    continue
                visited.add(net)
                name, _ = design.driver[net]
                if name is None or design.is_macro(name) or plant.gates.SEQUENTIAL.match(design.kind(name)):
                    continue
                for pin in design.cell(name).inputs:
                    source = cell_source(design, design.instances[name][1][pin])
                    if source is not None and source[0] in (SHIFT, CLEARING):
                        cuts.setdefault(name, {})[pin] = source
                    else:
                        pending.append(design.instances[name][1][pin])
            if len(cuts) == found:
                raise plant.FaultError(f"neither scan_shift nor clearing reaches {gate}/ENA")

        nets = {(SHIFT, False): "scan_en", (SHIFT, True): plant.fresh(design, "fault_scan_en_inverted"),
                (CLEARING, False): plant.fresh(design, "fault_clearing_low"),
                (CLEARING, True): plant.fresh(design, "fault_clearing_high")}
        cells = {(SHIFT, True): f"INVx2_ASAP7_75t_R {nets[SHIFT, True]}_inv (.A(scan_en), .Y({nets[SHIFT, True]}));",
                 (CLEARING, False): f"TIELOx1_ASAP7_75t_R {nets[CLEARING, False]}_tie (.L({nets[CLEARING, False]}));",
                 (CLEARING, True): f"TIEHIx1_ASAP7_75t_R {nets[CLEARING, True]}_tie (.H({nets[CLEARING, True]}));"}
        text = design.text
        for name, pins in sorted(cuts.items()):
            text = plant.gates.reconnect(text, plant.master_pattern(design, name), name,
                                         {pin: nets[source] for pin, source in pins.items()})
        used = sorted(set(source for pins in cuts.values() for source in pins.values()) & set(cells))
        if used:
            text = plant.gates.add_cells(text, [nets[source] for source in used], [cells[source] for source in used])
    except (plant.FaultError, ValueError) as error:
        sys.exit(f"pn_store_in_clear: {error}")
    plant.write(text, arguments.output)
    moved = ", ".join(f"{name}/{pin} from {'scan_shift' if source[0] == SHIFT else 'clearing'} to {nets[source]}"
                      for name, pins in sorted(cuts.items()) for pin, source in sorted(pins.items()))
    print(f"pn_store_in_clear: {moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
