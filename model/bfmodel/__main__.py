import argparse
import sys
import time

from . import outputs, scenario, slice as slice_model


def main(argv=None):
    parser = argparse.ArgumentParser(prog="bfmodel", description="Bit-exact model of the beamformer slice.")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("run", help="run a scenario and write the testbench files")
    run.add_argument("case")
    run.add_argument("--out", required=True)
    check = sub.add_parser("check", help="load and validate scenarios only")
    check.add_argument("cases", nargs="+")
    args = parser.parse_args(argv)

    try:
        if args.command == "check":
            for case in args.cases:
                scn = scenario.load(case)
                print(f"{case}: {scn.ticks} ticks, {len(scn.commits)} commits, {len(scn.host)} host frames")
            return 0
        start = time.time()
        scn = scenario.load(args.case)
        result = slice_model.simulate(scn)
        out = outputs.write_all(result, scn, args.out)
    except scenario.ScenarioError as error:
        print(f"bfmodel: {error}", file=sys.stderr)
        return 1
    lines = len(result.lines)
    print(f"{scn.name}: {len(result.pulses)} pulses, {lines} lines, {len(result.link)} link words, "
          f"{len(result.spi)} host frames, {result.plan.end} ticks -> {out} ({time.time() - start:.1f} s)")
    if lines == 0:
        print("bfmodel: the scenario produced no line", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
