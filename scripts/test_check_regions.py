import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_regions import check  # noqa: E402
from floorplan import COPIES, REGIONS  # noqa: E402

CHECK = Path(__file__).resolve().parent / "check_regions.py"


def inside_cells():
    cells = {}
    for prefix, region in COPIES.items():
        x0, y0, x1, y1 = REGIONS[region]
        for k in range(20):
            cells[f"{prefix}q_TRELLIS_FF_Q_{k}"] = (x0 + k % (x1 - x0 + 1), y0 + k // (x1 - x0 + 1))
    cells["u_chan0.u_ddc.x"] = (3, 3)
    return cells


def placed_json(path, cells):
    module = {"cells": {name: {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/FF0"}}
                        for name, (x, y) in cells.items()}}
    path.write_text(json.dumps({"modules": {"bf_top": module}}))


def run(path):
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout


def test_copies_in_their_regions_pass(tmp_path):
    placed_json(tmp_path / "placed.json", inside_cells())
    code, out = run(tmp_path / "placed.json")
    assert code == 0, out
    assert "check_regions: PASS" in out


def test_planted_overlap_fails(tmp_path):
    cells = inside_cells()
    a_tile = cells["u_seq.u_copy_a.q_TRELLIS_FF_Q_0"]
    cells["u_seq.u_copy_b.planted"] = a_tile
    placed_json(tmp_path / "placed.json", cells)
    code, out = run(tmp_path / "placed.json")
    assert code == 1
    assert "holds cells of u_seq.u_copy_a., u_seq.u_copy_b." in out
    assert "lies outside ctrl1" in out


def test_missing_copy_fails():
    cells = {k: v for k, v in inside_cells().items() if not k.startswith("u_seq.u_copy_c.")}
    faults, _ = check(cells)
    assert "no placed cell of u_seq.u_copy_c." in faults


def test_regions_too_close_fail():
    regions = dict(REGIONS, ctrl1=(46, 28, 76, 62))
    faults, _ = check(inside_cells(), regions=regions)
    assert any("ctrl0 and ctrl1 leave 1 free" in fault for fault in faults)


def test_unplaced_netlist_fails(tmp_path):
    (tmp_path / "placed.json").write_text(json.dumps({"modules": {"bf_top": {"cells": {}}}}))
    code, out = run(tmp_path / "placed.json")
    assert code == 1
    assert "no placed cell" in out
