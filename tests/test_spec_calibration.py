import math

import numpy as np
import pytest

from bfmodel import calib, scenario, slice as slice_model

BIN_HZ = 60e6 / 64
GAINS_DB = [1, 20, 5, 13, 1, 17, 9, 20, 3, 11, 19, 2, 7, 15, 1, 20, 6, 12, 18, 4]
WIN_LEN = 600
TONE_LEN = 64
EDGE = 16


def spec_divide(t_i, t_q, r_i, r_q):
    if -2 ** 15 <= t_i < 2 ** 15 and -2 ** 15 <= t_q < 2 ** 15:
        return 8192, 0, True

    def shift(a, b):
        e = 0
        while not (-2 ** 16 <= a >> e < 2 ** 16 and -2 ** 16 <= b >> e < 2 ** 16):
            e += 1
        return e

    e_t, e_r = shift(t_i, t_q), shift(r_i, r_q)
    tn_i, tn_q, rn_i, rn_q = t_i >> e_t, t_q >> e_t, r_i >> e_r, r_q >> e_r
    d = tn_i ** 2 + tn_q ** 2
    s = 16 + e_r - e_t
    g = []
    for n in (rn_i * tn_i + rn_q * tn_q, rn_q * tn_i - rn_i * tn_q):
        q = (abs(n) << s) // d
        g.append((1 if n >= 0 else -1) * min((q + 4) >> 3, 131071))
    return g[0], g[1], False


# DIVIDER AND TONE WORD

def test_correction_follows_the_spec_divider_on_random_tone_and_reference():
    rng = np.random.default_rng(50)
    for _ in range(5000):
        scale = 2 ** int(rng.integers(16, 30))
        t_i, t_q = (int(v) for v in rng.integers(-scale, scale, 2))
        r_scale = max(scale // 8, 1)
        r_i, r_q = (int(v) for v in rng.integers(-r_scale, r_scale, 2))
        if abs(t_i) < 2 ** 15 and abs(t_q) < 2 ** 15:
            continue
        assert calib.divide(t_i, t_q, r_i, r_q) == spec_divide(t_i, t_q, r_i, r_q)


def test_correction_is_within_2_lsb_plus_2_to_minus_13_of_the_exact_ratio():
    rng = np.random.default_rng(51)
    for _ in range(3000):
        t = complex(*rng.integers(-2 ** 29, 2 ** 29, 2))
        if abs(t.real) < 2 ** 15 and abs(t.imag) < 2 ** 15:
            continue
        r = t * complex(*rng.uniform(-2, 2, 2))
        r = complex(round(r.real), round(r.imag))
        g_i, g_q, _ = calib.divide(int(t.real), int(t.imag), int(r.real), int(r.imag))
        exact = r / t * 8192
        assert abs(g_i - exact.real) <= 2 + abs(exact) / 8192
        assert abs(g_q - exact.imag) <= 2 + abs(exact) / 8192


def test_small_tone_gives_unity_correction_and_tonelow():
    assert calib.divide(32767, -32768, 10 ** 6, 0) == (8192, 0, True)
    assert calib.divide(32768, 0, 32768, 0)[2] is False


def test_reference_is_8_times_tone_length_times_tone_ref_with_i_in_the_upper_half():
    assert calib.reference((1600 << 16) | (0x10000 - 300), 64) == (8 * 64 * 1600, -8 * 64 * 300)


def test_tone_word_is_the_correlation_rounded_by_2_to_10():
    y_i = np.array([1000, -2000, 3000, 7])
    y_q = np.array([-5, 800, 0, -3000])
    ftw = 0x12345678
    cfg = {"TONE_FTW": [ftw, 0], "TONE_LEN": [4, 0], "TONE_REF": [0, 0], "REPLICA_LEN": [0, 0],
           "replica": [[(0, 0)] * 1024] * 2}
    result = calib.calib(y_i, y_q, 100, [dict(start=100, len=4, slot=0, banks=0)], [], cfg)["rx"][0]
    table = calib.tone_table()
    acc_i = acc_q = 0
    for j in range(4):
        c, s = table[((ftw * (100 + j) + (1 << 21)) % (1 << 32)) >> 22]
        acc_i += int(y_i[j]) * c + int(y_q[j]) * s
        acc_q += int(y_q[j]) * c - int(y_i[j]) * s
    assert result["tone"] == ((acc_i + 512) >> 10, (acc_q + 512) >> 10)


def test_tone_length_is_the_smaller_of_tone_len_and_window_length():
    y = np.full(200, 3000)
    cfg = {"TONE_FTW": [0, 0], "TONE_LEN": [150, 0], "TONE_REF": [0, 0], "REPLICA_LEN": [0, 0],
           "replica": [[(0, 0)] * 1024] * 2}
    result = calib.calib(y, y * 0, 0, [dict(start=0, len=40, slot=0, banks=0)], [], cfg)["rx"][0]
    assert result["tone"][0] == (40 * 3000 * 8191 + 512) >> 10


# FLATNESS THROUGH THE CHAIN

def gain_case():
    return {
        "run": {"ticks": 2 * 2000 * len(GAINS_DB) + 12000, "start": 12000, "readout": False},
        "config": {"registers": {
            "TX_LEN": 100, "RANGE_DELAY": 400, "WIN_LEN": [WIN_LEN, 0, 0, 0], "CHAN_EN": 1,
            "FTW": {"hz": 30.0e6}, "TONE_FTW": {"hz": 2 * BIN_HZ}, "TONE_LEN": [TONE_LEN, 0, 0, 0],
            "TONE_REF_I": [200, 0, 0, 0], "REPLICA_LEN": 100, "FRAC_SEL": 16},
            "tables": {"PRI": [2000]}},
        "adc": {0: [{"tone": {"f_hz": 30.0e6 + 7 * BIN_HZ, "amp_fs": 0.04}},
                    {"caltone": {"amp_fs": 0.02}},
                    {"noise": {"sigma_lsb": 0.5, "seed": 9}},
                    {"gain_db": GAINS_DB}]},
    }


def test_calibrated_pulse_power_is_flat_within_0_2_db_with_gain_stepped_over_1_to_20_db():
    result = slice_model.simulate(scenario.Scenario(gain_case(), name="flatness"))
    assert len(result.lines) >= len(GAINS_DB)
    powers = []
    for line in result.lines[:len(GAINS_DB)]:
        z = (np.asarray(line["i"]) + 1j * np.asarray(line["q"]))[TONE_LEN + EDGE:WIN_LEN - EDGE]
        powers.append(10 * math.log10(np.mean(np.abs(z) ** 2)))
    raw = max(GAINS_DB) - min(GAINS_DB)
    assert raw == 19
    assert max(powers) - min(powers) <= 0.2
