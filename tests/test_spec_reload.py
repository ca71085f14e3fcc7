import copy

import pytest

from bfmodel import scenario, sequencer
from bfmodel import slice as bfslice

MARK = 6000
VALUE = 1_000_000

BASE = {
    "run": {"ticks": 90000, "start": 18000},
    "config": {"registers": {"TX_LEN": 100, "RANGE_DELAY": 400, "WIN_LEN": [160, 0, 0, 0], "CHAN_EN": 1},
               "tables": {"PRI": [1600]}},
    "faults": [{"reload": {"from": 61000, "to": 62400, "setup": 64600, "pps": 68400, "skew_ps": 0}}],
}


def loaded_counter(pps):
    """Counter 24 ticks after a 1PPS edge at tick pps, with a load of VALUE armed before it."""
    commands = [(100, "time_load", VALUE)]
    result = sequencer.simulate(commands, pps + 40, ref_edges=range(0, pps + 40, 12), pps_edges=[pps])
    return result.ticks[MARK + 24] - 24


@pytest.mark.parametrize("offset", range(-3, 9))
def test_a_1pps_from_3_ticks_early_to_8_late_loads_on_its_own_mark(offset):
    assert loaded_counter(MARK + offset) == VALUE
    assert bfslice.reload_mark(MARK + offset) == MARK


@pytest.mark.parametrize("offset, mark", [(-4, MARK - 12), (9, MARK + 12)])
def test_a_1pps_outside_the_window_belongs_to_the_next_mark(offset, mark):
    assert bfslice.reload_mark(MARK + offset) == mark
    assert loaded_counter(MARK + offset) != VALUE


def test_the_counter_starts_at_zero_where_a_reload_ends():
    result = sequencer.simulate([], 1300, first_tick=-1200)
    assert result.ticks[1200] == 0 and result.ticks[1299] == 99


@pytest.mark.parametrize("skew", [-3000, 0, 3000])
def test_a_reload_takes_a_1pps_skew_within_3_ns(skew):
    data = copy.deepcopy(BASE)
    data["faults"][0]["reload"]["skew_ps"] = skew
    scenario.Scenario(data, name="reload")


@pytest.mark.parametrize("key, value", [("skew_ps", -3001), ("skew_ps", 3001), ("setup", 60000),
                                        ("pps", 64000)])
def test_a_reload_outside_its_rules_is_refused(key, value):
    data = copy.deepcopy(BASE)
    data["faults"][0]["reload"][key] = value
    with pytest.raises(scenario.ScenarioError):
        scenario.Scenario(data, name="reload")
