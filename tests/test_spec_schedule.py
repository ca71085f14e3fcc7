import pytest

from bfmodel import sequencer

M32 = (1 << 32) - 1
PRI = [1700, 1900, 2300]
START = 6000


def banks_with(**values):
    bank = sequencer.default_bank()
    bank.update(PRI_LEN=len(PRI), TX_LEN=100, RANGE_DELAY=400, CHAN_EN=0b1011)
    bank["WIN_DELAY"] = [0, 50, 0, 30]
    bank["WIN_LEN"] = [600, 700, 800, 500]
    bank["TONE_LEN"] = [64, 32, 0, 16]
    bank["INT_DELAY"] = [20, 0, 0, 7]
    bank["PRI"] = PRI + [0] * (64 - len(PRI))
    for key, value in values.items():
        bank[key] = value
    return [bank, {k: (list(v) if isinstance(v, list) else v) for k, v in bank.items()}]


def run(cycles=40000, start=START, count=0, index=0, **values):
    banks = banks_with(**values)
    commands = [(10, "commit", (0, 0, 0x7F)), (400, "run", 1), (410, "start", (start, count, index))]
    return sequencer.simulate(commands, cycles, banks=banks), banks[1]


@pytest.fixture(scope="module")
def schedule():
    return run(index=1)


# PULSES

def test_first_pulse_starts_at_the_epoch_tick(schedule):
    res, _ = schedule
    assert res.pulses[0]["k"] == 0
    assert res.pulses[0]["time"] == START


def test_next_transmit_follows_by_twice_the_pri_entry_with_index_wrapping_at_pri_len(schedule):
    res, _ = schedule
    pulses = res.pulses
    assert len(pulses) >= 8
    for k, p in enumerate(pulses):
        assert p["k"] == k
        assert p["index"] == (1 + k) % len(PRI)
    for a, b in zip(pulses, pulses[1:]):
        assert b["time"] - a["time"] == 2 * PRI[a["index"]]


def test_pulse_takes_slot_k_mod_8(schedule):
    res, _ = schedule
    assert [p["slot"] for p in res.pulses] == [p["k"] % 8 for p in res.pulses]


def test_pulse_count_wraps_at_32_bits():
    res, _ = run(cycles=20000, count=M32 - 1)
    assert [p["k"] for p in res.pulses[:4]] == [M32 - 1, M32, 0, 1]


def test_odd_epoch_tick_is_taken_as_even():
    res, _ = run(cycles=12000, start=START + 1)
    assert res.pulses[0]["time"] == START


# EVENTS

def test_transmit_descriptor_starts_at_half_the_transmit_tick_for_tx_len_samples(schedule):
    res, _ = schedule
    for p, (slot, start, length, banks) in zip(res.pulses, res.tx):
        assert (slot, start, length) == (p["slot"], p["time"] // 2, 100)


def test_window_opens_at_tx_sample_plus_range_delay_plus_window_delay_for_enabled_channels(schedule):
    res, bank = schedule
    expected = []
    for p in res.pulses:
        for c in range(4):
            if bank["CHAN_EN"] >> c & 1:
                expected.append((c, p["slot"], p["time"] // 2 + 400 + bank["WIN_DELAY"][c], bank["WIN_LEN"][c]))
    got = [(c, slot, m, length) for c, slot, m, length, _ in res.rx]
    assert got == expected
    assert all(c != 2 for c, *_ in res.rx)


# LINES

def test_line_spans_min_to_max_of_window_plus_integer_delay_over_enabled_channels(schedule):
    res, bank = schedule
    assert len(res.lines) == len(res.pulses)
    for p, line in zip(res.pulses, res.lines):
        slot, ustart, length = line[:3]
        t = p["time"] // 2
        enabled = [c for c in range(4) if bank["CHAN_EN"] >> c & 1]
        starts = [t + 400 + bank["WIN_DELAY"][c] + bank["INT_DELAY"][c] for c in enabled]
        ends = [s + bank["WIN_LEN"][c] for s, c in zip(starts, enabled)]
        assert slot == p["slot"]
        assert ustart == min(starts) & M32
        assert length == max(ends) - min(starts)


def test_line_descriptor_carries_pulse_count_pri_index_and_pri_entry(schedule):
    res, _ = schedule
    for p, line in zip(res.pulses, res.lines):
        _, _, _, banks, count, index, pri = line
        assert (banks, count, index) == (p["banks"], p["k"], p["index"])
        if pri:
            assert pri == PRI[index] & 0xFFFF


# TRM PINS

def pin_levels(res, cycles):
    """Level of (tx, rx, cal) at every tick, from the change list."""
    levels = {}
    changes = list(res.pins)
    current = (0, 0, 0)
    i = 0
    for cyc in range(cycles):
        while i < len(changes) and changes[i][0] == cyc:
            current = changes[i][2:5]
            i += 1
        levels[res.ticks[cyc]] = current
    return levels


def test_transmit_gate_is_high_exactly_for_ticks_t_to_t_plus_twice_tx_len(schedule):
    res, _ = schedule
    levels = pin_levels(res, len(res.ticks))
    high = {t for t, v in levels.items() if v[0]}
    expected = set()
    for p in res.pulses:
        expected |= set(range(p["time"], p["time"] + 200))
    expected &= set(levels)
    assert high == expected


def test_calibration_enable_covers_the_first_tone_len_samples_of_each_window(schedule):
    res, bank = schedule
    levels = pin_levels(res, len(res.ticks))
    for c in range(4):
        high = {t for t, v in levels.items() if v[2] >> c & 1}
        expected = set()
        for p in res.pulses:
            if bank["CHAN_EN"] >> c & 1:
                m = p["time"] // 2 + 400 + bank["WIN_DELAY"][c]
                expected |= set(range(2 * m, 2 * (m + bank["TONE_LEN"][c])))
        assert high == expected & set(levels), c


def test_receive_gate_covers_the_window_ticks_of_each_enabled_channel(schedule):
    res, bank = schedule
    levels = pin_levels(res, len(res.ticks))
    for c in range(4):
        high = {t for t, v in levels.items() if v[1] >> c & 1}
        expected = set()
        for p in res.pulses:
            if bank["CHAN_EN"] >> c & 1:
                m = p["time"] // 2 + 400 + bank["WIN_DELAY"][c]
                expected |= set(range(2 * m, 2 * (m + bank["WIN_LEN"][c])))
        assert high == expected & set(levels), c


# COMMIT CHECK

def check(**values):
    banks = banks_with(**values)
    res = sequencer.simulate([(10, "commit", (0, 0, 0x7F))], 4000, banks=banks)
    return res.commits[0]


def test_configuration_with_legal_windows_is_accepted(schedule):
    assert check()["accepted"]


@pytest.mark.parametrize("length, reason", [(0, 1), (65, 1)])
def test_pri_len_outside_1_to_64_is_refused_for_length(length, reason):
    result = check(PRI_LEN=length)
    assert not result["accepted"] and result["reason"] == reason


def test_configuration_without_an_enabled_channel_is_refused():
    result = check(CHAN_EN=0)
    assert not result["accepted"] and result["reason"] == 2


def test_line_longer_than_65535_samples_is_refused():
    result = check(PRI_LEN=1, PRI=[131071] + [0] * 63, CHAN_EN=0b11, WIN_DELAY=[0, 10000, 0, 0],
                   WIN_LEN=[60000, 55536, 0, 0], INT_DELAY=[0, 0, 0, 0])
    assert not result["accepted"] and result["reason"] == 3
    result = check(PRI_LEN=1, PRI=[131071] + [0] * 63, CHAN_EN=0b11, WIN_DELAY=[0, 10000, 0, 0],
                   WIN_LEN=[60000, 55535, 0, 0], INT_DELAY=[0, 0, 0, 0])
    assert result["accepted"]


@pytest.mark.parametrize("extra, accepted", [(968, True), (969, False)])
def test_line_gap_below_32_samples_is_refused(extra, accepted):
    result = check(PRI_LEN=1, PRI=[3000] + [0] * 63, CHAN_EN=0b11, WIN_DELAY=[0, 0, 0, 0],
                   WIN_LEN=[2000, 2000, 0, 0], INT_DELAY=[0, extra, 0, 0])
    assert result["accepted"] == accepted
    if not accepted:
        assert result["reason"] == 7


# Channel 0 alone at the slot boundary: u_e = 400 + 2716 + WIN_LEN + 2047 and o_8 = 8,000 samples,
# so WIN_LEN 21 gives o_8 = u_e + 2816 exactly. The guard, lead, depth and gap rules pass with room.
@pytest.mark.parametrize("length, accepted", [(21, True), (22, False)])
def test_slot_rule_needs_eight_pris_of_u_e_plus_2816(length, accepted):
    result = check(PRI_LEN=1, PRI=[1000] + [0] * 63, CHAN_EN=0b1, WIN_DELAY=[2716, 0, 0, 0],
                   WIN_LEN=[length, 0, 0, 0], TONE_LEN=[0, 0, 0, 0], INT_DELAY=[2047, 0, 0, 0])
    assert result["accepted"] == accepted
    if not accepted:
        assert result["reason"] == sequencer.R_SLOTS
