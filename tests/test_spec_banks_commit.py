import pytest

from bfmodel import host, regmap, sequencer

SCHED, WINDOW, DDC, TONE, REPLICA, ALIGN, WEIGHT, SPARE = range(8)
CHECKING, PENDING, DONE, REFUSED = 1, 2, 3, 4


def read(regs, name, c=0):
    return regs.access(False, regmap.addr(name, c))[1]


def write(regs, name, value, c=0):
    return regs.access(True, regmap.addr(name, c), value)[0]


def status(regs):
    value = read(regs, "COMMIT_STATUS")
    return {f: regmap.field("COMMIT_STATUS", f, value) for f in ("STATE", "REASON", "ENTRY", "GROUPS")}


def refill_bits(regs):
    return regmap.field("COMMIT_STATUS", "REFILL", read(regs, "COMMIT_STATUS"))


def read_active(regs, name, c=0):
    ctrl = read(regs, "CTRL")
    regs.access(True, regmap.addr("CTRL"), ctrl | 0x8)
    value = read(regs, name, c)
    regs.access(True, regmap.addr("CTRL"), ctrl)
    return value


WINDOW_REGS = [(name, c) for name in ("WIN_DELAY", "WIN_LEN", "CHAN_EN", "ATTEN", "CHAN_SEL")
               for c in range(regmap.REGS[name]["count"])]


def committed(regs):
    assert write(regs, "COMMIT", 1) == host.ST_ACCEPTED
    regs.commit_answer(True)
    regs.commit_done()


# REGISTER FILE

def test_after_reset_every_group_is_in_bank_0_and_nothing_is_dirty():
    regs = host.RegisterFile()
    assert read(regs, "ACTIVE_BANKS") == 0
    assert read(regs, "DIRTY_GROUPS") == 0
    assert status(regs)["STATE"] == 0


def test_write_to_a_banked_register_marks_its_group_dirty():
    regs = host.RegisterFile()
    write(regs, "FTW", 1000, c=2)
    write(regs, "SUM_SHIFT", 2)
    assert read(regs, "DIRTY_GROUPS") == (1 << DDC) | (1 << WEIGHT)


def test_write_to_a_banked_table_marks_its_group_dirty():
    regs = host.RegisterFile()
    assert regs.access(True, regmap.addr("REPLICA", 3) + 17, 0x1234)[0] == host.ST_ACCEPTED
    assert read(regs, "DIRTY_GROUPS") == 1 << REPLICA


def test_commit_toggles_exactly_the_groups_written_since_the_last_commit():
    regs = host.RegisterFile()
    write(regs, "TX_LEN", 100)
    write(regs, "INT_DELAY", 5, c=1)
    committed(regs)
    assert read(regs, "ACTIVE_BANKS") == (1 << SCHED) | (1 << ALIGN)
    assert read(regs, "DIRTY_GROUPS") == 0
    assert status(regs)["STATE"] == DONE
    assert status(regs)["GROUPS"] == (1 << SCHED) | (1 << ALIGN)

    write(regs, "TONE_LEN", 64, c=0)
    committed(regs)
    assert read(regs, "ACTIVE_BANKS") == (1 << SCHED) | (1 << ALIGN) | (1 << TONE)


def test_commit_with_no_written_group_toggles_nothing():
    regs = host.RegisterFile()
    committed(regs)
    assert read(regs, "ACTIVE_BANKS") == 0


def test_spare_group_7_stays_in_bank_0():
    regs = host.RegisterFile()
    for name in ("TX_LEN", "WIN_LEN", "FTW", "TONE_LEN", "REPLICA_LEN", "INT_DELAY", "SUM_SHIFT"):
        write(regs, name, 1)
    committed(regs)
    assert read(regs, "ACTIVE_BANKS") == 0x7F


def test_committed_value_is_seen_in_the_active_bank_and_host_writes_the_other():
    regs = host.RegisterFile()
    write(regs, "TX_LEN", 100)
    committed(regs)
    regs.access(True, regmap.addr("CTRL"), 0xC)
    assert read(regs, "TX_LEN") == 100
    regs.access(True, regmap.addr("CTRL"), 0x4)
    assert read(regs, "TX_LEN") == 100          # the released bank was refilled
    write(regs, "TX_LEN", 200)
    assert read(regs, "TX_LEN") == 200
    regs.access(True, regmap.addr("CTRL"), 0xC)
    assert read(regs, "TX_LEN") == 100


@pytest.mark.parametrize("name, group", [("TX_LEN", SCHED), ("WIN_DELAY", WINDOW), ("HALF", DDC),
                                         ("TONE_FTW", TONE), ("REPLICA_LEN", REPLICA), ("FRAC_SEL", ALIGN),
                                         ("WEIGHT_STEP", WEIGHT)])
def test_write_to_a_group_whose_inactive_bank_is_in_use_is_refused(name, group):
    regs = host.RegisterFile()
    regs.bank_used = [0, 1 << group]
    assert write(regs, name, 7) == host.ST_REFUSED
    assert read(regs, "DIRTY_GROUPS") == 0
    assert read(regs, name) == regmap.REGS[name]["reset"]
    regs.bank_used = [1 << group, 0]
    assert write(regs, name, 7) == host.ST_ACCEPTED


def test_table_write_to_a_bank_in_use_is_refused():
    regs = host.RegisterFile()
    regs.bank_used = [0, 1 << WEIGHT]
    a = regmap.addr("WEIGHT", 0) + 3
    assert regs.access(True, a, 0x40000000)[0] == host.ST_REFUSED
    assert regs.access(False, a)[1] == 0
    assert read(regs, "DIRTY_GROUPS") == 0


def test_writes_to_groups_of_a_checking_or_pending_commit_are_refused():
    regs = host.RegisterFile()
    write(regs, "TX_LEN", 100)
    write(regs, "COMMIT", 1)
    assert status(regs)["STATE"] == CHECKING
    assert write(regs, "RANGE_DELAY", 9) == host.ST_REFUSED
    regs.commit_answer(True)
    assert status(regs)["STATE"] == PENDING
    assert write(regs, "PRI_LEN", 2) == host.ST_REFUSED
    assert write(regs, "WIN_LEN", 9, c=1) == host.ST_ACCEPTED
    assert read(regs, "DIRTY_GROUPS") == (1 << SCHED) | (1 << WINDOW)
    regs.commit_done()
    assert read(regs, "ACTIVE_BANKS") == 1 << SCHED
    assert read(regs, "DIRTY_GROUPS") == 1 << WINDOW


def test_r16_write_to_a_group_with_its_commit_pending_is_refused_and_the_checked_value_goes_live():
    regs = host.RegisterFile()
    write(regs, "WIN_DELAY", 100, c=2)
    write(regs, "COMMIT_COUNT", 10000)
    assert write(regs, "COMMIT", 1) == host.ST_ACCEPTED
    regs.commit_answer(True)
    assert write(regs, "WIN_DELAY", 250, c=2) == host.ST_REFUSED
    assert status(regs) == {"STATE": PENDING, "REASON": 0, "ENTRY": 0, "GROUPS": 1 << WINDOW}
    assert read(regs, "DIRTY_GROUPS") == 1 << WINDOW
    assert read(regs, "WIN_DELAY", c=2) == 100
    regs.commit_done()
    assert read_active(regs, "WIN_DELAY", c=2) == 100
    assert read(regs, "DIRTY_GROUPS") == 0


def test_commit_count_transition_and_commit_are_refused_while_a_commit_is_pending():
    regs = host.RegisterFile()
    write(regs, "COMMIT_COUNT", 10)
    write(regs, "TX_LEN", 100)
    write(regs, "COMMIT", 1)
    regs.commit_answer(True)
    before = read(regs, "COMMIT_STATUS")
    assert write(regs, "COMMIT_COUNT", 11) == host.ST_REFUSED
    assert write(regs, "TRANSITION", 5) == host.ST_REFUSED
    assert write(regs, "COMMIT", 1) == host.ST_REFUSED
    assert read(regs, "COMMIT_STATUS") == before
    assert read(regs, "COMMIT_COUNT") == 10


def test_refused_commit_reports_reason_and_entry_and_keeps_dirty_bits():
    regs = host.RegisterFile()
    write(regs, "WIN_LEN", 5000, c=0)
    write(regs, "COMMIT", 1)
    regs.commit_answer(False, entry=3, reason=4)
    assert status(regs) == {"STATE": REFUSED, "REASON": 4, "ENTRY": 3, "GROUPS": 1 << WINDOW}
    assert read(regs, "ACTIVE_BANKS") == 0
    assert read(regs, "DIRTY_GROUPS") == 1 << WINDOW


# SEQUENCER: BANK VECTOR OF EACH PULSE

def config(bank):
    bank.update(PRI_LEN=1, TX_LEN=100, RANGE_DELAY=400, CHAN_EN=1)
    bank["WIN_LEN"] = [600, 0, 0, 0]
    bank["PRI"] = [3000] + [0] * 63


def run_with_commit(groups, count):
    banks = [sequencer.default_bank(), sequencer.default_bank()]
    config(banks[0])
    config(banks[1])
    commands = [(10, "commit", (0, 0, 0x01)), (200, "run", 1), (210, "start", (4000, 0, 0)),
                (2000, "commit", (count, 0, groups))]
    return sequencer.simulate(commands, 4000 + 2 * 3000 * (count + 2), banks=banks)


def test_pulse_k_is_the_first_with_the_toggled_groups_and_earlier_pulses_keep_their_vector():
    groups = (1 << DDC) | (1 << WEIGHT)
    res = run_with_commit(groups, 5)
    vectors = {p["k"]: p["banks"] for p in res.pulses}
    assert res.commits[-1]["accepted"]
    assert all(vectors[k] == 0x01 for k in range(5))
    assert all(vectors[k] == 0x01 ^ groups for k in range(5, max(vectors) + 1))
    assert len(res.done) == 2


def test_bank_of_untouched_groups_never_changes_at_a_commit():
    res = run_with_commit(1 << TONE, 4)
    for p in res.pulses:
        assert p["banks"] & ~(1 << TONE) == 0x01


# REFILL OF A RELEASED BANK

def test_released_bank_is_refilled_from_the_active_bank_without_marking_the_group_dirty():
    regs = host.RegisterFile()
    for i, key in enumerate(WINDOW_REGS):
        write(regs, key[0], 10 + i, c=key[1])
    committed(regs)
    assert refill_bits(regs) == 0
    assert read(regs, "DIRTY_GROUPS") == 0
    for key in WINDOW_REGS:
        assert read(regs, key[0], key[1]) == read_active(regs, key[0], key[1])


def test_partial_write_after_a_commit_keeps_every_other_register_of_the_group():
    regs = host.RegisterFile()
    first = {}
    for i, key in enumerate(WINDOW_REGS):
        first[key] = (3 * i + 1) & ((1 << regmap.REGS[key[0]]["width"]) - 1)
        write(regs, key[0], first[key], c=key[1])
    committed(regs)
    assert write(regs, "WIN_LEN", 777, c=1) == host.ST_ACCEPTED
    committed(regs)
    assert read(regs, "ACTIVE_BANKS") == 0
    for key in WINDOW_REGS:
        expected = 777 if key == ("WIN_LEN", 1) else first[key]
        assert read_active(regs, key[0], key[1]) == expected, key


def test_refill_waits_while_a_slot_names_the_old_bank_and_writes_stay_refused():
    regs = host.RegisterFile()
    write(regs, "TX_LEN", 100)
    write(regs, "FTW", 5, c=1)
    write(regs, "COMMIT", 1)
    regs.commit_answer(True)
    regs.bank_used = [(1 << SCHED) | (1 << DDC), 0]
    regs.commit_done()
    assert refill_bits(regs) == (1 << SCHED) | (1 << DDC)
    regs.bank_used = [1 << DDC, 0]
    assert write(regs, "TX_LEN", 1) == host.ST_REFUSED
    regs.advance()
    assert refill_bits(regs) == 1 << DDC
    assert read(regs, "TX_LEN") == 100
    assert read(regs, "FTW", c=1) == 0
    assert write(regs, "FTW", 6, c=1) == host.ST_REFUSED
    assert regs.access(True, regmap.addr("HB", 0) + 1, 0x55)[0] == host.ST_REFUSED
    assert write(regs, "TX_LEN", 101) == host.ST_ACCEPTED
    regs.bank_used = [0, 0]
    regs.advance()
    assert refill_bits(regs) == 0
    assert read(regs, "FTW", c=1) == 5
    assert read(regs, "DIRTY_GROUPS") == 1 << SCHED


def test_refill_takes_three_ticks_a_register_plus_six_and_groups_go_one_at_a_time():
    regs = host.RegisterFile()
    write(regs, "TX_LEN", 100)
    write(regs, "WIN_LEN", 7, c=3)
    write(regs, "COMMIT", 1)
    regs.commit_answer(True)
    regs.commit_done(cycle=1000)
    regs.advance(1000)
    sched = 3 * 3 + 6
    window = 3 * len(host.GROUP_WORDS[WINDOW]) + 6
    assert [(start, end, group) for start, end, group, _ in regs.refills] == [(1001, 1001 + sched, SCHED)]
    regs.advance(1001 + sched - 1)
    assert write(regs, "TX_LEN", 1) == host.ST_REFUSED
    regs.advance(1001 + sched)
    assert write(regs, "TX_LEN", 1) == host.ST_ACCEPTED
    assert write(regs, "WIN_LEN", 1, c=3) == host.ST_REFUSED
    regs.advance(1001 + sched + window)
    assert refill_bits(regs) == 0
    assert regs.refills[-1][:3] == (1001 + sched, 1001 + sched + window, WINDOW)
    assert write(regs, "WIN_LEN", 1, c=3) == host.ST_ACCEPTED


def test_commit_during_a_refill_takes_only_other_groups():
    regs = host.RegisterFile()
    write(regs, "TX_LEN", 100)
    write(regs, "COMMIT", 1)
    regs.commit_answer(True)
    regs.commit_done(cycle=0)
    regs.advance(0)
    assert refill_bits(regs) == 1 << SCHED
    write(regs, "SUM_SHIFT", 3)
    assert write(regs, "COMMIT", 1) == host.ST_ACCEPTED
    assert status(regs)["GROUPS"] == 1 << WEIGHT
