#!/usr/bin/python3
"""DDC figures: decimator ripple and alias rejection, and sine-fit SINAD against the float64 twin."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import ddc  # noqa: E402

FS = 120e6
PASS_HZ = 20e6
RIPPLE_DB = 0.1
REJECTION_DB = 80.0
SINAD_GAP_DB = 0.5
FTW_R7 = (13 << 32) // 48
OFFSET_R7 = 7.31e6


def coefficient_figures(coef):
    """Ripple over |f| <= 20 MHz and rejection over the alias band, from the coefficients."""
    h = np.zeros(ddc.TAPS)
    for k, c in enumerate(coef):
        h[2 * k] = h[ddc.TAPS - 1 - 2 * k] = c / (1 << ddc.COEF_BITS)
    h[ddc.TAPS // 2] = 0.5
    f = np.linspace(0, FS / 2, 24001)
    mag = np.abs(np.exp(-2j * np.pi * np.outer(f / FS, np.arange(ddc.TAPS))) @ h)
    passband = mag[f <= PASS_HZ]
    stopband = mag[f >= FS / 2 - PASS_HZ]
    return f, mag, 20 * np.log10(passband.max() / passband.min()), -20 * np.log10(stopband.max())


def fold(f_hz):
    """Frequency of a 120 MSPS baseband component after decimation to 60 MSPS."""
    return (f_hz + FS / 4) % (FS / 2) - FS / 4


def fit(y, m, freqs):
    """Least-squares complex amplitudes of tones at freqs (60 MSPS) and the residual."""
    w = 2 * np.pi * np.asarray(freqs) / (FS / 2)
    basis = np.exp(1j * np.outer(m, w))
    solution, *_ = np.linalg.lstsq(basis, y, rcond=None)
    return solution, y - basis @ solution


def tone(n, f_hz, amplitude, phase=0.3, dither=False):
    x = amplitude * 2048 * np.sin(2 * np.pi * f_hz / FS * n + phase)
    if dither:
        rng = np.random.default_rng(int(f_hz) & 0xFFFF)
        x = x + rng.uniform(-0.5, 0.5, len(n)) + rng.uniform(-0.5, 0.5, len(n))
    return np.clip(np.round(x), -2048, 2047).astype(np.int64)


def run_bitexact(x, n0, cfg):
    banks = np.zeros(len(x), dtype=np.int64)
    m, y_i, y_q, _ = ddc.ddc(x, n0, cfg, banks)
    return m, y_i.astype(np.float64) + 1j * y_q.astype(np.float64)


def measured_figures(cfg, n0, count=8192):
    """Ripple and rejection measured through the bit-exact DDC with tones around the NCO.

    The fit also takes the image of the real input tone, at -(2 f_nco + offset), so that its leakage
    does not bias the small alias amplitude. Offsets whose image folds onto the measured frequency
    are skipped. The tones carry triangular dither, because the 12-bit quantization error of a plain
    tone forms harmonics that can land on the measured frequency above -80 dB.
    """
    f_nco = cfg["ftw"][0] / 2.0 ** 32 * FS
    n = n0 + np.arange(count)

    def amplitude(offset, measured):
        image = fold(-(2 * f_nco + offset))
        if abs(image - measured) < 0.5e6:
            return None
        m, y = run_bitexact(tone(n, f_nco + offset, 0.5, dither=True), n0, cfg)
        solution, _ = fit(y, m.astype(np.float64), [measured, image])
        return abs(solution[0]) / (0.25 * 32768)

    gains = [amplitude(o, o) for o in np.linspace(-PASS_HZ, PASS_HZ, 41)]
    gains = np.array([g for g in gains if g is not None])
    alias_band = np.concatenate([np.linspace(-59e6, -40e6, 20), np.linspace(40e6, 59e6, 20)])
    leaks = [amplitude(o, fold(o)) for o in alias_band]
    worst = max(g for g in leaks if g is not None)
    return 20 * np.log10(gains.max() / gains.min()), -20 * np.log10(worst)


def sinad(cfg, n0, count):
    f_nco = FTW_R7 / 2.0 ** 32 * FS
    n = n0 + np.arange(count)
    x = tone(n, f_nco + OFFSET_R7, 0.9)
    banks = np.zeros(count, dtype=np.int64)
    m, y_i, y_q, _ = ddc.ddc(x, n0, cfg, banks)
    m_f, f_i, f_q = ddc.ddc_float(x, n0, cfg, banks)
    out = []
    for y in (y_i + 1j * y_q, f_i + 1j * f_q):
        solution, residual = fit(y.astype(complex), m.astype(np.float64), [OFFSET_R7, 0.0])
        out.append(10 * np.log10(abs(solution[0]) ** 2 / np.mean(np.abs(residual) ** 2)))
    return out[0], out[1], m, y_i + 1j * y_q


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, default=1 << 17, help="inputs for the SINAD fit")
    parser.add_argument("--n0", type=int, default=(1 << 32) - 50000, help="first input index")
    parser.add_argument("--plot", default=os.path.join(ROOT, "build", "ddc", "fig"), help="PNG folder, '' for none")
    args = parser.parse_args()

    cfg = ddc.default_config()
    cfg["ftw"] = [FTW_R7, FTW_R7]
    failed = []

    f, mag, ripple, rejection = coefficient_figures(cfg["coef"][0])
    print(f"decimator from coefficients: ripple {ripple:.4f} dB over +-20 MHz, alias rejection {rejection:.2f} dB")
    measured_ripple, measured_rejection = measured_figures(cfg, args.n0)
    print(f"decimator through the bit-exact DDC: ripple {measured_ripple:.4f} dB, "
          f"alias rejection {measured_rejection:.2f} dB")
    if max(ripple, measured_ripple) > RIPPLE_DB:
        failed.append("ripple")
    if min(rejection, measured_rejection) < REJECTION_DB:
        failed.append("rejection")

    bitexact, twin, m, y = sinad(cfg, args.n0, args.samples)
    print(f"SINAD at FTW 13/48 x 2^32, 0.9 FS tone 7.31 MHz above the NCO, {args.samples} inputs: "
          f"bit-exact {bitexact:.2f} dB, float64 twin {twin:.2f} dB, gap {twin - bitexact:.2f} dB")
    if twin - bitexact > SINAD_GAP_DB:
        failed.append("SINAD")

    if args.plot:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt
        os.makedirs(args.plot, exist_ok=True)
        figure, axes = plt.subplots(1, 2, figsize=(11, 4))
        axes[0].plot(f / 1e6, 20 * np.log10(np.maximum(mag, 1e-9)))
        axes[0].axvspan(FS / 2e6 - PASS_HZ / 1e6, FS / 2e6, color="0.9")
        axes[0].set(xlabel="MHz at 120 MSPS", ylabel="dB", ylim=(-120, 5), title="Half-band response")
        spectrum = np.fft.fftshift(np.fft.fft(y * np.blackman(len(y))))
        freq = np.fft.fftshift(np.fft.fftfreq(len(y), 2 / FS))
        level = 20 * np.log10(np.abs(spectrum) / np.abs(spectrum).max() + 1e-12)
        axes[1].plot(freq / 1e6, level, linewidth=0.5)
        axes[1].set(xlabel="MHz at 60 MSPS", ylabel="dBc", ylim=(-160, 5), title="Bit-exact DDC output")
        figure.tight_layout()
        figure.savefig(os.path.join(args.plot, "ddc.png"), dpi=110)
        print("plot", os.path.relpath(os.path.join(args.plot, "ddc.png"), ROOT))

    if failed:
        sys.exit("missed: " + ", ".join(failed))


if __name__ == "__main__":
    main()
