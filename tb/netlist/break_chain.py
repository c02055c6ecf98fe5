#!/usr/bin/env python3
# =============================================================================
# break_chain.py - netlist copy with one scan connection broken
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# Scan flop instances with their SI connection, in file order
SCAN_FLOP = re.compile(r"(SDFH\w+\s+(\\\S+|\w+)\s*\()([^;]*?)\.SI\(([^()]*)\)", re.DOTALL)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Break one scan connection of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--swap", nargs=2, type=int, metavar=("FIRST", "SECOND"),
                      help="exchange the SI nets of two scan flops, counted in file order")
    mode.add_argument("--cut", type=int, metavar="FLOP",
                      help="tie the SI pin of one scan flop to 0")
    args = parser.parse_args(argv)

    text = Path(args.netlist).read_text()
    flops = [match for match in SCAN_FLOP.finditer(text) if not match.group(2).startswith("spare_")]
    picks = args.swap if args.swap else [args.cut]
    if max(picks) >= len(flops):
        print(f"break_chain.py: only {len(flops)} scan flops in {args.netlist}")
        return 1

    chosen = [flops[index] for index in picks]
    if args.swap:
        replacements = [(chosen[0], chosen[1].group(4)), (chosen[1], chosen[0].group(4))]
    else:
        replacements = [(chosen[0], "1'b0")]
    pieces = []
    position = 0
    for match, net in sorted(replacements, key=lambda item: item[0].start(4)):
        pieces.append(text[position:match.start(4)])
        pieces.append(net)
        position = match.end(4)
        print(f"break_chain.py: {match.group(2).lstrip(chr(92))} SI {match.group(4)} -> {net}")
    pieces.append(text[position:])
    Path(args.output).write_text("".join(pieces))
    return 0


if __name__ == "__main__":
    sys.exit(main())
