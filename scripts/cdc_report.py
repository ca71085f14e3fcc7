#!/usr/bin/env python3
"""Bound the routed delay of every clock-domain crossing from a nextpnr-ecp5 timing report."""
import argparse
import json
import sys
from pathlib import Path

from pnr_report import REQUIRED, clock_kind

# Clock periods in ns, from the required frequencies that pnr_report.py checks.
PERIOD = {kind: 1000.0 / mhz for kind, mhz in REQUIRED.items()}


# nextpnr names the side of a path that starts or ends at a port without a clock "<async>". Such
# paths belong to the interface budgets, not to a crossing, so they are listed with their delay.
PORT = "<async>"


def check(report):
    """Return (rows, ports, errors). Each row is (from, to, delay, bound, verdict), each port
    path (from, to, delay)."""
    rows, ports, errors = [], [], []
    if "critical_paths" not in report:
        return rows, ports, ["report has no critical_paths section"]
    for path in report["critical_paths"]:
        source, sink = path.get("from"), path.get("to")
        if source is None or sink is None or "path" not in path:
            errors.append(f"unparsed path entry: {sorted(path)}")
            continue
        if source == sink:
            continue
        if PORT in (source, sink) and source != sink and clock_kind(source if sink == PORT else sink):
            ports.append((source, sink, sum(step["delay"] for step in path["path"])))
            continue
        kinds = clock_kind(source), clock_kind(sink)
        if None in kinds:
            errors.append(f"unknown clock in crossing {source} -> {sink}")
            continue
        if kinds[0] == kinds[1]:
            continue
        delay = sum(step["delay"] for step in path["path"])
        bound = min(PERIOD[kinds[0]], PERIOD[kinds[1]])
        verdict = "ok" if delay <= bound else "OVER"
        if verdict != "ok":
            errors.append(f"{source} -> {sink}: {delay:.2f} ns above {bound:.2f} ns")
        rows.append((source, sink, delay, bound, verdict))
    if not rows and not errors:
        errors.append("no crossing found in the report")
    return rows, ports, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON of a routed run")
    args = parser.parse_args()

    path = Path(args.report)
    if not path.is_file():
        print(f"cdc: no report {path}", file=sys.stderr)
        return 1
    rows, ports, errors = check(json.loads(path.read_text()))
    print("| From | To | Worst routed delay (ns) | Bound (ns) | |")
    print("|---|---|---|---|---|")
    for source, sink, delay, bound, verdict in rows:
        print(f"| {source} | {sink} | {delay:.2f} | {bound:.2f} | {verdict} |")
    if ports:
        print()
        print("Port paths without a clock at the port (interface budgets, not bounded here):")
        print()
        print("| From | To | Worst routed delay (ns) |")
        print("|---|---|---|")
        for source, sink, delay in ports:
            print(f"| {source} | {sink} | {delay:.2f} |")
    for error in errors:
        print(f"cdc: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
