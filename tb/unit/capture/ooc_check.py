#!/usr/bin/python3
"""Fail unless every capture clock in the nextpnr report meets its constrained frequency."""
import json
import sys

# core_clk_q clocks a single flop, so nextpnr lists no paths inside its domain
WANTED = ("core_clk", "adc_sclk")


def main(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("ooc-capture: no usable report (%s)" % error)
        return 1
    fmax = report.get("fmax", {})
    status = 0
    for name in WANTED:
        found = [key for key in fmax if key.split("$")[-1] == name or key.endswith("$" + name)
                 or name in key.split("$")]
        if not found:
            print("ooc-capture: clock %s missing from the report" % name)
            status = 1
            continue
        for key in found:
            achieved = fmax[key]["achieved"]
            constraint = fmax[key]["constraint"]
            verdict = "met" if achieved >= constraint else "FAILED"
            print("%-40s %7.1f MHz of %6.1f MHz %s" % (key, achieved, constraint, verdict))
            if achieved < constraint:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
