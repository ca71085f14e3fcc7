import math

import numpy as np
import pytest

from bfmodel import calib, ddc as ddc_model, secded
from test_spec_decimator import SPEC_COEF, TABLE, spec_nco

FTW = [0x4EC4EC4F, 0x2AAAAAAB]


def outputs(x, n0, cfg, banks):
    m, y_i, y_q, _ = ddc_model.ddc(np.asarray(x), n0, cfg, np.asarray(banks))
    return {int(a): (int(b), int(c)) for a, b, c in zip(m, y_i, y_q)}


def signal(n):
    return np.clip(np.round(1800 * np.cos(2 * math.pi * 0.2771 * n) + 100 * np.sin(0.013 * n)), -2048, 2047).astype(np.int64)


# DDC NCO

def test_nco_table_holds_rounded_sine_and_cosine_at_the_centre_of_each_step():
    sine, cosine = ddc_model.table_arrays()
    assert [(int(s), int(c)) for s, c in zip(sine, cosine)] == TABLE


def test_nco_table_words_are_clean_secded_code_words_of_s_above_c():
    words = ddc_model.read_table()
    for a, word in enumerate(words):
        data, single, double = secded.decode(word, 32)
        assert not single and not double
        assert data == (TABLE[a][0] << 16) | TABLE[a][1]


def test_nco_phase_of_input_n_is_ftw_times_n_mod_2_to_32():
    rng = np.random.default_rng(30)
    n = rng.integers(0, 1 << 40, 3000)
    ftw = rng.integers(0, 1 << 32, 3000, dtype=np.uint64)
    cos, neg_sin = ddc_model.nco(n, ftw)
    for j in range(len(n)):
        assert (int(cos[j]), int(neg_sin[j])) == spec_nco((int(ftw[j]) * int(n[j])) & 0xFFFFFFFF)


def test_corrected_nco_pair_is_within_2_lsb_of_exact_cosine_and_sine():
    rng = np.random.default_rng(31)
    phase = rng.integers(0, 1 << 32, 20000)
    cos, neg_sin = ddc_model.nco(phase, np.ones(len(phase), dtype=np.uint64))
    angle = 2 * math.pi * phase / 2 ** 32
    assert np.abs(cos - 2 ** 17 * np.cos(angle)).max() <= 2
    assert np.abs(neg_sin + 2 ** 17 * np.sin(angle)).max() <= 2


@pytest.mark.parametrize("restart", [1, 2, 333, 4096 + 17])
def test_ddc_output_after_a_restart_at_a_later_tick_equals_the_uninterrupted_one(restart):
    n0 = 1_000_000
    n = np.arange(n0, n0 + 6000)
    x = signal(n)
    cfg = {"ftw": FTW, "half": [0, 0], "coef": [SPEC_COEF, SPEC_COEF]}
    whole = outputs(x, n0, cfg, np.zeros(len(x)))
    again = outputs(x[restart:], n0 + restart, cfg, np.zeros(len(x) - restart))
    assert len(again) > 900
    assert all(again[m] == whole[m] for m in again)


def test_ddc_phase_is_continuous_across_the_wrap_of_the_low_32_bits_of_the_tick():
    n0 = (1 << 32) - 1500
    x = signal(np.arange(n0, n0 + 3000))
    cfg = {"ftw": FTW, "half": [1, 1], "coef": [SPEC_COEF, SPEC_COEF]}
    got = outputs(x, n0, cfg, np.zeros(len(x)))
    again = outputs(x[1600:], n0 + 1600, cfg, np.zeros(len(x) - 1600))
    assert all(again[m] == got[m] for m in again)
    c, ns = ddc_model.nco(np.array([1 << 32, (1 << 32) + 5]), np.array([FTW[0]] * 2, dtype=np.uint64))
    assert (int(c[1]), int(ns[1])) == spec_nco((FTW[0] * 5) & 0xFFFFFFFF)


def test_bank_change_and_return_leave_the_phase_as_it_would_have_been():
    n0 = 50_000
    x = signal(np.arange(n0, n0 + 6000))
    cfg = {"ftw": FTW, "half": [0, 0], "coef": [SPEC_COEF, SPEC_COEF]}
    plain = outputs(x, n0, cfg, np.zeros(len(x)))
    banks = np.zeros(len(x))
    banks[1000:3000] = 1
    switched = outputs(x, n0, cfg, banks)
    after = [m for m in switched if 2 * m - 30 >= n0 + 3000]
    assert len(after) > 1000
    assert all(switched[m] == plain[m] for m in after)


# TONE NCO

def test_tone_table_entry_a_is_8191_cos_and_sin_of_a_over_1024_turns():
    table = calib.tone_table()
    for a in range(1024):
        t = 2 * math.pi * a / 1024
        assert table[a] == (round(8191 * math.cos(t)), round(8191 * math.sin(t)))


def test_tone_phase_at_sample_m_is_tone_ftw_times_m_rounded_to_10_bits():
    rng = np.random.default_rng(32)
    for _ in range(5000):
        ftw, m = int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32))
        assert calib.tone_index(ftw, m) == (((ftw * m + (1 << 21)) % (1 << 32)) >> 22)


def test_tone_result_of_a_window_does_not_depend_on_where_the_stream_starts():
    rng = np.random.default_rng(33)
    start = 70_000
    y_i = rng.integers(-3000, 3000, 2000)
    y_q = rng.integers(-3000, 3000, 2000)
    cfg = {"TONE_FTW": [0x0369D037, 0], "TONE_LEN": [256, 0], "TONE_REF": [1000 << 16, 0],
           "REPLICA_LEN": [0, 0], "replica": [[(0, 0)] * 1024] * 2}
    window = [dict(start=start + 600, len=300, slot=1, banks=0)]
    first = calib.calib(y_i, y_q, start, window, [], cfg)["rx"][0]
    later = calib.calib(y_i[500:], y_q[500:], start + 500, window, [], cfg)["rx"][0]
    assert first["tone"] == later["tone"] and first["corr"] == later["corr"]
