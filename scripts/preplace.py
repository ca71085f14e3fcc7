# nextpnr-ecp5 --pre-place script: region constraints and demand count per region.
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.environ.get("BF_SCRIPT_DIR", "scripts"))
from floorplan import COPIES, REGIONS  # noqa: E402
from pnr_clocks import constrain  # noqa: E402

constrain(ctx)  # noqa: F821

LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}
HARD = {"DP16KD", "MULT18X18D"}
LIMIT = float(os.environ.get("BF_REGION_LIMIT", "0.90"))

# SCOPE
# "all" holds every logic cell of a channel, the sum and the framer in its column and each control
# copy in its own region. "hard" holds only the multipliers and EBRs, with channels 1 and 2 free to
# use the middle columns, and "hard_ctrl" adds the control copies. The fabric logic they leave free
# keeps legalisation easy, and no DSP row fills up under the channels. "none" sets the clocks only.
SCOPE = os.environ.get("BF_REGION_SCOPE", "all")
if SCOPE not in ("all", "hard", "hard_ctrl", "none"):
    print(f"preplace: unknown BF_REGION_SCOPE {SCOPE}")
    sys.exit(1)
WIDE = SCOPE != "all"

# ASSIGNMENT (first matching cell-name prefix wins)
ASSIGN = [("^" + re.escape(prefix), region) for prefix, region in COPIES.items()] + [
    (r"^u_chan0\.", "left"),
    (r"^u_chan1\.", "left_middle" if WIDE else "left"),
    (r"^u_chan2\.", "middle_right" if WIDE else "right"),
    (r"^u_chan3\.", "right"),
    (r"^u_sum\.", "middle"),
    (r"^u_framer\.", "middle"),
]
if WIDE:
    ASSIGN.append((r".", "middle"))


def constrained(cell_type, region):
    if SCOPE == "none":
        return False
    if SCOPE == "all" or cell_type in HARD:
        return True
    return SCOPE == "hard_ctrl" and region.startswith("ctrl")


def inside(rect, loc):
    x0, y0, x1, y1 = rect
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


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
own = {name: Counter() for name in REGIONS}
matched = Counter()
for cell_name, cell in ctx.cells:
    if cell.type not in LOGIC:
        continue
    for pattern, region in ASSIGN:
        if re.match(pattern, cell_name):
            matched[pattern] += 1
            if constrained(cell.type, region):
                ctx.constrainCellToRegion(cell_name, region)
                own[region][cell.type] += 1
            break

# A region also carries the demand of every region that lies inside it.
demand = {name: Counter() for name in REGIONS}
for outer, outer_rect in REGIONS.items():
    for inner, inner_rect in REGIONS.items():
        if contains(outer_rect, inner_rect):
            demand[outer].update(own[inner])

failed = False
print(f"preplace: region demand against bels, scope {SCOPE}")
for name in REGIONS:
    for bel_type in sorted(LOGIC):
        need = demand[name][bel_type]
        have = supply[name][bel_type]
        if need == 0:
            continue
        share = need / have if have else float("inf")
        flag = "OVER" if share > LIMIT else "ok"
        print(f"preplace: {name:12s} {bel_type:13s} {need:6d} / {have:6d} {100 * share:6.1f}% {flag}")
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
