#!/usr/bin/python3
"""Stimulus and expected words for the DDC unit testbench, from the bit-exact model."""

import argparse
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bfmodel import ddc, secded  # noqa: E402
from bfmodel.ddc_halfband import HALFBAND  # noqa: E402

MASK32 = (1 << 32) - 1
FS = 120e6


def lat_capture():
    text = open(os.path.join(ROOT, "rtl", "bf_pkg.sv")).read()
    return int(re.search(r"LAT_CAPTURE\s*=\s*(\d+)", text).group(1))


class Stimulus:
    """One 288-bit word a tick; field order matches tb_ddc.sv."""

    FIELDS = [
        ("rst", 1), ("x", 12), ("x_ok", 1),
        ("tx_valid", 1), ("tx_start", 32), ("tx_len", 16), ("tx_bank", 1),
        ("rx_valid", 1), ("rx_start", 32), ("rx_len", 16), ("rx_bank", 1),
        ("ftw0", 32), ("ftw1", 32), ("half", 2),
        ("cmp_req", 1), ("cmp_we", 1), ("cmp_addr", 5), ("cmp_wcode", 18),
        ("nmp_req", 1), ("nmp_we", 1), ("nmp_addr", 10), ("nmp_wcode", 39),
        ("upset", 4), ("upset_index", 16),
    ]

    def __init__(self, ticks):
        self.ticks = ticks
        self.data = {name: np.zeros(ticks, dtype=object) for name, _ in self.FIELDS}

    def set(self, name, first, last, value):
        self.data[name][first:last] = value

    def words(self):
        total = sum(width for _, width in self.FIELDS)
        assert total <= 288, total
        out = []
        for i in range(self.ticks):
            word = 0
            for name, width in self.FIELDS:
                word = (word << width) | (int(self.data[name][i]) & ((1 << width) - 1))
            out.append(word << (288 - total))
        return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "ddc", "unit"))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    lc = lat_capture()
    ticks = 11000
    tick0 = (1 << 32) - 6000                 # low 32 bits of the time counter wrap mid-run
    n0 = tick0 - lc
    st = Stimulus(ticks)
    st.set("rst", 0, 4, 1)
    reset_at = 6000                          # inside a bank 1 window
    st.set("rst", reset_at, reset_at + 5, 1)

    # CONFIGURATION
    ftw_a = (13 << 32) // 48
    ftw_b = int(rng.integers(0, 1 << 32))
    ftw_c = int(rng.integers(0, 1 << 32))
    hot = [c * 3 // 2 for c in HALFBAND]
    narrow = [int(v) for v in rng.integers(-3000, 3000, size=8)]
    narrow[-1] = 60000
    cfg_old = {"ftw": [ftw_a, ftw_b], "half": [0, 1], "coef": [list(HALFBAND), hot]}
    cfg_new = {"ftw": [ftw_c, ftw_b], "half": [0, 1], "coef": [narrow, hot]}

    # EVENTS (60 MSPS samples)
    mb = (n0 + 600) // 2
    events = [
        ("tx", mb + 0, 200, 0),
        ("rx", mb + 216, 1000, 0),            # minimum guard of 16 samples
        ("tx", mb + 1300, 150, 1),
        ("rx", mb + 1500, 1500, 1),
        ("tx", mb + 3050, 200, 0),
        ("rx", mb + 3270, 1500, 0),
    ]
    change_m = mb + 2000
    change_tick = 2 * change_m + lc

    previous_end = {"tx": 0, "rx": 0}
    for kind, start, length, bank in events:
        shown = max(2 * (start - 300) - n0 + lc, previous_end[kind])
        gone = 2 * (start + length) - n0 + lc         # sequencer drops it when the last sample passes
        assert 2 * start - n0 + lc - shown >= 512
        st.set(f"{kind}_valid", shown, gone, 1)
        st.set(f"{kind}_start", shown, gone, start & MASK32)
        st.set(f"{kind}_len", shown, gone, length)
        st.set(f"{kind}_bank", shown, gone, bank)
        previous_end[kind] = gone
    i_change = change_tick - tick0
    st.set("ftw0", 0, i_change, ftw_a)
    st.set("ftw0", i_change, ticks, ftw_c)
    st.set("ftw1", 0, ticks, ftw_b)
    st.set("half", 0, ticks, 0b10)

    # COEFFICIENT WRITES
    def write_bank(first, bank, coef):
        for word, data in enumerate(ddc.coef_words(coef)):
            i = first + 2 * word
            st.set("cmp_req", i, i + 1, 1)
            st.set("cmp_we", i, i + 1, 1)
            st.set("cmp_addr", i, i + 1, 16 * bank + word)
            st.set("cmp_wcode", i, i + 1, secded.encode(data, 12))

    write_bank(10, 0, HALFBAND)
    write_bank(50, 1, hot)
    write_bank(i_change + 40, 0, narrow)

    # MAINTENANCE READS
    table = ddc.read_table()
    nco_reads = []
    for i in range(3000, 3400, 37):
        address = int(rng.integers(0, 1024))
        st.set("nmp_req", i, i + 1, 1)
        st.set("nmp_addr", i, i + 1, address)
        nco_reads.append(table[address])
    coef_reads = []
    coef_now = [ddc.coef_words(HALFBAND), ddc.coef_words(hot)]
    for i in range(3500, 3700, 23):
        address = int(rng.integers(0, 32))
        st.set("cmp_req", i, i + 1, 1)
        st.set("cmp_addr", i, i + 1, address)
        coef_reads.append(secded.encode(coef_now[address >> 4][address & 15], 12))

    # Requests during the reset are ignored; the first cycle after it is served
    for port, table_words in (("nmp", table), ("cmp", None)):
        st.set(f"{port}_req", reset_at + 2, reset_at + 3, 1)
        st.set(f"{port}_addr", reset_at + 2, reset_at + 3, 5)
        st.set(f"{port}_req", reset_at + 5, reset_at + 6, 1)
        st.set(f"{port}_addr", reset_at + 5, reset_at + 6, 6)
    nco_reads.append(table[6])
    assert i_change + 40 < reset_at
    coef_reads.append(secded.encode(ddc.coef_words(narrow)[6], 12))

    # Scrub-style rewrites of live NCO words with their own content
    for i in range(4000, 4600, 3):
        address = int(rng.integers(0, 1024))
        st.set("nmp_req", i, i + 1, 1)
        st.set("nmp_we", i, i + 1, 1)
        st.set("nmp_addr", i, i + 1, address)
        st.set("nmp_wcode", i, i + 1, table[address])

    # UPSETS
    # Kinds as in tb_ddc.sv: table bits (1, 2), then one copy of a triplicated register (3 to 8),
    # then the coefficient loader (9 to 15), which waits for the stage to hold the target word.
    # The index is address * 64 + bit for a table, copy * 64 + bit for a register and
    # (target * 4 + copy) * 64 + bit for the loader. Bank 1 is in use from tick 3,600 to 6,600.
    phase_hit = (ftw_b * ((n0 + 5200) & MASK32)) & MASK32
    upsets = [
        (5000, 1, ((phase_hit >> 20) & 0x3FF) * 64 + 17),   # NCO word that bank 1 reads soon
        (5100, 2, 3 * 64 + 9),                               # idle bank 0, word 3
        (5150, 2, 20 * 64 + 4),                              # bank 1 in use, word 4
        (5200, 3, 0 * 64 + 5),                               # accumulator of bank 0
        (5300, 4, 1 * 64 + 13),                              # accumulator of bank 1
        (5400, 5, 2 * 64 + 31),                              # seed product
        (5500, 6, 0 * 64 + 0),                               # held bank
        (5600, 7, 1 * 64 + 11),                              # bank 1 tap 7, low word
        (5700, 8, 2 * 64 + 2),                               # sweep counter
        (4700, 9, (30 * 4 + 0) * 64 + 11),                   # decoded word of bank 1 tap 7 low
        (4740, 10, (30 * 4 + 1) * 64 + 0),                   # read word 30 sent to word 31
        (4780, 11, (28 * 4 + 2) * 64 + 1),                   # word 28 sent to word 30
        (4820, 12, (22 * 4 + 0) * 64 + 3),                   # word 22 sent to word 30
        (4860, 13, (30 * 4 + 1) * 64 + 0),                   # write flag
        (4900, 14, (30 * 4 + 2) * 64 + 0),                   # clash flag
        (4940, 15, 30 * 4 * 64 + 2),                         # read address, one copy
    ]
    for i, kind, index in upsets:
        st.set("upset", i, i + 1, kind)
        st.set("upset_index", i, i + 1, index)

    # ADC SAMPLES
    n = n0 + np.arange(ticks)
    f_tone = 13 / 48 * FS + 7.31e6
    x = 0.6 * 2048 * np.sin(2 * np.pi * f_tone / FS * n + 0.4)
    x += 0.2 * 2048 * np.sin(2 * np.pi * 11.3e6 / FS * n)
    x += rng.normal(0, 60, ticks)
    square = slice(3700, 4000)
    x[square] = np.where((np.arange(300) // 3) % 2, 2047, -2048)
    x[7000:7100] = -2048
    x = np.clip(np.round(x), -2048, 2047).astype(np.int64)
    x_ok = np.ones(ticks, dtype=bool)
    x_ok[:600] = False
    for i in rng.integers(1000, ticks - 100, size=6):
        x_ok[i:i + int(rng.integers(1, 5))] = False
    st.set("x", 0, ticks, 0)
    st.data["x"][:] = [int(v) for v in x]
    st.data["x_ok"][:] = [int(v) for v in x_ok]

    # MODEL
    banks = ddc.bank_per_sample(n0, ticks, [(s, l, b) for _, s, l, b in events])
    m_old, yi_old, yq_old, ok_old = ddc.ddc(x, n0, cfg_old, banks, x_ok)
    m_new, yi_new, yq_new, ok_new = ddc.ddc(x, n0, cfg_new, banks, x_ok)
    use_new = m_old >= change_m
    y_i = np.where(use_new, yi_new, yi_old)
    y_q = np.where(use_new, yq_new, yq_old)
    y_ok = np.where(use_new, ok_new, ok_old)
    bank_out = banks[2 * m_old + 1 - n0]
    window = (m_old >= change_m - 400) & (m_old < change_m + 400)
    assert (bank_out[window] == 1).all(), "parameter change must fall inside bank 1 use"

    # Outputs are checked strictly, except after the first reset and around the mid-run reset, where
    # only an output flagged ok must match.
    m0 = int(m_old[0])
    strict_from = -(-(n0 + 600 + 30) // 2) - m0
    blackout = ((n0 + reset_at - 80) // 2 - m0, (n0 + reset_at + 600) // 2 - m0)
    expect = []
    for m, i, q, ok in zip(m_old, y_i, y_q, y_ok):
        expect.append((int(ok) << 64) | ((int(m) & MASK32) << 32) | ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF))

    with open(os.path.join(args.out, "stim.hex"), "w") as out:
        out.write("\n".join(f"{w:072x}" for w in st.words()) + "\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as out:
        out.write("\n".join(f"{w:017x}" for w in expect) + "\n")
    with open(os.path.join(args.out, "nco_reads.hex"), "w") as out:
        out.write("\n".join(f"{w:010x}" for w in nco_reads) + "\n")
    with open(os.path.join(args.out, "coef_reads.hex"), "w") as out:
        out.write("\n".join(f"{w:05x}" for w in coef_reads) + "\n")
    with open(os.path.join(args.out, "meta.hex"), "w") as out:
        for value in (tick0, ticks, len(expect), m0 & MASK32, len(nco_reads), len(coef_reads),
                      strict_from, blackout[0], blackout[1]):
            out.write(f"{value:016x}\n")
    sat = int(((np.abs(y_i) >= 32767) | (np.abs(y_q) >= 32767)).sum())
    print(f"ticks {ticks}, outputs {len(expect)} from m {m0}, saturated {sat}, "
          f"not ok {int((~y_ok).sum())}, bank switches {int((np.diff(banks) != 0).sum())}")


if __name__ == "__main__":
    main()
