"""Calibration unit of one channel: tone correlator, three-lag replica correlator, correction divider."""

import math

# TABLE AND WORD FORMATS
TONE_ENTRIES = 1024
TONE_AMP = 8191
REPLICA_ENTRIES = 1024
ACC_BITS = 41
TONE_SHIFT = 10
REPLICA_SHIFT = 24
G_ONE = 1 << 13
G_MAX = (1 << 17) - 1
TONELOW_LIMIT = 1 << 15
NORM_LIMIT = 1 << 16
BUSY_GUARD = 8

# TRAILER WORDS AND FLAGS
WORD_TONE_I, WORD_TONE_Q, WORD_G_I, WORD_G_Q, WORD_LAG_M1, WORD_LAG_0, WORD_LAG_P1 = range(7)
FLAG_TONELOW = 1 << 0
FLAG_ECC = 1 << 1
FLAG_NOT_OK = 1 << 2
FLAG_COLLISION = 1 << 3

GROUP_TONE = 3
GROUP_REPLICA = 4
MASK32 = (1 << 32) - 1


def tone_table():
    """Tone NCO entries (cos, sin) as 14-bit signed integers."""
    table = []
    for index in range(TONE_ENTRIES):
        angle = 2.0 * math.pi * index / TONE_ENTRIES
        table.append((int(round(TONE_AMP * math.cos(angle))), int(round(TONE_AMP * math.sin(angle)))))
    return table


def tone_word(cos_value, sin_value):
    """28-bit table data word {cos[13:0], sin[13:0]}."""
    return ((cos_value & 0x3FFF) << 14) | (sin_value & 0x3FFF)


def replica_word(i_value, q_value):
    """28-bit replica data word {I[13:0], Q[13:0]}."""
    return ((i_value & 0x3FFF) << 14) | (q_value & 0x3FFF)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def tone_index(ftw, m):
    """Table entry for decimated sample m: phase rounded to 10 bits."""
    phase = (ftw * m) & MASK32
    return ((phase + (1 << 21)) & MASK32) >> 22


def _normalize_shift(a, b):
    """Smallest e >= 0 with a >> e and b >> e both inside [-2^16, 2^16)."""
    e = 0
    while not (-NORM_LIMIT <= (a >> e) < NORM_LIMIT and -NORM_LIMIT <= (b >> e) < NORM_LIMIT):
        e += 1
    return e


def reference(word, length):
    """TONE_REF {I[31:16], Q[15:0]} scaled to the tone word of a length-sample integration."""
    return signed(word >> 16, 16) * length * 8, signed(word, 16) * length * 8


def divide(tone_i, tone_q, ref_i, ref_q):
    """Correction factor g = ref / tone in units of 2^-13, and the tonelow flag."""
    if -TONELOW_LIMIT <= tone_i < TONELOW_LIMIT and -TONELOW_LIMIT <= tone_q < TONELOW_LIMIT:
        return G_ONE, 0, True
    e_t = _normalize_shift(tone_i, tone_q)
    e_r = _normalize_shift(ref_i, ref_q)
    t_i, t_q = tone_i >> e_t, tone_q >> e_t
    r_i, r_q = ref_i >> e_r, ref_q >> e_r
    denominator = t_i * t_i + t_q * t_q
    shift = 13 + e_r - e_t + 3
    result = []
    for numerator in (r_i * t_i + r_q * t_q, r_q * t_i - r_i * t_q):
        quotient = (abs(numerator) << shift) // denominator
        magnitude = min((quotient + 4) >> 3, G_MAX)
        result.append(-magnitude if numerator < 0 else magnitude)
    return result[0], result[1], False


def _bank(event, group):
    return (event["banks"] >> group) & 1


def _tone_length(event, cfg):
    return min(cfg["TONE_LEN"][_bank(event, GROUP_TONE)], event["len"])


def _replica_length(event, cfg):
    return min(cfg["REPLICA_LEN"][_bank(event, GROUP_REPLICA)], REPLICA_ENTRIES, event["len"])


def _busy_spans(rx_events, cfg):
    return [(ev["start"] - BUSY_GUARD, ev["start"] + _tone_length(ev, cfg) + BUSY_GUARD) for ev in rx_events]


def _sample(y_i, y_q, ok, m0, m):
    """Sample m as the correlators use it, and whether it was flagged."""
    index = m - m0
    if index < 0 or index >= len(y_i):
        raise ValueError("sample %d outside the stream" % m)
    if ok is not None and not ok[index]:
        return 0, 0, True
    return int(y_i[index]), int(y_q[index]), False


def calib(y_i, y_q, m0, rx_events, tx_events, cfg, ok=None):
    """Bit-exact unit results.

    y_i, y_q, ok: DDC output from sample m0 on. Events: dicts with start, len, slot, banks.
    cfg: TONE_FTW, TONE_LEN, TONE_REF, REPLICA_LEN (two banks each) and
    replica[bank] = 1024 (I, Q) pairs. Returns one record per rx event (slot, tone, corr, flags) and
    per tx event (slot, lags, flags), and the trailer writes of each, in event order.
    """
    table = tone_table()
    out = {"rx": [], "tx": []}

    # TONE CORRELATOR AND DIVIDER
    for ev in rx_events:
        bank = _bank(ev, GROUP_TONE)
        length = _tone_length(ev, cfg)
        flags = 0
        acc_i = acc_q = 0
        for offset in range(length):
            m = ev["start"] + offset
            a_i, a_q, bad = _sample(y_i, y_q, ok, m0, m)
            if bad:
                flags |= FLAG_NOT_OK
            h_i, h_q = table[tone_index(cfg["TONE_FTW"][bank], m & MASK32)]
            acc_i += a_i * h_i + a_q * h_q
            acc_q += a_q * h_i - a_i * h_q
        tone_i = (acc_i + (1 << (TONE_SHIFT - 1))) >> TONE_SHIFT
        tone_q = (acc_q + (1 << (TONE_SHIFT - 1))) >> TONE_SHIFT
        ref_i, ref_q = reference(cfg["TONE_REF"][bank], length)
        g_i, g_q, low = divide(tone_i, tone_q, ref_i, ref_q)
        if low:
            flags |= FLAG_TONELOW
        words = [(WORD_TONE_I, tone_i & MASK32), (WORD_TONE_Q, tone_q & MASK32),
                 (WORD_G_I, g_i & MASK32), (WORD_G_Q, g_q & MASK32)]
        out["rx"].append({"slot": ev["slot"], "tone": (tone_i, tone_q), "corr": (g_i, g_q),
                          "flags": flags, "trailer": words})

    # REPLICA CORRELATOR
    spans = _busy_spans(rx_events, cfg)
    for ev in tx_events:
        bank = _bank(ev, GROUP_REPLICA)
        length = _replica_length(ev, cfg)
        replica = cfg["replica"][bank]
        flags = 0
        acc = [[0, 0] for _ in range(3)]
        for offset in range(length):
            m = ev["start"] + offset
            if any(begin <= m < end for begin, end in spans):
                flags |= FLAG_COLLISION
                continue
            a_i, a_q, bad = _sample(y_i, y_q, ok, m0, m)
            if bad:
                flags |= FLAG_NOT_OK
            for lag in range(3):
                k = offset + lag - 1
                h_i, h_q = replica[k] if 0 <= k < length else (0, 0)
                acc[lag][0] += a_i * h_i + a_q * h_q
                acc[lag][1] += a_q * h_i - a_i * h_q
        lags = []
        for lag in range(3):
            if flags & FLAG_COLLISION:
                lags.append((0, 0))
            else:
                lags.append(tuple(sat((v + (1 << (REPLICA_SHIFT - 1))) >> REPLICA_SHIFT, 16) for v in acc[lag]))
        words = [(WORD_LAG_M1 + lag, ((lags[lag][0] & 0xFFFF) << 16) | (lags[lag][1] & 0xFFFF)) for lag in range(3)]
        out["tx"].append({"slot": ev["slot"], "lags": lags, "flags": flags, "trailer": words})
    return out


def calib_float(y_i, y_q, m0, rx_events, tx_events, cfg, ok=None):
    """Double-precision twin: exact tone phase, no rounding, no saturation."""
    out = {"rx": [], "tx": []}
    for ev in rx_events:
        bank = _bank(ev, GROUP_TONE)
        length = _tone_length(ev, cfg)
        total = 0j
        for offset in range(length):
            m = ev["start"] + offset
            a_i, a_q, _ = _sample(y_i, y_q, ok, m0, m)
            phase = 2.0 * math.pi * (((cfg["TONE_FTW"][bank] * m) & MASK32) / 2.0 ** 32)
            total += complex(a_i, a_q) * TONE_AMP * complex(math.cos(phase), -math.sin(phase))
        tone = total / 2.0 ** TONE_SHIFT
        ref = complex(*reference(cfg["TONE_REF"][bank], length))
        low = abs(tone.real) < TONELOW_LIMIT and abs(tone.imag) < TONELOW_LIMIT
        g = 1.0 + 0j if low else ref / tone
        out["rx"].append({"slot": ev["slot"], "tone": tone, "corr": g})

    spans = _busy_spans(rx_events, cfg)
    for ev in tx_events:
        bank = _bank(ev, GROUP_REPLICA)
        length = _replica_length(ev, cfg)
        replica = [complex(i, q) for i, q in cfg["replica"][bank][:length]]
        acc = [0j, 0j, 0j]
        for offset in range(length):
            m = ev["start"] + offset
            if any(begin <= m < end for begin, end in spans):
                continue
            a_i, a_q, _ = _sample(y_i, y_q, ok, m0, m)
            for lag in range(3):
                k = offset + lag - 1
                if 0 <= k < length:
                    acc[lag] += complex(a_i, a_q) * replica[k].conjugate()
        out["tx"].append({"slot": ev["slot"], "lags": [v / 2.0 ** REPLICA_SHIFT for v in acc]})
    return out
