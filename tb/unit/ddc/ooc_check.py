#!/usr/bin/python3
"""Check the out-of-context DDC run against the clock and the per-channel budget."""

import json
import sys

CORE_MHZ = 120.0
AIM_MHZ = 160.0

# Requirement row for four channels, and our plan for one
ROW = {"TRELLIS_COMB": 12800, "DP16KD": 16, "MULT18X18D": 56}
PLAN = {"TRELLIS_COMB": 3200, "DP16KD": 4, "MULT18X18D": 12}
NAMES = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "EBR", "MULT18X18D": "MULT"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ooc_check.py REPORT.json PNR.log")
    try:
        report = json.load(open(sys.argv[1]))
        log = open(sys.argv[2]).read()
    except (OSError, ValueError) as error:
        sys.exit(f"ooc-ddc: no usable nextpnr report ({error})")
    if "Program finished normally" not in log:
        sys.exit("ooc-ddc: nextpnr did not finish, see " + sys.argv[2])

    failures = []
    clocks = report.get("fmax", {})
    if "clk" not in clocks:
        sys.exit("ooc-ddc: no fmax for clk in the report")
    fmax = clocks["clk"]["achieved"]
    print(f"clk: {fmax:.1f} MHz (core {CORE_MHZ:.0f} MHz, aim {AIM_MHZ:.0f} MHz: "
          f"{'met' if fmax >= AIM_MHZ else 'not met'})")
    if fmax < CORE_MHZ:
        failures.append(f"fmax {fmax:.1f} MHz below {CORE_MHZ:.0f} MHz")

    used = {name: cell["used"] for name, cell in report.get("utilization", {}).items()}
    print(f"{'cell':6} {'used':>6} {'plan':>6} {'row/4':>6}")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        if name not in used:
            sys.exit(f"ooc-ddc: {name} missing from the utilisation report")
        plan = PLAN.get(name)
        row = ROW.get(name)
        print(f"{NAMES[name]:6} {used[name]:6d} {plan if plan else '-':>6} "
              f"{row / 4 if row else '-':>6}")
        if plan is not None and used[name] > plan:
            failures.append(f"{NAMES[name]} {used[name]} over the plan of {plan}")

    if failures:
        sys.exit("ooc-ddc: " + "; ".join(failures))
    print("ooc-ddc: within clock and budget")


if __name__ == "__main__":
    main()
