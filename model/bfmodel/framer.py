"""Bit-exact model of the output link framer (rtl/framer.sv).

The framer is modelled cycle by cycle at its ports, because which positions are dropped on a
line-buffer overflow and when a trailer times out depend on timing. Data fields are carried
as Python ints.
"""

from dataclasses import dataclass, field

from .aligner import LAT_ALIGN

HDR_WORDS = 12
TRL_WORDS = 31
DEPTH = 4096
TIMEOUT = 1024
FULL_MASK = (1 << 40) - 1
LEVEL_DELAY = LAT_ALIGN + 12     # tick 2u to composite position u at the framer ports
DUE_SLOTS = 2                    # pending changes each delayed level keeps

TYPE_IDLE, TYPE_HEADER, TYPE_SAMPLE, TYPE_TRAILER = 0, 1, 2, 3

# fl_set bits
F_TONE, F_ECC, F_NOT_OK, F_COLLISION, F_PARITY, F_BLANK = range(6)

G_SCHED, G_WINDOW, G_DDC = 0, 1, 2

K_IDLE, K_HDR, K_SC, K_SCH, K_TRL = range(5)
S_LINE, S_HDR, S_SMP, S_WAIT, S_TRL = range(5)


def link_word(kind, stream, start, end, flag, payload):
    """Pack one 40-bit link word with both parity bits."""
    ctrl = (kind << 4) | (stream << 3) | (start << 2) | (end << 1) | flag
    payload &= 0xFFFFFFFF
    p33 = bin(payload >> 16).count("1") & 1
    p32 = (bin(ctrl).count("1") + bin(payload & 0xFFFF).count("1")) & 1
    return (ctrl << 34) | (p33 << 33) | (p32 << 32) | payload


def sample_payload(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


@dataclass
class Params:
    """Banked parameters as both banks, index [bank] then [channel] where per channel."""
    range_delay: tuple = (0, 0)
    tx_len: tuple = (0, 0)
    win_delay: tuple = ((0, 0, 0, 0), (0, 0, 0, 0))
    win_len: tuple = ((0, 0, 0, 0), (0, 0, 0, 0))
    chan_en: tuple = (0xF, 0xF)
    chan_sel: tuple = (0, 0)
    half: tuple = (0, 0)


@dataclass
class Line:
    """One composite line as the framer sees it.

    samples: per position (s_i, s_q, s_flag, ch_i, ch_q, ch_flag).
    first_cycle: cycle in which position 0 is at the framer ports, one position every two cycles.
    desc_cycle: first cycle in which the sequencer may present the descriptor.
    results: (cycle, channel, word, data) trailer store writes.
    flags: (cycle, channel, bits) fl_set events for this line's slot.
    """
    slot: int
    u_start: int                 # full sample index of the first position
    count: int                   # pulse count k
    banks: int
    pri_index: int
    pri: int
    samples: list
    first_cycle: int
    desc_cycle: int = 0
    results: list = field(default_factory=list)
    flags: list = field(default_factory=list)
    length: int = None           # J in the header, len(samples) unless given

    def __post_init__(self):
        if self.length is None:
            self.length = len(self.samples)


@dataclass
class Schedule:
    """Port events per cycle, the same for the model and the testbench."""
    lines: list
    params: Params
    samples: dict = field(default_factory=dict)     # cycle -> (slot, first, last, s_i, s_q, s_flag, ch_i, ch_q, ch_flag)
    results: dict = field(default_factory=dict)     # cycle -> [(chan, slot, word, data)]
    flags: dict = field(default_factory=dict)       # cycle -> [(chan, slot, bits)]
    levels: list = field(default_factory=list)      # (cycle, value) from that cycle on, value packed as
                                                    # {fifo[3:0], fco[3:0], lost[3:0], ecc, time, reference}
    cycles: int = 0
    tick0: int = 0


def build_schedule(lines, params, levels=(), tick0=0, tail=400):
    sched = Schedule(lines=list(lines), params=params, levels=sorted(levels), tick0=tick0)
    last = 0
    for line in lines:
        n = len(line.samples)
        for j, smp in enumerate(line.samples):
            cyc = line.first_cycle + 2 * j
            if cyc in sched.samples:
                raise ValueError(f"two positions in cycle {cyc}")
            sched.samples[cyc] = (line.slot, int(j == 0), int(j == n - 1)) + tuple(smp)
            last = max(last, cyc)
        for cyc, chan, word, data in line.results:
            sched.results.setdefault(cyc, []).append((chan, line.slot, word, data))
            last = max(last, cyc)
        for cyc, chan, bits in line.flags:
            sched.flags.setdefault(cyc, []).append((chan, line.slot, bits))
            last = max(last, cyc)
    for cyc, entries in sched.results.items():
        chans = [e[0] for e in entries]
        if len(set(chans)) != len(chans):
            raise ValueError(f"two result writes of one channel in cycle {cyc}")
    sched.cycles = last + tail
    return sched


def delay_levels(levels, delay=LEVEL_DELAY):
    """Move the reference-lost and time-unconfirmed bits of the level changes on by delay cycles.

    Each bit keeps at most two pending changes, as the RTL does. A further change within the delay
    drops a pending fall (for a rise) or every pending change (for a fall), so the delayed level
    stays high at least as long as the input was.
    """
    return _merge_levels(levels, _delayed_changes(levels, delay))


def _delayed_changes(levels, delay):
    """Visible (cycle, bit, value) changes of the two delayed bits, by stepping the queue."""
    out = []
    final = sorted(dict(sorted(levels)).items())     # the last value given for a cycle holds
    for bit in range(2):
        late = 0
        pending = []
        for cycle, value in final:
            level = (value >> bit) & 1
            while pending and pending[0] <= cycle:
                late ^= 1
                out.append((pending.pop(0), bit, late))
            tail = late ^ (len(pending) & 1)
            if level == tail:
                continue
            due = cycle + delay
            if len(pending) < DUE_SLOTS or pending[0] == cycle + 1:
                pending.append(due)
            elif level:
                pending = pending[:1]
            else:
                pending = [due]
        while pending:
            late ^= 1
            out.append((pending.pop(0), bit, late))
    return out


def _merge_levels(levels, delayed):
    """Level list with bits 1:0 taken from the delayed changes and the other bits as given."""
    events = {}
    for cycle, value in levels:
        events.setdefault(cycle, {})["rest"] = value & ~3
    for cycle, bit, value in delayed:
        events.setdefault(cycle, {})[bit] = value
    state = {"rest": 0, 0: 0, 1: 0}
    out = []
    for cycle in sorted(events):
        state.update(events[cycle])
        out.append((cycle, state["rest"] | state[0] | (state[1] << 1)))
    return out


def header_words(line, params):
    sb = (line.banks >> G_SCHED) & 1
    wb = (line.banks >> G_WINDOW) & 1
    db = (line.banks >> G_DDC) & 1
    ttag = 2 * line.u_start
    words = [
        (0xA5 << 24) | (0x01 << 16) | (HDR_WORDS << 8) | TRL_WORDS,
        line.count & 0xFFFFFFFF,
        (ttag >> 32) & 0xFFFFFFFF,
        ttag & 0xFFFFFFFF,
        line.length & 0xFFFF,
        ((line.banks & 0xFF) << 24) | ((params.chan_en[wb] & 0xF) << 16) | ((params.chan_sel[wb] & 3) << 12)
        | ((params.half[db] & 0xF) << 4) | (line.slot & 7),
        ((params.range_delay[sb] & 0xFFFF) << 16) | (params.tx_len[sb] & 0xFFFF),
    ]
    for c in range(4):
        words.append(((params.win_delay[wb][c] & 0xFFFF) << 16) | (params.win_len[wb][c] & 0xFFFF))
    words.append(((line.pri_index & 0x3F) << 24) | (line.pri & 0xFFFF))
    return words


class _Tok:
    __slots__ = ("kind", "idx", "chan", "slot", "entry", "store")

    def __init__(self, kind=K_IDLE, idx=0, chan=0, slot=0, entry=None, store=0):
        self.kind, self.idx, self.chan, self.slot, self.entry, self.store = kind, idx, chan, slot, entry, store


def simulate(sched, timeout=TIMEOUT, trace=None, stats=None):
    """Run the framer over the schedule and return the list of non-idle link words in order.

    trace collects the cycle of each word, stats the largest buffer fill and the dropped positions.
    """
    p = sched.params
    lines = sched.lines
    out = []

    # input registers
    in_valid = in_first = in_last = 0
    in_slot = 0
    in_entry = None
    in_global = 0
    fl_set_r = [0] * 4
    fl_slot_r = [0] * 4

    # write side and buffer
    fill = wp = rp = 0
    wcount = wovf = gacc = bacc = 0
    buf = [None] * DEPTH

    # line end queue
    lend_mem = [(0, 0, 0, 0, 0)] * 8            # slot, global flags, overflow, count, blank count
    lend_wp = lend_rp = 0
    lend_valid = 0
    lend_head = (0, 0, 0, 0, 0)

    # trailer store
    queues = [[] for _ in range(4)]
    st_we = st_chan = 0
    st_entry = (0, 0, 0)
    store = [0] * 256
    results = [[0] * 4 for _ in range(8)]
    mem_flags = [[0] * 8 for _ in range(4)]
    stale = [[1] * 8 for _ in range(4)]
    flag_q = [0] * 4

    # sequencer
    state, idx, phase, rd_count, wait_count, t_chan, t_word, timed_out = S_LINE, 0, 0, 0, 0, 0, 0, 0
    complete = 0
    cur = None                      # current Line
    cur_slot = 0
    cur_en = 0
    desc = 0                        # next descriptor index
    desc_from = 0                   # earliest cycle the next descriptor may be presented

    tok1 = _Tok()
    tok2 = _Tok()
    last_entry = None
    hdr_q = t0_q = t1_q = trq = 0
    trq_enabled = 0
    flag_collision = flag_not_ok = flag_ecc = 0
    cur_words = None

    level = 0
    levels = delay_levels(sched.levels)
    li = 0

    max_fill = dropped = 0
    for n in range(sched.cycles):
        while li < len(levels) and levels[li][0] <= n:
            level = levels[li][1]
            li += 1

        # ---- combinational values of cycle n ----
        wr_ok = in_valid and fill < DEPTH
        wcount_line = (0 if in_first else wcount) + int(wr_ok)
        wovf_line = (0 if in_first else wovf) | int(fill >= DEPTH)
        g_line = in_global if (in_valid and in_first) else (gacc | in_global)
        blank_now = sum((fl_set_r[c] >> F_BLANK) & 1 for c in range(4))
        b_base = 0 if (in_valid and in_first) else bacc
        b_line = b_base if b_base >> 16 else b_base + blank_now

        pop = -1
        for c in range(4):
            if queues[c]:
                pop = c
                break

        clear = tok1.kind == K_TRL and tok1.idx == 30
        clear_slot = tok1.slot

        ln_valid = desc < len(lines) and n >= max(lines[desc].desc_cycle, desc_from)
        take = ln_valid and state == S_LINE

        samples_done = lend_valid and rd_count == lend_head[3]
        avail = fill != 0 and not samples_done

        tok0 = _Tok(K_IDLE, idx, t_chan, cur_slot)
        rd_issue = False
        lend_pop = False
        if state == S_HDR:
            tok0.kind = K_HDR
        elif state == S_SMP:
            if phase:
                tok0.kind = K_SCH
                tok0.entry = last_entry
            elif avail:
                tok0.kind = K_SC
                rd_issue = True
                tok0.entry = buf[rp % DEPTH]
                last_entry = tok0.entry
        elif state == S_TRL:
            tok0.kind = K_TRL
            lend_pop = idx == 30
        tok0.store = store[(cur_slot << 5) | (t_chan << 3) | t_word]

        # ---- stage 2: word assembly from stage 1 registers ----
        if tok2.kind == K_HDR:
            out.append(link_word(TYPE_HEADER, 0, int(tok2.idx == 0), 0, 0, hdr_q))
        elif tok2.kind == K_SC:
            e = tok2.entry
            out.append(link_word(TYPE_SAMPLE, 0, 0, 0, e[2], sample_payload(e[0], e[1])))
        elif tok2.kind == K_SCH:
            e = tok2.entry
            out.append(link_word(TYPE_SAMPLE, 1, 0, 0, e[5], sample_payload(e[3], e[4])))
        elif tok2.kind == K_TRL:
            if tok2.idx == 0:
                pay = t0_q
            elif tok2.idx == 1:
                pay = t1_q
            elif tok2.idx == 2:
                pay = cur.count & 0xFFFFFFFF
            else:
                pay = trq if trq_enabled else 0
            out.append(link_word(TYPE_TRAILER, 0, 0, int(tok2.idx == 30), 0, pay))
        if trace is not None and tok2.kind != K_IDLE:
            trace.append(n)

        # ---- stage 1 registers ----
        n_trq = tok1.store
        n_trq_enabled = (cur_en >> tok1.chan) & 1
        n_hdr_q = cur_words[tok1.idx] if (cur_words is not None and tok1.kind == K_HDR) else hdr_q
        g = lend_head[1]
        t0 = (0x5A << 24) | (TRL_WORDS << 16) | (((g >> 3) & 0xF) << 12) | (((g >> 7) & 0xF) << 8)
        for c in range(4):
            t0 |= ((flag_q[c] >> 2) & 1) << (4 + c)
            t0 |= (flag_q[c] & 1) << c
        n_t0_q = t0
        n_flag_collision = int(any((f >> 4) & 1 for f in flag_q))
        n_flag_not_ok = int(any((f >> 3) & 1 for f in flag_q))
        n_flag_ecc = int(any((f >> 1) & 1 for f in flag_q))
        bl = lend_head[4]
        n_t1_q = ((0xFFFF if bl >> 16 else bl & 0xFFFF) << 16) | (flag_collision << 8) \
            | (flag_not_ok << 7) | (timed_out << 6) | (lend_head[2] << 5) | (int((g >> 11) != 0) << 4) \
            | ((flag_ecc | ((g >> 2) & 1)) << 3) | (int(bl != 0) << 2) | (g & 3)

        # ---- edge n: register updates ----
        # line buffer and line end queue
        if wr_ok:
            buf[wp % DEPTH] = in_entry
            wp += 1
        elif in_valid:
            dropped += 1
        max_fill = max(max_fill, fill)
        n_fill = fill + int(wr_ok) - int(rd_issue)
        n_gacc = g_line
        n_bacc = b_line
        if in_valid:
            wcount, wovf = wcount_line, wovf_line
        n_lend_valid = int(lend_wp != lend_rp)
        n_lend_head = lend_mem[lend_rp % 8]
        if in_valid and in_last:
            if lend_wp - lend_rp == 8:
                raise RuntimeError("more than eight lines waiting for their trailer")
            lend_mem = list(lend_mem)
            lend_mem[lend_wp % 8] = (in_slot, g_line, wovf_line, wcount_line, b_line)
            lend_wp += 1
        if lend_pop:
            if lend_head[0] != cur_slot:
                raise RuntimeError("line end queue out of order")
            lend_rp += 1

        # trailer store path
        if st_we:
            s_slot, s_word, s_data = st_entry
            store[(s_slot << 5) | (st_chan << 3) | s_word] = s_data
        n_results = [row[:] for row in results]
        for s in range(8):
            for c in range(4):
                if clear and clear_slot == s:
                    n_results[s][c] = 0
                elif st_we and st_entry[0] == s and st_chan == c and st_entry[1] != 7 and results[s][c] != 7:
                    n_results[s][c] += 1
        n_st_we = int(pop >= 0)
        n_st_chan = pop if pop >= 0 else 0
        n_st_entry = queues[pop].pop(0) if pop >= 0 else st_entry
        for chan, slot, word, data in sched.results.get(n, ()):
            if len(queues[chan]) == 16:
                raise RuntimeError(f"cycle {n}: result queue of channel {chan} overflows")
            queues[chan].append((slot, word, data))

        # flags and blank counts
        n_flag_q = [0 if stale[c][cur_slot] else mem_flags[c][cur_slot] for c in range(4)]
        for c in range(4):
            f = fl_set_r[c]
            bits = (((f >> F_COLLISION) & 1) << 4) | (((f >> F_NOT_OK) & 1) << 3) \
                | (((f >> F_PARITY) & 1) << 2) | (((f >> F_ECC) & 1) << 1) | ((f >> F_TONE) & 1)
            s = fl_slot_r[c]
            if bits:
                old = 0 if stale[c][s] else mem_flags[c][s]
                mem_flags[c][s] = old | bits
            for t in range(8):
                if clear and clear_slot == t:
                    stale[c][t] = 1
                elif bits and s == t:
                    stale[c][t] = 0
        n_complete = int(all(results[cur_slot][c] == 7 or not (cur_en >> c) & 1 for c in range(4)))

        # sequencer
        if rd_issue:
            rp += 1
            rd_count += 1
        if state == S_LINE:
            if take:
                cur = lines[desc]
                cur_slot = cur.slot
                cur_en = p.chan_en[(cur.banks >> G_WINDOW) & 1] & 0xF
                cur_words = header_words(cur, p)
                desc += 1
                desc_from = n + 1
                state, idx = S_HDR, 0
        elif state == S_HDR:
            idx += 1
            if idx - 1 == 11:
                state, phase, rd_count = S_SMP, 0, 0
        elif state == S_SMP:
            if phase:
                phase = 0
            elif avail:
                phase = 1
            elif samples_done:
                state, wait_count = S_WAIT, 0
        elif state == S_WAIT:
            if complete or wait_count == timeout - 1:
                state, idx, t_chan, t_word = S_TRL, 0, 0, 0
                timed_out = int(not complete)
            else:
                wait_count += 1
        elif state == S_TRL:
            if idx >= 3:
                if t_word == 6:
                    t_word = 0
                    t_chan = (t_chan + 1) & 3
                else:
                    t_word += 1
            if idx == 30:
                state = S_LINE
            idx += 1

        # stage registers
        hdr_q, t0_q, t1_q, trq, trq_enabled = n_hdr_q, n_t0_q, n_t1_q, n_trq, n_trq_enabled
        flag_collision, flag_not_ok, flag_ecc = n_flag_collision, n_flag_not_ok, n_flag_ecc
        flag_q = n_flag_q
        tok2, tok1 = tok1, tok0
        fill, gacc, bacc = n_fill, n_gacc, n_bacc
        lend_valid, lend_head = n_lend_valid, n_lend_head
        st_we, st_chan, st_entry = n_st_we, n_st_chan, n_st_entry
        results, complete = n_results, n_complete

        # input registers
        smp = sched.samples.get(n)
        in_valid = int(smp is not None)
        if smp is not None:
            in_slot, in_first, in_last = smp[0], smp[1], smp[2]
            in_entry = smp[3:]
        in_global = level
        fl_set_r = [0] * 4
        for chan, slot, bits in sched.flags.get(n, ()):
            fl_set_r[chan] |= bits
            fl_slot_r[chan] = slot

    if stats is not None:
        stats.update(max_fill=max_fill, dropped=dropped)
    if state != S_LINE or desc != len(lines) or fill != 0:
        raise RuntimeError(f"framer still busy after {sched.cycles} cycles (state {state}, line {desc})")
    return out


def expected(words, masks=None):
    """Pair every word with its compare mask (all bits unless given)."""
    if masks is None:
        masks = [FULL_MASK] * len(words)
    return list(zip(words, masks))


def write_expected(path, pairs):
    with open(path, "w") as f:
        for word, mask in pairs:
            f.write(f"{word:010x} {mask:010x}\n")


def split_lines(words):
    """Cut a word list into lines of header payloads, sample words and trailer payloads."""
    lines = []
    for w in words:
        kind, payload = w >> 38, w & 0xFFFFFFFF
        if kind == TYPE_HEADER:
            if (w >> 36) & 1:
                lines.append({"header": [], "samples": [], "trailer": []})
            lines[-1]["header"].append(payload)
        elif kind == TYPE_SAMPLE:
            lines[-1]["samples"].append(w)
        elif kind == TYPE_TRAILER:
            lines[-1]["trailer"].append(payload)
    return lines
