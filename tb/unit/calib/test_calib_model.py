import math
import random

import pytest

from bfmodel import calib


# DIVIDER
def test_divide_matches_complex_ratio():
    rng = random.Random(3)
    for _ in range(2000):
        tone = complex(rng.randint(-(1 << 30), 1 << 30), rng.randint(-(1 << 30), 1 << 30))
        if abs(tone.real) < 1 << 15 and abs(tone.imag) < 1 << 15:
            continue
        ratio = complex(rng.uniform(-12, 12), rng.uniform(-12, 12))
        ref = tone * ratio
        ref_i, ref_q = int(ref.real) >> 3, int(ref.imag) >> 3
        ref_i, ref_q = max(-(1 << 28), min(ref_i, 1 << 28)) << 3, max(-(1 << 28), min(ref_q, 1 << 28)) << 3
        g_i, g_q, low = calib.divide(int(tone.real), int(tone.imag), ref_i, ref_q)
        exact = complex(ref_i, ref_q) / tone * calib.G_ONE
        assert not low
        # normalisation keeps 16 significant bits of each operand
        tolerance = 2.0 + abs(exact) * 2.0 ** -13
        if abs(exact.real) < calib.G_MAX:
            assert abs(g_i - exact.real) <= tolerance
        if abs(exact.imag) < calib.G_MAX:
            assert abs(g_q - exact.imag) <= tolerance


def test_divide_unity_and_saturation():
    assert calib.divide(1 << 20, 0, 1 << 20, 0) == (calib.G_ONE, 0, False)
    assert calib.divide(0, -(1 << 20), 0, -(1 << 20)) == (calib.G_ONE, 0, False)
    assert calib.divide(1 << 15, 0, 1 << 28, 1 << 28) == (calib.G_MAX, calib.G_MAX, False)
    assert calib.divide(1 << 15, 0, -(1 << 28), -(1 << 28)) == (-calib.G_MAX, -calib.G_MAX, False)


def test_divide_rounds_half_away_from_zero():
    # ref / tone = 1.5 / 8192 of one unit: 1.5 LSB rounds to 2 and -1.5 to -2
    tone = 1 << 24
    assert calib.divide(tone, 0, 3 << 10, 0)[0] == 2
    assert calib.divide(tone, 0, -(3 << 10), 0)[0] == -2


def test_tonelow_limit():
    assert calib.divide((1 << 15) - 1, -(1 << 15), 5, 5) == (calib.G_ONE, 0, True)
    assert calib.divide(1 << 15, 0, 1 << 15, 0)[2] is False


def test_reference_scaling():
    word = ((-300 & 0xFFFF) << 16) | (200 & 0xFFFF)
    assert calib.reference(word, 1000) == (-300 * 8000, 200 * 8000)


# TONE TABLE
def test_tone_table_fits_14_bits():
    table = calib.tone_table()
    assert len(table) == calib.TONE_ENTRIES
    for cos_value, sin_value in table:
        assert -8192 <= cos_value < 8192 and -8192 <= sin_value < 8192
        assert abs(math.hypot(cos_value, sin_value) - calib.TONE_AMP) < 1.0


def test_tone_index_rounds_phase():
    ftw = 1 << 22
    assert calib.tone_index(ftw, 3) == 3
    assert calib.tone_index((1 << 21) - 1, 1) == 0
    assert calib.tone_index(1 << 21, 1) == 1
    assert calib.tone_index(ftw, 1024 + 5) == 5


# CORRELATORS
def _scenario(gain, theta, length=256, ftw=0x0800_0000):
    m0 = 5000
    samples = 2 * length + 200
    y_i, y_q = [0] * samples, [0] * samples
    for n in range(samples):
        phase = 2 * math.pi * (((ftw * (m0 + n)) & 0xFFFFFFFF) / 2.0 ** 32) + theta
        y_i[n] = int(round(3000 * gain * math.cos(phase)))
        y_q[n] = int(round(3000 * gain * math.sin(phase)))
    cfg = {"TONE_FTW": [ftw, ftw], "TONE_LEN": [length, length], "TONE_REF": [3000 << 16, 3000 << 16],
           "REPLICA_LEN": [64, 64], "replica": [[(0, 0)] * 1024, [(0, 0)] * 1024]}
    rx = [{"start": m0 + 50, "len": length + 20, "slot": 1, "banks": 0}]
    return y_i, y_q, m0, rx, cfg


@pytest.mark.parametrize("gain", [1.0, 2.0, 0.25])
def test_correction_restores_reference(gain):
    y_i, y_q, m0, rx, cfg = _scenario(gain, 0.7)
    out = calib.calib(y_i, y_q, m0, rx, [], cfg)["rx"][0]
    g = complex(*out["corr"]) / calib.G_ONE
    corrected = g * gain * complex(math.cos(0.7), math.sin(0.7))
    assert abs(abs(corrected) - 1.0) < 2e-3
    assert abs(math.atan2(corrected.imag, corrected.real)) < 2e-3


def test_twin_agrees():
    y_i, y_q, m0, rx, cfg = _scenario(1.3, -2.0)
    exact = calib.calib(y_i, y_q, m0, rx, [], cfg)["rx"][0]
    twin = calib.calib_float(y_i, y_q, m0, rx, [], cfg)["rx"][0]
    assert abs(exact["tone"][0] - twin["tone"].real) < 2e-3 * abs(twin["tone"]) + 1
    assert abs(complex(*exact["corr"]) - twin["corr"] * calib.G_ONE) < 4


def test_replica_lags_and_collision():
    m0 = 0
    length = 256
    replica = [(int(8000 * math.cos(0.02 * k * k)), int(8000 * math.sin(0.02 * k * k))) for k in range(length)]
    replica += [(0, 0)] * (1024 - length)
    y_i, y_q = [0] * 600, [0] * 600
    for k in range(length):
        y_i[100 + k], y_q[100 + k] = replica[k]
    cfg = {"TONE_FTW": [0, 0], "TONE_LEN": [16, 16], "TONE_REF": [0, 0],
           "REPLICA_LEN": [length, length], "replica": [replica, replica]}
    tx = [{"start": 100, "len": 300, "slot": 2, "banks": 0}]
    lags = calib.calib(y_i, y_q, m0, [], tx, cfg)["tx"][0]["lags"]
    energy = sum(i * i + q * q for i, q in replica)
    assert lags[1] == ((energy + (1 << 23)) >> 24, 0)
    assert abs(complex(*lags[0])) < 0.5 * lags[1][0] and abs(complex(*lags[2])) < 0.5 * lags[1][0]

    rx = [{"start": 120, "len": 16, "slot": 3, "banks": 0}]
    record = calib.calib(y_i, y_q, m0, rx, tx, cfg)["tx"][0]
    assert record["flags"] & calib.FLAG_COLLISION
    assert record["lags"] == [(0, 0)] * 3
