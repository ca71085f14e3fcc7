#!/usr/bin/python3
"""Composite ripple of the DDC and the fractional-delay FIR over every 1/64-sample delay step.

Tones across +-20 MHz go through the bit-exact DDC (half-band decimator, both half-sample phases) and
the bit-exact fractional-delay FIR of every coefficient set. The ripple of one delay step is the spread
of the tone gains in dB.
"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import aligner, ddc  # noqa: E402

FS = 120e6
PASS_HZ = 20e6
RIPPLE_DB = 0.1
CARRIER_FTW = 1 << 30            # NCO at 30 MHz
SAMPLES = 4096


def tone_gains(f_hz, sets):
    """Complex gain of every (half, set) pair for one baseband tone."""
    count = 2 * SAMPLES + 64
    n = np.arange(count)
    x = np.round(0.9 * 2047 * np.cos(2 * np.pi * (FS / 4 + f_hz) * n / FS + 0.4)).astype(np.int64)
    gains = np.zeros((2, len(sets)), dtype=complex)
    for half in range(2):
        cfg = ddc.default_config()
        cfg["ftw"] = [CARRIER_FTW, CARRIER_FTW]
        cfg["half"] = [half, half]
        m, y_i, y_q, _ = ddc.ddc(x, 0, cfg, np.zeros(count, dtype=np.int64))
        w = 2 * np.pi * f_hz / (FS / 2)
        for s, coef in enumerate(sets):
            a_i, a_q = aligner.fir_array(y_i, y_q, coef)
            u = m[3:3 + len(a_i)]
            a = (a_i + 1j * a_q)[16:]
            basis = np.exp(1j * w * u[16:])
            gains[half, s] = np.vdot(basis, a) / len(a)
    return gains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tones", type=int, default=81)
    parser.add_argument("--plot", help="write a PNG of the worst delay steps here")
    args = parser.parse_args()

    sets = aligner.default_sets()
    freqs = np.linspace(-PASS_HZ, PASS_HZ, args.tones)
    gains = np.array([tone_gains(f, sets) for f in freqs])      # tone, half, set
    level = 20 * np.log10(np.abs(gains))
    ripple = level.max(axis=0) - level.min(axis=0)               # half, set

    # delay of the step against the other half-sample phase, in 1/64 sample
    steps = []
    for half in range(2):
        for s in range(len(sets)):
            steps.append((ripple[half, s], half, s, (s - 16) - 32 * half))
    steps.sort(reverse=True)
    print(f"composite ripple over +-20 MHz, {args.tones} tones, 64 delay steps (DDC half-band + "
          f"7-tap fractional delay, bit-exact)")
    for value, half, s, delay in steps[:6]:
        print(f"  half {half} set {s:2d} (delay {delay:+d}/64): {value:.4f} dB")
    worst = steps[0][0]
    print(f"worst composite ripple {worst:.4f} dB, limit {RIPPLE_DB} dB: "
          f"{'PASS' if worst <= RIPPLE_DB else 'FAIL'}")

    if args.plot:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt
        fig, ax = plt.subplots(figsize=(7, 4))
        for value, half, s, delay in steps[:4]:
            ax.plot(freqs / 1e6, level[:, half, s] - level[:, half, s].mean(),
                    label=f"delay {delay:+d}/64, {value:.3f} dB")
        ax.set_xlabel("baseband frequency (MHz)")
        ax.set_ylabel("gain about its mean (dB)")
        ax.grid(True)
        ax.legend()
        fig.tight_layout()
        fig.savefig(args.plot, dpi=120)

    if worst > RIPPLE_DB:
        sys.exit(1)


if __name__ == "__main__":
    main()
