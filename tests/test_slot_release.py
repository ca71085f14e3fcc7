import pytest

from bfmodel import sequencer

PRI = 700
CYCLES = 32000


def banks():
    bank = sequencer.default_bank()
    bank.update(PRI_LEN=1, TX_LEN=20, RANGE_DELAY=40, CHAN_EN=0b1011)
    bank["WIN_DELAY"] = [0, 10, 0, 20]
    bank["WIN_LEN"] = [30, 20, 0, 40]
    bank["ATTEN"] = [3, 7, 11, 21]
    bank["PRI"] = [PRI] + [0] * 63
    return [bank, {k: (list(v) if isinstance(v, list) else v) for k, v in bank.items()}]


def run(**options):
    commands = [(10, "commit", (0, 0, 0x7F)), (400, "run", 1), (410, "start", (6000, 0, 0))]
    return sequencer.simulate(commands, CYCLES, banks=banks(), **options)


def released(res, pulse):
    return min(n for n, slot in res.releases if slot == pulse["slot"] and n > pulse["cycle"])


@pytest.fixture(scope="module")
def plain():
    return run()


# DEFAULT

@pytest.mark.parametrize("line_release", [None, {}])
def test_no_line_release_gives_the_same_run(plain, line_release):
    res = run(line_release=line_release)
    assert res == plain


def test_every_pulse_is_allocated_with_the_common_delay(plain):
    assert [p["k"] for p in plain.pulses] == list(range(len(plain.pulses)))
    assert len(plain.pulses) >= 17
    assert plain.status["overrun"] == 0


# ONE LINE HELD

def test_line_release_moves_only_the_release_of_that_line(plain):
    delay = 3000
    res = run(line_release={2: delay})
    ends = {p["k"]: released(plain, p) - 64 for p in plain.pulses[:6]}
    assert released(res, res.pulses[2]) == ends[2] + delay
    for p in res.pulses[:6]:
        if p["k"] != 2:
            assert released(res, p) == ends[p["k"]] + 64


def reuse(plain, lead):
    # hold the line of pulse 0 until `lead` cycles before pulse 16 is allocated
    alloc = {p["k"]: p["cycle"] for p in plain.pulses}
    end = released(plain, plain.pulses[0]) - 64
    return run(line_release={0: alloc[16] - lead - end}), alloc[16]


@pytest.mark.parametrize("lead", [2, 3, 12])
def test_held_line_skips_pulse_8_and_pulse_16_reuses_the_slot(plain, lead):
    res, at = reuse(plain, lead)
    counts = [p["k"] for p in res.pulses]
    assert 8 not in counts and 16 in counts
    assert res.status["overrun"] == 1
    new = next(p for p in res.pulses if p["k"] == 16)
    assert new["cycle"] == at and new["slot"] == res.pulses[0]["slot"]
    assert released(res, res.pulses[0]) == at - lead


def test_release_one_cycle_before_the_allocation_skips_again(plain):
    res, _ = reuse(plain, 1)
    counts = [p["k"] for p in res.pulses]
    assert 8 not in counts and 16 not in counts and 15 in counts and 17 in counts


# BAD DELAYS

def test_two_releases_in_one_cycle_are_refused(plain):
    gap = released(plain, plain.pulses[1]) - released(plain, plain.pulses[0])
    with pytest.raises(ValueError):
        run(line_release={0: 64 + gap})


def test_release_in_the_cycle_of_the_line_end_is_refused():
    with pytest.raises(ValueError):
        run(line_release={3: 0})
