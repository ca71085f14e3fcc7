#!/usr/bin/python3
"""Compare the calibration testbench log with the model's expected results."""

import argparse
import json
import pathlib
import sys
from collections import Counter

TONE_WORDS = range(0, 4)
LAG_WORDS = range(4, 7)


def parse(path):
    log = {"C": [], "T": [], "F": [], "M": [], "E": Counter(), "D": Counter(), "END": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        field = line.split()
        if not field:
            continue
        kind = field[0]
        if kind == "C" and len(field) == 4:
            log["C"].append((int(field[1]), int(field[2]), int(field[3])))
        elif kind == "T" and len(field) == 4:
            log["T"].append((int(field[1]), int(field[2]), int(field[3], 16)))
        elif kind == "F" and len(field) == 3:
            log["F"].append((int(field[1]), int(field[2])))
        elif kind == "M" and len(field) == 3:
            log["M"].append([field[1], int(field[2], 16)])
        elif kind == "E" and len(field) == 3:
            value = int(field[2])
            for bit, table in ((0, "tone"), (1, "replica")):
                if value >> bit & 1:
                    log["E"]["%s_%s" % (field[1], table)] += 1
        elif kind == "D" and len(field) == 3:
            log["D"][field[1]] += 1
        elif kind == "END" and len(field) == 2:
            log["END"] = int(field[1])
        else:
            raise ValueError("%s:%d: unparsed line %r" % (path, number, line))
    return log


def compare(name, got, want, failures):
    if got != want:
        failures.append("%s: got %s, expected %s" % (name, got, want))


def check(log, expected):
    failures = []
    if log["END"] is None:
        failures.append("log has no END line, the simulation did not finish")
    elif log["END"] != 0:
        failures.append("testbench reported %d errors" % log["END"])

    want_corr = [(r["slot"], r["corr"][0], r["corr"][1]) for r in expected["rx"]]
    compare("corrections", log["C"], want_corr, failures)

    want_tone = [(r["slot"], w, d) for r in expected["rx"] for w, d in r["trailer"]]
    want_lags = [(r["slot"], w, d) for r in expected["tx"] for w, d in r["trailer"]]
    got_tone = [t for t in log["T"] if t[1] in TONE_WORDS]
    got_lags = [t for t in log["T"] if t[1] in LAG_WORDS]
    compare("tone trailer words", got_tone, want_tone, failures)
    compare("replica trailer words", got_lags, want_lags, failures)
    if len(log["T"]) != len(got_tone) + len(got_lags):
        failures.append("trailer word index out of range")

    want_flags = Counter((r["slot"], r["flags"]) for r in expected["rx"] + expected["tx"] if r["flags"])
    compare("flags", Counter(log["F"]), want_flags, failures)

    compare("maintenance reads", log["M"], expected["mp_reads"], failures)
    compare("ecc events", dict(log["E"]), {k: v for k, v in (
        ("single_replica", expected["ecc_single_replica"]),
        ("double_replica", expected["ecc_double_replica"])) if v}, failures)
    compare("done pulses", dict(log["D"]), {"rx": expected["rx_events"], "tx": expected["tx_events"]}, failures)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/calib/unit")
    args = parser.parse_args()
    directory = pathlib.Path(args.dir)
    expected = json.loads((directory / "expected.json").read_text())
    expected["rx"] = [dict(r, corr=tuple(r["corr"]), trailer=[tuple(t) for t in r["trailer"]]) for r in expected["rx"]]
    expected["tx"] = [dict(r, trailer=[tuple(t) for t in r["trailer"]]) for r in expected["tx"]]
    if not (directory / "rtl.txt").exists():
        print("check: FAIL, no testbench log %s" % (directory / "rtl.txt"))
        return 1
    log = parse(directory / "rtl.txt")
    failures = check(log, expected)
    for failure in failures:
        print("check: " + failure)
    print("check: %s, %d corrections, %d trailer words, %d flag sets compared" % (
        "FAIL" if failures else "PASS", len(log["C"]), len(log["T"]), len(log["F"])))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
