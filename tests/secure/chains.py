"""Reads the chain description that scripts/scan_chains.tcl writes."""
import re


class DescriptionError(Exception):
    pass


class Flop:
    def __init__(self, chain, position, inverted, name):
        self.chain = chain
        self.position = position
        self.inverted = inverted
        self.name = name


class Chain:
    def __init__(self, index, scan_in, scan_out, group, length, inversions, lockup):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.group = group
        self.length = length
        self.inversions = inversions
        self.lockup = lockup
        self.flops = []


class Description:
    def __init__(self, path):
        self.path = path
        self.chains = {}
        self.flops = []
        self.unchained = []
        self.scan_flops = None
        self.chain_count = None
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                self.read_line(fields)
            except (ValueError, IndexError) as error:
                raise DescriptionError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
        self.check()

    def read_line(self, fields):
        kind = fields[0]
        if kind == "design" and len(fields) == 2:
            self.design = fields[1]
        elif kind == "chains" and len(fields) == 2:
            self.chain_count = int(fields[1])
        elif kind == "scan_flops" and len(fields) == 2:
            self.scan_flops = int(fields[1])
        elif kind == "unchained_flops":
            self.unchained = fields[1:]
        elif kind in ("mode", "step", "group"):
            pass
        elif kind == "chain":
            match = re.fullmatch(r"chain (\d+) (\S+) (\S+) group (\d+) length (\d+) inversions (\d+) lockup (\S+)",
                                 " ".join(fields))
            if not match:
                raise ValueError("not a chain line")
            index, scan_in, scan_out, group, length, inversions, lockup = match.groups()
            self.chains[int(index)] = Chain(int(index), scan_in, scan_out, int(group), int(length), int(inversions),
                                            None if lockup == "none" else lockup)
        elif kind == "flop" and len(fields) == 5:
            self.flops.append(Flop(int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        else:
            raise ValueError(f"unknown line kind '{kind}'")

    def check(self):
        if self.chain_count is None or len(self.chains) != self.chain_count:
            raise DescriptionError(f"{self.path}: {len(self.chains)} chain lines for {self.chain_count} chains")
        if sorted(self.chains) != list(range(self.chain_count)):
            raise DescriptionError(f"{self.path}: chains are not numbered 0 to {self.chain_count - 1}")
        for index, chain in self.chains.items():
            if chain.scan_in != f"scan_in[{index}]" or chain.scan_out != f"scan_out[{index}]":
                raise DescriptionError(f"{self.path}: chain {index} runs {chain.scan_in} to {chain.scan_out}")
        for flop in self.flops:
            if flop.chain not in self.chains:
                raise DescriptionError(f"{self.path}: flop {flop.name} on unknown chain {flop.chain}")
            self.chains[flop.chain].flops.append(flop)
        for chain in self.chains.values():
            chain.flops.sort(key=lambda flop: flop.position)
            if [flop.position for flop in chain.flops] != list(range(chain.length)):
                raise DescriptionError(f"{self.path}: chain {chain.index} lists {len(chain.flops)} flops "
                                       f"for length {chain.length}, or its positions have gaps")
            # The flop at position p sees the scan_in bit through p inverting flops
            for flop in chain.flops:
                if flop.inverted not in (0, 1):
                    raise DescriptionError(f"{self.path}: flop {flop.name} has inverted {flop.inverted}")
        if self.scan_flops is not None and self.scan_flops != len(self.flops):
            raise DescriptionError(f"{self.path}: {len(self.flops)} flop lines for {self.scan_flops} scan flops")
        names = [flop.name for flop in self.flops]
        if len(set(names)) != len(names):
            raise DescriptionError(f"{self.path}: a flop is listed twice")

    @property
    def longest(self):
        return max(chain.length for chain in self.chains.values())


# Register name and bit of a flop instance: u_x.value[3]_reg is bit 3 of u_x.value
def register_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]_reg", name)
    if match:
        return match.group(1), int(match.group(2))
    match = re.fullmatch(r"(.*)_reg", name)
    if match:
        return match.group(1), 0
    return name, 0
