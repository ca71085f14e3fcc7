#!/usr/bin/env python3
"""Packed LUT positions and flip-flops of a placed netlist by unit, against the requirement table."""
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

# ROWS (requirement table: LUT estimate for all instances of the row)
# A cell counts in the first row whose pattern matches its name. Packed cells keep the name of a
# yosys cell, which carries the hierarchy of the flattened design, so a cell on a unit boundary can
# land in the neighbouring unit, and cells that yosys or nextpnr named afresh count as unnamed.
ROWS = [
    ("ADC lane capture, deskew, word alignment (with the channel FIFO)", 2800,
     r"^u_chan\d\.u_(capture|fifo)\."),
    ("DDC and polyphase decimator", 12800, r"^u_chan\d\.u_ddc\."),
    ("Calibration correlators", 9600, r"^u_chan\d\.u_calib\."),
    ("Fractional-delay aligner, window gate, echo buffer", 6400, r"^u_chan\d\.u_align\."),
    ("Weighted channel sum, weight tables", 3500, r"^u_sum\."),
    ("Sequencer: three copies", None, r"^u_seq\.u_copy_[abc]\."),
    ("Sequencer: events, commit check, time core and voters", None, r"^u_seq\."),
    ("Register file", None, r"^u_regs\."),
    ("SECDED scrubber", 3000, r"^u_scrub\."),
    ("Output link framer and line buffers", 2200, r"^(u_framer|u_link|u_bank2_link|u_ln_\w+)\."),
    ("Host port and telemetry crossing", 1200, r"^(u_host|u_cdc)\."),
    ("Channel control (fault levels, taps, clock status)", None, r"^u_chan\d\."),
    ("Clocking", None, r"^u_clk\."),
    ("Unnamed (top level or renamed by the tools)", None, r""),
]
CONTROL_ROW = 7500  # sequencer, time counter, register file and voters together
TYPES = ("TRELLIS_COMB", "TRELLIS_FF")


def count(cells):
    table = {name: Counter() for name, _, _ in ROWS}
    for name, cell_type in cells:
        if cell_type not in TYPES:
            continue
        for row, _, pattern in ROWS:
            if re.match(pattern, name):
                table[row][cell_type] += 1
                break
    return table


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", type=Path)
    args = parser.parse_args(argv)
    try:
        design = json.loads(args.placed.read_text())
        module = next(iter(design["modules"].values()))
        cells = [(name, cell["type"]) for name, cell in module["cells"].items()]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"unit_budget: {args.placed}: {error}")
        return 1
    table = count(cells)
    total = Counter()
    for row in table.values():
        total.update(row)
    if total["TRELLIS_COMB"] == 0:
        print("unit_budget: no logic cell in the netlist")
        return 1

    print("| Unit | LUT positions | Flip-flops | Requirement LUT estimate |")
    print("|---|---|---|---|")
    for row, estimate, _ in ROWS:
        luts, flops = table[row]["TRELLIS_COMB"], table[row]["TRELLIS_FF"]
        print(f"| {row} | {luts:,} | {flops:,} | {f'{estimate:,}' if estimate else ''} |")
    control = sum(table[row]["TRELLIS_COMB"] for row, _, _ in ROWS
                  if row.startswith("Sequencer") or row == "Register file")
    print(f"| Sequencer, time counter, register file and voters together | {control:,} | | {CONTROL_ROW:,} |")
    print(f"| Total | {total['TRELLIS_COMB']:,} | {total['TRELLIS_FF']:,} | 49,000 |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
