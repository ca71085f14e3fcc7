import numpy as np
import pytest

from bfmodel import aligner, framer, scenario, slice as slice_model

RANGE_DELAY = 400
WIN_DELAY = [0, 200, 0, 0]
WIN_LEN = [300, 300, 0, 0]
INT_DELAY = [0, 50, 0, 0]


def staggered_case():
    return {
        "run": {"ticks": 24000, "start": 12000, "readout": False},
        "config": {"registers": {
            "TX_LEN": 100, "RANGE_DELAY": RANGE_DELAY, "WIN_DELAY": WIN_DELAY, "WIN_LEN": WIN_LEN,
            "CHAN_EN": 0b0011, "CHAN_SEL": 1, "FTW": {"hz": 30.0e6}, "TONE_LEN": 0, "REPLICA_LEN": 100,
            "INT_DELAY": INT_DELAY, "FRAC_SEL": [16, 9, 16, 16]},
            "tables": {"PRI": [3000]}},
        "adc": {0: [{"tone": {"f_hz": 31.0e6, "amp_fs": 0.3}}],
                1: [{"tone": {"f_hz": 28.5e6, "amp_fs": 0.2}}]},
    }


@pytest.fixture(scope="module")
def chain():
    return slice_model.simulate(scenario.Scenario(staggered_case(), name="staggered"))


def test_line_spans_min_start_to_max_end_of_window_plus_delay(chain):
    assert len(chain.lines) >= 2
    for line in chain.lines:
        t = line["pulse"].time // 2
        starts = [t + RANGE_DELAY + WIN_DELAY[c] + INT_DELAY[c] for c in (0, 1)]
        ends = [s + WIN_LEN[c] for c, s in zip((0, 1), starts)]
        assert line["pulse"].ustart == min(starts)
        assert len(line["i"]) == max(ends) - min(starts) == 550


def test_channel_is_in_its_window_exactly_at_u_minus_delay_inside_the_window(chain):
    for line in chain.lines:
        t = line["pulse"].time // 2
        ustart = line["pulse"].ustart
        for c in (0, 1):
            a = line["aligned"][c]
            first = t + RANGE_DELAY + WIN_DELAY[c] + INT_DELAY[c]
            for j, flag in enumerate(a["in"]):
                assert flag == int(first <= ustart + j < first + WIN_LEN[c]), (c, j)
                if not flag:
                    assert (a["i"][j], a["q"][j]) == (0, 0)


def test_composite_outside_a_channel_window_is_the_other_channel_alone(chain):
    for line in chain.lines:
        a0, a1 = line["aligned"][0], line["aligned"][1]
        only0 = [j for j in range(550) if a0["in"][j] and not a1["in"][j]]
        only1 = [j for j in range(550) if a1["in"][j] and not a0["in"][j]]
        both = [j for j in range(550) if a0["in"][j] and a1["in"][j]]
        assert len(only0) == 250 and len(only1) == 250 and len(both) == 50
        for j in only0:
            assert (line["i"][j], line["q"][j]) == (a0["i"][j], a0["q"][j])
        for j in only1:
            assert (line["i"][j], line["q"][j]) == (a1["i"][j], a1["q"][j])
        for j in both:
            assert line["i"][j] == max(-32768, min(32767, a0["i"][j] + a1["i"][j]))


def test_link_line_carries_j_pairs_of_composite_and_selected_channel_words(chain):
    words = [w for w, _, _ in chain.link]
    lines = framer.split_lines(words)
    assert len(lines) == len(chain.lines)
    for sent, line in zip(lines, chain.lines):
        assert sent["header"][4] == 550
        assert len(sent["samples"]) == 2 * 550
        a1 = line["aligned"][1]
        for j in range(550):
            comp, chan = sent["samples"][2 * j], sent["samples"][2 * j + 1]
            assert (comp >> 37) & 1 == 0 and (chan >> 37) & 1 == 1
            assert comp & 0xFFFFFFFF == framer.sample_payload(int(line["i"][j]), int(line["q"][j]))
            expected = framer.sample_payload(int(a1["i"][j]), int(a1["q"][j])) if a1["in"][j] else 0
            assert chan & 0xFFFFFFFF == expected


# TAPS AT THE WINDOW EDGE

def test_fir_taps_outside_the_window_see_zero():
    start, length, delay = 500, 40, 3
    y = {m: (4000 + 10 * m, -3000, True) for m in range(start - 20, start + length + 20)}
    rx = [dict(start=start, len=length, slot=0, banks=0)]
    corr = [(2 * start, 0, 1 << 13, 0)]
    codes = aligner.table_codes(aligner.default_sets())
    prm = {"int_delay": [delay, delay], "frac_sel": [2, 2]}
    out = aligner.aligner(y, rx, [], corr, prm, codes, start + delay - 5, length + 10)
    coef = aligner.default_sets()[2]
    z = {m + delay: y[m][:2] for m in range(start, start + length)}
    for j, u in enumerate(out["u"]):
        taps = [z.get(u + 3 - t, (0, 0)) for t in range(7)]
        if out["in"][j]:
            assert (out["i"][j], out["q"][j]) == aligner.fir([v[0] for v in taps], [v[1] for v in taps], coef)
        else:
            assert (out["i"][j], out["q"][j]) == (0, 0)
    assert sum(out["in"]) == length
