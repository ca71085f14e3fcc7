import random

import pytest

from bfmodel import secded

WIDTHS = [(12, 18), (16, 22), (28, 35), (32, 39)]


@pytest.mark.parametrize("dw, cw", WIDTHS)
def test_code_width(dw, cw):
    assert secded.code_bits(dw) == cw


@pytest.mark.parametrize("dw, cw", WIDTHS)
def test_single_and_double_errors(dw, cw):
    rng = random.Random(dw)
    for data in [0, (1 << dw) - 1] + [rng.getrandbits(dw) for _ in range(20)]:
        code = secded.encode(data, dw)
        assert code & ((1 << dw) - 1) == data
        assert secded.decode(code, dw) == (data, False, False)
        for bit in range(cw):
            assert secded.decode(code ^ (1 << bit), dw) == (data, True, False)
        for first in range(cw):
            for second in range(first + 1, cw):
                received = code ^ (1 << first) ^ (1 << second)
                got, single, double = secded.decode(received, dw)
                assert (single, double) == (False, True)
                assert got == received & ((1 << dw) - 1)


def test_known_word():
    # DW = 16, data 0x0001 sits at position 3, so check bits 0 and 1 and the overall parity are set.
    assert secded.encode(0x0001, 16) == (1 << 21) | (0b00011 << 16) | 0x0001
