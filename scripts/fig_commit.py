#!/usr/bin/python3
"""R3: lines around a commit with four pulses in flight each carry their own pulse's configuration.

Runs tests/cases/commit.yaml, then the same case with only the old and only the new configuration, and
compares every line of the commit run with the line of the same pulse count in the matching
single-configuration run: samples of both streams and every trailer word, plus the header's bank vector.
"""

import copy
import pathlib
import sys

import yaml

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from bfmodel import scenario, slice as slice_model  # noqa: E402

CASE = ROOT / "tests" / "cases" / "commit.yaml"


def single(data, use_new):
    out = copy.deepcopy(data)
    commit = out.pop("commits")[0]
    out.pop("host", None)
    if use_new:
        out["config"]["registers"].update(commit.get("registers", {}))
        out["config"]["tables"].update(commit.get("tables", {}))
    return out


def line_body(words, start):
    """Words of the line that starts at index start: header, samples and trailer."""
    length = words[start + 4][0] & 0xFFFF
    end = start + 12 + 2 * length + 31
    return words[start:end], end


def lines_of(result):
    words = result.link
    out = {}
    i = 0
    while i < len(words):
        body, i = line_body(words, i)
        out[body[1][0] & 0xFFFFFFFF] = body
    return out


def main():
    data = yaml.safe_load(CASE.read_text())
    scn = scenario.Scenario(data, name="commit")
    k_commit = scn.commits[0]["count"]
    groups = None
    runs = {"commit": slice_model.simulate(scn)}
    for label, use_new in (("old", False), ("new", True)):
        runs[label] = slice_model.simulate(scenario.Scenario(single(data, use_new), name=label))
    mixed, old, new = lines_of(runs["commit"]), lines_of(runs["old"]), lines_of(runs["new"])

    failures = 0
    print(f"{'pulse':>5s} {'banks':>5s} {'reference':>9s} {'samples':>8s} {'trailer':>8s} {'result':>6s}")
    for k in sorted(mixed):
        body = mixed[k]
        banks = (body[5][0] >> 24) & 0xFF
        reference = new if k >= k_commit else old
        if groups is None and k >= k_commit:
            groups = banks
        ref = reference.get(k)
        if ref is None:
            print(f"{k:5d} {banks:5x} {'missing':>9s}")
            failures += 1
            continue
        length = body[4][0] & 0xFFFF
        same_samples = [w for w, _, _ in body[12:12 + 2 * length]] == [w for w, _, _ in ref[12:12 + 2 * length]]
        trailer = [w for w, _, _ in body[12 + 2 * length:]]
        trailer_ref = [w for w, _, _ in ref[12 + 2 * length:]]
        same_trailer = trailer == trailer_ref
        want_banks = (banks != 0) == (k >= k_commit)
        ok = same_samples and same_trailer and want_banks
        failures += not ok
        print(f"{k:5d} {banks:5x} {'new' if k >= k_commit else 'old':>9s} {str(same_samples):>8s} "
              f"{str(same_trailer):>8s} {'ok' if ok else 'FAIL':>6s}")
    differ = sum(1 for k in mixed if k >= k_commit and old.get(k) and
                 [w for w, _, _ in mixed[k][12:]] != [w for w, _, _ in old[k][12:]])
    print(f"lines from pulse {k_commit} on that differ from the old configuration: {differ}")
    if differ == 0:
        print("the commit changed nothing that reaches the link, so the check proves nothing")
        failures += 1
    print(f"lines {len(mixed)}, failures {failures}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
