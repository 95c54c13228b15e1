import sys
from dataclasses import dataclass, field
from pathlib import Path

PN_MAX = (1 << 48) - 1

KIND_NEW = 0
KIND_RETRY = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

OP_NOOP = 0
OP_INSTALL = 1
OP_PN_SET = 2
OP_DELETE = 3
OP_SLOT_READ = 4

CIPHER_GCMP128 = 0
CIPHER_GCMP256 = 1

CODE_SLOT_READ = 0x01
CODE_SLOT_INVALID = 0x10
CODE_PN_EXHAUSTED = 0x11
CODE_HEADER = 0x12
CODE_TLAST_EARLY = 0x20
CODE_TLAST_LATE = 0x21
CODE_TKEEP = 0x22
CODE_RESERVED_KIND = 0x30
CODE_UNKNOWN_OPCODE = 0x31
CODE_CONFIG_LENGTH = 0x32

END_OF_FILE = "f" * 20


# AES

def _gf256_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for x in range(1, 256):
        for y in range(1, 256):
            if _gf256_mul(x, y) == 1:
                inverse[x] = y
                break
    sbox = []
    for x in range(256):
        b = inverse[x]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    return sbox


SBOX = _make_sbox()
MUL2 = [_gf256_mul(x, 2) for x in range(256)]
MUL3 = [_gf256_mul(x, 3) for x in range(256)]


def expand_key(key):
    if len(key) not in (16, 32):
        raise ValueError("AES key must be 16 or 32 bytes")
    nk = len(key) // 4
    rounds = nk + 6
    words = [list(key[4 * i:4 * i + 4]) for i in range(nk)]
    rcon = 1
    for i in range(nk, 4 * (rounds + 1)):
        temp = list(words[i - 1])
        if i % nk == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _gf256_mul(rcon, 2)
        elif nk > 6 and i % nk == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - nk], temp)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(rounds + 1)]


def aes_encrypt_block(round_keys, block):
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    last = len(round_keys) - 1
    for round_index in range(1, last + 1):
        state = [SBOX[b] for b in state]
        state = [state[row + 4 * ((column + row) % 4)] for column in range(4) for row in range(4)]
        if round_index != last:
            mixed = []
            for column in range(4):
                a0, a1, a2, a3 = state[4 * column:4 * column + 4]
                mixed += [
                    MUL2[a0] ^ MUL3[a1] ^ a2 ^ a3,
                    a0 ^ MUL2[a1] ^ MUL3[a2] ^ a3,
                    a0 ^ a1 ^ MUL2[a2] ^ MUL3[a3],
                    MUL3[a0] ^ a1 ^ a2 ^ MUL2[a3],
                ]
            state = mixed
        state = [b ^ k for b, k in zip(state, round_keys[round_index])]
    return bytes(state)


# GHASH AND GCM

GCM_REDUCTION = 0xE1 << 120


def gf128_mul(x, y):
    product = 0
    v = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= v
        v = (v >> 1) ^ GCM_REDUCTION if v & 1 else v >> 1
    return product


def _blocks(data):
    for offset in range(0, len(data), 16):
        yield data[offset:offset + 16].ljust(16, b"\0")


def ghash(hash_key, aad, ciphertext):
    h = int.from_bytes(hash_key, "big")
    y = 0
    for block in list(_blocks(aad)) + list(_blocks(ciphertext)):
        y = gf128_mul(y ^ int.from_bytes(block, "big"), h)
    lengths = ((8 * len(aad)) << 64) | (8 * len(ciphertext))
    return gf128_mul(y ^ lengths, h).to_bytes(16, "big")


def inc32(block):
    counter = (int.from_bytes(block[12:], "big") + 1) & 0xFFFFFFFF
    return block[:12] + counter.to_bytes(4, "big")


class AesKey:
    def __init__(self, key):
        self.key = bytes(key)
        self.round_keys = expand_key(self.key)
        self.hash_key = self.encrypt(bytes(16))

    def encrypt(self, block):
        return aes_encrypt_block(self.round_keys, block)

    def keystream(self, j0, length):
        stream = bytearray()
        counter = j0
        while len(stream) < length:
            counter = inc32(counter)
            stream += self.encrypt(counter)
        return bytes(stream[:length])

    def gcm_encrypt(self, iv, plaintext, aad=b""):
        if len(iv) != 12:
            raise ValueError("only 96-bit IVs are used")
        j0 = iv + b"\0\0\0\1"
        ciphertext = bytes(p ^ k for p, k in zip(plaintext, self.keystream(j0, len(plaintext))))
        tag = bytes(a ^ b for a, b in zip(ghash(self.hash_key, aad, ciphertext), self.encrypt(j0)))
        return ciphertext, tag

    def gcm_decrypt(self, iv, ciphertext, aad, tag):
        j0 = iv + b"\0\0\0\1"
        expected = bytes(a ^ b for a, b in zip(ghash(self.hash_key, aad, ciphertext), self.encrypt(j0)))
        if expected != tag:
            raise ValueError("MIC mismatch")
        return bytes(c ^ k for c, k in zip(ciphertext, self.keystream(j0, len(ciphertext))))


# MAC HEADER

def frame_type(mpdu):
    return (mpdu[0] >> 2) & 3


def is_qos_data(mpdu):
    return frame_type(mpdu) == 2 and bool(mpdu[0] & 0x80)


def has_a4(mpdu):
    return frame_type(mpdu) == 2 and (mpdu[1] & 3) == 3


def header_length(mpdu):
    order = bool(mpdu[1] & 0x80)
    if frame_type(mpdu) == 0:
        return 24 + (4 if order else 0)
    if frame_type(mpdu) != 2:
        return None
    length = 24
    if has_a4(mpdu):
        length += 6
    if is_qos_data(mpdu):
        length += 2
        if order:
            length += 4
    return length


def build_aad(mpdu):
    data = frame_type(mpdu) == 2
    qos = is_qos_data(mpdu)
    fc0 = mpdu[0] & 0x8F if data else mpdu[0]
    fc1 = (mpdu[1] & 0xC7) | 0x40
    if qos:
        fc1 &= 0x7F
    aad = bytes([fc0, fc1]) + bytes(mpdu[4:22]) + bytes([mpdu[22] & 0x0F, 0])
    if has_a4(mpdu):
        aad += bytes(mpdu[24:30])
    if qos:
        qc_offset = 30 if has_a4(mpdu) else 24
        aad += bytes([mpdu[qc_offset] & 0x0F, 0])
    return aad


def build_nonce(mpdu, pn):
    return bytes(mpdu[10:16]) + pn.to_bytes(6, "big")


def gcmp_header(pn, key_id):
    pn_bytes = pn.to_bytes(6, "little")
    return bytes([pn_bytes[0], pn_bytes[1], 0, 0x20 | (key_id << 6)]) + pn_bytes[2:]


def encapsulate(key, key_id, pn, mpdu):
    mpdu = bytes(mpdu)
    length = header_length(mpdu)
    header = bytearray(mpdu[:length])
    header[1] |= 0x40
    ciphertext, mic = key.gcm_encrypt(build_nonce(mpdu, pn), mpdu[length:], build_aad(mpdu))
    return bytes(header) + gcmp_header(pn, key_id) + ciphertext + mic


def decapsulate(key, frame):
    frame = bytes(frame)
    length = header_length(frame)
    header = frame[:length]
    gcmp = frame[length:length + 8]
    if gcmp[2] != 0 or not gcmp[3] & 0x20:
        raise ValueError("not a GCMP header")
    key_id = gcmp[3] >> 6
    pn = int.from_bytes(gcmp[0:2] + gcmp[4:8], "little")
    payload = key.gcm_decrypt(build_nonce(header, pn), frame[length + 8:-16], build_aad(header), frame[-16:])
    return pn, key_id, header + payload


def make_header(kind="qos", to_ds=False, from_ds=False, order=False, retry=False,
                addr1=b"\x02\0\0\0\0\x01", addr2=b"\x02\0\0\0\0\x02", addr3=b"\x02\0\0\0\0\x03",
                addr4=b"\x02\0\0\0\0\x04", sequence=0, fragment=0, tid=0, subtype=None):
    if kind == "management":
        fc0 = (subtype if subtype is not None else 0xD) << 4
    elif kind == "data":
        fc0 = 0x08 | ((subtype if subtype is not None else 0) << 4)
    elif kind == "qos":
        fc0 = 0x08 | ((subtype if subtype is not None else 8) << 4)
    else:
        raise ValueError(kind)
    fc1 = (1 if to_ds else 0) | (2 if from_ds else 0) | (8 if retry else 0) | (0x80 if order else 0)
    sequence_control = ((sequence & 0xFFF) << 4) | (fragment & 0xF)
    header = bytes([fc0, fc1, 0x2C, 0x00]) + addr1 + addr2 + addr3 + sequence_control.to_bytes(2, "little")
    if kind != "management" and to_ds and from_ds:
        header += addr4
    if kind == "qos":
        header += bytes([tid & 0xF, 0])
        if order:
            header += bytes([0x00, 0x00, 0x00, 0x00])
    elif kind == "management" and order:
        header += bytes(4)
    return header


# INGRESS PACKETS

def beat_bytes(data):
    return [(int.from_bytes(data[offset:offset + 8].ljust(8, b"\0"), "little"), 0xFF, False)
            for offset in range(0, len(data), 8)]


def descriptor(kind, slot=0, tid=0, first=False, last=False, length=0, opcode=0):
    return ((kind & 3) | ((slot & 0x3F) << 2) | ((tid & 0xF) << 8) | (int(first) << 12)
            | (int(last) << 13) | ((length & 0x3FFF) << 16) | ((opcode & 0xF) << 32))


def finish_packet(beats, last_lanes=8):
    data, _, _ = beats[-1]
    beats[-1] = (data, (1 << last_lanes) - 1, True)
    return beats


def mpdu_packet(mpdu, slot, tid=0, first=True, last=True, retry_pn=None):
    kind = KIND_NEW if retry_pn is None else KIND_RETRY
    beats = [(descriptor(kind, slot, tid, first, last, len(mpdu)), 0xFF, False),
             (retry_pn or 0, 0xFF, False)] + beat_bytes(mpdu)
    return finish_packet(beats, (len(mpdu) - 1) % 8 + 1)


def install_packet(slot, cipher, key_id, key):
    beats = [(descriptor(KIND_CONFIG, slot, opcode=OP_INSTALL), 0xFF, False),
             ((cipher & 1) | ((key_id & 3) << 1), 0xFF, False)] + beat_bytes(key)
    return finish_packet(beats)


def pn_set_packet(slot, pn):
    return finish_packet([(descriptor(KIND_CONFIG, slot, opcode=OP_PN_SET), 0xFF, False), (pn & PN_MAX, 0xFF, False)])


def config_packet(slot, opcode):
    return finish_packet([(descriptor(KIND_CONFIG, slot, opcode=opcode), 0xFF, False)])


def noop_packet():
    return config_packet(0, OP_NOOP)


# BLOCK

@dataclass
class Slot:
    valid: bool = False
    cipher: int | None = None
    key_id: int | None = None
    counter: int | None = None
    key: AesKey | None = None


@dataclass
class MpduOut:
    data: bytes
    first: bool
    last: bool
    abort: bool


@dataclass
class Status:
    code: int
    slot: int
    tid: int = 0
    opcode: int = 0
    lost: int = 0
    pn: int | None = 0
    key_id: int | None = 0
    cipher: int | None = 0
    valid: bool = False


@dataclass
class TxSec:
    slots: list = field(default_factory=lambda: [Slot() for _ in range(64)])
    discarding: bool = True
    packet: list = field(default_factory=list)

    def reset(self):
        self.slots = [Slot() for _ in range(64)]
        self.discarding = True
        self.packet = []

    def push(self, tdata, tkeep, tlast):
        if self.discarding:
            self.discarding = not tlast
            return []
        self.packet.append((tdata, tkeep))
        if not tlast:
            return []
        packet, self.packet = self.packet, []
        kind = packet[0][0] & 3
        if kind in (KIND_NEW, KIND_RETRY):
            return self._mpdu(packet)
        if kind == KIND_CONFIG:
            return self._config(packet)
        return [Status(CODE_RESERVED_KIND, (packet[0][0] >> 2) & 0x3F, opcode=(packet[0][0] >> 32) & 0xF)]

    def run(self, beats):
        events = []
        for tdata, tkeep, tlast in beats:
            events += self.push(tdata, tkeep, tlast)
        return events

    def _mpdu(self, packet):
        word = packet[0][0]
        kind = word & 3
        slot_index = (word >> 2) & 0x3F
        tid = (word >> 8) & 0xF
        first = bool(word >> 12 & 1)
        last = bool(word >> 13 & 1)
        length = (word >> 16) & 0x3FFF
        slot = self.slots[slot_index]

        # length, padding and cut
        expected_beats = 2 + (length + 7) // 8
        tlast_beat = len(packet) - 1
        retry_pn = packet[1][0] & PN_MAX if len(packet) > 1 else 0
        received = b"".join(data.to_bytes(8, "little") for data, _ in packet[2:expected_beats])
        real_bytes = min(len(received), length)
        mpdu = received[:real_bytes].ljust(length, b"\0")
        abort_code = None
        if tlast_beat < expected_beats - 1:
            abort_code = CODE_TLAST_EARLY
        elif tlast_beat > expected_beats - 1:
            abort_code = CODE_TLAST_LATE
        elif length and packet[-1][1] != (1 << ((length - 1) % 8 + 1)) - 1:
            abort_code = CODE_TKEEP

        # drop checks
        drop_code = None
        pn = 0
        length_needed = header_length(mpdu) if length >= 2 else None
        if length_needed is None or length < max(24, length_needed):
            drop_code = CODE_HEADER
        elif not slot.valid:
            drop_code = CODE_SLOT_INVALID
        elif kind == KIND_RETRY:
            pn = retry_pn
        elif slot.counter == PN_MAX:
            drop_code = CODE_PN_EXHAUSTED
            pn = slot.counter
        else:
            slot.counter += 1
            pn = slot.counter

        if drop_code is not None:
            output = MpduOut(bytes(length + 24), first, last, True)
            status = Status(drop_code, slot_index, tid, pn=pn, key_id=slot.key_id, cipher=slot.cipher, valid=slot.valid)
            return [output, status]

        frame = bytearray(encapsulate(slot.key, slot.key_id, pn, mpdu))
        if abort_code is None:
            return [MpduOut(bytes(frame), first, last, False)]

        # aborted: padding and MIC go out as zeros
        header_bytes = header_length(mpdu)
        for position in range(real_bytes, length):
            frame[position if position < header_bytes else position + 8] = 0
        frame[-16:] = bytes(16)
        status = Status(abort_code, slot_index, tid, pn=pn, key_id=slot.key_id, cipher=slot.cipher, valid=True)
        return [MpduOut(bytes(frame), first, last, True), status]

    def _config(self, packet):
        word = packet[0][0]
        slot_index = (word >> 2) & 0x3F
        opcode = (word >> 32) & 0xF
        slot = self.slots[slot_index]
        if opcode > OP_SLOT_READ:
            return [Status(CODE_UNKNOWN_OPCODE, slot_index, opcode=opcode)]
        if opcode == OP_INSTALL:
            expected_beats = 6 if len(packet) > 1 and packet[1][0] & 1 else 4
        else:
            expected_beats = 2 if opcode == OP_PN_SET else 1
        if len(packet) != expected_beats:
            return [Status(CODE_CONFIG_LENGTH, slot_index, opcode=opcode)]

        if opcode == OP_INSTALL:
            setting = packet[1][0]
            key = b"".join(data.to_bytes(8, "little") for data, _ in packet[2:])
            slot.key = AesKey(key)
            slot.cipher = setting & 1
            slot.key_id = (setting >> 1) & 3
            slot.counter = 0
            slot.valid = True
        elif opcode == OP_PN_SET:
            slot.counter = packet[1][0] & PN_MAX
        elif opcode == OP_DELETE:
            slot.valid = False
        elif opcode == OP_SLOT_READ:
            return [Status(CODE_SLOT_READ, slot_index, opcode=opcode, pn=slot.counter, key_id=slot.key_id,
                           cipher=slot.cipher, valid=slot.valid)]
        return []


# EGRESS BEATS

def mpdu_out_beats(output):
    beats = []
    data = output.data
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        final = offset + 8 >= len(data)
        user = 0
        if offset == 0 and output.first:
            user |= 2
        if final and output.last:
            user |= 4
        if final and output.abort:
            user |= 8
        beats.append((int.from_bytes(chunk.ljust(8, b"\0"), "little"), (1 << len(chunk)) - 1, final, user))
    return beats


def status_out_beats(status):
    if None in (status.pn, status.key_id, status.cipher):
        raise ValueError(f"status 0x{status.code:02x} of slot {status.slot} reads a field that reset left unknown")
    word0 = status.code | (status.slot << 8) | (status.tid << 16) | (status.opcode << 20) | (min(status.lost, 255) << 24)
    word1 = status.pn | (status.key_id << 48) | (status.cipher << 50) | (int(status.valid) << 51)
    return [(word0, 0xFF, False, 1), (word1, 0xFF, True, 1)]


def egress_beats(events):
    beats = []
    waiting = []
    ppdu_open = False
    for event in events:
        if isinstance(event, Status):
            waiting.append(event)
        else:
            ppdu_open = (ppdu_open or event.first) and not event.last
            beats += mpdu_out_beats(event)
        if not ppdu_open:
            for status in waiting:
                beats += status_out_beats(status)
            waiting = []
    return beats


# HEX FILES

def input_line(beat):
    tdata, tkeep, tlast = beat
    return f"{(int(tlast) << 72) | (tkeep << 64) | tdata:020x}"


def output_line(beat):
    tdata, tkeep, tlast, tuser = beat
    return f"{(int(tlast) << 76) | (tuser << 72) | (tkeep << 64) | tdata:020x}"


def input_text(beats):
    return "".join(input_line(beat) + "\n" for beat in beats) + END_OF_FILE + "\n"


def output_text(beats):
    return "".join(output_line(beat) + "\n" for beat in beats) + END_OF_FILE + "\n"


def read_input_hex(path):
    beats = []
    for line in Path(path).read_text().split():
        if line.lower() == END_OF_FILE:
            break
        value = int(line, 16)
        beats.append((value & ((1 << 64) - 1), (value >> 64) & 0xFF, bool(value >> 72 & 1)))
    return beats


def main(arguments):
    if len(arguments) != 2:
        print("usage: txsec_model.py INPUT.hex OUTPUT.hex", file=sys.stderr)
        return 2
    block = TxSec()
    events = block.run(read_input_hex(arguments[0]))
    Path(arguments[1]).write_text(output_text(egress_beats(events)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
