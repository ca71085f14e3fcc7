"""Passband ripple through the chain: decimator alone, and decimator with every fractional-delay set."""

import math
import sys

import numpy as np

from .. import aligner, scenario, slice as slice_model

BOUND_DB = 0.1
PASS_HZ = 20.0e6
FREQS = np.linspace(-PASS_HZ, PASS_HZ, 21)
NCO_HZ = 30.0e6
PRI = 1200
RANGE_DELAY = 400
WIN_LEN = 512
EDGE = 16
START = 12000


def case(sets):
    adc = []
    for k, f in enumerate(FREQS):
        m = (START + 2 * PRI * k) // 2 + RANGE_DELAY
        adc.append({"tone": {"f_hz": NCO_HZ + f, "amp_fs": 0.5}, "from": 2 * m - 80, "to": 2 * (m + WIN_LEN) + 8})
    return {
        "run": {"ticks": START + 2 * PRI * len(FREQS) - 1500, "start": START, "readout": False},
        "config": {"registers": {
            "TX_LEN": 100, "RANGE_DELAY": RANGE_DELAY, "WIN_LEN": WIN_LEN, "CHAN_EN": 0xF,
            "FTW": {"hz": NCO_HZ}, "TONE_LEN": 0, "REPLICA_LEN": 100, "FRAC_SEL": list(sets)},
            "tables": {"PRI": [PRI]}},
        "adc": {"all": adc},
    }


def amplitude(z, f_hz):
    n = np.arange(len(z))
    tone = np.exp(2j * math.pi * f_hz / scenario.SAMPLE_HZ * n)
    return abs(np.vdot(tone, z.astype(complex)) / len(z))


def ripple(amplitudes):
    a = np.array(amplitudes)
    return 20 * math.log10(a.max() / a.min())


def main():
    rows = []
    decimator = None
    for first in range(0, aligner.SETS, 4):
        sets = list(range(first, first + 4))
        result = slice_model.simulate(scenario.Scenario(case(sets), name=f"ripple{first}"))
        if len(result.lines) < len(FREQS):
            print(f"expected {len(FREQS)} lines, got {len(result.lines)}")
            return 1
        per_set = {s: [] for s in sets}
        ddc_amp = []
        for line, f in zip(result.lines, FREQS):
            for c, s in enumerate(sets):
                a = line["aligned"][c]
                z = (np.array(a["i"]) + 1j * np.array(a["q"]))[EDGE:-EDGE]
                per_set[s].append(amplitude(z, f))
            if decimator is None:
                rx = line["pulse"].rx[0]
                y = result.channels[0].y
                z = np.array([complex(*y[m][:2]) for m in range(rx["start"], rx["start"] + rx["len"])])[EDGE:-EDGE]
                ddc_amp.append(amplitude(z, f))
        if decimator is None:
            decimator = ripple(ddc_amp)
        rows += [(s, (s - 16) / 64.0, ripple(per_set[s])) for s in sets]
    print(f"decimator alone: ripple {decimator:.4f} dB over +-{PASS_HZ / 1e6:.0f} MHz")
    print(f"{'set':>4s} {'delay':>7s} {'ripple dB':>10s}")
    for s, delay, r in rows:
        print(f"{s:4d} {delay:7.4f} {r:10.4f}")
    worst = max(r for _, _, r in rows + [(0, 0, decimator)])
    print(f"worst {worst:.4f} dB, bound {BOUND_DB} dB: {'pass' if worst <= BOUND_DB else 'FAIL'}")
    return 0 if worst <= BOUND_DB else 1


if __name__ == "__main__":
    sys.exit(main())
