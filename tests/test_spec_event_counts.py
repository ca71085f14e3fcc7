import pytest

from bfmodel import regmap, scenario, slice as slice_model
from spi_answers import answer

MASK32 = 0xFFFFFFFF
STICKY = sum(1 << regmap.REGS["STATUS"]["fields"][name][1] for name in
             ("OVERRUN", "START_REFUSED", "INTERLOCK", "SEQ_ECC_SINGLE", "SEQ_ECC_DOUBLE", "PPS_MISS", "MARK_SLIP"))
REF_FROM, REF_TO = 16000, 18400
STOP_FROM, STOP_TO = 24000, 28000
SHORT_FROM = 30000


def base_case():
    return {
        "run": {"ticks": 40000, "start": 10000},
        "config": {"registers": {
            "TX_LEN": 100, "RANGE_DELAY": 400, "WIN_LEN": [200, 200, 0, 0], "CHAN_EN": 0x3,
            "FTW": {"hz": 30.0e6}, "TONE_LEN": 0, "REPLICA_LEN": 100, "FRAC_SEL": 16},
            "tables": {"PRI": [3000]}},
        "adc": {"all": [{"tone": {"f_hz": 31.7e6, "amp_fs": 0.5}}]},
    }


def read(tick, name, channel=0):
    return {"at_tick": tick, "op": "read", "name": name, "channel": channel}


@pytest.fixture(scope="module")
def faults():
    data = base_case()
    data["host"] = [
        read(12000, "REF_LOSSES"),
        read(15100, "REF_LOSSES"),              # crosses while the loss is declared
        read(16400, "STATUS"),
        read(17600, "CLOCK_LOSSES", 1),
        read(20000, "REF_LOSSES"),
        read(21200, "INTERLOCK_BLANKS"),
        read(25000, "STATUS"),
        read(26200, "CLOCK_LOSSES", 1),
        read(27400, "CLOCK_LOSSES", 0),
        read(28600, "FCO_ERRORS", 1),
        read(29800, "FCO_ERRORS", 0),
        read(32000, "CLOCK_LOSSES", 2),
        read(33200, "ECC_SINGLE"),
    ]
    data["faults"] = [
        {"ref_loss": {"from": REF_FROM, "to": REF_TO}},
        {"clock_stop": {"channel": 1, "from": STOP_FROM, "to": STOP_TO}},
        {"clock_stop": {"channel": 2, "from": SHORT_FROM, "to": SHORT_FROM + 40}},
    ]
    return slice_model.simulate(scenario.Scenario(data, name="event_counts"))


def test_reference_loss_counts_once(faults):
    assert answer(faults, 12000) == (0, MASK32)
    assert answer(faults, 20000) == (1, MASK32)


def test_read_across_the_count_is_not_compared(faults):
    assert answer(faults, 15100)[1] == 0


def test_status_during_the_reference_loss(faults):
    # the switch holds every channel, so the aligned bits are left out
    value, mask = answer(faults, 16400)
    assert mask == 0x0F4 | STICKY
    assert value == 0x004


def test_clock_loss_counts_only_its_channel(faults):
    assert answer(faults, 17600) == (0, MASK32)
    assert answer(faults, 26200) == (1, MASK32)
    assert answer(faults, 27400) == (0, MASK32)


def test_status_during_a_clock_stop(faults):
    value, mask = answer(faults, 25000)
    lost = 1 << (regmap.REGS["STATUS"]["fields"]["CHAN_LOST"][1] + 1)
    aligned = 1 << (regmap.REGS["STATUS"]["fields"]["CHAN_ALIGNED"][1] + 1)
    assert mask & lost and value & lost
    assert mask & aligned and not value & aligned


def test_counts_the_model_cannot_tell_are_masked(faults):
    assert answer(faults, 28600)[1] == 0          # FCO errors of the stopped channel
    assert answer(faults, 29800) == (0, MASK32)
    assert answer(faults, 32000)[1] == 0          # a stop too short to be sure of the loss


def test_blanks_and_ecc_are_zero_without_their_faults(faults):
    assert answer(faults, 21200) == (0, MASK32)
    assert answer(faults, 33200) == (0, MASK32)


def test_counts_restart_at_a_core_reset():
    data = base_case()
    data["run"]["ticks"] = 44000
    data["host"] = [read(14000, "CLOCK_LOSSES", 0), read(38000, "CLOCK_LOSSES", 0),
                    read(39200, "REF_LOSSES")]
    data["faults"] = [{"reset": {"domain": "core", "from": 17000, "to": 18300, "setup": 19000,
                                 "start": 10000}}]
    result = slice_model.simulate(scenario.Scenario(data, name="counts_core_reset"))
    assert answer(result, 14000) == (0, MASK32)
    assert answer(result, 38000) == (0, MASK32)
    assert answer(result, 39200) == (0, MASK32)
