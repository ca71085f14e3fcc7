import json

import pytest

import path_depth

FF_PINS = {"CLK": "input", "DI": "input", "CE": "input", "LSR": "input", "Q": "output"}
LUT_PINS = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}
CCU2C_PINS = {**{f"{p}{i}": "input" for p in "ABCD" for i in (0, 1)}, "CIN": "input",
              "S0": "output", "S1": "output", "COUT": "output"}


class Builder:
    """A flat yosys JSON module built cell by cell, with one scope per unit."""

    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.next_bit = 10

    def net(self, name=None):
        bit = self.next_bit
        self.next_bit += 1
        if name:
            self.netnames[name] = {"hide_name": 0, "bits": [bit],
                                   "attributes": {"hdlname": name.replace(".", " ")}}
        return bit

    def unit(self, name):
        self.cells[name] = {"type": "$scopeinfo", "attributes": {"hdlname": name},
                            "parameters": {"TYPE": "module"}, "port_directions": {}, "connections": {}}

    def ff(self, name, d, q, ce="1"):
        self.cells[name] = {"type": "TRELLIS_FF", "port_directions": FF_PINS,
                            "connections": {"CLK": [1], "DI": [d], "CE": [ce], "LSR": ["0"], "Q": [q]}}

    def lut(self, name, inputs, z):
        pins = dict(zip("ABCD", [[b] for b in inputs] + [["0"]] * (4 - len(inputs))))
        self.cells[name] = {"type": "LUT4", "port_directions": LUT_PINS,
                            "connections": {**pins, "Z": [z]}}

    def ccu(self, name, **pins):
        connections = {pin: ["0"] for pin in CCU2C_PINS}
        connections.update({pin: [bit] for pin, bit in pins.items()})
        self.cells[name] = {"type": "CCU2C", "port_directions": CCU2C_PINS, "connections": connections}

    def chain(self, prefix, source, count):
        for i in range(count):
            out = self.net()
            self.lut(f"{prefix}_{i}", [source], out)
            source = out
        return source

    def data(self, extra=None):
        modules = {"top": {"attributes": {"top": "1"}, "ports": {}, "cells": self.cells,
                           "netnames": self.netnames}}
        modules.update(extra or {})
        return {"modules": modules}

    def write(self, tmp_path, extra=None):
        path = tmp_path / "netlist.json"
        path.write_text(json.dumps(self.data(extra)))
        return str(path)


def analyse(builder, **options):
    return path_depth.Analysis(path_depth.Netlist(builder.data()), **options)


def run(tmp_path, builder, *args):
    out = tmp_path / "figures.json"
    status = path_depth.main([builder.write(tmp_path), "--json", str(out), *args])
    return status, (json.loads(out.read_text()) if status == 0 else None)


def test_lut_chain_depth(tmp_path):
    b = Builder()
    b.unit("u_a")
    start = b.net()
    b.ff("u_a.first", b.net(), start)
    b.ff("u_a.last", b.chain("u_a.logic", start, 3), b.net())
    status, figures = run(tmp_path, b, "--all-pairs")
    assert status == 0
    (path,) = figures["pairs"]
    assert (path["start_unit"], path["end_unit"], path["luts"], path["carries"]) == ("u_a", "u_a", 3, 0)
    assert path["start"] == "u_a.first" and path["end"] == "u_a.last"
    assert [cell["cell"] for cell in path["cells"]] == ["u_a.first", "u_a.logic_0", "u_a.logic_1",
                                                        "u_a.logic_2", "u_a.last"]


def test_deepest_of_two_paths(tmp_path):
    b = Builder()
    b.unit("u_a")
    start = b.net()
    b.ff("u_a.first", b.net(), start)
    b.ff("u_a.short", b.chain("u_a.short", start, 1), b.net())
    b.ff("u_a.long", b.chain("u_a.long", start, 4), b.net())
    pairs = analyse(b).pair_paths(per_pair=2)[("u_a", "u_a")]
    assert [(p["end"], p["luts"]) for p in pairs] == [("u_a.long", 4), ("u_a.short", 1)]


def test_carry_chain_weight():
    b = Builder()
    b.unit("u_a")
    start, carry, sum_bit = b.net(), b.net(), b.net()
    b.ff("u_a.first", b.net(), start)
    b.ccu("u_a.add_0", A0=start, COUT=carry)
    b.ccu("u_a.add_1", CIN=carry, S1=sum_bit)
    b.ff("u_a.last", b.chain("u_a.logic", sum_bit, 1), b.net())
    path = analyse(b, carry_weight=0.15).pair_paths()[("u_a", "u_a")][0]
    assert (path["luts"], path["carries"], path["weight"]) == (1, 2, 1.3)


def test_carry_halves_are_not_a_loop():
    # S0 does not depend on the upper half, so S0 -> LUT -> A1 of one cell is a path, not a loop
    b = Builder()
    b.unit("u_a")
    start, low, back, high = b.net(), b.net(), b.net(), b.net()
    b.ff("u_a.first", b.net(), start)
    b.ccu("u_a.add", A0=start, S0=low, A1=back, S1=high)
    b.lut("u_a.between", [low], back)
    b.ff("u_a.last", high, b.net())
    path = analyse(b).pair_paths()[("u_a", "u_a")][0]
    assert (path["luts"], path["carries"]) == (1, 2)


def test_cross_unit_path_and_threshold(tmp_path):
    b = Builder()
    b.unit("u_a")
    b.unit("u_b")
    start, registered = b.net(), b.net("u_a.ready")
    b.ff("u_a.state", b.net(), start)
    b.ff("u_a.ready_q", b.net(), registered)
    port = b.net("u_a.result")
    b.lut("u_a.result_2", [b.chain("u_a.logic", start, 2)], port)
    b.ff("u_b.capture", b.chain("u_b.logic", port, 1), b.net())
    b.ff("u_b.ready", b.chain("u_b.take", registered, 1), b.net())
    status, figures = run(tmp_path, b)
    assert status == 0
    deepest = max(figures["pairs"], key=lambda p: p["weight"])
    assert (deepest["start_unit"], deepest["end_unit"], deepest["luts"]) == ("u_a", "u_b", 4)
    assert [(c["from"], c["to"], c["net"], c["before"], c["after"]) for c in figures["crossings"]] \
        == [("u_a", "u_b", "u_a.result", 3, 1)]
    status, figures = run(tmp_path, b, "--threshold", "3")
    assert status == 0 and figures["crossings"] == []


def test_submodule_is_flattened(tmp_path):
    b = Builder()
    start, end = b.net(), b.net()
    b.ff("first", b.net(), start)
    b.cells["u_keep"] = {"type": "kept", "port_directions": {"i": "input", "o": "output"},
                         "connections": {"i": [start], "o": [end]}}
    b.ff("last", end, b.net())
    kept = {"attributes": {}, "ports": {"i": {"direction": "input", "bits": [2]},
                                        "o": {"direction": "output", "bits": [3]}},
            "cells": {"inner": {"type": "LUT4", "port_directions": LUT_PINS,
                                "connections": {"A": [2], "B": [4], "C": ["0"], "D": ["0"], "Z": [3]}},
                      "middle": {"type": "LUT4", "port_directions": LUT_PINS,
                                 "connections": {"A": [2], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [4]}}},
            "netnames": {}}
    out = tmp_path / "figures.json"
    assert path_depth.main([b.write(tmp_path, {"kept": kept}), "--all-pairs", "--json", str(out)]) == 0
    (path,) = json.loads(out.read_text())["pairs"]
    assert path["luts"] == 2
    assert [cell["unit"] for cell in path["cells"]] == ["top", "u_keep", "u_keep", "top"]


def test_lutram_read_is_one_level():
    b = Builder()
    b.unit("u_a")
    address, word = b.net(), b.net()
    b.ff("u_a.pointer", b.net(), address)
    b.cells["u_a.table"] = {
        "type": "TRELLIS_DPR16X4",
        "port_directions": {"DI": "input", "WAD": "input", "WRE": "input", "WCK": "input",
                            "RAD": "input", "DO": "output"},
        "connections": {"DI": ["0"] * 4, "WAD": ["0"] * 4, "WRE": ["0"], "WCK": [1],
                        "RAD": [address, "0", "0", "0"], "DO": [word, "x", "x", "x"]}}
    b.ff("u_a.out", b.chain("u_a.logic", word, 2), b.net())
    paths = analyse(b).pair_paths()[("u_a", "u_a")]
    assert (paths[0]["start"], paths[0]["luts"]) == ("u_a.pointer", 3)


def test_multiplier_ends_and_starts_paths():
    b = Builder()
    b.unit("u_a")
    operand, product = b.net(), b.net()
    b.ff("u_a.operand", b.net(), operand)
    b.cells["u_a.mult"] = {"type": "MULT18X18D", "port_directions": {"A0": "input", "P0": "output"},
                           "connections": {"A0": [b.chain("u_a.before", operand, 1)], "P0": [product]}}
    b.ff("u_a.product", b.chain("u_a.after", product, 2), b.net())
    ends = {p["end"]: p["luts"] for p in analyse(b).pair_paths(per_pair=5)[("u_a", "u_a")]}
    assert ends == {"u_a.mult": 1, "u_a.product": 2}


def test_fanout_table():
    b = Builder()
    b.unit("u_a")
    b.unit("u_b")
    enable = b.net("u_a.enable")
    b.ff("u_a.enable_q", b.net(), enable)
    for i in range(3):
        b.ff(f"u_a.hold_{i}", b.net(), b.net(), ce=enable)
    for i in range(2):
        b.ff(f"u_b.hold_{i}", b.net(), b.net(), ce=enable)
    top = analyse(b).fanouts(1)[0]
    assert (top["net"], top["pins"], top["units"]) == ("u_a.enable[0]", 5, {"u_a": 3, "u_b": 2})


def test_loop_is_an_error(tmp_path, capsys):
    b = Builder()
    first, second = b.net(), b.net()
    b.lut("spin_a", [second], first)
    b.lut("spin_b", [first], second)
    b.ff("sink", first, b.net())
    assert path_depth.main([b.write(tmp_path)]) == 1
    error = capsys.readouterr().err
    assert "combinational loop" in error and "spin_a" in error and "spin_b" in error


def test_missing_file_fails(tmp_path, capsys):
    assert path_depth.main([str(tmp_path / "absent.json")]) == 1
    assert "cannot read" in capsys.readouterr().err


def test_netlist_without_cells_fails(tmp_path, capsys):
    path = tmp_path / "empty.json"
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "1"}, "cells": {},
                                                    "netnames": {}, "ports": {}}}}))
    assert path_depth.main([str(path)]) == 1
    assert "has no cells" in capsys.readouterr().err


@pytest.mark.parametrize("text", ["", "[]", "{\"modules\": {}}", "{\"modules\""])
def test_bad_json_fails(tmp_path, text):
    path = tmp_path / "bad.json"
    path.write_text(text)
    assert path_depth.main([str(path)]) == 1


def test_no_register_path_fails(tmp_path):
    b = Builder()
    b.lut("alone", [b.net()], b.net())
    assert path_depth.main([b.write(tmp_path)]) == 1
