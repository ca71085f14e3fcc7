import os
import subprocess
import sys

import pytest
import yaml

from bfmodel import regmap
from bfmodel.host import (OP_READ, OP_WRITE, ST_ACCEPTED, ST_REFUSED, ST_UNKNOWN, HostPort, RegisterFile,
                          crc16, pack, unpack)

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
GENERATOR = os.path.join(ROOT, "scripts", "gen_regmap.py")


# FRAMES AND CRC
def test_crc_check_value():
    assert crc16(b"123456789") == 0x29B1


def test_frame_round_trip():
    frame = pack(OP_WRITE, 0x0240, 0xDEADBEEF)
    assert unpack(frame) == (OP_WRITE, 0x0240, 0xDEADBEEF, True)
    assert not unpack(frame ^ (1 << 40))[3]


def test_bad_crc_dropped_and_reported():
    port = HostPort(RegisterFile())
    port.frame(pack(OP_WRITE, regmap.addr("FTW", 1), 5) ^ 1)
    miso = port.frame(pack(OP_READ, regmap.addr("FTW", 1), 0))
    assert unpack(miso)[0] == 0xA0
    miso = port.frame(pack(OP_READ, 0, 0))
    assert unpack(miso)[:3] == (0xA3, regmap.addr("FTW", 1), 0)


# REGISTER FILE
def write(rf, name, value, c=0):
    return rf.access(True, regmap.addr(name, c), value)[0]


def read(rf, name, c=0):
    return rf.access(False, regmap.addr(name, c))[1]


def test_commit_toggles_only_written_groups():
    rf = RegisterFile()
    assert write(rf, "FTW", 7) == ST_ACCEPTED
    assert rf.dirty == 1 << regmap.GROUPS.index("DDC")
    write(rf, "COMMIT", 0)
    rf.commit_answer(True)
    rf.commit_done()
    assert rf.active == 1 << regmap.GROUPS.index("DDC")
    assert rf.dirty == 0


def test_write_to_bank_in_use_refused():
    rf = RegisterFile()
    rf.bank_used = [0, 1 << regmap.GROUPS.index("WINDOW")]
    assert write(rf, "WIN_LEN", 9) == ST_REFUSED
    assert rf.dirty == 0
    rf.bank_used = [1 << regmap.GROUPS.index("WINDOW"), 0]
    assert write(rf, "WIN_LEN", 9) == ST_ACCEPTED


def test_commit_locks_its_groups_and_refuses_a_second_commit():
    rf = RegisterFile()
    write(rf, "TX_LEN", 10)
    assert write(rf, "COMMIT", 0) == ST_ACCEPTED
    assert write(rf, "TX_LEN", 11) == ST_REFUSED
    assert write(rf, "COMMIT_COUNT", 11) == ST_REFUSED
    assert write(rf, "COMMIT", 0) == ST_REFUSED
    assert write(rf, "FTW", 3) == ST_ACCEPTED
    rf.commit_answer(False, entry=3, reason=2)
    assert read(rf, "COMMIT_STATUS") == (1 << 16) | (3 << 8) | (2 << 4) | 4
    assert write(rf, "TX_LEN", 11) == ST_ACCEPTED


def test_unknown_and_read_only():
    rf = RegisterFile()
    assert rf.access(False, 0x0005) == (ST_UNKNOWN, 0)
    assert rf.access(True, regmap.addr("STATUS"), 1)[0] == ST_REFUSED
    assert rf.access(True, regmap.addr("NCO", 0), 1)[0] == ST_REFUSED


# GENERATOR
def run_generator(tmp_path, spec):
    source = tmp_path / "regmap.yaml"
    source.write_text(yaml.safe_dump(spec))
    return subprocess.run([sys.executable, GENERATOR, "--source", str(source), "--out", str(tmp_path)],
                          capture_output=True, text=True)


@pytest.fixture
def spec():
    with open(os.path.join(ROOT, "doc", "regmap.yaml")) as handle:
        return yaml.safe_load(handle)


def test_generator_accepts_the_map(tmp_path, spec):
    assert run_generator(tmp_path, spec).returncode == 0


@pytest.mark.parametrize("mutation", ["overlap", "field", "group", "region", "table"])
def test_generator_rejects_bad_maps(tmp_path, spec, mutation):
    regs = {r["name"]: r for r in spec["registers"]}
    if mutation == "overlap":
        regs["VERSION"]["addr"] = 0x0000
    elif mutation == "field":
        regs["CTRL"]["fields"].append({"name": "BAD", "bits": "3:2"})
    elif mutation == "group":
        regs["FTW"]["group"] = "WINDOW"
    elif mutation == "region":
        regs["CTRL"]["addr"] = 0x0210
    else:
        spec["tables"][1]["base"] = 0x1008
    result = run_generator(tmp_path, spec)
    assert result.returncode != 0
    assert "gen_regmap" in result.stderr


def test_committed_outputs_are_current():
    assert subprocess.run([sys.executable, GENERATOR, "--check"]).returncode == 0
