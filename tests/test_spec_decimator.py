import math

import numpy as np
import pytest

from bfmodel import ddc as ddc_model
from bfmodel.ddc_halfband import HALFBAND

SPEC_COEF = [-66, 327, -1032, 2591, -5648, 11497, -24367, 82234]
PASS_HZ = 20e6
IN_HZ = 120e6
OUT_HZ = 60e6


# SPEC ARITHMETIC

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def table_entry(a):
    t = 2 * math.pi * (a + 0.5) / 4096
    return min(65535, round(65536 * math.sin(t))), min(65535, round(65536 * math.cos(t)))


TABLE = [table_entry(a) for a in range(1024)]


def spec_nco(phase):
    """(c, ns) at scale 2^17 for a 32-bit phase."""
    a = (phase >> 20) & 0x3FF
    q = phase >> 30
    s, c = TABLE[a]
    neg_sin, cos = [(-s, c), (-c, -s), (s, -c), (c, s)][q]
    d = (phase & 0xFFFFF) - (1 << 19)
    e = (201 * (d >> 5)) >> 5
    ns = sat(2 * neg_sin + (((1 << 25) - e * cos) >> 26), 18)
    cc = sat(2 * cos + (((1 << 25) + e * neg_sin) >> 26), 18)
    return cc, ns


def spec_ddc(x, n0, ftw, half, coef, bank, x_ok=None):
    """{m: (y_i, y_q, ok)} for every m whose span lies inside the inputs; bank(n) names the bank of input n."""
    count = len(x)
    z_i, z_q = [], []
    for j in range(count):
        n = n0 + j
        c, ns = spec_nco((ftw[bank(n)] * n) & 0xFFFFFFFF)
        z_i.append(sat((int(x[j]) * c + (1 << 11)) >> 12, 17))
        z_q.append(sat((int(x[j]) * ns + (1 << 11)) >> 12, 17))
    out = {}
    m = -(-(n0 + 29) // 2)
    while 2 * m + 1 < n0 + count:
        b = bank(2 * m + 1)
        newest = 2 * m + half[b]
        if newest - 30 >= n0 and newest < n0 + count:
            ys = []
            for z in (z_i, z_q):
                acc = 0
                for k in range(8):
                    acc += ((z[newest - 2 * k - n0] + z[newest - 30 + 2 * k - n0]) * coef[b][k]) >> 8
                acc += (z[newest - 15 - n0] + 2) << 9
                ys.append(sat(acc >> 11, 16))
            ok = True if x_ok is None else bool(all(x_ok[newest - 30 - n0:newest + 1 - n0]))
            out[m] = (ys[0], ys[1], ok)
        m += 1
    return out


def model_outputs(x, n0, cfg, banks, x_ok=None):
    m, y_i, y_q, ok = ddc_model.ddc(np.array(x), n0, cfg, np.array(banks), x_ok=x_ok)
    return {int(a): (int(b), int(c), bool(d)) for a, b, c, d in zip(m, y_i, y_q, ok)}


# COEFFICIENTS AND RESPONSE

def response(f_hz, coef=SPEC_COEF):
    w = 2 * math.pi * np.asarray(f_hz) / IN_HZ
    h = 0.5 * np.exp(-1j * w * 15)
    for k, c in enumerate(coef):
        h = h + c / 2.0 ** 18 * (np.exp(-1j * w * 2 * k) + np.exp(-1j * w * (30 - 2 * k)))
    return np.abs(h)


def test_default_coefficients_are_those_of_the_specification():
    assert list(HALFBAND) == SPEC_COEF
    assert list(ddc_model.default_config()["coef"][0]) == SPEC_COEF


def test_default_coefficients_give_dc_gain_exactly_one():
    assert 2 * sum(SPEC_COEF) + (1 << 17) == 1 << 18


def test_coefficient_ripple_over_20_mhz_is_within_0_1_db_and_near_the_stated_0_0007_db():
    gain = 20 * np.log10(response(np.linspace(-PASS_HZ, PASS_HZ, 4001)))
    ripple = gain.max() - gain.min()
    assert ripple <= 0.1
    assert ripple == pytest.approx(0.0007, abs=0.0002)


def test_coefficient_alias_rejection_into_20_mhz_is_at_least_80_db_and_near_the_stated_88_37_db():
    alias = np.concatenate([np.linspace(OUT_HZ - PASS_HZ, IN_HZ / 2, 2001)])
    rejection = -20 * np.log10(response(alias).max())
    assert rejection >= 80
    assert rejection == pytest.approx(88.37, abs=0.05)


# BIT-EXACT ARITHMETIC

@pytest.mark.parametrize("half", [0, 1])
def test_ddc_output_matches_the_spec_arithmetic_on_random_input(half):
    rng = np.random.default_rng(20 + half)
    n0 = 5001
    x = rng.integers(-2048, 2048, 600)
    cfg = {"ftw": [0x4EC4EC4F, 0x12345679], "half": [half, 1 - half], "coef": [SPEC_COEF, SPEC_COEF]}
    got = model_outputs(x, n0, cfg, [0] * len(x))
    want = spec_ddc(x, n0, cfg["ftw"], cfg["half"], cfg["coef"], lambda n: 0)
    common = sorted(set(got) & set(want))
    assert len(common) > 250
    assert all(got[m] == want[m] for m in common)


def test_ddc_saturates_and_switches_banks_as_the_spec_arithmetic_does():
    rng = np.random.default_rng(23)
    n0 = 100
    x = np.where(rng.integers(0, 2, 800) == 1, 2047, -2048)
    big = [int(1.5 * c) for c in SPEC_COEF]
    cfg = {"ftw": [0x10000000, 0x7FFFFFFF], "half": [0, 1], "coef": [SPEC_COEF, big]}
    bank = lambda n: 1 if 400 <= n < 700 else 0
    got = model_outputs(x, n0, cfg, [bank(n0 + j) for j in range(len(x))])
    want = spec_ddc(x, n0, cfg["ftw"], cfg["half"], cfg["coef"], bank)
    common = sorted(set(got) & set(want))
    assert any(abs(v[0]) == 32768 or v[0] == 32767 for v in want.values())
    assert all(got[m] == want[m] for m in common)


def test_output_is_ok_only_when_every_input_of_its_span_is_ok():
    x = np.zeros(300, dtype=np.int64)
    x_ok = np.ones(300, dtype=bool)
    x_ok[150] = False
    cfg = ddc_model.default_config()
    got = model_outputs(x, 0, cfg, [0] * 300, x_ok=x_ok)
    for m, (_, _, ok) in got.items():
        assert ok == (not (2 * m - 30 <= 150 <= 2 * m)), m


def test_full_scale_tone_gives_half_amplitude_output():
    n = np.arange(40000, 48192)
    f_hz = 30e6 + 5e6
    x = np.round(0.9 * 2048 * np.cos(2 * math.pi * f_hz / IN_HZ * n)).astype(np.int64)
    x = np.clip(x, -2048, 2047)
    cfg = ddc_model.default_config()
    cfg["ftw"] = [int(round(30e6 / IN_HZ * 2 ** 32)), 0]
    m, y_i, y_q, _ = ddc_model.ddc(x, int(n[0]), cfg, np.zeros(len(x), dtype=np.int64))
    amplitude = fit_amplitude(y_i + 1j * y_q, m, 5e6)
    assert amplitude == pytest.approx(0.45 * 32768, rel=2e-3)


# MEASURED THROUGH THE BIT-EXACT DDC

def fit_amplitude(z, m, f_hz):
    z = np.asarray(z, dtype=complex)[40:-40]
    m = np.asarray(m)[40:-40]
    tone = np.exp(2j * math.pi * f_hz / OUT_HZ * m)
    return abs(np.vdot(tone, z)) / len(z)


def tone_through_ddc(f_offset_hz, amp=0.9, count=16384, seed=0, dither=0.0):
    nco_hz = 30e6
    n0 = 200000
    n = np.arange(n0, n0 + count)
    rng = np.random.default_rng(seed)
    x = amp * 2048 * np.cos(2 * math.pi * (nco_hz + f_offset_hz) / IN_HZ * n + rng.uniform(0, 2 * math.pi))
    x = np.clip(np.round(x + dither * rng.standard_normal(count)), -2048, 2047).astype(np.int64)
    cfg = ddc_model.default_config()
    cfg["ftw"] = [int(round(nco_hz / IN_HZ * 2 ** 32)), 0]
    m, y_i, y_q, _ = ddc_model.ddc(x, n0, cfg, np.zeros(count, dtype=np.int64))
    return m, y_i + 1j * y_q


def test_bit_exact_passband_ripple_over_20_mhz_is_within_0_1_db():
    amps = []
    for f in np.linspace(-19.5e6, 19.5e6, 11):
        m, z = tone_through_ddc(f)
        amps.append(fit_amplitude(z, m, f))
    ripple = 20 * math.log10(max(amps) / min(amps))
    assert ripple <= 0.1


@pytest.mark.parametrize("f_out", [-18e6, -7e6, 4e6, 19e6])
def test_bit_exact_alias_into_the_passband_is_rejected_by_at_least_80_db(f_out):
    f_in = f_out + OUT_HZ if f_out < 0 else f_out - OUT_HZ
    m, z = tone_through_ddc(f_in, count=65536, seed=int(abs(f_out)), dither=2.0)
    alias = fit_amplitude(z, m, f_out)
    m, z = tone_through_ddc(f_out, count=4096)
    wanted = fit_amplitude(z, m, f_out)
    assert 20 * math.log10(wanted / alias) >= 80
