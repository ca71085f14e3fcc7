import itertools
import math
import random

import pytest

from bfmodel import secded


def hamming_checks(dw):
    pw = 1
    while (1 << pw) < dw + pw + 1:
        pw += 1
    return pw


def data_positions(dw):
    out, p = [], 3
    while len(out) < dw:
        if p & (p - 1):
            out.append(p)
        p += 1
    return out


def encode_from_spec(data, dw):
    pw = hamming_checks(dw)
    pos = data_positions(dw)
    word = data
    for k in range(pw):
        bit = 0
        for j in range(dw):
            if (pos[j] >> k) & 1:
                bit ^= (data >> j) & 1
        word |= bit << (dw + k)
    overall = bin(word).count("1") & 1
    return word | (overall << (dw + pw))


# CODE WIDTH

@pytest.mark.parametrize("dw, cw", [(32, 39), (28, 35), (16, 22), (12, 18)])
def test_code_width_follows_formula(dw, cw):
    formula = math.ceil(math.log2(dw + math.ceil(math.log2(dw)) + 1)) + 1
    assert dw + formula == cw
    assert secded.code_bits(dw) == cw


def test_code_width_is_smallest_hamming_plus_overall_parity_for_1_to_64_data_bits():
    for dw in range(1, 65):
        assert secded.code_bits(dw) == dw + hamming_checks(dw) + 1, dw


def test_pri_word_of_17_bits_takes_23_code_bits():
    assert secded.code_bits(17) == 23


# LAYOUT

@pytest.mark.parametrize("dw", [12, 16, 17, 28, 32])
def test_encoder_is_systematic_with_check_bits_above_data_and_overall_parity_on_top(dw):
    rng = random.Random(dw)
    for data in [0, 1, (1 << dw) - 1] + [rng.getrandbits(dw) for _ in range(200)]:
        code = secded.encode(data, dw)
        assert code == encode_from_spec(data, dw), (dw, hex(data))
        assert code & ((1 << dw) - 1) == data
        assert bin(code).count("1") % 2 == 0


def test_data_bit_j_sits_at_hamming_position_jth_non_power_of_two_from_3():
    assert data_positions(8) == [3, 5, 6, 7, 9, 10, 11, 12]
    assert list(secded.positions(8)) == [3, 5, 6, 7, 9, 10, 11, 12]


# DECODER TABLE

@pytest.mark.parametrize("dw", [12, 16, 28, 32])
def test_every_single_bit_error_is_corrected_and_flagged_single(dw):
    rng = random.Random(100 + dw)
    cw = secded.code_bits(dw)
    for data in [rng.getrandbits(dw) for _ in range(10)]:
        code = secded.encode(data, dw)
        for bit in range(cw):
            assert secded.decode(code ^ (1 << bit), dw) == (data, True, False), (dw, bit)


@pytest.mark.parametrize("dw", [12, 32])
def test_check_or_overall_bit_error_leaves_data_bits_unchanged(dw):
    data = 0xABC & ((1 << dw) - 1)
    code = secded.encode(data, dw)
    for bit in range(dw, secded.code_bits(dw)):
        got, single, double = secded.decode(code ^ (1 << bit), dw)
        assert (got, single, double) == (data, True, False)


@pytest.mark.parametrize("dw", [12, 16, 28, 32])
def test_every_double_error_is_detected_and_data_passes_as_received(dw):
    rng = random.Random(200 + dw)
    cw = secded.code_bits(dw)
    data = rng.getrandbits(dw)
    code = secded.encode(data, dw)
    for a, b in itertools.combinations(range(cw), 2):
        received = code ^ (1 << a) ^ (1 << b)
        assert secded.decode(received, dw) == (received & ((1 << dw) - 1), False, True), (a, b)


def test_odd_parity_with_syndrome_above_dw_plus_pw_is_a_double_error_with_data_as_received():
    dw = 12
    pw = hamming_checks(dw)
    pos = data_positions(dw)
    code = secded.encode(0, dw)
    found = 0
    for bits in itertools.combinations(range(dw), 3):
        syndrome = pos[bits[0]] ^ pos[bits[1]] ^ pos[bits[2]]
        if syndrome > dw + pw:
            received = code ^ sum(1 << b for b in bits)
            assert secded.decode(received, dw) == (received & 0xFFF, False, True), bits
            found += 1
    assert found > 0


def test_clean_word_decodes_without_flags():
    for dw in (12, 16, 28, 32):
        assert secded.decode(secded.encode(5, dw), dw) == (5, False, False)
