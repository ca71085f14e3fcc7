#!/usr/bin/env python3
"""Write the sequencer RTL of a git revision, modules and packages renamed, beside the working RTL."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# PLANTED CHANGES
# Textual edits of the working copy. cal_late holds every calibration gate one tick longer.
PLANTS = {
    "cal_late": ("rtl/sequencer.sv", [
        ("  // TRM PINS\n", "  logic [3:0] cal_prev = '0;\n\n  // TRM PINS\n"),
        ("      trm_cal_en  <= out_v.trm_cal_en;\n",
         "      trm_cal_en  <= out_v.trm_cal_en | cal_prev;\n      cal_prev    <= out_v.trm_cal_en;\n"),
    ]),
}

# REFERENCE EDITS
# Changes of intent made after the reference revision, applied to its RTL before the comparison.
# A reference edge sets no mark slip while the reference is declared lost.
REFERENCE_EDITS = {
    "rtl/time_counter.sv": [
        ("if (v.phase != SYNC_LAG) n.slip = 1'b1;", "if (v.phase != SYNC_LAG && !v.ref_lost) n.slip = 1'b1;"),
    ],
}


def rtl_list(makefile_text):
    """Files of SEQ_RTL in a make fragment."""
    joined = makefile_text.replace("\\\n", " ")
    match = re.search(r"^SEQ_RTL\s*=\s*(.*)$", joined, re.M)
    if not match:
        raise ValueError("no SEQ_RTL in mk/sequencer.mk")
    return match.group(1).split()


def git_show(rev, path):
    result = subprocess.run(["git", "show", f"{rev}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git show {rev}:{path}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rev", required=True)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--prefix", default="old_")
    parser.add_argument("--plant", default="")
    parser.add_argument("--show", default="", help="write this file of the edited reference to stdout only")
    args = parser.parse_args()

    # OLD RTL
    old_files = [args.show] if args.show else rtl_list(git_show(args.rev, "mk/sequencer.mk"))
    texts = {path: git_show(args.rev, path) for path in old_files}
    for path, edits in REFERENCE_EDITS.items():
        if path not in texts:
            continue
        for before, after in edits:
            if texts[path].count(before) != 1:
                raise RuntimeError(f"reference edit does not apply to {path} of {args.rev}")
            texts[path] = texts[path].replace(before, after)
    if args.show:
        sys.stdout.write(texts[args.show])
        return 0
    if args.out is None:
        raise ValueError("give --out or --show")
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M))
    if "sequencer" not in names:
        raise RuntimeError(f"no module sequencer in the RTL of {args.rev}")
    pattern = re.compile(r"(?<![.\w$])(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    old_dir = args.out / "old"
    old_dir.mkdir(parents=True, exist_ok=True)
    old_out = []
    for path, text in texts.items():
        target = old_dir / path.replace("/", "_")
        target.write_text(pattern.sub(lambda m: args.prefix + m.group(1), text))
        old_out.append(str(target))

    # WORKING RTL
    new_files = rtl_list(Path("mk/sequencer.mk").read_text())
    new_dir = args.out / "new"
    new_dir.mkdir(parents=True, exist_ok=True)
    new_out = []
    planted = False
    for path in new_files:
        text = Path(path).read_text()
        if args.plant:
            plant_path, edits = PLANTS[args.plant]
            if path == plant_path:
                for before, after in edits:
                    if text.count(before) != 1:
                        raise RuntimeError(f"plant {args.plant} does not apply to {path}")
                    text = text.replace(before, after)
                planted = True
        target = new_dir / path.replace("/", "_")
        target.write_text(text)
        new_out.append(str(target))
    if args.plant and not planted:
        raise RuntimeError(f"plant {args.plant} found no file")

    (args.out / "files.txt").write_text("\n".join(old_out + new_out) + "\n")
    print(f"sbs: {len(old_out)} files of {args.rev} as {args.prefix}*, {len(new_out)} working files"
          + (f", plant {args.plant}" if args.plant else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, ValueError, KeyError, OSError) as error:
        print(f"sbs: {error}", file=sys.stderr)
        sys.exit(2)
