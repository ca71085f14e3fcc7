# nextpnr-ecp5 --pre-place script: region constraints and demand count per region.
import os
import re
import sys
from collections import Counter

# REGIONS (x0, y0, x1, y1 inclusive; edges on gaps between DSP columns)
REGIONS = {
    "left":   (0, 0, 46, 95),
    "middle": (47, 0, 76, 95),
    "right":  (77, 0, 126, 95),
    "ctrl0":  (25, 0, 46, 40),
    "ctrl1":  (47, 28, 76, 62),
    "ctrl2":  (77, 0, 98, 40),
}

# ASSIGNMENT (first matching cell-name prefix wins)
ASSIGN = [
    (r"^u_seq\.u_copy_a\.", "ctrl0"),
    (r"^u_seq\.u_copy_b\.", "ctrl1"),
    (r"^u_seq\.u_copy_c\.", "ctrl2"),
    (r"^u_chan0\.", "left"),
    (r"^u_chan1\.", "left"),
    (r"^u_chan2\.", "right"),
    (r"^u_chan3\.", "right"),
    (r"^u_sum\.", "middle"),
    (r"^u_framer\.", "middle"),
]

LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
LIMIT = float(os.environ.get("BF_REGION_LIMIT", "0.90"))


def inside(rect, loc):
    x0, y0, x1, y1 = rect
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


# SUPPLY
supply = {name: Counter() for name in REGIONS}
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    if bel_type not in LOGIC:
        continue
    loc = ctx.getBelLocation(bel)
    for name, rect in REGIONS.items():
        if inside(rect, loc):
            supply[name][bel_type] += 1

for name, rect in REGIONS.items():
    ctx.createRectangularRegion(name, *rect)

# DEMAND
demand = {name: Counter() for name in REGIONS}
matched = Counter()
for cell_name, cell in ctx.cells:
    if cell.type not in LOGIC:
        continue
    for pattern, region in ASSIGN:
        if re.match(pattern, cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            demand[region][cell.type] += 1
            matched[pattern] += 1
            break

# Each control copy also loads the column region it sits in.
for copy, column in (("ctrl0", "left"), ("ctrl1", "middle"), ("ctrl2", "right")):
    demand[column].update(demand[copy])

failed = False
print("preplace: region demand against bels")
for name in REGIONS:
    for bel_type in sorted(LOGIC):
        need = demand[name][bel_type]
        have = supply[name][bel_type]
        if need == 0:
            continue
        share = need / have if have else float("inf")
        flag = "OVER" if share > LIMIT else "ok"
        print(f"preplace: {name:7s} {bel_type:13s} {need:6d} / {have:6d} {100 * share:6.1f}% {flag}")
        if share > LIMIT:
            failed = True

for pattern, _ in ASSIGN:
    if matched[pattern] == 0:
        print(f"preplace: no cell matches {pattern}")
        failed = True

if failed:
    print("preplace: FAIL")
    sys.exit(1)
print("preplace: PASS")
