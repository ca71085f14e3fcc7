"""Extended Hamming SECDED code, bit for bit the layout of rtl/lib/secded.sv."""

from functools import lru_cache


def check_bits(dw):
    """Hamming check bits PW, without the overall parity bit."""
    r = 1
    while (1 << r) < dw + r + 1:
        r += 1
    return r


def code_bits(dw):
    return dw + check_bits(dw) + 1


@lru_cache(maxsize=None)
def positions(dw):
    """Hamming position of each data bit: the integers from 3 up that are not powers of two."""
    out = []
    p = 3
    while len(out) < dw:
        if p & (p - 1):
            out.append(p)
        p += 1
    return tuple(out)


@lru_cache(maxsize=None)
def _taps(dw):
    pw = check_bits(dw)
    return tuple(sum(1 << j for j, p in enumerate(positions(dw)) if (p >> k) & 1) for k in range(pw))


def _parity(value):
    return bin(value).count("1") & 1


def encode(data, dw):
    """Code word {overall, check[PW-1:0], data[DW-1:0]} as an integer."""
    if not 0 <= data < (1 << dw):
        raise ValueError(f"data {data:#x} does not fit in {dw} bits")
    pw = check_bits(dw)
    check = 0
    for k, taps in enumerate(_taps(dw)):
        check |= _parity(data & taps) << k
    body = (check << dw) | data
    return (_parity(body) << (dw + pw)) | body


def decode(code, dw):
    """Return (data, single, double). On a double error the data bits pass uncorrected."""
    pw = check_bits(dw)
    if not 0 <= code < (1 << (dw + pw + 1)):
        raise ValueError(f"code {code:#x} does not fit in {dw + pw + 1} bits")
    data = code & ((1 << dw) - 1)
    check = (code >> dw) & ((1 << pw) - 1)
    syndrome = 0
    for k, taps in enumerate(_taps(dw)):
        syndrome |= (((check >> k) & 1) ^ _parity(data & taps)) << k
    parity = _parity(code)
    known = syndrome <= dw + pw
    if parity and known:
        if syndrome in positions(dw):
            data ^= 1 << positions(dw).index(syndrome)
        return data, True, False
    return data, False, bool((not parity and syndrome) or (parity and not known))
