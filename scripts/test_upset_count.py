import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))
import upset_count  # noqa: E402
import upset_targets  # noqa: E402

SCRIPT = Path(__file__).parent / "upset_count.py"


def cell(width):
    bits = list(range(2, 2 + width))
    nets = {name: {"bits": [b + k * width for b in bits], "hide_name": 0} for k, name in
            enumerate(("copy_a", "copy_b", "copy_c"))}
    return {"cells": {}, "netnames": nets}


def copy_module():
    return {"cells": {"ff": {"type": "$adff", "connections": {"Q": [5, 6, 7]}}},
            "netnames": {"count_q": {"bits": [5, 6, 7], "hide_name": 0}}}


def design():
    return {
        "top": {"cells": {"u_reg": {"type": "tmr_reg$top.u_reg"}, "u_core": {"type": "core$top.u_core"}},
                "netnames": {}},
        "tmr_reg$top.u_reg": cell(4),
        "core$top.u_core": {"cells": {"u_copy_a": {"type": "copy$a"}, "u_copy_b": {"type": "copy$b"},
                                      "u_copy_c": {"type": "copy$c"}}, "netnames": {}},
        "copy$a": copy_module(),
        "copy$b": copy_module(),
        "copy$c": copy_module(),
    }


def test_targets_from_hierarchy():
    targets = upset_targets.find_targets(design(), "top", "u_top")
    found = {(t["path"], t["register"], t["width"]) for t in targets}
    assert found == {("u_top.u_reg", "", 4), ("u_top.u_core.u_copy", "count_q", 3)}


def write_campaign(tmp_path, leave_out=None):
    targets = tmp_path / "targets.txt"
    targets.write_text("# target cell width path register\n0 tmr_reg 4 u_top.u_reg -\n"
                       "1 seq_core 3 u_top.u_core.u_copy count_q\n")
    records = tmp_path / "upsets.txt"
    lines = ["# header"]
    for number, width in ((0, 4), (1, 3)):
        if number == leave_out:
            continue
        for copy in range(3):
            for bit in range(width):
                lines.append(f"R {number} {copy} {bit} 100 1 0")
    for replica, bits in enumerate(upset_count.SLOT_BITS):
        lines += [f"S {replica} 3 {bit} 200 2" for bit in range(bits)]
    records.write_text("\n".join(lines) + "\n")
    return targets, records


def run(targets, records, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--targets", str(targets), str(records), *extra],
                          capture_output=True, text=True)


def test_complete_campaign_passes(tmp_path):
    result = run(*write_campaign(tmp_path), "--slots")
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("leave_out", [0, 1])
def test_register_left_out_fails(tmp_path, leave_out):
    result = run(*write_campaign(tmp_path, leave_out))
    assert result.returncode != 0
    assert "never upset" in result.stdout


def test_unrepaired_and_missing_tables_fail(tmp_path):
    targets, records = write_campaign(tmp_path)
    records.write_text(records.read_text().replace("R 1 2 2 100 1 0", "R 1 2 2 100 -1 0"))
    result = run(targets, records, "--banks", "0")
    assert result.returncode != 0
    assert "not repaired" in result.stdout
    assert "PRI 0 bank 0: 0 of 23 bit positions upset" in result.stdout


def test_unparsed_line_fails(tmp_path):
    targets, records = write_campaign(tmp_path)
    records.write_text(records.read_text() + "R 1 2\n")
    assert run(targets, records).returncode != 0
