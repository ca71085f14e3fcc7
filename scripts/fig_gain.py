#!/usr/bin/python3
"""Calibrated pulse power with the receive gain stepped between pulses, through the DDC and calibration models."""

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from bfmodel import calib, ddc  # noqa: E402

MASK32 = (1 << 32) - 1
DDC_FTW = 1 << 30                      # 30 MHz mixes to baseband
TONE_OFFSET_HZ = 5.0e6                 # tone 5 MHz above the carrier
TONE_FTW = int(round(TONE_OFFSET_HZ / 60.0e6 * 2 ** 32))
TONE_LEN = 1024
ECHO_LEN = 2048
GAP = 200                              # samples between windows
BASE_AMPLITUDE = 180.0                 # ADC LSB at 0 dB, so 20 dB stays below full scale
NOISE_LSB = 1.0
LIMIT_DB = 0.2


def gain_steps():
    """Gain in dB of every pulse: extreme steps first, then a ramp, then a seeded shuffle."""
    steps = [1, 20, 1, 20, 10, 1]
    steps += list(range(1, 21))
    rng = np.random.default_rng(5)
    steps += [int(g) for g in rng.integers(1, 21, size=14)]
    return steps


def adc_stream(gains_db, rng):
    """ADC samples of all pulses and the window of each, in decimated samples."""
    window = TONE_LEN + ECHO_LEN
    pulse_inputs = 2 * (window + GAP)
    count = len(gains_db) * pulse_inputs + 400
    n = np.arange(count, dtype=np.int64)
    x = rng.normal(0.0, NOISE_LSB, count)
    windows = []
    for k, gain_db in enumerate(gains_db):
        gain = 10 ** (gain_db / 20.0)
        theta = 0.35 * gain_db            # the chain's phase moves with its gain setting
        start_m = 100 + k * (window + GAP)
        first = 2 * start_m
        tone = slice(first, first + 2 * TONE_LEN)
        echo = slice(first + 2 * TONE_LEN, first + 2 * window)
        carrier = 2 * math.pi * (30.0e6 + TONE_OFFSET_HZ) / 120.0e6
        x[tone] += BASE_AMPLITUDE * gain * np.cos(carrier * n[tone] + theta)
        # echo: linear FM from 7.5 MHz below the carrier up to the carrier
        local = n[echo] - n[echo][0]
        sweep = 2 * math.pi * (30.0e6 / 120.0e6) * n[echo] + np.pi * 15.0e6 / 120.0e6 * (
            local * local / (2 * ECHO_LEN) - local)
        x[echo] += BASE_AMPLITUDE * gain * np.cos(sweep + theta)
        windows.append(start_m)
    x = np.clip(np.round(x), -2048, 2047).astype(np.int64)
    return x, windows


def correct(a_i, a_q, g_i, g_q):
    """z = sat16((a g + 2^12) >>> 13) per component of the complex product."""
    z_i = (a_i * g_i - a_q * g_q + (1 << 12)) >> 13
    z_q = (a_i * g_q + a_q * g_i + (1 << 12)) >> 13
    return np.clip(z_i, -32768, 32767), np.clip(z_q, -32768, 32767)


def run(gains_db, seed):
    rng = np.random.default_rng(seed)
    x, windows = adc_stream(gains_db, rng)
    cfg = ddc.default_config()
    cfg["ftw"] = [DDC_FTW, DDC_FTW]
    m, y_i, y_q, y_ok = ddc.ddc(x, 0, cfg, np.zeros(len(x), dtype=np.int64))
    m0 = int(m[0])

    # Reference: the tone phasor the chain shows at 10 dB, so a corrected line keeps that scale.
    ref_amplitude = BASE_AMPLITUDE * 10 ** (10 / 20.0) * 8.0
    ref_word = (int(round(ref_amplitude)) & 0xFFFF) << 16
    cal_cfg = {"TONE_FTW": [TONE_FTW, TONE_FTW], "TONE_LEN": [TONE_LEN, TONE_LEN],
               "TONE_REF": [ref_word, ref_word], "REPLICA_LEN": [0, 0],
               "replica": [[(0, 0)] * 1024, [(0, 0)] * 1024]}
    rx = [{"start": start, "len": TONE_LEN + ECHO_LEN, "slot": k % 8, "banks": 0}
          for k, start in enumerate(windows)]
    exact = calib.calib(y_i, y_q, m0, rx, [], cal_cfg, y_ok)["rx"]
    twin = calib.calib_float(y_i, y_q, m0, rx, [], cal_cfg, y_ok)["rx"]

    rows = []
    for k, (ev, record, ideal) in enumerate(zip(rx, exact, twin)):
        echo = slice(ev["start"] + TONE_LEN + 16 - m0, ev["start"] + TONE_LEN + ECHO_LEN - 16 - m0)
        a_i, a_q = y_i[echo].astype(np.int64), y_q[echo].astype(np.int64)
        z_i, z_q = correct(a_i, a_q, record["corr"][0], record["corr"][1])
        raw = float(np.mean(a_i.astype(float) ** 2 + a_q.astype(float) ** 2))
        fixed = float(np.mean(z_i.astype(float) ** 2 + z_q.astype(float) ** 2))
        floating = raw * abs(ideal["corr"]) ** 2
        rows.append({"pulse": k, "gain_db": gains_db[k], "raw_db": 10 * math.log10(raw),
                     "cal_db": 10 * math.log10(fixed), "twin_db": 10 * math.log10(floating),
                     "tonelow": bool(record["flags"] & calib.FLAG_TONELOW)})
    return rows, len(exact)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="runs/calib_gain.txt")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    gains_db = gain_steps()
    rows, corrections = run(gains_db, args.seed)
    cal = [r["cal_db"] for r in rows]
    twin = [r["twin_db"] for r in rows]
    raw = [r["raw_db"] for r in rows]
    spread = max(cal) - min(cal)
    failures = []
    if corrections != len(gains_db):
        failures.append("%d corrections for %d pulses" % (corrections, len(gains_db)))
    if any(r["tonelow"] for r in rows):
        failures.append("a pulse reported tonelow")
    if spread > LIMIT_DB:
        failures.append("calibrated power spread %.3f dB over %.1f dB" % (spread, LIMIT_DB))

    lines = ["generated by scripts/fig_gain.py (make fig-gain), seed %d" % args.seed,
             "pulse gain_db raw_db cal_db twin_db step_db"]
    for k, r in enumerate(rows):
        step = r["gain_db"] - rows[k - 1]["gain_db"] if k else 0
        lines.append("%5d %7d %6.2f %6.3f %7.3f %7d" % (r["pulse"], r["gain_db"], r["raw_db"], r["cal_db"],
                                                       r["twin_db"], step))
    lines.append("pulses %d, corrections %d" % (len(rows), corrections))
    lines.append("raw power spread %.2f dB" % (max(raw) - min(raw)))
    lines.append("calibrated power spread %.3f dB (limit %.1f dB), double-precision twin %.3f dB" % (
        spread, LIMIT_DB, max(twin) - min(twin)))
    first_after_step = [r["cal_db"] for k, r in enumerate(rows) if k and r["gain_db"] != rows[k - 1]["gain_db"]]
    lines.append("first pulse after each step: %d pulses, spread %.3f dB" % (
        len(first_after_step), max(first_after_step) - min(first_after_step)))
    lines.append("result: %s" % ("; ".join(failures) if failures else "pass"))
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
