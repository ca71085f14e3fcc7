#!/usr/bin/python3
"""Check the out-of-context calibration run against the clock and the requirement row."""

import json
import sys

CORE_MHZ = 120.0
AIM_MHZ = 160.0

# Requirement row for four channels. The specification counts 6 EBR a calibration unit by port mode.
ROW = {"TRELLIS_COMB": 9600, "DP16KD": 16, "MULT18X18D": 24}
SPEC = {"DP16KD": 6}
NAMES = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "EBR", "MULT18X18D": "MULT"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ooc_check.py REPORT.json PNR.log")
    try:
        report = json.load(open(sys.argv[1]))
        log = open(sys.argv[2]).read()
    except (OSError, ValueError) as error:
        sys.exit("ooc-calib: no usable nextpnr report (%s)" % error)
    if "Program finished normally" not in log:
        sys.exit("ooc-calib: nextpnr did not finish, see " + sys.argv[2])

    failures = []
    clocks = report.get("fmax", {})
    if "clk" not in clocks:
        sys.exit("ooc-calib: no fmax for clk in the report")
    fmax = clocks["clk"]["achieved"]
    print("clk: %.1f MHz (core %.0f MHz, aim %.0f MHz: %s)" % (
        fmax, CORE_MHZ, AIM_MHZ, "met" if fmax >= AIM_MHZ else "not met"))
    if fmax < CORE_MHZ:
        failures.append("fmax %.1f MHz below %.0f MHz" % (fmax, CORE_MHZ))

    used = {name: cell["used"] for name, cell in report.get("utilization", {}).items()}
    print("%-6s %6s %6s %6s" % ("cell", "used", "row/4", "spec"))
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        if name not in used:
            sys.exit("ooc-calib: %s missing from the utilisation report" % name)
        share = ROW[name] // 4 if name in ROW else None
        limit = SPEC.get(name, share)
        print("%-6s %6d %6s %6s" % (NAMES[name], used[name], share if share else "-", limit if limit else "-"))
        if limit is not None and used[name] > limit:
            failures.append("%s %d over %d" % (NAMES[name], used[name], limit))

    if failures:
        sys.exit("ooc-calib: " + "; ".join(failures))
    print("ooc-calib: within clock and budget")


if __name__ == "__main__":
    main()
