import math

import numpy as np
import pytest

from bfmodel import aligner, ddc as ddc_model

PASS_HZ = 20e6
OUT_HZ = 60e6
SETS = aligner.default_sets()


def fir_response(coef, f_hz):
    w = 2 * math.pi * np.asarray(f_hz) / OUT_HZ
    return sum(c / 2.0 ** 14 * np.exp(-1j * w * t) for t, c in enumerate(coef))


# TABLE

def test_table_holds_32_sets_of_7_taps():
    assert len(SETS) == 32 and all(len(s) == 7 for s in SETS)


def test_set_16_is_a_pure_three_sample_delay():
    assert SETS[16] == [0, 0, 0, 16384, 0, 0, 0]


@pytest.mark.parametrize("k", range(1, 16))
def test_negative_delay_set_uses_the_reversed_taps_of_the_positive_one(k):
    assert SETS[16 - k] == SETS[16 + k][::-1]


@pytest.mark.parametrize("s", range(32))
def test_fir_alone_ripples_at_most_0_075_db_with_phase_error_below_0_0092_rad(s):
    f = np.linspace(-PASS_HZ, PASS_HZ, 801)
    h = fir_response(SETS[s], f)
    gain = 20 * np.log10(np.abs(h))
    assert gain.max() - gain.min() <= 0.075 + 1e-4
    delay = 3 + (s - 16) / 64
    ideal = -2 * math.pi * f / OUT_HZ * delay
    error = np.angle(h * np.exp(-1j * ideal))
    assert np.abs(error).max() < 0.0092


# ARITHMETIC

def test_fir_output_is_rounded_sum_of_taps_shifted_by_14_and_saturated():
    rng = np.random.default_rng(40)
    for _ in range(2000):
        coef = [int(v) for v in rng.integers(-32768, 32768, 7)]
        z_i = [int(v) for v in rng.integers(-32768, 32768, 7)]
        z_q = [int(v) for v in rng.integers(-32768, 32768, 7)]
        want = [max(-32768, min(32767, (sum(c * v for c, v in zip(coef, z)) + (1 << 13)) >> 14)) for z in (z_i, z_q)]
        assert list(aligner.fir(z_i, z_q, coef)) == want


def test_fir_array_output_k_uses_taps_z_k_plus_6_minus_t():
    rng = np.random.default_rng(41)
    z_i = rng.integers(-20000, 20000, 50)
    z_q = rng.integers(-20000, 20000, 50)
    coef = SETS[5]
    out_i, out_q = aligner.fir_array(z_i, z_q, coef)
    for k in range(len(out_i)):
        taps = [k + 6 - t for t in range(7)]
        assert (out_i[k], out_q[k]) == aligner.fir([int(z_i[j]) for j in taps], [int(z_q[j]) for j in taps], coef)


def test_correction_is_complex_product_rounded_by_13_bits_and_saturated():
    rng = np.random.default_rng(42)
    for _ in range(3000):
        a_i, a_q = (int(v) for v in rng.integers(-32768, 32768, 2))
        g_i, g_q = (int(v) for v in rng.integers(-131072, 131072, 2))
        want = (max(-32768, min(32767, (a_i * g_i - a_q * g_q + 4096) >> 13)),
                max(-32768, min(32767, (a_i * g_q + a_q * g_i + 4096) >> 13)))
        assert aligner.correct(a_i, a_q, g_i, g_q) == want
    assert aligner.correct(1234, -4321, 8192, 0) == (1234, -4321)


# DECIMATOR AND FIR TOGETHER

def fit(z, f_hz):
    n = np.arange(len(z))
    return abs(np.vdot(np.exp(2j * math.pi * f_hz / OUT_HZ * n), z)) / len(z)


def test_composite_ripple_of_bit_exact_ddc_and_every_delay_set_is_within_0_1_db():
    nco_hz = 30e6
    cfg = ddc_model.default_config()
    cfg["ftw"] = [int(round(nco_hz / 120e6 * 2 ** 32)), 0]
    tones = np.linspace(-19.5e6, 19.5e6, 11)
    amps = {(half, s): [] for half in (0, 1) for s in range(32)}
    n0 = 300_000
    count = 4096
    n = np.arange(n0, n0 + count)
    for f in tones:
        x = np.clip(np.round(0.8 * 2048 * np.cos(2 * math.pi * (nco_hz + f) / 120e6 * n + 0.3)), -2048, 2047)
        for half in (0, 1):
            cfg["half"] = [half, half]
            _, y_i, y_q, _ = ddc_model.ddc(x.astype(np.int64), n0, cfg, np.zeros(count, dtype=np.int64))
            for s in range(32):
                o_i, o_q = aligner.fir_array(y_i, y_q, SETS[s])
                amps[(half, s)].append(fit((o_i + 1j * o_q)[20:-20], f))
    worst = max(20 * math.log10(max(a) / min(a)) for a in amps.values())
    assert worst <= 0.1
