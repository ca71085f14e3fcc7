"""The whole slice: host frames, sequencer, channel chains, weighted sum and link words."""

import copy

import numpy as np

from . import aligner, calib, ddc, ddc_halfband, framer, host, regmap, secded, sequencer, stimulus
from .scenario import FRAME_PITCH, FRAME_TICKS, FRAME_GAP, NCHAN, ScenarioError, reset_end_rule

MASK32 = 0xFFFFFFFF
WORD_MASK = (1 << 40) - 1

# HOST CROSSING
# A frame's request reaches the core between these two ticks after its start. The model runs the
# sequencer at both ends and refuses a scenario whose outcome differs.
EFFECT_MIN = FRAME_TICKS + 10
EFFECT_MAX = FRAME_TICKS + 130
EFFECT_NOMINAL = (EFFECT_MIN + EFFECT_MAX) // 2
REFILL_MARGIN = 40         # ticks around a refill in which the RTL and the model may differ

# DOMAIN RESETS
# The port decides on a frame in ctrl_clk some ticks after its last bit and refuses it while it sees
# the core's ready level low. Ready is low from a core reset until READY_DELAY cycles after it ends
# and reaches ctrl_clk through two flip-flops. A frame whose decision can fall on either side of a
# ready change, or whose answer can cross a ctrl_clk reset, is refused as a scenario.
READY_DELAY = 16           # core cycles after a core reset in which requests are still refused
READY_SYNC = 8             # ticks until ctrl_clk sees a change of ready
DECIDE = (FRAME_TICKS, FRAME_TICKS + 10)   # ticks from chip select low to the port's decision
CTRL_FIRST = 2             # ticks after a ctrl_clk reset in which a frame is still not taken (20 ns)
CTRL_SERVE = 8             # ticks after a ctrl_clk reset from which a frame is served (60 ns)
LINK_MARGIN = 8            # ticks kept free of link words before a core reset

CORR_DELAY = 128           # ticks from the last tone sample to the correction at the aligner
SETTLE_TICKS = 2000        # margin after the last trailer is due
READOUT = ["ACTIVE_BANKS", "DIRTY_GROUPS", "COMMIT_STATUS", "PULSE_COUNT", "LAST_EPOCH_TIME_LO",
           "LAST_EPOCH_COUNT", "LAST_EPOCH_INDEX", "HOST_ERRORS", "FLAGS"]

try:
    from . import capture as _capture
except ImportError:
    _capture = None

# The sum below matches wsum.wsum position for position (checked on pulses_in_flight); it stays
# vectorized here because the unit model walks every position in Python.
WEIGHT_SHIFT = 14          # weight scale 2^14 = 1.0

GROUP_OF_TABLE = {"PRI": 0, "HB": 2, "REPLICA": 4, "FRAC": 5, "WEIGHT": 6}
HEADER_WORDS, TRAILER_WORDS = 12, 31


def banked_names():
    return [n for n, r in regmap.REGS.items() if r["kind"] == "BANK"]


def reset_registers():
    out = {}
    for name, reg in regmap.REGS.items():
        if reg["kind"] in ("BANK", "LIVE"):
            for c in range(reg["count"]):
                out[(name, c)] = reg["reset"]
    return out


def group_of(key):
    return regmap.REGS[key[0]]["group"]


# TABLE WORDS

def table_data(table, entries):
    """Data words of one bank of a table, in port order."""
    if table == "PRI":
        return list(entries) + [0] * (64 - len(entries))
    if table == "HB":
        return ddc.coef_words(entries)
    if table == "FRAC":
        words = [0] * 256
        for s, taps in enumerate(entries):
            for t, v in enumerate(taps):
                words[s * 8 + t] = v & 0xFFFF
        return words
    if table == "REPLICA":
        return [calib.replica_word(i, q) for i, q in entries]
    if table == "WEIGHT":
        return [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in entries]
    raise KeyError(table)


def table_data_bits(table):
    return {"PRI": 17, "HB": ddc.COEF_DATA_BITS, "FRAC": 16, "REPLICA": 28, "WEIGHT": 32}[table]


def table_image(table, bank_entries):
    """SECDED code words over the port address space, bank bit on top."""
    bits = table_data_bits(table)
    image = []
    for entries in bank_entries:
        image += [secded.encode(d, bits) for d in table_data(table, entries)]
    return image


# BITSTREAM TABLES
# The half-band and fractional-delay tables power up with the default designs in both banks
# (rtl/gen/halfband_table.mem and rtl/gen/fracdelay_table.mem, written by scripts/gen_coef_tables.py).
# Every other loadable table powers up as zeros.
def bitstream_entries(table):
    if table == "HB":
        return list(ddc_halfband.HALFBAND)
    if table == "FRAC":
        return aligner.default_sets()
    return None


def from_bitstream(table, bank_entries):
    """True where both banks hold exactly what the bitstream puts there."""
    default = bitstream_entries(table)
    return default is not None and table_image(table, bank_entries) == table_image(table, [default, default])


# HOST PLAN

class Plan:
    """Host frames placed by the model, and the table contents of both banks."""

    def __init__(self, scn):
        self.scn = scn
        self.frames = []
        self.active = 0
        self.dirty = 0
        reset = reset_registers()
        self.bank_regs = [dict(reset), dict(reset)]
        first = scn.configs[0]
        self.tables = {key: [entries, entries] for key, entries in first["tables"].items()}
        self.table_owner = {key: [None, None] for key in self.tables}
        self.expect_active = []
        self.reg_preload = {}
        if scn.preload_registers:
            for key, value in first["registers"].items():
                if regmap.REGS[key[0]]["kind"] == "BANK":
                    self.reg_preload[key] = value
                    self.bank_regs[0][key] = self.bank_regs[1][key] = value
        self._setup()
        for i, commit in enumerate(scn.commits):
            self._commit(commit, scn.configs[i + 1])
        self._host()
        self._stop_and_readout()
        self.frames.sort(key=lambda f: f["tick"])
        for a, b in zip(self.frames, self.frames[1:]):
            if b["tick"] - a["tick"] < FRAME_TICKS + FRAME_GAP:
                raise ScenarioError(f"{scn.name}: host frames at ticks {a['tick']} ({a['source']}) and "
                                    f"{b['tick']} ({b['source']}) are closer than {FRAME_TICKS + FRAME_GAP} ticks")

    def _frame(self, tick, op, addr, value=0, source="model", **extra):
        frame = dict(tick=tick, op=op, addr=addr, value=value & MASK32, crc="good", bits=72, source=source)
        frame.update(extra)
        self.frames.append(frame)
        return tick + FRAME_PITCH

    def _group_writes(self, tick, config, groups, source):
        """Write the inactive bank of each group until it holds the configuration."""
        for key, value in sorted(config["registers"].items()):
            reg = regmap.REGS[key[0]]
            if reg["kind"] != "BANK" or not (groups >> reg["group"]) & 1:
                continue
            inactive = 1 - ((self.active >> reg["group"]) & 1)
            if self.bank_regs[inactive][key] != value:
                tick = self._frame(tick, "write", regmap.addr(*key), value, source)
                self.bank_regs[inactive][key] = value
                self.dirty |= 1 << reg["group"]
        for key, entries in sorted(config["tables"].items()):
            group = GROUP_OF_TABLE[key[0]]
            if not (groups >> group) & 1:
                continue
            inactive = 1 - ((self.active >> group) & 1)
            if self.tables[key][inactive] != entries:
                owner = self.table_owner[key][inactive]
                if owner is not None and self.tables[key][inactive] != entries:
                    raise ScenarioError(f"{self.scn.name}: {key[0]} of channel {key[1]} needs a third content in "
                                        f"bank {inactive}; preloads give each bank one content per run")
                self.tables[key][inactive] = entries
            # A host write of the first word marks the group dirty; the rest came by preload.
            if not (self.dirty >> group) & 1:
                data = table_data(key[0], entries)[0]
                tick = self._frame(tick, "write", regmap.addr(key[0], key[1]), data, source)
                self.dirty |= 1 << group
        return tick

    def _refill(self, groups):
        """The hardware refills the released bank of each committed group from the active bank."""
        for key in self.bank_regs[0]:
            reg = regmap.REGS[key[0]]
            if reg["kind"] == "BANK" and (groups >> reg["group"]) & 1:
                active = (self.active >> reg["group"]) & 1
                self.bank_regs[1 - active][key] = self.bank_regs[active][key]

    def _claim(self):
        for key, owners in self.table_owner.items():
            bank = (self.active >> GROUP_OF_TABLE[key[0]]) & 1
            owners[bank] = self.tables[key][bank]

    def _changed(self, config):
        groups = 0
        for key, value in config["registers"].items():
            reg = regmap.REGS[key[0]]
            if reg["kind"] == "BANK":
                active = (self.active >> reg["group"]) & 1
                if self.bank_regs[active][key] != value:
                    groups |= 1 << reg["group"]
        for key, entries in config["tables"].items():
            group = GROUP_OF_TABLE[key[0]]
            if self.tables[key][(self.active >> group) & 1] != entries:
                groups |= 1 << group
        return groups

    def _setup(self):
        scn = self.scn
        config = scn.configs[0]
        tick = scn.setup_tick
        groups = self._changed(config)
        tick = self._group_writes(tick, config, groups, "setup")
        tick = self._frame(tick, "write", regmap.addr("COMMIT"), 0, "setup")
        self.active ^= self.dirty
        self._refill(self.dirty)
        self.dirty = 0
        self._claim()
        self.expect_active.append(self.active)
        tick = self._frame(tick, "read", regmap.addr("COMMIT_STATUS"), 0, "setup")
        live = {k: v for k, v in config["registers"].items() if regmap.REGS[k[0]]["kind"] == "LIVE"}
        self.ctrl = live.pop(("CTRL", 0), 0x7)
        for key, value in sorted(live.items()):
            if value != regmap.REGS[key[0]]["reset"]:
                tick = self._frame(tick, "write", regmap.addr(*key), value, "setup")
        epoch = [("EPOCH_TIME_HI", scn.epoch_time >> 32), ("EPOCH_TIME_LO", scn.epoch_time & MASK32),
                 ("EPOCH_COUNT", scn.epoch_count), ("EPOCH_INDEX", scn.epoch_index)]
        for name, value in epoch:
            if value:
                tick = self._frame(tick, "write", regmap.addr(name), value, "setup")
        tick = self._frame(tick, "write", regmap.addr("CTRL"), self.ctrl, "setup")
        tick = self._frame(tick, "write", regmap.addr("START"), 0, "setup")
        self.setup_end = tick

    def _commit(self, commit, config):
        tick = commit["at_tick"]
        groups = self._changed(config) | self.dirty
        tick = self._group_writes(tick, config, groups, "commit")
        tick = self._frame(tick, "write", regmap.addr("COMMIT_COUNT"), commit["count"], "commit")
        tick = self._frame(tick, "write", regmap.addr("TRANSITION"), commit["transition"], "commit")
        tick = self._frame(tick, "write", regmap.addr("COMMIT"), 0, "commit")
        if commit["status_read"]:
            self._frame(tick + 8 * FRAME_PITCH, "read", regmap.addr("COMMIT_STATUS"), 0, "commit")
        if commit["expect"] == "accepted":
            self.active ^= self.dirty
            self._refill(self.dirty)
            self.dirty = 0
            self._claim()
        self.expect_active.append(self.active)

    def _host(self):
        for h in self.scn.host:
            if h["op"] == "time_load":
                tick = h["at_tick"]
                tick = self._frame(tick, "write", regmap.addr("TIME_LOAD_HI"), h["value"] >> 32, "host")
                tick = self._frame(tick, "write", regmap.addr("TIME_LOAD_LO"), h["value"] & MASK32, "host")
                self._frame(tick, "write", regmap.addr("TIME_LOAD_ARM"), 0, "host")
                continue
            frame = dict(h)
            frame["source"] = "host"
            frame["tick"] = frame.pop("at_tick")
            self.frames.append(frame)

    def _settle(self):
        """Ticks from the stop until the last line's trailer has left."""
        longest = 0
        for config in self.scn.configs:
            regs = reset_registers()
            regs.update(config["registers"])
            for c in range(NCHAN):
                end = regs[("RANGE_DELAY", 0)] + regs[("WIN_DELAY", c)] + regs[("WIN_LEN", c)] + regs[("INT_DELAY", c)]
                longest = max(longest, end)
        return sequencer.LEAD + 2 * longest + sequencer.LAT_ALIGN + SETTLE_TICKS

    def _stop_and_readout(self):
        scn = self.scn
        tick = self._frame(scn.ticks, "write", regmap.addr("CTRL"), self.ctrl & ~1, "stop")
        self.readout = []
        if not scn.readout:
            self.end = tick + self._settle()
            return
        names = scn.telemetry or READOUT
        tick += self._settle()
        for name in names:
            for c in range(regmap.REGS[name]["count"]):
                self.readout.append((name, c))
                tick = self._frame(tick, "read", regmap.addr(name, c), 0, "readout")
        self.end = tick + FRAME_PITCH


# SEQUENCER RUN

def _sequencer_banks(plan):
    banks = [sequencer.default_bank(), sequencer.default_bank()]
    for b in range(2):
        banks[b]["PRI"] = table_data("PRI", plan.tables[("PRI", 0)][b])
        for (name, c), value in plan.reg_preload.items():
            if name in sequencer.BANKED:
                if sequencer.BANKED[name][1]:
                    banks[b][name][c] = value
                else:
                    banks[b][name] = value
    return banks


def sequencer_commands(events):
    """Sequencer inputs from the core-side effects of the host frames."""
    commands = []
    for cycle, kind, args in events:
        if kind == "bank":
            bank, name, c, value = args
            if name in sequencer.BANKED:
                per_channel = sequencer.BANKED[name][1]
                commands.append((cycle, "write", (bank, name, value, c if per_channel else None)))
        elif kind == "table" and args[0] == "PRI":
            _, bank, index, value = args
            commands.append((cycle, "pri", (bank, index, value)))
        else:
            commands.append((cycle, kind, args))
    return commands


class Emulation:
    """Host port and register file, frame by frame, with the sequencer's answers fed back."""

    def __init__(self, plan, seq=None, effect=EFFECT_NOMINAL, core_reset=None):
        self.plan = plan
        self.seq = seq
        self.effect = effect
        self.core_reset = core_reset
        self.regfile = host.RegisterFile()
        for key, value in plan.reg_preload.items():
            for b in range(2):
                self.regfile.banks[b][regmap.addr(*key)] = value
        self.port = host.HostPort(self.regfile)
        self.core_events = []
        self.responses = []
        self.snapshots = []
        self.commit_records = []
        self._run()

    def _timeline(self):
        items = []
        for i, frame in enumerate(self.plan.frames):
            items.append((frame["tick"] + self.effect, 1, "frame", i))
        for f in self.plan.scn.faults_of("reset"):
            if f["domain"] == "ctrl":
                items.append((f["from"], 0, "ctrl_reset", f))
        if self.core_reset is not None:
            if self.core_reset.get("kind") == "reload":
                items.append((self.core_reset["from"], 0, "ctrl_reset", None))
            items.append((self.core_reset["from"], 0, "core_reset", None))
            items.append((self.core_reset["to"], 0, "core_back", None))
        if self.seq is not None:
            for record in self.seq.commits:
                if "ack" in record:
                    items.append((record["ack"], 0, "ack", record))
            for cycle in self.seq.done:
                items.append((cycle, 0, "done", cycle))
            for p in self.seq.pulses:
                items.append((p["cycle"], 0, "alloc", p))
            for cycle, slot in self.seq.releases:
                items.append((cycle, 0, "release", slot))
        return sorted(items, key=lambda x: (x[0], x[1]))

    def _run(self):
        rf = self.regfile
        slots = {}
        ctrl_run = 0
        for cycle, _, kind, item in self._timeline():
            self._advance(cycle)
            if kind == "ctrl_reset":
                self.port.lose_response()
                continue
            if kind == "core_reset":
                rf.reset()
                slots = {}
                self._used(slots)
                ctrl_run = 0
                continue
            if kind == "core_back":
                # the testbench restores the preloaded registers as at power-up
                for key, value in getattr(self.plan, "reg_reload", self.plan.reg_preload).items():
                    for b in range(2):
                        rf.banks[b][regmap.addr(*key)] = value
                continue
            if kind == "ack":
                rf.commit_answer(item["accepted"], item["entry"], item["reason"])
                continue
            if kind == "done":
                rf.commit_done(cycle)
                self._advance(cycle)
                continue
            if kind == "alloc":
                slots[item["slot"]] = item["banks"]
                self._used(slots)
                self.snapshots.append((item, [dict(rf.banks[0]), dict(rf.banks[1])], dict(rf.tables)))
                continue
            if kind == "release":
                slots.pop(item, None)
                self._used(slots)
                self._advance(cycle)
                continue
            frame = self.plan.frames[item]
            if self._ctrl_lost(frame):
                self.responses.append((1 << host.FRAME_BITS) - 1)
                continue
            rf.tick = cycle
            before_banks = [dict(rf.banks[0]), dict(rf.banks[1])]
            before_tables = dict(rf.tables)
            strobes_before = len(rf.strobes)
            live_before = dict(rf.live)
            mosi = frame_mosi(frame)
            miso = self.port.frame(mosi, frame["bits"], core_ready=self._core_ready(frame))
            self.responses.append(miso)
            # core-side effects of an accepted request
            for b in range(2):
                for a, value in rf.banks[b].items():
                    if before_banks[b][a] != value:
                        name, c = regmap.DECODE[a]
                        self.core_events.append((cycle, "bank", (b, name, c, value)))
            for key, value in rf.tables.items():
                if before_tables.get(key) != value:
                    tid, port = key
                    if tid == regmap.TABLES["PRI"]["id"]:
                        self.core_events.append((cycle, "table", ("PRI", port >> 6, port & 63, value)))
            for strobe in rf.strobes[strobes_before:]:
                if strobe == "COMMIT":
                    count, transition, groups = rf.commit_request()
                    self.core_events.append((cycle, "commit", (count, transition, groups)))
                    self.commit_records.append(dict(cycle=cycle, groups=groups))
                elif strobe == "START":
                    live = rf.live
                    epoch = ((live[regmap.addr("EPOCH_TIME_HI")] << 32) | live[regmap.addr("EPOCH_TIME_LO")],
                             live[regmap.addr("EPOCH_COUNT")], live[regmap.addr("EPOCH_INDEX")])
                    self.core_events.append((cycle, "start", epoch))
                elif strobe == "TIME_LOAD_ARM":
                    live = rf.live
                    value = (live[regmap.addr("TIME_LOAD_HI")] << 32) | live[regmap.addr("TIME_LOAD_LO")]
                    self.core_events.append((cycle, "time_load", value))
            run = rf.live[regmap.addr("CTRL")] & 1
            if run != ctrl_run or live_before[regmap.addr("CTRL")] != rf.live[regmap.addr("CTRL")]:
                self.core_events.append((cycle, "run", run))
                ctrl_run = run

    def _ctrl_lost(self, frame):
        """True for a frame that the port does not take because of a ctrl_clk reset.

        The port arms after it has seen chip select high on two ctrl_clk edges after the reset, so a
        frame that starts in the reset or within one ctrl_clk period after it is not taken.
        """
        start = frame["tick"]
        for f in self.plan.scn.faults_of("reset"):
            if f["domain"] != "ctrl":
                continue
            if f["from"] <= start <= f["to"] + CTRL_FIRST:
                frame["lost"] = True
                return True
            if start < f["from"] < start + EFFECT_MAX:
                raise ScenarioError(f"{self.plan.scn.name}: the host frame at tick {start} or its answer is "
                                    f"in flight at the ctrl_clk reset at tick {f['from']}")
            if f["to"] + CTRL_FIRST < start < f["to"] + CTRL_SERVE:
                raise ScenarioError(f"{self.plan.scn.name}: the host frame at tick {start} starts "
                                    f"{start - f['to']} ticks after the ctrl_clk reset ends, so it may or may "
                                    "not be served")
        return False

    def _core_ready(self, frame):
        """Whether the port sees the core ready when it decides on the frame."""
        if self.core_reset is None:
            return True
        down, back = self.core_reset["from"], self.core_reset["to"] + READY_DELAY
        first, last = frame["tick"] + DECIDE[0], frame["tick"] + DECIDE[1]
        if frame["tick"] + EFFECT_MAX < down or first >= back + READY_SYNC:
            return True
        if first >= down + READY_SYNC and last < back:
            return False
        raise ScenarioError(f"{self.plan.scn.name}: whether the host frame at tick {frame['tick']} reaches the "
                            f"core depends on when it crosses against the core reset from {down} to "
                            f"{self.core_reset['to']}; move the frame")
    def _advance(self, cycle):
        """Refills up to cycle, with their copies as core-side bank writes at their start."""
        rf = self.regfile
        done = len(rf.refills)
        rf.advance(cycle)
        for start, _, _, changes in rf.refills[done:]:
            for bank, a, value in changes:
                name, c = regmap.DECODE[a]
                self.core_events.append((start, "bank", (bank, name, c, value)))

    def _used(self, slots):
        used = [0, 0]
        for banks in slots.values():
            for g in range(7):
                used[(banks >> g) & 1] |= 1 << g
        self.regfile.bank_used = used


def frame_mosi(frame):
    op = {"write": host.OP_WRITE, "read": host.OP_READ, "nop": host.OP_NOP}[frame["op"]]
    word = host.pack(op, frame["addr"], frame["value"])
    if frame.get("crc") == "bad":
        word ^= 1
    return word


def run_sequencer(plan, scn, effect, seq=None):
    emulation = Emulation(plan, seq, effect)
    commands = sequencer_commands(emulation.core_events)
    ref_edges = reference_edges(scn, plan.end)
    result = sequencer.simulate(commands, plan.end, ref_edges=ref_edges, pps_edges=scn.pps,
                                banks=_sequencer_banks(plan), restart=scn.counter_zero)
    return emulation, result


def reference_edges(scn, cycles):
    lost = [(f["from"], f["to"]) for f in scn.faults_of("ref_loss")]
    return [e for e in range(0, cycles, 12) if not any(lo <= e < hi for lo, hi in lost)]


def schedule_signature(result):
    return ([(p["k"], p["time"], p["index"], p["banks"], p["slot"]) for p in result.pulses],
            [(c.get("accepted"), c.get("reason")) for c in result.commits])


# PULSES

class Pulse:
    """One scheduled pulse with the register and table values of its own banks."""

    def __init__(self, record, bank_regs, tables):
        self.record = record
        self.k = record["k"]
        self.time = record["time"]
        self.index = record["index"]
        self.pri = record["pri"]
        self.banks = record["banks"]
        self.slot = record["slot"]
        self.prm = {}
        for name in banked_names():
            reg = regmap.REGS[name]
            bank = (self.banks >> reg["group"]) & 1
            for c in range(reg["count"]):
                value = bank_regs[bank][regmap.addr(name, c)]
                self.prm[(name, c)] = value
                if reg["count"] == 1:
                    self.prm[name] = value
        self.tables = {}
        for table, group in GROUP_OF_TABLE.items():
            bank = (self.banks >> group) & 1
            for c in range(regmap.TABLES[table]["count"]):
                self.tables[(table, c)] = tables[(table, c)][bank]
        self.replica = [self.tables[("REPLICA", c)] for c in range(NCHAN)]
        self.weights = [self.tables[("WEIGHT", c)] for c in range(NCHAN)]
        start = self.time // 2
        self.tx = dict(start=start, len=self.prm["TX_LEN"], slot=self.slot, banks=self.banks)
        self.rx = []
        for c in range(NCHAN):
            if (self.prm["CHAN_EN"] >> c) & 1:
                m = start + self.prm["RANGE_DELAY"] + self.prm[("WIN_DELAY", c)]
                self.rx.append(dict(start=m, len=self.prm[("WIN_LEN", c)], slot=self.slot, banks=self.banks))
            else:
                self.rx.append(None)
        enabled = [c for c in range(NCHAN) if self.rx[c] is not None]
        if enabled:
            self.ustart = min(self.rx[c]["start"] + self.prm[("INT_DELAY", c)] for c in enabled)
            self.uend = max(self.rx[c]["start"] + self.prm[("INT_DELAY", c)] + self.rx[c]["len"] for c in enabled)
        else:
            self.ustart = self.uend = None


# CHANNEL CHAIN

def ddc_config(pulse, c):
    ftw = pulse.prm[("FTW", c)]
    half = (pulse.prm["HALF"] >> c) & 1
    coef = list(pulse.tables[("HB", c)])
    return {"ftw": [ftw, ftw], "half": [half, half], "coef": [coef, coef]}


def calib_config(pulse, c):
    word = ((pulse.prm[("TONE_REF_I", c)] & 0xFFFF) << 16) | (pulse.prm[("TONE_REF_Q", c)] & 0xFFFF)
    both = lambda v: [v, v]
    return {"TONE_FTW": both(pulse.prm[("TONE_FTW", c)]), "TONE_LEN": both(pulse.prm[("TONE_LEN", c)]),
            "TONE_REF": both(word), "REPLICA_LEN": both(pulse.prm["REPLICA_LEN"]),
            "replica": both(pulse.replica[c])}


class Channel:
    """Samples and unit results of one channel over the run."""

    def __init__(self, c, x, lost, fco):
        self.c = c
        self.x = x
        self.ok = ~(lost | fco)
        self.lost = lost
        self.fco = fco
        self.y = {}            # m -> (i, q, ok)
        self.yf = {}           # m -> complex, double precision
        self.rx = {}           # k -> calib rx record
        self.tx = {}           # k -> calib tx record
        self.rxf = {}
        self.corr = {}         # k -> (tick, slot, g_i, g_q)
        self.lost_m = set()
        self.fco_m = set()


def run_ddc_event(channel, pulse, start, length, double):
    c = channel.c
    cfg = ddc_config(pulse, c)
    lo = 2 * start - ddc.SPAN - 2
    hi = 2 * (start + length) + 2
    if lo < 0 or hi > len(channel.x):
        raise ScenarioError(f"channel {c} event at sample {start} runs outside the simulated ticks")
    x = channel.x[lo:hi]
    banks = np.zeros(hi - lo, dtype=np.int64)
    m, y_i, y_q, y_ok = ddc.ddc(x, lo, cfg, banks, x_ok=channel.ok[lo:hi])
    for j, mm in enumerate(m):
        if start <= mm < start + length:
            channel.y[int(mm)] = (int(y_i[j]), int(y_q[j]), bool(y_ok[j]))
            span = slice(2 * mm - ddc.SPAN - lo, 2 * mm + 2 - lo)
            if channel.lost[lo:hi][span].any():
                channel.lost_m.add(int(mm))
            if channel.fco[lo:hi][span].any():
                channel.fco_m.add(int(mm))
    if double:
        mf, f_i, f_q = ddc.ddc_float(x, lo, cfg, banks)
        for j, mm in enumerate(mf):
            if start <= mm < start + length:
                channel.yf[int(mm)] = complex(f_i[j], f_q[j])


def _stream(channel, lo, hi):
    count = hi - lo
    y_i = np.zeros(count, dtype=np.int64)
    y_q = np.zeros(count, dtype=np.int64)
    ok = np.ones(count, dtype=bool)
    for m in range(lo, hi):
        if m in channel.y:
            y_i[m - lo], y_q[m - lo], ok[m - lo] = channel.y[m]
    return y_i, y_q, ok


def run_channel(channel, pulses, double=False):
    c = channel.c
    for pulse in pulses:
        run_ddc_event(channel, pulse, pulse.tx["start"], pulse.tx["len"], double)
        if pulse.rx[c] is not None:
            run_ddc_event(channel, pulse, pulse.rx[c]["start"], pulse.rx[c]["len"], double)

    # CALIBRATION
    for pulse in pulses:
        cfg = calib_config(pulse, c)
        rx = [pulse.rx[c]] if pulse.rx[c] is not None else []
        spans = [(pulse.tx["start"], pulse.tx["start"] + pulse.tx["len"])]
        spans += [(ev["start"], ev["start"] + ev["len"]) for ev in rx]
        lo = min(s for s, _ in spans)
        hi = max(e for _, e in spans)
        y_i, y_q, ok = _stream(channel, lo, hi)
        result = calib.calib(y_i, y_q, lo, rx, [pulse.tx], cfg, ok=ok)
        channel.tx[pulse.k] = result["tx"][0]
        if rx:
            record = result["rx"][0]
            channel.rx[pulse.k] = record
            tone_len = min(pulse.prm[("TONE_LEN", c)], rx[0]["len"])
            tick = 2 * (rx[0]["start"] + tone_len) + CORR_DELAY
            channel.corr[pulse.k] = (tick, pulse.slot, record["corr"][0], record["corr"][1])
            if double:
                yf = {m: channel.yf.get(m, 0j) for m in range(lo, hi)}
                fi = np.array([yf[m].real for m in range(lo, hi)])
                fq = np.array([yf[m].imag for m in range(lo, hi)])
                channel.rxf[pulse.k] = calib.calib_float(fi, fq, lo, rx, [], cfg)["rx"][0]


def align_line(channel, pulse, all_tx, double=False, upsets=()):
    """Aligned samples of one channel over its own line, or None for a disabled channel.

    upsets: (u, bit) of the echo-buffer words of this channel flipped before their read.
    """
    c = channel.c
    rx = pulse.rx[c]
    if rx is None:
        return None
    prm = {"int_delay": [pulse.prm[("INT_DELAY", c)]] * 2, "frac_sel": [pulse.prm[("FRAC_SEL", c)]] * 2}
    codes = aligner.table_codes(pulse.tables[("FRAC", c)])
    near = [t for t in all_tx if t["start"] < rx["start"] + rx["len"] + 64 and t["start"] + t["len"] + 64 > rx["start"]]
    corr = [channel.corr[pulse.k]] if pulse.k in channel.corr else []
    out = aligner.aligner(channel.y, [rx], near, corr, prm, codes, pulse.ustart, pulse.uend - pulse.ustart,
                          upsets=[(u, bit) for u, bit in upsets if pulse.ustart - 8 <= u < pulse.uend + 8])
    if double:
        g = channel.rxf[pulse.k]["corr"] if pulse.k in channel.rxf else 1.0
        sets = [[v / 2.0 ** aligner.FIR_SHIFT for v in pulse.tables[("FRAC", c)][pulse.prm[("FRAC_SEL", c)]]]] * 2
        yf = {m: channel.yf.get(m, 0j) for m in range(rx["start"] - 8, rx["start"] + rx["len"] + 8)}
        out["float"] = aligner.aligner_float(yf, [(rx["start"], rx["len"], 0)], [prm["int_delay"][0]] * 2,
                                             sets, [g], pulse.ustart, pulse.uend - pulse.ustart)
    return out


# WEIGHTED SUM (stand-in)

def weighted_sum(pulse, aligned, double=False):
    """Composite samples of a line: per position (i, q, flag, contributing channel mask)."""
    step = pulse.prm["WEIGHT_STEP"]
    shift = pulse.prm["SUM_SHIFT"] + WEIGHT_SHIFT
    count = pulse.uend - pulse.ustart
    out_i = np.zeros(count, dtype=np.int64)
    out_q = np.zeros(count, dtype=np.int64)
    flag = np.zeros(count, dtype=bool)
    out_f = np.zeros(count, dtype=complex)
    for c, a in enumerate(aligned):
        if a is None:
            continue
        index = np.minimum(np.arange(count) >> step, 1023)
        w = np.array(pulse.weights[c], dtype=np.int64)[index]
        a_in = np.array(a["in"], dtype=bool)
        a_i = np.where(a_in, np.array(a["i"], dtype=np.int64), 0)
        a_q = np.where(a_in, np.array(a["q"], dtype=np.int64), 0)
        out_i += a_i * w[:, 0] - a_q * w[:, 1]
        out_q += a_i * w[:, 1] + a_q * w[:, 0]
        flag |= a_in & np.array(a["flag"], dtype=bool)
        if double and "float" in a:
            out_f += a["float"] * (w[:, 0] + 1j * w[:, 1]) / 2.0 ** WEIGHT_SHIFT
    rnd = 1 << (shift - 1)
    s_i = np.clip((out_i + rnd) >> shift, -32768, 32767)
    s_q = np.clip((out_q + rnd) >> shift, -32768, 32767)
    return s_i, s_q, flag, out_f / 2.0 ** pulse.prm["SUM_SHIFT"]


# LINK WORDS

def link_word(kind, payload, stream=0, first=False, last=False, flag=False):
    word = (kind << 38) | (stream << 37) | (int(first) << 36) | (int(last) << 35) | (int(flag) << 34)
    word |= payload & MASK32
    p33 = bin(payload >> 16 & 0xFFFF).count("1") & 1
    p32 = (bin(word >> 34 & 0x3F).count("1") + bin(payload & 0xFFFF).count("1")) & 1
    return word | (p33 << 33) | (p32 << 32)


def word_mask(payload_mask, flag_known=True):
    """Compare mask; a parity bit is compared only when every bit it covers is."""
    mask = (0x3F << 34) | (payload_mask & MASK32)
    if not flag_known:
        mask &= ~(1 << 34)
    if (payload_mask >> 16) & 0xFFFF == 0xFFFF:
        mask |= 1 << 33
    if payload_mask & 0xFFFF == 0xFFFF and flag_known:
        mask |= 1 << 32
    return mask


class Result:
    def __init__(self):
        self.link = []         # (word, mask, note)
        self.lines = []
        self.trm = []
        self.tlm = []


def lost_intervals(scn):
    """Clock stops and ADC-domain resets, each as {channel, from, to}."""
    out = [dict(f, kind="clock_stop") for f in scn.faults_of("clock_stop")]
    for f in scn.faults_of("reset"):
        if f["domain"].startswith("adc"):
            out.append(dict(channel=int(f["domain"][3]), kind="reset", **{"from": f["from"], "to": f["to"]}))
    return out


# FAULT BOUNDS
# Where the RTL's outcome depends on timing the model does not follow (when a restart completes,
# the phase of the holdover switch), the model runs twice: once with the fewest samples flagged that
# the capture section allows, once with the most. Link words that differ between the two runs are
# not compared, and everything else is compared exactly.
LOST_DETECT = 64           # ticks from a clock stop until the loss is certainly declared
REJOIN_MAX = _capture.REJOIN_MAX if _capture else 4096   # ticks until a restarted channel is good again
STOP_EARLY = 8             # samples before a clock stop or reset that may already be dropped
TRAIN_MIN = 64             # ticks after an ADC-domain reset before training can end: load and two taps
SETTLE = 480               # adc_sclk cycles of clk_unsettled after each reference switch
SWITCH_DOUBT = 8           # ticks of doubt on when a switch stops the channels
LOSS_SWITCH = 32           # ticks from the last reference edge to the switch to holdover
RETURN_SWITCH = 16 * 12 + 4   # ticks from the first returning edge to the start of the walk
WALK_COHERENT = 3 * 12     # walk of a holdover channel without drift: two aligned edges and count 8
WALK_DRIFT = 8 * SETTLE    # bound on the walk when the holdover channel drifts
HOLD_CHAN = 2


def _reference_switches(scn):
    """Ticks at which the channels stop for clock settling, each with the longest hold after it."""
    out = []
    for f in scn.faults_of("ref_loss"):
        if f["to"] - f["from"] < 100:
            raise ScenarioError(f"{scn.name}: a reference loss shorter than 100 ticks may or may not switch "
                                "to holdover; the model cannot tell")
        for stop in scn.faults_of("clock_stop"):
            if stop["channel"] == HOLD_CHAN and stop["from"] < f["to"] + 4000 and f["from"] < stop["to"]:
                raise ScenarioError(f"{scn.name}: ADC {HOLD_CHAN} clock stop during a reference loss; holdover "
                                    "without its source is not modelled")
        last_edge = (f["from"] - 1) // 12 * 12
        first_edge = -(-f["to"] // 12) * 12
        walk = WALK_DRIFT if scn.drift_ppm[HOLD_CHAN] else WALK_COHERENT
        out.append((last_edge + LOSS_SWITCH, SETTLE))
        out.append((first_edge + RETURN_SWITCH, walk + SETTLE))
    return out


def fault_bounds(scn, count, most):
    """Flagged and FCO-flagged samples of each channel and the lost level intervals of the framer,
    for the fewest (most = False) or the most (most = True) flagged samples."""
    flagged = [np.zeros(count, dtype=bool) for _ in range(NCHAN)]
    fco = [np.zeros(count, dtype=bool) for _ in range(NCHAN)]
    lost_levels = []

    def mark(c, lo, hi):
        flagged[c][max(lo, 0):max(min(hi, count), 0)] = True

    for f in lost_intervals(scn):
        c = f["channel"]
        stop = f.get("kind") == "clock_stop"
        if most:
            mark(c, f["from"] - STOP_EARLY, f["to"] + REJOIN_MAX)
            lost_levels.append((c, f["from"], f["to"] + REJOIN_MAX))
        else:
            mark(c, f["from"], f["to"] + (0 if stop else TRAIN_MIN))
            if stop and f["to"] > f["from"] + LOST_DETECT:
                lost_levels.append((c, f["from"] + LOST_DETECT, f["to"]))
    for f in scn.faults_of("fco_error"):
        c = f["channel"]
        fco[c][f["index"]:f["index"] + 1] = True
        mark(c, f["index"], f["index"] + (REJOIN_MAX if most else 1))
    for start, hold in _reference_switches(scn):
        for c in range(NCHAN):
            if most:
                mark(c, start - SWITCH_DOUBT, start + hold + REJOIN_MAX)
            else:
                mark(c, start + SWITCH_DOUBT, start + SETTLE)
    return flagged, fco, lost_levels


def simulate(scn, double=False):
    """Run the slice over the scenario; returns Result with pulses, link words, pins and host answers."""
    core = [f for f in scn.faults_of("reset") if f["domain"] == "core"]
    if core:
        return core_reset_run(scn, core, double)
    if scn.faults_of("reload"):
        return reload_run(scn, scn.faults_of("reload"), double)
    return _simulate(scn, double)


def _simulate(scn, double):
    plan = Plan(scn)
    for c in range(NCHAN):
        reason = _capture.drift_check(scn.phase_ns[c], scn.drift_ppm[c], plan.end)
        if reason:
            raise ScenarioError(f"{scn.name}.phase_ns[{c}]: {reason}")

    # SCHEDULE
    emulation, seq = run_sequencer(plan, scn, EFFECT_MIN)
    for _ in range(3):
        again = Emulation(plan, seq, EFFECT_MIN)
        if again.core_events == emulation.core_events:
            break
        emulation, seq = run_sequencer(plan, scn, EFFECT_MIN, seq)
    emulation = again
    _, other = run_sequencer(plan, scn, EFFECT_MAX, seq)
    if schedule_signature(other) != schedule_signature(seq):
        raise ScenarioError(f"{scn.name}: the schedule depends on when a host frame crosses to the core "
                            f"({EFFECT_MIN} to {EFFECT_MAX} ticks after its start); move the frames")
    for record, expect in zip(seq.commits[1:], scn.commits):
        outcome = "accepted" if record.get("accepted") else ("late" if record.get("reason") == sequencer.R_LATE else "refused")
        if "ack" not in record or outcome != expect["expect"]:
            raise ScenarioError(f"{scn.name}: commit at pulse {expect['count']} was {outcome}, scenario expects "
                                f"{expect['expect']} (reason {sequencer.REASONS.get(record.get('reason'), '?')})")
    _check_refills(scn, plan, emulation)
    # The channels take a pulse's counter time as its sample index. After a reset that does not end
    # on tick 0 the counter lags the tick until a host load sets it.
    for p in seq.pulses:
        if scn.counter_zero and seq.ticks[p["cycle"]] != p["cycle"]:
            raise ScenarioError(f"{scn.name}: the counter reads {seq.ticks[p['cycle']]} at tick {p['cycle']}, where "
                                f"pulse {p['k']} is allocated; after a reset that does not end on tick 0 the host "
                                "must load the time at a 1PPS before the schedule starts")
    if seq.commits and not seq.commits[0].get("accepted"):
        raise ScenarioError(f"{scn.name}: the first configuration was refused by the commit check "
                            f"({sequencer.REASONS.get(seq.commits[0].get('reason'), '?')}, entry {seq.commits[0].get('entry')})")

    pulses = []
    for record, bank_regs, _ in emulation.snapshots:
        pulse = Pulse(record, bank_regs, plan.tables)
        if pulse.ustart is not None:
            pulses.append(pulse)

    # CHANNELS AND LINES
    total = plan.end + 64
    result = Result()
    result.plan, result.seq, result.emulation = plan, seq, emulation
    result.pulses = pulses
    channels, lines, words, result.word_cycles = _data_path(scn, seq, pulses, fault_bounds(scn, total, most=False),
                                                            total, double)
    result.channels, result.lines = channels, lines
    most = fault_bounds(scn, total, most=True)
    if _bounds_differ(most, fault_bounds(scn, total, most=False)):
        result.channels_most, _, words_most, _ = _data_path(scn, seq, pulses, most, total, False)
        masks = compare_masks(scn, words, words_most)
    else:
        result.channels_most = channels
        masks = [word_mask(MASK32)] * len(words)
    result.link = [(w, m, "") for w, m in zip(words, masks)]
    _trm(result, seq, pulses)
    origin = scn.counter_zero
    result.counts = [(0, NEVER, 0, Counts(scn, seq, plan.frames, result.link, origin))]
    _responses(result, plan, emulation, seq, channels, pulses)
    return result


# CORE RESET
# After a core reset the slice is the slice after power-up, with the time counter started at the
# end of the reset and the tables kept. The scenario therefore runs twice: up to the reset in ticks,
# and after it in counter ticks on the ADC samples from the end of the reset on. Only the lines whose
# words have all left before the reset remain. One host port serves the frames of both runs, with
# its register file reset at the start of the reset.
TRM_DOUBT = 1              # ticks at the start of a core reset in which the TRM pins are not compared


class _Record:
    pass


def _host_entries(entries, lo, hi, offset=0):
    out = []
    for h in entries:
        if lo <= h["at_tick"] < hi:
            out.append(dict(h, at_tick=h["at_tick"] - offset))
    return out


def _words_before(one, down, name, event):
    """Link words of the run before a reset that leave ahead of it, and the line headers among them."""
    keep = 0
    while keep < len(one.word_cycles) and one.word_cycles[keep] < down - LINK_MARGIN:
        keep += 1
    if keep < len(one.word_cycles) and one.word_cycles[keep] < down:
        raise ScenarioError(f"{name}: a link word leaves within {LINK_MARGIN} ticks of the {event}")
    if keep and one.link[keep - 1][0] >> 38 == framer.TYPE_SAMPLE:
        raise ScenarioError(f"{name}: the {event} stops a line's samples on the link; the model does not "
                            "follow where the framer stops")
    headers = sum(1 for word, _, _ in one.link[:keep] if word >> 38 == framer.TYPE_TRAILER and (word >> 35) & 1)
    return keep, headers


def core_reset_run(scn, faults, double):
    name = scn.name
    fault = faults[0]
    down, back = fault["from"], fault["to"]
    if len(faults) > 1 or len(scn.faults) > 1:
        raise ScenarioError(f"{name}: a core reset is modelled alone, without another reset or fault")
    if back % 12:
        raise ScenarioError(f"{name}: the core reset must end on a reference edge (a multiple of 12 ticks)")
    if scn.commits or any(scn.drift_ppm) or scn.pps or any(h["op"] == "time_load" for h in scn.host):
        raise ScenarioError(f"{name}: commits, drift, 1PPS and time loads are not modelled with a core reset")

    # TWO RUNS
    first_after = back + READY_DELAY + READY_SYNC - DECIDE[0]
    before = copy.copy(scn)
    before.faults, before.readout, before.ticks = [], False, down
    before.host = _host_entries(scn.host, 0, down - EFFECT_MAX)
    after = copy.copy(scn)
    after.faults, after.ticks, after.counter_zero = [], scn.ticks - back, 0
    after.epoch_time, after.setup_tick = fault["start"], fault["setup"] - back
    after.host = _host_entries(scn.host, first_after, scn.ticks, back)
    if fault["setup"] < first_after:
        raise ScenarioError(f"{name}: the setup after the core reset starts before tick {first_after}, "
                            "the first frame certain to reach the core")
    one = _simulate(before, double)
    two = _simulate(after, double)

    # LINK WORDS
    keep, headers = _words_before(one, down, name, "core reset")

    # HOST FRAMES THROUGH ONE PORT
    plan = _Record()
    plan.scn, plan.tables, plan.reg_preload = scn, one.plan.tables, one.plan.reg_preload
    plan.end = back + two.plan.end
    frames = [dict(f) for f in one.plan.frames if f["source"] != "stop"]
    frames += [dict(f, tick=f["tick"] + back) for f in two.plan.frames]
    for h in _host_entries(scn.host, down - EFFECT_MAX, first_after):
        frame = dict(h, source="host", tick=h["at_tick"])
        del frame["at_tick"]
        frames.append(frame)
    frames.sort(key=lambda f: f["tick"])
    for a, b in zip(frames, frames[1:]):
        if b["tick"] - a["tick"] < FRAME_TICKS + FRAME_GAP:
            raise ScenarioError(f"{name}: host frames at ticks {a['tick']} and {b['tick']} are closer than "
                                f"{FRAME_TICKS + FRAME_GAP} ticks")
    plan.frames = frames
    seq = _Record()
    seq.commits = [c for c in one.seq.commits if c.get("ack", down) < down]
    seq.commits += [dict(c, ack=c["ack"] + back) if "ack" in c else c for c in two.seq.commits]
    seq.done = [c for c in one.seq.done if c < down] + [c + back for c in two.seq.done]
    seq.pulses = [p for p in one.seq.pulses if p["cycle"] < down]
    seq.pulses += [dict(p, cycle=p["cycle"] + back) for p in two.seq.pulses]
    seq.releases = [(c, s) for c, s in one.seq.releases if c < down]
    seq.releases += [(c + back, s) for c, s in two.seq.releases]
    emulation = Emulation(plan, seq, EFFECT_MIN, core_reset=fault)
    early = [e for e in emulation.core_events if e[0] < down]
    late = [(e[0] - back,) + e[1:] for e in emulation.core_events if e[0] >= back]
    if early != [e for e in one.emulation.core_events if e[0] < down] or late != two.emulation.core_events:
        raise ScenarioError(f"{name}: the host frames around the core reset change what the core receives")

    # RESULT
    result = Result()
    result.plan, result.emulation = plan, emulation
    result.seq = _Record()
    result.seq.ticks = one.seq.ticks[:down] + [0] * (back - down) + two.seq.ticks
    result.pulses = [line["pulse"] for line in one.lines[:headers]] + two.pulses
    result.lines = one.lines[:headers] + two.lines
    result.link = one.link[:keep] + two.link
    result.channels = []
    for c in range(NCHAN):
        channel = _Record()
        channel.c = c
        channel.x = np.concatenate([one.channels[c].x[:back], two.channels[c].x])
        if len(one.channels[c].x) < back:
            raise ScenarioError(f"{name}: the run before the core reset is shorter than the reset")
        result.channels.append(channel)
    full = (1 << 32) - 1
    rows = [row for row in one.trm if row[0] < down] + [(down, 0, 0), (down + TRM_DOUBT, 0, full)]
    for tick, value, mask in two.trm:
        if tick + back <= rows[-1][0]:
            rows[-1] = (rows[-1][0], value, mask)
        else:
            rows.append((tick + back, value, mask))
    result.trm = [row for i, row in enumerate(rows) if i == 0 or rows[i - 1][1:] != row[1:]]
    result.channels_most = two.channels_most
    result.counts = [(0, down, 0, one.counts[0][3]), (back, NEVER, back, two.counts[0][3])]
    _responses(result, plan, emulation, two.seq, two.channels, two.pulses)
    result.channels_most = None
    result.core_runs = (one, two, keep, headers)
    return result


def _frame_group(frame):
    """Group of a banked register or table that a frame reaches, else None."""
    decoded = regmap.decode(frame["addr"])
    if decoded is None or frame["op"] not in ("read", "write"):
        return None
    if decoded[0] == "table":
        table = regmap.TABLES[decoded[1]]
        return table["group"] if table["banked"] else None
    reg = regmap.REGS[decoded[1]]
    return reg["group"] if reg["kind"] == "BANK" else None


def _effect_window(frame):
    return frame["tick"] + EFFECT_MIN - REFILL_MARGIN, frame["tick"] + EFFECT_MAX + REFILL_MARGIN


def _check_refills(scn, plan, emulation):
    """Refuse a scenario whose answers depend on where a host frame falls against a refill."""
    for i, frame in enumerate(plan.frames):
        if frame.get("crc") == "bad" or frame["bits"] != 72:
            continue
        write = frame["op"] == "write"
        carried = i + 1 < len(emulation.responses) and not plan.frames[i + 1].get("lost")
        if write and frame["source"] in ("setup", "commit") and carried:
            if (emulation.responses[i + 1] >> 64) & host.ST_REFUSED:
                raise ScenarioError(f"{scn.name}: the {frame['source']} write to 0x{frame['addr']:04x} at tick "
                                    f"{frame['tick']} is refused; give the banks time to be released and refilled")
        group = _frame_group(frame)
        if group is None:
            continue
        lo, hi = _effect_window(frame)
        for start, end, g, _ in emulation.regfile.refills:
            if g != group or hi < start or lo > end:
                continue
            if write and start + 2 * REFILL_MARGIN <= lo and hi <= end - 2 * REFILL_MARGIN:
                continue
            raise ScenarioError(f"{scn.name}: the host frame at tick {frame['tick']} meets the refill of group "
                                f"{group} (ticks {start} to {end}); move the frame")


# RELOAD
# A reload resets every domain through rst_n. The host then loads the time counter at a 1PPS with
# the tick of that 1PPS, restores its tables and registers with the epoch of the last commit, and
# starts the schedule. The run after the reload counts ticks from power-up with the counter at zero
# where the reset ends, so after the load counter and tick agree again and the ADC samples are those
# of the run without the reload. That run is also simulated, and its pulses from the START frame on
# are the reference that the testbench compares the resumed pulses with. A reference loss is taken
# only after the host has started again, so the run before the reload does not see it.
RELOAD_QUIET = FRAME_TICKS + EFFECT_MAX + 1000     # ticks before a reload kept free of host frames
RELOAD_SETUP = 1200                                # ticks from the end of the reset to the first frame
RELOAD_FAULTS = ("reload", "echo_upset", "ref_loss")


def reload_mark(pps):
    """Mark that a 1PPS edge at this tick loads on: it may come 3 ticks early or 8 late."""
    return (pps + 3) // 12 * 12


def tx_rises(trm):
    """Ticks at which a transmit gate pin rises."""
    out, previous = [], 0
    for tick, value, _ in trm:
        gate = (value >> 28) & 0xF
        if gate and not previous:
            out.append(tick)
        previous = gate
    return out


def reload_run(scn, faults, double):
    name = scn.name
    fault = faults[0]
    down, back, setup, pps = fault["from"], fault["to"], fault["setup"], fault["pps"]
    if len(faults) > 1 or any(f["kind"] not in RELOAD_FAULTS for f in scn.faults):
        raise ScenarioError(f"{name}: a reload is modelled with echo-buffer upsets and reference losses only, "
                            "one reload a run")
    reset_end_rule(f"{name}: reload", back)
    if setup < back + RELOAD_SETUP:
        raise ScenarioError(f"{name}: the host starts {setup - back} ticks after the reload, less than {RELOAD_SETUP}")
    if any(scn.drift_ppm) or any(p >= down for p in scn.pps):
        raise ScenarioError(f"{name}: drift and a 1PPS after the reload are not modelled with it")
    if any(c["expect"] != "accepted" for c in scn.commits):
        raise ScenarioError(f"{name}: every commit before a reload must be accepted")
    for h in scn.host:
        if down - RELOAD_QUIET <= h["at_tick"] < setup + 3 * FRAME_PITCH:
            raise ScenarioError(f"{name}: host frame at tick {h['at_tick']} too close to the reload")

    # REFERENCE RUN WITHOUT THE RELOAD
    plain = copy.copy(scn)
    plain.faults = [f for f in scn.faults if f["kind"] != "reload"]
    reference = _simulate(plain, False)

    # BEFORE THE RELOAD
    before = copy.copy(scn)
    before.faults = [f for f in plain.faults if f["kind"] != "ref_loss"]
    before.readout, before.ticks = False, down
    before.host = _host_entries(scn.host, 0, down)
    one = _simulate(before, double)
    if len(one.seq.done) != len(scn.commits) + 1 or any(c >= down for c in one.seq.done):
        raise ScenarioError(f"{name}: a commit is still pending at the reload")
    for f in one.plan.frames:
        if f["source"] != "stop" and f["tick"] >= down - RELOAD_QUIET:
            raise ScenarioError(f"{name}: the {f['source']} frame at tick {f['tick']} is too close to the reload")

    # AFTER THE RELOAD
    # The host reads the last epoch before the reload and writes it back.
    epoch = one.seq.epoch
    after = copy.copy(scn)
    after.faults = plain.faults
    after.configs, after.commits = [scn.configs[-1]], []
    after.epoch_time, after.epoch_count, after.epoch_index = epoch
    after.setup_tick = setup + 3 * FRAME_PITCH
    after.host = [dict(at_tick=setup, op="time_load", value=reload_mark(pps), crc="good", bits=72)]
    after.host += _host_entries(scn.host, setup, scn.ticks)
    after.pps = [pps]
    after.counter_zero = back
    two = _simulate(after, double)
    loaded = pps + 24
    if two.seq.ticks[loaded] == loaded - back:
        raise ScenarioError(f"{name}: the time load was not armed at the 1PPS of tick {pps}")
    starts = [e[0] for e in two.emulation.core_events if e[1] == "start"]
    if len(starts) != 1 or starts[0] <= loaded:
        raise ScenarioError(f"{name}: START must reach the core after the time load at tick {pps}")
    if any(f["from"] <= starts[0] + EFFECT_MAX for f in scn.faults_of("ref_loss")):
        raise ScenarioError(f"{name}: a reference loss must start after the host has started again")

    # LINK WORDS
    keep, headers = _words_before(one, down, name, "reload")

    # HOST FRAMES THROUGH ONE PORT
    plan = _Record()
    plan.scn, plan.tables, plan.reg_preload = scn, one.plan.tables, one.plan.reg_preload
    plan.reload_tables, plan.reg_reload = two.plan.tables, two.plan.reg_preload
    plan.end = two.plan.end
    plan.frames = [dict(f) for f in one.plan.frames if f["source"] != "stop"]
    plan.frames += [dict(f) for f in two.plan.frames]
    plan.frames.sort(key=lambda f: f["tick"])
    seq = _Record()
    seq.commits = [c for c in one.seq.commits if c.get("ack", down) < down] + two.seq.commits
    seq.done = [c for c in one.seq.done if c < down] + two.seq.done
    seq.pulses = [p for p in one.seq.pulses if p["cycle"] < down] + two.seq.pulses
    seq.releases = [(c, s) for c, s in one.seq.releases if c < down] + two.seq.releases
    reload = dict(kind="reload", **{"from": down, "to": back})
    emulation = Emulation(plan, seq, EFFECT_MIN, core_reset=reload)
    early = [e for e in emulation.core_events if e[0] < down]
    late = [e for e in emulation.core_events if e[0] >= back]
    if early != [e for e in one.emulation.core_events if e[0] < down] or late != two.emulation.core_events:
        raise ScenarioError(f"{name}: the host frames around the reload change what the core receives")

    # RESULT
    result = Result()
    result.plan, result.emulation = plan, emulation
    result.seq = _Record()
    result.seq.ticks = one.seq.ticks[:down] + [0] * (back - down) + two.seq.ticks[back:]
    result.pulses = [line["pulse"] for line in one.lines[:headers]] + two.pulses
    result.lines = one.lines[:headers] + two.lines
    result.link = one.link[:keep] + two.link
    # The stimulus depends on the pulses (transmit pulse, calibration tone), so the pins carry each
    # run's own samples on its side of the reload.
    result.channels = []
    for c in range(NCHAN):
        channel = _Record()
        channel.c = c
        channel.x = np.concatenate([one.channels[c].x[:back], two.channels[c].x[back:]])
        result.channels.append(channel)
    full = (1 << 32) - 1
    rows = [row for row in one.trm if row[0] < down] + [(down, 0, 0), (down + TRM_DOUBT, 0, full)]
    rows += [row for row in two.trm if row[0] > down + TRM_DOUBT]
    result.trm = [row for i, row in enumerate(rows) if i == 0 or rows[i - 1][1:] != row[1:]]
    result.channels_most = two.channels_most
    result.counts = [(0, down, 0, one.counts[0][3]), (back, NEVER, 0, two.counts[0][3])]
    _responses(result, plan, emulation, two.seq, two.channels, two.pulses)
    result.channels_most = None

    # REFERENCE FOR THE RESUMED PULSES
    # No pulse of the run without the reload may fall where the sequencer is still catching up, so
    # that every pulse from the START frame on must be resumed.
    start_frame = [f["tick"] for f in two.plan.frames if f["op"] == "write" and f["addr"] == regmap.addr("START")][0]
    stepped = sum(1 for p in reference.seq.pulses if epoch[1] <= p["k"] and p["time"] < start_frame)
    resume = start_frame + EFFECT_MAX + sequencer.LEAD + 10 * stepped + 100
    if any(start_frame <= p.time < resume for p in reference.pulses):
        raise ScenarioError(f"{name}: a pulse falls between the START frame and tick {resume}, where the "
                            "sequencer may still be catching up")
    result.reload_reference = dict(
        start=start_frame,
        tx=[t for t in tx_rises(reference.trm) if t >= start_frame],
        rx=[(c, p.rx[c]["start"]) for p in reference.pulses if p.time >= start_frame
            for c in range(NCHAN) if p.rx[c] is not None],
        lines=[(line["pulse"].k, 2 * line["pulse"].ustart) for line in reference.lines
               if line["pulse"].time >= start_frame])
    result.reload_runs = (one, two, reference, keep, headers)
    return result


def _bounds_differ(one, other):
    flagged, fco, lost = one
    flagged_o, fco_o, lost_o = other
    return (lost != lost_o or any((a != b).any() for a, b in zip(flagged, flagged_o))
            or any((a != b).any() for a, b in zip(fco, fco_o)))


def _data_path(scn, seq, pulses, bounds, total, double):
    """Channels, lines and framer words for one set of flagged samples."""
    flagged, fco, lost_levels = bounds
    channels = []
    for c in range(NCHAN):
        x = stimulus.adc_samples(scn, _PulseView(pulses), c, 0, total)
        x[flagged[c]] = 0
        ch = Channel(c, x, flagged[c], fco[c])
        run_channel(ch, pulses, double)
        channels.append(ch)
    all_tx = [p.tx for p in pulses]
    lines, framer_lines = [], []
    for pulse in pulses:
        aligned = [align_line(ch, pulse, all_tx, double, [(f["u"], f["bit"]) for f in scn.faults_of("echo_upset")
                                                           if f["channel"] == ch.c]) for ch in channels]
        s_i, s_q, s_flag, s_float = weighted_sum(pulse, aligned, double)
        line = dict(pulse=pulse, aligned=aligned, i=s_i, q=s_q, flag=s_flag, float=s_float)
        lines.append(line)
        framer_lines.append(_framer_line(line, channels))
    levels = framer_levels(scn, seq, pulses, lost_levels)
    schedule = framer.build_schedule(framer_lines, framer_params(pulses), levels)
    cycles = []
    words = framer.simulate(schedule, trace=cycles)
    return channels, lines, words, cycles


def compare_masks(scn, words, words_most):
    """Compare masks from the link words of the two fault bounds.

    Sample and result words that differ are not compared. In T0 and T1 only the differing flag bits
    are left out, because each flag can only rise with more flagged samples, and a channel's tone-low
    bit goes with its result words.
    """
    if len(words) != len(words_most):
        raise ScenarioError(f"{scn.name}: the number of link words depends on fault timing the model does "
                            "not follow")
    masks = []
    trailer = []
    index = 0
    for word, other in zip(words, words_most):
        kind = word >> 38
        if kind != other >> 38 or (kind == framer.TYPE_HEADER and word != other):
            raise ScenarioError(f"{scn.name}: link word {index} depends on fault timing the model does not follow")
        if kind == framer.TYPE_SAMPLE:
            masks.append(word_mask(MASK32) if word == other else word_mask(0, flag_known=False))
        elif kind == framer.TYPE_TRAILER:
            trailer.append((word, other))
            masks.append(None)
            if (word >> 35) & 1:
                masks[len(masks) - len(trailer):] = _trailer_masks(trailer)
                trailer = []
        else:
            masks.append(word_mask(MASK32))
        index += 1
    return masks


def _trailer_masks(pairs):
    diff = [(w ^ o) & MASK32 for w, o in pairs]
    masks = []
    for t, bits in enumerate(diff):
        if t in (0, 1):
            if t == 0:
                for c in range(NCHAN):
                    if any(diff[3 + 7 * c:10 + 7 * c]):
                        bits |= 1 << c
            elif bits >> 16:
                bits |= 0xFFFF0000
            masks.append(word_mask(MASK32 & ~bits))
        else:
            masks.append(word_mask(MASK32 if bits == 0 else 0))
    return masks


class _PulseView:
    def __init__(self, pulses):
        self.pulses = pulses


SUM_LATENCY = 12           # ticks from the aligner outputs to the framer inputs
DESC_DELAY = 8             # ticks from allocation to the line descriptor
RESULT_DELAY = 40          # ticks from the end of a transmit gate to the replica trailer words


def _framer_line(line, channels):
    """The framer's view of one line: positions, trailer store writes and flag events."""
    pulse = line["pulse"]
    count = pulse.uend - pulse.ustart
    first = 2 * pulse.ustart + sequencer.LAT_ALIGN + SUM_LATENCY
    sel = pulse.prm["CHAN_SEL"]
    selected = line["aligned"][sel]
    samples = []
    for j in range(count):
        if selected is not None and selected["in"][j]:
            ch = (selected["i"][j], selected["q"][j], int(selected["flag"][j]))
        else:
            ch = (0, 0, 0)
        samples.append((int(line["i"][j]), int(line["q"][j]), int(line["flag"][j])) + ch)
    results, flags = [], []
    for c, ch in enumerate(channels):
        tx_record = ch.tx.get(pulse.k)
        if tx_record is not None:
            cycle = 2 * (pulse.tx["start"] + pulse.tx["len"]) + RESULT_DELAY + 4 * c
            for j, (word, data) in enumerate(tx_record["trailer"]):
                results.append((cycle + j, c, word, data))
            bits = _fl_bits(tx_record["flags"])
            if bits:
                flags.append((cycle, c, bits))
        rx_record = ch.rx.get(pulse.k)
        if rx_record is not None:
            cycle = ch.corr[pulse.k][0] + 4 * c
            for j, (word, data) in enumerate(rx_record["trailer"]):
                results.append((cycle + j, c, word, data))
            bits = _fl_bits(rx_record["flags"])
            if bits:
                flags.append((cycle, c, bits))
        a = line["aligned"][c]
        if a is not None:
            for j in range(count):
                bits = (int(a["perr"][j]) << framer.F_PARITY) | (int(a["blank"][j]) << framer.F_BLANK)
                if bits:
                    flags.append((first + 2 * j, c, bits))
    record = framer.Line(slot=pulse.slot, u_start=pulse.ustart, count=pulse.k, banks=pulse.banks,
                         pri_index=pulse.index, pri=pulse.pri, samples=samples, first_cycle=first,
                         desc_cycle=pulse.record["cycle"] + DESC_DELAY, results=results, flags=flags)
    return record


def _fl_bits(calib_flags):
    bits = 0
    for source, target in ((calib.FLAG_TONELOW, framer.F_TONE), (calib.FLAG_ECC, framer.F_ECC),
                           (calib.FLAG_NOT_OK, framer.F_NOT_OK), (calib.FLAG_COLLISION, framer.F_COLLISION)):
        if calib_flags & source:
            bits |= 1 << target
    return bits


def framer_params(pulses):
    """Both banks of the framer's parameters, taken from pulses that used them."""
    values = {}
    for p in pulses:
        for g, names in ((0, ("RANGE_DELAY", "TX_LEN")), (1, ("WIN_DELAY", "WIN_LEN", "CHAN_EN", "CHAN_SEL")),
                         (2, ("HALF",))):
            bank = (p.banks >> g) & 1
            for name in names:
                key = (name, bank)
                value = tuple(p.prm[(name, c)] for c in range(NCHAN)) if regmap.REGS[name]["count"] > 1 else p.prm[name]
                if key in values and values[key] != value:
                    raise ScenarioError(f"bank {bank} of {name} holds two values during the run; the framer "
                                        "model takes one per bank")
                values[key] = value
    get = lambda name, bank, default: values.get((name, bank), default)
    return framer.Params(
        range_delay=tuple(get("RANGE_DELAY", b, 0) for b in range(2)),
        tx_len=tuple(get("TX_LEN", b, 0) for b in range(2)),
        win_delay=tuple(get("WIN_DELAY", b, (0,) * 4) for b in range(2)),
        win_len=tuple(get("WIN_LEN", b, (0,) * 4) for b in range(2)),
        chan_en=tuple(get("CHAN_EN", b, 0) for b in range(2)),
        chan_sel=tuple(get("CHAN_SEL", b, 0) for b in range(2)),
        half=tuple(get("HALF", b, 0) for b in range(2)))


def framer_levels(scn, seq, pulses, lost_levels):
    """Level inputs {fifo[3:0], fco[3:0], lost[3:0], ecc, time, reference} as (cycle, value) changes."""
    changes = {}
    for cycle, level in seq.ref_lost:
        changes.setdefault(cycle, {})["ref"] = level
    for cycle, level in seq.time_unconf:
        changes.setdefault(cycle, {})["time"] = level
    for c in range(NCHAN):
        merged = []
        for lo, hi in sorted((lo, hi) for chan, lo, hi in lost_levels if chan == c):
            if merged and lo <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], hi)
            else:
                merged.append([lo, hi])
        for lo, hi in merged:
            changes.setdefault(lo + sequencer.LAT_ALIGN, {})[("lost", c)] = 1
            changes.setdefault(hi + sequencer.LAT_ALIGN, {})[("lost", c)] = 0
    for f in scn.faults_of("fco_error"):
        c = f["channel"]
        for p in pulses:
            rx = p.rx[c]
            if rx is not None and 2 * rx["start"] <= f["index"] < 2 * (rx["start"] + rx["len"]):
                u = f["index"] // 2 + p.prm[("INT_DELAY", c)]
                cycle = 2 * u + sequencer.LAT_ALIGN + SUM_LATENCY
                changes.setdefault(cycle, {})[("fco", c)] = 1
                changes.setdefault(cycle + 2, {})[("fco", c)] = 0
    state = {"ref": 0, "time": 0}
    levels = []
    for cycle in sorted(changes):
        state.update(changes[cycle])
        value = (state["ref"] & 1) | ((state["time"] & 1) << 1)
        for c in range(NCHAN):
            value |= state.get(("lost", c), 0) << (3 + c)
            value |= state.get(("fco", c), 0) << (7 + c)
        levels.append((cycle, value))
    return levels


def seq_line_flags(seq, k):
    for count, ref_lost, unconf in seq.line_flags:
        if count == k:
            return ref_lost | (unconf << 1)
    return 0


def _trm(result, seq, pulses):
    """Pin states from the sequencer, with the attenuation word compared only inside windows."""
    by_slot_window = []
    for p in pulses:
        for c in range(NCHAN):
            if p.rx[c] is not None:
                by_slot_window.append((2 * p.rx[c]["start"], 2 * (p.rx[c]["start"] + p.rx[c]["len"]), c,
                                       p.prm[("ATTEN", c)]))
    edges = sorted({tick for _, tick, *_ in seq.pins} | {lo for lo, _, _, _ in by_slot_window}
                   | {hi for _, hi, _, _ in by_slot_window})
    pins = sorted(seq.pins, key=lambda p: p[1])
    state = (0, 0, 0)
    index = 0
    rows = []
    for tick in edges:
        while index < len(pins) and pins[index][1] <= tick:
            state = pins[index][2:5]
            index += 1
        tx, rx, cal = state
        atten = mask_atten = 0
        for lo, hi, c, value in by_slot_window:
            if lo <= tick < hi:
                atten |= value << (5 * c)
                mask_atten |= 0x1F << (5 * c)
        value = ((0xF if tx else 0) << 28) | (rx << 24) | (cal << 20) | atten
        mask = (0xFFF << 20) | mask_atten
        if not rows or rows[-1][1:] != (value, mask):
            rows.append((tick, value, mask))
    result.trm = rows


# EVENT COUNTERS AND STATUS
# The event counters and the STATUS fields are predicted from the faults of the run that a read falls
# in, counted from the end of its core reset. Each event is placed in the span of ticks in which the
# RTL can count it, and a read is compared only when no such span meets its crossing. Where a count or
# a level depends on timing that the model does not follow (a restart, a short clock stop, an ADC-domain
# reset, a drift), a doubt span covers it and a read that the span reaches is not compared.
EVENT_SPAN = 16            # ticks from a modelled change to the counter or the STATUS bit
NEVER = 1 << 62
UPSET_FAULTS = ("table_upset", "reg_upset", "upset_campaign")
EVENT_NAMES = ("FCO_ERRORS", "PARITY_ERRORS", "FIFO_ERRORS", "CLOCK_LOSSES", "INTERLOCK_BLANKS",
               "LINEBUF_OVERFLOWS", "REF_LOSSES")
STATUS_FIELDS = regmap.REGS["STATUS"]["fields"]            # (high, low) bit of each field
SEQ_STICKY = ("OVERRUN", "START_REFUSED", "INTERLOCK", "PPS_MISS", "MARK_SLIP")
STATUS_STICKY = SEQ_STICKY + ("SEQ_ECC_SINGLE", "SEQ_ECC_DOUBLE")


class Counts:
    """Event and level spans of one run, in that run's ticks, counted from origin."""

    def __init__(self, scn, seq, frames, link, origin=0):
        self.origin = origin
        self.events = {}       # (name, c) -> [(lo, hi)], one event in each span
        self.doubt = {}        # (name, c) -> [(lo, hi)], count or level not known
        self.level = {}        # (name, c) -> [(lo, hi, level)] where the level is known
        self.default = {}      # (name, c) -> level outside every span
        everything = (origin, NEVER)
        upsets = any(scn.faults_of(kind) for kind in UPSET_FAULTS)

        # REFERENCE
        # After a reload the sequencer of this run has run on from power-up, so its level is not the
        # one the reset leaves, and the first ticks after the reset are left out before any level.
        changes = seq.ref_lost[1:]
        for cycle, level in changes:
            if level:
                self._add("events", "REF_LOSSES", 0, (cycle, cycle + EVENT_SPAN))
        self.default[("REF_LOST", 0)] = None
        self._add("level", "REF_LOST", 0, (origin, origin + 64, None))
        level = seq.ref_lost[0][1] if seq.ref_lost else 1
        start = seq.ref_lost[0][0] if seq.ref_lost else 0
        for cycle, new in changes + [(NEVER, None)]:
            self._add("level", "REF_LOST", 0, (start + EVENT_SPAN, cycle - EVENT_SPAN, level))
            start, level = cycle, new

        # STICKY STATUS
        # The sequencer's sticky bits follow its own run, from zero at the reset. The table error
        # bits stay clear without an upset.
        for name in SEQ_STICKY:
            position = STATUS_FIELDS[name][1]
            self.default[(name, 0)] = None
            self._add("level", name, 0, (origin, origin + 64, None))
            start, level = origin, 0
            for cycle, word in seq.sticky + [(NEVER, None)]:
                bit = None if word is None else (word >> position) & 1
                if bit != level:
                    self._add("level", name, 0, (start + EVENT_SPAN, cycle - EVENT_SPAN, level))
                    start, level = cycle, bit
        for name in ("SEQ_ECC_SINGLE", "SEQ_ECC_DOUBLE"):
            self.default[(name, 0)] = 0
        if upsets:
            for name in SEQ_STICKY + ("SEQ_ECC_SINGLE", "SEQ_ECC_DOUBLE"):
                self.level.pop((name, 0), None)
                self.default[(name, 0)] = None

        # CHANNELS
        switches = _reference_switches(scn)
        for c in range(NCHAN):
            restarts = [(origin, origin + REJOIN_MAX)]
            for f in lost_intervals(scn):
                if f["channel"] != c:
                    continue
                lo, hi = f["from"], f["to"]
                restarts.append((lo - STOP_EARLY, hi + REJOIN_MAX))
                if f["kind"] == "reset":
                    self._add("doubt", "CLOCK_LOSSES", c, (lo, hi + REJOIN_MAX))
                    self._add("doubt", "CHAN_LOST", c, (lo, hi + REJOIN_MAX))
                    continue
                # A stop over the core reset has no loss of its own: the capture leaves the reset lost.
                if lo <= origin < hi:
                    self._add("doubt", "CLOCK_LOSSES", c, everything)
                elif hi - lo > LOST_DETECT:
                    self._add("events", "CLOCK_LOSSES", c, (lo, lo + LOST_DETECT + EVENT_SPAN))
                else:
                    self._add("doubt", "CLOCK_LOSSES", c, (lo, hi + LOST_DETECT + EVENT_SPAN))
                if hi - lo > LOST_DETECT:
                    self._add("level", "CHAN_LOST", c, (max(lo, origin) + LOST_DETECT, hi, 1))
                    self._add("level", "CHAN_ALIGNED", c, (max(lo, origin) + LOST_DETECT, hi, 0))
                self._add("doubt", "CHAN_LOST", c, (lo - STOP_EARLY, hi + REJOIN_MAX))
            for f in scn.faults_of("fco_error"):
                if f["channel"] == c:
                    self._add("events", "FCO_ERRORS", c, (f["index"], f["index"] + 64))
                    restarts.append((f["index"] - STOP_EARLY, f["index"] + REJOIN_MAX))
            for frame in frames:
                if frame["op"] == "write" and frame["addr"] == regmap.addr("RETRAIN", c) and not frame.get("lost"):
                    restarts.append((frame["tick"] + EFFECT_MIN, frame["tick"] + EFFECT_MAX + REJOIN_MAX))
            for start, hold in switches:
                restarts.append((start - SWITCH_DOUBT, start + hold + REJOIN_MAX))
            for span in restarts:
                self._add("doubt", "CHAN_ALIGNED", c, span)

            # A stopping clock or a domain reset can break a frame or the fill before the loss is seen.
            for f in lost_intervals(scn):
                if f["channel"] == c:
                    for name in ("FCO_ERRORS", "FIFO_ERRORS"):
                        self._add("doubt", name, c, (f["from"] - STOP_EARLY, f["to"] + REJOIN_MAX))
            if scn.drift_ppm[c]:
                for name in ("FCO_ERRORS", "FIFO_ERRORS", "CLOCK_LOSSES", "CHAN_LOST", "CHAN_ALIGNED"):
                    self._add("doubt", name, c, everything)
            if any(f["channel"] == c for f in scn.faults_of("echo_upset")):
                self._add("doubt", "PARITY_ERRORS", c, everything)
            self._add("doubt", "CHAN_LOST", c, (origin, origin + REJOIN_MAX))
            self.default[("CHAN_LOST", c)] = 0
            self.default[("CHAN_ALIGNED", c)] = 1

        # LINES
        # A line's T1 shows whether the interlock blanked a sample or the line buffer overflowed.
        index = 0
        for word, _, _ in link:
            if word >> 38 != framer.TYPE_TRAILER:
                index = 0
                continue
            if index == 1:
                if (word >> 2) & 1:
                    self._add("doubt", "INTERLOCK_BLANKS", 0, everything)
                if (word >> 5) & 1:
                    self._add("doubt", "LINEBUF_OVERFLOWS", 0, everything)
            index = 0 if (word >> 35) & 1 else index + 1

        if upsets:
            for name in EVENT_NAMES + ("ECC_SINGLE", "ECC_DOUBLE"):
                for c in range(regmap.REGS[name]["count"]):
                    self._add("doubt", name, c, everything)

    def _add(self, kind, name, c, span):
        getattr(self, kind).setdefault((name, c), []).append(span)

    def count(self, name, c, lo, hi):
        """Count of an event register read between ticks lo and hi, or None."""
        if any(a <= hi and b >= self.origin for a, b in self.doubt.get((name, c), ())):
            return None
        total = 0
        for a, b in self.events.get((name, c), ()):
            if b < self.origin:
                continue
            if a < self.origin or (a <= hi and b >= lo):
                return None
            total += a <= hi
        return total

    def bit(self, name, c, lo, hi):
        """Level of a STATUS bit read between ticks lo and hi, or None."""
        for a, b, level in self.level.get((name, c), ()):
            if a <= lo and hi <= b:
                return level
            if a <= hi and b >= lo:
                return None
        if any(a <= hi and b >= lo for a, b in self.doubt.get((name, c), ())):
            return None
        return self.default.get((name, c))

    def status(self, lo, hi):
        """(value, mask) of the REF_LOST, CHAN_LOST, CHAN_ALIGNED and sticky bits of STATUS."""
        value = mask = 0
        fields = [("REF_LOST", 0, STATUS_FIELDS["REF_LOST"][1])]
        fields += [("CHAN_LOST", c, STATUS_FIELDS["CHAN_LOST"][1] + c) for c in range(NCHAN)]
        fields += [("CHAN_ALIGNED", c, STATUS_FIELDS["CHAN_ALIGNED"][1] + c) for c in range(NCHAN)]
        fields += [(name, 0, STATUS_FIELDS[name][1]) for name in STATUS_STICKY]
        for name, c, position in fields:
            level = self.bit(name, c, lo, hi)
            if level is not None:
                value |= level << position
                mask |= 1 << position
        return value, mask


def _counted(name, c, frame, result):
    """Value and mask of an event counter, an ECC count, FLAGS or STATUS read by this frame, or None."""
    lo, hi = frame["tick"] + EFFECT_MIN, frame["tick"] + EFFECT_MAX
    for first, last, shift, counts in getattr(result, "counts", ()):
        if not (first <= lo and hi < last):
            continue
        lo, hi = lo - shift, hi - shift
        if name == "STATUS":
            value, mask = counts.status(lo, hi)
            return (value, mask) if mask else None
        if name in ("ECC_SINGLE", "ECC_DOUBLE"):
            known = counts.count(name, 0, lo, hi)
            return None if known is None else (0, MASK32)
        if name == "FLAGS":
            # the flag is set only with a double-error count, and FLAG_CLEAR leaves a clear flag clear
            known = counts.count("ECC_DOUBLE", 0, lo, hi)
            return None if known is None else (0, MASK32)
        if name in EVENT_NAMES:
            known = counts.count(name, c, lo, hi)
            return None if known is None else (known & 0xFFFF, MASK32)
        return None
    return None


def _telemetry(name, c, seq, channels, pulses, plan, emulation):
    """Expected value and mask of a readout register with the schedule stopped."""
    rf = emulation.regfile
    reg = regmap.REGS[name]
    if name == "PULSE_COUNT":
        return (seq.pulses[-1]["k"] if seq.pulses else 0), MASK32
    if name.startswith("LAST_EPOCH"):
        time, count, index = seq.epoch
        value = {"LAST_EPOCH_TIME_HI": time >> 32, "LAST_EPOCH_TIME_LO": time & MASK32,
                 "LAST_EPOCH_COUNT": count, "LAST_EPOCH_INDEX": index}[name]
        return value & MASK32, MASK32
    if name.startswith("CAL_"):
        ch = channels[c]
        ks = sorted(ch.rx) if name in ("CAL_TONE_I", "CAL_TONE_Q", "CAL_CORR_I", "CAL_CORR_Q") else sorted(ch.tx)
        if not ks:
            return 0, 0
        if name.startswith("CAL_LAG"):
            lag = {"CAL_LAG_M1": 0, "CAL_LAG_0": 1, "CAL_LAG_P1": 2}[name]
            i, q = ch.tx[ks[-1]]["lags"][lag]
            return ((i & 0xFFFF) << 16) | (q & 0xFFFF), MASK32
        rec = ch.rx[ks[-1]]
        value = {"CAL_TONE_I": rec["tone"][0], "CAL_TONE_Q": rec["tone"][1],
                 "CAL_CORR_I": rec["corr"][0], "CAL_CORR_Q": rec["corr"][1]}[name]
        return value & MASK32, MASK32
    return None


def _responses(result, plan, emulation, seq, channels, pulses):
    """Expected MISO of every frame: the answer to the frame before it."""
    result.spi = []
    readout = {}
    for frame_index, frame in enumerate(plan.frames):
        if frame["source"] == "readout":
            readout[frame_index] = frame
    previous_mask = (1 << 72) - 1
    for i, frame in enumerate(plan.frames):
        miso = emulation.responses[i]
        mask = previous_mask
        result.spi.append((frame["tick"], frame_mosi(frame), miso, mask, frame["bits"]))
        previous_mask = _answer_mask(plan.frames[i], seq, channels, pulses, plan, emulation, result)
        if frame["source"] == "readout" and _readout_known(frame, seq, channels, pulses, plan, emulation) \
                != _readout_known(frame, seq, result.channels_most, pulses, plan, emulation):
            previous_mask &= ~((MASK32 << 16) | 0xFFFF)
    result.tlm = []
    for i, frame in readout.items():
        if i + 1 < len(result.spi):
            tick, mosi, miso, mask, bits = result.spi[i + 1]
            data = (miso >> 16) & MASK32
            result.tlm.append((frame["addr"], data, (mask >> 16) & MASK32))


def _answer_mask(frame, seq, channels, pulses, plan, emulation, result):
    """Compare mask of the answer to this frame, as carried by the next frame."""
    full = (1 << 72) - 1
    if frame["op"] != "read" or frame.get("crc") == "bad" or frame["bits"] != 72 or frame.get("lost"):
        return full
    decoded = regmap.decode(frame["addr"])
    if decoded is None or decoded[0] != "reg":
        return full
    name, c = decoded[1], decoded[2]
    kind = regmap.REGS[name]["kind"]
    data_mask = MASK32
    if kind in ("VALUE", "EVENT") or name.startswith(("TIME_NOW", "PPS_LATCH", "ECC_", "SCRUB")) \
            or name in ("BANKS_IN_USE", "HOST_STATUS", "FLAGS"):
        data_mask = 0
        known = None
        if frame["source"] == "readout":
            known = _telemetry(name, c, seq, channels, pulses, plan, emulation)
        if known is None and _accepted(emulation, frame):
            known = _counted(name, c, frame, result)
        if known is not None:
            value, data_mask = known
            _patch_readout(emulation, frame, value)
    if name == "COMMIT_STATUS" and frame["source"] != "readout":
        data_mask &= ~0x7
    if name == "COMMIT_STATUS":
        lo, hi = _effect_window(frame)
        if any(lo <= cycle <= hi for cycle, _ in emulation.regfile.stale_edges):
            data_mask &= ~(0xFF << 24)
    return full & ~(((~data_mask) & MASK32) << 16) & ~0xFFFF | (0xFFFF if data_mask == MASK32 else 0)


def _readout_known(frame, seq, channels, pulses, plan, emulation):
    """Value and mask the model gives a readout register, or None."""
    if frame["op"] != "read" or frame.get("crc") == "bad" or frame["bits"] != 72:
        return None
    decoded = regmap.decode(frame["addr"])
    if decoded is None or decoded[0] != "reg":
        return None
    return _telemetry(decoded[1], decoded[2], seq, channels, pulses, plan, emulation)


def _accepted(emulation, frame):
    index = emulation.plan.frames.index(frame)
    return index + 1 < len(emulation.responses) and (emulation.responses[index + 1] >> 64) & host.ST_ACCEPTED


def _patch_readout(emulation, frame, value):
    index = emulation.plan.frames.index(frame)
    if index + 1 < len(emulation.responses):
        miso = emulation.responses[index + 1]
        status, addr = miso >> 64, (miso >> 48) & 0xFFFF
        emulation.responses[index + 1] = host.pack(status, addr, value)
