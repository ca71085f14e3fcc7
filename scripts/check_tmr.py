"""Synthesize the sequencer and check that the netlist still holds three distinct copies.

The copies are kept as hierarchy through mapping and flattened afterwards, so every mapped cell
carries the instance name of its copy. The check fails when a copy is missing, holds much less
logic than the largest, or when most of the logic belongs to no copy, which is what flattening
before mapping leaves (abc is then free to fold the copies into one). It also fails when a
region's time copy has lost flip-flops to another region's.
"""

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
RTL = ["rtl/bf_pkg.sv", "rtl/lib/secded.sv", "rtl/lib/tmr.sv", "rtl/lib/ram.sv",
       "rtl/seq_pkg.sv", "rtl/time_counter.sv", "rtl/commit_summary.sv", "rtl/commit_check.sv",
       "rtl/seq_hold.sv", "rtl/seq_slots.sv", "rtl/seq_events.sv", "rtl/seq_core.sv",
       "rtl/sequencer.sv"]
COPIES = ["u_copy_a", "u_copy_b", "u_copy_c"]
SINGLE = ["u_events", "u_check"]     # derived pipelines and the check engine, built once
# registers of the time copies of each consumer region (three 64-bit, or three of 33 bits and a
# mark), of each channel's event valids (three of 2 bits) and of its transmit and receive
# descriptor taps (three of 58 bits)
TIME_COPIES = {"u_time_core": 3 * 64, **{f"g_chan[{c}].u_time": 3 * 34 for c in range(4)},
               **{f"g_chan[{c}].u_valid": 3 * 2 for c in range(4)},
               **{f"g_tx_tap[{c}].u_tap": 3 * 58 for c in range(4)},
               **{f"g_rx[{c}].u_tap": 3 * 58 for c in range(4)}}
MIN_SHARE = 0.95     # smallest copy against the largest, LUT4 and FF each
MIN_OWNED = 0.80     # LUT4 under the copies against all LUT4 outside the single units


def fail(message):
    # A check that cannot run exits with 2, so it is never taken for the expected failure
    # of the merged variant (exit 1).
    print(f"ERROR: {message}")
    sys.exit(2)


def synthesize(out, merged):
    out.mkdir(parents=True, exist_ok=True)
    json_path = out / ("merged.json" if merged else "sequencer.json")
    # read_slang inlines every module unless told to keep the hierarchy.
    script = f"read_slang --keep-hierarchy {' '.join(RTL)}; hierarchy -top sequencer; "
    if merged:
        # Without keep_hierarchy the copies are flattened before mapping. fraig merges the
        # equivalent logic of the copies, and opt then merges their flip-flops, which now have
        # the same inputs. The full abc script would do the same far more slowly.
        abc_script = out / "merge.abc"
        abc_script.write_text("strash\nfraig\nif -K 4\n")
        script += ("setattr -unset keep_hierarchy -unset keep sequencer/u_copy_a sequencer/u_copy_b "
                   "sequencer/u_copy_c; synth_ecp5 -nowidelut -top sequencer -run :map_luts; "
                   f"abc -lut 4 -script {abc_script}; opt -full; "
                   "synth_ecp5 -nowidelut -top sequencer -run map_cells:; ")
    else:
        script += "synth_ecp5 -nowidelut -top sequencer; "
    script += (f"flatten; tee -o {out / ('merged_stat.txt' if merged else 'stat.txt')} stat; "
               f"write_json {json_path}")
    env = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    start = time.monotonic()
    try:
        run = subprocess.run(["yosys", "-q", "-l", str(out / "synth.log"), "-p", script], cwd=ROOT,
                             env=env, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("yosys timed out after 1800 s")
    if run.returncode != 0:
        fail(f"yosys failed:\n{run.stderr[-3000:]}")
    print(f"synthesis {time.monotonic() - start:.0f} s")
    return json_path


def count(json_path):
    # Works on a flat netlist (copies named by prefix) and on a hierarchical one (copies as
    # instances of their own modules).
    netlist = json.loads(pathlib.Path(json_path).read_text())
    modules = netlist["modules"]
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("no single top module in the netlist")

    def walk(module, owner, tally):
        for name, cell in module["cells"].items():
            hier = name.lstrip("\\")
            here = owner or next((c for c in COPIES + SINGLE
                                  if hier == c or hier.startswith(c + ".")), None)
            sub = modules.get(cell["type"])
            if sub is not None and not sub.get("attributes", {}).get("blackbox"):
                walk(sub, here, tally)
                continue
            kind = {"LUT4": "lut", "CCU2C": "ccu"}.get(cell["type"])
            if cell["type"].startswith("TRELLIS_FF"):
                kind = "ff"
            region = next((r for r in TIME_COPIES if hier.startswith(r + ".")), None)
            for key in (here, region, "total"):
                if key is None:
                    continue
                tally[key]["cells"] += 1
                if kind:
                    tally[key][kind] += 1

    names = COPIES + SINGLE + list(TIME_COPIES) + ["total"]
    tally = {k: {"cells": 0, "lut": 0, "ccu": 0, "ff": 0} for k in names}
    walk(tops[0], None, tally)
    total = tally.pop("total")
    single = {k: tally.pop(k) for k in SINGLE}
    time_copies = {k: tally.pop(k) for k in TIME_COPIES}
    return tally, single, time_copies, total


def judge(counts, single, time_copies, total):
    bad = []
    # Each region and tap loads the same values, so without keep yosys folds them into one.
    bad += [f"{r} ({v['ff']} of {TIME_COPIES[r]} FF)" for r, v in time_copies.items()
            if v["ff"] != TIME_COPIES[r]]
    for kind in ("lut", "ff"):
        largest = max(v[kind] for v in counts.values())
        bad += [f"{c} ({kind})" for c, v in counts.items()
                if largest == 0 or v[kind] < MIN_SHARE * largest]
    owned = sum(v["lut"] for v in counts.values())
    rest = total["lut"] - sum(v["lut"] for v in single.values())
    if rest <= 0 or owned < MIN_OWNED * rest:
        bad.append(f"only {owned} of {rest} LUT4 outside the single units under the copies")
    return bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/sequencer/tmr"))
    parser.add_argument("--json", help="check this netlist instead of synthesizing")
    parser.add_argument("--merged", action="store_true",
                        help="synthesize without the keep attributes; the check must fail")
    args = parser.parse_args()
    path = args.json or synthesize(pathlib.Path(args.out), args.merged)
    counts, single, time_copies, total = count(path)
    for c, v in list(counts.items()) + list(single.items()):
        print(f"{c}: {v['cells']} cells, {v['lut']} LUT4, {v['ccu']} CCU2C, {v['ff']} FF")
    print("time copies and taps: " + ", ".join(f"{r} {v['ff']} FF" for r, v in time_copies.items()))
    print(f"sequencer: {total['lut']} LUT4, {total['ccu']} CCU2C, {total['ff']} FF")
    bad = judge(counts, single, time_copies, total)
    if bad:
        print(f"FAIL: copies missing or merged: {', '.join(bad)}")
        return 1
    print("three copies present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
