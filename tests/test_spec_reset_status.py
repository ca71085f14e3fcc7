import pathlib

import pytest

from bfmodel import regmap, scenario, sequencer, slice as slice_model
from spi_answers import answer

MASK32 = 0xFFFFFFFF
FIELDS = regmap.REGS["STATUS"]["fields"]
STICKY = ("OVERRUN", "START_REFUSED", "INTERLOCK", "SEQ_ECC_SINGLE", "SEQ_ECC_DOUBLE", "PPS_MISS", "MARK_SLIP")
CASE = pathlib.Path(__file__).parent / "cases" / "reset_sticky.yaml"
COUNTERS = ("FLAGS", "FCO_ERRORS", "PARITY_ERRORS", "FIFO_ERRORS", "CLOCK_LOSSES", "INTERLOCK_BLANKS",
            "LINEBUF_OVERFLOWS", "REF_LOSSES", "ECC_SINGLE", "ECC_DOUBLE")


def bit(name):
    return 1 << FIELDS[name][1]


@pytest.fixture(scope="module")
def case():
    scn = scenario.load(CASE)
    return scn, slice_model.simulate(scn)


def reads(scn, names):
    return [(h["at_tick"], regmap.decode(h["addr"])[1]) for h in scn.host
            if h["op"] == "read" and regmap.decode(h["addr"])[1] in names]


def test_both_resets_end_off_the_reference_edge(case):
    scn, _ = case
    back = scn.faults_of("reload")[0]["to"]
    assert scn.counter_zero % 12 and back % 12


@pytest.mark.parametrize("name", STICKY)
def test_no_sticky_status_bit_after_a_reset(case, name):
    scn, result = case
    ticks = [tick for tick, _ in reads(scn, ("STATUS",))]
    assert len(ticks) == 2
    for tick in ticks:
        value, mask = answer(result, tick)
        assert mask & bit(name), f"{name} not compared at tick {tick}"
        assert not value & bit(name), f"{name} set at tick {tick}"


def test_reference_present_and_channels_aligned_after_a_reset(case):
    scn, result = case
    aligned = 0xF << FIELDS["CHAN_ALIGNED"][1]
    lost = 0xF << FIELDS["CHAN_LOST"][1]
    for tick, _ in reads(scn, ("STATUS",)):
        value, mask = answer(result, tick)
        assert mask & (aligned | lost | bit("REF_LOST")) == aligned | lost | bit("REF_LOST")
        assert value & (aligned | lost | bit("REF_LOST")) == aligned


def test_every_count_and_flag_reads_zero_after_a_reset(case):
    scn, result = case
    found = reads(scn, COUNTERS)
    assert len(found) == 2 * 22
    for tick, name in found:
        assert answer(result, tick) == (0, MASK32), f"{name} at tick {tick}"


def run_time_counter(restart, edges, cycles=600):
    return sequencer.simulate([], cycles, ref_edges=edges, restart=restart)


@pytest.mark.parametrize("restart", [7, 8, 11, 19, 128])
def test_reference_edges_after_a_reset_set_the_mark_without_a_slip(restart):
    result = run_time_counter(restart, range(0, 600, 12))
    assert result.status["slip"] == 0
    assert result.ticks[restart] == 0 and result.ticks[restart + 100] == 100
    assert result.ref_lost[-1][1] == 0


def sticky_at(result, cycle):
    return [word for at, word in result.sticky if at <= cycle][-1]


def test_an_edge_off_the_mark_with_the_reference_present_is_a_slip():
    edges = list(range(0, 300, 12)) + list(range(305, 600, 12))
    result = run_time_counter(8, edges)
    assert not sticky_at(result, 300) & bit("MARK_SLIP")
    assert sticky_at(result, 330) & bit("MARK_SLIP")


def small_case(reset_end, time_load):
    data = {
        "run": {"ticks": 23000, "start": 14000, "setup": 5600, "reset_end": reset_end},
        "config": {"registers": {"TX_LEN": 100, "RANGE_DELAY": 400, "WIN_LEN": [200, 0, 0, 0], "CHAN_EN": 1},
                   "tables": {"PRI": [3000]}},
        "pps": [6000],
        "host": [{"at_tick": 2000, "op": "time_load", "value": 6000}] if time_load else [],
    }
    return scenario.Scenario(data, name="reset_end")


@pytest.mark.parametrize("reset_end", [1, 3, 6, 12])
def test_a_power_up_reset_ending_while_the_reference_is_high_is_refused(reset_end):
    with pytest.raises(scenario.ScenarioError):
        small_case(reset_end, True)


@pytest.mark.parametrize("back", [43141, 43146])
def test_a_reload_ending_while_the_reference_is_high_is_refused(back):
    data = scenario.load(CASE).data
    data["faults"][0]["reload"]["to"] = back
    with pytest.raises(scenario.ScenarioError, match="reference is high"):
        slice_model.simulate(scenario.Scenario(data, name="reset_sticky"))


def test_pulses_after_a_late_power_up_reset_need_a_time_load():
    with pytest.raises(scenario.ScenarioError, match="load the time"):
        slice_model.simulate(small_case(8, False))
    result = slice_model.simulate(small_case(8, True))
    assert result.seq.ticks[8] == 0 and result.seq.ticks[5000] == 4992
    assert all(result.seq.ticks[p["cycle"]] == p["cycle"] for p in result.seq.pulses)
