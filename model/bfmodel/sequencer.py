"""Bit-exact model of the triplicated sequencer, tick by tick.

The model follows the voted state of rtl/seq_core.sv. Time is counted in core_clk
cycles from the first cycle after reset; the time counter value of each cycle is
part of the result, so events can be given both in cycles and in ticks.
"""

from dataclasses import dataclass, field

M32 = (1 << 32) - 1
M64 = (1 << 64) - 1

from .aligner import LAT_ALIGN
from . import regmap
SYNC_LAG = 2
LEAD = 1024
GUARD = 16
GAP = 32
DESC_LAG = 8             # descriptor pipeline delay after an event's end (4 samples), with margin
DESC_LEAD = 256 + DESC_LAG
SLOT_LIFE = 2816         # counts 512 + LAT_ALIGN / 2 + 128 samples and keeps 92 more, as the RTL
REF_LOSS = 23
TRM_LATENCY = 2
DUE_LAG = 2             # the allocation test reads the counter and tn of two ticks before
PREP_LAST = 10          # the check's shape test comes eleven ticks after its start
EVENT_BITS = 22         # event tests of the RTL, in samples
EVENT_MASK = (1 << EVENT_BITS) - 1
EVENT_BEGUN = 1 << (EVENT_BITS - 1)

R_LENGTH, R_NOCHAN, R_LINELEN, R_GUARD, R_DEPTH, R_LEAD, R_GAP, R_SLOTS, R_LATE = range(1, 10)
REASONS = {0: "none", R_LENGTH: "length", R_NOCHAN: "no channel", R_LINELEN: "line length",
           R_GUARD: "guard", R_DEPTH: "depth", R_LEAD: "lead", R_GAP: "gap", R_SLOTS: "slots",
           R_LATE: "late"}

G_SCHED, G_WINDOW, G_DDC, G_TONE, G_REPLICA, G_ALIGN, G_WEIGHT = range(7)

# banked registers read by the sequencer, with their group and per-channel flag
BANKED = {
    "PRI_LEN": (G_SCHED, False), "TX_LEN": (G_SCHED, False), "RANGE_DELAY": (G_SCHED, False),
    "WIN_DELAY": (G_WINDOW, True), "WIN_LEN": (G_WINDOW, True), "CHAN_EN": (G_WINDOW, False),
    "ATTEN": (G_WINDOW, True), "TONE_LEN": (G_TONE, True), "INT_DELAY": (G_ALIGN, True),
}


def s32(x):
    x &= M32
    return x - (1 << 32) if x >> 31 else x


def s64(x):
    x &= M64
    return x - (1 << 64) if x >> 63 else x


def default_bank():
    return {"PRI_LEN": 1, "TX_LEN": 0, "RANGE_DELAY": 0, "WIN_DELAY": [0] * 4, "WIN_LEN": [0] * 4,
            "CHAN_EN": 0, "ATTEN": [0] * 4, "TONE_LEN": [0] * 4, "INT_DELAY": [0] * 4,
            "PRI": [0] * 64}


@dataclass
class Summary:
    length: int
    tx: int
    en: int
    a: list
    b: list
    us: int
    ue: int


def summarize(banks, sched, window, align):
    s, w, al = banks[sched], banks[window], banks[align]
    a = [s["RANGE_DELAY"] + w["WIN_DELAY"][c] for c in range(4)]
    b = [a[c] + w["WIN_LEN"][c] for c in range(4)]
    us, ue = (1 << 23) - 1, 0
    for c in range(4):
        if w["CHAN_EN"] >> c & 1:
            us = min(us, a[c] + al["INT_DELAY"][c])
            ue = max(ue, b[c] + al["INT_DELAY"][c])
    return Summary(s["PRI_LEN"], s["TX_LEN"], w["CHAN_EN"], a, b, us, ue)


def summary_of(banks, vector):
    return summarize(banks, vector & 1, vector >> G_WINDOW & 1, vector >> G_ALIGN & 1)


def step_failure(o, j, c0, cj):
    """Reason code of the check for the pulse at offset o (samples) j pulses after pulse 0."""
    guard = depth = lead = False
    for c in range(4):
        if c0.en >> c & 1 and j <= 4 and not (o >= c0.b[c] + GUARD or o + cj.tx + GUARD <= c0.a[c]):
            guard = True
        if j == 1 and cj.en >> c & 1 and o + cj.a[c] < c0.tx + GUARD:
            guard = True
        if c0.en >> c & 1 and j == 5 and o < c0.b[c] + GUARD:
            depth = True
        if j == 1 and c0.en >> c & 1 and cj.en >> c & 1 and o + cj.a[c] < c0.b[c] + DESC_LEAD:
            lead = True
    if j == 1 and o < c0.tx + DESC_LEAD:
        lead = True
    gap = j == 1 and o + cj.us < c0.ue + GAP
    slots = j == 8 and o < c0.ue + SLOT_LIFE
    for flag, code in ((guard, R_GUARD), (depth, R_DEPTH), (lead, R_LEAD), (gap, R_GAP),
                       (slots, R_SLOTS)):
        if flag:
            return code
    return 0


def shape_failure(sn):
    if sn.length == 0 or sn.length > 64:
        return R_LENGTH
    if sn.en == 0:
        return R_NOCHAN
    if sn.ue - sn.us > 65535:
        return R_LINELEN
    for c in range(4):
        if sn.en >> c & 1 and sn.a[c] < sn.tx + GUARD:
            return R_GUARD
    return 0


@dataclass
class Result:
    ticks: list = field(default_factory=list)          # counter value of every cycle
    pulses: list = field(default_factory=list)         # dict k, time, index, banks, slot, cycle
    tx: list = field(default_factory=list)             # tx descriptors
    rx: list = field(default_factory=list)             # rx descriptors
    lines: list = field(default_factory=list)          # line descriptors in line order
    commits: list = field(default_factory=list)        # check outcomes
    done: list = field(default_factory=list)           # cycles of cm_done
    pins: list = field(default_factory=list)           # (cycle, tick, tx, rx, cal, atten) on change
    releases: list = field(default_factory=list)       # (cycle, slot)
    ref_lost: list = field(default_factory=list)       # (cycle, level) on change
    time_unconf: list = field(default_factory=list)    # (cycle, level) on change
    pps_latch: list = field(default_factory=list)      # (cycle, value)
    line_flags: list = field(default_factory=list)     # (k, reference lost, time unconfirmed)
    epoch: tuple = (0, 0, 0)
    status: dict = field(default_factory=dict)
    sticky: list = field(default_factory=list)         # (cycle, STATUS sticky bits) on change


# STATUS bits of the sticky flags the model follows
ST_OVERRUN, ST_START_REFUSED, ST_INTERLOCK, ST_PPS_MISS, ST_MARK_SLIP = (
    regmap.REGS["STATUS"]["fields"][name][1] for name in
    ("OVERRUN", "START_REFUSED", "INTERLOCK", "PPS_MISS", "MARK_SLIP"))


def time_reset_state(tick=0):
    return dict(tick=tick & M64, phase=0, ref_gap=0, ref_good=0, ref_lost=1, slip=0, load_armed=0, mark_act=0,
                act_load=0, known=0, confirmed=0, expected=0, latch=0, drift=0, drift_ok=0,
                fix_pending=0, miss=0)


def simulate(commands, cycles, ref_edges=(), pps_edges=(), tps=120_000_000,
             release_delay=64, banks=None, line_release=None, first_tick=0, restart=0):
    """Run the sequencer for the given number of cycles.

    commands: list of (cycle, op, args). ops: "write" (bank, name, value or list, channel or
    None), "pri" (bank, index, value), "time_load" (value), "run" (level), "start" (time, count,
    index), "commit" (count, transition, groups), "check_off" (level).
    ref_edges, pps_edges: cycles at which the pin rises (edge coincident with that clock edge).
    release_delay: cycles from the take of a line's last composite sample position at the
    framer (tick 2 U_end + LAT_ALIGN) to the release of its slot.
    line_release: release delays of single lines, by pulse count, in place of release_delay.
    A delay below one cycle, or two releases in one cycle, raise ValueError, because the
    framer releases one slot a cycle.
    first_tick: counter value in cycle 0 (a reload that ends in cycle R starts the counter at -R).
    restart: cycle in which the last core reset ends. The time counter and its synchronizers are
    held in reset before it, so the counter reads 0 up to that cycle and no earlier edge is seen.
    The schedule must be idle until then.
    """
    banks = banks or [default_bank(), default_bank()]
    by_cycle = {}
    for cyc, op, args in commands:
        by_cycle.setdefault(cyc, []).append((op, args))
    ref_det = {e + SYNC_LAG for e in ref_edges if e >= restart}
    pps_det = {e + SYNC_LAG for e in pps_edges if e >= restart}
    res = Result()

    # time counter state
    t = time_reset_state(0 if restart else first_tick)
    load_value = 0
    # schedule and commit state
    s = dict(mode=0, t_ok=0, rd_pend=0, rd_count=0, alloc_flag=0, alloc_slot=0, tn=0, kn=0, idx=0,
             bn=0, config_ok=0, req_seen=0, cm_state=0, cm_count=0, cm_trans=0, cm_groups=0,
             cm_result=None, cm_offset=0, cm_unchecked=0, ep=(0, 0, 0), overrun=0, start_err=0)
    slots = [None] * 8
    cc = dict(phase=0, prep=0, boundary=0, m=0, s=0, i=0, idx=0, waiting=0, wait_count=0, o=0,
              done=0, fail=0, reason=0, entry=0, offset=0, e1=None, e2=None)
    engine_start = (False, 0)   # the engine takes the start one cycle after the copies
    alloc_go = None             # allocation decided for the next cycle: slot free or not
    start_go = None             # start decided for the next cycle: its epoch
    tn_hist = []                # tn of every cycle
    tn_wrote = []               # the update at the end of the cycle wrote tn
    sums = (None, None)
    reads = {}                  # cycle -> (bank, index) issued
    pending_pri = None
    run_level = 0
    check_off = 0
    cm_req = 0
    cm_args = (0, 0, 0)
    epoch_args = (0, 0, 0)
    live = []                   # allocated pulses for the pin model
    releases = {}
    finished = set()            # (pulse, channel or -1 for tx) of events that have passed
    line_ends = []
    gate_hist = []
    last_pins = (0, 0, 0)
    lost_hist, unconf_hist = [], []
    blanked = 0
    sticky = 0

    pri_data = None
    for cyc in range(cycles):
        tick = t["tick"]
        res.ticks.append(tick)
        # The step comes one cycle after its table data.
        pri_step = pri_data
        pri_data = pending_pri if cyc - 4 in reads else None
        if cyc - 4 in reads:
            bank, index = reads.pop(cyc - 4)
            pri_data = banks[bank]["PRI"][index]

        # host and framer inputs this cycle
        time_load = 0
        start = 0
        for op, args in by_cycle.get(cyc, ()):
            if op == "write":
                bank, name, value, chan = args
                if chan is None:
                    banks[bank][name] = value
                else:
                    banks[bank][name][chan] = value
            elif op == "pri":
                bank, index, value = args
                banks[bank]["PRI"][index] = value
            elif op == "time_load":
                time_load, load_value = 1, args
            elif op == "run":
                run_level = args
            elif op == "start":
                start, epoch_args = 1, args
            elif op == "commit":
                cm_req, cm_args = 1, args
            elif op == "commit_drop":
                cm_req = 0
            elif op == "check_off":
                check_off = args
        rel = releases.pop(cyc, None)

        # TIME COUNTER
        v = dict(t)
        n = dict(t)
        n["tick"] = (v["tick"] + 1) & M64
        n["phase"] = 0 if v["phase"] == 11 else v["phase"] + 1
        ref_edge = cyc in ref_det
        pps_edge = cyc in pps_det
        if ref_edge:
            if v["phase"] != SYNC_LAG and not v["ref_lost"]:
                n["slip"] = 1
            n["phase"] = SYNC_LAG + 1
            n["ref_gap"] = 0
            n["ref_good"] = (min(v["ref_good"] + 1, 3)) if v["ref_gap"] == 11 else 0
            if v["ref_gap"] == 11 and v["ref_good"] == 2:
                n["ref_lost"] = 0
        else:
            n["ref_gap"] = min(v["ref_gap"] + 1, 31)
            if v["ref_gap"] == REF_LOSS:
                n["ref_lost"] = 1
                n["ref_good"] = 0
        if v["ref_lost"] and not n["ref_lost"] and v["drift_ok"]:
            n["fix_pending"] = 1
        if n["ref_lost"]:
            n["confirmed"] = 0
        if time_load:
            n["load_armed"] = 1
        if pps_edge:
            n["latch"] = (v["tick"] - SYNC_LAG) & M64
            n["mark_act"] = 1
            n["act_load"] = v["load_armed"] | time_load
            n["load_armed"] = 0
            res.pps_latch.append((cyc, n["latch"]))
        act = v["mark_act"] and v["phase"] == 11
        if act:
            n["mark_act"] = 0
            if v["act_load"]:
                n["tick"] = (load_value + 12) & M64
                n["known"] = 1
                n["confirmed"] = int(not v["ref_lost"])
                n["expected"] = (load_value + tps) & M32
                n["drift_ok"] = 0
                n["fix_pending"] = 0
            elif v["known"] and not v["ref_lost"]:
                step = s32(v["expected"] + 12 - v["tick"])
                n["tick"] = (v["tick"] + step) & M64
                n["confirmed"] = 1
                n["expected"] = (v["expected"] + tps) & M32
                n["drift_ok"] = 0
                n["fix_pending"] = 0
            elif v["known"]:
                n["drift"] = (v["latch"] - v["expected"]) & M32
                n["drift_ok"] = 1
                n["expected"] = (v["expected"] + tps) & M32
        elif v["fix_pending"] and v["phase"] == 11:
            n["tick"] = (v["tick"] + 1 - s32(v["drift"])) & M64
            n["fix_pending"] = 0
            n["drift_ok"] = 0
        since = s32(v["tick"] - v["expected"])
        miss_now = v["known"] and not v["mark_act"] and not pps_edge and 0 <= since and \
            (since & M32) > (tps >> 1)
        if miss_now and not act:
            n["expected"] = (v["expected"] + tps) & M32
            n["miss"] = 1
        ref_lost = v["ref_lost"]
        confirmed = v["confirmed"]
        if not lost_hist or lost_hist[-1][1] != ref_lost:
            lost_hist.append((cyc, ref_lost))
        if not unconf_hist or unconf_hist[-1][1] != (1 - confirmed):
            unconf_hist.append((cyc, 1 - confirmed))

        # SCHEDULE
        w = dict(s)
        ram_phase = cyc & 1
        tn_hist.append(w["tn"])
        tn_wrote.append(False)
        due_known = cyc >= DUE_LAG and not any(tn_wrote[cyc - DUE_LAG:cyc])
        due = due_known and s64(res.ticks[cyc - DUE_LAG] + LEAD - tn_hist[cyc - DUE_LAG]) >= 0
        new_slot = w["kn"] & 7
        slot_free = slots[new_slot] is None
        step_now = w["rd_count"] == 5
        crossing = w["cm_state"] == 2 and (w["kn"] + 1) & M32 == w["cm_count"]
        alloc = None
        go_now, alloc_go = alloc_go, None
        if rel is not None:
            if slots[rel] is not None:
                slots[rel] = None
            res.releases.append((cyc, rel))
        if w["mode"] == 1 and w["t_ok"] and due_known:
            if due:
                s["t_ok"], s["rd_pend"], s["alloc_flag"] = 0, 1, 0
            else:
                s["mode"] = 2
        elif w["mode"] == 2 and w["t_ok"] and due_known and due and go_now is None:
            alloc_go = slot_free
        # the allocation decided in the cycle before
        if go_now is not None:
            s["t_ok"], s["rd_pend"] = 0, 1
            s["alloc_flag"] = int(go_now)
            s["alloc_slot"] = new_slot
            if go_now:
                alloc = dict(k=w["kn"], time=w["tn"], t=(w["tn"] >> 1) & M32, index=w["idx"],
                             banks=w["bn"], slot=new_slot, cycle=cyc, pri=0)
            else:
                s["overrun"] = 1
        sched_issue = w["rd_pend"] and not ram_phase
        if sched_issue:
            s["rd_pend"] = 0
            s["rd_count"] = 1
            reads[cyc] = (w["bn"] & 1, w["idx"])
        elif w["rd_count"] and not step_now:
            s["rd_count"] = w["rd_count"] + 1
        cm_done = False
        if step_now:
            cur_len = banks[w["bn"] & 1]["PRI_LEN"]
            next_banks = w["bn"] ^ w["cm_groups"] if crossing else w["bn"]
            next_index = 0 if w["idx"] + 1 >= cur_len else w["idx"] + 1
            if crossing and w["cm_groups"] & 1:
                next_index = 0
            next_time = (w["tn"] + 2 * pri_step + (2 * w["cm_trans"] if crossing else 0)) & M64
            s["rd_count"] = 0
            s["t_ok"] = 1
            s["tn"], s["kn"], s["idx"], s["bn"] = next_time, (w["kn"] + 1) & M32, next_index, next_banks
            tn_wrote[cyc] = True
            if w["alloc_flag"] and slots[w["alloc_slot"]] is not None:
                slots[w["alloc_slot"]]["pri"] = pri_step & 0xFFFF
            if crossing:
                cm_done = True
                s["cm_state"] = 0
                s["ep"] = (next_time, (w["kn"] + 1) & M32, next_index)
        # decided in this cycle, carried out in the next with the epoch of this cycle
        start_ok = (w["mode"] == 0 and run_level and w["config_ok"] and not w["rd_pend"]
                    and w["rd_count"] == 0 and go_now is None
                    and epoch_args[2] < banks[w["bn"] & 1]["PRI_LEN"])
        if start and not start_ok:
            s["start_err"] = 1
        if start_go is not None:
            et = start_go[0] & ~1
            s["mode"], s["t_ok"] = 1, 1
            s["tn"], s["kn"], s["idx"] = et, start_go[1], start_go[2]
            tn_wrote[cyc] = True
            s["ep"] = (et, start_go[1], start_go[2])
        start_go = tuple(epoch_args) if start and start_ok else None
        if not run_level:
            s["mode"] = 0

        # COMMIT REQUEST AND CHECK
        cc_start = False
        s["req_seen"] = cm_req
        if cm_req and not w["req_seen"] and w["cm_state"] == 0:
            cc_start = True
            s["cm_state"] = 1
            s["cm_count"], s["cm_trans"], s["cm_groups"] = cm_args[0], cm_args[1], cm_args[2] & 0x7F
            s["cm_offset"], s["cm_unchecked"] = 0, 0
            res.commits.append(dict(request=cyc))
        # The engine runs again until two successive passes give the same result.
        check_end = w["cm_state"] in (1, 3) and cc["done"]
        result = (cc["fail"], cc["reason"], cc["entry"], cc["offset"])
        if check_end and not (w["cm_state"] == 3 and result == w["cm_result"]):
            s["cm_state"], s["cm_result"] = 3, result
            cc_start = True
        elif check_end:
            refuse = cc["fail"] and not check_off
            late = w["mode"] != 0 and s32(w["kn"] + (0 if w["t_ok"] else 1) - w["cm_count"]) >= 0
            accept = not refuse and not late
            reason = cc["reason"] if refuse else (R_LATE if late else 0)
            res.commits[-1].update(ack=cyc, accepted=accept, reason=reason,
                                   entry=cc["entry"] if refuse else 0,
                                   offset=cc["offset"], unchecked=bool(cc["fail"]))
            s["cm_offset"], s["cm_unchecked"] = cc["offset"], cc["fail"]
            if not accept:
                s["cm_state"] = 0
            else:
                s["cm_state"] = 2
                s["config_ok"] = 1
            cm_req = 0
        if w["cm_state"] == 2 and w["mode"] == 0:
            cm_done = True
            s["cm_state"] = 0
            s["bn"] = w["bn"] ^ w["cm_groups"]
        if cm_done:
            res.done.append(cyc)

        # check sequencer, from the state of this cycle
        cv = dict(cc)
        cn = dict(cc)
        cn["e1"] = None
        cn["e2"] = cv["e1"] if cv["phase"] in (2, 3) else None
        cn["done"] = 0
        sum_old, sum_new = sums
        start_now, boundary_now = engine_start
        engine_start = (cc_start, int(w["config_ok"] and w["mode"] != 0))
        if start_now:
            cn.update(phase=1, prep=0, boundary=boundary_now, fail=0, reason=0, entry=0, offset=0)
        elif cv["phase"] == 1:
            cn["prep"] = cv["prep"] + 1
            if cv["prep"] == PREP_LAST:
                r = shape_failure(sum_new)
                if r:
                    cn.update(phase=0, done=1, fail=1, reason=r)
                else:
                    cn.update(phase=2, m=0, s=0, i=0, idx=0, o=0, waiting=0, wait_count=0)
        elif cv["phase"] in (2, 3):
            toggled = (w["bn"] ^ (w["bn"] ^ w["cm_groups"])) & 1
            seq_len = sum_new.length if cv["m"] == 0 else sum_old.length
            if cv["waiting"]:
                cn["wait_count"] = (cv["wait_count"] + 1) & 3
            data_ready = cv["waiting"] and cv["wait_count"] == 3
            if data_ready:
                cn["waiting"] = 0
                j = cv["i"] + 1
                c0 = sum_new if cv["m"] == 0 else sum_old
                cj = sum_new if (cv["m"] == 0 or j >= cv["m"]) else sum_old
                o = cv["o"] + pri_data
                if cv["m"] != 0 and cv["i"] == cv["m"] - 1:
                    o += w["cm_trans"]
                # the verdict follows two ticks later, the step advances at once
                cn["e1"] = (step_failure(o, j, c0, cj), cv["s"], cv["m"])
                last_step = cv["i"] == 7
                last_start = cv["s"] + 1 >= seq_len
                last_set = cv["m"] == 8 or (cv["m"] == 0 and not cv["boundary"])
                next_len = sum_old.length if (cv["m"] != 0 and (cv["i"] + 1 < cv["m"] or not toggled)) \
                    else sum_new.length
                if last_step and last_start and last_set:
                    cn["phase"] = 3
                elif last_step:
                    cn["i"], cn["o"] = 0, 0
                    if last_start:
                        cn["m"], cn["s"], cn["idx"] = cv["m"] + 1, 0, 0
                    else:
                        cn["s"] = cv["s"] + 1
                        cn["idx"] = cv["s"] + 1
                else:
                    cn["i"] = cv["i"] + 1
                    cn["o"] = o & ((1 << 26) - 1)
                    if cv["m"] != 0 and toggled and cv["i"] + 1 == cv["m"]:
                        cn["idx"] = 0
                    else:
                        cn["idx"] = 0 if cv["idx"] + 1 >= next_len else cv["idx"] + 1
            if (not cv["waiting"] or data_ready) and cn["phase"] == 2 and ram_phase:
                cn["waiting"], cn["wait_count"] = 1, 0
                new_table = cn["m"] == 0 or cn["i"] >= cn["m"]
                vec = (w["bn"] ^ w["cm_groups"]) if new_table else w["bn"]
                reads[cyc] = (vec & 1, cn["idx"])
            if cv["e2"] is not None and cv["e2"][0]:
                r, es, em = cv["e2"]
                cn.update(phase=0, done=1, fail=1, reason=r, entry=es, offset=em)
            elif cv["e2"] is not None and cv["phase"] == 3:
                cn.update(phase=0, done=1)
        cc = cn
        # summaries are registered from this cycle's banks
        sums = (summary_of(banks, w["bn"]), summary_of(banks, w["bn"] ^ w["cm_groups"]))

        # SLOTS AND EVENTS
        if alloc is not None:
            slots[new_slot] = alloc
            res.pulses.append(alloc)
            live.append(alloc)
            live = live[-8:]
            sb = summary_of(banks, alloc["banks"])
            ab = alloc["banks"]
            sched_bank = banks[ab & 1]
            win_bank = banks[ab >> G_WINDOW & 1]
            tone_bank = banks[ab >> G_TONE & 1]
            alloc["tx_len"] = sched_bank["TX_LEN"]
            alloc["win"] = []
            for c in range(4):
                if win_bank["CHAN_EN"] >> c & 1:
                    alloc["win"].append((c, (alloc["t"] + sb.a[c]) & M32, win_bank["WIN_LEN"][c],
                                         tone_bank["TONE_LEN"][c], win_bank["ATTEN"][c]))
            alloc["ustart"] = (alloc["t"] + sb.us) & M32
            alloc["uend_full"] = (alloc["time"] >> 1) + sb.ue
            alloc["ustart_full"] = (alloc["time"] >> 1) + sb.us
            alloc["len"] = (sb.ue - sb.us) & 0xFFFF
            res.tx.append((alloc["slot"], alloc["t"], alloc["tx_len"], ab))
            for c, m, length, _, _ in alloc["win"]:
                res.rx.append((c, alloc["slot"], m, length, ab))
            line_ends.append(alloc)

        # line release: the framer model takes the slot back release_delay cycles after
        # the tick of the line's last position at the sum output
        for line in list(line_ends):
            if tick == (2 * line["uend_full"] + LAT_ALIGN) & M64:
                if line_release:
                    at = cyc + line_release.get(line["k"], release_delay)
                    if at in releases or at <= cyc:
                        raise ValueError(f"release of pulse {line['k']} at cycle {at} is taken "
                                         f"or not after the line")
                    releases[at] = line["slot"]
                else:
                    releases[cyc + release_delay] = line["slot"]
                line_ends.remove(line)

        # TRM gates for the tick two ahead, seen on the pins two cycles later. The distance of an
        # event is taken in EVENT_BITS, as in the RTL: it has begun below EVENT_BEGUN and is
        # finished for good once it has passed its end.
        ahead = ((tick + 2) >> 1) & M32
        tx_gate = rx = cal = 0
        for p in live:
            if p["cycle"] > cyc - 2:
                continue
            events = [(-1, p["t"], p["tx_len"], 0)] + [(c, m, length, tone)
                                                       for c, m, length, tone, _ in p["win"]]
            for c, m, length, tone in events:
                if (id(p), c) in finished:
                    continue
                rel_m = (ahead - m) & EVENT_MASK
                if rel_m >= EVENT_BEGUN:
                    continue
                if rel_m > length:
                    finished.add((id(p), c))
                elif rel_m < length and c < 0:
                    tx_gate = 1
                elif rel_m < length:
                    rx |= 1 << c
                    if rel_m < tone:
                        cal |= 1 << c
        gate_hist.append((tx_gate, rx & (0 if tx_gate else 0xF), cal))
        if tx_gate and rx:
            blanked += 1
        pins = gate_hist[cyc - TRM_LATENCY] if cyc >= TRM_LATENCY else (0, 0, 0)
        if pins != last_pins:
            res.pins.append((cyc, tick) + pins)
            last_pins = pins

        t = n if cyc >= restart else time_reset_state()
        now = (s["overrun"] << ST_OVERRUN | s["start_err"] << ST_START_REFUSED | int(blanked > 0) << ST_INTERLOCK
               | t["miss"] << ST_PPS_MISS | t["slip"] << ST_MARK_SLIP)
        if now != sticky or not res.sticky:
            res.sticky.append((cyc + 1, now))
            sticky = now

    # lines in order, with the flags the framer sees during their samples
    tick_to_cycle = {}
    for cyc, tk in enumerate(res.ticks):
        tick_to_cycle.setdefault(tk, cyc)

    def level_at(hist, cyc):
        value = 0
        for c, lvl in hist:
            if c > cyc:
                break
            value = lvl
        return value

    def level_over(hist, c0, c1):
        if level_at(hist, c0):
            return 1
        return int(any(lvl and c0 <= c < c1 for c, lvl in hist))

    for p in res.pulses:
        count = p["k"]
        res.lines.append((p["slot"], p["ustart"], p["len"], p["banks"], count, p["index"], p["pri"]))
        c0 = tick_to_cycle.get((2 * p["ustart_full"] + LAT_ALIGN) & M64)
        c1 = tick_to_cycle.get((2 * p["uend_full"] + LAT_ALIGN) & M64)
        if c0 is not None and c1 is not None:
            res.line_flags.append((count, level_over(lost_hist, c0, c1),
                                   level_over(unconf_hist, c0, c1)))
    res.ref_lost = lost_hist
    res.time_unconf = unconf_hist
    res.epoch = s["ep"]
    res.status = dict(overrun=s["overrun"], start_err=s["start_err"], slip=t["slip"], miss=t["miss"],
                      known=t["known"], confirmed=t["confirmed"], bn=s["bn"], mode=s["mode"],
                      blanked=blanked)
    return res
