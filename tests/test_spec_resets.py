import pathlib
import re

import pytest

from bfmodel import framer, host, regmap, scenario, slice as slice_model

SPEC = pathlib.Path(__file__).resolve().parents[1] / "doc" / "specification.rst"
FULL = (1 << 72) - 1
CORE_FROM, CORE_TO = 17000, 18300
CTRL_FROM, CTRL_TO = 14400, 15700
ADC_FROM, ADC_TO = 16900, 17100


def base_case():
    return {
        "run": {"ticks": 36000, "start": 10000},
        "config": {"registers": {
            "TX_LEN": 100, "RANGE_DELAY": 400, "WIN_LEN": [200, 200, 0, 0], "CHAN_EN": 0x3,
            "FTW": {"hz": 30.0e6}, "TONE_LEN": 0, "REPLICA_LEN": 100, "FRAC_SEL": 16},
            "tables": {"PRI": [3000]}},
        "telemetry": ["HOST_ERRORS", "PULSE_COUNT", "ACTIVE_BANKS"],
        "adc": {"all": [{"tone": {"f_hz": 31.7e6, "amp_fs": 0.5}}]},
    }


FIRST = CORE_TO + slice_model.READY_DELAY + slice_model.READY_SYNC - slice_model.DECIDE[0]


def core_case(setup=FIRST, frame_at=16200):
    data = base_case()
    data["host"] = [{"at_tick": frame_at, "op": "write", "name": "ATTEN", "channel": 1, "value": 7}]
    data["faults"] = [{"reset": {"domain": "core", "from": CORE_FROM, "to": CORE_TO, "setup": setup,
                                 "start": 10000}}]
    return data


def run(data, name):
    return slice_model.simulate(scenario.Scenario(data, name=name))


def status_of(result, tick):
    """Status byte and data of the answer to the frame at tick, carried by the next frame."""
    ticks = [row[0] for row in result.spi]
    miso = result.spi[ticks.index(tick) + 1][2]
    return miso >> 64, (miso >> 48) & 0xFFFF, (miso >> 16) & 0xFFFFFFFF


@pytest.fixture(scope="module")
def core():
    return run(core_case(), "core_reset")


def ctrl_case(*frames):
    data = base_case()
    data["host"] = [dict(frame) for frame in frames]
    data["faults"] = [{"reset": {"domain": "ctrl", "from": CTRL_FROM, "to": CTRL_TO}}]
    return data


@pytest.fixture(scope="module")
def ctrl():
    return run(ctrl_case({"at_tick": CTRL_FROM + 100, "op": "write", "name": "COMMIT_COUNT", "value": 9},
                         {"at_tick": CTRL_TO + slice_model.CTRL_FIRST, "op": "write", "name": "COMMIT_COUNT",
                          "value": 10},
                         {"at_tick": CTRL_TO + 1400, "op": "read", "name": "COMMIT_COUNT"},
                         {"at_tick": CTRL_TO + 2800, "op": "nop"}), "ctrl_reset")


# CORE RESET

def test_core_reset_holds_the_counter_at_zero_and_restarts_it_after_the_reset(core):
    ticks = core.seq.ticks
    assert ticks[CORE_FROM - 1] == CORE_FROM - 1
    assert set(ticks[CORE_FROM:CORE_TO + 1]) == {0}
    assert ticks[CORE_TO + 1:CORE_TO + 100] == list(range(1, 100))


def test_core_reset_drops_every_line_whose_words_have_not_left(core):
    one, two, keep, lines = core.core_runs
    assert 0 < lines < len(one.lines)
    assert all(cycle < CORE_FROM - slice_model.LINK_MARGIN for cycle in one.word_cycles[:keep])
    assert core.link[keep:] == two.link
    header = core.link[keep][0]
    assert header >> 38 == framer.TYPE_HEADER
    assert [line["pulse"].k for line in core.lines[lines:]] == list(range(len(two.lines)))


def test_core_reset_clears_the_sequencer_so_the_slots_restart_at_pulse_zero(core):
    one, two, _, _ = core.core_runs
    allocated = [p for p in one.seq.pulses if p["cycle"] < CORE_FROM]
    assert allocated and two.seq.pulses
    assert two.seq.pulses[0]["k"] == 0 and two.seq.pulses[0]["slot"] == 0


def test_core_reset_puts_every_trm_pin_low_until_the_restarted_schedule(core):
    rows = core.trm
    start = [i for i, row in enumerate(rows) if row[0] == CORE_FROM + slice_model.TRM_DOUBT]
    assert len(start) == 1
    i = start[0]
    assert rows[i][1:] == (0, (1 << 32) - 1)
    assert rows[i + 1][0] > CORE_TO + 1000 and rows[i + 1][1] != 0


def test_request_decided_during_core_reset_is_refused_without_effect(core):
    status, addr, data = status_of(core, 16200)
    assert status == host.TAG | host.ST_CRC_GOOD | host.ST_REFUSED
    assert addr == regmap.addr("ATTEN", 1)


def test_first_frame_certain_after_core_reset_is_the_setup_and_is_served(core):
    frame = [f for f in core.plan.frames if f["tick"] > CORE_FROM][0]
    assert frame["tick"] == FIRST and frame["source"] == "setup"
    status, _, _ = status_of(core, FIRST)
    assert status == host.TAG | host.ST_CRC_GOOD | host.ST_ACCEPTED


@pytest.mark.parametrize("frame_at", [CORE_FROM - slice_model.DECIDE[0] - 5, FIRST - 5])
def test_frame_decided_at_a_ready_change_is_refused_as_a_scenario(frame_at):
    with pytest.raises(scenario.ScenarioError, match="move the frame"):
        run(core_case(setup=FIRST + 1200, frame_at=frame_at), "core_edge")


def test_setup_before_the_first_certain_frame_is_refused_as_a_scenario():
    with pytest.raises(scenario.ScenarioError, match="first frame certain"):
        run(core_case(setup=FIRST - 1), "core_early")


def test_core_reset_must_end_on_a_reference_edge():
    data = core_case()
    data["faults"][0]["reset"]["to"] = CORE_TO + 6
    with pytest.raises(scenario.ScenarioError, match="reference edge"):
        run(data, "core_off_edge")


def test_only_a_core_reset_takes_setup_and_start():
    data = base_case()
    data["faults"] = [{"reset": {"domain": "ctrl", "from": 100, "to": 200, "setup": 300, "start": 400}}]
    with pytest.raises(scenario.ScenarioError):
        scenario.Scenario(data, name="ctrl_with_setup")


# CTRL_CLK RESET

@pytest.mark.parametrize("tick", [CTRL_FROM + 100, CTRL_TO + slice_model.CTRL_FIRST])
def test_frame_in_ctrl_reset_or_its_first_cycle_after_reads_all_ones_and_has_no_effect(ctrl, tick):
    ticks = [row[0] for row in ctrl.spi]
    _, _, miso, mask, _ = ctrl.spi[ticks.index(tick)]
    assert miso == FULL and mask == FULL
    _, _, data = status_of(ctrl, CTRL_TO + 1400)
    assert data == 0


def test_first_frame_taken_after_ctrl_reset_carries_the_reset_answer(ctrl):
    ticks = [row[0] for row in ctrl.spi]
    _, _, miso, mask, _ = ctrl.spi[ticks.index(CTRL_TO + 1400)]
    assert miso == host.pack(*host.RESET_RESPONSE) and mask == FULL


def test_frame_60_ns_after_ctrl_reset_is_served():
    result = run(ctrl_case({"at_tick": CTRL_TO + slice_model.CTRL_SERVE, "op": "write", "name": "COMMIT_COUNT",
                            "value": 9},
                           {"at_tick": CTRL_TO + 1400, "op": "read", "name": "COMMIT_COUNT"}), "ctrl_served")
    ticks = [row[0] for row in result.spi]
    assert result.spi[ticks.index(CTRL_TO + slice_model.CTRL_SERVE)][2] == host.pack(*host.RESET_RESPONSE)
    assert status_of(result, CTRL_TO + 1400)[2] == 9


@pytest.mark.parametrize("tick", [CTRL_TO + slice_model.CTRL_FIRST + 1, CTRL_TO + slice_model.CTRL_SERVE - 1])
def test_frame_between_20_and_60_ns_after_ctrl_reset_is_refused_as_a_scenario(tick):
    with pytest.raises(scenario.ScenarioError, match="may not be served"):
        run(ctrl_case({"at_tick": tick, "op": "nop"}), "ctrl_edge")


# ADC-DOMAIN RESET

def test_adc_reset_flags_the_first_samples_after_it_in_both_bounds():
    data = base_case()
    data["faults"] = [{"reset": {"domain": "adc1", "from": ADC_FROM, "to": ADC_TO}}]
    scn = scenario.Scenario(data, name="adc_reset")
    for most in (False, True):
        flagged, _, _ = slice_model.fault_bounds(scn, 40000, most)
        assert flagged[1][ADC_FROM:ADC_TO + slice_model.TRAIN_MIN].all()
        assert not flagged[0].any()
    fewest, _, _ = slice_model.fault_bounds(scn, 40000, False)
    assert not fewest[1][ADC_TO + slice_model.TRAIN_MIN]


# THE SPECIFICATION'S TABLE

def reset_table():
    text = SPEC.read_text()
    start = text.index("Resets of one domain\n")
    return text[start:text.index("\nLatency\n", start)]


def test_reset_table_names_every_domain_and_the_link():
    table = reset_table()
    for domain in ("``adc_sclk[c]``", "``core_clk``, with the link", "``ctrl_clk``", "holdover divider"):
        assert f"* - {domain}" in table


def test_reset_table_numbers_are_the_models():
    table = " ".join(reset_table().split())
    assert f"for {slice_model.READY_DELAY} cycles after it" in table
    assert f"never fewer than {slice_model.TRAIN_MIN} ticks" in table
    assert f"first {slice_model.TRAIN_MIN} ticks after the reset are zero and flagged" in table
    assert f"status 0x{host.TAG | host.ST_CRC_GOOD | host.ST_REFUSED:02X}" in table
    assert f"status 0x{host.RESET_RESPONSE[0]:02X}" in table
    ns = re.search(r"starts (\d+) ns or more after the reset ends", table)
    assert ns and int(ns.group(1)) <= slice_model.CTRL_SERVE * scenario.TICK_NS
    ns = re.search(r"within (\d+) ns for certain", table)
    assert ns and int(ns.group(1)) >= slice_model.CTRL_FIRST * scenario.TICK_NS
