#!/usr/bin/env python3
"""Plants a half-done scan fix on one macro clock gate: SE tied low, ENA back on the old enable."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gates  # noqa: E402

TIE = "TIELOx1_ASAP7_75t_R"


def on_scan_enable(design, net):
    kind, name = design.source(net)
    return (kind, name) == ("port", "scan_en")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("gate", help="clock gate instance, for example u_aes.u_bank1.u_gate.u_icg")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    cells = gates.read_liberty(arguments.liberty)
    design = gates.Netlist(arguments.netlist, cells)
    if arguments.gate not in [gate for _, _, _, gate in design.macro_gates()]:
        sys.exit(f"half_done_gate: {arguments.gate} is not the clock gate of a macro in {arguments.netlist}")
    pins = design.instances[arguments.gate][1]
    connections = {}

    # OLD ENABLE
    # A finished fix drives ENA from an AND of the old enable and the
    # inverted scan_en, so ENA goes back to the AND's other input
    enable = pins["ENA"]
    kind, driver = design.source(enable)
    inputs = []
    if kind == "cell" and design.kind(driver).startswith("AND2"):
        inputs = [design.instances[driver][1][pin] for pin in design.cell(driver).inputs]
    old = [net for net in inputs if not on_scan_enable(design, net)]
    if inputs and len(old) == 1:
        connections["ENA"] = design.written(old[0])
        enable = old[0]
    elif on_scan_enable(design, enable) or (inputs and not old):
        sys.exit(f"half_done_gate: {arguments.gate}/ENA follows scan_en alone")

    # TEST ENABLE
    kind, driver = design.source(pins["SE"])
    tied = kind == "cell" and design.kind(driver).startswith("TIELO")
    if not tied and not on_scan_enable(design, pins["SE"]):
        sys.exit(f"half_done_gate: {arguments.gate}/SE is neither tied low nor on scan_en")
    tie, tie_cell, suffix = "half_done_tie", "half_done_tielo", 0
    while tie in design.driver or tie in design.loads or tie_cell in design.instances:
        suffix += 1
        tie, tie_cell = f"half_done_tie_{suffix}", f"half_done_tielo_{suffix}"
    if not tied:
        connections["SE"] = tie
    if not connections:
        sys.exit(f"half_done_gate: {arguments.gate} already has SE tied low and ENA on its old enable")

    text = gates.reconnect(design.text, r"ICG\w+", arguments.gate, connections)
    if not tied:
        text = gates.add_cells(text, [tie], [f"{TIE} {tie_cell} (.L({tie}));"])
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"half_done_gate: {arguments.gate} with SE {'tied low' if tied else 'on a new ' + TIE} "
          f"and ENA on {enable}")


if __name__ == "__main__":
    sys.exit(main())
