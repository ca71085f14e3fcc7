#!/usr/bin/python3
"""Write the block RAM rows of a synthesized netlist that hold a case's preloaded tables.

The RTL testbench loads the tables of a case into the RAM arrays by $readmemh. The netlist has
DP16KD cells instead, so each preload file is split here into the rows of the cells that hold its
table, found from the read-data and address nets of each cell. The DP16KD model of rtl/sim/netlist
reads the result with +ebr_preload=<file>.
"""

import argparse
import json
import sys
from pathlib import Path

# Table of the preload events and the RAM instance that holds it.
TABLE_PATHS = {
    "HB": "u_chan{c}.u_ddc.u_coef.u_table",
    "FRAC": "u_chan{c}.u_align.coefs.table_ram",
    "REPLICA": "u_chan{c}.u_calib.rep_ram",
    "WEIGHT": "u_sum.g_table[{c}].weights",
    "PRI": "u_seq.u_pri_table",
}

# Read data and address port names of ram_tdp (a, b) and ram_sdp.
READ_PORTS = {"rdata_a": "addr_a", "rdata_b": "addr_b", "rdata": "raddr"}


class PreloadError(Exception):
    pass


def bit_names(module, prefix):
    """Every public name of each net bit, as (name, index) pairs with the instance path in front."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((prefix + name, index))
    return names


def block_rams(modules, top):
    """(instance path, cell, net names of its module) of every DP16KD below the top module. The
    netlist keeps some units as modules of their own, each instantiated once."""
    found = []

    def walk(module, prefix):
        names = bit_names(module, prefix)
        for name, cell in sorted(module["cells"].items()):
            if cell["type"] == "DP16KD":
                found.append((prefix + name, cell, names))
            elif cell["type"] in modules:
                walk(modules[cell["type"]], prefix + name + ".")

    walk(modules[top], "")
    return found


def pin_bits(cell, prefix, count):
    return [cell["connections"].get(f"{prefix}{k}", ["x"])[0] for k in range(count)]


def port_of(bits, names, path):
    """The RAM port whose read data the pins carry, and the data bit of each pin (None if unused)."""
    port, data = None, []
    for bit in bits:
        found = None
        for name, index in names.get(bit, []) if isinstance(bit, int) else []:
            for read in READ_PORTS:
                if name == f"{path}.{read}":
                    found = (read, index)
        if found is None:
            data.append(None)
            continue
        if port not in (None, found[0]):
            raise PreloadError(f"{path}: one DP16KD port carries {port} and {found[0]}")
        port = found[0]
        data.append(found[1])
    return port, data


def address_map(bits, names, path, port, first):
    """Checks that address pin first + i carries bit i of the RAM address, and returns the width."""
    want = f"{path}.{READ_PORTS[port]}"
    width = 0
    for pin, bit in enumerate(bits[first:]):
        if bit in ("0", "1"):
            if bit == "1":
                raise PreloadError(f"{path}: address pin {first + pin} is tied high")
            continue
        if (want, pin) not in names.get(bit, []):
            raise PreloadError(f"{path}: address pin {first + pin} does not carry {want}[{pin}]")
        width = pin + 1
    return width


def parameter(cell, name, default):
    """An integer parameter, which the JSON netlist writes as a binary string."""
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if isinstance(value, str) else int(value)


def cell_rows(name, cell, names, path, words):
    """The rows of one DP16KD cell that hold part of the table at path, or {} if it holds none."""
    width_a = parameter(cell, "DATA_WIDTH_A", 18)
    width_b = parameter(cell, "DATA_WIDTH_B", 18)
    rows = {}

    def put(row, bit, value):
        rows[row] = rows.get(row, 0) | (value << bit)

    for side, width in (("A", width_a), ("B", width_b)):
        if width == 36 and side == "A":
            continue
        out = pin_bits(cell, f"DO{side}", 18)
        port, data = port_of(out, names, path)
        if port is None:
            continue
        address = pin_bits(cell, f"AD{side}", 14)
        if width == 36:
            low = port_of(pin_bits(cell, "DOA", 18), names, path)
            if low[0] != port:
                raise PreloadError(f"{name}: 36-bit read with its low half on another port")
            span = address_map(address, names, path, port, 5)
            for word in range(min(len(words), 1 << span)):
                for pin in range(18):
                    if low[1][pin] is not None:
                        put(2 * word, pin, (words[word] >> low[1][pin]) & 1)
                    if data[pin] is not None:
                        put(2 * word + 1, pin, (words[word] >> data[pin]) & 1)
        elif width == 18:
            span = address_map(address, names, path, port, 4)
            for word in range(min(len(words), 1 << span)):
                for pin in range(18):
                    if data[pin] is not None:
                        put(word, pin, (words[word] >> data[pin]) & 1)
        elif width == 9:
            span = address_map(address, names, path, port, 3)
            for word in range(min(len(words), 1 << span)):
                for pin in range(9):
                    if data[pin] is not None:
                        put(word >> 1, 9 * (word & 1) + pin, (words[word] >> data[pin]) & 1)
        else:
            raise PreloadError(f"{name}: DP16KD read width {width} is not handled")
        if len(words) > (1 << span):
            raise PreloadError(f"{path}: {len(words)} preload words, the cell's address has {span} bits")
        return rows
    return rows


def read_hex(path):
    words = []
    for line in Path(path).read_text().split("\n"):
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", help="synthesized JSON netlist")
    parser.add_argument("case", help="case folder with events.txt and the preload files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="bf_top")
    args = parser.parse_args()

    try:
        modules = json.loads(Path(args.netlist).read_text())["modules"]
        rams = block_rams(modules, args.top)
        case = Path(args.case)
        lines, tables = [], 0
        for event in (case / "events.txt").read_text().split("\n"):
            fields = event.split()
            if len(fields) < 6 or fields[1] != "preload":
                continue
            table, channel, file = fields[2], int(fields[3]), fields[4]
            if table not in TABLE_PATHS:
                raise PreloadError(f"no RAM known for table {table}")
            path = TABLE_PATHS[table].format(c=channel)
            words = read_hex(case / file)
            if len(words) != int(fields[5]):
                raise PreloadError(f"{file}: {len(words)} words, events.txt says {fields[5]}")
            cells = 0
            for name, cell, names in rams:
                rows = cell_rows(name, cell, names, path, words)
                if rows:
                    cells += 1
                    lines += [f"{name} {row} {value:05x}" for row, value in sorted(rows.items())]
            if cells == 0:
                raise PreloadError(f"{table} {channel}: no DP16KD reads {path}")
            tables += 1
            print(f"netlist_preload: {table} {channel}: {len(words)} words in {cells} DP16KD")
        if tables == 0:
            raise PreloadError(f"{case / 'events.txt'} has no preload")
    except (PreloadError, OSError, KeyError, ValueError) as error:
        print(f"netlist_preload: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
