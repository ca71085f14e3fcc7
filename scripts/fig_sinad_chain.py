#!/usr/bin/python3
"""Whole-chain sine-fit SINAD of the bit-exact model against its double-precision twin."""

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from bfmodel import scenario, slice as slice_model  # noqa: E402

BOUND_DB = 0.5
WIN_LEN = 2048
EDGE = 16
NCO_RATIO = (13, 48)
OFFSET_HZ = 7.31e6


def case(amp_fs, offset_hz, ratio, frac_sel):
    ftw = (ratio[0] * (1 << 32) + ratio[1] // 2) // ratio[1]
    f_nco = ftw / 2.0 ** 32 * scenario.TICK_HZ
    return {
        "run": {"ticks": 20000, "start": 12000, "readout": False},
        "config": {"registers": {
            "TX_LEN": 100, "RANGE_DELAY": 400, "WIN_LEN": WIN_LEN, "CHAN_EN": 0xF, "CHAN_SEL": 1,
            "FTW": ftw, "TONE_LEN": 0, "REPLICA_LEN": 100, "FRAC_SEL": frac_sel, "SUM_SHIFT": 2},
            "tables": {"PRI": [6000]}},
        "adc": {"all": [{"tone": {"f_hz": f_nco + offset_hz, "amp_fs": amp_fs, "phase": 0.3}}]},
    }


def sine_fit_sinad(z):
    """Complex sine fit with the frequency refined around the spectral peak; SINAD in dB."""
    n = np.arange(len(z))
    spectrum = np.abs(np.fft.fft(z * np.hanning(len(z)), 16 * len(z)))
    w0 = 2 * math.pi * np.argmax(spectrum) / (16 * len(z))

    def residual(w):
        basis = np.stack([np.exp(1j * w * n), np.ones(len(z))], axis=1)
        coef, *_ = np.linalg.lstsq(basis, z, rcond=None)
        fit = basis @ coef
        return np.sum(np.abs(z - fit) ** 2), np.sum(np.abs(coef[0] * np.exp(1j * w * n)) ** 2)

    step = 2 * math.pi / (16 * len(z))
    for _ in range(40):
        candidates = [w0 - step, w0, w0 + step]
        w0 = min(candidates, key=lambda w: residual(w)[0])
        step /= 2
    noise, signal = residual(w0)
    return 10 * math.log10(signal / noise)


def run(label, amp_fs, offset_hz, ratio, frac_sel):
    scn = scenario.Scenario(case(amp_fs, offset_hz, ratio, frac_sel), name=label)
    result = slice_model.simulate(scn, double=True)
    line = result.lines[0]
    composite = (line["i"] + 1j * line["q"])[EDGE:-EDGE]
    composite_f = line["float"][EDGE:-EDGE]
    sel = line["aligned"][1]
    channel = (np.array(sel["i"]) + 1j * np.array(sel["q"]))[EDGE:-EDGE]
    channel_f = sel["float"][EDGE:-EDGE]
    rows = []
    for what, exact, double in (("composite", composite, composite_f), ("channel 1", channel, channel_f)):
        a, b = sine_fit_sinad(exact.astype(complex)), sine_fit_sinad(double)
        rows.append((label, what, a, b, b - a))
    return rows


def main():
    rows = []
    rows += run("R7 NCO 13/48, 0.9 FS, +7.31 MHz", 0.9, OFFSET_HZ, NCO_RATIO, 16)
    rows += run("NCO 13/48, 0.5 FS, -11.2 MHz, delay +15/64", 0.5, -11.2e6, NCO_RATIO, 31)
    print(f"{'case':44s} {'stream':10s} {'exact dB':>9s} {'double dB':>10s} {'loss dB':>8s}")
    failed = False
    for label, what, exact, double, loss in rows:
        print(f"{label:44s} {what:10s} {exact:9.2f} {double:10.2f} {loss:8.2f}")
        failed |= loss > BOUND_DB
    print(f"bound: loss at most {BOUND_DB} dB: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
