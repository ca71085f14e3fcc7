"""ADC samples of each channel from the scenario's stimulus components and the schedule."""

import math

import numpy as np

from . import calib
from .scenario import TICK_HZ, SAMPLE_HZ

FULL_SCALE = 2048
GAIN_LEAD = 64             # a pulse's gain starts this many ticks before its window opens


def _span(component, n0, count, first=None, last=None):
    """Sample indices of [n0, n0 + count) inside the component's from/to and [first, last)."""
    lo, hi = component["span"]
    hi = n0 + count if hi is None else hi
    if first is not None:
        lo, hi = max(lo, first), min(hi, last)
    lo, hi = max(lo, n0), min(hi, n0 + count)
    return (lo, hi) if hi > lo else None


def _tone(out, n0, lo, hi, f_hz, amp, phase):
    n = np.arange(lo, hi, dtype=np.float64)
    out[lo - n0:hi - n0] += amp * FULL_SCALE * np.cos(2 * math.pi * f_hz * n / TICK_HZ + phase)


def _chirp(out, n0, lo, hi, start, p):
    n = np.arange(lo, hi, dtype=np.float64)
    length = 2 * int(p["len"])
    t = (n - start - (length - 1) / 2.0) / TICK_HZ
    duration = length / TICK_HZ
    phase = 2 * math.pi * p.get("f_hz", 0.0) * n / TICK_HZ + math.pi * p["bw_hz"] / duration * t * t
    out[lo - n0:hi - n0] += p.get("amp_fs", 0.5) * FULL_SCALE * np.cos(phase)


def _txpulse(out, n0, lo, hi, start, replica, ftw, amp):
    """Coupled transmit pulse: the replica, interpolated to 120 MSPS and mixed up to the DDC frequency."""
    r = np.array([complex(i, q) for i, q in replica], dtype=complex)
    peak = np.abs(r).max()
    if peak == 0:
        return
    n = np.arange(lo, hi, dtype=np.int64)
    pos = (n - start) / 2.0
    k = np.floor(pos).astype(np.int64)
    frac = pos - k
    k0 = np.clip(k, 0, len(r) - 1)
    k1 = np.clip(k + 1, 0, len(r) - 1)
    base = (1 - frac) * r[k0] + frac * r[k1]
    base[(k < 0) | (k >= len(r))] = 0
    angle = 2 * math.pi * ((ftw * (n & 0xFFFFFFFF)) & 0xFFFFFFFF).astype(np.float64) / 2.0 ** 32
    out[lo - n0:hi - n0] += amp * FULL_SCALE * (base * np.exp(1j * angle)).real / peak


def _gain(schedule, c, gains, n0, count):
    """Linear gain per sample: pulse j's gain holds from its window opening until the next one."""
    scale = np.ones(count)
    windows = [p for p in schedule.pulses if p.rx[c] is not None]
    for j, pulse in enumerate(windows):
        if j >= len(gains):
            break
        lo = max(2 * pulse.rx[c]["start"] - GAIN_LEAD - n0, 0)
        scale[lo:] = 10.0 ** (gains[j] / 20.0)
    return scale


def analog(scenario, schedule, c, n0, count):
    """Float samples at the ADC input of channel c, in LSB of the 12-bit converter."""
    out = np.zeros(count)
    for comp in scenario.adc[c]:
        p = comp["params"]
        kind = comp["kind"]
        if kind == "tone":
            span = _span(comp, n0, count)
            if span:
                _tone(out, n0, *span, p["f_hz"], p.get("amp_fs", 0.5), p.get("phase", 0.0))
        elif kind == "noise":
            span = _span(comp, n0, count)
            if span:
                rng = np.random.default_rng([int(p.get("seed", 1)), c])
                noise = rng.normal(0.0, p["sigma_lsb"], count)
                out[span[0] - n0:span[1] - n0] += noise[span[0] - n0:span[1] - n0]
        elif kind == "chirp":
            at = p.get("at", "tx")
            starts = [pulse.time for pulse in schedule.pulses] if at == "tx" else list(np.atleast_1d(at))
            for start in starts:
                span = _span(comp, n0, count, int(start), int(start) + 2 * int(p["len"]))
                if span:
                    _chirp(out, n0, *span, int(start), p)
        elif kind == "txpulse":
            for pulse in schedule.pulses:
                prm = pulse.prm
                start = pulse.time + p.get("latency", 0)
                span = _span(comp, n0, count, start, start + 2 * prm["TX_LEN"])
                if span:
                    length = max(1, min(prm["REPLICA_LEN"], calib.REPLICA_ENTRIES))
                    _txpulse(out, n0, *span, start, pulse.replica[c][:length], prm[("FTW", c)], p.get("amp_fs", 0.5))
        elif kind == "caltone":
            for pulse in schedule.pulses:
                rx = pulse.rx[c]
                if rx is None:
                    continue
                prm = pulse.prm
                tone_len = min(prm[("TONE_LEN", c)], rx["len"])
                start = 2 * rx["start"] + p.get("latency", 0)
                span = _span(comp, n0, count, start, start + 2 * tone_len)
                if not span:
                    continue
                f_hz = p.get("f_hz")
                if f_hz is None:
                    f_hz = (prm[("FTW", c)] / 2.0 ** 32 * TICK_HZ
                            + calib.signed(prm[("TONE_FTW", c)], 32) / 2.0 ** 32 * SAMPLE_HZ)
                _tone(out, n0, *span, f_hz, p.get("amp_fs", 0.1), p.get("phase", 0.0))
    gains = scenario.gain_db[c]
    if gains:
        out *= _gain(schedule, c, gains, n0, count)
    return out


def quantize(values):
    return np.clip(np.round(values), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


def adc_samples(scenario, schedule, c, n0, count):
    return quantize(analog(scenario, schedule, c, n0, count))
