"""Synthesize the sequencer and check that the netlist still holds three distinct copies.

Cells are counted by the instance name of each copy after flattening. The check fails when a
copy is missing or much smaller than the largest, which is what a merge by opt_merge leaves.
"""

import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
RTL = ["rtl/bf_pkg.sv", "rtl/lib/secded.sv", "rtl/lib/tmr.sv", "rtl/lib/ram.sv",
       "rtl/time_counter.sv", "rtl/commit_check.sv", "rtl/seq_core.sv", "rtl/sequencer.sv"]
COPIES = ["u_copy_a", "u_copy_b", "u_copy_c"]
MIN_SHARE = 0.95     # smallest copy against the largest, cells


def synthesize(out, merged):
    out.mkdir(parents=True, exist_ok=True)
    json_path = out / ("merged.json" if merged else "sequencer.json")
    # The merged variant drops the hierarchy attributes before synthesis, so the copies
    # are flattened early and opt_merge is free to fold them.
    strip = "setattr -unset keep_hierarchy -unset keep u_copy_a u_copy_b u_copy_c; " if merged else ""
    script = (f"read_slang {' '.join(RTL)}; hierarchy -top sequencer; "
              f"cd sequencer; {strip}cd ..; "
              f"synth_ecp5 -nowidelut -top sequencer; flatten; "
              f"tee -o {out / ('merged_stat.txt' if merged else 'stat.txt')} stat; "
              f"write_json {json_path}")
    env = dict(os.environ, TMPDIR="/tmp")
    run = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, env=env, capture_output=True,
                         text=True, timeout=3000)
    if run.returncode != 0:
        sys.exit(f"yosys failed:\n{run.stderr[-3000:]}")
    return json_path


def count(json_path):
    netlist = json.loads(pathlib.Path(json_path).read_text())
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("no single top module in the netlist")
    cells = tops[0]["cells"]
    counts = {c: {"cells": 0, "lut": 0, "ff": 0} for c in COPIES}
    for name, cell in cells.items():
        hier = name.lstrip("\\")
        for c in COPIES:
            if hier.startswith(c + "."):
                counts[c]["cells"] += 1
                if cell["type"] == "LUT4":
                    counts[c]["lut"] += 1
                if cell["type"].startswith("TRELLIS_FF"):
                    counts[c]["ff"] += 1
    total = {"lut": sum(1 for c in cells.values() if c["type"] == "LUT4"),
             "ff": sum(1 for c in cells.values() if c["type"].startswith("TRELLIS_FF"))}
    return counts, total


def judge(counts):
    largest = max(v["cells"] for v in counts.values())
    bad = [c for c, v in counts.items() if largest == 0 or v["cells"] < MIN_SHARE * largest]
    return bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/sequencer/tmr"))
    parser.add_argument("--json", help="check this netlist instead of synthesizing")
    parser.add_argument("--merged", action="store_true",
                        help="synthesize without the keep attributes; the check must fail")
    args = parser.parse_args()
    path = args.json or synthesize(pathlib.Path(args.out), args.merged)
    counts, total = count(path)
    for c, v in counts.items():
        print(f"{c}: {v['cells']} cells, {v['lut']} LUT4, {v['ff']} FF")
    print(f"sequencer: {total['lut']} LUT4, {total['ff']} FF")
    bad = judge(counts)
    if bad:
        print(f"FAIL: copies {', '.join(bad)} missing or merged")
        return 1
    print("three copies present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
