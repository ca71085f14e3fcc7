import math

import numpy as np
import pytest

from bfmodel import ddc as ddc_model

IN_HZ = 120e6
OUT_HZ = 60e6
FTW_R7 = (13 * (1 << 32) + 24) // 48
OFFSET_HZ = 7.31e6
INPUTS = 131072


def sine_fit_sinad(z):
    """SINAD of a complex tone: fit frequency, amplitude, phase and offset, the residual is noise and distortion."""
    z = np.asarray(z, dtype=complex)
    n = np.arange(len(z))
    spectrum = np.abs(np.fft.fft(z * np.hanning(len(z))))
    f = np.fft.fftfreq(len(z))[np.argmax(spectrum)]
    step = 1.0 / len(z)

    def residual(freq):
        basis = np.column_stack([np.exp(2j * math.pi * freq * n), np.ones(len(z))])
        coef, *_ = np.linalg.lstsq(basis, z, rcond=None)
        return z - basis @ coef, abs(coef[0])

    for _ in range(40):
        trial = [f - step, f, f + step]
        errors = [np.mean(np.abs(residual(t)[0]) ** 2) for t in trial]
        f = trial[int(np.argmin(errors))]
        if errors[1] == min(errors):
            step /= 2
    noise, amplitude = residual(f)
    return 10 * math.log10(amplitude ** 2 / np.mean(np.abs(noise) ** 2))


def r7_outputs():
    n0 = 1 << 20
    n = np.arange(n0, n0 + INPUTS)
    nco_hz = FTW_R7 / 2 ** 32 * IN_HZ
    x = np.round(0.9 * 2048 * np.cos(2 * math.pi * (nco_hz + OFFSET_HZ) / IN_HZ * n + 0.7))
    x = np.clip(x, -2048, 2047).astype(np.int64)
    cfg = ddc_model.default_config()
    cfg["ftw"] = [FTW_R7, FTW_R7]
    banks = np.zeros(INPUTS, dtype=np.int64)
    _, y_i, y_q, _ = ddc_model.ddc(x, n0, cfg, banks)
    _, f_i, f_q = ddc_model.ddc_float(x, n0, cfg, banks)
    return (y_i + 1j * y_q)[64:-64], (f_i + 1j * f_q)[64:-64]


def test_fit_reports_the_snr_of_a_known_noisy_tone():
    rng = np.random.default_rng(60)
    n = np.arange(20000)
    sigma = 10.0
    z = 1000 * np.exp(2j * math.pi * 0.1218 * n) + sigma * (rng.standard_normal(len(n)) + 1j * rng.standard_normal(len(n)))
    assert sine_fit_sinad(z) == pytest.approx(10 * math.log10(1000 ** 2 / (2 * sigma ** 2)), abs=0.1)


def test_r7_case_uses_nco_word_13_48_of_2_to_32_for_a_1232_5_mhz_carrier():
    assert FTW_R7 == round(13 / 48 * 2 ** 32)
    assert (FTW_R7 / 2 ** 32 * IN_HZ + 10 * IN_HZ) == pytest.approx(1232.5e6, abs=1.0)


def test_bit_exact_sinad_at_the_r7_case_is_within_0_5_db_of_double_precision():
    exact, double = r7_outputs()
    sinad_exact = sine_fit_sinad(exact)
    sinad_double = sine_fit_sinad(double)
    assert sinad_double > 70
    assert abs(sinad_exact - sinad_double) <= 0.5


# WHOLE CHAIN

def chain_case():
    return {
        "run": {"ticks": 40000, "start": 12000, "readout": False},
        "config": {"registers": {
            "TX_LEN": 100, "RANGE_DELAY": 400, "WIN_LEN": [8000, 0, 0, 0], "CHAN_EN": 1,
            "FTW": {"ratio": [13, 48]}, "TONE_LEN": 0, "REPLICA_LEN": 100, "FRAC_SEL": 16},
            "tables": {"PRI": [9000]}},
        "adc": {0: [{"tone": {"f_hz": 13 / 48 * IN_HZ + OFFSET_HZ, "amp_fs": 0.9}}]},
    }


def test_chain_composite_sinad_at_the_r7_case_is_within_0_5_db_of_double_precision():
    from bfmodel import scenario, slice as slice_model
    result = slice_model.simulate(scenario.Scenario(chain_case(), name="sinad"), double=True)
    line = result.lines[0]
    exact = (np.asarray(line["i"]) + 1j * np.asarray(line["q"]))[32:-32]
    double = np.asarray(line["float"])[32:-32]
    assert abs(sine_fit_sinad(exact) - sine_fit_sinad(double)) <= 0.5
