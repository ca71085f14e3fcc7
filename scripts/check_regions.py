#!/usr/bin/env python3
"""Check on a placed nextpnr netlist that the control copies sit in their own regions."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import COPIES, COPY_GAP, REGIONS, copy_of, gap  # noqa: E402


def check(cells, regions=REGIONS, copies=COPIES, min_gap=COPY_GAP):
    """Return the list of faults; cells maps a cell name to its (x, y) tile."""
    faults = []

    # REGION SHAPES
    names = sorted(set(copies.values()))
    for index, first in enumerate(names):
        if first not in regions:
            faults.append(f"region {first} is not defined")
            continue
        for second in names[index + 1:]:
            if second in regions and gap(regions[first], regions[second]) < min_gap:
                faults.append(f"regions {first} and {second} leave {gap(regions[first], regions[second])} "
                              f"free columns or rows, fewer than {min_gap}")

    # CELLS OF EACH COPY
    count = Counter()
    outside = Counter()
    owners = defaultdict(set)
    for name, (x, y) in cells.items():
        prefix, region = copy_of(name)
        if prefix is None:
            continue
        count[prefix] += 1
        owners[(x, y)].add(prefix)
        x0, y0, x1, y1 = regions.get(region, (1, 1, 0, 0))
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside[prefix] += 1
            if outside[prefix] <= 3:
                faults.append(f"{name} at ({x}, {y}) lies outside {region}")
    for prefix in copies:
        if count[prefix] == 0:
            faults.append(f"no placed cell of {prefix}")
        if outside[prefix] > 3:
            faults.append(f"{outside[prefix]} cells of {prefix} lie outside {copies[prefix]} in all")

    # SHARED TILES
    shared = sorted(tile for tile, prefixes in owners.items() if len(prefixes) > 1)
    for x, y in shared[:3]:
        faults.append(f"tile ({x}, {y}) holds cells of {', '.join(sorted(owners[(x, y)]))}")
    if len(shared) > 3:
        faults.append(f"{len(shared)} tiles hold cells of two copies in all")
    return faults, count


def placed_cells(path):
    design = json.loads(Path(path).read_text())
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        raise ValueError("expected one module")
    cells = {}
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            cells[name] = (int(match.group(1)), int(match.group(2)))
    if not cells:
        raise ValueError("no placed cell (NEXTPNR_BEL) in the netlist")
    return cells


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", type=Path)
    args = parser.parse_args(argv)
    try:
        cells = placed_cells(args.placed)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_regions: {args.placed}: {error}")
        return 1
    faults, count = check(cells)
    for prefix, region in COPIES.items():
        print(f"check_regions: {prefix} {count[prefix]} cells, region {region} {REGIONS.get(region)}")
    for fault in faults:
        print(f"check_regions: {fault}")
    print(f"check_regions: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
