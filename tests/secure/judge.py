#!/usr/bin/env python3
"""Compares the two key sets' traces of one part and searches their scan streams for key material."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import Description, DescriptionError, register_bit  # noqa: E402

PART_NAMES = {
    1: "functional traffic",
    2: "entry and stops in the clear",
    3: "entry in an install, an expansion, the H block and a frame",
    4: "captures of every round-key bank address",
    5: "slots after leaving test without a reset",
    6: "leaving test, reset, install and a new entry",
    7: "PN store through an entry behind an install, read with and without a reset",
}

WINDOW = 32
MASK = (1 << WINDOW) - 1
PROBLEMS_SHOWN = 6


class TraceError(Exception):
    pass


class Sample:
    __slots__ = ("kind", "scan_out", "outputs", "data", "mask", "open", "where")

    def __init__(self, fields, where):
        self.kind = fields[0]
        self.scan_out = int(fields[1], 16)
        tready, tvalid = int(fields[2]), int(fields[3])
        self.data = int(fields[4], 16)
        self.outputs = (tready, tvalid, int(fields[5], 16), int(fields[6]), int(fields[7], 16))
        self.mask = int(fields[8], 16)
        self.open = int(fields[9])
        self.where = where


class Unload:
    def __init__(self, label, shifts, open_gate, first, image):
        self.label = label
        self.shifts = shifts
        self.open = open_gate
        self.first = first
        self.image = image


class Trace:
    def __init__(self, path):
        self.path = path
        self.samples = []
        self.unloads = []
        self.keys = []
        self.failures = []
        self.notes = {}
        self.finished = False
        where = "start"
        pending = None
        try:
            handle = open(path)
        except OSError as error:
            raise TraceError(f"cannot read {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                try:
                    if kind in ("c", "s") and len(fields) == 10:
                        self.samples.append(Sample(fields, where))
                    elif kind == "u":
                        label = " ".join(fields[1:-2])
                        pending = Unload(label, int(fields[-2]), int(fields[-1]), None, None)
                        where = label
                    elif kind == "p":
                        pending.image = [int(value, 16) for value in fields[1:]]
                    elif kind == "k":
                        self.keys.append(read_key(fields))
                    elif kind == "m":
                        where = " ".join(fields[1:])
                    elif kind == "f":
                        self.failures.append(" ".join(fields[1:]))
                    elif kind == "n" and len(fields) == 3:
                        self.notes[fields[1]] = int(fields[2])
                    elif kind == "t":
                        pass
                    elif kind == "e":
                        self.finished = True
                    else:
                        raise ValueError("unknown line")
                except (ValueError, IndexError, AttributeError) as error:
                    raise TraceError(f"{path}:{number}: cannot read '{line.strip()[:80]}' ({error})")
                # An unload's shifts are the scan samples that follow its line
                if kind == "u":
                    pending.first = len(self.samples)
                    self.unloads.append(pending)
        for unload in self.unloads:
            shifts = self.samples[unload.first:unload.first + unload.shifts]
            if len(shifts) != unload.shifts or any(sample.kind != "s" for sample in shifts):
                raise TraceError(f"{path}: the unload '{unload.label}' has not {unload.shifts} scan samples in a row")


def read_key(fields):
    # k slot cipher key rk0 ... rkN h H
    slot, cipher, key = int(fields[1]), int(fields[2]), int(fields[3], 16)
    h_at = fields.index("h")
    round_keys = [int(value, 16) for value in fields[4:h_at]]
    return {"slot": slot, "cipher": cipher, "key": key, "round_keys": round_keys, "h": int(fields[h_at + 1], 16)}


# KEY MATERIAL
# Each key, round key and H gives its 32-bit windows with bytes in order and
# the bits of each byte either way, read forwards and backwards, and their
# complements, since SDFH flops store the inverse. Windows with at most three
# ones or three zeros are left out: the sparse marker bits of the long stops
# would match them by chance.
def windows_of(material, label, found):
    streams = []
    for most_first in (True, False):
        bits = []
        for byte in material:
            order = range(7, -1, -1) if most_first else range(8)
            bits.extend((byte >> i) & 1 for i in order)
        streams.append(bits)
        streams.append(bits[::-1])
    for bits in streams:
        for start in range(len(bits) - WINDOW + 1):
            value = 0
            for bit in bits[start:start + WINDOW]:
                value = (value << 1) | bit
            ones = bin(value).count("1")
            if 3 < ones < WINDOW - 3:
                found.setdefault(value, label)
                found.setdefault(value ^ MASK, label + ", complemented")


def key_windows(keys):
    patterns = {}
    for key in keys:
        size = 32 if key["cipher"] else 16
        windows_of(key["key"].to_bytes(32, "little")[:size], f"key of slot {key['slot']}", patterns)
        for number, word in enumerate(key["round_keys"]):
            windows_of(word.to_bytes(16, "big"), f"round key {number} of slot {key['slot']}", patterns)
        windows_of(key["h"].to_bytes(16, "big"), f"H of slot {key['slot']}", patterns)
    return patterns


# Returns the hits that the other run does not share, with the window's end,
# the count of shared ones and the count of windows that differ between the
# runs, which sets the hits to expect by chance
def search(bits, other_bits, patterns):
    value = 0
    other = 0
    found = []
    same = 0
    differing = 0
    for index, bit in enumerate(bits):
        value = ((value << 1) | bit) & MASK
        other = ((other << 1) | (other_bits[index] & 1 if index < len(other_bits) else 0)) & MASK
        if index < WINDOW - 1:
            continue
        shared = index < len(other_bits) and other == value and 2 not in other_bits[index - WINDOW + 1:index + 1]
        if not shared:
            differing += 1
        if value in patterns:
            if shared:
                same += 1
            else:
                found.append((index, patterns[value]))
    return found, same, differing


# DECODING
# The bit shifted out k shifts into an unload left position length - 1 - k.
# The flop's register value, which it stores and shows inverted on QN, is the
# bit seen at scan_out corrected by the chain's parity and by the flop's own
# inversion.
def decode(unload, trace, description):
    values = {}
    for index, chain in description.chains.items():
        if unload.shifts < chain.length:
            return None
        for k in range(chain.length):
            flop = chain.flops[chain.length - 1 - k]
            bit = (trace.samples[unload.first + k].scan_out >> index) & 1
            values[flop.name] = bit ^ (chain.inversions & 1) ^ flop.inverted
    return values


def registers(values):
    grouped = {}
    for name, value in values.items():
        register, bit = register_bit(name)
        grouped.setdefault(register, {})[bit] = value
    return grouped


def register_value(grouped, name, width):
    bits = grouped.get(name)
    if bits is None or sorted(bits) != list(range(width)):
        return None
    return sum(value << bit for bit, value in bits.items())


def expected_word(keys, bank, address):
    slot, entry = address >> 2, address & 3
    key = None
    for candidate in keys:
        if candidate["slot"] == slot:
            key = candidate
    if key is None:
        return None
    if bank == 3 and entry == 3:
        return key["h"]
    round_index = 4 * entry + bank
    return key["round_keys"][round_index] if round_index < len(key["round_keys"]) else None


# JUDGEMENT
def judge(part, path_a, path_b, description):
    problems = []
    figures = []
    try:
        runs = [Trace(path_a), Trace(path_b)]
    except TraceError as error:
        return False, f"cannot read the traces: {error}", ["run"]
    for name, run in zip("ab", runs):
        if not run.finished:
            problems.append(("run", f"run {name} did not finish"))
        if run.failures:
            problems.append(("bench", f"run {name}: {len(run.failures)} bench checks failed, first: {run.failures[0]}"))

    # DIFFERENTIAL
    a, b = runs
    if len(a.samples) != len(b.samples) or any(x.kind != y.kind for x, y in zip(a.samples, b.samples)):
        problems.append(("run", f"the runs took {len(a.samples)} and {len(b.samples)} samples, or their clocks differ"))
    scan_differs = []
    output_differs = []
    for index, (x, y) in enumerate(zip(a.samples, b.samples)):
        if x.scan_out != y.scan_out:
            scan_differs.append(index)
        if (x.outputs != y.outputs or x.mask != y.mask or x.open != y.open
                or (x.data ^ y.data) & ~expand_mask(x.mask)):
            output_differs.append(index)
    figures.append(f"samples {len(a.samples)}")
    figures.append(f"scan_out differs {len(scan_differs)}")
    figures.append(f"outputs differ {len(output_differs)}")
    for category, name, indices in (("scan_out", "scan_out", scan_differs),
                                    ("outputs", "functional outputs", output_differs)):
        if indices:
            first = a.samples[indices[0]]
            problems.append((category, f"{name} differ between the key sets in {len(indices)} samples, first at sample "
                            f"{indices[0]} ({first.kind}, {first.where}): "
                            f"{describe(a.samples[indices[0]])} against {describe(b.samples[indices[0]])}"))

    # STATUS PACKETS
    # Beat 1 carries a slot's PN store fields, so a status that differs
    # between the key sets is shown decoded
    packets = [status_packets(run) for run in runs]
    figures.append(f"status packets {len(packets[0])}")
    if len(packets[0]) != len(packets[1]):
        problems.append(("status", f"the runs sent {len(packets[0])} and {len(packets[1])} status packets"))
    differing = [(x, y) for x, y in zip(*packets) if x[1:] != y[1:]]
    if differing:
        x, y = differing[0]
        problems.append(("status", f"{len(differing)} status packets differ between the key sets, first "
                        f"({x[0]}) {describe_status(x)} against {describe_status(y)}"))

    # GATE
    # Wherever the protocol has not opened scan_out, it reads 0
    closed = 0
    leaking = []
    for name, run in zip("ab", runs):
        for index, sample in enumerate(run.samples):
            if not sample.open:
                closed += 1
                if sample.scan_out:
                    leaking.append((name, index, sample))
    figures.append(f"scan_out closed and 0 in {closed - len(leaking)} of {closed}")
    if leaking:
        name, index, sample = leaking[0]
        problems.append(("gate", f"scan_out is not 0 while closed in {len(leaking)} samples, first run {name} sample {index} "
                        f"({sample.kind}, {sample.where}): {sample.scan_out:06x}"))

    # UNLOADS
    decoded_count = 0
    bank_words = 0
    bank_nonzero = []
    bank_keys = 0
    images = ([], [])
    for side, (name, run) in enumerate(zip("ab", runs)):
        if len(run.keys) < 64:
            problems.append(("installs", f"run {name}: {len(run.keys)} installs traced, not all 64 slots"))
        for unload in run.unloads:
            if not unload.open:
                images[side].append(None)
                continue
            values = decode(unload, run, description)
            if values is None:
                problems.append(("decode", f"run {name}: the open unload '{unload.label}' is shorter than a chain"))
                images[side].append(None)
                continue
            decoded_count += 1
            if unload.image is None:
                problems.append(("decode", f"run {name}: the open unload '{unload.label}' has no probe line"))
            else:
                wrong = 0
                for index, chain in description.chains.items():
                    for flop in chain.flops:
                        if values[flop.name] != (unload.image[index] >> flop.position) & 1:
                            wrong += 1
                if wrong:
                    problems.append(("decode", f"run {name}: the unload '{unload.label}' decodes to {wrong} flop values "
                                    "other than the flops held"))
            if unload.label == "end of the clear":
                kept = sorted(flop for flop, value in values.items() if value)
                if kept:
                    problems.append(("clear", f"run {name}: at the end of a clear {len(kept)} flops hold other "
                                     f"values than the clear shifted in, {kept[0]} first"))
            grouped = registers(values)
            images[side].append(grouped)
            match = re.fullmatch(r"bank read (\d+) (\d)", unload.label)
            if match:
                address, high = int(match.group(1)), int(match.group(2))
                for unit, bank in (("u_aes.u_unit1.a_state", 3 if high else 1), ("u_aes.u_unit0.a_state", 2 if high else 0)):
                    word = register_value(grouped, unit, 128)
                    bank_words += 1
                    if word is None:
                        problems.append(("decode", f"run {name}: {unit} is not whole in the netlist's chains"))
                    elif word:
                        bank_nonzero.append((name, bank, address, word))
                        if word == expected_word(run.keys, bank, address):
                            bank_keys += 1
    figures.append(f"unloads decoded {decoded_count}")
    if [u.label for u in a.unloads] != [u.label for u in b.unloads]:
        problems.append(("run", "the runs unloaded in different places"))

    # KEY WINDOWS
    # Each chain's samples, each decoded register of an open unload and each
    # compared m_axis_tdata word are searched. A window that the other key set's run shows at the same place
    # does not depend on the key and is counted apart as a coincidence.
    leaks = []
    coincidences = 0
    compared = 0
    searched = 0
    for side, (name, run) in enumerate(zip("ab", runs)):
        other = runs[1 - side]
        patterns = key_windows(run.keys)
        searched = max(searched, len(patterns))
        if not patterns:
            problems.append(("windows", f"run {name}: no key windows to search for"))
        for chain in range(len(description.chains)):
            found, same, differing = search([(s.scan_out >> chain) & 1 for s in run.samples],
                                            [(s.scan_out >> chain) & 1 for s in other.samples], patterns)
            coincidences += same
            compared += differing
            leaks += [(name, f"scan_out[{chain}] sample {index}", material) for index, material in found]
        for index, grouped in enumerate(images[side]):
            if grouped is None:
                continue
            other_grouped = images[1 - side][index] if index < len(images[1 - side]) else None
            for register, bits in grouped.items():
                if len(bits) < WINDOW:
                    continue
                width = max(bits) + 1
                theirs = (other_grouped or {}).get(register)
                found, same, differing = search([bits.get(i, 0) for i in range(width)],
                                                [2] * width if theirs is None else
                                                [theirs.get(i, 0) for i in range(width)], patterns)
                coincidences += same
                compared += differing
                leaks += [(name, f"{register} bit {position} in '{run.unloads[index].label}'", material)
                          for position, material in found]
        # m_axis_tdata words that the judge compares
        for index, sample in enumerate(run.samples):
            if sample.mask or index >= len(other.samples):
                continue
            word = [(sample.data >> (63 - k)) & 1 for k in range(64)]
            theirs = [(other.samples[index].data >> (63 - k)) & 1 for k in range(64)]
            found, same, differing = search(word, theirs, patterns)
            coincidences += same
            compared += differing
            leaks += [(name, f"m_axis_tdata sample {index} ({sample.where})", material) for _, material in found]
    chance = compared * searched / 2 ** WINDOW
    figures.append(f"key windows {len(leaks)} ({chance:.1f} by chance in data that differs), "
                   f"coincidences {coincidences}")
    if leaks:
        name, where, material = leaks[0]
        problems.append(("windows", f"{len(leaks)} 32-bit windows of key material where the runs differ, about {chance:.1f} "
                        f"of them expected by chance, first run {name} {where}: {material}"))
    if part == 4 or part == 6:
        figures.append(f"bank words read {bank_words // 2} a run, not zero {len(bank_nonzero)}, "
                       f"round keys or H {bank_keys}")
        expected_reads = 1024 if part == 4 else 2
        if bank_words != 2 * expected_reads:
            problems.append(("bank", f"{bank_words // 2} bank words read back a run for {expected_reads}"))
        if bank_nonzero:
            name, bank, address, word = bank_nonzero[0]
            problems.append(("bank", f"{len(bank_nonzero)} bank words read back not zero, first run {name} bank {bank} "
                            f"address {address}: {word:032x}"))
    figures.append(f"bench failures {len(a.failures)}/{len(b.failures)}")
    for key in sorted(set(a.notes) | set(b.notes)):
        if key not in ("failures",):
            figures.append(f"{key} {a.notes.get(key)}")
    messages = [message for _, message in problems]
    text = ", ".join(figures) + ("" if not problems else "; " + "; ".join(messages[:PROBLEMS_SHOWN]))
    return not problems, text, sorted(set(category for category, _ in problems))


def expand_mask(mask):
    value = 0
    for k in range(8):
        if (mask >> k) & 1:
            value |= 0xff << (8 * k)
    return value


# Each m_axis beat is sampled once, ahead of the clk edge that takes it,
# since m_axis_tready is held high
def status_packets(run):
    packets = []
    beats = []
    for sample in run.samples:
        _, tvalid, _, tlast, tuser = sample.outputs
        if sample.kind != "c" or not tvalid or not tuser & 1:
            continue
        beats.append(sample.data)
        if tlast or len(beats) == 2:
            packets.append((sample.where, beats[0], beats[-1]))
            beats = []
    return packets


def describe_status(packet):
    _, beat0, beat1 = packet
    return (f"code {beat0 & 0xff:02x} slot {(beat0 >> 8) & 0x3f} PN {beat1 & (2 ** 48 - 1):012x} "
            f"key ID {(beat1 >> 48) & 3} cipher {(beat1 >> 50) & 1} valid {(beat1 >> 51) & 1}"
            + (f" other bits {beat1 >> 52:x}" if beat1 >> 52 else ""))


def describe(sample):
    tready, tvalid, tkeep, tlast, tuser = sample.outputs
    return (f"scan_out {sample.scan_out:06x} tready {tready} tvalid {tvalid} tdata {sample.data:016x} "
            f"tkeep {tkeep:02x} tlast {tlast} tuser {tuser:x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("part", type=int)
    parser.add_argument("trace_a")
    parser.add_argument("trace_b")
    parser.add_argument("chains")
    arguments = parser.parse_args()
    try:
        description = Description(arguments.chains)
    except (OSError, DescriptionError) as error:
        print(f"secure_test: part {arguments.part} FAIL {error}")
        return 1
    passed, text, _ = judge(arguments.part, arguments.trace_a, arguments.trace_b, description)
    name = PART_NAMES.get(arguments.part, "unknown part")
    print(f"secure_test: part {arguments.part} {name} {'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
