"""Run the sequencer unit testbench on every case and compare its log with the model."""

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from bfmodel import secded                      # noqa: E402
from bfmodel import sequencer as seq            # noqa: E402

PERIOD = 8334
T0 = 10_000
TPS = 12_000
NAMES = ["PRI_LEN", "TX_LEN", "RANGE_DELAY", "WIN_DELAY", "WIN_LEN", "CHAN_EN", "ATTEN", "TONE_LEN",
         "INT_DELAY"]
CHANNEL_NAMES = {"WIN_DELAY", "WIN_LEN", "ATTEN", "TONE_LEN", "INT_DELAY"}
CORE_W, SW = 474, 687
TAKEN = 43                                      # taken bit of slot 0 in the core state
# The counter, lag and drift of the time counter are repaired from a registered vote within six
# edges, every other field on the next edge. A copy times its events from its own counter, so
# its other state can differ for three more edges, each time for one edge.
TIME_WIDE = set(range(3, 35)) | set(range(99, 131)) | set(range(149, 213))
TIME_REPAIR = 6
TIME_AFTER = 3


def repair_limit(index):
    return TIME_REPAIR if index - CORE_W in TIME_WIDE else 1


def settle_limit(index):
    return TIME_REPAIR + TIME_AFTER if index - CORE_W in TIME_WIDE else 1


class Case:
    def __init__(self, name, cycles):
        self.name = name
        self.cycles = cycles
        self.cmds = []
        self.stim = []
        self.ref_edges = []
        self.pps_edges = []
        self.upsets = []
        self.decoded = []
        self.hold_upsets = []
        self.time_upsets = []
        self.table_upsets = []
        self.expect_accept = []
        self.checks = []
        self.probes = []
        self.dropped_tx = []
        self.dropped_rx = []
        self.release_delay = 64
        self.line_release = None

    def at(self, cycle, text, offset=1000):
        self.stim.append((T0 + cycle * PERIOD + offset, text))

    def write(self, cycle, bank, name, value, chan=None):
        self.cmds.append((cycle, "write", (bank, name, value, chan)))
        self.at(cycle, f"W {bank} {NAMES.index(name)} {chan or 0} {value}")

    def table(self, cycle, bank, values):
        for i, value in enumerate(values):
            self.cmds.append((cycle + 2 * i, "pri", (bank, i, value)))
            self.at(cycle + 2 * i, f"P {bank * 64 + i} {secded.encode(value, 17)}")
        return cycle + 2 * len(values)

    def config(self, cycle, bank, values):
        for name, value in values.items():
            if name in CHANNEL_NAMES:
                for c, x in enumerate(value):
                    self.write(cycle, bank, name, x, c)
            else:
                self.write(cycle, bank, name, value)

    def run(self, cycle, level):
        self.cmds.append((cycle, "run", level))
        self.at(cycle, f"R {level}")

    def start(self, cycle, time, count, index):
        self.cmds.append((cycle, "start", (time, count, index)))
        self.at(cycle, f"S {time} {count} {index}")

    def commit(self, cycle, count, transition, groups):
        self.cmds.append((cycle, "commit", (count, transition, groups)))
        self.at(cycle, f"C {count} {transition} {groups}")

    def check_off(self, cycle, level):
        self.cmds.append((cycle, "check_off", level))
        self.at(cycle, f"O {level}")

    def time_load(self, cycle, value):
        self.cmds.append((cycle, "time_load", value))
        self.at(cycle, f"L {value}")

    def decode_upsets(self, cycle, field, bit):
        self.decoded.append((field, bit))
        self.at(cycle, f"E {field} {bit}")

    def tick_probe(self, cycle):
        self.at(cycle, "T", offset=2000)

    def upset(self, cycle, copy, index):
        self.upsets.append((cycle, copy, index))
        self.at(cycle, f"U {copy} {index}", offset=1500)

    def time_upset(self, cycle, region, copy, index):
        self.time_upsets.append((cycle, region, copy, index))
        self.at(cycle, f"G {region} {copy} {index}", offset=1500)

    def hold_upset(self, cycle, hold, copy, index):
        self.hold_upsets.append((cycle, hold, copy, index))
        self.at(cycle, f"H {hold} {copy} {index}", offset=1500)

    def ready(self, cycle, level):
        self.at(cycle, f"N {level}")

    def table_upset(self, cycle, replica, entry, index):
        self.table_upsets.append((cycle, replica, entry, index))
        self.at(cycle, f"Y {replica} {entry} {index}", offset=1500)

    def word_probe(self, cycle, replica, entry, want):
        self.probes.append((cycle, replica, entry, want))
        self.at(cycle, f"K {replica} {entry}", offset=2000)

    def reference(self, first, last, skip=()):
        for e in range(first, last, 12):
            if any(a <= e < b for a, b in skip):
                continue
            self.ref_edges.append(e)
            self.at(e, "REF 1", offset=0)
            self.at(e + 6, "REF 0", offset=0)

    def pps(self, cycle, skew_ps=0):
        self.pps_edges.append(cycle)
        self.at(cycle, "PPS 1", offset=skew_ps)
        self.at(cycle + 60, "PPS 0", offset=skew_ps)


BASE = {"PRI_LEN": 4, "TX_LEN": 40, "RANGE_DELAY": 3100, "WIN_DELAY": [100, 150, 0, 120],
        "WIN_LEN": [200, 100, 0, 150], "CHAN_EN": 0b1011, "ATTEN": [3, 7, 0, 21],
        "TONE_LEN": [20, 10, 0, 0], "INT_DELAY": [0, 0, 0, 10]}
DITHER = [1000, 1040, 980, 1020]
ALL_GROUPS = 0x7F


def base_setup(case, start_at=2000, epoch=6000, count=100):
    case.reference(3, case.cycles)
    cyc = case.table(10, 1, DITHER)
    case.config(cyc, 1, BASE)
    case.commit(cyc + 4, 0, 0, ALL_GROUPS)      # stopped: applies at once, banks become 1
    case.run(start_at - 10, 1)
    case.start(start_at, epoch, count, 0)


def case_dither():
    case = Case("dither", 34000)
    base_setup(case)
    return case


def case_commit_groups():
    case = Case("commit_groups", 40000)
    base_setup(case)
    new = dict(BASE)
    new.update({"WIN_DELAY": [130, 150, 0, 100], "ATTEN": [9, 1, 0, 30], "TONE_LEN": [30, 12, 0, 4],
                "INT_DELAY": [5, 0, 0, 0]})
    case.config(6000, 0, new)
    case.commit(6100, 108, 0, (1 << seq.G_WINDOW) | (1 << seq.G_TONE) | (1 << seq.G_ALIGN)
                | (1 << seq.G_DDC))
    case.expect_accept = [True, True]
    return case


def case_transition():
    case = Case("transition", 40000)
    base_setup(case)
    cyc = case.table(6000, 0, [1100, 1060, 1120])
    case.config(cyc, 0, dict(BASE, PRI_LEN=3, RANGE_DELAY=3300))
    case.commit(cyc + 10, 110, 600, 1 << seq.G_SCHED)
    case.expect_accept = [True, True]
    return case


def case_guard():
    case = Case("guard", 52000)
    base_setup(case)
    cyc = 6000
    for gap in (0, 1, 15, 16):
        win = dict(BASE)
        win["WIN_DELAY"] = [700, 150, 0, 120]
        win["WIN_LEN"] = [240 - gap, 100, 0, 150]
        case.config(cyc, 0, win)
        case.commit(cyc + 10, 118, 0, 1 << seq.G_WINDOW)
        cyc += 9000
    case.commit(45000, 119, 0, 0)                   # late, pulse 119 is already scheduled
    case.expect_accept = [True, False, False, False, True, False]
    case.checks.append(("reasons", [0, seq.R_GUARD, seq.R_GUARD, seq.R_GUARD, 0, seq.R_LATE]))
    return case


def case_interlock():
    case = Case("interlock", 34000)
    base_setup(case)
    win = dict(BASE)
    win["WIN_DELAY"] = [800, 150, 0, 120]
    win["WIN_LEN"] = [300, 100, 0, 150]
    case.config(6000, 0, win)
    case.check_off(6005, 1)
    case.commit(6010, 108, 0, 1 << seq.G_WINDOW)
    case.expect_accept = [True, True]
    case.checks.append(("interlock", None))
    return case


def case_time_load():
    case = Case("time_load", 40000)
    case.reference(3, case.cycles)
    case.time_load(500, 5_000_000_000)
    case.pps(1203, -3000)
    case.pps(1203 + TPS, 0)
    case.time_load(20000, 7_777_777_776)
    case.pps(1203 + 2 * TPS, 3000)
    case.pps(1203 + 3 * TPS, -3000)
    for probe in (1200, 1230, 5000, 13300, 26000, 38000):
        case.tick_probe(probe)
    return case


def case_reload():
    case = Case("reload", 60000)
    base_setup(case)
    case.run(14000, 0)
    case.run(30000, 1)
    case.start(30010, 6000, 100, 0)
    case.checks.append(("grid", None))
    return case


def case_upset():
    case = Case("upset", 34000)
    base_setup(case)
    # core state below CORE_W, time counter above it: start_err, sb, sg, ram_phase, ep_time,
    # sw, kn, four counter bits and the lag
    picks = [(5000, 1, 3), (7001, 1, 80), (9002, 2, 117), (11003, 0, 433), (13004, 1, CORE_W + 41),
             (15005, 2, SW - 1), (17006, 1, 228), (19007, 0, CORE_W + 1), (21008, 2, 112),
             (23009, 1, CORE_W + 141), (24010, 0, 329), (25011, 2, CORE_W + 104)]
    # counter bits 0 and 31 and lag bit 20 of the time counter, repaired from the registered vote
    picks += [(26012, 0, CORE_W + 149), (27013, 1, CORE_W + 149 + 31), (28014, 2, CORE_W + 99 + 20)]
    for cycle, copy, index in picks:
        case.upset(cycle, copy, index)
    # Slot table: one entry of each replica, data and check bits of both code words, hit
    # after the step has written its PRI value and before the events read it. The line
    # is held back meanwhile, because it is taken a few ticks after the step. No word
    # takes two upsets, so every read corrects.
    pulses = expected(case).pulses
    flips = [(2, 0, 1), (3, 1, 20), (4, 2, 35), (5, 4, 5), (6, 3, 38), (7, 5, 7), (7, 5, 39 + 25),
             (9, 5, 39 + 33), (10, 0, 38), (11, 5, 39 + 12)]
    for n, replica, index in flips:
        cycle = pulses[n]["cycle"]
        if replica == 5:
            case.ready(cycle, 0)
            case.ready(cycle + 60, 1)
        case.table_upset(cycle + 30, replica, pulses[n]["slot"], index)
    # tn and kn of one copy in the tick that forms its table write request
    case.upset(pulses[12]["cycle"], 0, 363)
    case.upset(pulses[13]["cycle"], 0, 327)
    # taken bit of a slot just allocated, whose line is not yet shown
    case.upset(pulses[14]["cycle"] + 2, 1, TAKEN + pulses[14]["slot"])
    # time copies of every region, a mark among them, and in the tick before a mark
    for cycle, region, copy, index in [(5101, 0, 0, 0), (6201, 1, 1, 33), (7302, 2, 2, 32),
                                       (8403, 3, 0, 33), (9504, 4, 1, 63), (10605, 4, 2, 0),
                                       (11706, 1, 2, 17)]:
        case.time_upset(cycle, region, copy, index)
    case.checks.append(("ecc", None))
    return case


def case_upset_hold():
    case = Case("upset_hold", 34000)
    base_setup(case)
    # Every bit of a descriptor copy or compare register is hit once somewhere in the run,
    # while gates are open and descriptors are shown.
    widths = [61, 110, 110, 110, 110, 114]
    cycle = 5003
    for n in range(120):
        hold = n % 6
        copy = (n // 6) % 4
        index = (n * 37) % widths[hold]
        case.hold_upset(cycle, hold, copy, index)
        cycle += 157
    return case


def case_upset_tap():
    case = Case("upset_tap", 34000)
    base_setup(case)
    # Every bit of every copy of the channels' own transmit and receive taps is hit once
    # (8 taps x 3 copies x 58 bits), while gates are open and descriptors are shown.
    cycle = 5003
    for index in range(58):
        for tap in range(8):
            for copy in range(3):
                case.hold_upset(cycle, 6 + tap, copy, (index + 7 * tap + 19 * copy) % 58)
                cycle += 19
    return case


# Scrub of the slot table: the first read that registers an upset word is at the edge after
# the flip, and the corrected word is written back four edges later.
REWRITE = 5


def slot_words(pulse):
    time = secded.encode(pulse["t"], 32)
    rest = secded.encode((pulse["k"] & 0xFF) << 22 | pulse["index"] << 16 | pulse["pri"], 30)
    return time, rest


def window_end(res, pulse, c):
    # first cycle after the end of the window of channel c of a pulse, so the rx pointer has
    # moved on to the next slot
    first = {}
    for i, t in enumerate(res.ticks):
        first.setdefault(t, i)
    for ch, m, length, _, _ in pulse["win"]:
        if ch == c:
            return first[2 * (m + length)]
    raise ValueError("channel not in the window list")


def case_scrub():
    # A single upset in a word under its pointer, rewritten within REWRITE ticks, then a
    # second upset of another bit of the same word, which must again read as a single error.
    case = Case("scrub", 34000)
    base_setup(case)
    res = expected(case)
    pulses = res.pulses
    hits = []
    # tx replica, under the tx pointer from the allocation
    for n, index, again in [(3, 4, 30), (5, 38, 0), (7, 33, 12)]:
        hits.append((pulses[n]["cycle"] + 30, 0, pulses[n], index, again))
    # rx replicas, after the previous window of the channel has ended
    for n, replica, index, again in [(4, 1, 17, 2), (6, 2, 36, 31), (8, 4, 0, 38), (9, 1, 32, 5)]:
        cycle = window_end(res, pulses[n - 1], replica - 1) + 40
        hits.append((cycle, replica, pulses[n], index, again))
    # line replica, time and rest words, with the line held back
    for n, index, again in [(10, 9, 20), (11, 39 + 29, 39 + 3), (12, 39 + 36, 39 + 11)]:
        cycle = pulses[n]["cycle"] + 30
        case.ready(cycle - 20, 0)
        case.ready(cycle + 40, 1)
        hits.append((cycle, 5, pulses[n], index, again))
    for cycle, replica, pulse, index, again in hits:
        time, rest = slot_words(pulse)
        want = time if replica != 5 else rest << 39 | time
        case.table_upset(cycle, replica, pulse["slot"], index)
        case.word_probe(cycle + REWRITE, replica, pulse["slot"], want)
        case.table_upset(cycle + 10, replica, pulse["slot"], again)
        case.word_probe(cycle + 10 + REWRITE, replica, pulse["slot"], want)
    case.checks.append(("ecc", None))
    return case


def case_upset_decode(field, bit):
    # The decoded slot time and the window length of channel 1 pass one register on their way to
    # the three hold copies. One bit of it is inverted for every window descriptor, at the first
    # result the copies would load or one of the three after it. Bit 14 of the length adds 16,384
    # samples, which would carry the window over the next transmits.
    case = Case(f"upset_decode_{'len' if field == 0 else 'start'}", 34000)
    base_setup(case)
    case.decode_upsets(2100, field, bit)
    case.checks.append(("decoded", None))
    return case


def short_pri_case(name, pris):
    # Short PRIs that pass the slot rule, so a slot is allocated while older pulses still
    # hold slots, with four channels of different delays and lengths.
    case = Case(name, 30000)
    case.reference(3, case.cycles)
    cyc = case.table(10, 1, pris)
    case.config(cyc, 1, dict(BASE, PRI_LEN=len(pris), RANGE_DELAY=600, WIN_DELAY=[0, 20, 0, 10],
                             WIN_LEN=[200, 150, 0, 180]))
    case.commit(cyc + 4, 0, 0, ALL_GROUPS)
    case.run(1990, 1)
    case.start(2000, 6000, 100, 0)
    case.expect_accept = [True]
    return case


def case_drop():
    # Two upsets in one word. With PRIs of 520 and 530 samples a slot is allocated before the
    # transmit ahead of it has ended, so its words are not yet read when they are hit, and the
    # transmit of pulse 6 and the window of channel 0 of pulse 8 are dropped. The window of
    # channel 3 of pulse 10 is hit after its descriptor has been loaded and must go ahead.
    case = short_pri_case("drop", [520, 530])
    res = expected(case)
    tx_pulse, rx_pulse, kept = res.pulses[6], res.pulses[8], res.pulses[10]
    kept_at = window_end(res, res.pulses[9], 3) + 40
    for index in (3, 20):
        case.table_upset(tx_pulse["cycle"] + 30, 0, tx_pulse["slot"], index)
        case.table_upset(rx_pulse["cycle"] + 30, 1, rx_pulse["slot"], index)
        case.table_upset(kept_at, 4, kept["slot"], index + 5)
    case.dropped_tx.append(tx_pulse)
    case.dropped_rx.append((rx_pulse, 0))
    case.checks.append(("drop", None))
    return case


def case_retake():
    # PRIs of 480 and 490 samples pass the slot rule, but the line pointer reaches the slot of
    # pulse k + 1 while the framer still holds pulse k - 7 there. The old line must not be
    # shown again, and the pointer must wait for the new allocation.
    return short_pri_case("retake", [480, 490])


def drained(res, bank):
    # cycle by which every slot that named WINDOW bank `bank` has been released
    old = [p for p in res.pulses if p["banks"] >> seq.G_WINDOW & 1 == bank]
    return max(min(cyc for cyc, slot in res.releases if slot == p["slot"] and cyc > p["cycle"])
               for p in old[-8:])


def case_pointer_corner():
    # The rx pointer of channel c moves to slot k + 1 when window k ends, at T_k/2 + b_c. Pulse
    # k + 1 is allocated 1021 ticks before its transmit, and slot k + 1 holds pulse k - 7 until
    # T_(k-7)/2 + u_e + LAT_ALIGN/2 + r, with r the framer's release after the line's last
    # position (at most 128 samples by the slot rule). With one PRI P the pointer meets pulse
    # k - 7 when 2P > 2 b_c + 1021 and 7P < u_e - b_c + 2084 + 128, while the slot rule asks
    # 8P >= u_e + 2816. Both hold only for u_e > 8 b_c + 2016, so channel 0 ends early and
    # channel 1 sets u_e, each with the largest INT_DELAY (2047):
    #   a = 32, 332, 70 and b = 56, 632, 130 for channels 0, 1, 3, u_s = 2079, u_e = 2679.
    # P = 688 passes guard (648), gap (632) and slots (5504 >= 5495), and 7P = 4816 < 4835. In
    # ticks after T_(k-7), window k of channel 0 ends at 9744, pulse k - 7 leaves at 9782 and
    # pulse k + 1 is allocated at 9987. Channel 3 ends at 9892, on the free slot, and channel 1
    # after the allocation. Every commit brings a new ATTEN set, so for seven pulses after it
    # pulse k - 7 carries another ATTEN than pulses k and k + 1.
    case = Case("pointer_corner", 48000)
    case.release_delay = 256
    case.reference(3, case.cycles)
    corner = dict(BASE, PRI_LEN=1, TX_LEN=8, RANGE_DELAY=32, WIN_DELAY=[0, 300, 0, 38],
                  WIN_LEN=[24, 300, 0, 60], TONE_LEN=[8, 20, 0, 10], INT_DELAY=[2047, 2047, 0, 2047],
                  ATTEN=[3, 7, 0, 21])
    cyc = case.table(10, 1, [688])
    case.config(cyc, 1, corner)
    case.commit(cyc + 4, 0, 0, ALL_GROUPS)
    case.run(1990, 1)
    case.start(2000, 6000, 100, 0)
    case.config(8900, 0, dict(corner, ATTEN=[9, 12, 0, 30]))
    case.commit(9000, 105, 0, 1 << seq.G_WINDOW)

    # refill each bank once its last pulse has left, and commit two pulses ahead
    for bank, atten in ((1, [17, 25, 0, 5]), (0, [1, 31, 0, 14])):
        res = seq.simulate(case.cmds, case.cycles, case.ref_edges, case.pps_edges, tps=TPS,
                           release_delay=case.release_delay)
        cyc = drained(res, bank) + 100
        count = next(p["k"] for p in res.pulses if p["cycle"] > cyc + 1000) + 2
        case.config(cyc, bank, dict(corner, ATTEN=atten))
        case.commit(cyc + 100, count, 0, 1 << seq.G_WINDOW)
    case.expect_accept = [True] * 4
    case.checks.append(("corner", None))
    return case


def case_overrun_skip():
    # The framer releases each slot 1080 ticks after the line's last position, later than the
    # slot rule allows for. Pulse k is due 2 O_8 - 1021 ticks after T_(k-8), and slot k then
    # holds pulse k - 8 until 2 u_e + LAT_ALIGN + 1080 = 6848 ticks after it (u_e = 800), so k is
    # skipped when the eight PRIs O_8 from k - 8 are below 3934.5 samples. With the table 470,
    # 480, 530 they are 3910, 3970 and 3960 from index 0, 1 and 2, so every pulse of index 2
    # after the first eight is skipped and the next one takes its own slot. The line pointer
    # rests on the taken slot of pulse k - 8 through the skip, and the rx pointers come to that
    # slot only after pulse k + 1 is allocated. All commit rules pass (O_8 >= u_e + 2816).
    case = short_pri_case("overrun_skip", [470, 480, 530])
    case.release_delay = 1080

    # The framer holds back the line before the second skip until the pulse after the skip is
    # allocated, so the line pointer, too, comes to the skipped slot after that allocation.
    alloc = {p["k"]: p["cycle"] for p in expected(case).pulses}
    case.ready(alloc[110] - 20, 0)
    case.ready(alloc[112] + 40, 1)
    case.checks.append(("overrun", 111))
    return case


REUSE = dict(BASE, PRI_LEN=1, TX_LEN=20, RANGE_DELAY=40, WIN_DELAY=[0, 10, 0, 20],
             WIN_LEN=[30, 20, 0, 40], TONE_LEN=[8, 4, 0, 10], INT_DELAY=[0, 0, 0, 0])
WINDOW_NAMES = ("WIN_DELAY", "WIN_LEN", "CHAN_EN", "ATTEN")
REUSE_LEADS = range(2, 15)


def reuse_atten(n):
    # the nth ATTEN set differs from the one before on every channel
    return [(3 + 5 * n) % 32, (7 + 3 * n) % 32, (11 + 7 * n) % 32, (21 + 2 * n) % 32]


def case_slot_reuse():
    # After an overrun skip a slot goes from pulse h to pulse h + 16. The framer holds the line
    # of pulse h until `lead` ticks before pulse h + 16 is allocated, so pulse h + 8 is skipped
    # and the slot is released while its old descriptors are still in the pipelines (7 ticks for
    # tx, 9 for rx, 12 for the line). With one PRI of 700 samples every transmit and window has
    # ended and every line is taken before the next allocation, so all six pointers rest on the
    # slot when it is reused. A WINDOW commit between h and h + 16 changes ATTEN on every
    # channel, so an old descriptor taken for the new pulse also shows on trm_atten of the
    # disabled channel 2. One event every 15 pulses, each with its own lead. A release one tick
    # before the allocation comes too late and skips pulse h + 16 as well, so the leads start at 2.
    case = Case("slot_reuse", 15 * len(REUSE_LEADS) * 1400 + 36000)
    case.reference(3, case.cycles)
    cyc = case.table(10, 1, [700])
    case.config(cyc, 1, dict(REUSE, ATTEN=reuse_atten(0)))
    case.commit(cyc + 4, 0, 0, ALL_GROUPS)
    case.run(1990, 1)
    case.start(2000, 6000, 100, 0)

    # WINDOW changes do not move allocations or line ends, so one run gives them all
    res = seq.simulate(case.cmds, case.cycles, case.ref_edges, case.pps_edges, tps=TPS,
                       release_delay=case.release_delay)
    alloc = {p["k"]: p["cycle"] for p in res.pulses}
    line_end = {}
    for p in res.pulses:
        freed = [n for n, slot in res.releases if slot == p["slot"] and n > p["cycle"]]
        if freed:
            line_end[p["k"]] = freed[0] - case.release_delay
    case.line_release = {}
    events = []
    for j, lead in enumerate(REUSE_LEADS):
        held = 100 + 15 * j
        case.line_release[held] = alloc[held + 16] - lead - line_end[held]
        events.append((held, lead))
        bank = j % 2
        write = alloc[held + 1] + 200
        for name in WINDOW_NAMES:
            value = reuse_atten(j + 1) if name == "ATTEN" else REUSE[name]
            if name == "CHAN_EN":
                case.write(write, bank, name, value)
            else:
                for c, x in enumerate(value):
                    case.write(write, bank, name, x, c)
        case.commit(write + 100, held + 4, 0, 1 << seq.G_WINDOW)
    case.expect_accept = [True] * (len(REUSE_LEADS) + 1)
    case.checks.append(("reuse", events))
    return case


def bank_writes_free(case, res):
    # WINDOW bank writes that meet a valid slot naming that bank
    busy = []
    for cyc, op, (bank, name, _, _) in ((c, o, a) for c, o, a in case.cmds if o == "write"):
        if seq.BANKED[name][0] != seq.G_WINDOW:
            continue
        for p in res.pulses:
            gone = min((n for n, slot in res.releases if slot == p["slot"] and n > p["cycle"]),
                       default=len(res.ticks))
            if p["banks"] >> seq.G_WINDOW & 1 == bank and p["cycle"] <= cyc < gone:
                busy.append((cyc, p["k"]))
    return busy


def reuse_errors(case, res, log, events):
    # Every event must reach the race in the model, and on the RTL every pointer must rest on
    # the reused slot in the tick before the allocation.
    errors = []
    by_k = {p["k"]: p for p in res.pulses}
    pointers = sorted(log.get("PTR", []))
    names = ["tx", "rx 0", "rx 1", "rx 2", "rx 3", "line"]
    for held, lead in events:
        old, new = by_k.get(held), by_k.get(held + 16)
        if old is None or new is None or held + 8 in by_k or old["slot"] != new["slot"]:
            errors.append(f"the model does not reuse the slot of pulse {held} for {held + 16} "
                          f"after a skip")
            continue
        freed = [n for n, slot in res.releases if slot == old["slot"] and old["cycle"] < n]
        if not freed or freed[0] != new["cycle"] - lead:
            errors.append(f"slot of pulse {held} released at {freed[:1]}, not {lead} ticks "
                          f"before cycle {new['cycle']}")
        before = [p for p in pointers if p[0] < new["cycle"]]
        if not before:
            errors.append(f"no pointer record before pulse {held + 16}")
            continue
        away = [name for name, at in zip(names, before[-1][1:]) if at != new["slot"]]
        if away:
            errors.append(f"pointers {away} not on slot {new['slot']} before pulse {held + 16} "
                          f"is allocated")
    busy = bank_writes_free(case, res)
    if busy:
        errors.append(f"WINDOW bank written while in use (cycle, pulse): {busy[:4]}")
    return errors


def corner_visits(res):
    # (channel, k) where the rx pointer leaves window k for a slot that still holds pulse k - 7,
    # before pulse k + 1 is allocated, and the old pulse's ATTEN differs from both neighbours
    first = {}
    for n, t in enumerate(res.ticks):
        first.setdefault(t, n)
    by_k = {p["k"]: p for p in res.pulses}
    visits = []
    for p in res.pulses:
        old, new = by_k.get(p["k"] - 7), by_k.get(p["k"] + 1)
        if old is None:
            continue
        gone = min((n for n, slot in res.releases if slot == old["slot"] and n > old["cycle"]),
                   default=len(res.ticks))
        for c, m, length, _, word in p["win"]:
            end = first.get(2 * (m + length))
            if end is None or not end < gone or (new is not None and new["cycle"] <= end):
                continue
            old_word = [w for ch, _, _, _, w in old["win"] if ch == c]
            new_word = [w for ch, _, _, _, w in new["win"] if ch == c] if new else []
            if old_word and old_word[0] != word and old_word != new_word:
                visits.append((c, p["k"]))
    return visits


def tx_corner_visits(res, cycles):
    # pulses k whose transmit ends before pulse k + 1 is allocated, while slot k + 1 still holds
    # pulse k - 7
    by_k = {p["k"]: p for p in res.pulses}
    visits = []
    for k, _, _, end, _ in tx_events(res, cycles):
        old, new = by_k.get(k - 7), by_k.get(k + 1)
        if old is None or end is None:
            continue
        gone = min((n for n, slot in res.releases if slot == old["slot"] and n > old["cycle"]),
                   default=len(res.ticks))
        if end < gone and (new is None or new["cycle"] > end):
            visits.append(k)
    return visits


def drop_events(case, res):
    # The model has no slot table, so the dropped events are taken out of its result. Their
    # descriptors are never shown and their gates never open. The pins of cycle n show the gates
    # formed two cycles earlier, as in the model.
    if not case.dropped_tx and not case.dropped_rx:
        return res
    m32 = 0xFFFFFFFF
    res.tx = [x for x in res.tx
              if not any(x[0] == p["slot"] and x[1] == p["t"] for p in case.dropped_tx)]
    dropped_windows = []
    for p, c in case.dropped_rx:
        for ch, m, length, tone, _ in p["win"]:
            if ch == c:
                dropped_windows.append((c, m, length, tone))
                res.rx = [x for x in res.rx if not (x[0] == c and x[1] == p["slot"] and x[2] == m)]
    pins, state, i = [], (0, 0, 0), 0
    last = (0, 0, 0)
    for cyc in range(len(res.ticks)):
        while i < len(res.pins) and res.pins[i][0] <= cyc:
            state = res.pins[i][2:]
            i += 1
        tx, rx, cal = state
        if cyc >= 2:
            sample = ((res.ticks[cyc - 2] + 2) >> 1) & m32
            for p in case.dropped_tx:
                if (sample - p["t"]) & m32 < p["tx_len"]:
                    tx = 0
            for c, m, length, tone in dropped_windows:
                if (sample - m) & m32 < length:
                    rx &= ~(1 << c)
                    cal &= ~(1 << c)
        if (tx, rx, cal) != last:
            pins.append((cyc, res.ticks[cyc], tx, rx, cal))
            last = (tx, rx, cal)
    res.pins = pins
    return res


# A PRI of 250 us (15,000 samples) with every window closing one guard before transmit k + 4,
# and slots released about 100 us after the windows close (LAT_ALIGN and 7,800 ticks of trailer
# and backlog). Pulse k + 4 is allocated 118,979 ticks after T_k and slot k is free only at
# 131,936, so a pool of four would drop it. The eight slots must take every pulse.
POOL = dict(BASE, PRI_LEN=1, TX_LEN=40, RANGE_DELAY=45000, WIN_DELAY=[300, 400, 0, 350],
            WIN_LEN=[14684, 14000, 0, 14634], TONE_LEN=[20, 10, 0, 0], INT_DELAY=[0, 0, 0, 0])


def case_r17_pool():
    case = Case("r17_pool", 420000)
    case.release_delay = 7800
    case.reference(3, case.cycles)
    cyc = case.table(10, 1, [15000])
    case.config(cyc, 1, POOL)
    case.commit(cyc + 4, 0, 0, ALL_GROUPS)
    case.run(1990, 1)
    case.start(2000, 6000, 100, 0)
    case.expect_accept = [True]
    case.checks.append(("pool", None))
    return case


# Windows that reach past transmit k + 4. The first is the design review's, 1,010 to 1,300 us
# after its transmit with a 250 us PRI, which covers transmit k + 5 and also overlaps the next
# window of its channel, so the lead rule refuses it at the first step. The second keeps the
# lead rule with a 600-sample transmit: 60,816 to 75,100 samples clears every transmit k + 4 of
# the six-entry table, and only from start position 3, where transmit k + 5 comes at 75,000, does
# it meet k + 5 (depth). The third ends one guard before that transmit and is accepted.
DEPTH_TABLE = [15000, 15000, 15200, 15000, 15000, 15000]


def case_r17_depth():
    case = Case("r17_depth", 9000)
    case.reference(3, case.cycles)
    review = dict(BASE, PRI_LEN=1, TX_LEN=40, RANGE_DELAY=60000, WIN_DELAY=[600, 0, 0, 0],
                  WIN_LEN=[17400, 0, 0, 0], CHAN_EN=0b0001, INT_DELAY=[0, 0, 0, 0])
    depth = dict(review, PRI_LEN=len(DEPTH_TABLE), TX_LEN=600, WIN_DELAY=[816, 0, 0, 0],
                 WIN_LEN=[14284, 0, 0, 0])
    cyc = case.table(10, 1, [15000])
    case.config(cyc, 1, review)
    case.commit(cyc + 4, 0, 0, ALL_GROUPS)
    cyc = case.table(2000, 1, DEPTH_TABLE)
    case.config(cyc, 1, depth)
    case.commit(cyc + 4, 0, 0, ALL_GROUPS)
    case.config(5000, 1, dict(depth, WIN_LEN=[14168, 0, 0, 0]))
    case.commit(5004, 0, 0, ALL_GROUPS)
    case.expect_accept = [False, False, True]
    case.checks.append(("reasons", [seq.R_LEAD, seq.R_DEPTH, 0]))
    case.checks.append(("entries", [0, 3, 0]))
    return case


def case_random(seed):
    # Commits of random windows, delays and tables while the schedule runs, some refused.
    # The host writes only the inactive bank, after the old one has drained, so the model
    # is run after each commit to learn whether it was taken.
    import random
    rnd = random.Random(seed)
    case = Case(f"random{seed}", 90000)
    base_setup(case)
    cyc = 6000
    bank = 0
    while cyc < 75000:
        cfg = dict(BASE)
        tame = rnd.random() < 0.7
        cfg["TX_LEN"] = rnd.choice([20, 40, 80])
        cfg["RANGE_DELAY"] = rnd.randrange(150, 400) if tame else rnd.randrange(200, 4000)
        cfg["WIN_DELAY"] = [rnd.randrange(0, 200 if tame else 400) for _ in range(4)]
        cfg["WIN_LEN"] = [rnd.randrange(20, 350 if tame else 700) for _ in range(4)]
        cfg["CHAN_EN"] = rnd.randrange(1, 16)
        cfg["INT_DELAY"] = [rnd.randrange(0, 300) for _ in range(4)]
        cfg["TONE_LEN"] = [rnd.randrange(0, 30) for _ in range(4)]
        groups = (1 << seq.G_WINDOW) | (1 << seq.G_ALIGN) | (1 << seq.G_TONE) | (1 << seq.G_SCHED)
        table = [rnd.randrange(1000 if tame else 700, 1300) for _ in range(rnd.randrange(1, 6))]
        at = case.table(cyc, bank, table)
        cfg["PRI_LEN"] = len(table)
        case.config(at, bank, cfg)
        ahead = rnd.randrange(3, 7)
        count = 100 + (at - 2000 + 1024) // 2000 + ahead
        case.commit(at + 10, count, rnd.choice([0, 0, 300, 1500, 3500, 4000]), groups)
        res = seq.simulate(case.cmds, at + 40000, case.ref_edges, case.pps_edges, tps=TPS)
        if res.commits[-1].get("accepted"):
            # wait until every slot of the old banks is released
            old = [p for p in res.pulses if p["banks"] >> seq.G_WINDOW & 1 == bank ^ 1]
            slot_free = [cyc_r for cyc_r, slot in res.releases
                         if any(p["slot"] == slot and p["cycle"] < cyc_r for p in old[-8:])]
            bank ^= 1
            cyc = max([at + 2500 * ahead + 12000] + slot_free) + 100
        else:
            cyc = at + rnd.randrange(3000, 6000)
    return case


def case_reference_loss():
    case = Case("reference_loss", 70000)
    loss = (20000, 45000)
    case.reference(3, case.cycles, skip=[loss])
    case.time_load(500, 1_000_000)
    first = 1203
    for n in range(6):
        drift = 7 * n if first + n * TPS > loss[0] else 0
        case.pps(first + n * TPS + (drift if first + n * TPS < loss[1] else 0))
    cyc = case.table(10, 1, DITHER)
    case.config(cyc, 1, BASE)
    case.commit(cyc + 4, 0, 0, ALL_GROUPS)
    case.run(1990, 1)
    case.start(2000, 1_020_000, 100, 0)
    for probe in (19000, 30000, 46000, 50000, 62000):
        case.tick_probe(probe)
    case.checks.append(("flags", None))
    return case


CASES = [case_dither, case_commit_groups, case_transition, case_guard, case_interlock,
         case_time_load, case_reload, case_upset, case_upset_hold, case_upset_tap, case_scrub, case_drop,
         case_retake, case_pointer_corner, case_overrun_skip, case_slot_reuse,
         case_reference_loss, case_r17_pool, case_r17_depth, lambda: case_upset_decode(0, 14),
         lambda: case_upset_decode(1, 3), lambda: case_random(1),
         lambda: case_random(2)]


def expected(case):
    res = seq.simulate(case.cmds, case.cycles, case.ref_edges, case.pps_edges, tps=TPS,
                       release_delay=case.release_delay, line_release=case.line_release)
    return drop_events(case, res)


# ATTENUATION WORD
# trm_atten[c] follows the WINDOW bank of the rx event shown for channel c. During a window it
# holds that window's ATTEN. After the window ends it settles once onto the next window's ATTEN,
# so between two windows it shows the old word, then the new one, and nothing else. A pulse
# without a window on the channel is an event of one cycle, IDLE_LAG cycles after its
# allocation or after the end of the event before, whichever is later.
IDLE_LAG = 16


def idle_words(case, res):
    # {(channel, k): ATTEN} of every pulse whose WINDOW bank disables the channel or gives it
    # no samples, from the host writes up to the allocation
    writes = sorted((cyc, args) for cyc, op, args in case.cmds
                    if op == "write" and args[1] == "ATTEN")
    words = {}
    for p in res.pulses:
        bank = p["banks"] >> seq.G_WINDOW & 1
        shown = {ch for ch, _, length, _, _ in p["win"] if length}
        for c in range(4):
            if c in shown:
                continue
            word = 0
            for cyc, (b, _, value, ch) in writes:
                if cyc <= p["cycle"] and b == bank and ch == c:
                    word = value
            words[(c, p["k"])] = word
    return words


def window_spans(res, c, cycles, idle=None):
    # Pin cycles of every window of channel c, in pulse order. The pins of cycle n show the
    # gates formed for sample ((tick of cycle n - 2) + 2) / 2, as in the model.
    m32 = 0xFFFFFFFF
    sample = [None, None] + [((res.ticks[n - 2] + 2) >> 1) & m32 for n in range(2, cycles)]
    spans = []
    cursor = 2
    for p in res.pulses:
        if idle and (c, p["k"]) in idle:
            start = max(cursor, p["cycle"]) + IDLE_LAG
            if start >= cycles:
                spans.append((p["k"], idle[(c, p["k"])], None, None))
                continue
            spans.append((p["k"], idle[(c, p["k"])], start, start + 1))
            cursor = start + 1
            continue
        for ch, m, length, _, word in p["win"]:
            if ch != c or length == 0:
                continue
            start = cursor
            while start < cycles and seq.s32(sample[start] - m) < 0:
                start += 1
            if start >= cycles:
                spans.append((p["k"], word, None, None))
                continue
            end = start
            while end < cycles and (sample[end] - m) & m32 < length:
                end += 1
            spans.append((p["k"], word, start, end))
            cursor = end
    return spans


def atten_errors(res, log, cycles, idle=None):
    errors = []
    changes = sorted(tuple(a) for a in log.get("ATT", []))
    value, i = [], 0
    current = None
    for n in range(cycles):
        while i < len(changes) and changes[i][0] <= n:
            current = changes[i][2]
            i += 1
        value.append(current)
    for c in range(4):
        spans = window_spans(res, c, cycles, idle)

        def word_at(n):
            return None if value[n] is None else (value[n] >> 5 * c) & 31

        bad = []
        for j, (k, word, start, end) in enumerate(spans):
            if start is None:
                break
            for n in range(start, end):
                if word_at(n) != word:
                    bad.append((n, f"in the event of pulse {k} (ATTEN {word})"))
            following = spans[j + 1] if j + 1 < len(spans) else (None, None, None, None)
            k_next, after, stop, _ = following
            settled = False
            for n in range(end, cycles if stop is None else stop):
                got = word_at(n)
                if got == word and not settled:
                    continue
                if got == after:
                    settled = True
                    continue
                bad.append((n, f"between the events of pulses {k} (ATTEN {word}) and {k_next} "
                               f"(ATTEN {after})"))
        if bad:
            n, where = bad[0]
            got = word_at(n)
            older = [k for k, word, _, _ in spans if word == got]
            errors.append(f"attenuation of channel {c} at cycle {n} (tick {res.ticks[n]}): rtl "
                          f"{got} {where}, {len(bad)} cycles wrong in all"
                          + (f" ({got} is the ATTEN of pulses {older[:8]})" if older else ""))
    return errors


# EVENT POINTERS
# A tx or rx pointer rests on the slot of its event from the allocation, or from the end of the
# event before, until the event ends. Between two events it may only name the slots from the
# old event's slot to the new one's, so it never goes round the slots that are still held.
# POINTER_MARGIN cycles around each end and allocation are left unchecked for pipeline delays.
POINTER_MARGIN = 8


def tx_events(res, cycles):
    # (k, slot, allocation cycle, end pin cycle or None, True) of every transmit, in pulse order
    m32 = 0xFFFFFFFF
    sample = [None, None] + [((res.ticks[n - 2] + 2) >> 1) & m32 for n in range(2, cycles)]
    events = []
    cursor = 2
    for p in res.pulses:
        end = max(cursor, p["cycle"])
        while end < cycles and not (seq.s32(sample[end] - p["t"]) >= 0
                                    and (sample[end] - p["t"]) & m32 >= p["tx_len"]):
            end += 1
        events.append((p["k"], p["slot"], p["cycle"], end if end < cycles else None, True))
        cursor = min(end, cycles)
    return events


def rx_events(res, c, cycles, idle):
    # as tx_events, with False for a pulse without a window on the channel, whose pointer
    # only passes its slot
    by_k = {p["k"]: p for p in res.pulses}
    events = []
    for k, _, start, end in window_spans(res, c, cycles, idle):
        p = by_k[k]
        events.append((k, p["slot"], p["cycle"], end, (c, k) not in idle))
    return events


def pointer_errors(name, events, column, log, cycles):
    value, i = [None] * cycles, 0
    changes = sorted(log.get("PTR", []))
    current = None
    for n in range(cycles):
        while i < len(changes) and changes[i][0] <= n:
            current = changes[i][column]
            i += 1
        value[n] = current
    allowed = [None] * cycles

    def allow(first, last, slots):
        for n in range(max(first, 0), min(last, cycles)):
            allowed[n] = slots if allowed[n] is None else allowed[n] | slots

    def between(a, b):
        return {(a + j) & 7 for j in range((b - a) % 8 + 1)} if (b - a) % 8 else set(range(8))

    margin = POINTER_MARGIN
    for j, (k, slot, alloc, end, held) in enumerate(events):
        if end is None:
            break
        before = events[j - 1][3] if j else None
        first = max(alloc, before or 0) + margin
        if held and first < end - margin:
            allow(first, end - margin, {slot})
        if j:
            allow(before - margin, first if held else end + margin, between(events[j - 1][1], slot))
        following = events[j + 1] if j + 1 < len(events) else None
        if following is None or following[3] is None:
            allow(end - margin, cycles, between(slot, slot + 1) if following is None
                  else between(slot, following[1]))
            break
    bad = [n for n in range(cycles) if allowed[n] is not None and value[n] not in allowed[n]]
    if not bad:
        return []
    n = bad[0]
    return [f"{name} pointer at cycle {n}: slot {value[n]}, expected one of {sorted(allowed[n])}, "
            f"{len(bad)} cycles wrong in all"]


def write_stim(case, res, path):
    stim = list(case.stim)
    for cyc, slot in res.releases:
        stim.append((T0 + cyc * PERIOD + 1000, f"F {slot}"))
    stim.append((T0 + case.cycles * PERIOD + 1000, "END"))
    stim.sort(key=lambda x: x[0])
    path.write_text("".join(f"{t} {text}\n" for t, text in stim))


def parse_log(path):
    log = {}
    for line in path.read_text().splitlines():
        key, *rest = line.split()
        log.setdefault(key, []).append([int(x) for x in rest] if key != "ERROR" else rest)
    return log


def compare(case, res, log):
    errors = []

    def same(what, got, want):
        if got != want:
            for i, (g, w) in enumerate(zip(got, want)):
                if g != w:
                    errors.append(f"{what}: first difference at {i}: rtl {g} model {w}")
                    break
            else:
                errors.append(f"{what}: rtl {len(got)} entries, model {len(want)}")

    if "ERROR" in log:
        errors.extend(" ".join(e) for e in log["ERROR"])
    # An upset descriptor copy feeds one sequencer copy, whose state may then differ for
    # exactly one cycle, two cycles after the upset, before the vote repairs it.
    diverge = [d[0] for d in log.get("DIVERGE", [])]
    allowed = {cyc + 2 for cyc, _, _, _ in case.hold_upsets}
    for cyc, _, index in case.upsets:
        allowed |= set(range(cyc + 1, cyc + settle_limit(index)))
    lasting = [c for c in diverge if c not in allowed or (c - 1 in diverge and c - 1 not in allowed)]
    if lasting:
        errors.append(f"copies diverge at cycles {lasting[:5]}")
    if "END" not in log:
        errors.append("testbench did not finish")
        return errors

    cycles = case.cycles
    pins = [tuple(p) for p in log.get("PIN", []) if p[0] < cycles]
    same("TRM pins", pins, [p for p in res.pins if p[0] < cycles])
    same("tx descriptors", [tuple(x) for x in log.get("TX", [])],
         [x for x in res.tx if any(p["slot"] == x[0] and p["t"] == x[1] for p in res.pulses)][:len(log.get("TX", []))])
    for c in range(4):
        got = [tuple(x[1:]) for x in log.get("RX", []) if x[0] == c]
        want = [x[1:] for x in res.rx if x[0] == c][:len(got)]
        same(f"rx descriptors of channel {c}", got, want)
    got_lines = [tuple(x) for x in log.get("LN", [])]
    same("line descriptors", got_lines, res.lines[:len(got_lines)])
    if len(got_lines) + 1 < len(res.lines):
        errors.append(f"only {len(got_lines)} of {len(res.lines)} lines taken")
    acks = [(a[0], bool(a[1]), a[2], a[3]) for a in log.get("ACK", [])]
    same("commit outcomes", acks,
         [(c["ack"], c["accepted"], c["reason"], c["entry"]) for c in res.commits if "ack" in c])
    if case.expect_accept:
        got = [a[1] for a in acks]
        if got != case.expect_accept:
            errors.append(f"commit acceptance {got}, the case expects {case.expect_accept}")
    same("commit done", [d[0] for d in log.get("DONE", [])], res.done)
    same("reference lost", [tuple(x) for x in log.get("LOST", [])], res.ref_lost)
    same("time unconfirmed", [tuple(x) for x in log.get("UNCONF", [])], res.time_unconf)
    same("1PPS latch", [tuple(x) for x in log.get("LATCH", [])],
         [(c + 1, v) for c, v in res.pps_latch if v != 0])
    for cyc, value in log.get("TICK", []):
        if res.ticks[cyc] != value:
            errors.append(f"tick at cycle {cyc}: rtl {value} model {res.ticks[cyc]}")
    end = log["END"][0]
    if tuple(end[1:4]) != tuple(res.epoch):
        errors.append(f"epoch record rtl {end[1:4]} model {res.epoch}")
    if end[5] != res.status["bn"]:
        errors.append(f"active banks rtl {end[5]:#x} model {res.status['bn']:#x}")

    # A dropped event frees its pointer early, so the pointer test leaves such cases out.
    idle = idle_words(case, res)
    errors.extend(atten_errors(res, log, cycles, idle))
    if not case.dropped_tx and not case.dropped_rx:
        errors.extend(pointer_errors("tx", tx_events(res, cycles), 1, log, cycles))
        for c in range(4):
            errors.extend(pointer_errors(f"rx {c}", rx_events(res, c, cycles, idle), 2 + c, log,
                                         cycles))

    hits = [h for h in log.get("HOLD_UPSET", [])]
    if len(hits) != len(case.hold_upsets):
        errors.append(f"{len(hits)} of {len(case.hold_upsets)} descriptor upsets applied")

    hits = [h for h in log.get("TIME_UPSET", [])]
    if len(hits) != len(case.time_upsets):
        errors.append(f"{len(hits)} of {len(case.time_upsets)} time copy upsets applied")

    hits = [h for h in log.get("TABLE_UPSET", [])]
    if len(hits) != len(case.table_upsets):
        errors.append(f"{len(hits)} of {len(case.table_upsets)} slot table upsets applied")

    words = {(w[0], w[1], w[2]): w[3] for w in log.get("WORD", [])}
    for cycle, replica, entry, want in case.probes:
        got = words.get((cycle, replica, entry))
        if got != want:
            errors.append(f"slot table replica {replica} entry {entry} at cycle {cycle}: "
                          f"{'missing' if got is None else hex(got)}, want {want:#x}")

    for cycle, copy, index in case.upsets:
        rep = [r for r in log.get("REPAIRED", []) if r[0] == cycle]
        if not rep or not 1 <= rep[0][2] <= repair_limit(index) or \
                not 1 <= rep[0][1] <= settle_limit(index):
            errors.append(f"upset at cycle {cycle} in copy {copy} bit {index} not repaired within "
                          f"{repair_limit(index)} edges (time counter) and {settle_limit(index)} "
                          f"(copy)")

    for kind, arg in case.checks:
        if kind == "reasons":
            got = [a[2] for a in acks]
            if got != arg:
                errors.append(f"refusal reasons {got}, the case expects {arg}")
        elif kind == "decoded":
            hits = log.get("DECODE_UPSET", [])
            shown = [x for x in log.get("RX", []) if x[0] == 1]
            if len(shown) < 8 or len(hits) < len(shown) or {h[3] for h in hits} != {0, 1, 2, 3}:
                errors.append(f"{len(hits)} decoded value upsets for {len(shown)} descriptors of "
                              f"channel 1")
        elif kind == "entries":
            got = [a[3] for a in acks]
            if got != arg:
                errors.append(f"refused entries {got}, the case expects {arg}")
        elif kind == "pool":
            ks = [p["k"] for p in res.pulses]
            if len(ks) < 10 or ks != list(range(ks[0], ks[0] + len(ks))) or res.status["overrun"]:
                errors.append(f"the model skips a pulse: {ks}")
            if (end[4] >> 1) & 1:
                errors.append("overrun status set, a pulse was dropped")
            held = max(sum(1 for p in res.pulses
                           if p["cycle"] <= at < min((n for n, slot in res.releases
                                                      if slot == p["slot"] and n > p["cycle"]),
                                                     default=cycles))
                           for at in (q["cycle"] for q in res.pulses))
            if held <= 4:
                errors.append(f"at most {held} slots held at once, the case needs more than four")
            if len(got_lines) < len(ks) - 2:
                errors.append(f"{len(got_lines)} lines taken for {len(ks)} pulses")
        elif kind == "interlock":
            both = [p for p in res.pins if p[2] and p[3]]
            if both or not res.status["blanked"] or not (end[4] >> 3) & 1:
                errors.append("interlock flag not raised or receive gate open during transmit")
        elif kind == "grid":
            grid = {}
            t, k, i = 6000, 100, 0
            while k < 100 + 200:
                grid[k] = t
                t += 2 * DITHER[i]
                i = (i + 1) % len(DITHER)
                k += 1
            bad = [p["k"] for p in res.pulses if grid.get(p["k"]) != p["time"]]
            restarted = [p for p in res.pulses if p["cycle"] > 30000]
            if bad or not restarted:
                errors.append(f"restart left the grid at pulses {bad[:4]} or did not resume")
        elif kind == "drop":
            if not (end[4] >> 5) & 1:
                errors.append("ECC double error status not raised by the dropped events")
            if not case.dropped_tx or not case.dropped_rx:
                errors.append("the case drops no event")
        elif kind == "ecc":
            if not (end[4] >> 4) & 1 or (end[4] >> 5) & 1:
                errors.append(f"ECC status {(end[4] >> 4) & 3:#x}, the case expects corrected reads only")
        elif kind == "corner":
            if not corner_visits(res):
                errors.append("no rx pointer reaches a slot that still holds pulse k - 7 with "
                              "another ATTEN")
            if not tx_corner_visits(res, cycles):
                errors.append("the tx pointer never reaches a slot that still holds pulse k - 7")
        elif kind == "overrun":
            allocated = {p["k"] for p in res.pulses}
            if arg in allocated or not {arg - 1, arg + 1} <= allocated or not res.status["overrun"]:
                errors.append(f"the model does not skip pulse {arg} between two allocated ones")
            if not (end[4] >> 1) & 1:
                errors.append("overrun status not set")
        elif kind == "reuse":
            errors.extend(reuse_errors(case, res, log, arg))
            if not (end[4] >> 1) & 1:
                errors.append("overrun status not set")
        elif kind == "flags":
            lost = [f for f in res.line_flags if f[1]]
            unconf = [f for f in res.line_flags if f[2]]
            if not lost or not unconf:
                errors.append("no line flagged during the reference outage")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    for make in CASES:
        case = make()
        if args.cases and case.name not in args.cases:
            continue
        res = expected(case)
        stim = out / f"{case.name}.stim"
        log = out / f"{case.name}.log"
        write_stim(case, res, stim)
        run = subprocess.run([args.bin, f"+stim={stim}", f"+log={log}"], capture_output=True,
                             text=True, timeout=600)
        if run.returncode != 0 or not log.exists():
            print(f"{case.name}: FAIL, simulator exit {run.returncode}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
            failed.append(case.name)
            continue
        errors = compare(case, res, parse_log(log))
        summary = (f"{len(res.pulses)} pulses, {len(res.commits)} commits, "
                   f"{len(res.pins)} pin edges")
        if errors:
            failed.append(case.name)
            print(f"{case.name}: FAIL ({summary})")
            for e in errors[:12]:
                print(f"  {e}")
        else:
            print(f"{case.name}: pass ({summary})")
    if failed:
        print(f"failed: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
