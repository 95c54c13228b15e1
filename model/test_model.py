import pytest

import gen_vectors
import txsec_model as model
from txsec_model import AesKey, MpduOut, Status, TxSec

h = bytes.fromhex


# AES KNOWN ANSWERS
# FIPS-197, Advanced Encryption Standard, Appendix C (example vectors), C.1 and C.3

FIPS_PLAINTEXT = h("00112233445566778899aabbccddeeff")


def test_aes128_fips197():
    key = AesKey(h("000102030405060708090a0b0c0d0e0f"))
    assert key.encrypt(FIPS_PLAINTEXT) == h("69c4e0d86a7b0430d8cdb78070b4c55a")


def test_aes256_fips197():
    key = AesKey(h("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f"))
    assert key.encrypt(FIPS_PLAINTEXT) == h("8ea2b7ca516745bfeafc49904b496089")


# GCM KNOWN ANSWERS
# McGrew and Viega, The Galois/Counter Mode of Operation (GCM), Appendix B (test vectors),
# test cases 2, 3, 4 (AES-128) and 14, 15 (AES-256)

GCM_KEY = h("feffe9928665731c6d6a8f9467308308")
GCM_IV = h("cafebabefacedbaddecaf888")
GCM_PLAINTEXT = h(
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
GCM_AAD = h("feedfacedeadbeeffeedfacedeadbeefabaddad2")

GCM_CASES = {
    2: (bytes(16), bytes(12), bytes(16), b"",
        "66e94bd4ef8a2c3b884cfa59ca342b2e",
        "0388dace60b6a392f328c2b971b2fe78",
        "ab6e47d42cec13bdf53a67b21257bddf"),
    3: (GCM_KEY, GCM_IV, GCM_PLAINTEXT, b"",
        "b83b533708bf535d0aa6e52980d53b78",
        "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
        "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985",
        "4d5c2af327cd64a62cf35abd2ba6fab4"),
    4: (GCM_KEY, GCM_IV, GCM_PLAINTEXT[:60], GCM_AAD,
        "b83b533708bf535d0aa6e52980d53b78",
        "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
        "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091",
        "5bc94fbc3221a5db94fae95ae7121a47"),
    14: (bytes(32), bytes(12), bytes(16), b"",
         "dc95c078a2408989ad48a21492842087",
         "cea7403d4d606b6e074ec5d3baf39d18",
         "d0d1c8a799996bf0265b98b5d48ab919"),
    15: (GCM_KEY + GCM_KEY, GCM_IV, GCM_PLAINTEXT, b"",
         "acbef20579b4b8ebce889bac8732dad7",
         "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
         "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad",
         "b094dac5d93471bdec1a502270e3cc6c"),
}


@pytest.mark.parametrize("case", sorted(GCM_CASES))
def test_gcm_mcgrew_viega(case):
    key_bytes, iv, plaintext, aad, hash_key, ciphertext, tag = GCM_CASES[case]
    key = AesKey(key_bytes)
    assert key.hash_key == h(hash_key)
    assert key.gcm_encrypt(iv, plaintext, aad) == (h(ciphertext), h(tag))
    assert key.gcm_decrypt(iv, h(ciphertext), aad, h(tag)) == plaintext


# MAC HEADER

@pytest.mark.parametrize("arguments, length", [
    (dict(kind="management"), 24),
    (dict(kind="management", order=True), 28),
    (dict(kind="management", to_ds=True, from_ds=True), 24),
    (dict(kind="data"), 24),
    (dict(kind="data", order=True), 24),
    (dict(kind="data", to_ds=True, from_ds=True), 30),
    (dict(kind="qos"), 26),
    (dict(kind="qos", order=True), 30),
    (dict(kind="qos", to_ds=True, from_ds=True), 32),
    (dict(kind="qos", to_ds=True, from_ds=True, order=True), 36),
])
def test_header_length(arguments, length):
    header = model.make_header(**arguments)
    assert len(header) == length
    assert model.header_length(header) == length


def test_control_and_extension_frames_have_no_header():
    assert model.header_length(bytes([0x04, 0x00]) + bytes(22)) is None
    assert model.header_length(bytes([0x0C, 0x00]) + bytes(22)) is None


def test_aad_masks_mutable_fields():
    header = bytearray(model.make_header(kind="qos", to_ds=True, from_ds=True, order=True,
                                         sequence=0xABC, fragment=5, tid=6))
    header[0] |= 0x70
    header[1] |= 0x38
    header[31] = 0xFF
    header[30] |= 0xF0
    aad = model.build_aad(bytes(header))
    assert len(aad) == 30
    assert aad[0] == header[0] & 0x8F
    assert aad[1] == 0x43
    assert aad[2:20] == header[4:22]
    assert aad[20:22] == bytes([0x05, 0x00])
    assert aad[22:28] == header[24:30]
    assert aad[28:30] == bytes([0x06, 0x00])


def test_aad_keeps_order_bit_outside_qos_data():
    header = model.make_header(kind="management", order=True)
    aad = model.build_aad(header)
    assert len(aad) == 22
    assert aad[0] == header[0]
    assert aad[1] == 0xC0


@pytest.mark.parametrize("arguments, length", [
    (dict(kind="data"), 22), (dict(kind="qos"), 24),
    (dict(kind="data", to_ds=True, from_ds=True), 28), (dict(kind="qos", to_ds=True, from_ds=True), 30),
])
def test_aad_length(arguments, length):
    assert len(model.build_aad(model.make_header(**arguments))) == length


# ENCAPSULATION

def test_gcmp_frame_fields_and_round_trip():
    key = AesKey(bytes(range(32)))
    header = model.make_header(kind="qos", to_ds=True, from_ds=True, tid=3, sequence=77)
    payload = bytes(range(100))
    mpdu = header + payload
    pn = 0x0A0B0C0D0E0F
    frame = model.encapsulate(key, 2, pn, mpdu)

    assert len(frame) == len(mpdu) + 24
    assert frame[0] == mpdu[0]
    assert frame[1] == mpdu[1] | 0x40
    assert frame[2:32] == mpdu[2:32]
    assert frame[32:40] == bytes([0x0F, 0x0E, 0x00, 0xA0, 0x0D, 0x0C, 0x0B, 0x0A])
    assert frame[40:140] != payload

    nonce = model.build_nonce(mpdu, pn)
    assert nonce == mpdu[10:16] + bytes([0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F])

    received_pn, key_id, plaintext = model.decapsulate(key, frame)
    assert (received_pn, key_id) == (pn, 2)
    assert plaintext == frame[:32] + payload

    tampered = bytearray(frame)
    tampered[4] ^= 1
    with pytest.raises(ValueError):
        model.decapsulate(key, bytes(tampered))


def test_retry_bit_does_not_change_ciphertext_or_mic():
    key = AesKey(bytes(16))
    first = model.make_header(kind="qos", sequence=9) + b"payload"
    again = model.make_header(kind="qos", sequence=9, retry=True) + b"payload"
    frame_first = model.encapsulate(key, 0, 5, first)
    frame_again = model.encapsulate(key, 0, 5, again)
    assert frame_first[2:] == frame_again[2:]
    assert frame_again[1] == 0x48


@pytest.mark.parametrize("payload_length", [0, 1, 15, 16, 17, 300])
def test_payload_lengths_round_trip(payload_length):
    key = AesKey(bytes(range(16)))
    mpdu = model.make_header(kind="data") + bytes(range(payload_length % 256)) * (payload_length // 256 + 1)
    mpdu = mpdu[:24 + payload_length]
    frame = model.encapsulate(key, 1, 1, mpdu)
    assert len(frame) == len(mpdu) + 24
    assert model.decapsulate(key, frame)[2][24:] == mpdu[24:]


# BLOCK MODEL

KEY128 = bytes(range(0x10, 0x20))
KEY256 = bytes(range(0x40, 0x60))


def started(*packets):
    block = TxSec()
    block.run(model.noop_packet())
    events = []
    for packet in packets:
        events += block.run(packet)
    return block, events


def mpdus(events):
    return [event for event in events if isinstance(event, MpduOut)]


def statuses(events):
    return [event for event in events if isinstance(event, Status)]


def sample_mpdu(payload_length=40, **arguments):
    return model.make_header(kind="qos", **arguments) + bytes((7 * i) & 0xFF for i in range(payload_length))


def test_reset_discards_through_first_tlast():
    block = TxSec()
    mpdu = sample_mpdu()
    events = block.run(model.install_packet(1, 0, 0, KEY128) + model.mpdu_packet(mpdu, 1))
    assert [(s.code, s.valid) for s in statuses(events)] == [(0x10, False)]
    assert mpdus(events)[0].data == bytes(len(mpdu) + 24)


def test_new_mpdus_count_up_and_retry_keeps_counter():
    mpdu = sample_mpdu()
    block, events = started(
        model.install_packet(5, 1, 3, KEY256),
        model.mpdu_packet(mpdu, 5),
        model.mpdu_packet(mpdu, 5),
        model.mpdu_packet(mpdu, 5, retry_pn=0x123456789A),
        model.mpdu_packet(mpdu, 5),
        model.config_packet(5, model.OP_SLOT_READ),
    )
    key = AesKey(KEY256)
    pns = [model.decapsulate(key, output.data)[0] for output in mpdus(events)]
    assert pns == [1, 2, 0x123456789A, 3]
    assert all(model.decapsulate(key, output.data)[1] == 3 for output in mpdus(events))
    read = statuses(events)[0]
    assert (read.code, read.slot, read.opcode, read.pn, read.key_id, read.cipher, read.valid) == (
        0x01, 5, 4, 3, 3, 1, True)


def test_pn_set_and_exhaustion():
    mpdu = sample_mpdu()
    block, events = started(
        model.install_packet(2, 0, 1, KEY128),
        model.pn_set_packet(2, model.PN_MAX - 1),
        model.mpdu_packet(mpdu, 2, tid=4),
        model.mpdu_packet(mpdu, 2, tid=4),
        model.mpdu_packet(mpdu, 2, retry_pn=7),
    )
    outputs = mpdus(events)
    assert model.decapsulate(AesKey(KEY128), outputs[0].data)[0] == model.PN_MAX
    assert outputs[1].data == bytes(len(mpdu) + 24) and outputs[1].abort
    assert model.decapsulate(AesKey(KEY128), outputs[2].data)[0] == 7
    drop = statuses(events)[0]
    assert (drop.code, drop.slot, drop.tid, drop.pn, drop.key_id, drop.cipher, drop.valid) == (
        0x11, 2, 4, model.PN_MAX, 1, 0, True)
    assert block.slots[2].counter == model.PN_MAX


def test_pn_set_keeps_flags_and_next_pn_follows():
    mpdu = sample_mpdu()
    block, events = started(
        model.install_packet(9, 1, 2, KEY256),
        model.pn_set_packet(9, 1000),
        model.mpdu_packet(mpdu, 9),
    )
    assert model.decapsulate(AesKey(KEY256), mpdus(events)[0].data)[:2] == (1001, 2)


def test_install_between_mpdus_switches_key():
    mpdu = sample_mpdu()
    block, events = started(
        model.install_packet(3, 0, 0, KEY128),
        model.mpdu_packet(mpdu, 3),
        model.install_packet(3, 1, 1, KEY256),
        model.mpdu_packet(mpdu, 3),
    )
    old, new = mpdus(events)
    assert model.decapsulate(AesKey(KEY128), old.data)[:2] == (1, 0)
    assert model.decapsulate(AesKey(KEY256), new.data)[:2] == (1, 1)


def test_delete_drops_later_mpdus():
    mpdu = sample_mpdu()
    block, events = started(
        model.install_packet(4, 0, 2, KEY128),
        model.mpdu_packet(mpdu, 4),
        model.config_packet(4, model.OP_DELETE),
        model.mpdu_packet(mpdu, 4, tid=1),
        model.mpdu_packet(mpdu, 4, retry_pn=1),
    )
    outputs = mpdus(events)
    assert not outputs[0].abort
    assert outputs[1].data == bytes(len(mpdu) + 24) and outputs[1].abort
    assert [(s.code, s.tid, s.pn, s.key_id, s.valid) for s in statuses(events)] == [
        (0x10, 1, 0, 2, False), (0x10, 0, 0, 2, False)]


def test_header_drops_come_first():
    control = bytes([0x04, 0x00]) + bytes(30)
    short = model.make_header(kind="qos")[:25]
    block, events = started(
        model.mpdu_packet(control, 7),
        model.install_packet(7, 0, 0, KEY128),
        model.mpdu_packet(short, 7),
    )
    assert [output.data for output in mpdus(events)] == [bytes(56), bytes(49)]
    assert [(s.code, s.pn) for s in statuses(events)] == [(0x12, 0), (0x12, 0)]


def test_tlast_early_pads_with_zeros():
    mpdu = sample_mpdu(payload_length=40)
    packet = model.mpdu_packet(mpdu, 1)
    cut = model.finish_packet(packet[:6])
    block, events = started(model.install_packet(1, 0, 0, KEY128), cut)
    output = mpdus(events)[0]
    padded = mpdu[:32] + bytes(len(mpdu) - 32)
    good = model.encapsulate(AesKey(KEY128), 0, 1, padded)
    assert output.abort
    assert output.data[:40] == good[:40]
    assert output.data[40:] == bytes(len(good) - 40)
    assert statuses(events)[0].code == 0x20 and statuses(events)[0].pn == 1


def test_tlast_late_cuts_and_aborts():
    mpdu = sample_mpdu(payload_length=40)
    packet = model.mpdu_packet(mpdu, 1)
    late = packet[:-1] + [(packet[-1][0], 0xFF, False), (0xFFFF, 0xFF, False), (0xFFFF, 0x01, True)]
    block, events = started(model.install_packet(1, 0, 0, KEY128), late)
    good = model.encapsulate(AesKey(KEY128), 0, 1, mpdu)
    output = mpdus(events)[0]
    assert output.abort and output.data[:-16] == good[:-16] and output.data[-16:] == bytes(16)
    assert statuses(events)[0].code == 0x21


def test_wrong_tkeep_aborts():
    mpdu = sample_mpdu(payload_length=41)
    packet = model.mpdu_packet(mpdu, 1)
    packet[-1] = (packet[-1][0], 0xFF, True)
    block, events = started(model.install_packet(1, 0, 0, KEY128), packet)
    good = model.encapsulate(AesKey(KEY128), 0, 1, mpdu)
    assert mpdus(events)[0].data[:-16] == good[:-16]
    assert statuses(events)[0].code == 0x22


def test_configuration_errors():
    install = model.install_packet(6, 1, 0, KEY256)
    block, events = started(
        model.finish_packet(install[:4]),
        model.finish_packet(model.pn_set_packet(6, 5)[:1]),
        model.config_packet(6, 9),
        model.finish_packet([(model.descriptor(3, 6), 0xFF, False)]),
        model.config_packet(6, model.OP_SLOT_READ),
    )
    assert [(s.code, s.slot, s.opcode) for s in statuses(events)] == [
        (0x32, 6, 1), (0x32, 6, 2), (0x31, 6, 9), (0x30, 6, 0), (0x01, 6, 4)]
    with pytest.raises(ValueError):
        model.status_out_beats(statuses(events)[-1])


# EGRESS

def test_egress_beats_of_an_mpdu():
    output = MpduOut(bytes(range(45)), True, True, False)
    beats = model.mpdu_out_beats(output)
    assert len(beats) == 6
    assert beats[0][3] == 2 and beats[0][1] == 0xFF and not beats[0][2]
    assert beats[-1][1:] == (0x1F, True, 4)


def test_status_waits_for_ppdu_end():
    mpdu = sample_mpdu()
    block, events = started(
        model.install_packet(1, 0, 0, KEY128),
        model.mpdu_packet(mpdu, 1, first=True, last=False),
        model.config_packet(1, model.OP_SLOT_READ),
        model.mpdu_packet(mpdu, 1, first=False, last=True),
    )
    beats = model.egress_beats(events)
    assert [beat[3] & 1 for beat in beats[-2:]] == [1, 1]
    assert beats[-3][3] == 4
    assert (beats[-1][0] & model.PN_MAX) == 1


def test_committed_vectors_match_generator():
    assert gen_vectors.check() == []
