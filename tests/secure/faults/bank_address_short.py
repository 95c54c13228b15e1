#!/usr/bin/env python3
"""Stops the clear one address short in one round-key bank: its write enable is held off at the last Gray address."""
import argparse
import sys

import plant

# The clear's word index runs 0 to 255 in Gray code, so 0x80 comes last
LAST_ADDRESS = 0x80


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bank", type=int, default=3)
    arguments = parser.parse_args()
    macro = f"u_aes.u_bank{arguments.bank}.u_ram"

    try:
        design = plant.read(arguments.netlist)
        master, pins = plant.instance(design, macro)
        address = [pins.get(f"addr_in[{bit}]") for bit in range(8)]
        if None in address or "we_in" not in pins:
            raise plant.FaultError(f"{macro} ({master}) lacks addr_in[7:0] or we_in")
        clearing = plant.output_net(design, "u_secure.u_clearing")

        # address bits that must be 1 at the last address, and those that must be 0
        ones = [address[bit] for bit in range(8) if (LAST_ADDRESS >> bit) & 1]
        zeros = [address[bit] for bit in range(8) if not (LAST_ADDRESS >> bit) & 1]
        if len(ones) != 1 or len(zeros) != 7:
            raise plant.FaultError("the decode below is written for one address bit set")
        nets = {name: plant.fresh(design, f"fault_{name}") for name in ("low", "high", "zero", "hit", "keep", "write")}
        write = design.written
        cells = [
            f"OR4x1_ASAP7_75t_R {nets['low']}_or (.A({write(zeros[0])}), .B({write(zeros[1])}), "
            f".C({write(zeros[2])}), .D({write(zeros[3])}), .Y({nets['low']}));",
            f"OR3x1_ASAP7_75t_R {nets['high']}_or (.A({write(zeros[4])}), .B({write(zeros[5])}), "
            f".C({write(zeros[6])}), .Y({nets['high']}));",
            f"NOR2x1_ASAP7_75t_R {nets['zero']}_nor (.A({nets['low']}), .B({nets['high']}), .Y({nets['zero']}));",
            f"AND3x1_ASAP7_75t_R {nets['hit']}_and (.A({write(ones[0])}), .B({nets['zero']}), "
            f".C({write(clearing)}), .Y({nets['hit']}));",
            f"INVx1_ASAP7_75t_R {nets['keep']}_inv (.A({nets['hit']}), .Y({nets['keep']}));",
            f"AND2x2_ASAP7_75t_R {nets['write']}_and (.A({write(pins['we_in'])}), .B({nets['keep']}), "
            f".Y({nets['write']}));",
        ]
        text = plant.gates.reconnect(design.text, plant.master_pattern(design, macro), macro,
                                     {"we_in": nets["write"]})
        text = plant.gates.add_cells(text, list(nets.values()), cells)
    except (plant.FaultError, ValueError) as error:
        sys.exit(f"bank_address_short: {error}")
    plant.write(text, arguments.output)
    print(f"bank_address_short: {macro}/we_in held low while {clearing} is high at address {LAST_ADDRESS:#04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
