"""Write the framer unit-test stimulus and its expected link words from the model."""

import argparse
import random
import sys

from bfmodel import framer as fm

GAP = 32                     # minimum samples between lines
LATENCY = 4400               # ticks from a position's time to the framer, any even value

# VOTED REGISTERS, numbered as in tb_framer.sv
R_CLOCK, R_REF, R_TIME = range(3)
DUE1, PEND, LATE = 13, 26, 28     # level_reg is {late, pend[1:0], due[1], due[0]}, 13 bits a due
(R_INPUT, R_WRITE, R_LEND, R_MATCH, R_QUEUE, R_STORE, R_CLEAR, R_RESULTS, R_STALE, R_LINE,
 R_SEQUENCER, R_TOKEN, R_CONTROL, R_RELEASE, R_FILL, R_HEAD) = range(3, 19)
WIDTH = {R_INPUT: 57, R_WRITE: 62, R_LEND: 9, R_MATCH: 1, R_QUEUE: 44, R_STORE: 41, R_CLEAR: 9,
         R_RESULTS: 136, R_STALE: 32, R_LINE: 7, R_SEQUENCER: 81, R_TOKEN: 39, R_CONTROL: 5,
         R_RELEASE: 4, R_FILL: 14, R_HEAD: 16}
IN_MARKS = range(51, 57)          # input_reg is {valid, first, last, slot, global, flags, flag slots}


def samples(rng, n, flag_rate=0.0):
    out = []
    for _ in range(n):
        out.append((rng.randrange(1 << 16), rng.randrange(1 << 16), int(rng.random() < flag_rate),
                    rng.randrange(1 << 16), rng.randrange(1 << 16), int(rng.random() < flag_rate)))
    return out


def results(rng, start, chans):
    """Seven words for each channel, back to back and on every channel at once."""
    return [(start + w, c, w, rng.randrange(1 << 32)) for c in chans for w in range(7)]


def make_case(rng, tick0):
    params = fm.Params(
        range_delay=(0x1234, 0x4321),
        tx_len=(2400, 1200),
        win_delay=((0, 10, 20, 12000), (5, 6, 7, 8)),
        win_len=((3000, 3100, 3200, 3300), (400, 500, 600, 700)),
        chan_en=(0xF, 0x5),
        chan_sel=(2, 1),
        half=(0x3, 0xC),
    )
    lines = []
    levels = []
    cycle = 2000
    count = 1000

    def add(n, banks=0x00, result_start=None, skip=(), flag_rate=0.02, desc_delay=None, extra_results=()):
        nonlocal cycle, count
        slot = len(lines) % 8
        enabled = params.chan_en[(banks >> fm.G_WINDOW) & 1]
        chans = [c for c in range(4) if (enabled >> c) & 1 and c not in skip]
        start = cycle if result_start is None else result_start
        line = fm.Line(
            slot=slot, u_start=(tick0 + cycle - LATENCY) // 2, count=count, banks=banks,
            pri_index=count % 64, pri=30000 + count, samples=samples(rng, n, flag_rate),
            first_cycle=cycle, desc_cycle=cycle - 300 if desc_delay is None else cycle + desc_delay,
            results=results(rng, start, chans) + list(extra_results))
        lines.append(line)
        cycle += 2 * (n + GAP)
        count += 1
        return line

    # lines of several lengths back to back at the minimum gap, alternating window banks
    for n, banks in ((1, 0x00), (2, 0x02), (3, 0x07), (7, 0x00), (64, 0x02), (500, 0x05), (31, 0x00)):
        add(n, banks)

    # flags, blank counts and fault levels
    line = add(300)
    base = line.first_cycle
    line.flags = [(base + 10, 0, 1 << fm.F_TONE), (base + 12, 1, 1 << fm.F_PARITY),
                  (base + 14, 3, 1 << fm.F_ECC), (base + 16, 2, (1 << fm.F_NOT_OK) | (1 << fm.F_COLLISION))]
    line.flags += [(base + 2 * k, 0, 1 << fm.F_BLANK) for k in range(40)]
    line.flags += [(base + 2 * k + 1, 2, 1 << fm.F_BLANK) for k in range(25)]
    line.flags += [(base + 2 * k, 1, 1 << fm.F_BLANK) for k in range(30)]
    line = add(200)
    base = line.first_cycle
    levels += [(base + 50, 0x001), (base + 60, 0x005), (base + 61, 0x001), (base + 300, 0x000)]
    line = add(150)
    base = line.first_cycle
    levels += [(base + 20, 0x010 | 0x400), (base + 21, 0x000), (base + 100, 1 << 14), (base + 101, 0x000)]

    # a descriptor that arrives after the line's first sample
    add(80, desc_delay=60)

    # results that arrive after the line's last sample
    n = 200
    late = cycle + 2 * n + 300
    line = add(n, skip=(2,))
    line.results += [(late + w, 2, w, rng.randrange(1 << 32)) for w in range(7)]
    add(40)
    add(40)

    # channel 3 never reports, so every trailer times out and the backlog overflows the buffer
    cycle += 4000
    for _ in range(14):
        add(1000, skip=(3,), flag_rate=0.0)

    # recovery at a wider gap
    cycle += 12000
    for n in (5, 300, 17):
        add(n)

    # reference and time levels that reach the long lines 16, 17 and 20 after the delay
    levels += [(12000, 0x001), (12500, 0x000), (20000, 0x002), (20100, 0x000)]

    return params, lines, levels


def register_upsets():
    """One upset of one copy of each voted register, each while a single flip-flop would move,
    drop or add a level change that one of the lines above shows. Entries are (name, cycle,
    register, copy, bits)."""
    return [
        ("clock", 13000, R_CLOCK, 0, [12]),        # both reference changes pending
        ("due0", 13100, R_REF, 1, [12]),           # the pending rise
        ("pend", 13200, R_REF, 2, [PEND]),         # two pending read as three
        ("late", 17000, R_REF, 0, [LATE]),         # reference level delayed and back low
        ("due1", 20200, R_TIME, 2, [DUE1 + 12]),   # the pending fall of the time level
    ]


def word_cycles(words, trace):
    """Cycles of the header, sample and trailer words of each line. The model's trace gives the
    cycle in which a word is in stage 2, so its token is in stage 0 two cycles earlier."""
    out = []
    for word, n in zip(words, trace):
        kind = word >> 38
        if kind == fm.TYPE_HEADER and (word >> 36) & 1:
            out.append({fm.TYPE_HEADER: [], fm.TYPE_SAMPLE: [], fm.TYPE_TRAILER: []})
        out[-1][kind].append(n)
    return out


def control_upsets(lines, cycles):
    """Every bit of one copy of a voted control register at once, each where the same upset of
    single flip-flops adds or drops a position, a line mark, a result or a trailer, moves flags to
    another slot or releases a slot. Position k of a line is in the input registers in cycle
    first_cycle + 2k + 1. Entries are (name, cycle, register, copy, bits)."""
    def position(k, j):
        return lines[k].first_cycle + 2 * j + 1

    def hdr(k, j):
        return cycles[k][fm.TYPE_HEADER][j]

    def smp(k, j):
        return cycles[k][fm.TYPE_SAMPLE][j]

    def trl(k, j):
        return cycles[k][fm.TYPE_TRAILER][j]

    def every(reg):
        return range(WIDTH[reg])

    return [
        # input marks on a first position, flags and levels in mid-line
        ("in_marks", position(5, 0), R_INPUT, 0, IN_MARKS),
        ("in_flags", position(6, 10), R_INPUT, 1, range(IN_MARKS.start)),
        # write pointer, counts and flag accumulators in mid-line, line-end queue after a line end,
        # fill in mid-line
        ("write", position(5, 250), R_WRITE, 2, every(R_WRITE)),
        ("lend", position(4, 63) + 2, R_LEND, 0, every(R_LEND)),
        ("fill", position(5, 300), R_FILL, 1, every(R_FILL)),
        # the count at the head and its compare as a backlogged line ends, so the next line's
        # data is waiting
        ("head", smp(16, -1) - 2, R_HEAD, 2, every(R_HEAD)),
        ("match", smp(16, -1) - 1, R_MATCH, 1, every(R_MATCH)),
        # result queues in a burst, a store write, counts while a line waits for late results
        ("queue", lines[0].results[0][0] + 1, R_QUEUE, 2, every(R_QUEUE)),
        ("store", lines[1].results[0][0] + 2, R_STORE, 0, every(R_STORE)),
        ("results", position(11, 199) + 20, R_RESULTS, 2, every(R_RESULTS)),
        # the clear as the last trailer word of a backlogged line is read, while the next line's
        # results are already counted, and stale marks after a line's flags are set
        ("clear", trl(27, 30) - 1, R_CLEAR, 1, every(R_CLEAR)),
        ("stale", position(7, 50), R_STALE, 0, every(R_STALE)),
        ("line", position(9, 25), R_LINE, 1, every(R_LINE)),
        # sequencer in a header, on a first sample word and in a trailer
        ("seq_header", hdr(10, 5) - 2, R_SEQUENCER, 2, every(R_SEQUENCER)),
        ("seq_sample", smp(13, 0) - 2, R_SEQUENCER, 1, every(R_SEQUENCER)),
        ("seq_trailer", trl(12, 10) - 2, R_SEQUENCER, 0, every(R_SEQUENCER)),
        # tokens on a line's first header word, word marks on a sample word and a last trailer
        # word, and a release between lines
        ("token", hdr(11, 0) - 1, R_TOKEN, 0, every(R_TOKEN)),
        ("control", smp(7, 0) + 1, R_CONTROL, 1, every(R_CONTROL)),
        ("control_end", trl(8, 30) + 1, R_CONTROL, 2, every(R_CONTROL)),
        ("release", smp(9, 5), R_RELEASE, 2, every(R_RELEASE)),
    ]


def write_stimulus(path, sched, upsets=(), single=False):
    p = sched.params
    with open(path, "w") as f:
        f.write(f"8 {sched.tick0:x}\n")
        for bank in range(2):
            f.write(f"1 0 {bank} 0 {p.range_delay[bank]:x}\n")
            f.write(f"1 1 {bank} 0 {p.tx_len[bank]:x}\n")
            for c in range(4):
                f.write(f"1 2 {bank} {c} {p.win_delay[bank][c]:x}\n")
                f.write(f"1 3 {bank} {c} {p.win_len[bank][c]:x}\n")
            f.write(f"1 4 {bank} 0 {p.chan_en[bank]:x}\n")
            f.write(f"1 5 {bank} 0 {p.chan_sel[bank]:x}\n")
            f.write(f"1 6 {bank} 0 {p.half[bank]:x}\n")
        for line in sched.lines:
            f.write(f"2 {line.desc_cycle} {line.slot:x} {line.u_start & 0xFFFFFFFF:x} {line.length:x} "
                    f"{line.banks:x} {line.count & 0xFFFFFFFF:x} {line.pri_index:x} {line.pri & 0xFFFF:x}\n")
        events = []
        for cyc, smp in sched.samples.items():
            events.append((cyc, 3, " ".join(f"{v:x}" for v in smp)))
        for cyc, writes in sched.results.items():
            for chan, slot, word, data in writes:
                events.append((cyc, 4, f"{chan} {slot:x} {word:x} {data:x}"))
        for cyc, sets in sched.flags.items():
            for chan, slot, bits in sets:
                events.append((cyc, 5, f"{chan} {slot:x} {bits:x}"))
        for cyc, value in sched.levels:
            events.append((cyc, 6, f"{value:x}"))
        for _, cyc, reg, copy, bits in upsets:
            for bit in bits:
                for each in (range(3) if single else [copy]):
                    events.append((cyc, 7, f"{reg} {each} {bit}"))
        events.sort(key=lambda e: (e[0], e[1]))
        for cyc, kind, text in events:
            f.write(f"{kind} {cyc} {text}\n")
        f.write(f"9 {sched.cycles}\n")


def main(argv=None):
    ap = argparse.ArgumentParser()
    ap.add_argument("--out", required=True, help="folder for stimulus.txt and expected_link.txt")
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--upsets", default="all",
                    help="register upsets to apply: all, none or names separated by commas")
    ap.add_argument("--single", action="store_true",
                    help="upset all three copies, as a single flip-flop would be upset")
    ap.add_argument("--list", action="store_true", help="print the register upset names")
    args = ap.parse_args(argv)

    rng = random.Random(args.seed)
    tick0 = (1 << 44) + (1 << 33) - 50000     # sample index crosses 2^32 mid-run
    params, lines, levels = make_case(rng, tick0)
    sched = fm.build_schedule(lines, params, levels=levels, tick0=tick0, tail=2000)
    stats = {}
    trace = []
    words = fm.simulate(sched, trace=trace, stats=stats)

    # The upsets are masked by the vote, so the expected words are those without them. With
    # --single all three copies are flipped, which is what a register without the vote sees.
    upsets = register_upsets() + control_upsets(lines, word_cycles(words, trace))
    names = [u[0] for u in upsets]
    if args.list:
        print(" ".join(names))
        return 0
    chosen = {"all": names, "none": []}.get(args.upsets, args.upsets.split(","))
    if set(chosen) - set(names):
        ap.error(f"unknown register upsets {sorted(set(chosen) - set(names))}, known {names}")

    decoded = fm.split_lines(words)
    t1 = [line["trailer"][1] for line in decoded]
    print(f"{len(lines)} lines, {len(words)} words, {sched.cycles} cycles, largest fill {stats['max_fill']}, "
          f"{stats['dropped']} positions dropped, {sum(1 for v in t1 if v & 0x20)} lines overflowed, "
          f"{sum(1 for v in t1 if v & 0x40)} timed out, reference and time bits on lines "
          f"{[k for k, v in enumerate(t1) if v & 0x3]}, {len(chosen)} register upsets")
    if len(decoded) != len(lines) or not any(v & 0x20 for v in t1) or not any(v & 0x40 for v in t1):
        print("gen_framer: case does not reach overflow and time-out", file=sys.stderr)
        return 1
    if not any(v & 0x1 for v in t1) or not any(v & 0x2 for v in t1):
        print("gen_framer: no line shows the delayed reference and time levels", file=sys.stderr)
        return 1

    write_stimulus(f"{args.out}/stimulus.txt", sched, [u for u in upsets if u[0] in chosen], args.single)
    fm.write_expected(f"{args.out}/expected_link.txt", fm.expected(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
