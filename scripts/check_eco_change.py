#!/usr/bin/env python3
# =============================================================================
# check_eco_change.py - slack through the ECO against open items
# =============================================================================

import argparse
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


def read_slack(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in ("setup", "hold"):
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        figures[fields[0]] = float(fields[1])
    for kind in ("setup", "hold"):
        if kind not in figures:
            raise ValueError(f"{path} gives no {kind} slack")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("slack_file", type=Path, help="change_slack.txt of the level's ECO session")
    parser.add_argument("--pending", type=Path, default=PROJECT / "signoff" / "pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    try:
        figures = read_slack(args.slack_file)
    except (OSError, ValueError) as error:
        print(f"{args.level}-eco-change: FAIL, {error}")
        return 1

    status = 0
    for kind in ("setup", "hold"):
        key = f"{args.level}-eco-change-{kind}"
        slack = figures[kind]
        if slack >= 0 and key in pending:
            print(f"{key}: FAIL, {slack:.2f} ps is met but the item is still listed as open: remove the row")
            status = 1
        elif slack >= 0:
            print(f"{key}: PASS, {slack:.2f} ps")
        elif key in pending:
            print(f"{key}: OPEN, {slack:.2f} ps, listed in {args.pending.name}")
        else:
            print(f"{key}: FAIL, {slack:.2f} ps through the change and no {key} row in {args.pending}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
