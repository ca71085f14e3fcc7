#!/usr/bin/python3
"""Fail unless every named clock in a nextpnr report meets its target in MHz."""

import json
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: check_timing.py report.json clock=MHz ...", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        fmax = json.load(handle).get("fmax", {})
    failed = False
    for target in sys.argv[2:]:
        clock, mhz = target.split("=")
        if clock not in fmax:
            print(f"{clock}: missing from the report")
            failed = True
            continue
        achieved = fmax[clock]["achieved"]
        ok = achieved >= float(mhz)
        failed |= not ok
        print(f"{clock}: {achieved:.1f} MHz against {float(mhz):.1f} MHz {'met' if ok else 'NOT MET'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
