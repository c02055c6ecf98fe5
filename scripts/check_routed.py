#!/usr/bin/env python3
# =============================================================================
# check_routed.py - routed slack and router violations against open items
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent


def read_pending(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields:
                keys.add(fields[0])
    return keys


def figure(text, pattern, name, report):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise ValueError(f"{report} has no '{name}' line")
    try:
        return float(found[-1])
    except ValueError:
        raise ValueError(f"{report}: unreadable {name} '{found[-1]}'")


def listed_names(text, pattern, report, required=False):
    """Names listed, two spaces in, under each header line that matches."""
    lines = text.splitlines()
    names = []
    found = False
    for index, line in enumerate(lines):
        match = re.search(pattern, line)
        if not match:
            continue
        found = True
        count = int(match.group(1))
        listed = [entry.strip() for entry in lines[index + 1:index + 1 + count] if entry.startswith("  ")]
        if len(listed) != count:
            raise ValueError(f"{report}: '{line.strip()}' lists {len(listed)} names")
        names.extend(listed)
    if required and not found:
        raise ValueError(f"{report} has no line matching '{pattern}'")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("final_dir", type=Path, help="folder with report_slow.log and report_fast.log")
    parser.add_argument("drc_report", type=Path, help="the router's violation report")
    parser.add_argument("--pending", type=Path, default=PROJECT / "signoff" / "pending")
    args = parser.parse_args()
    level = args.level
    pending = read_pending(args.pending)

    # Items: (key, measured figure, passes)
    items = []
    try:
        for corner in ("slow", "fast"):
            report = args.final_dir / f"report_{corner}.log"
            if not report.is_file():
                raise ValueError(f"no timing report at {report}")
            text = report.read_text()
            endpoints = listed_names(text, r"There (?:are|is) (\d+) unconstrained endpoints?\.", report)
            unread = listed_names(text, r"^unread input ports: (\d+)", report, required=True)
            # An input that drives no cell is no endpoint, though the timer names it
            unconstrained = sorted(set(endpoints) - set(unread))
            items.append((f"{level}-routed-unconstrained",
                          f"{len(unconstrained)} unconstrained endpoints {corner}"
                          + (f" ({', '.join(unconstrained[:5])})" if unconstrained else "")
                          + (f", {len(set(endpoints) & set(unread))} unread inputs left out" if unread else ""),
                          not unconstrained))
            setup = figure(text, r"^worst slack max (\S+)", "worst slack max", report)
            hold = figure(text, r"^worst slack min (\S+)", "worst slack min", report)
            items.append((f"{level}-routed-setup", f"setup {corner} {setup:.2f} ps", setup >= 0.0))
            items.append((f"{level}-routed-hold", f"hold {corner} {hold:.2f} ps", hold >= 0.0))
        if not args.drc_report.is_file():
            raise ValueError(f"no router violation report at {args.drc_report}")
        violations = args.drc_report.read_text().count("violation type:")
        items.append((f"{level}-router-drc", f"{violations} router violations", violations == 0))
    except ValueError as error:
        print(f"{level}: FAIL, {error}")
        return 1

    status = 0
    for key in dict.fromkeys(key for key, _, _ in items):
        rows = [(text, passed) for k, text, passed in items if k == key]
        met = all(passed for _, passed in rows)
        figures = ", ".join(text for text, _ in rows)
        if met and key in pending:
            # A layout run at another thread count can meet what an earlier
            # run missed, so a stale row is reported and does not fail
            print(f"{key}: PASS, {figures}, but the item is still listed as open: remove the row")
        elif met:
            print(f"{key}: PASS, {figures}")
        elif key in pending:
            print(f"{key}: OPEN, {figures}")
        else:
            print(f"{key}: FAIL, {figures}, and no {key} row in {args.pending}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
