#!/usr/bin/env python3
# =============================================================================
# check_pins.py - pin edges and supply pin layers of a level
# =============================================================================
import argparse
import os
import sys
from collections import defaultdict

from check_floorplan import LAYERS, PIN_SIDES, LayoutError, judge_pin, read_def
from target_items import Items

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["slice", "pair_switch"]
SUPPLY_LAYER = "M6"

EDGES = {
    "top": "north edge",
    "bottom": "south edge",
    "left": "west edge",
    "right": "east edge",
    "right-north": "north half of the east edge",
    "left-middle": "west edge, 5 um from its middle",
    "southwest": "100 um of the SW corner",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("def_file", nargs="?", help="routed layout, default build/LEVEL/base/final/LEVEL.def")
    args = parser.parse_args()
    level = args.level
    layout = args.def_file or os.path.join(PROJECT, "build", level, "base", "final", f"{level}.def")
    items = Items()

    try:
        design = read_def(layout, sections=("PINS",), strict=True)
    except (OSError, LayoutError) as error:
        items.fail(level, "pins", error)
        return items.status()
    units = design["units"]

    # Signal pins by floorplan rule
    groups = defaultdict(list)
    misses = defaultdict(list)
    signal_layers = set()
    for port, (location, _) in sorted(design["pins"].items()):
        if design["pin_use"][port] in ("POWER", "GROUND"):
            continue
        signal_layers |= design["pin_layers"][port]
        rule, good = judge_pin(level, design["die"], units, port, location)
        groups[rule].append(port)
        if not good:
            misses[rule].append(port)

    for rule in PIN_SIDES[level]:
        pattern, side = rule
        name = f"pins {pattern.strip('()')}"
        ports = groups.get(rule, [])
        off = misses.get(rule, [])
        if not ports:
            items.fail(level, name, "no pin matches")
            continue
        measured = f"{len(off)} of {len(ports)} off" + (f" ({off[0]})" if off else "")
        items.add(level, name, measured, EDGES[side], not off)
    stray = groups.get(None, [])
    items.add(level, "pins without a floorplan edge", f"{len(stray)}" + (f" ({stray[0]})" if stray else ""),
              "none", not stray)

    # Signal layers are judged by the sign-off routing check
    shown = ", ".join(sorted(signal_layers, key=LAYERS.index)) if signal_layers <= set(LAYERS) else \
        ", ".join(sorted(signal_layers))
    items.add(level, "signal pin layers", shown or "none", "judged at sign-off", None)

    # Supply pins of a partition stay on the top's grid layer
    if level in PARTITIONS:
        for use in ("POWER", "GROUND"):
            pins = [port for port in design["pins"] if design["pin_use"][port] == use]
            if not pins:
                items.fail(level, f"{use.lower()} pin layers", "no supply pin")
            for port in pins:
                layers = design["pin_layers"][port]
                items.add(level, f"supply pin {port} layers", ", ".join(sorted(layers)) or "no shape",
                          f"{SUPPLY_LAYER} only", layers == {SUPPLY_LAYER})
    return items.status()


if __name__ == "__main__":
    sys.exit(main())
