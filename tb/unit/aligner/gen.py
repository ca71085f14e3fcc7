"""Stimulus and expected outputs of the aligner unit testbench, from the bit-exact model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from bfmodel import aligner as al  # noqa: E402
from bfmodel import secded  # noqa: E402

# STIMULUS KINDS
RST, Y, RX, TX, CF, MW, MR, UE, UT, PRM, END, UV, UQ, UD = range(14)
# EVENT KINDS
EV_RX_DONE, EV_TX_DONE, EV_PAR_ERR, EV_MP_ACK = 1, 2, 3, 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--arrival", type=int, default=31,
                        help="y[m] arrives at tick 2m + arrival (15 to 46)")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    stim = []

    def put(tick, kind, *fields):
        fields = list(fields) + [0] * (5 - len(fields))
        stim.append((tick, kind, [f & 0xFFFFFFFF for f in fields]))

    reset_end = 12370
    put(0, RST, 1)
    put(reset_end, RST, 0)
    flushed = al.flush_tick(reset_end)

    # PARAMETERS AND TABLE
    prm = {"int_delay": [2047, 0], "frac_sel": [0, 27]}
    put(1, PRM, prm["int_delay"][0], prm["int_delay"][1], prm["frac_sel"][0], prm["frac_sel"][1])
    sets0 = al.default_sets()
    sets1 = [[rng.randint(-20000, 20000) for _ in range(al.TAPS)] for _ in range(al.SETS)]
    codes = al.table_codes(sets0, sets1)
    t = reset_end + 10
    for addr, code in enumerate(codes):
        put(t, MW, addr, code)
        t += 1
    events = []
    for addr in (0, 5, 0x100 + 27 * 8 + 3, 511):
        t += 3
        put(t, MR, addr)
        events.append((t + 3, EV_MP_ACK, codes[addr]))
    t_table_upset = t + 20
    table_upset = (0x000 + 0 * 8 + 4, 9)                 # bank 0, set 0, tap 4, data bit 9
    put(t_table_upset, UT, *table_upset)

    # WINDOWS
    # A, C and E use bank 0 (delay 2047), B and D bank 1 (delay 0). B is written while A still drains and
    # gets its factor on the last allowed tick. C has a blanked span, echo-buffer upsets and a factor
    # one tick late, so E, on the same slot, finds that factor still valid. D is one sample long.
    m0 = (flushed - al.WRITE_OFFSET) // 2 + 60
    rx = [
        {"name": "A", "start": m0, "len": 300, "slot": 2, "banks": 0x00},
        {"name": "B", "start": 0, "len": 420, "slot": 3, "banks": 0x20},
        {"name": "C", "start": 0, "len": 350, "slot": 4, "banks": 0x00},
        {"name": "D", "start": 0, "len": 1, "slot": 5, "banks": 0x20},
        {"name": "E", "start": 0, "len": 120, "slot": 4, "banks": 0x00},
    ]
    gap_u = 40
    for prev, w in zip(rx, rx[1:]):
        bank_prev = (prev["banks"] >> al.G_ALIGN) & 1
        bank = (w["banks"] >> al.G_ALIGN) & 1
        u_end = prev["start"] + prm["int_delay"][bank_prev] + prev["len"]
        start = u_end + gap_u - prm["int_delay"][bank]
        w["start"] = max(start, prev["start"] + prev["len"] + 300)
    for w in rx:
        bank = (w["banks"] >> al.G_ALIGN) & 1
        w["u"] = w["start"] + prm["int_delay"][bank]

    by_name = {w["name"]: w for w in rx}
    tx = [{"start": by_name["A"]["start"] - 700, "len": 80, "slot": 2, "banks": 0},
          {"start": by_name["C"]["start"] + 100, "len": 20, "slot": 4, "banks": 0}]

    # SAMPLES
    m_first = (reset_end - args.arrival) // 2 - 20
    m_last = rx[-1]["start"] + rx[-1]["len"] + 40
    y = {}
    b = by_name["B"]
    for m in range(m_first, m_last + 1):
        mode = rng.random()
        if mode < 0.05:
            i, q = rng.choice([-32768, 32767]), rng.choice([-32768, 32767])
        else:
            i, q = rng.randint(-30000, 30000), rng.randint(-30000, 30000)
        ok = not (b["start"] + 50 <= m < b["start"] + 53)
        y[m] = (i, q, ok)
        put(2 * m + args.arrival, Y, m, i, q, int(ok))

    # CORRECTION FACTORS
    def deadline(w):
        return al.read_edge(w["u"]) - 3

    corr = [
        (deadline(by_name["A"]) - 900, 2, 9000, -3000),
        (deadline(by_name["B"]), 3, -131072, 131071),
        (deadline(by_name["C"]) + 1, 4, 5000, 7000),
        (deadline(by_name["D"]) - 40, 5, 8192, 0),
    ]
    for tc, slot, gi, gq in corr:
        put(tc, CF, slot, gi, gq)

    # ECHO-BUFFER UPSETS
    c = by_name["C"]
    upsets = [(c["u"] + 30, 5), (c["u"] + 31, al.W_BIT), (c["u"] + c["len"] + 2, 20),
              (c["u"] + 200, al.P_BIT)]
    for u, bit in upsets:
        put(al.read_edge(u) - 10, UE, u % al.DEPTH, bit)

    # UPSETS OF PROTECTED STATE
    # Voted registers: (target, copy, bit) as numbered in tb_aligner.sv.
    a, b, e = by_name["A"], by_name["B"], by_name["E"]
    put(2 * (b["start"] + 100), UV, 0, 1, 0)                       # open flag in window B
    put(2 * (tx[1]["start"] + tx[1]["len"]) + 6, UV, 1, 0, 2)     # blanking tail counter
    put(flushed + 500, UV, 2, 2, 1)                                # flush state
    put(corr[1][0] - 50, UV, 3, 0, 3)                              # factor valid of slot 3
    put(al.read_edge(a["u"] + 100), UV, 4, 1, 0)                   # current bank in window A
    put(al.read_edge(a["u"] + 120), UV, 4, 2, 1)                   # current active in window A
    put(al.decide_edge(b["start"]) + 40, UV, 5, 0, 1)              # queue write pointer
    put(al.read_edge(a["u"]) + 40, UV, 6, 2, 0)                    # queue read pointer
    put(al.read_edge(a["u"]) + 2, UV, 7, 1, 1)                     # queue settle count
    put(al.read_edge(a["u"] + 50), UV, 8, 0, 14)                   # bank 0 tap 3
    put(al.read_edge(b["u"] + 50), UV, 9, 2, 5)                    # bank 1 tap 2
    for k, w in enumerate(rx):                                     # one bit of each queue word
        put((al.decide_edge(w["start"]) + al.read_edge(w["u"])) // 2, UQ, k % 8, (7 * k + 3) % 26)
    for bit in range(7):                                           # each bit of a decision word
        m = a["start"] + 10 + bit
        put(2 * m + 20, UD, m % 64, bit)

    # DESCRIPTORS
    # As the sequencer does, each is withdrawn when real time passes its end and the next follows.
    def present(kind, descs, first_tick):
        tick = first_tick
        for d in descs:
            if tick > 2 * (d["start"] - 256):
                raise ValueError(f"descriptor at {d['start']} presented late")
            put(tick, kind, 1, d["start"], d["len"], d["slot"], d["banks"])
            tick = 2 * (d["start"] + d["len"])
        put(tick, kind, 0, 0, 0, 0, 0)

    present(RX, rx, reset_end + 2)
    present(TX, tx, reset_end + 2)

    # MODEL
    u_first = rx[0]["u"] - 20
    u_count = rx[-1]["u"] + rx[-1]["len"] + 20 - u_first
    out = al.aligner(y, rx, tx, corr, prm, codes, u_first, u_count, upsets, flushed_at=flushed)

    end_tick = al.output_tick(u_first + u_count) + 4
    put(end_tick, END)
    stim.sort(key=lambda s: (s[0], s[1]))
    with open(args.out / "stim.txt", "w") as f:
        for tick, kind, fields in stim:
            f.write(f"{tick:x} {kind:x} " + " ".join(f"{v:x}" for v in fields) + "\n")

    with open(args.out / "expect.txt", "w") as f:
        for k, u in enumerate(out["u"]):
            f.write(f"{al.output_tick(u):x} {u:x} {out['i'][k] & 0xFFFF:x} {out['q'][k] & 0xFFFF:x} "
                    f"{out['in'][k]} {out['flag'][k]} {out['blank'][k]} {out['perr'][k]}\n")

    for tick in out["events"]["rx_done"]:
        events.append((tick, EV_RX_DONE, 0))
    for tick in out["events"]["tx_done"]:
        events.append((tick, EV_TX_DONE, 0))
    for tick in out["events"]["par_err"]:
        events.append((tick, EV_PAR_ERR, 0))
    events.sort()
    with open(args.out / "events.txt", "w") as f:
        for tick, kind, value in events:
            f.write(f"{tick:x} {kind:x} {value:x}\n")

    inside = sum(out["in"])
    print(f"aligner stimulus: {len(stim)} events, {len(out['u'])} outputs ({inside} inside windows, "
          f"{sum(out['flag'])} flagged, {sum(out['blank'])} blanked, {sum(out['perr'])} parity), "
          f"{len(events)} events, end at tick {end_tick}")
    assert sum(out["perr"]) > 0 and sum(out["blank"]) > 0 and inside > 1000
    assert secded.decode(codes[table_upset[0]] ^ (1 << table_upset[1]), al.COEF_BITS)[1]


if __name__ == "__main__":
    main()
