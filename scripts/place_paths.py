#!/usr/bin/env python3
"""Estimate the longest register-to-register paths of one clock on a placed nextpnr-ecp5 netlist."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# DELAY MODEL (ns)
# A rough stand-in for the router, fitted by eye to the routed paths of runs/pnr-fifth.md: a
# connection costs a fixed part plus a part per tile of Manhattan distance. It ranks paths; it
# does not replace the routed figures.
NET_FIXED = 0.12
NET_PER_TILE = 0.07
CLK_TO_Q = 0.4
HARD_OUT = 2.5          # EBR and multiplier outputs
LUT = 0.2
CARRY_IN = 0.05
CARRY_OUT = 0.35
MUX = 0.3


def location(cell):
    found = re.match(r"X(\d+)/Y(\d+)", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(found.group(1)), int(found.group(2))) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed netlist written by nextpnr --write")
    parser.add_argument("--clock", default="core_clk", help="part of the clock net name")
    parser.add_argument("--paths", type=int, default=20, help="distinct paths to print")
    args = parser.parse_args()

    netlist = json.load(open(args.placed))
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("place_paths: no single top module")
        return 2
    cells = tops[0]["cells"]
    names = {}
    for name, net in tops[0]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    placed = sum(1 for c in cells.values() if location(c))
    if placed == 0:
        print("place_paths: the netlist holds no placed cell")
        return 2

    driver = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)

    def clock_of(cell):
        bits = cell["connections"].get("CLK", [])
        return names.get(bits[0], "") if bits else ""

    def net_delay(bit, sink, port):
        source, source_port = driver[bit]
        if source_port == "FCO" and port == "FCI":
            return 0.0
        a, b = location(cells[source]), location(cells[sink])
        if a is None or b is None:
            return 0.5
        return NET_FIXED + NET_PER_TILE * (abs(a[0] - b[0]) + abs(a[1] - b[1]))

    def cell_delay(port, out):
        if port == "FCI":
            return CARRY_IN if out == "FCO" else LUT + CARRY_IN
        return {"FCO": CARRY_OUT, "OFX": MUX}.get(out, LUT)

    # ARRIVAL
    # Paths start at flip-flops of the clock and at EBR or multiplier outputs, and run through
    # TRELLIS_COMB cells only. Other cells (I/O, clock buffers, reset buffers) start no path.
    arrival = {}
    sys.setrecursionlimit(200000)

    def arrive(bit):
        if bit in arrival:
            return arrival[bit][0]
        if bit not in driver:
            arrival[bit] = (float("-inf"), None)
            return arrival[bit][0]
        cell_name, out = driver[bit]
        cell = cells[cell_name]
        if cell["type"] != "TRELLIS_COMB":
            start = float("-inf")
            if cell["type"] == "TRELLIS_FF" and args.clock in clock_of(cell):
                start = CLK_TO_Q
            elif cell["type"] in ("DP16KD", "MULT18X18D"):
                start = HARD_OUT
            arrival[bit] = (start, None)
            return start
        arrival[bit] = (float("-inf"), None)
        best = (float("-inf"), None)
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port in ("WCK", "WRE"):
                continue
            for source in bits:
                if isinstance(source, int) and source in driver:
                    t = arrive(source) + net_delay(source, cell_name, port) + cell_delay(port, out)
                    if t > best[0]:
                        best = (t, source)
        arrival[bit] = best
        return best[0]

    ends = []
    for cell_name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or args.clock not in clock_of(cell):
            continue
        for port in ("DI", "M", "CE", "LSR"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int) and bit in driver:
                    t = arrive(bit) + net_delay(bit, cell_name, port)
                    if t > float("-inf"):
                        ends.append((t, cell_name, port, bit))
    if not ends:
        print(f"place_paths: no path ends at a flip-flop of {args.clock}")
        return 2
    ends.sort(key=lambda e: -e[0])

    # REPORT
    print(f"{len(ends)} path ends on {args.clock}, longest estimate {ends[0][0]:.2f} ns")
    histogram = Counter(int(e[0]) for e in ends)
    print("ends by estimate (ns: count): " + ", ".join(f"{k}: {histogram[k]}" for k in sorted(histogram)[-8:]))
    seen = set()
    for t, cell_name, port, bit in ends:
        steps = []
        while bit is not None and bit in driver:
            steps.append((arrival[bit][0], driver[bit][0], names.get(bit, "?"), location(cells[driver[bit][0]])))
            bit = arrival[bit][1]
        steps.reverse()
        key = re.sub(r"\[\d+\]|_\d+", "", steps[0][1]) + " > " + re.sub(r"\[\d+\]|_\d+", "", cell_name)
        if key in seen:
            continue
        seen.add(key)
        print(f"\n{t:.2f} ns to {cell_name}.{port} at {location(cells[cell_name])}")
        for at, source, net, where in steps:
            print(f"    {at:6.2f}  {where}  {source}  ({net})")
        if len(seen) >= args.paths:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
