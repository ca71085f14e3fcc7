"""Check an out-of-context nextpnr run: the clock must reach the target and the report must exist."""

import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", type=Path)
parser.add_argument("log", type=Path)
parser.add_argument("--target", type=float, required=True, help="MHz")
parser.add_argument("--stat", type=Path, help="yosys stat output, for the cell counts")
args = parser.parse_args()

if not args.report.exists():
    sys.exit(f"ooc: no report {args.report}, see {args.log}")
report = json.loads(args.report.read_text())
fmax = report.get("fmax", {})
if not fmax:
    sys.exit(f"ooc: no clock in {args.report}")

worst = None
for clock, figures in fmax.items():
    achieved = figures["achieved"]
    print(f"ooc: {clock}: {achieved:.1f} MHz achieved, {figures['constraint']:.1f} MHz constraint")
    worst = achieved if worst is None else min(worst, achieved)

used = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_RAMW"):
    if cell in used:
        print(f"ooc: {cell} {used[cell]['used']} of {used[cell]['available']}")

if args.stat:
    text = args.stat.read_text()
    luts = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+LUT4\s*$", text, re.M))
    print(f"ooc: LUT4 after synthesis {luts}")

if worst < args.target:
    sys.exit(f"ooc: {worst:.1f} MHz is below the {args.target:.1f} MHz target")
print("ooc: PASS")
