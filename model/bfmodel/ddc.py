"""DDC and half-band decimator of one channel, bit-exact to rtl/ddc.sv, with its float64 twin."""

import os

import numpy as np

from . import secded
from .ddc_halfband import HALFBAND

# WORD FORMATS
X_BITS = 12
TABLE_ENTRIES = 1024
TABLE_DATA_BITS = 32
OPERAND_BITS = 18                # NCO sine and cosine, scale 2^17
MIX_BITS = 17                    # mixer output, scale 2^16
COEF_BITS = 18                   # half-band coefficient, scale 2^18
Y_BITS = 16                      # output, scale 2^15
TAPS = 31
UNIQUE = 8
SPAN = TAPS - 1                  # y[m] reads inputs 2m + p - 30 .. 2m + p
CLAIM = 32                       # an event takes its bank this many inputs before 2 * start
PRODUCT_SHIFT = 8
OUTPUT_SHIFT = 11
TWO_PI_X32 = 201                 # 2 pi in units of 2^-5
MASK32 = (1 << 32) - 1
G_DDC = 2

# COEFFICIENT TABLE LAYOUT
COEF_DATA_BITS = 12
COEF_WORDS = 2 * UNIQUE          # per bank: coefficient k at words 2k (bits 11:0) and 2k+1 (bits 17:12)

TABLE_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "gen", "nco_table.mem")


def read_table(path=TABLE_FILE):
    """Code words of the NCO table as committed for the bitstream."""
    words = []
    with open(path) as source:
        for line in source:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if len(words) != TABLE_ENTRIES:
        raise ValueError(f"{path}: {len(words)} words, expected {TABLE_ENTRIES}")
    return words


def table_arrays(words=None):
    """Decoded quarter-wave table as (sine, cosine) unsigned 16-bit arrays."""
    if words is None:
        words = read_table()
    data = [secded.decode(w, TABLE_DATA_BITS)[0] for w in words]
    sine = np.array([d >> 16 for d in data], dtype=np.int64)
    cosine = np.array([d & 0xFFFF for d in data], dtype=np.int64)
    return sine, cosine


def coef_words(coef):
    """Sixteen 12-bit data words of one bank, in table order."""
    out = []
    for c in coef:
        if not -(1 << (COEF_BITS - 1)) <= c < (1 << (COEF_BITS - 1)):
            raise ValueError(f"coefficient {c} does not fit in {COEF_BITS} bits")
        low = c & 0xFFF
        high = (c >> 12) & 0xFFF           # bits 17:12, sign-extended to 12 bits
        out += [low, high]
    return out


def coef_from_words(words):
    """Coefficients of one bank from its sixteen data words (bits 11:6 of each high word are ignored)."""
    out = []
    for k in range(UNIQUE):
        value = ((words[2 * k + 1] & 0x3F) << 12) | (words[2 * k] & 0xFFF)
        out.append(value - (1 << COEF_BITS) if value >> (COEF_BITS - 1) else value)
    return out


def default_config():
    return {"ftw": [0, 0], "half": [0, 0], "coef": [list(HALFBAND), list(HALFBAND)]}


def bank_per_sample(n0, count, events, initial=0):
    """Bank of every input n0 .. n0 + count - 1.

    events: (start, length, bank) in 60 MSPS samples, tx and rx alike, in any order. An event takes
    its bank from input 2 * start - 32 and the bank holds until the next event takes over.
    """
    banks = np.full(count, initial, dtype=np.int64)
    for start, _length, bank in sorted(events):
        first = 2 * start - CLAIM - n0
        if first < count:
            banks[max(first, 0):] = bank
    return banks


def _sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def nco(n, ftw, table=None):
    """Mixer operands (cosine, negated sine), scale 2^17, for inputs n with per-input FTW."""
    sine_table, cosine_table = table if table is not None else table_arrays()
    n = np.asarray(n, dtype=np.int64)
    ftw = np.asarray(ftw, dtype=np.uint64)
    phase = ((ftw * (n & MASK32).astype(np.uint64)) & np.uint64(MASK32)).astype(np.int64)

    # QUADRANT MAP
    quadrant = phase >> 30
    address = (phase >> 20) & 0x3FF
    s = sine_table[address]
    c = cosine_table[address]
    neg_sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [-s, -c, s], c)
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)

    # TAYLOR STEP
    offset = (phase & 0xFFFFF) ^ 0x80000
    offset = offset - ((offset >> 19) << 20)
    step = ((offset >> 5) * TWO_PI_X32) >> 5
    neg_sin_c = ((neg_sin << 27) + (1 << 25) - step * cos) >> 26
    cos_c = ((cos << 27) + (1 << 25) + step * neg_sin) >> 26
    return _sat(cos_c, OPERAND_BITS), _sat(neg_sin_c, OPERAND_BITS)


def _outputs(n0, count):
    first = -(-(n0 + SPAN) // 2)
    last = (n0 + count - 2) // 2
    return np.arange(first, last + 1, dtype=np.int64)


def ddc(x, n0, cfg, banks_per_sample, x_ok=None, table=None):
    """Bit-exact DDC of inputs x[n0 ..] with the bank of every input.

    Returns (m, y_i, y_q, y_ok) for every m whose span lies inside the inputs. Output m takes its
    coefficients and HALF from the bank of input 2m + 1.
    """
    x = np.asarray(x, dtype=np.int64)
    banks = np.asarray(banks_per_sample, dtype=np.int64)
    count = len(x)
    if len(banks) != count:
        raise ValueError("banks_per_sample must match x")
    if x.min(initial=0) < -(1 << (X_BITS - 1)) or x.max(initial=0) >= (1 << (X_BITS - 1)):
        raise ValueError("x does not fit in 12 bits")
    ok = np.ones(count, dtype=bool) if x_ok is None else np.asarray(x_ok, dtype=bool)
    n = n0 + np.arange(count, dtype=np.int64)

    # MIXER
    ftw = np.array(cfg["ftw"], dtype=np.uint64)[banks]
    cos_c, neg_sin_c = nco(n, ftw, table)
    z_i = _sat((x * cos_c + (1 << 11)) >> 12, MIX_BITS)
    z_q = _sat((x * neg_sin_c + (1 << 11)) >> 12, MIX_BITS)

    # DECIMATOR
    m = _outputs(n0, count)
    bank_out = banks[2 * m + 1 - n0]
    half = np.array(cfg["half"], dtype=np.int64)[bank_out]
    coef = np.array(cfg["coef"], dtype=np.int64)[bank_out]
    newest = 2 * m + half - n0
    out = []
    for z in (z_i, z_q):
        acc = np.zeros(len(m), dtype=np.int64)
        for k in range(UNIQUE):
            pair = z[newest - 2 * k] + z[newest - SPAN + 2 * k]
            acc += (pair * coef[:, k]) >> PRODUCT_SHIFT
        acc += (z[newest - SPAN // 2] + 2) << (OUTPUT_SHIFT - 2)
        out.append(_sat(acc >> OUTPUT_SHIFT, Y_BITS))
    span_ok = np.array([ok[i - SPAN:i + 1].all() for i in newest], dtype=bool)
    return m, out[0], out[1], span_ok


def ddc_float(x, n0, cfg, banks_per_sample):
    """Float64 twin: exact phase, exact sine and cosine, no rounding. Output in y LSB (scale 2^15)."""
    x = np.asarray(x, dtype=np.float64) / (1 << (X_BITS - 1))
    banks = np.asarray(banks_per_sample, dtype=np.int64)
    count = len(x)
    n = n0 + np.arange(count, dtype=np.int64)
    ftw = np.array(cfg["ftw"], dtype=np.uint64)[banks]
    phase = ((ftw * (n & MASK32).astype(np.uint64)) & np.uint64(MASK32)).astype(np.float64)
    angle = 2.0 * np.pi * phase / 2.0 ** 32
    z = x * np.exp(-1j * angle)

    m = _outputs(n0, count)
    bank_out = banks[2 * m + 1 - n0]
    half = np.array(cfg["half"], dtype=np.int64)[bank_out]
    coef = np.array(cfg["coef"], dtype=np.float64)[bank_out] / (1 << COEF_BITS)
    newest = 2 * m + half - n0
    acc = 0.5 * z[newest - SPAN // 2]
    for k in range(UNIQUE):
        acc = acc + coef[:, k] * (z[newest - 2 * k] + z[newest - SPAN + 2 * k])
    acc = acc * (1 << (Y_BITS - 1))
    return m, acc.real, acc.imag
