"""Calibrated pulse power through the whole chain with the receive-chain gain stepped every pulse."""

import math
import sys

import numpy as np

from .. import scenario, slice as slice_model

BOUND_DB = 0.2
GAINS_DB = [1, 20, 1, 10, 20, 5, 15, 1, 20, 7, 12, 3, 18, 1, 9, 20, 2, 14, 6, 11]
TONE_LEN = 64
WIN_LEN = 600
EDGE = 16

# The echo tone sits three integration bins from the calibration tone, so it adds nothing to the tone
# result over TONE_LEN samples and the figure shows the calibration alone.
BIN_HZ = 60.0e6 / TONE_LEN


def case():
    return {
        "run": {"ticks": 2 * 2000 * len(GAINS_DB) + 12000, "start": 12000, "readout": False},
        "config": {"registers": {
            "TX_LEN": 100, "RANGE_DELAY": 400, "WIN_LEN": [WIN_LEN, 0, 0, 0], "CHAN_EN": 1,
            "FTW": {"hz": 30.0e6}, "TONE_FTW": {"hz": BIN_HZ}, "TONE_LEN": [TONE_LEN, 0, 0, 0],
            "TONE_REF_I": [160, 0, 0, 0], "REPLICA_LEN": 100, "FRAC_SEL": 16},
            "tables": {"PRI": [2000]}},
        "adc": {0: [{"tone": {"f_hz": 30.0e6 + 3 * BIN_HZ, "amp_fs": 0.05}},
                    {"caltone": {"amp_fs": 0.03}},
                    {"noise": {"sigma_lsb": 0.5, "seed": 4}},
                    {"gain_db": GAINS_DB}]},
    }


def main():
    result = slice_model.simulate(scenario.Scenario(case(), name="gain"))
    rows = []
    for line, gain in zip(result.lines, GAINS_DB):
        z = (line["i"] + 1j * line["q"])[TONE_LEN + EDGE:WIN_LEN - EDGE]
        rows.append((line["pulse"].k, gain, 10 * math.log10(np.mean(np.abs(z) ** 2))))
    if len(rows) != len(GAINS_DB):
        print(f"expected {len(GAINS_DB)} lines, got {len(rows)}")
        return 1
    powers = np.array([p for _, _, p in rows])
    print(f"{'pulse':>5s} {'gain dB':>8s} {'power dB':>9s} {'from mean':>9s}")
    for k, gain, power in rows:
        print(f"{k:5d} {gain:8.1f} {power:9.3f} {power - powers.mean():9.3f}")
    spread = powers.max() - powers.min()
    print(f"spread {spread:.3f} dB over {len(rows)} pulses, bound {BOUND_DB} dB: {'pass' if spread <= BOUND_DB else 'FAIL'}")
    return 0 if spread <= BOUND_DB else 1


if __name__ == "__main__":
    sys.exit(main())
