"""Scenario files: loading, validation and table generators."""

import math
import pathlib
import re

import numpy as np
import yaml

from . import regmap

NCHAN = 4
TICK_HZ = 120e6
SAMPLE_HZ = 60e6
TICK_NS = 1e9 / TICK_HZ
MASK32 = 0xFFFFFFFF

# HOST FRAME TIMING (ticks)
FRAME_TICKS = 870          # 72 SCLK periods of 100 ns plus the chip-select edges
FRAME_GAP = 240            # at least 2 us with chip select high
FRAME_PITCH = 1200         # spacing of frames the model places itself

TABLE_DEPTH = {"PRI": 64, "HB": 8, "FRAC": 32, "REPLICA": 1024, "WEIGHT": 1024}
PER_CHANNEL_TABLES = ("HB", "FRAC", "REPLICA", "WEIGHT")
WEIGHT_ONE = 1 << 14

TOP_KEYS = {"description", "ci", "run", "config", "commits", "host", "adc", "phase_ns", "drift_ppm",
            "faults", "pps", "telemetry", "plusargs"}
RUN_KEYS = {"ticks", "start", "count", "index", "setup", "readout", "preload_registers", "reset_end"}
CONFIG_KEYS = {"registers", "tables"}
COMMIT_KEYS = {"at_tick", "count", "transition", "registers", "tables", "expect", "status_read"}
HOST_KEYS = {"at_tick", "op", "name", "channel", "addr", "value", "crc", "bits", "expect"}
HOST_OPS = {"write", "read", "nop", "time_load"}
STIMULUS = {
    "tone": {"f_hz", "amp_fs", "phase"},
    "chirp": {"f_hz", "bw_hz", "len", "amp_fs", "at"},
    "caltone": {"amp_fs", "phase", "f_hz", "latency"},
    "txpulse": {"amp_fs", "latency"},
    "noise": {"sigma_lsb", "seed"},
    "gain_db": None,
}
COMPONENT_KEYS = {"from", "to"}
FAULTS = {
    "clock_stop": {"channel", "from", "to"},
    "ref_loss": {"from", "to"},
    "fco_error": {"channel", "index"},
    "table_upset": {"table", "channel", "bank", "addr", "bit", "at_tick"},
    "reg_upset": {"path", "copy", "index", "at_tick"},
    "echo_upset": {"channel", "u", "bit"},
    "reset": {"domain", "from", "to", "setup", "start"},
    "upset_campaign": {"from", "to", "registers", "tables", "slots", "bank", "shards"},
    "reload": {"from", "to", "setup", "pps", "skew_ps"},
}
PPS_SKEW_PS = 3000         # 1PPS edge against the reference edge at the pins, as the interface assumes
RESET_DOMAINS = {"core", "ctrl", "adc0", "adc1", "adc2", "adc3"}


class ScenarioError(Exception):
    pass


# The reference is high for the first 6 ticks of its period. A reset that ends there may leave the
# synchronizer to take that level as an edge, depending on where the reset falls against the clock,
# so a reset must end on a reference edge or in the low half of the period.
REF_HIGH = 6


def reset_end_rule(where, tick):
    if 0 < tick % 12 <= REF_HIGH:
        raise ScenarioError(f"{where}: the reset ends {tick % 12} ticks after a reference edge, where the "
                            f"reference is high; it must end on the edge or {REF_HIGH + 1} to 11 ticks after it")


def _fail(where, message):
    raise ScenarioError(f"{where}: {message}")


def _keys(where, given, allowed):
    if not isinstance(given, dict):
        _fail(where, f"expected a mapping, got {type(given).__name__}")
    unknown = sorted(set(given) - set(allowed))
    if unknown:
        _fail(where, f"unknown key {', '.join(map(str, unknown))} (allowed: {', '.join(sorted(map(str, allowed)))})")


def _number(value):
    """YAML 1.1 reads 30.0e6 (no exponent sign) as a string; take it as the number it means."""
    if isinstance(value, str):
        try:
            return float(value) if any(ch in value for ch in ".eE") else int(value, 0)
        except ValueError:
            return value
    return value


def _int(where, value, low=None, high=None):
    value = _number(value)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or value != int(value):
        _fail(where, f"expected an integer, got {value!r}")
    value = int(value)
    if low is not None and value < low:
        _fail(where, f"{value} is below {low}")
    if high is not None and value > high:
        _fail(where, f"{value} is above {high}")
    return value


def _num(where, value):
    value = _number(value)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        _fail(where, f"expected a number, got {value!r}")
    return float(value)


# REGISTER VALUES

def frequency_word(hz, rate):
    return int(round(hz / rate * 2.0 ** 32)) & MASK32


def register_value(where, name, value):
    """A register value: an integer, {hz: f} for FTW and TONE_FTW, or {ratio: [p, q]} of 2^32."""
    if isinstance(value, dict):
        _keys(where, value, {"hz", "ratio"})
        if "hz" in value:
            if name not in ("FTW", "TONE_FTW"):
                _fail(where, "hz is only meaningful for FTW and TONE_FTW")
            return frequency_word(_num(where, value["hz"]), TICK_HZ if name == "FTW" else SAMPLE_HZ)
        p, q = value["ratio"]
        return (int(p) * (1 << 32) + int(q) // 2) // int(q) & MASK32
    reg = regmap.REGS[name]
    return _int(where, value, 0, (1 << reg["width"]) - 1)


def parse_registers(where, spec):
    """{(name, channel): value} from a mapping of register names."""
    out = {}
    if not isinstance(spec, dict):
        _fail(where, "registers must be a mapping of register names")
    for name, value in spec.items():
        if name not in regmap.REGS:
            _fail(where, f"unknown register {name}")
        reg = regmap.REGS[name]
        if reg["kind"] not in ("LIVE", "BANK"):
            _fail(where, f"{name} is not a writable register ({reg['kind'].lower()})")
        if name in ("COMMIT_COUNT", "TRANSITION", "EPOCH_TIME_HI", "EPOCH_TIME_LO", "EPOCH_COUNT", "EPOCH_INDEX"):
            _fail(where, f"{name} is set by the model from run and commits")
        count = reg["count"]
        values = value if isinstance(value, list) else [value] * count
        if len(values) != count:
            _fail(where, f"{name} takes {count} values, got {len(values)}")
        for c, v in enumerate(values):
            out[(name, c)] = register_value(f"{where}.{name}[{c}]", name, v)
    return out


# TABLE GENERATORS

def chirp_samples(bw_hz, length, amp, rate=SAMPLE_HZ):
    """Complex linear chirp centred on zero frequency, as float64."""
    t = (np.arange(length) - (length - 1) / 2.0) / rate
    duration = length / rate
    return amp * np.exp(1j * math.pi * bw_hz / duration * t * t)


def _pairs(where, values, bits):
    top = (1 << (bits - 1)) - 1
    out = []
    for i, q in values:
        out.append((_int(where, i, -top - 1, top), _int(where, q, -top - 1, top)))
    return out


def table_entries(where, table, spec):
    """Table contents in unit form: PRI list, HB 8 coefficients, FRAC 32 sets, REPLICA and WEIGHT pairs."""
    from . import aligner, ddc_halfband
    depth = TABLE_DEPTH[table]
    if table == "PRI":
        if isinstance(spec, dict):
            _keys(where, spec, {"dither"})
            d = spec["dither"]
            _keys(where + ".dither", d, {"base", "spread", "len", "seed"})
            rng = np.random.default_rng(_int(where, d.get("seed", 1)))
            base, spread = _int(where, d["base"], 1), _int(where, d.get("spread", 0), 0)
            values = [base + int(v) for v in rng.integers(-spread, spread + 1, _int(where, d["len"], 1, 64))]
        else:
            values = spec if isinstance(spec, list) else [spec]
        values = [_int(where, v, 1, (1 << 17) - 1) for v in values]
        if not 1 <= len(values) <= depth:
            _fail(where, f"PRI table takes 1 to {depth} entries")
        return values
    if table == "HB":
        if spec == "default":
            return list(ddc_halfband.HALFBAND)
        if not isinstance(spec, list) or len(spec) != 8:
            _fail(where, "HB takes 'default' or 8 coefficients, outermost first")
        return [_int(where, v, -(1 << 17), (1 << 17) - 1) for v in spec]
    if table == "FRAC":
        if spec == "default":
            return aligner.default_sets()
        if not isinstance(spec, list) or len(spec) != 32 or any(len(s) != 7 for s in spec):
            _fail(where, "FRAC takes 'default' or 32 sets of 7 taps")
        return [[_int(where, v, -32768, 32767) for v in s] for s in spec]
    bits = 14 if table == "REPLICA" else 16
    top = (1 << (bits - 1)) - 1
    if spec == "zeros":
        return [(0, 0)] * depth
    if table == "WEIGHT" and spec == "uniform":
        return [(WEIGHT_ONE, 0)] * depth
    if isinstance(spec, list):
        values = _pairs(where, spec, bits)
        return values + [(0, 0)] * (depth - len(values))
    if isinstance(spec, dict) and "chirp" in spec:
        _keys(where, spec, {"chirp"})
        c = spec["chirp"]
        _keys(where + ".chirp", c, {"bw_hz", "len", "amp"})
        length = _int(where, c["len"], 1, depth)
        samples = chirp_samples(_num(where, c["bw_hz"]), length, _num(where, c.get("amp", 0.9 * top)))
        values = [(int(round(s.real)), int(round(s.imag))) for s in samples]
        return _pairs(where, values, bits) + [(0, 0)] * (depth - length)
    if isinstance(spec, dict) and "constant" in spec:
        _keys(where, spec, {"constant"})
        i, q = spec["constant"]
        return _pairs(where, [(i, q)], bits) * depth
    if table == "WEIGHT" and isinstance(spec, dict) and "phase_ramp" in spec:
        _keys(where, spec, {"phase_ramp"})
        r = spec["phase_ramp"]
        _keys(where + ".phase_ramp", r, {"amp", "cycles"})
        amp, cycles = _num(where, r.get("amp", WEIGHT_ONE)), _num(where, r["cycles"])
        k = np.arange(depth)
        w = amp * np.exp(2j * math.pi * cycles * k / depth)
        return _pairs(where, [(int(round(v.real)), int(round(v.imag))) for v in w], bits)
    _fail(where, f"unknown {table} table spec {spec!r}")


def parse_tables(where, spec):
    """{(table, channel): entries}. Per-channel tables take one spec for all channels or a mapping by channel."""
    out = {}
    if not isinstance(spec, dict):
        _fail(where, "tables must be a mapping of table names")
    for table, value in spec.items():
        if table not in TABLE_DEPTH:
            _fail(where, f"unknown or read-only table {table} (loadable: {', '.join(TABLE_DEPTH)})")
        if table not in PER_CHANNEL_TABLES:
            out[(table, 0)] = table_entries(f"{where}.{table}", table, value)
            continue
        if isinstance(value, dict) and value and all(isinstance(k, int) or k == "all" for k in value):
            specs = {}
            if "all" in value:
                specs = {c: value["all"] for c in range(NCHAN)}
            for k, v in value.items():
                if k != "all":
                    specs[_int(where, k, 0, NCHAN - 1)] = v
        else:
            specs = {c: value for c in range(NCHAN)}
        for c, v in specs.items():
            out[(table, c)] = table_entries(f"{where}.{table}[{c}]", table, v)
    return out


# SCENARIO

DEFAULT_TABLES = {"PRI": [4000], "HB": "default", "FRAC": "default", "REPLICA": "zeros", "WEIGHT": "uniform"}


class Scenario:
    """A validated scenario. configs[0] is loaded before START, configs[i] by commits[i - 1]."""

    def __init__(self, data, name="scenario"):
        self.name = name
        self.data = data
        _keys(name, data, TOP_KEYS)
        self.description = data.get("description", "")
        self.ci = bool(data.get("ci", True))
        self._run(data.get("run"))
        self._configs(data.get("config", {}), data.get("commits", []))
        self._host(data.get("host", []))
        self._adc(data.get("adc", {}))
        self._clocks(data.get("phase_ns", [0.0] * NCHAN), data.get("drift_ppm", [0.0] * NCHAN))
        self._faults(data.get("faults", []))
        self.pps = [_int(f"{name}.pps", t, 0, self.ticks) for t in data.get("pps", [])]
        self.telemetry = list(data.get("telemetry", []))
        for t in self.telemetry:
            if t not in regmap.REGS:
                _fail(f"{name}.telemetry", f"unknown register {t}")
        self.plusargs = data.get("plusargs", [])
        if not isinstance(self.plusargs, list):
            _fail(f"{name}.plusargs", "expected a list")
        for i, arg in enumerate(self.plusargs):
            if not isinstance(arg, str) or not re.fullmatch(r"\+\w+(=\S+)?", arg):
                _fail(f"{name}.plusargs[{i}]", f"not a plusarg: {arg!r}")

    def _run(self, run):
        where = f"{self.name}.run"
        if run is None:
            _fail(self.name, "run is required")
        _keys(where, run, RUN_KEYS)
        self.ticks = _int(where + ".ticks", run["ticks"], 1)
        self.epoch_time = _int(where + ".start", run["start"], 0)
        if self.epoch_time % 2:
            _fail(where + ".start", "the schedule starts on an even tick")
        self.epoch_count = _int(where + ".count", run.get("count", 0), 0, MASK32)
        self.epoch_index = _int(where + ".index", run.get("index", 0), 0, 63)
        self.setup_tick = _int(where + ".setup", run.get("setup", 2000), 0)
        self.readout = bool(run.get("readout", True))
        self.preload_registers = bool(run.get("preload_registers", True))
        self.counter_zero = _int(where + ".reset_end", run.get("reset_end", 0), 0, 11)
        reset_end_rule(where + ".reset_end", self.counter_zero)

    def _configs(self, config, commits):
        where = f"{self.name}.config"
        _keys(where, config, CONFIG_KEYS)
        tables = dict(DEFAULT_TABLES)
        tables.update(config.get("tables", {}))
        first = {"registers": parse_registers(where + ".registers", config.get("registers", {})),
                 "tables": parse_tables(where + ".tables", tables)}
        self.configs = [first]
        self.commits = []
        if not isinstance(commits, list):
            _fail(f"{self.name}.commits", "expected a list")
        for i, commit in enumerate(commits):
            cw = f"{self.name}.commits[{i}]"
            _keys(cw, commit, COMMIT_KEYS)
            previous = self.configs[-1]
            registers = dict(previous["registers"])
            registers.update(parse_registers(cw + ".registers", commit.get("registers", {})))
            for key in registers:
                if regmap.REGS[key[0]]["kind"] != "BANK" and key not in previous["registers"]:
                    _fail(cw + ".registers", f"{key[0]} is a live register, set it with a host write")
            tables = dict(previous["tables"])
            tables.update(parse_tables(cw + ".tables", commit.get("tables", {})))
            self.configs.append({"registers": registers, "tables": tables})
            expect = commit.get("expect", "accepted")
            if expect not in ("accepted", "refused", "late"):
                _fail(cw + ".expect", "one of accepted, refused, late")
            self.commits.append({
                "at_tick": _int(cw + ".at_tick", commit["at_tick"], 0),
                "count": _int(cw + ".count", commit["count"], 0, MASK32),
                "transition": _int(cw + ".transition", commit.get("transition", 0), 0, (1 << 17) - 1),
                "expect": expect,
                "status_read": bool(commit.get("status_read", True)),
            })

    def _host(self, host):
        self.host = []
        if not isinstance(host, list):
            _fail(f"{self.name}.host", "expected a list")
        for i, h in enumerate(host):
            where = f"{self.name}.host[{i}]"
            _keys(where, h, HOST_KEYS)
            op = h.get("op")
            if op not in HOST_OPS:
                _fail(where, f"op must be one of {', '.join(sorted(HOST_OPS))}")
            entry = {"at_tick": _int(where + ".at_tick", h["at_tick"], 0), "op": op,
                     "crc": h.get("crc", "good"), "bits": _int(where + ".bits", h.get("bits", 72), 1, 200)}
            if entry["crc"] not in ("good", "bad"):
                _fail(where + ".crc", "good or bad")
            if op == "time_load":
                entry["value"] = _int(where + ".value", h["value"], 0, (1 << 64) - 1)
            elif op in ("write", "read"):
                if "name" in h:
                    if h["name"] in regmap.REGS:
                        c = _int(where + ".channel", h.get("channel", 0), 0, regmap.REGS[h["name"]]["count"] - 1)
                    elif h["name"] in regmap.TABLES:
                        c = _int(where + ".channel", h.get("channel", 0), 0, regmap.TABLES[h["name"]]["count"] - 1)
                    else:
                        _fail(where + ".name", f"unknown register {h['name']}")
                    entry["addr"] = regmap.addr(h["name"], c)
                else:
                    entry["addr"] = _int(where + ".addr", h["addr"], 0, 0xFFFF)
                entry["value"] = _int(where + ".value", h.get("value", 0), 0, MASK32)
                if op == "write" and "name" in h and h["name"] in regmap.REGS and not isinstance(h.get("value"), int):
                    entry["value"] = register_value(where + ".value", h["name"], h.get("value", 0))
            else:
                entry["addr"] = _int(where + ".addr", h.get("addr", 0), 0, 0xFFFF)
                entry["value"] = _int(where + ".value", h.get("value", 0), 0, MASK32)
            self.host.append(entry)

    def _adc(self, adc):
        where = f"{self.name}.adc"
        if not isinstance(adc, dict):
            _fail(where, "expected a mapping of channels")
        self.adc = {c: [] for c in range(NCHAN)}
        self.gain_db = {c: None for c in range(NCHAN)}
        for key, components in adc.items():
            channels = range(NCHAN) if key == "all" else [_int(where, key, 0, NCHAN - 1)]
            if not isinstance(components, list):
                _fail(f"{where}.{key}", "expected a list of stimulus components")
            for j, comp in enumerate(components):
                cw = f"{where}.{key}[{j}]"
                kinds = [k for k in comp if k in STIMULUS]
                if len(kinds) != 1:
                    _fail(cw, f"exactly one of {', '.join(STIMULUS)} per component")
                kind = kinds[0]
                _keys(cw, comp, COMPONENT_KEYS | {kind})
                if kind == "gain_db":
                    gains = comp["gain_db"]
                    if not isinstance(gains, list) or not gains:
                        _fail(cw, "gain_db takes a list, one value in dB per pulse from the epoch")
                    for c in channels:
                        self.gain_db[c] = [_num(cw, g) for g in gains]
                    continue
                params = comp[kind] if comp[kind] is not None else {}
                _keys(f"{cw}.{kind}", params, STIMULUS[kind])
                params = {k: (v if k == "at" else _num(f"{cw}.{kind}.{k}", v)) for k, v in params.items()}
                span = (_int(cw + ".from", comp.get("from", 0), 0),
                        None if comp.get("to") is None else _int(cw + ".to", comp["to"], 0))
                for c in channels:
                    self.adc[c].append({"kind": kind, "params": params, "span": span})

    def _clocks(self, phase, drift):
        for label, values in (("phase_ns", phase), ("drift_ppm", drift)):
            if not isinstance(values, list) or len(values) != NCHAN:
                _fail(f"{self.name}.{label}", f"expected {NCHAN} values")
        self.phase_ns = [_num(f"{self.name}.phase_ns", v) for v in phase]
        self.drift_ppm = [_num(f"{self.name}.drift_ppm", v) for v in drift]
        for c in range(NCHAN):
            if not 0.0 <= self.phase_ns[c] < TICK_NS:
                _fail(f"{self.name}.phase_ns[{c}]", f"phase {self.phase_ns[c]:.3f} ns is outside the 0 to "
                      f"{TICK_NS:.3f} ns window")

    def _faults(self, faults):
        self.faults = []
        if not isinstance(faults, list):
            _fail(f"{self.name}.faults", "expected a list")
        for i, f in enumerate(faults):
            where = f"{self.name}.faults[{i}]"
            if not isinstance(f, dict) or len(f) != 1:
                _fail(where, f"one of {', '.join(FAULTS)} per entry")
            kind, params = next(iter(f.items()))
            if kind not in FAULTS:
                _fail(where, f"unknown fault {kind} (known: {', '.join(FAULTS)})")
            _keys(f"{where}.{kind}", params, FAULTS[kind])
            entry = {"kind": kind}
            for k, v in params.items():
                if k in ("table", "path", "domain"):
                    entry[k] = str(v)
                elif k == "skew_ps":
                    entry[k] = _int(f"{where}.{kind}.{k}", v, -PPS_SKEW_PS, PPS_SKEW_PS)
                else:
                    entry[k] = _int(f"{where}.{kind}.{k}", v, 0)
            if kind == "reload":
                entry.setdefault("skew_ps", 0)
                for key in ("from", "to", "setup", "pps"):
                    if key not in entry:
                        _fail(where, f"a reload takes {key}")
                if not entry["from"] < entry["to"] < entry["setup"] < entry["pps"]:
                    _fail(where, "a reload runs from, to, setup and pps in that order")
            if kind in ("clock_stop", "ref_loss", "reset", "upset_campaign", "reload") and entry["to"] <= entry["from"]:
                _fail(where, "to must be after from")
            if kind == "reset" and entry["domain"] not in RESET_DOMAINS:
                _fail(where, f"domain must be one of {', '.join(sorted(RESET_DOMAINS))}")
            if kind == "reset" and (entry["domain"] == "core") != ("setup" in entry and "start" in entry):
                _fail(where, "a core reset, and only a core reset, takes setup (first host frame after it) "
                      "and start (epoch in counter ticks after it)")
            if kind == "reset" and entry["domain"] == "core" and entry["start"] % 2:
                _fail(where + ".reset.start", "the schedule starts on an even tick")
            if kind == "table_upset" and entry["table"] not in regmap.TABLES and entry["table"] != "SLOT":
                _fail(where, f"unknown table {entry['table']}")
            self.faults.append(entry)

    def faults_of(self, kind):
        return [f for f in self.faults if f["kind"] == kind]


def load(path):
    path = pathlib.Path(path)
    try:
        data = yaml.safe_load(path.read_text())
    except (OSError, yaml.YAMLError) as error:
        raise ScenarioError(f"{path}: {error}") from error
    if not isinstance(data, dict):
        raise ScenarioError(f"{path}: not a mapping")
    return Scenario(data, name=re.sub(r"\.ya?ml$", "", path.name))
