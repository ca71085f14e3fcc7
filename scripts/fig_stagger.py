#!/usr/bin/python3
"""R8: channel 3's window 12,000 samples after channel 0's, each tone result in its own line's trailer.

Runs tests/cases/stagger.yaml. The receive-chain gain steps every pulse, so every line's tone results
differ. For each line the trailer's tone and correction words of channels 0 and 3 must equal the
calibration results of that line's own windows, and no two lines may carry the same tone word.
"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from bfmodel import scenario, slice as slice_model  # noqa: E402

CASE = ROOT / "tests" / "cases" / "stagger.yaml"
MASK32 = 0xFFFFFFFF


def main():
    scn = scenario.load(CASE)
    result = slice_model.simulate(scn)
    words = [w for w, _, _ in result.link]
    failures = 0
    seen = set()
    i = 0
    print(f"{'pulse':>5s} {'J':>6s} {'ch':>3s} {'window':>8s} {'tone I':>10s} {'tone Q':>10s} {'g I':>7s} {'g Q':>7s} {'own':>5s}")
    while i < len(words):
        k = words[i + 1] & MASK32
        length = words[i + 4] & 0xFFFF
        trailer = [w & MASK32 for w in words[i + 12 + 2 * length:i + 12 + 2 * length + 31]]
        i += 12 + 2 * length + 31
        pulse = next(p for p in result.pulses if p.k == k)
        for c in (0, 3):
            record = result.channels[c].rx[k]
            want = [record["tone"][0] & MASK32, record["tone"][1] & MASK32,
                    record["corr"][0] & MASK32, record["corr"][1] & MASK32]
            got = trailer[3 + 7 * c:3 + 7 * c + 4]
            own = got == want and (c, got[0]) not in seen
            seen.add((c, got[0]))
            failures += not own
            print(f"{k:5d} {length:6d} {c:3d} {pulse.rx[c]['start']:8d} {got[0]:10x} {got[1]:10x} "
                  f"{got[2]:7x} {got[3]:7x} {'yes' if own else 'NO':>5s}")
    stagger = result.pulses[0].rx[3]["start"] - result.pulses[0].rx[0]["start"]
    print(f"channel 3 opens {stagger} samples after channel 0")
    if stagger != 12000:
        failures += 1
    print(f"failures {failures}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
