"""Stimulus and expected outputs of the weighted-sum unit testbench, from the bit-exact model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from bfmodel import wsum as ws  # noqa: E402
from bfmodel.aligner import LAT_ALIGN  # noqa: E402

# STIMULUS KINDS
RST, A, LN, MW, MR, UT, PRM, END, GARBAGE, RU = range(10)
# EVENT KINDS
EV_ACK, EV_ECC = 1, 2
# VOTED REGISTERS, numbered as in tb_wsum.sv
R_ALIVE, R_EVEN, R_FRONT, R_F1, R_STALE, R_F2, R_STATE, R_LINE = range(8)
R_TAG = 8                                    # g_tag[k].mark_reg is R_TAG + k
R_EVENT, R_MARK, R_FLAG = 16, 17, 18
TAG_STAGES = 8
F1_NEAR, F1_BEHIND = 16, 17                  # f1_reg is {behind, near, offset[15:0]}
F2_PAST, F2_LAST, F2_FIRST, F2_IN = range(4)  # f2_reg is {in, first, last, past}


def register_upsets(lines):
    """One upset of one copy of each voted register, each where a single flip-flop would change
    the lines the sum emits. The front judges sample u in tick 2u + LAT_ALIGN - 5 (odd), from f1 in
    the tick before and front_u in the tick before that. Each entry is (name, tick, register, copy,
    bit)."""
    def judged(u):
        return 2 * u + LAT_ALIGN - 5

    line0, line1, line3, line4 = lines[0]["ustart"], lines[1]["ustart"], lines[3]["ustart"], lines[4]
    return [
        # line 0: no start, a tag pair out of step, and three early releases
        ("f2_first", judged(line0), R_F2, 0, F2_FIRST),
        ("even", judged(line0 + 100) + 1, R_EVEN, 0, 0),
        ("front", judged(line0 + 150) - 2, R_FRONT, 1, 20),
        ("f1_offset", judged(line0 + 200) - 1, R_F1, 2, 15),
        ("f2_past", judged(line0 + 250), R_F2, 0, F2_PAST),
        ("f2_last", judged(line0 + 300), R_F2, 1, F2_LAST),
        # line 1: released while it waits for its start, or in its middle
        ("f1_behind", judged(line1 - 20) - 1, R_F1, 0, F1_BEHIND),
        ("state", judged(line1 + 300), R_STATE, 1, 1),
        ("line", judged(line1 + 400), R_LINE, 2, 30),
        ("f1_near", judged(line1 + 600) - 1, R_F1, 1, F1_NEAR),
        # line 3: its first sample judged with the stale mark, one sample left out
        ("stale", judged(line3) - 1, R_STALE, 2, 0),
        ("f2_in", judged(line3 + 100), R_F2, 2, F2_IN),
        # line 4, taken on its last allowed tick, delayed by one tick
        ("alive", line4["present"], R_ALIVE, 1, 0),
    ] + output_upsets(lines)


def output_upsets(lines):
    """Every bit of one copy of each tag stage and output register, upset at once. Sample u leaves
    in the even tick T = output_tick(u). Tag stage k holds it in ticks T - 16 + 2k and T - 15 + 2k,
    and the upset falls in the first of them. Entries are (name, tick, register, copy, bits)."""
    line0, line1, line3, line4 = (lines[k] for k in (0, 1, 3, 4))
    picks = [line0["ustart"], line0["ustart"] + line0["len"] - 1,
             line1["ustart"], line1["ustart"] + line1["len"] - 1,
             line3["ustart"], line3["ustart"] + line3["len"] - 1,
             line4["ustart"], line4["ustart"] + line4["len"] - 1]
    out = []
    for k, u in enumerate(picks):
        out.append((f"tag{k}", ws.output_tick(u) - 2 * (TAG_STAGES - k), R_TAG + k, k % 3, range(6)))
    gap = ws.output_tick(line0["ustart"] + line0["len"] + 5)
    out += [
        # s_valid and ecc_double in a tick without a sample, first, last and slot on a line's last
        # sample, the flags in a tick with a sample and in one without
        ("event", gap, R_EVENT, 0, range(2)),
        ("mark", ws.output_tick(line1["ustart"] + line1["len"] - 1), R_MARK, 1, range(5)),
        ("flag", ws.output_tick(line0["ustart"] + 201), R_FLAG, 2, range(12)),
        ("flag_gap", gap + 1, R_FLAG, 0, range(12)),
    ]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--upsets", default="all",
                        help="register upsets to apply: all, none or names separated by commas")
    parser.add_argument("--single", action="store_true",
                        help="upset all three copies, as a single flip-flop would be upset")
    parser.add_argument("--list", action="store_true", help="print the register upset names")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    stim = []

    def put(tick, kind, *fields):
        fields = list(fields) + [0] * (8 - len(fields))
        stim.append((tick, kind, [f & 0xFFFFFFFFFF for f in fields]))

    put(0, RST, 1)
    put(20, RST, 0)
    prm = {"chan_sel": [2, 1], "weight_step": [2, 0], "sum_shift": [1, 0]}
    put(1, PRM, prm["chan_sel"][0], prm["chan_sel"][1], prm["weight_step"][0], prm["weight_step"][1],
        prm["sum_shift"][0], prm["sum_shift"][1])

    # WEIGHT TABLES
    # Weights near unity, with a few large ones so that sums saturate.
    weights = []
    for c in range(4):
        per_bank = []
        for bank in range(2):
            table = []
            for i in range(1024):
                if rng.random() < 0.03:
                    table.append((rng.choice([-32768, 32767]), rng.choice([-32768, 32767])))
                else:
                    table.append((rng.randint(-20000, 20000), rng.randint(-20000, 20000)))
            per_bank.append(table)
        weights.append(per_bank)
    codes = [ws.weight_codes(w) for w in weights]
    t = 30
    for addr in range(2048):
        put(t, MW, addr, codes[0][addr], codes[1][addr], codes[2][addr], codes[3][addr])
        t += 1
    events = []
    for addr in (0, 1023, 1024, 2047):
        t += 4
        put(t, MR, addr)
        events.append((t + 3, EV_ACK, tuple(codes[c][addr] for c in range(4))))

    # LINES
    # Line 1 uses the other bank (step, shift, selected channel), is longer than 1,024 weight steps and
    # saturates. Line 2 comes after its start and is skipped, line 3 meets weight upsets, line 4 is
    # taken on the last allowed tick and line 5 one tick later, so it is skipped.
    u0 = max(300, (t - LAT_ALIGN) // 2 + 300)
    lines = [
        {"slot": 1, "ustart": u0, "len": 400, "banks": 0x00},
        {"slot": 2, "ustart": u0 + 400 + 40, "len": 1100, "banks": 0x42},
        {"slot": 3, "ustart": u0 + 1540 + 40, "len": 60, "banks": 0x00, "late": True},
        {"slot": 4, "ustart": u0 + 1640 + 40, "len": 300, "banks": 0x00},
        {"slot": 5, "ustart": u0 + 1980 + 40, "len": 50, "banks": 0x42},
        {"slot": 6, "ustart": u0 + 2070 + 40, "len": 50, "banks": 0x00, "late": True},
    ]

    # ALIGNED STREAMS
    aligned = [{} for _ in range(4)]
    windows = {
        0: [(0, 0, 400), (1, 0, 1100), (2, 0, 60), (3, 0, 300)],
        1: [(0, 100, 400), (1, 0, 900), (2, 0, 60), (3, 30, 250)],
        2: [(0, 0, 250), (1, 200, 1100), (3, 0, 300)],
        3: [(0, 50, 350), (1, 0, 1100), (2, 10, 60), (3, 0, 120), (4, 0, 50), (5, 0, 50)],
    }
    for c, spans in windows.items():
        for k, lo, hi in spans:
            line = lines[k]
            for j in range(lo, hi):
                u = line["ustart"] + j
                if k == 1 and 500 <= j < 540:
                    i, q = rng.choice([-32768, 32767]), rng.choice([-32768, 32767])
                else:
                    i, q = rng.randint(-9000, 9000), rng.randint(-9000, 9000)
                blank = int(k == 0 and c == 1 and 200 <= j < 204)
                if blank:
                    i = q = 0
                perr = int(k == 0 and c == 3 and j == 77)
                flag = int(blank or perr or rng.random() < 0.01)
                aligned[c][u] = (i, q, 1, flag, blank, perr)

    u_lo, u_hi = u0 - 20, lines[-1]["ustart"] + lines[-1]["len"] + 20
    for u in range(u_lo, u_hi):
        tick = 2 * u + LAT_ALIGN
        values = [aligned[c].get(u, (0, 0, 0, 0, 0, 0)) for c in range(4)]
        iq = [(v[0] & 0xFFFF) << 16 | (v[1] & 0xFFFF) for v in values]
        bits = sum((v[2] | v[3] << 1 | v[4] << 2 | v[5] << 3) << (4 * c) for c, v in enumerate(values))
        put(tick, A, u, *iq, bits)
        put(tick + 1, GARBAGE, rng.getrandbits(32), rng.getrandbits(16))

    # WEIGHT UPSETS
    line3 = lines[3]
    single = (2, (0 << 10) | (40 >> prm["weight_step"][0]), 17)
    doubles = [(0, (0 << 10) | (100 >> prm["weight_step"][0]), (3, 30)),
               (3, (0 << 10) | (60 >> prm["weight_step"][0]), (5, 36))]
    t_up = 2 * (line3["ustart"] - 200) + LAT_ALIGN
    put(t_up, UT, single[0], single[1], single[2])
    for double in doubles:
        put(t_up, UT, double[0], double[1], double[2][0])
        put(t_up, UT, double[0], double[1], double[2][1])
    codes_up = [list(cs) for cs in codes]
    codes_up[single[0]][single[1]] ^= 1 << single[2]
    for double in doubles:
        codes_up[double[0]][double[1]] ^= (1 << double[2][0]) | (1 << double[2][1])

    # DESCRIPTORS
    # Presented as the sequencer does, one at a time after the previous take; the late one after
    # its first sample.
    for k, line in enumerate(lines):
        line["present"] = 0
        if k == 2:
            line["present"] = 2 * line["ustart"] + LAT_ALIGN + 40
        if k in (4, 5):
            line["present"] = 2 * line["ustart"] + LAT_ALIGN - ws.FRONT_TAKE + (k == 5)
        put(0, LN, k, line["slot"], line["ustart"], line["len"], line["banks"], line["present"])

    # REGISTER UPSETS
    # Each is masked by the vote, so the expected words are those without upsets. With --single
    # all three copies are flipped, which is what a register without the vote sees.
    upsets = register_upsets(lines)
    names = [u[0] for u in upsets]
    if args.list:
        print(" ".join(names))
        return
    chosen = {"all": names, "none": []}.get(args.upsets, args.upsets.split(","))
    unknown = set(chosen) - set(names)
    if unknown:
        parser.error(f"unknown register upsets {sorted(unknown)}, known {names}")
    for name, tick, reg, copy, bits in upsets:
        if name in chosen:
            for bit in ([bits] if isinstance(bits, int) else bits):
                for each in (range(3) if args.single else [copy]):
                    put(tick, RU, reg, each, bit)

    out_a = ws.wsum(aligned, lines[:3], prm, codes)
    out_b = ws.wsum(aligned, lines[3:], prm, codes_up)
    assert any(o["slot"] == 5 for o in out_b) and not any(o["slot"] == 6 for o in out_b)
    out = out_a + out_b
    for o in out:
        if any(o["fl_set"][c] >> ws.F_ECC & 1 for c in range(4)):
            events.append((ws.output_tick(o["u"]), EV_ECC, (0, 0, 0, 0)))

    end_tick = ws.output_tick(u_hi) + 10
    put(end_tick, END)
    stim.sort(key=lambda s: (s[0], s[1]))
    with open(args.out / "stim.txt", "w") as f:
        for tick, kind, fields in stim:
            f.write(f"{tick:x} {kind:x} " + " ".join(f"{v:x}" for v in fields) + "\n")
    with open(args.out / "expect.txt", "w") as f:
        for o in out:
            fl = sum(o["fl_set"][c] << (8 * c) for c in range(4))
            f.write(f"{ws.output_tick(o['u']):x} {o['slot']:x} {o['first']} {o['last']} "
                    f"{o['s_i'] & 0xFFFF:x} {o['s_q'] & 0xFFFF:x} {o['s_flag']} "
                    f"{o['ch_i'] & 0xFFFF:x} {o['ch_q'] & 0xFFFF:x} {o['ch_flag']} {fl:x}\n")
    events.sort()
    with open(args.out / "events.txt", "w") as f:
        for tick, kind, values in events:
            f.write(f"{tick:x} {kind:x} " + " ".join(f"{v:x}" for v in values) + "\n")

    sat = sum(1 for o in out if abs(o["s_i"]) >= 32767 or abs(o["s_q"]) >= 32767)
    print(f"wsum stimulus: {len(stim)} events, {len(out)} samples ({sat} saturated, "
          f"{sum(o['s_flag'] for o in out)} flagged), {len(events)} events, {len(chosen)} register "
          f"upsets, end at tick {end_tick}")
    assert sat > 0
    assert all(any(o["fl_set"][d[0]] >> ws.F_ECC & 1 for o in out) for d in doubles)


if __name__ == "__main__":
    main()
