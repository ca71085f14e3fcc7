#!/usr/bin/python3
"""Stimulus and expected results for the calibration unit testbench."""

import argparse
import json
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from bfmodel import calib, secded  # noqa: E402

MASK32 = (1 << 32) - 1
DATA_BITS = 28
LEAD = 300            # samples an event is presented ahead of its start
M0 = (1 << 32) - 30000  # the sample index wraps through zero during the run
PRI = 3000
TX_LEN = 800
RX_DELAY = 3900
WIN_LEN = 1900
PULSES = 12
PRELOAD = 2 * 1024 + 200


def chirp(n, length, amplitude, delay=0.0):
    """Baseband linear FM over length samples, sampled at n - delay."""
    t = (n - delay) / length - 0.5
    phase = math.pi * 0.6 * length * t * t
    return amplitude * math.cos(phase), amplitude * math.sin(phase)


def replica_table(length, amplitude, twist):
    table = []
    for k in range(calib.REPLICA_ENTRIES):
        if k < length:
            i, q = chirp(k, length, amplitude)
            c, s = math.cos(twist * k), math.sin(twist * k)
            table.append((int(round(i * c - q * s)), int(round(i * s + q * c))))
        else:
            table.append((0, 0))
    return table


def banks(tone, replica):
    return (tone << calib.GROUP_TONE) | (replica << calib.GROUP_REPLICA)


def build(seed):
    rng = random.Random(seed)
    cfg = {
        "TONE_FTW": [0x1234_5678, 0x0E38_E38E],
        "TONE_LEN": [1200, 1920],
        "TONE_REF": [(3000 << 16) | (0 & 0xFFFF), ((2000 & 0xFFFF) << 16) | (-1500 & 0xFFFF)],
        "REPLICA_LEN": [700, 1100],
        "replica": [replica_table(700, 7000, 0.0), replica_table(1024, 8000, 0.002)],
    }
    replica_later = replica_table(700, 6000, -0.003)

    # SCHEDULE
    # Pulse k transmits at T_k and its window opens RX_DELAY later, after the next transmit.
    # Replica and tone switch banks on different pulses, and bank 0 is rewritten while bank 1 is in use.
    t0 = M0 + PRELOAD + 400
    pulses = []
    for k in range(PULSES):
        tone_bank = 1 if 5 <= k < 9 else 0
        replica_bank = 1 if 4 <= k < 8 else 0
        pulses.append({
            "k": k, "slot": k % 8, "tx": t0 + k * PRI, "banks": banks(tone_bank, replica_bank),
            "gain": 10 ** (rng.uniform(-10, 10) / 20), "theta": rng.uniform(-math.pi, math.pi),
            "tone": k != 3, "win_len": {1: 0, 6: 1500}.get(k, WIN_LEN), "tx_len": 0 if k == 2 else TX_LEN,
        })
    # Last pulse: a transmit forced into a tone window, which the interlock would have refused.
    collide = pulses[-1]
    collide["tx_at"] = pulses[-2]["tx"] + RX_DELAY + 300

    tx_events, rx_events = [], []
    for p in pulses:
        tx_events.append({"start": p.get("tx_at", p["tx"]), "len": p["tx_len"], "slot": p["slot"], "banks": p["banks"]})
        rx_events.append({"start": p["tx"] + RX_DELAY, "len": p["win_len"], "slot": p["slot"], "banks": p["banks"]})
    rx_events.pop()
    m_end = max(ev["start"] + ev["len"] for ev in tx_events + rx_events) + 400

    # TABLE STATE OVER TIME
    # Bank 0 is rewritten during pulses 4 to 8, so pulses 0 to 3 and 9 on see different contents.
    rewrite_at = pulses[4]["tx"] + 900
    mp_ops = []
    for bank in range(2):
        for index, (i, q) in enumerate(cfg["replica"][bank]):
            mp_ops.append(("R", 1, (bank << 10) | index, secded.encode(calib.replica_word(i, q), DATA_BITS)))
    for index, (i, q) in enumerate(replica_later):
        mp_ops.append(("R", 1, index, secded.encode(calib.replica_word(i, q), DATA_BITS)))
    rewrite_ops = len(mp_ops) - 2048

    # Single error in a data bit of bank 1 word 100, double error in the check bits of bank 0 word 50.
    single_code = secded.encode(calib.replica_word(*cfg["replica"][1][100]), DATA_BITS) ^ (1 << 5)
    double_code = secded.encode(calib.replica_word(*replica_later[50]), DATA_BITS) ^ (3 << 29)
    extra = [("R", 1, (1 << 10) | 100, single_code), ("R", 0, (1 << 10) | 100, 0),
             ("R", 0, 7, 0), ("T", 0, 0, 0), ("T", 0, 256, 0), ("T", 0, 1023, 0)]
    double_at = pulses[10]["tx"] - 600
    schedule = []
    m = M0 + 10
    for op in mp_ops[:2048] + extra:
        schedule.append((m, op))
        m += 2

    # Scrub repair between pulses 0 and 1: an upset word is written back and the next word is read
    # one sample (two cycles) later, as the scrubber does, then the repaired word is read.
    repair_words = {
        "R": (300, [secded.encode(calib.replica_word(i, q), DATA_BITS) for i, q in cfg["replica"][0][300:302]]),
        "T": (500, [secded.encode(calib.tone_word(*calib.tone_table()[k]), DATA_BITS) for k in (500, 501)]),
    }
    repair_reads = []
    assert m > pulses[0]["tx"] + TX_LEN + 400
    for table, (addr, (clean, after)) in repair_words.items():
        schedule += [(m, (table, 1, addr, clean ^ (1 << 11))), (m + 2, (table, 1, addr, clean)),
                     (m + 3, (table, 0, addr + 1, 0)), (m + 5, (table, 0, addr, 0))]
        repair_reads += [[table, after], [table, clean]]
        m += 8
    assert m < pulses[1]["tx"] - LEAD
    m = rewrite_at
    for op in mp_ops[2048:2048 + rewrite_ops]:
        schedule.append((m, op))
        m += 2
    schedule.append((double_at, ("R", 1, 50, double_code)))
    assert m < pulses[9]["tx"] - LEAD

    # STIMULUS
    samples = m_end - M0
    y_i, y_q, ok = [0] * samples, [0] * samples, [1] * samples
    noise = 2.0
    for n in range(samples):
        y_i[n] = rng.gauss(0.0, noise)
        y_q[n] = rng.gauss(0.0, noise)
    for p in pulses:
        ev_tx = p.get("tx_at", p["tx"])
        table = cfg["replica"][(p["banks"] >> calib.GROUP_REPLICA) & 1]
        length = min(cfg["REPLICA_LEN"][(p["banks"] >> calib.GROUP_REPLICA) & 1], 1024)
        for j in range(p["tx_len"]):
            n = ev_tx + j - M0
            i, q = chirp(j, length, 1.4 * p["gain"], delay=0.3) if j < length else (0.0, 0.0)
            rot = p["theta"]
            # coupled pulse: the stored replica shape through the channel's gain and phase
            ri, rq = (table[j] if j < 1024 else (0, 0))
            y_i[n] += p["gain"] * (ri * math.cos(rot) - rq * math.sin(rot)) * 0.6 + i
            y_q[n] += p["gain"] * (ri * math.sin(rot) + rq * math.cos(rot)) * 0.6 + q
        if p is collide:
            continue
        start = p["tx"] + RX_DELAY
        tone_bank = (p["banks"] >> calib.GROUP_TONE) & 1
        ftw = cfg["TONE_FTW"][tone_bank]
        for j in range(p["win_len"]):
            n = start + j - M0
            if j < cfg["TONE_LEN"][tone_bank]:
                if not p["tone"]:
                    continue
                phase = 2 * math.pi * (((ftw * (start + j)) & MASK32) / 2.0 ** 32) + p["theta"]
                y_i[n] += 2500 * p["gain"] * math.cos(phase)
                y_q[n] += 2500 * p["gain"] * math.sin(phase)
            else:
                y_i[n] += 800 * math.sin(0.01 * j)
    for n in range(samples):
        y_i[n] = calib.sat(int(round(y_i[n])), 16)
        y_q[n] = calib.sat(int(round(y_q[n])), 16)
    # a few flagged samples inside the tone of pulse 2
    for j in (10, 11, 500):
        ok[pulses[2]["tx"] + RX_DELAY + j - M0] = 0

    # EXPECTED
    def replica_at(ev):
        """Replica contents each transmit sees, with the double error passed through uncorrected."""
        bank = (ev["banks"] >> calib.GROUP_REPLICA) & 1
        if bank == 1:
            return cfg["replica"][1]
        return replica_later if ev["start"] > rewrite_at else cfg["replica"][0]

    expected = {"rx": [], "tx": []}
    expected["rx"] = calib.calib(y_i, y_q, M0, rx_events, [], cfg, ok)["rx"]
    single_reads = 0
    double_events = []
    for ev in tx_events:
        run_cfg = dict(cfg)
        run_cfg["replica"] = [replica_at(ev), replica_at(ev)]
        record = calib.calib(y_i, y_q, M0, rx_events, [ev], run_cfg, ok)["tx"][0]
        bank = (ev["banks"] >> calib.GROUP_REPLICA) & 1
        length = min(cfg["REPLICA_LEN"][bank], 1024, ev["len"])
        if bank == 1 and length > 100:
            single_reads += 1
        if bank == 0 and ev["start"] > double_at and length > 50:
            double_events.append(ev["slot"])
            record["flags"] |= calib.FLAG_ECC
        expected["tx"].append(record)
    expected["ecc_single_replica"] = single_reads
    expected["ecc_double_replica"] = len(double_events)
    expected["mp_reads"] = [
        ["R", single_code], ["R", secded.encode(calib.replica_word(*cfg["replica"][0][7]), DATA_BITS)],
        ["T", secded.encode(calib.tone_word(*calib.tone_table()[0]), DATA_BITS)],
        ["T", secded.encode(calib.tone_word(*calib.tone_table()[256]), DATA_BITS)],
        ["T", secded.encode(calib.tone_word(*calib.tone_table()[1023]), DATA_BITS)],
    ] + repair_reads
    expected["rx_events"] = len(rx_events)
    expected["tx_events"] = len(tx_events)

    twin = calib.calib_float(y_i, y_q, M0, rx_events, [], cfg, ok)
    expected["twin_corr"] = [(r["corr"].real * calib.G_ONE, r["corr"].imag * calib.G_ONE) for r in twin["rx"]]
    return cfg, samples, y_i, y_q, ok, tx_events, rx_events, schedule, expected


def write(out_dir, seed):
    cfg, samples, y_i, y_q, ok, tx_events, rx_events, schedule, expected = build(seed)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Each line drives one sample: m, y_i, y_q, ok, then an optional table operation.
    ops = dict(schedule)
    with open(out_dir / "samples.txt", "w") as f:
        f.write("%d\n" % samples)
        for n in range(samples):
            m = (M0 + n) & MASK32
            op = ops.get(M0 + n)
            if op is None:
                f.write("%08x %04x %04x %d 0 0 0 000 000000000\n" % (m, y_i[n] & 0xFFFF, y_q[n] & 0xFFFF, ok[n]))
            else:
                table, we, addr, code = op
                f.write("%08x %04x %04x %d 1 %d %d %03x %09x\n" % (
                    m, y_i[n] & 0xFFFF, y_q[n] & 0xFFFF, ok[n], 1 if table == "T" else 2, we, addr, code))

    for name, events in (("tx.txt", tx_events), ("rx.txt", rx_events)):
        with open(out_dir / name, "w") as f:
            f.write("%d\n" % len(events))
            for ev in events:
                f.write("%08x %04x %d %02x %08x\n" % (
                    ev["start"] & MASK32, ev["len"], ev["slot"], ev["banks"], (ev["start"] - LEAD) & MASK32))

    with open(out_dir / "prm.txt", "w") as f:
        for b in range(2):
            f.write("%08x %03x %08x %03x\n" % (cfg["TONE_FTW"][b], cfg["TONE_LEN"][b], cfg["TONE_REF"][b],
                                              cfg["REPLICA_LEN"][b]))

    with open(out_dir / "expected.json", "w") as f:
        json.dump(expected, f, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/calib/unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    write(pathlib.Path(args.out), args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
