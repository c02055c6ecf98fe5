#!/usr/bin/env python3
# =============================================================================
# check_utilization.py - partition utilization at floorplan and after routing
# =============================================================================
import argparse
import glob
import os
import re
import sys

from check_floorplan import PLATFORM_LEF, LayoutError, core_area, is_physical, read_def, read_lefs
from target_items import Items

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Standard cells plus macros over the core at the floorplan, in percent
TARGET = {"slice": 62.0, "pair_switch": 56.0}
BAND = 2.0

# The floorplan's scan swap turns DFFHQNx<drive> of any flavour into SDFHx<drive> LVT
SCAN_SWAP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")

INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")


def netlist_area(path, sizes):
    """Cell and macro area of a flat netlist in um2, with plain flops counted as scan flops."""
    area, cells = 0.0, 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) == "module":
                continue
            master = SCAN_SWAP.sub(r"SDFHx\1_ASAP7_75t_L", match.group(1))
            if master not in sizes:
                raise LayoutError(f"{path}: no LEF size for {match.group(1)}")
            width, height = sizes[master]
            area += width * height
            cells += 1
    if not cells:
        raise LayoutError(f"{path} holds no cell instance")
    return area, cells


def layout_area(design, sizes):
    area = 0.0
    for master, _ in design["components"].values():
        if is_physical(master):
            continue
        if master not in sizes:
            raise LayoutError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGET))
    parser.add_argument("--netlist", help="synthesized netlist, default build/LEVEL/base/synth/LEVEL.v")
    parser.add_argument("--def", dest="def_file", help="routed layout, default build/LEVEL/base/final/LEVEL.def")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, default the platform's")
    args = parser.parse_args()
    level = args.level
    netlist = args.netlist or os.path.join(PROJECT, "build", level, "base", "synth", f"{level}.v")
    layout = args.def_file or os.path.join(PROJECT, "build", level, "base", "final", f"{level}.def")
    items = Items()

    try:
        sizes = read_lefs(args.lef or sorted(glob.glob(os.path.join(PLATFORM_LEF, "*.lef"))))
        design = read_def(layout, sections=("COMPONENTS",), strict=True)
        core = core_area(design, sizes)
        if not core:
            raise LayoutError(f"{layout} has no rows")
        core_um2 = core / design["units"] ** 2
    except (OSError, LayoutError) as error:
        items.fail(level, "core area", error)
        return items.status()

    # Synthesized netlist after the scan swap, on the routed core
    target = TARGET[level]
    try:
        area, cells = netlist_area(netlist, sizes)
        percent = 100.0 * area / core_um2
        items.add(level, "floorplan utilization", f"{percent:.1f} % ({area:.0f} um2)",
                  f"{target - BAND:.0f} to {target + BAND:.0f} %", abs(percent - target) <= BAND)
    except (OSError, LayoutError) as error:
        items.fail(level, "floorplan utilization", error)

    # Routed layout without fill, taps and decaps; routability is judged at sign-off
    try:
        area = layout_area(design, sizes)
        percent = 100.0 * area / core_um2
        items.add(level, "final utilization", f"{percent:.1f} % ({area:.0f} um2)", "reported", None)
    except LayoutError as error:
        items.fail(level, "final utilization", error)
    return items.status()


if __name__ == "__main__":
    sys.exit(main())
