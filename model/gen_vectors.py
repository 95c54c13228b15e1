import argparse
import random
import sys
from pathlib import Path

import txsec_model as model

SEED = 20250
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
INPUT_FILE = "vectors_in.hex"
OUTPUT_FILE = "vectors_out.hex"
BEAT_LIMIT = 3000

SLOT_128 = 5
SLOT_256 = 42

HEADER_KINDS = [
    dict(kind="management"),
    dict(kind="management", order=True),
    dict(kind="data"),
    dict(kind="data", to_ds=True, from_ds=True),
    dict(kind="qos"),
    dict(kind="qos", order=True),
    dict(kind="qos", to_ds=True, from_ds=True),
    dict(kind="qos", to_ds=True, from_ds=True, order=True),
]

PAYLOAD_LENGTHS = [0, 1, 15, 16, 17, 7, 8, 9, 31, 32, 33, 64, 200, 377, 2, 24]


class Stream:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.beats = []
        self.counters = {}
        self.sequences = {}
        self.stations = [bytes([0x02]) + self.random.randbytes(5) for _ in range(4)]

    def add(self, packet):
        self.beats += packet

    def mpdu(self, slot, tid, header_kind, payload_length, first=True, last=True):
        sequence = self.sequences.get(tid, self.random.randrange(4096))
        self.sequences[tid] = (sequence + 1) % 4096
        header = model.make_header(**header_kind, addr1=self.stations[0], addr2=self.stations[1],
                                   addr3=self.stations[2], addr4=self.stations[3], sequence=sequence, tid=tid)
        mpdu = header + self.random.randbytes(payload_length)
        self.add(model.mpdu_packet(mpdu, slot, tid, first, last))
        self.counters[slot] = self.counters.get(slot, 0) + 1
        return mpdu, self.counters[slot]


def input_beats(seed=SEED):
    stream = Stream(seed)

    # keys
    stream.add(model.noop_packet())
    stream.add(model.install_packet(SLOT_128, model.CIPHER_GCMP128, 1, stream.random.randbytes(16)))
    stream.add(model.install_packet(SLOT_256, model.CIPHER_GCMP256, 2, stream.random.randbytes(32)))

    # header kinds and payload lengths
    sent = []
    for index, payload_length in enumerate(PAYLOAD_LENGTHS):
        slot = SLOT_128 if index % 2 == 0 else SLOT_256
        header_kind = HEADER_KINDS[index % len(HEADER_KINDS)]
        sent.append((slot, stream.mpdu(slot, index % 8, header_kind, payload_length)))

    # one PPDU of three MPDUs
    stream.mpdu(SLOT_256, 6, HEADER_KINDS[4], 100, first=True, last=False)
    stream.mpdu(SLOT_256, 6, HEADER_KINDS[4], 48, first=False, last=False)
    stream.mpdu(SLOT_256, 6, HEADER_KINDS[4], 250, first=False, last=True)

    # retry of an earlier MPDU with the Retry bit set
    slot, (mpdu, pn) = sent[4]
    retried = bytearray(mpdu)
    retried[1] |= 0x08
    stream.add(model.mpdu_packet(bytes(retried), slot, 4, retry_pn=pn))

    # slot read right behind a PN set, then the last PN and exhaustion
    stream.add(model.pn_set_packet(SLOT_128, model.PN_MAX - 1))
    stream.add(model.config_packet(SLOT_128, model.OP_SLOT_READ))
    stream.mpdu(SLOT_128, 2, HEADER_KINDS[4], 40)
    stream.mpdu(SLOT_128, 2, HEADER_KINDS[4], 40)

    # new key right behind an MPDU of the same slot
    stream.mpdu(SLOT_256, 1, HEADER_KINDS[6], 640)
    stream.add(model.install_packet(SLOT_256, model.CIPHER_GCMP256, 3, stream.random.randbytes(32)))
    stream.mpdu(SLOT_256, 3, HEADER_KINDS[2], 96)
    return stream.beats


def generate(seed=SEED):
    beats = input_beats(seed)
    events = model.TxSec().run(beats)
    output = model.egress_beats(events)
    if max(len(beats), len(output)) > BEAT_LIMIT:
        raise ValueError(f"vector stream too long: {len(beats)} in, {len(output)} out")
    return {INPUT_FILE: model.input_text(beats), OUTPUT_FILE: model.output_text(output)}


def check(directory=CASES):
    mismatches = []
    for name, text in generate().items():
        path = Path(directory) / name
        if not path.exists() or path.read_text() != text:
            mismatches.append(str(path))
    return mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    parser.add_argument("--directory", type=Path, default=CASES)
    arguments = parser.parse_args()

    if arguments.check:
        mismatches = check(arguments.directory)
        for path in mismatches:
            print(f"differs from its generator: {path}")
        return 1 if mismatches else 0

    arguments.directory.mkdir(parents=True, exist_ok=True)
    for name, text in generate().items():
        (arguments.directory / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
