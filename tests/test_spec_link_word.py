import random

import pytest

from bfmodel import framer, slice as slice_model


def parity(value):
    return bin(value).count("1") & 1


def bits(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def covered_by_bit33(word):
    return (bits(word, 31, 16) << 1) | bits(word, 33, 33)


def covered_by_bit32(word):
    return (bits(word, 39, 34) << 17) | (bits(word, 32, 32) << 16) | bits(word, 15, 0)


def framer_word(kind, stream, start, end, flag, payload):
    return framer.link_word(kind, stream, start, end, flag, payload)


def slice_word(kind, stream, start, end, flag, payload):
    return slice_model.link_word(kind, payload, stream=stream, first=bool(start), last=bool(end), flag=bool(flag))


PACKERS = [framer_word, slice_word]
IDS = ["framer", "slice"]


def cases():
    rng = random.Random(7)
    out = [(0, 0, 0, 0, 0, 0), (3, 1, 1, 1, 1, 0xFFFFFFFF), (2, 0, 0, 0, 0, 0x00010000), (2, 1, 0, 0, 1, 0x00000001)]
    for _ in range(300):
        out.append((rng.randrange(1, 4), rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.randrange(2),
                    rng.getrandbits(32)))
    return out


# FIELD LAYOUT

@pytest.mark.parametrize("pack", PACKERS, ids=IDS)
def test_link_word_fields_sit_at_specified_bits(pack):
    for kind, stream, start, end, flag, payload in cases():
        word = pack(kind, stream, start, end, flag, payload)
        assert word >> 40 == 0
        assert bits(word, 39, 38) == kind
        assert bits(word, 37, 37) == stream
        assert bits(word, 36, 36) == start
        assert bits(word, 35, 35) == end
        assert bits(word, 34, 34) == flag
        assert bits(word, 31, 0) == payload


@pytest.mark.parametrize("pack", PACKERS, ids=IDS)
def test_link_word_bit33_is_even_parity_over_bits_33_and_31_to_16(pack):
    for case in cases():
        word = pack(*case)
        assert parity(covered_by_bit33(word)) == 0, hex(word)


@pytest.mark.parametrize("pack", PACKERS, ids=IDS)
def test_link_word_bit32_is_even_parity_over_bits_39_to_34_32_and_15_to_0(pack):
    for case in cases():
        word = pack(*case)
        assert parity(covered_by_bit32(word)) == 0, hex(word)


@pytest.mark.parametrize("pack", PACKERS, ids=IDS)
def test_link_word_parity_bits_follow_a_single_flipped_covered_bit(pack):
    base = (2, 1, 0, 0, 0, 0x12345678)
    reference = pack(*base)
    flipped = pack(2, 1, 0, 0, 0, 0x12345678 ^ (1 << 20))
    assert bits(flipped, 33, 33) != bits(reference, 33, 33)
    assert bits(flipped, 32, 32) == bits(reference, 32, 32)
    flipped = pack(2, 1, 0, 0, 0, 0x12345678 ^ (1 << 3))
    assert bits(flipped, 32, 32) != bits(reference, 32, 32)
    assert bits(flipped, 33, 33) == bits(reference, 33, 33)
    flipped = pack(2, 1, 0, 0, 1, 0x12345678)
    assert bits(flipped, 32, 32) != bits(reference, 32, 32)


@pytest.mark.parametrize("pack", PACKERS, ids=IDS)
def test_idle_word_is_all_zero(pack):
    assert pack(0, 0, 0, 0, 0, 0) == 0


def test_sample_payload_is_i_above_q_in_16_bit_twos_complement():
    assert framer.sample_payload(-1, 0) == 0xFFFF0000
    assert framer.sample_payload(0, -1) == 0x0000FFFF
    assert framer.sample_payload(-32768, 32767) == 0x80007FFF
    assert framer.sample_payload(0x1234, -0x1234) == 0x1234EDCC
