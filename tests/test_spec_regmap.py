import pathlib

import pytest
import yaml

from bfmodel import host, regmap, secded

MAP = yaml.safe_load((pathlib.Path(__file__).resolve().parents[1] / "doc" / "regmap.yaml").read_text())
REGISTERS = {r["name"]: r for r in MAP["registers"]}
TABLES = {t["name"]: t for t in MAP["tables"]}


def yaml_addresses(reg):
    return [reg["addr"] + reg.get("stride", 0) * c for c in range(reg.get("count", 1))]


# GENERATED MAP AGAINST ITS SOURCE

def test_model_map_holds_exactly_the_registers_of_the_yaml():
    assert set(regmap.REGS) == set(REGISTERS)
    assert set(regmap.TABLES) == set(TABLES)


@pytest.mark.parametrize("name", sorted(REGISTERS))
def test_register_address_access_and_reset_match_the_yaml(name):
    reg = REGISTERS[name]
    assert [regmap.addr(name, c) for c in range(regmap.REGS[name]["count"])] == yaml_addresses(reg)
    assert regmap.REGS[name]["access"] == reg["access"]
    assert regmap.REGS[name]["reset"] == reg.get("reset", 0)
    if reg["access"] == "rb":
        assert regmap.REGS[name]["group"] == MAP["groups"].index(reg["group"])


def test_identifier_is_ascii_bfr1_and_version_0x00010000():
    assert regmap.ID == 0x42465231 == int.from_bytes(b"BFR1", "big")
    assert regmap.VERSION == 0x00010000


# ADDRESS LAYOUT

@pytest.mark.parametrize("name", sorted(REGISTERS))
def test_register_lies_in_the_region_of_its_kind(name):
    reg = REGISTERS[name]
    for a in yaml_addresses(reg):
        if reg["access"] == "rb":
            assert 0x0200 <= a <= 0x03FF
        elif reg["access"] == "ro" and reg.get("source") != "local":
            assert 0x0400 <= a <= 0x07FF or a <= 0x00FF
        elif reg.get("count", 1) > 1:
            assert 0x0100 <= a <= 0x01FF
        else:
            assert a <= 0x00FF


def test_telemetry_region_holds_only_read_only_registers():
    for name, reg in REGISTERS.items():
        for a in yaml_addresses(reg):
            if 0x0400 <= a <= 0x07FF:
                assert reg["access"] == "ro", name


@pytest.mark.parametrize("name", ["MARK_EDGE", "LANE_TRIM", "RETRAIN"])
def test_per_channel_live_register_repeats_at_0x40_per_channel(name):
    base = regmap.addr(name, 0)
    assert 0x0100 <= base < 0x0140
    assert [regmap.addr(name, c) for c in range(4)] == [base + 0x40 * c for c in range(4)]


@pytest.mark.parametrize("name, first, stride", [
    ("PRI", 0x1000, 0), ("HB", 0x1100, 0x10), ("FRAC", 0x1200, 0x100), ("REPLICA", 0x4000, 0x400),
    ("WEIGHT", 0x8000, 0x400), ("NCO", 0xC000, 0x400)])
def test_table_base_follows_layout(name, first, stride):
    count = regmap.TABLES[name]["count"]
    assert [regmap.addr(name, c) for c in range(count)] == [first + stride * c for c in range(count)]


def test_pri_table_spans_0x1000_to_0x103f():
    assert regmap.decode(0x1000) == ("table", "PRI", 0, 0)
    assert regmap.decode(0x103F) == ("table", "PRI", 0, 63)
    assert regmap.decode(0x1040) is None


def test_fractional_delay_word_is_set_times_8_plus_tap():
    assert regmap.decode(0x1200 + 0x100 * 2 + 8 * 31 + 6) == ("table", "FRAC", 2, 8 * 31 + 6)


def test_nco_and_tone_tables_are_read_only():
    assert regmap.TABLES["NCO"]["ro"] and regmap.TABLES["TONE_NCO"]["ro"]
    regs = host.RegisterFile()
    for name in ("NCO", "TONE_NCO"):
        status, _ = regs.access(True, regmap.addr(name, 1) + 5, 1)
        assert status == host.ST_REFUSED


def test_no_two_registers_or_table_words_share_an_address():
    seen = {}
    for name, reg in REGISTERS.items():
        for a in yaml_addresses(reg):
            assert a not in seen, (name, seen.get(a))
            seen[a] = name
    for name, table in TABLES.items():
        for c in range(table.get("count", 1)):
            base = table["base"] + table.get("stride", 0) * c
            for a in range(base, base + table["depth"]):
                assert a not in seen, (name, seen.get(a))
                seen[a] = name


# TABLE WORDS

@pytest.mark.parametrize("name, data_bits, code_bits, port_bits", [
    ("PRI", 17, 23, 7),        # sequencer section, PRI table
    ("HB", 12, 18, 5),         # DDC section, coefficient table and maintenance ports
    ("FRAC", 16, 22, 9),       # aligner section, fractional-delay table
    ("REPLICA", 28, 35, 11),   # calibration section, tables
    ("WEIGHT", 32, 39, 11),    # weighted sum section, weight tables
    ("NCO", 32, 39, 10),       # DDC section, maintenance ports
    ("TONE_NCO", 28, 35, 10)])  # calibration section, tables
def test_table_word_and_port_widths_match_the_unit_sections(name, data_bits, code_bits, port_bits):
    table = regmap.TABLES[name]
    assert (table["width"], table["code"], table["aw"]) == (data_bits, code_bits, port_bits)
    assert secded.code_bits(table["width"]) == table["code"]


def test_scrubber_walk_covers_26880_words_in_25_tables():
    words = sum(t["count"] * (1 << t["aw"]) for t in regmap.TABLES.values())
    tables = sum(t["count"] for t in regmap.TABLES.values())
    assert (words, tables, regmap.NTAB) == (26880, 25, 25)


# RESET VALUES AND ACCESS

@pytest.mark.parametrize("name", sorted(n for n, r in REGISTERS.items() if r["access"] in ("rw", "rb")))
def test_register_reads_its_yaml_reset_value_after_reset(name):
    regs = host.RegisterFile()
    for a in yaml_addresses(REGISTERS[name]):
        assert regs.access(False, a) == (host.ST_ACCEPTED, REGISTERS[name].get("reset", 0))


def test_ctrl_resets_with_scrubber_enabled_and_schedule_stopped():
    regs = host.RegisterFile()
    value = regs.access(False, regmap.addr("CTRL"))[1]
    assert regmap.field("CTRL", "SCRUB_EN", value) == 1
    assert regmap.field("CTRL", "RUN", value) == 0


@pytest.mark.parametrize("name", sorted(n for n, r in REGISTERS.items() if r["access"] == "w"))
def test_write_strobe_reads_as_zero(name):
    regs = host.RegisterFile()
    a = yaml_addresses(REGISTERS[name])[0]
    assert regs.access(False, a) == (host.ST_ACCEPTED, 0)


@pytest.mark.parametrize("name", sorted(n for n, r in REGISTERS.items() if r["access"] == "ro"))
def test_write_to_read_only_register_is_refused(name):
    regs = host.RegisterFile()
    a = yaml_addresses(REGISTERS[name])[0]
    assert regs.access(True, a, 0x1)[0] == host.ST_REFUSED


def test_banked_write_lands_in_the_inactive_bank_only():
    regs = host.RegisterFile()
    a = regmap.addr("TX_LEN")
    assert regs.access(True, a, 123)[0] == host.ST_ACCEPTED
    assert regs.access(False, a)[1] == 123
    regs.access(True, regmap.addr("CTRL"), 0x4 | 0x8)
    assert regs.access(False, a)[1] == 0
