#!/usr/bin/env python3
"""Writes the bench's view of the chains: lengths, inversions, named register bits and a probe of every flop."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import Description, DescriptionError, register_bit  # noqa: E402

# Register bits that the bench loads or watches, by the bench's name
REGISTERS = [
    ("UNIT0_A_VALID", "u_aes.u_unit0.a_valid", 1),
    ("UNIT0_A_CIPHER", "u_aes.u_unit0.a_cipher", 1),
    ("UNIT0_A_ROUND", "u_aes.u_unit0.a_round", 4),
    ("UNIT0_A_SLOT", "u_aes.u_unit0.a_slot", 6),
    ("UNIT0_A_STATE", "u_aes.u_unit0.a_state", 128),
    ("UNIT1_A_VALID", "u_aes.u_unit1.a_valid", 1),
    ("UNIT1_A_CIPHER", "u_aes.u_unit1.a_cipher", 1),
    ("UNIT1_A_ROUND", "u_aes.u_unit1.a_round", 4),
    ("UNIT1_A_SLOT", "u_aes.u_unit1.a_slot", 6),
    ("UNIT1_A_STATE", "u_aes.u_unit1.a_state", 128),
    ("SLOT_VALID", "u_pn.slot_valid", 64),
    ("INSTALL_STATE", "u_aes.install_state", 3),
    ("EXPAND_ENTRY", "u_aes.expand_entry", 4),
    ("EXPAND_BUSY", "u_aes.u_key_expand.busy", 1),
]

# A flop at chain c, position p is numbered c * POSITIONS + p
POSITIONS = 4096


def written(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain description")
    parser.add_argument("netlist", help="netlist whose flops the probe reads")
    parser.add_argument("output", help="include file for the bench")
    arguments = parser.parse_args()

    try:
        description = Description(arguments.chains)
    except (OSError, DescriptionError) as error:
        sys.exit(f"probe: {error}")
    chains = [description.chains[index] for index in range(len(description.chains))]
    if description.longest >= POSITIONS:
        sys.exit(f"probe: a chain of {description.longest} flops is longer than {POSITIONS - 1}")

    # Every chain flop must be a scan flop instance of the netlist
    netlist = open(arguments.netlist).read()
    instances = set(match.group(1) for match in re.finditer(r"^\s*SDF\w+\s+\\?(\S+)\s*\(", netlist, re.M))
    missing = [flop.name for flop in description.flops if flop.name not in instances]
    if missing:
        sys.exit(f"probe: {len(missing)} chain flops are not scan flops of {arguments.netlist}, {missing[0]} first")

    bits = {}
    for flop in description.flops:
        bits[register_bit(flop.name)] = flop.chain * POSITIONS + flop.position

    lines = []
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int LONGEST = {description.longest};")
    lines.append(f"localparam int POSITIONS = {POSITIONS};")
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c.length) for c in chains) + "};")
    lines.append("localparam int CHAIN_INVERSIONS [CHAINS] = '{"
                 + ", ".join(str(c.inversions) for c in chains) + "};")
    inverted = []
    for chain in chains:
        value = 0
        for flop in chain.flops:
            value |= flop.inverted << flop.position
        inverted.append(f"{description.longest}'h{value:x}")
    lines.append("localparam bit [LONGEST-1:0] CHAIN_INVERTED [CHAINS] = '{" + ", ".join(inverted) + "};")

    # NAMED REGISTERS
    # A bit that the netlist lacks is -1, and the part that needs it fails
    absent = []
    for constant, register, width in REGISTERS:
        values = []
        for bit in range(width):
            where = bits.get((register, bit), -1)
            if where < 0:
                absent.append(f"{register}[{bit}]")
            values.append(str(where))
        lines.append(f"localparam int {constant} [{width}] = '{{" + ", ".join(values) + "};")

    # PROBE
    # The bench reads the flops only to build load states and to find the
    # moment of an entry; every verdict comes from the ports. A flop holds its
    # register's value and shows it inverted on QN.
    # One process reads the flops when asked, since Verilator copies a task
    # into every place that calls it
    lines.append("bit [LONGEST-1:0] probe_image [CHAINS];")
    lines.append("event probe_request;")
    lines.append("always @(probe_request) begin")
    for chain in chains:
        reads = ", ".join(f"dut.{written(flop.name)}.QN" for flop in reversed(chain.flops))
        lines.append(f"  probe_image[{chain.index}] = LONGEST'(~{{{reads}}});")
    lines.append("end")
    lines.append("task automatic probe_flops();")
    lines.append("  -> probe_request;")
    lines.append("  #0.001;")
    lines.append("endtask")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    note = f", {len(absent)} named bits absent ({absent[0]} first)" if absent else ""
    print(f"probe: {len(description.flops)} flops on {len(chains)} chains, longest {description.longest}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
