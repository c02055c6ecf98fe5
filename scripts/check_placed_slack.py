#!/usr/bin/env python3
# =============================================================================
# check_placed_slack.py - placed setup slack against the open-item list
# =============================================================================

import re
import sys
from pathlib import Path

# Usage: check_placed_slack.py LEVEL REPORT [PENDING]
level = sys.argv[1]
report = Path(sys.argv[2])
pending = Path(sys.argv[3]) if len(sys.argv) > 3 else Path(__file__).resolve().parent.parent / "signoff" / "pending"

# Figures of the post-placement timing report
if not report.is_file():
    print(f"{level}: FAIL, no timing report at {report}")
    sys.exit(1)
text = report.read_text()
wns = re.findall(r"^wns max (\S+)", text, re.MULTILINE)
tns = re.findall(r"^tns max (\S+)", text, re.MULTILINE)
if not wns or not tns:
    print(f"{level}: FAIL, the report has no 'wns max' or 'tns max' line")
    sys.exit(1)
try:
    worst = float(wns[-1])
    total = float(tns[-1])
except ValueError:
    print(f"{level}: FAIL, unreadable slack '{wns[-1]}' or '{tns[-1]}'")
    sys.exit(1)

# Open items of the project's own keys
key = f"{level}-placed-setup"
listed = False
if pending.is_file():
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            listed = True

print(f"{level}: placed WNS {worst:.2f} ps, TNS {total:.2f} ps")
if worst >= 0.0:
    if listed:
        # A run at another thread count can meet what an earlier run missed,
        # so a stale row is reported and does not fail
        print(f"{level}: PASS, but {key} is still listed as open: remove the row")
        sys.exit(0)
    print(f"{level}: PASS")
    sys.exit(0)
if listed:
    print(f"{level}: OPEN, negative slack listed as {key}")
    sys.exit(0)
print(f"{level}: FAIL, negative slack and no {key} row in {pending}")
sys.exit(1)
