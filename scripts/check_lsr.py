#!/usr/bin/env python3
"""Fail when a synchronous reset class of the synthesized netlist is smaller than the floor."""
import argparse
import collections
import json
import sys


def sync_classes(netlist):
    classes = collections.Counter()
    flops = 0
    for module_name, module in netlist["modules"].items():
        for cell in module["cells"].values():
            if cell["type"] != "TRELLIS_FF":
                continue
            flops += 1
            lsr = cell["connections"].get("LSR", ["0"])[0]
            if not isinstance(lsr, int):
                continue
            if cell["parameters"].get("SRMODE", "LSR_OVER_CE") != "LSR_OVER_CE":
                continue
            classes[(module_name, lsr)] += 1
    return flops, classes


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--floor", type=int, default=32)
    args = parser.parse_args(argv)

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    flops, classes = sync_classes(netlist)
    if flops == 0:
        print("check_lsr: no TRELLIS_FF in the netlist", file=sys.stderr)
        return 1

    small = sorted((count, module) for (module, _), count in classes.items() if count < args.floor)
    print(f"check_lsr: {flops} flip-flops, {len(classes)} synchronous reset classes, "
          f"smallest {min(classes.values()) if classes else 0}, floor {args.floor}")
    for count, module in small:
        print(f"check_lsr: class of {count} flip-flops in {module} is below the floor", file=sys.stderr)
    return 1 if small else 0


if __name__ == "__main__":
    sys.exit(main())
