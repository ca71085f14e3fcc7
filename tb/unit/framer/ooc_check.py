"""Check the framer's out-of-context run against its clock target and its resource row."""

import argparse
import json
import re
import sys


def main(argv=None):
    ap = argparse.ArgumentParser()
    ap.add_argument("report")
    ap.add_argument("log")
    ap.add_argument("--target", type=float, required=True)
    ap.add_argument("--luts", type=int, required=True)
    ap.add_argument("--ebr", type=int, required=True)
    args = ap.parse_args(argv)

    try:
        report = json.load(open(args.report))
        log = open(args.log).read()
    except (OSError, ValueError) as err:
        print(f"ooc-framer: FAIL no report ({err})")
        return 1

    # LUT4 count before packing includes carry cells and LUT RAM
    found = re.search(r"Total LUT4s:\s+(\d+)/", log)
    fmax = report.get("fmax", {})
    ebr = report.get("utilization", {}).get("DP16KD", {}).get("used")
    if not found or not fmax or ebr is None:
        print("ooc-framer: FAIL report lacks the LUT count, the clock or the EBR count")
        return 1
    luts = int(found.group(1))
    achieved = min(clock["achieved"] for clock in fmax.values())

    print(f"ooc-framer: {achieved:.1f} MHz (target {args.target:.0f}), {luts} LUT4 (row {args.luts}), "
          f"{ebr} EBR (row {args.ebr})")
    ok = achieved >= args.target and luts <= args.luts and ebr <= args.ebr
    print("ooc-framer: PASS" if ok else "ooc-framer: FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
