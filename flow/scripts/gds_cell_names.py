#!/usr/bin/env python3
# =============================================================================
# gds_cell_names.py - give a partition's generated cells unique names
# =============================================================================
"""Prefix the via cells that the router and grid generator drew in a
partition's GDS with the partition's name.

Each partition's GDS defines its generated via cells under names such as
VIA_VIA56_3_2_66_58, and two partitions can draw one name differently. The
GDS merge of the top keeps one definition for each name, which redraws the
other partition."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_cell_names.py IN.gds OUT.gds PREFIX")
    source, target, prefix = sys.argv[1:]

    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"{source}: expected one top cell, found {tops}")

    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = f"{prefix}_{cell.name}"
            renamed += 1
    if renamed == 0:
        sys.exit(f"{source}: no generated via cell found")

    # No time stamps, so that an unchanged partition gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"{source}: {renamed} via cells renamed with prefix {prefix}_")


if __name__ == "__main__":
    main()
