#!/usr/bin/env python3
# =============================================================================
# check_clock_tree.py - core clock insertion and skew limits
# =============================================================================

import sys
from pathlib import Path

INSERTION_LIMIT = 645.0
HIERARCHY_SKEW_LIMIT = 120.0
PARTITION_SKEW_LIMIT = 60.0
PORT_REGISTER_LIMIT = 30.0
SINK_KINDS = ("register", "port_register", "macro")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"no clock arrival report at {path}")
    header = {}
    port = None
    sinks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "#":
            if len(fields) >= 9 and fields[1] == "top":
                header = dict(zip(fields[1::2], fields[2::2]))
            continue
        if len(fields) != 5 or fields[0] not in ("port",) + SINK_KINDS:
            fail(f"{path}:{number}: unparsed line '{line}'")
        try:
            early = float(fields[2])
            late = float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed arrival in '{line}'")
        if fields[0] == "port":
            port = (early, late)
        else:
            sinks.append((fields[0], fields[1], early, late, fields[4]))
    if not header.get("top") or not header.get("corner") or header.get("unit") != "ps":
        fail(f"{path}: no '# top NAME corner NAME mode NAME unit ps' line")
    if port is None:
        fail(f"{path}: no arrival at the clk port")
    if not sinks:
        fail(f"{path}: empty list of clock pins")
    return header, port, sinks


def spread(sinks):
    """Largest arrival difference of the early and of the late arrivals."""
    early = max(sink[2] for sink in sinks) - min(sink[2] for sink in sinks)
    late = max(sink[3] for sink in sinks) - min(sink[3] for sink in sinks)
    return (late, "late") if late >= early else (early, "early")


def port_deviation(sinks):
    """Largest distance of a port register from the mean, early or late."""
    worst = (0.0, "late", "")
    for index, side in ((2, "early"), (3, "late")):
        mean = sum(sink[index] for sink in sinks) / len(sinks)
        for sink in sinks:
            if abs(sink[index] - mean) > worst[0]:
                worst = (abs(sink[index] - mean), side, sink[4])
    return worst


results = []


def item(label, figure, limit, detail):
    verdict = "PASS" if figure <= limit else "FAIL"
    results.append(verdict)
    print(f"{label:<34} {figure:8.1f} ps  limit {limit:5.0f} ps  {verdict}  ({detail})")


# Usage: check_clock_tree.py REPORT [REPORT...], one report for each corner
if len(sys.argv) < 2:
    fail("usage: check_clock_tree.py REPORT [REPORT...]")
reports = {}
for argument in sys.argv[1:]:
    header, port, sinks = read_report(Path(argument))
    corner = header["corner"]
    if corner in reports:
        fail(f"two reports of corner {corner}")
    reports[corner] = (header, port, sinks)
    macros = sum(1 for sink in sinks if sink[0] == "macro")
    print(f"{argument}: top {header['top']}, corner {corner}, mode {header.get('mode', '-')}, "
          f"{len(sinks) - macros} registers, {macros} macros")
tops = {header["top"] for header, _, _ in reports.values()}
if len(tops) != 1:
    fail(f"the reports are of different tops: {' '.join(sorted(tops))}")
top = tops.pop()
if "slow" not in reports:
    fail("no report of the slow corner, where insertion is measured")

# Insertion from the clk port at the slow corner
header, port, sinks = reports["slow"]
latest = max(sinks, key=lambda sink: sink[3])
item("insertion, slow", latest[3] - port[1], INSERTION_LIMIT, latest[4])

# Skew over the hierarchy and within each partition
for corner, (header, port, sinks) in reports.items():
    partitions = sorted({sink[1] for sink in sinks if sink[1] != "-"})
    if partitions != [top]:
        figure, side = spread(sinks)
        item(f"skew across {top}, {corner}", figure, HIERARCHY_SKEW_LIMIT, f"{side}, {len(sinks)} sinks")
    for partition in partitions:
        members = [sink for sink in sinks if sink[1] == partition]
        figure, side = spread(members)
        item(f"skew within {partition}, {corner}", figure, PARTITION_SKEW_LIMIT,
             f"{side}, {len(members)} sinks")

# Core clock port registers of the top
if top == "engine":
    for corner, (header, port, sinks) in reports.items():
        members = [sink for sink in sinks if sink[0] == "port_register"]
        if not members:
            fail(f"no port registers in the report of corner {corner}")
        figure, side, name = port_deviation(members)
        item(f"port registers to mean, {corner}", figure, PORT_REGISTER_LIMIT,
             f"{side}, {len(members)} registers, {name}")

if "FAIL" in results:
    print(f"clock tree of {top}: FAIL")
    sys.exit(1)
print(f"clock tree of {top}: PASS")
