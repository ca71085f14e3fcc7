"""Aligner of one channel: window gate, interlock blanking, echo buffer, correction and fractional delay.

Bit-exact to rtl/aligner.sv. Ticks are core_clk cycles; a tick value t names the cycle in which the time
counter reads t, and "edge t" is the clock edge that ends it.
"""

import pathlib

import numpy as np

from . import secded

# TIMING
DECIDE_LEAD = 3           # sample m is judged, and its window pushed, at edge 2m - DECIDE_LEAD
WRITE_OFFSET = 50          # sample m is written at edge 2m + WRITE_OFFSET
READ_LATENCY = 22          # composite sample v is read at edge 2v + LAT_ALIGN - READ_LATENCY
ECHO_BASE = 2048
LAT_ALIGN = WRITE_OFFSET + 2 * ECHO_BASE + READ_LATENCY
DEPTH = 4096
QUEUE_DEPTH = 8
SETTLE = 5                 # ticks from a queue push or pop to the next possible activation
BLANK_TAIL = 15
G_ALIGN = 5

# FORMATS
CORR_SHIFT = 13
FIR_SHIFT = 14
TAPS = 7
SETS = 32
UNITY = (1 << CORR_SHIFT, 0)
COEF_BITS = 16

W_BIT, B_BIT, X_BIT, P_BIT = 32, 33, 34, 35

DEFAULT_TABLE = pathlib.Path(__file__).with_name("fracdelay_default.txt")


def sat16(x):
    return max(-32768, min(32767, x))


def round_shift(x, shift):
    """Add half an output LSB, shift right arithmetically (floor)."""
    return (x + (1 << (shift - 1))) >> shift


def correct(a_i, a_q, g_i, g_q):
    return (sat16(round_shift(a_i * g_i - a_q * g_q, CORR_SHIFT)),
            sat16(round_shift(a_i * g_q + a_q * g_i, CORR_SHIFT)))


def fir(taps_i, taps_q, coef):
    """taps[t] is z[u + 3 - t]."""
    acc_i = sum(int(c) * int(x) for c, x in zip(coef, taps_i))
    acc_q = sum(int(c) * int(x) for c, x in zip(coef, taps_q))
    return sat16(round_shift(acc_i, FIR_SHIFT)), sat16(round_shift(acc_q, FIR_SHIFT))


def fir_array(z_i, z_q, coef):
    """fir over whole integer arrays: output k uses z[k .. k + 6], that is u = k + 3."""
    z_i = np.asarray(z_i, dtype=np.int64)
    z_q = np.asarray(z_q, dtype=np.int64)
    count = len(z_i) - TAPS + 1
    acc_i = np.zeros(count, dtype=np.int64)
    acc_q = np.zeros(count, dtype=np.int64)
    for t, c in enumerate(coef):
        acc_i += int(c) * z_i[TAPS - 1 - t:TAPS - 1 - t + count]
        acc_q += int(c) * z_q[TAPS - 1 - t:TAPS - 1 - t + count]
    half = 1 << (FIR_SHIFT - 1)
    return (np.clip((acc_i + half) >> FIR_SHIFT, -32768, 32767),
            np.clip((acc_q + half) >> FIR_SHIFT, -32768, 32767))


def parity(x):
    return bin(x).count("1") & 1


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# COEFFICIENT TABLE

def default_sets(path=DEFAULT_TABLE):
    sets = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = [int(v) for v in line.split()]
        sets.append(fields[1:1 + TAPS])
    if len(sets) != SETS:
        raise ValueError(f"{path}: {len(sets)} sets, expected {SETS}")
    return sets


def table_address(bank, frac_set, tap):
    return (bank << 8) | (frac_set << 3) | tap


def table_codes(sets_bank0, sets_bank1=None):
    """Maintenance-port image: 512 SECDED code words, {bank, set, tap}, tap 7 zero."""
    codes = [secded.encode(0, COEF_BITS)] * 512
    for bank, sets in enumerate((sets_bank0, sets_bank1 if sets_bank1 is not None else sets_bank0)):
        for s, coef in enumerate(sets):
            for t, c in enumerate(coef):
                codes[table_address(bank, s, t)] = secded.encode(c & 0xFFFF, COEF_BITS)
    return codes


def working_sets(codes, frac_sel):
    """Coefficients of each bank as the loader leaves them, decoded from the table."""
    out = []
    for bank in range(2):
        coef = []
        for t in range(TAPS):
            data, _, double = secded.decode(codes[table_address(bank, frac_sel[bank], t)], COEF_BITS)
            if double:
                raise ValueError(f"double error in bank {bank} set {frac_sel[bank]} tap {t}")
            coef.append(signed(data, COEF_BITS))
        out.append(coef)
    return out


# TIMES

def decide_edge(m):
    return 2 * m - DECIDE_LEAD


def write_edge(m):
    return 2 * m + WRITE_OFFSET


def read_edge(v):
    return 2 * v + LAT_ALIGN - READ_LATENCY


def output_tick(u):
    return 2 * u + LAT_ALIGN


def flush_tick(reset_tick):
    """First tick in which pushes are allowed, for a reset released so that edge reset_tick is the
    first edge out of reset. The read side has then passed address 0xFFF twice."""
    base = LAT_ALIGN - READ_LATENCY
    t = reset_tick + ((reset_tick - base) & 1)          # first even tick
    seen = 0
    while True:
        if ((t - base) >> 1) & (DEPTH - 1) == DEPTH - 1:
            seen += 1
            if seen == 2:
                return t + 1
            t += 2 * DEPTH
        else:
            t += 2


# MODEL

def aligner(y, rx, tx, corr, prm, codes, u_first, u_count, upsets=(), flushed_at=None):
    """Outputs of composite samples u_first .. u_first + u_count - 1.

    y        dict m -> (i, q, ok), every sample arriving in time
    rx, tx   lists of dicts {start, len, slot, banks} in presentation order
    corr     list of (tick, slot, g_i, g_q)
    prm      {"int_delay": [d0, d1], "frac_sel": [f0, f1]}
    codes    coefficient table image (table_codes)
    upsets   list of (u, bit): bit of the echo-buffer word of composite u flipped before its read
    flushed_at first tick with pushes allowed (flush_tick), None for always
    Returns a dict of lists: u, i, q, in, flag, blank, perr, and events: rx_done, tx_done, par_err
    (lists of ticks).
    """
    coef = working_sets(codes, prm["frac_sel"])

    # WRITE SIDE
    buffer = {}
    pushes = []
    events = {"rx_done": [], "tx_done": [], "par_err": []}
    for w in tx:
        if w["len"]:
            events["tx_done"].append(decide_edge(w["start"] + w["len"] - 1) + 1)

    def blanked(m):
        return any(g["len"] and 0 <= m - g["start"] < g["len"] + BLANK_TAIL for g in tx)

    for w in rx:
        if w["len"] == 0:
            continue
        events["rx_done"].append(decide_edge(w["start"] + w["len"] - 1) + 1)
        bank = (w["banks"] >> G_ALIGN) & 1
        delay = prm["int_delay"][bank]
        push_tick = decide_edge(w["start"])
        if flushed_at is not None and push_tick < flushed_at:
            continue
        pushes.append({"tick": push_tick, "ustart": (w["start"] + delay) & 0xFFFF,
                       "slot": w["slot"], "bank": bank, "u": w["start"] + delay})
        for m in range(w["start"], w["start"] + w["len"]):
            i, q, ok = y[m]
            blank = blanked(m)
            if blank:
                i = q = 0
            body = ((not ok) << X_BIT) | (blank << B_BIT) | (1 << W_BIT) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)
            buffer[m + delay] = (parity(body) << P_BIT) | body

    for u, bit in upsets:
        buffer[u] = buffer.get(u, 0) ^ (1 << bit)

    # ACTIVATIONS AND FACTORS
    # Queue pushes and pops and factor writes are replayed in edge order.
    v_lo, v_hi = u_first - 3, u_first + u_count + 3
    store = {s: [UNITY, False] for s in range(8)}
    corr_edges = sorted(((t + 1, s, gi, gq) for t, s, gi, gq in corr), key=lambda e: e[0])
    activations = []                       # (v, bank, g, ok)
    queue = []
    pushes = sorted(pushes, key=lambda p: p["tick"])
    next_push = 0
    next_corr = 0
    avail = None
    v = min([v_lo] + [p["u"] - 8 for p in pushes])
    while v <= v_hi + 8:
        act_tick = read_edge(v) - 1
        while next_push < len(pushes) and pushes[next_push]["tick"] < act_tick:
            p = pushes[next_push]
            if len(queue) == QUEUE_DEPTH:
                raise ValueError(f"window queue overflow at tick {p['tick']} is not modelled")
            if not queue:
                avail = p["tick"] + SETTLE
            queue.append(p)
            next_push += 1
        while next_corr < len(corr_edges) and corr_edges[next_corr][0] <= act_tick - 1:
            _, s, gi, gq = corr_edges[next_corr]
            store[s] = [(gi, gq), True]
            next_corr += 1
        if queue and act_tick >= avail and ((v - queue[0]["ustart"]) & 0xFFFF) < 0x8000:
            head = queue.pop(0)
            g, ok = store[head["slot"]]
            store[head["slot"]][1] = False
            activations.append((v, head["bank"], g if ok else UNITY, ok))
            avail = act_tick + SETTLE
        v += 1

    def current(limit):
        """Latest activation at or before read index limit."""
        found = None
        for a in activations:
            if a[0] <= limit:
                found = a
        return found

    # READ SIDE
    samples = {}
    for v in range(v_lo, v_hi + 1):
        word = buffer.get(v, 0)
        perr = parity(word)
        w = (word >> W_BIT) & 1
        a_i = signed(word >> 16, 16) if w else 0
        a_q = signed(word, 16) if w else 0
        act = current(v + 1)
        g, ok = (act[2], act[3]) if act else (UNITY, False)
        z = correct(a_i, a_q, *g)
        flag = ((word >> B_BIT) & 1) | ((word >> X_BIT) & 1) | perr | (w & (not ok))
        samples[v] = {"z": z, "w": w, "b": (word >> B_BIT) & 1, "perr": perr, "flag": int(flag)}
        if perr:
            events["par_err"].append(read_edge(v) + 3)

    out = {k: [] for k in ("u", "i", "q", "in", "flag", "blank", "perr")}
    for u in range(u_first, u_first + u_count):
        taps = [samples[u + 3 - t] for t in range(TAPS)]
        act = current(u + 7)
        centre = samples[u]
        a_in = int(act is not None and (centre["w"] or centre["perr"]))
        if a_in:
            o_i, o_q = fir([s["z"][0] for s in taps], [s["z"][1] for s in taps], coef[act[1]])
        else:
            o_i = o_q = 0
        out["u"].append(u)
        out["i"].append(o_i)
        out["q"].append(o_q)
        out["in"].append(a_in)
        out["flag"].append(int(a_in and any(s["flag"] for s in taps)))
        out["blank"].append(int(a_in and centre["b"]))
        out["perr"].append(int(a_in and any(s["perr"] for s in taps)))
    out["events"] = events
    return out


# FLOAT TWIN

def aligner_float(y, windows, int_delay, frac_sets, gains, u_first, u_count):
    """Double-precision twin without blanking, flags or rounding.

    y          dict m -> complex
    windows    list of (start, len, bank); gains: one complex factor per window
    frac_sets  float coefficients per bank
    """
    z = {}
    spans = []
    for (start, length, bank), g in zip(windows, gains):
        d = int_delay[bank]
        for m in range(start, start + length):
            z[m + d] = y[m] * g
        spans.append((start + d, start + d + length, bank))
    out = np.zeros(u_count, dtype=complex)
    for k, u in enumerate(range(u_first, u_first + u_count)):
        for lo, hi, bank in spans:
            if lo <= u < hi:
                out[k] = sum(frac_sets[bank][t] * z.get(u + 3 - t, 0) for t in range(TAPS))
    return out
