import random
from types import SimpleNamespace

import numpy as np
import pytest

from bfmodel import slice as slice_model
from bfmodel import wsum

ONE = 1 << 14
ZERO = (0, 0, 0, 0, 0, 0)


def spec_round(total, shift):
    n = 14 + shift
    return max(-32768, min(32767, (total + (1 << (n - 1))) >> n))


def uniform(value=(ONE, 0)):
    return [[value] * 1024, [value] * 1024]


def run(aligned, weights, length, ustart=1000, banks=0, shift=(0, 0), step=(0, 0), sel=(0, 0)):
    codes = [wsum.weight_codes(w) for w in weights]
    prm = {"chan_sel": list(sel), "weight_step": list(step), "sum_shift": list(shift)}
    line = {"slot": 5, "ustart": ustart, "len": length, "banks": banks}
    return wsum.wsum(aligned, [line], prm, codes)


def channel(values, ustart=1000, inside=True, flag=0):
    return {ustart + j: (i, q, int(inside), flag, 0, 0) for j, (i, q) in enumerate(values)}


# ROUNDING AND SATURATION

@pytest.mark.parametrize("total, shift, expected", [
    (8191, 0, 0), (8192, 0, 1), (-8192, 0, 0), (-8193, 0, -1), (3 * 8192, 0, 2), (-3 * 8192, 0, -1),
    (32767 * ONE + 8191, 0, 32767), (32767 * ONE + 8192, 0, 32767), (-32768 * ONE - 8192, 0, -32768),
    (-32768 * ONE - 8193, 0, -32768), (2 * ONE, 1, 1), (ONE, 1, 1), (ONE - 1, 1, 0), (-ONE, 1, 0),
    (1 << 45, 15, 32767), (-(1 << 45), 15, -32768), ((1 << 28) - 1, 15, 0), (1 << 28, 15, 1)])
def test_sum_is_rounded_half_up_by_floor_shift_of_14_plus_sum_shift_and_clamped(total, shift, expected):
    assert spec_round(total, shift) == expected
    assert wsum.round_sat(total, shift) == expected


def test_three_multiplier_product_is_the_exact_complex_product():
    rng = random.Random(11)
    for _ in range(2000):
        a = complex(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        w = complex(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        re, im = wsum.cmul(int(a.real), int(a.imag), int(w.real), int(w.imag))
        assert complex(re, im) == a * w


def test_unit_weight_and_sum_shift_0_pass_a_single_channel_unchanged():
    rng = random.Random(12)
    values = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(200)]
    out = run([channel(values), {}, {}, {}], [uniform()] * 4, len(values))
    assert [(o["s_i"], o["s_q"]) for o in out] == values


def test_sum_shift_2_averages_four_channels_with_rounding():
    rng = random.Random(13)
    chans = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(100)] for _ in range(4)]
    out = run([channel(v) for v in chans], [uniform()] * 4, 100, shift=(2, 2))
    for j, o in enumerate(out):
        total_i = sum(chans[c][j][0] for c in range(4)) * ONE
        total_q = sum(chans[c][j][1] for c in range(4)) * ONE
        assert (o["s_i"], o["s_q"]) == (spec_round(total_i, 2), spec_round(total_q, 2))


def test_weighted_sum_of_random_channels_and_weights_matches_the_spec_arithmetic():
    rng = random.Random(14)
    length = 300
    chans = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(length)] for _ in range(4)]
    weights = [[[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(1024)]
                for _ in range(2)] for _ in range(4)]
    for shift in (0, 1, 3, 15):
        out = run([channel(v) for v in chans], weights, length, banks=1 << 6, shift=(9, shift))
        for j, o in enumerate(out):
            total = sum(complex(*chans[c][j]) * complex(*weights[c][1][j]) for c in range(4))
            assert o["s_i"] == spec_round(int(total.real), shift)
            assert o["s_q"] == spec_round(int(total.imag), shift)


def test_full_scale_channels_saturate_to_16_bits_both_ways():
    out = run([channel([(32767, -32768)] * 4) for _ in range(4)], [uniform()] * 4, 4)
    assert all((o["s_i"], o["s_q"]) == (32767, -32768) for o in out)


# WEIGHT INDEX AND BANKS

@pytest.mark.parametrize("step", [0, 2, 5])
def test_weight_index_is_offset_shifted_by_weight_step_and_held_at_1023(step):
    length = 1100 << step if step < 2 else 5000
    weights = [[[(i + 1, 0) for i in range(1024)]] * 2] + [uniform()] * 3
    out = run([channel([(ONE, 0)] * length), {}, {}, {}], weights, length, step=(step, step))
    for j, o in enumerate(out):
        assert o["s_i"] == min(j >> step, 1023) + 1, j


def test_weight_bank_and_window_bank_come_from_the_line_bank_vector():
    weights = [[[(ONE // 2, 0)] * 1024, [(ONE, 0)] * 1024]] * 4
    aligned = [channel([(100 * (c + 1), 0)] * 3) for c in range(4)]
    out = run(aligned, weights, 3, banks=(1 << 6) | (1 << 1), sel=(0, 2))
    assert out[0]["s_i"] == 100 + 200 + 300 + 400
    assert out[0]["ch_i"] == 300


# WINDOW MEMBERSHIP

def test_channel_outside_its_window_contributes_nothing():
    aligned = [channel([(1000, 2000)] * 10), channel([(7000, -7000)] * 10, inside=False), {}, {}]
    out = run(aligned, [uniform()] * 4, 10)
    assert all((o["s_i"], o["s_q"]) == (1000, 2000) for o in out)


def test_selected_channel_word_is_its_aligned_sample_inside_the_window_and_zero_outside():
    aligned = [{}, channel([(5, 6)] * 4), {}, {}]
    aligned[1][1002] = (9, 9, 0, 0, 0, 0)
    out = run(aligned, [uniform()] * 4, 4, sel=(1, 1))
    assert [(o["ch_i"], o["ch_q"]) for o in out] == [(5, 6), (5, 6), (0, 0), (5, 6)]


def test_composite_flag_is_set_by_a_flagged_channel_inside_its_window_only():
    aligned = [channel([(1, 1)] * 2, flag=1), channel([(1, 1)] * 2, inside=False, flag=1), {}, {}]
    assert [o["s_flag"] for o in run(aligned, [uniform()] * 4, 2)] == [1, 1]
    aligned = [channel([(1, 1)] * 2), channel([(1, 1)] * 2, inside=False, flag=1), {}, {}]
    assert [o["s_flag"] for o in run(aligned, [uniform()] * 4, 2)] == [0, 0]


# WHOLE-CHAIN STAND-IN

def test_chain_weighted_sum_stand_in_rounds_and_saturates_as_specified():
    rng = random.Random(15)
    length = 200
    weights = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(1024)] for _ in range(4)]
    for shift in (0, 2, 7):
        pulse = SimpleNamespace(prm={"WEIGHT_STEP": 1, "SUM_SHIFT": shift}, ustart=0, uend=length, weights=weights)
        aligned = []
        for c in range(4):
            a = {"i": [rng.randrange(-32768, 32768) for _ in range(length)],
                 "q": [rng.randrange(-32768, 32768) for _ in range(length)],
                 "in": [rng.randrange(2) for _ in range(length)], "flag": [0] * length}
            aligned.append(a)
        s_i, s_q, _, _ = slice_model.weighted_sum(pulse, aligned)
        for j in range(length):
            total = sum(complex(aligned[c]["i"][j], aligned[c]["q"][j]) * complex(*weights[c][j >> 1])
                        for c in range(4) if aligned[c]["in"][j])
            assert (int(s_i[j]), int(s_q[j])) == (spec_round(int(total.real), shift),
                                                  spec_round(int(total.imag), shift))
