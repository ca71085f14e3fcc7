"""Weighted channel sum into the composite line, with the selected channel. Bit-exact to rtl/wsum.sv."""

import numpy as np

from . import secded
from .aligner import LAT_ALIGN, sat16, signed

LAT_SUM = 12               # s_valid in tick 2u + LAT_ALIGN + LAT_SUM, an even tick
BASE_SHIFT = 14            # weights are Q1.14
WEIGHT_BITS = 32
INDEX_MAX = 1023
FRONT_TAKE = 8             # a line must be taken by the end of tick 2 U_start + LAT_ALIGN - FRONT_TAKE
G_WINDOW = 1
G_WEIGHT = 6

F_PARITY = 2
F_BLANK = 4
F_ECC = 6


def output_tick(u):
    return 2 * u + LAT_ALIGN + LAT_SUM


def weight_word(w_i, w_q):
    return ((w_i & 0xFFFF) << 16) | (w_q & 0xFFFF)


def weight_codes(weights):
    """Maintenance-port image of one channel: weights[bank][i] = (w_i, w_q), 2,048 code words."""
    codes = []
    for bank in range(2):
        for i in range(INDEX_MAX + 1):
            codes.append(secded.encode(weight_word(*weights[bank][i]), WEIGHT_BITS))
    return codes


def cmul(a_i, a_q, w_i, w_q):
    """Three-multiplier complex product, exact."""
    k1 = w_i * (a_i + a_q)
    k2 = a_i * (w_q - w_i)
    k3 = a_q * (w_i + w_q)
    return k1 - k3, k1 + k2


def round_sat(total, shift):
    k = BASE_SHIFT + shift
    return sat16((total + (1 << (k - 1))) >> k)


def weight_index(offset, step):
    return min(offset >> step, INDEX_MAX)


def wsum(aligned, lines, prm, codes):
    """Emitted samples of every line that is taken in time.

    aligned  four dicts u -> (i, q, in, flag, blank, perr); a missing u is all zero
    lines    dicts {slot, ustart, len, banks, late}; a late line is skipped
    prm      {"chan_sel": [b0, b1], "weight_step": [b0, b1], "sum_shift": [b0, b1]}
    codes    four channel images (weight_codes), possibly with upsets
    """
    zero = (0, 0, 0, 0, 0, 0)
    out = []
    for line in lines:
        if line.get("late"):
            continue
        wbank = (line["banks"] >> G_WEIGHT) & 1
        sbank = (line["banks"] >> G_WINDOW) & 1
        step = prm["weight_step"][wbank]
        shift = prm["sum_shift"][wbank]
        sel = prm["chan_sel"][sbank]
        for j in range(line["len"]):
            u = line["ustart"] + j
            index = weight_index(j, step)
            acc_i = acc_q = 0
            flag = 0
            fl_set = [0, 0, 0, 0]
            for c in range(4):
                a_i, a_q, a_in, a_flag, a_blank, a_perr = aligned[c].get(u, zero)
                data, _, double = secded.decode(codes[c][(wbank << 10) | index], WEIGHT_BITS)
                w_i, w_q = signed(data >> 16, 16), signed(data, 16)
                if a_in:
                    re, im = cmul(a_i, a_q, w_i, w_q)
                    acc_i += re
                    acc_q += im
                    flag |= a_flag
                fl_set[c] = (a_perr << F_PARITY) | (a_blank << F_BLANK) | ((double and a_in) << F_ECC)
            a_i, a_q, a_in, a_flag = aligned[sel].get(u, zero)[:4]
            out.append({
                "u": u, "slot": line["slot"], "first": int(j == 0), "last": int(j == line["len"] - 1),
                "s_i": round_sat(acc_i, shift), "s_q": round_sat(acc_q, shift), "s_flag": flag,
                "ch_i": a_i if a_in else 0, "ch_q": a_q if a_in else 0, "ch_flag": int(bool(a_in and a_flag)),
                "fl_set": fl_set,
            })
    return out


def wsum_float(aligned, lines, prm, weights):
    """Double-precision twin: complex aligned samples, complex weights, no rounding or saturation.

    aligned  four dicts u -> complex (absent outside the window); weights[c][bank][i] complex, Q1.14
    """
    out = []
    for line in lines:
        wbank = (line["banks"] >> G_WEIGHT) & 1
        step = prm["weight_step"][wbank]
        scale = 2.0 ** (BASE_SHIFT + prm["sum_shift"][wbank])
        values = np.zeros(line["len"], dtype=complex)
        for j in range(line["len"]):
            u = line["ustart"] + j
            index = weight_index(j, step)
            values[j] = sum(aligned[c][u] * weights[c][wbank][index] for c in range(4) if u in aligned[c])
        out.append(values / scale)
    return out
