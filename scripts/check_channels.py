#!/usr/bin/env python3
# =============================================================================
# check_channels.py - channels between the partitions at the top
# =============================================================================
import argparse
import os
import sys

from check_floorplan import LayoutError, read_def, read_lefs
from target_items import Items

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHANNEL = 12.0

# Strips of top logic around the array, reported beside the plan's sizes
STRIPS = {"north strip": 23.0, "east strip": 20.0, "south strip": 10.0}

# The pair switch runs the full array height, to within this much at either end
SPAN_SLACK = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", help="top layout, default build/engine/base/final/engine.def")
    parser.add_argument("--lef", action="append", default=[],
                        help="partition views, default build/LEVEL/base/views/LEVEL.lef")
    args = parser.parse_args()
    layout = args.def_file or os.path.join(PROJECT, "build", "engine", "base", "final", "engine.def")
    views = args.lef or [os.path.join(PROJECT, "build", level, "base", "views", f"{level}.lef")
                         for level in ("slice", "pair_switch")]
    items = Items()

    try:
        sizes = read_lefs(views)
        design = read_def(layout, sections=("COMPONENTS",), strict=True)
        for block in ("slice", "pair_switch"):
            if block not in sizes:
                raise LayoutError(f"no LEF view of {block} in {', '.join(views)}")
    except (OSError, LayoutError) as error:
        items.fail("engine", "partition placement", error)
        return items.status()
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # Partition boxes in database units, so that a 12 um channel compares exactly
    boxes = {"slice": [], "pair_switch": []}
    for name, (master, location) in sorted(design["components"].items()):
        if master not in boxes:
            continue
        if location is None:
            items.fail("engine", f"placement of {name}", "not placed")
            continue
        x, y, orient = location
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[master].append((name, orient, (x, y, x + width, y + height)))

    slices, switches = boxes["slice"], boxes["pair_switch"]
    columns = sorted({box[0] for _, _, box in slices})
    rows = sorted({box[1] for _, _, box in slices})
    shape = f"{len(slices)} slices in {len(columns)} x {len(rows)}, {len(switches)} pair switch"
    ok = len(slices) == 4 and len(columns) == 2 and len(rows) == 2 and len(switches) == 1
    items.add("engine", "partition arrangement", shape, "4 in 2 x 2, 1", ok)
    turned = [f"{name} {orient}" for name, orient, _ in slices + switches if orient != "N"]
    items.add("engine", "partition orientation", ", ".join(turned) or "all R0", "R0", not turned)
    if not ok:
        return items.status()

    def channel(name, width):
        items.add("engine", name, f"{width / units:.2f} um", f"above 0, at most {CHANNEL:.0f} um",
                  0 < width <= CHANNEL * units)

    # Channels of the plan: west, between the slice columns and rows, and before the pair switch
    west = [box for _, _, box in slices if box[0] == columns[0]]
    east = [box for _, _, box in slices if box[0] == columns[1]]
    south = [box for _, _, box in slices if box[1] == rows[0]]
    north = [box for _, _, box in slices if box[1] == rows[1]]
    switch = switches[0][2]
    channel("west channel", min(box[0] for box in west) - die_x0)
    channel("channel between slice columns", min(box[0] for box in east) - max(box[2] for box in west))
    channel("channel between slice rows", min(box[1] for box in north) - max(box[3] for box in south))
    channel("channel before the pair switch", switch[0] - max(box[2] for box in east))

    array_y0, array_y1 = min(box[1] for box in south), max(box[3] for box in north)
    spans = switch[1] <= array_y0 + SPAN_SLACK * units and switch[3] >= array_y1 - SPAN_SLACK * units
    items.add("engine", "pair switch height", f"{switch[1] / units:.2f} to {switch[3] / units:.2f} um",
              f"{array_y0 / units:.2f} to {array_y1 / units:.2f} um", spans)

    top = max(array_y1, switch[3])
    bottom = min(array_y0, switch[1])
    measured = {"north strip": die_y1 - top, "east strip": die_x1 - switch[2], "south strip": bottom - die_y0}
    for name, planned in STRIPS.items():
        items.add("engine", name, f"{measured[name] / units:.2f} um", f"plan {planned:.0f} um", None)
    return items.status()


if __name__ == "__main__":
    sys.exit(main())
