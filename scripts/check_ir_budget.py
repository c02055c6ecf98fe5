#!/usr/bin/env python3
# =============================================================================
# check_ir_budget.py - static IR drop of the levels against the rail budget
# =============================================================================
import argparse
import json
import os
import re
import sys

from target_items import Items

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["slice", "pair_switch"]
TOP = "engine"

# Shares of the 3 % rail budget, in percent of the supply
SHARE = {"slice": 1.0, "pair_switch": 1.0, "engine": 2.0}
RAIL = 3.0

DROP = re.compile(r"\s*([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)")


class ReportError(Exception):
    pass


def read_drops(level, path):
    """Worst drop of each supply net, the bar the sign-off run held it to, and the level's figure."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError:
        raise ReportError(f"cannot read {path}") from None
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON ({error.msg})") from None
    if report.get("top") != level:
        raise ReportError(f"{path} is a report of {report.get('top')}, not {level}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise ReportError(f"{path} has no ir check")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ReportError(f"{path} has no ir_drop_pct figure")
    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: unparsed ir item {name}: '{item.get('text', '')}'")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)))
    if not drops:
        raise ReportError(f"{path} has no drop item in its ir check")
    return figure, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report of a level, default build/signoff/LEVEL/report.json")
    args = parser.parse_args()
    paths = {level: os.path.join(PROJECT, "build", "signoff", level, "report.json") for level in SHARE}
    for entry in args.report:
        level, _, path = entry.partition("=")
        if level not in paths or not path:
            parser.error(f"--report takes LEVEL=PATH with LEVEL one of {', '.join(paths)}")
        paths[level] = path
    items = Items()

    # Each level was judged against its own share of the budget
    drops = {}
    for level, share in SHARE.items():
        try:
            figure, drops[level] = read_drops(level, paths[level])
        except ReportError as error:
            items.fail(level, "ir drop bar at sign-off", error)
            continue
        bar = max(bar for _, bar in drops[level].values())
        items.add(level, "ir drop bar at sign-off", f"{bar:g} % (drop {figure:.3g} %)", f"share {share:g} %",
                  bar <= share)

    # A cell in a partition sees the top's drop at the partition's pins plus its own
    if len(drops) < len(SHARE):
        items.fail("rail", "ir drop, top plus partition", "a level's report could not be read")
        return items.status()
    for net in sorted(drops[TOP]):
        missing = [level for level in PARTITIONS if net not in drops[level]]
        if missing:
            items.fail("rail", f"{net} drop, top plus partition", f"no drop/{net} in {', '.join(missing)}")
            continue
        worst = max(PARTITIONS, key=lambda level: drops[level][net][0])
        top, inner = drops[TOP][net][0], drops[worst][net][0]
        items.add("rail", f"{net} drop, top plus {worst}", f"{top:.3g} + {inner:.3g} = {top + inner:.3g} %",
                  f"at most {RAIL:g} %", top + inner <= RAIL)
    for level in PARTITIONS:
        for net in sorted(set(drops[level]) - set(drops[TOP])):
            items.fail("rail", f"{net} drop, top plus partition", f"no drop/{net} at the top")
    return items.status()


if __name__ == "__main__":
    sys.exit(main())
