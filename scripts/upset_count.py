#!/usr/bin/env python3
"""Fail when an upset campaign left a listed flip-flop or a table bit position without an upset."""
import argparse
import collections
import sys

CODE_BITS = {"PRI": 23, "HB": 18, "FRAC": 22, "REPLICA": 35, "WEIGHT": 39, "NCO": 39, "TONE_NCO": 35}
CHANNELS = {"PRI": 1}
BANKED = {"PRI", "HB", "FRAC", "REPLICA", "WEIGHT"}
SLOT_BITS = [39, 39, 39, 39, 39, 39, 37]


def read_targets(path):
    targets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"upset_count: {path}: cannot parse '{line.strip()}'")
            number, cell, width, where, register = fields
            name = where if register == "-" else f"{where}_*.{register}"
            targets[int(number)] = (cell, int(width), name)
    if not targets:
        sys.exit(f"upset_count: {path} lists no register")
    return targets


def read_records(paths):
    flips, tables, slots = {}, set(), set()
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"upset_count: {error}")
        with handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0] == "#":
                    continue
                try:
                    if fields[0] == "R" and len(fields) == 7:
                        number, copy, bit, _, latency, _ = map(int, fields[1:])
                        flips[(number, copy, bit)] = max(latency, flips.get((number, copy, bit), -1))
                    elif fields[0] == "T" and len(fields) == 8:
                        tables.add((fields[1], int(fields[2]), int(fields[3]), int(fields[5])))
                    elif fields[0] == "S" and len(fields) == 6:
                        slots.add((int(fields[1]), int(fields[3])))
                    else:
                        raise ValueError
                except ValueError:
                    sys.exit(f"upset_count: {path}: cannot parse '{line.strip()}'")
    return flips, tables, slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("records", nargs="+", help="upsets.txt of every run of the campaign")
    parser.add_argument("--targets", required=True, help="target list written by upset_targets.py")
    parser.add_argument("--shard", type=int, default=0)
    parser.add_argument("--shards", type=int, default=1)
    parser.add_argument("--banks", default="", help="banks whose table bit positions must all be upset, e.g. 01")
    parser.add_argument("--slots", action="store_true", help="every slot word bit position must be upset")
    args = parser.parse_args()

    targets = read_targets(args.targets)
    flips, tables, slots = read_records(args.records)
    errors = []

    # REGISTERS
    per_cell = collections.Counter()
    missing = collections.Counter()
    unrepaired = collections.Counter()
    for number, (cell, width, name) in sorted(targets.items()):
        if number % args.shards != args.shard:
            continue
        for copy in range(3):
            for bit in range(width):
                per_cell[cell] += 1
                latency = flips.get((number, copy, bit))
                if latency is None:
                    missing[name] += 1
                elif latency < 0:
                    unrepaired[name] += 1
    for cell, count in sorted(per_cell.items()):
        print(f"upset_count: {cell:15s} {count:6d} flip-flops")
    for name, count in sorted(missing.items()):
        errors.append(f"{name}: {count} flip-flops never upset")
    for name, count in sorted(unrepaired.items()):
        errors.append(f"{name}: {count} upsets not repaired")
    extra = [key for key in flips if key[0] not in targets]
    if extra:
        errors.append(f"{len(extra)} upsets name a target that is not in {args.targets}")

    # TABLES
    table_count = 0
    for bank in args.banks:
        for kind, bits in CODE_BITS.items():
            if kind not in BANKED and bank != "0":
                continue
            for c in range(CHANNELS.get(kind, 4)):
                done = {bit for k, ch, b, bit in tables if k == kind and ch == c and b == int(bank)}
                table_count += len(done)
                if len(done & set(range(bits))) != bits:
                    errors.append(f"{kind} {c} bank {bank}: {len(done)} of {bits} bit positions upset")
    if args.slots:
        for replica, bits in enumerate(SLOT_BITS):
            done = {bit for r, bit in slots if r == replica}
            if len(done & set(range(bits))) != bits:
                errors.append(f"slot replica {replica}: {len(done)} of {bits} bit positions upset")

    total = sum(per_cell.values())
    print(f"upset_count: {total - sum(missing.values())} of {total} flip-flops upset, "
          f"{len(targets)} registers listed, {table_count} table and {len(slots)} slot bit positions")
    for error in errors[:40]:
        print(f"upset_count: FAIL {error}")
    if errors:
        sys.exit(f"upset_count: {len(errors)} gaps in the campaign")
    print("upset_count: every listed flip-flop and bit position was upset and repaired")


if __name__ == "__main__":
    main()
