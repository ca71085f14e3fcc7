#!/usr/bin/env python3
"""Write a copy of a placed nextpnr netlist with some of its stored settings replaced."""
import argparse
import json
import sys


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("out")
    parser.add_argument("settings", nargs="+", help="name=value")
    args = parser.parse_args(argv)

    with open(args.placed) as handle:
        design = json.load(handle)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1 or "settings" not in modules[0]:
        print("pnr_settings: expected one module with stored settings", file=sys.stderr)
        return 1
    settings = modules[0]["settings"]
    for item in args.settings:
        name, sep, value = item.partition("=")
        if not sep or name not in settings:
            print(f"pnr_settings: {item} does not name a stored setting", file=sys.stderr)
            return 1
        settings[name] = value
    with open(args.out, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
