from bfmodel import sequencer

PRI = 700
CYCLES = 14000
PPS = 10800             # a reference edge, so the load lands on one tick
STEP = 2 * PRI          # the counter goes back by one PRI at the load


def banks():
    bank = sequencer.default_bank()
    bank.update(PRI_LEN=1, TX_LEN=20, RANGE_DELAY=40, CHAN_EN=0b1011)
    bank["WIN_DELAY"] = [0, 10, 0, 20]
    bank["WIN_LEN"] = [30, 20, 0, 40]
    bank["TONE_LEN"] = [10, 10, 0, 10]
    bank["PRI"] = [PRI] + [0] * 63
    return [bank, {k: (list(v) if isinstance(v, list) else v) for k, v in bank.items()}]


def run(step):
    commands = [(10, "commit", (0, 0, 0x7F)), (400, "run", 1), (410, "start", (6000, 0, 0)),
                (9300, "run", 0), (PPS - 600, "time_load", PPS - step)]
    return sequencer.simulate(commands, CYCLES, ref_edges=range(0, CYCLES, 12), pps_edges=[PPS],
                              banks=banks())


def test_the_load_steps_the_counter_back():
    # The load acts in the tick before the mark after the 1PPS, and the counter reads its value
    # plus 12 on that mark.
    res = run(STEP)
    assert res.ticks[PPS + 11] == PPS + 11
    assert res.ticks[PPS + 12] == PPS + 12 - STEP


def test_every_pulse_before_the_stop_has_its_gates():
    res = run(STEP)
    rises = [cyc for cyc, _, tx, _, _ in res.pins if tx]
    assert len(res.pulses) == 4
    assert len(rises) == 4


def test_a_finished_event_never_opens_again():
    # The last pulse's transmit and windows end about 400 ticks before the load and lie inside
    # the stretch of counter time that the step repeats. Their events are finished, so no gate
    # opens after the step.
    res = run(STEP)
    last = res.pulses[-1]
    assert last["time"] + STEP > PPS
    assert [pin for pin in res.pins if pin[0] > PPS] == []


def test_a_short_step_leaves_the_gates_alone():
    res = run(0)
    assert [pin for pin in res.pins if pin[0] > PPS] == []
