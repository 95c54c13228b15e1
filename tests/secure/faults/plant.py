"""Netlist reading and editing shared by the planted secure-entry faults."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
import gate_netlist as gates  # noqa: E402

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)")


class FaultError(Exception):
    pass


def read(path):
    try:
        return gates.Netlist(path, gates.read_liberty(LIBERTY))
    except (OSError, ValueError) as error:
        raise FaultError(f"cannot read {path}: {error}")


def instance(design, name):
    if name not in design.instances:
        raise FaultError(f"no instance {name} in the netlist")
    return design.instances[name]


# Follows a net up through buffers and inverters to a port; returns the port
# and whether an odd number of inverters lies between, or None
def port_source(design, net):
    inverted = False
    seen = set()
    while net in design.driver and net not in seen:
        seen.add(net)
        name, pin = design.driver[net]
        if name is None:
            return pin, inverted
        kind = design.kind(name)
        cell = design.cell(name)
        if cell is None or not PASS_THROUGH.match(kind) or len(cell.inputs) != 1:
            return None
        if kind.startswith(("INV", "CKINV")):
            inverted = not inverted
        net = design.instances[name][1][cell.inputs[0]]
    return None


def output_net(design, name):
    master, pins = instance(design, name)
    cell = design.cell(name)
    if cell is None or len(cell.outputs) != 1 or cell.outputs[0] not in pins:
        raise FaultError(f"{name} ({master}) has no single output")
    return pins[cell.outputs[0]]


def fresh(design, base):
    name, suffix = base, 0
    while name in design.driver or name in design.loads or name in design.instances:
        suffix += 1
        name = f"{base}_{suffix}"
    return name


def master_pattern(design, name):
    return re.escape(instance(design, name)[0])


def write(text, path):
    with open(path, "w") as handle:
        handle.write(text)
