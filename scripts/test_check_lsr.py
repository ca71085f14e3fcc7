import json

import check_lsr


def flop(lsr, mode=None):
    cell = {"type": "TRELLIS_FF", "parameters": {}, "connections": {"LSR": [lsr]}}
    if mode:
        cell["parameters"]["SRMODE"] = mode
    return cell


def write(tmp_path, cells):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"top": {"cells": dict(enumerate(cells))}}}))
    return str(path)


def test_large_class_passes(tmp_path):
    cells = [flop(7) for _ in range(32)] + [flop("0") for _ in range(5)]
    assert check_lsr.main([write(tmp_path, cells)]) == 0


def test_small_sync_class_fails(tmp_path):
    cells = [flop(7) for _ in range(32)] + [flop(9) for _ in range(31)]
    assert check_lsr.main([write(tmp_path, cells)]) == 1


def test_small_async_class_passes(tmp_path):
    cells = [flop(7) for _ in range(32)] + [flop(9, "ASYNC") for _ in range(3)]
    assert check_lsr.main([write(tmp_path, cells)]) == 0


def test_empty_netlist_fails(tmp_path):
    assert check_lsr.main([write(tmp_path, [])]) == 1
