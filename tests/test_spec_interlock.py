import pytest

from bfmodel import aligner, sequencer

WIN_START, WIN_LEN, DELAY = 1000, 300, 40
UNITY = 1 << 13


def rule_blanked(m, p, tx_start, tx_len):
    """The specification rule: a tick of [2m + p - 30, 2m + p] lies in [2 T, 2 T + 2 TX_LEN - 1]."""
    first, last = 2 * m + p - 30, 2 * m + p
    return tx_len > 0 and first <= 2 * tx_start + 2 * tx_len - 1 and last >= 2 * tx_start


def run_aligner(tx_start, tx_len, value=(1000, -700)):
    y = {m: (value[0], value[1], True) for m in range(WIN_START - 16, WIN_START + WIN_LEN + 16)}
    rx = [dict(start=WIN_START, len=WIN_LEN, slot=2, banks=0)]
    tx = [dict(start=tx_start, len=tx_len, slot=3, banks=0)]
    corr = [(2 * WIN_START, 2, UNITY, 0)]
    prm = {"int_delay": [DELAY, DELAY], "frac_sel": [16, 16]}
    codes = aligner.table_codes(aligner.default_sets())
    first = WIN_START + DELAY - 8
    out = aligner.aligner(y, rx, tx, corr, prm, codes, first, WIN_LEN + 16)
    return {u: {k: out[k][j] for k in ("i", "q", "in", "flag", "blank")} for j, u in enumerate(out["u"])}


# BLANKING RULE

@pytest.mark.parametrize("tx_start, tx_len", [(1100, 50), (1000, 1), (990, 20), (1280, 100), (1200, 7)])
def test_sample_is_blanked_exactly_when_its_decimator_span_meets_the_transmit_gate(tx_start, tx_len):
    out = run_aligner(tx_start, tx_len)
    for m in range(WIN_START, WIN_START + WIN_LEN):
        for p in (0, 1):
            assert out[m + DELAY]["blank"] == int(rule_blanked(m, p, tx_start, tx_len)), (m, p)


def test_blanked_span_runs_from_the_transmit_start_to_fifteen_samples_after_its_end():
    out = run_aligner(1100, 50)
    blanked = [m for m in range(WIN_START, WIN_START + WIN_LEN) if out[m + DELAY]["blank"]]
    assert blanked == list(range(1100, 1100 + 50 + 15))


def test_blanked_sample_is_forced_to_zero_and_flagged():
    out = run_aligner(1100, 50)
    for m in range(1100 + 3, 1165 - 3):
        assert (out[m + DELAY]["i"], out[m + DELAY]["q"]) == (0, 0)
        assert out[m + DELAY]["flag"] == 1


def test_output_whose_fir_taps_touch_a_blanked_sample_is_flagged_and_others_are_not():
    out = run_aligner(1100, 50)
    for m in range(WIN_START, WIN_START + WIN_LEN):
        near = any(1100 <= m + 3 - t < 1165 for t in range(7))
        assert out[m + DELAY]["flag"] == int(near), m


def test_window_without_a_transmit_has_no_blanked_or_flagged_sample():
    out = run_aligner(5000, 50)
    assert not any(v["blank"] or v["flag"] for v in out.values())
    assert out[WIN_START + DELAY + 100]["i"] == 1000


# COMMIT CHECK GUARD

def bank(pri, win_len, range_delay=400, tx_len=100):
    b = sequencer.default_bank()
    b.update(PRI_LEN=1, TX_LEN=tx_len, RANGE_DELAY=range_delay, CHAN_EN=1)
    b["WIN_LEN"] = [win_len, 0, 0, 0]
    b["PRI"] = [pri] + [0] * 63
    return b


def check(b):
    res = sequencer.simulate([(10, "commit", (0, 0, 0x7F))], 3000, banks=[b, dict(b)])
    return res.commits[0]


@pytest.mark.parametrize("gap, accepted", [(0, False), (1, False), (15, False), (16, True)])
def test_commit_check_refuses_a_window_ending_less_than_16_samples_before_the_next_transmit(gap, accepted):
    result = check(bank(3000, 3000 - 400 - gap))
    assert result["accepted"] == accepted
    if not accepted:
        assert result["reason"] == 4


@pytest.mark.parametrize("gap, accepted", [(15, False), (16, True)])
def test_commit_check_refuses_a_window_opening_less_than_16_samples_after_its_transmit(gap, accepted):
    result = check(bank(3000, 1000, range_delay=100 + gap))
    assert result["accepted"] == accepted
    if not accepted:
        assert result["reason"] == 4


@pytest.mark.parametrize("pulses_ahead", [2, 3, 4])
def test_commit_check_refuses_a_window_overlapping_transmit_k_plus_2_to_4(pulses_ahead):
    pri = 1000
    range_delay = pulses_ahead * pri - 200
    result = check(bank(pri, 300, range_delay=range_delay))
    assert not result["accepted"] and result["reason"] == 4


# BACKSTOP ON THE PINS

def test_receive_gate_is_low_during_a_transmit_gate_when_the_check_is_off():
    b = bank(1000, 700, range_delay=400)
    commands = [(5, "check_off", 1), (10, "commit", (0, 0, 0x7F)), (400, "run", 1), (410, "start", (4000, 0, 0))]
    res = sequencer.simulate(commands, 12000, banks=[b, dict(b)])
    assert res.commits[0]["accepted"]
    levels = {}
    current = (0, 0, 0)
    changes = iter(res.pins)
    change = next(changes, None)
    for cyc, tick in enumerate(res.ticks):
        while change is not None and change[0] == cyc:
            current = change[2:5]
            change = next(changes, None)
        levels[tick] = current
    overlap = 0
    for p in res.pulses[1:]:
        for t in range(p["time"], p["time"] + 200):
            if t in levels:
                assert levels[t][0] == 1 and levels[t][1] == 0, t
                overlap += 1
        earlier = p["time"] - 2000
        window = range(2 * (earlier // 2 + 400), 2 * (earlier // 2 + 400 + 700))
        assert p["time"] in window
    assert overlap > 0
