#!/usr/bin/env python3
# =============================================================================
# cell_counts.py - cell counts of a gate netlist by kind
# =============================================================================
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main(path):
    cells = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1

    total = sum(cells.values())
    standard = {name: n for name, n in cells.items() if "_ASAP7_75t_" in name}
    macros = {name: n for name, n in cells.items() if name not in standard}
    flavours = Counter()
    for name, n in standard.items():
        flavours[name.rsplit("_", 1)[1]] += n
    flops = sum(n for name, n in standard.items() if name.startswith(("DFF", "SDF")))
    gates = sum(n for name, n in standard.items() if name.startswith("ICG"))
    cells_std = sum(standard.values())

    print(f"cells          {total}")
    print(f"standard cells {cells_std}")
    print(f"flops          {flops}")
    print(f"clock gates    {gates}")
    for flavour in ("L", "R", "SL"):
        share = 100.0 * flavours[flavour] / cells_std if cells_std else 0.0
        print(f"{flavour + 'VT':<14} {flavours[flavour]:>7} {share:5.1f} %")
    for name, n in sorted(macros.items()):
        print(f"{name:<14} {n}")


if __name__ == "__main__":
    main(sys.argv[1])
