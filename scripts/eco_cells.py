#!/usr/bin/env python3
# =============================================================================
# eco_cells.py - cells added, removed, resized and moved by an ECO
# =============================================================================

import argparse
import fnmatch
import re
import sys

# Usage: eco_cells.py BASE.def ECO.def [--limit 300] [--fill GLOB ...] [--list FILE]


class DefError(Exception):
    pass


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(path):
    """Name -> (master, x, y, orient) of every placed component."""
    cells = {}
    try:
        with open(path) as handle:
            inside = False
            statement = ""
            count = None
            for line in handle:
                text = line.strip()
                if not inside:
                    if text.startswith("COMPONENTS"):
                        inside = True
                        count = int(text.split()[1])
                    continue
                if text.startswith("END COMPONENTS"):
                    break
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise DefError(f"{path}: unreadable component '{' '.join(words[:6])}'")
                match = PLACEMENT.search(" ".join(words))
                if match is None:
                    raise DefError(f"{path}: component {words[1]} is not placed")
                cells[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            else:
                raise DefError(f"{path}: no complete COMPONENTS section")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from error
    if count is None:
        raise DefError(f"{path}: no COMPONENTS section")
    if count != len(cells):
        raise DefError(f"{path}: COMPONENTS gives {count} cells but {len(cells)} were read")
    return cells


def compare(base, eco, fill):
    def is_fill(master):
        return any(fnmatch.fnmatchcase(master, glob) for glob in fill)

    added = sorted(name for name in eco if name not in base and not is_fill(eco[name][0]))
    removed = sorted(name for name in base if name not in eco and not is_fill(base[name][0]))

    # A spare taken into use may take a new name in its own place, and may
    # be resized there
    places = {}
    for name in removed:
        places.setdefault(base[name][1:], []).append(name)
    renamed = []
    resized = []
    for name in list(added):
        spares = places.get(eco[name][1:])
        if spares:
            old = spares.pop()
            renamed.append((old, name))
            added.remove(name)
            removed.remove(old)
            if base[old][0] != eco[name][0]:
                resized.append(name)

    moved = []
    for name in sorted(set(base) & set(eco)):
        before, after = base[name], eco[name]
        if is_fill(before[0]):
            continue
        if before[0] != after[0]:
            resized.append(name)
        if before[1:] != after[1:]:
            moved.append(name)
    fill_before = sum(1 for master, *_ in base.values() if is_fill(master))
    fill_after = sum(1 for master, *_ in eco.values() if is_fill(master))
    fill_kept = sum(1 for name, cell in base.items() if is_fill(cell[0]) and eco.get(name) == cell)
    return {
        "added": added, "removed": removed, "resized": resized, "moved": moved, "renamed": renamed,
        "fill": (fill_before, fill_after, fill_kept),
    }


def main():
    parser = argparse.ArgumentParser(description="cells changed between a base and an ECO layout")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit", type=int, default=300, help="most cells added or moved")
    parser.add_argument("--fill", action="append", default=None, help="glob of filler and decap masters")
    parser.add_argument("--list", help="file for the names of the changed cells")
    args = parser.parse_args()
    fill = args.fill or ["FILLER*", "DECAP*"]

    try:
        base = read_components(args.base)
        eco = read_components(args.eco)
    except (DefError, ValueError) as error:
        print(f"eco_cells: FAIL, {error}")
        return 1

    result = compare(base, eco, fill)
    counted = len(result["added"]) + len(result["moved"])
    fill_before, fill_after, fill_kept = result["fill"]
    verdict = "PASS" if counted <= args.limit else "FAIL"
    print(f"{args.eco}: added {len(result['added'])}, removed {len(result['removed'])}, "
          f"resized {len(result['resized'])}, moved {len(result['moved'])}, "
          f"spares renamed {len(result['renamed'])}")
    print(f"  fillers {fill_before} before, {fill_after} after, {fill_kept} kept in place")
    print(f"  added or moved {counted} of at most {args.limit}: {verdict}")
    if args.list:
        with open(args.list, "w") as handle:
            for kind in ("added", "removed", "resized", "moved"):
                for name in result[kind]:
                    handle.write(f"{kind}\t{name}\n")
            for old, new in result["renamed"]:
                handle.write(f"renamed\t{old}\t{new}\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
