#!/usr/bin/env python3
# =============================================================================
# check_slvt.py - SLVT share of the cells at every level
# =============================================================================
import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import LayoutError, is_physical, read_def
from target_items import Items

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["slice", "pair_switch", "engine"]
PARTITIONS = ["slice", "pair_switch"]
LIMIT = 25.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def count_cells(path):
    """Standard cells without fill, taps and decaps, their SLVT part, and placed partitions by master."""
    design = read_def(path, sections=("COMPONENTS",), strict=True)
    cells, slvt, blocks = 0, 0, Counter()
    for master, _ in design["components"].values():
        if master in PARTITIONS:
            blocks[master] += 1
        elif STANDARD_CELL.search(master):
            if is_physical(master):
                continue
            cells += 1
            slvt += master.endswith("_SL")
        elif not master.startswith(("fakeram", "fakeregfile")):
            raise LayoutError(f"{path}: master {master} is neither a standard cell nor a known macro")
    return cells, slvt, blocks


def report(items, level, name, cells, slvt):
    if not cells:
        return items.fail(level, name, "no standard cells")
    share = 100.0 * slvt / cells
    return items.add(level, name, f"{share:.1f} % ({slvt} of {cells})", f"at most {LIMIT:.0f} %", share <= LIMIT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=PATH",
                        help="routed layout of a level, default build/LEVEL/base/final/LEVEL.def")
    args = parser.parse_args()
    paths = {level: os.path.join(PROJECT, "build", level, "base", "final", f"{level}.def") for level in LEVELS}
    for entry in args.layouts:
        level, _, path = entry.partition("=")
        if level not in paths or not path:
            parser.error(f"--def takes LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        paths[level] = path
    items = Items()

    counts = {}
    for level in LEVELS:
        try:
            counts[level] = count_cells(paths[level])
        except (OSError, LayoutError) as error:
            items.fail(level, "SLVT share", error)
            continue
        cells, slvt, _ = counts[level]
        report(items, level, "SLVT share", cells, slvt)

    # Top cells plus every placed copy of each partition
    if len(counts) < len(LEVELS):
        items.fail("hierarchy", "SLVT share", "a level's layout could not be read")
        return items.status()
    cells, slvt, blocks = counts["engine"]
    for partition in PARTITIONS:
        if not blocks[partition]:
            items.fail("hierarchy", "SLVT share", f"the top places no {partition}")
            return items.status()
        cells += blocks[partition] * counts[partition][0]
        slvt += blocks[partition] * counts[partition][1]
    placed = ", ".join(f"{blocks[partition]} {partition}" for partition in PARTITIONS)
    report(items, "hierarchy", f"SLVT share (top, {placed})", cells, slvt)
    return items.status()


if __name__ == "__main__":
    sys.exit(main())
