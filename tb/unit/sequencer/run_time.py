"""Run the time counter testbench: comparisons with the previous design, the upset run, and the
upset run with the repair held off, which must fail."""

import argparse
import pathlib
import subprocess
import sys

RUNS = [
    ("compare_1", ["+mode=compare", "+seed=1", "+cycles=300000"], True),
    ("compare_2", ["+mode=compare", "+seed=2", "+cycles=300000"], True),
    ("compare_3", ["+mode=compare", "+seed=3", "+cycles=300000"], True),
    ("upset", ["+mode=upset", "+seed=4"], True),
    ("upset_no_repair", ["+mode=upset", "+seed=4", "+no_repair"], False),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    for name, plusargs, must_pass in RUNS:
        try:
            run = subprocess.run([args.bin, *plusargs], capture_output=True, text=True, timeout=1200)
        except subprocess.TimeoutExpired:
            print(f"{name}: FAIL, time-out")
            failed.append(name)
            continue
        text = run.stdout + run.stderr
        (out / f"{name}.log").write_text(text)
        lines = text.splitlines()
        passed = any(line.startswith("PASS ") for line in lines)
        failing = any(line.startswith("FAIL ") for line in lines)
        summary = [line for line in lines if line.startswith(("stimulus", "previous", "upsets", "last"))]
        if run.returncode != 0 or passed == failing:
            print(f"{name}: FAIL, simulator exit {run.returncode} without a verdict")
            print("\n".join(lines[-10:]))
            failed.append(name)
        elif must_pass and passed:
            print(f"{name}: pass")
            print("".join(f"  {line}\n" for line in summary), end="")
        elif not must_pass and failing:
            misses = [line for line in lines if "not repaired" in line]
            if misses:
                print(f"{name}: fails as it must ({misses[0].strip()})")
            else:
                print(f"{name}: FAIL, failed for another reason")
                print("\n".join(lines[-10:]))
                failed.append(name)
        else:
            print(f"{name}: FAIL")
            print("\n".join(line for line in lines if line.startswith("FAIL"))[:3000])
            failed.append(name)
    if failed:
        print(f"failed: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
