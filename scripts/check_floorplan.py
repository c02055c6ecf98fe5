#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py - placed layout against floorplan and scan targets
# =============================================================================
import argparse
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Standard cells plus macros over the core, at the floorplan
UTILIZATION = {"slice": 62.0, "pair_switch": 56.0}
UTILIZATION_BELOW = 5.0
UTILIZATION_ABOVE = 10.0

CHAINS = {"slice": 4, "pair_switch": 2, "engine": 9}
UNROTATED = {"N", "S", "FN", "FS"}

# (port pattern, edge); "southwest" means within 100 um of that corner
PIN_SIDES = {
    "slice": [
        (r"(ingress_|threshold_value|dense_|histogram_)", "top"),
        (r"(local_pair_|egress_credit_|peer_pair_)", "right-north"),
        (r"clk$", "left-middle"),
        (r"(rst$|config_|status_|scan_)", "left"),
    ],
    "pair_switch": [
        (r"(peer\d_|egress_)", "right"),
        (r"(slice\d_|clk$)", "left"),
        (r"(rst$|config_|status_|scan_)", "bottom"),
    ],
    "engine": [
        (r"(host_|dense_)", "top"),
        (r"(peer\d_|egress_)", "right"),
        (r"(ahb_|clk$|rst_n$|hclk$|hresetn$)", "southwest"),
        (r"(scan_|test_mode$)", "bottom"),
    ],
}
BLOCKS = {"engine": ["slice", "pair_switch"]}


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class LayoutError(Exception):
    pass


def read_def(path, sections=("COMPONENTS", "PINS", "NETS", "SPECIALNETS"), strict=False):
    # strict: a missing header line, section or count, or an entry that does not parse, raises LayoutError
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "pin_layers": {}, "pin_use": {}, "nets": {},
              "special_layers": set(), "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if strict and not (units and die):
        raise LayoutError(f"{path} has no {'UNITS' if not units else 'DIEAREA'} line")
    design["units"] = int(units.group(1))
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append(tuple(int(v) for v in row.groups()))

    def section(name):
        if name not in sections:
            return []
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            if strict:
                raise LayoutError(f"{path} has no {name} section")
            return []
        entries = [entry for entry in match.group(2).split(";") if entry.strip()]
        if strict:
            for entry in entries:
                if not re.match(r"\s*- \S+ \S+", entry):
                    raise LayoutError(f"{path}: unparsed {name} entry '{' '.join(entry.split())[:80]}'")
            if len(entries) != int(match.group(1)):
                raise LayoutError(f"{path}: {name} announces {match.group(1)} entries and holds {len(entries)}")
        return entries

    for entry in section("COMPONENTS"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        design["components"][words[1]] = (words[2], location)
    for entry in section("PINS"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][words[1]] = (
            (int(placed.group(2)), int(placed.group(3))) if placed else None,
            layers[0] if layers else None,
        )
        design["pin_layers"][words[1]] = set(layers)
        design["pin_use"][words[1]] = use.group(1) if use else "SIGNAL"
    for entry in section("NETS"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][words[1]] = members
    for entry in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)", entry))
    return design


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def core_area(design, sizes):
    # Bounding box of the rows, macro gaps included
    rows = design["rows"]
    if not rows:
        return None
    xs = [x for x, _, _, _, _, _ in rows] + [x + n * step for x, _, n, _, step, _ in rows]
    ys = [y for _, y, _, _, _, _ in rows]
    row_height = round(sizes.get("TAPCELL_ASAP7_75t_L", (0, 0.27))[1] * design["units"])
    return (max(xs) - min(xs)) * (max(ys) + row_height - min(ys))


def judge_pin(level, die, units, port, location):
    """The floorplan rule that names a pin, and whether the pin keeps to it; an unplaced pin keeps to none."""
    bare = re.sub(r"\\?\[\d+\\?\]$", "", port)
    rule = next(((pattern, side) for pattern, side in PIN_SIDES[level] if re.match(pattern, bare)), None)
    if rule is None or location is None:
        return rule, False
    x0, y0, x1, y1 = die
    x, y = location
    edges = {
        "left": abs(x - x0) <= units,
        "right": abs(x - x1) <= units,
        "bottom": abs(y - y0) <= units,
        "top": abs(y - y1) <= units,
    }
    side = rule[1]
    if side == "right-north":
        return rule, edges["right"] and y > (y0 + y1) / 2
    if side == "left-middle":
        return rule, edges["left"] and abs(y - (y0 + y1) / 2) <= 5 * units
    if side == "southwest":
        return rule, (edges["left"] or edges["bottom"]) and x - x0 <= 100 * units and y - y0 <= 100 * units
    return rule, edges[side]


class Checker:
    def __init__(self, level, design, sizes, config, limits):
        self.level = level
        self.design = design
        self.sizes = sizes
        self.config = config
        self.limits = limits
        self.units = design["units"]
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def is_macro(self, master):
        return master in BLOCKS.get(self.level, []) or master.startswith(("fakeram", "fakeregfile"))

    def box(self, name):
        master, location = self.design["components"][name]
        x, y, orient = location
        width, height = self.sizes[master]
        if orient in {"E", "W", "FE", "FW"}:
            width, height = height, width
        return (x, y, x + round(width * self.units), y + round(height * self.units))

    # -------------------------------------------------------------------------
    # Utilization
    # -------------------------------------------------------------------------
    def utilization(self):
        core = core_area(self.design, self.sizes)
        if not core:
            self.fail("no rows in the layout")
            return
        area = 0
        for name, (master, location) in self.design["components"].items():
            if is_physical(master):
                continue
            if master not in self.sizes:
                self.fail(f"no LEF size for {master}")
                return
            width, height = self.sizes[master]
            area += width * height * self.units * self.units
        percent = 100.0 * area / core
        print(f"utilization {percent:.1f} % of the core")
        target = UTILIZATION.get(self.level)
        if target is not None and not target - UTILIZATION_BELOW <= percent <= target + UTILIZATION_ABOVE:
            self.fail(f"utilization {percent:.1f} % is out of {target - UTILIZATION_BELOW:.0f} to "
                      f"{target + UTILIZATION_ABOVE:.0f} % around the {target:.0f} % target")
        if self.level == "engine":
            x0, y0, x1, y1 = self.design["die"]
            ratio = (x1 - x0) / (y1 - y0)
            if abs(ratio - 1.2) > 0.02:
                self.fail(f"die aspect ratio {ratio:.3f} is not 1.2")

    # -------------------------------------------------------------------------
    # Macros: placement, orientation, keep-outs
    # -------------------------------------------------------------------------
    def macros(self):
        halo_x = float(self.config.get("MACRO_ROWS_HALO_X", "0")) * self.units
        halo_y = float(self.config.get("MACRO_ROWS_HALO_Y", "0")) * self.units
        macros = []
        for name, (master, location) in self.design["components"].items():
            if not self.is_macro(master):
                continue
            if location is None:
                self.fail(f"macro {name} is not placed")
                continue
            if location[2] not in UNROTATED:
                self.fail(f"macro {name} is in orientation {location[2]}, not R0, MX, MY or R180")
            macros.append((name, self.box(name)))
        print(f"macros {len(macros)}")

        # Cells inside a macro or its halo, by a grid of buckets
        bucket = 20 * self.units
        grid = defaultdict(list)
        for name, (x0, y0, x1, y1) in macros:
            keep_out = (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)
            for i in range(int(keep_out[0] // bucket), int(keep_out[2] // bucket) + 1):
                for j in range(int(keep_out[1] // bucket), int(keep_out[3] // bucket) + 1):
                    grid[i, j].append((name, keep_out))
        intruders = 0
        for name, (master, location) in self.design["components"].items():
            if self.is_macro(master) or location is None or master not in self.sizes:
                continue
            x0, y0, x1, y1 = self.box(name)
            for macro, (a0, b0, a1, b1) in grid.get((int(x0 // bucket), int(y0 // bucket)), []):
                if x0 < a1 and x1 > a0 and y0 < b1 and y1 > b0:
                    intruders += 1
                    if intruders <= 5:
                        self.fail(f"cell {name} lies in the keep-out of {macro}")
        if intruders > 5:
            self.fail(f"{intruders} cells lie in macro keep-outs")

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------
    def pin_sides(self):
        for port, (location, layer) in self.design["pins"].items():
            if port in ("VDD", "VSS"):
                continue
            if location is None:
                self.fail(f"pin {port} is not placed")
                continue
            rule, good = judge_pin(self.level, self.design["die"], self.units, port, location)
            if rule is None:
                self.fail(f"pin {port} has no side in the floorplan")
            elif not good:
                x, y = location
                self.fail(f"pin {port} at ({x / self.units:.1f}, {y / self.units:.1f}) is not on the {rule[1]} edge")

    # -------------------------------------------------------------------------
    # Routing layers
    # -------------------------------------------------------------------------
    def layers(self):
        routing = self.limits.get("routing", {})
        top = routing.get("top_layer")
        supply = routing.get("top_supply_layer")
        flow_top = self.config.get("MAX_ROUTING_LAYER")
        if top and flow_top != top:
            self.fail(f"MAX_ROUTING_LAYER is {flow_top}, the limit is {top}")
        for port, (location, layer) in self.design["pins"].items():
            if layer and top and port not in ("VDD", "VSS") and LAYERS.index(layer) > LAYERS.index(top):
                self.fail(f"pin {port} is on {layer}, above {top}")
        for layer in self.design["special_layers"]:
            if supply and LAYERS.index(layer) > LAYERS.index(supply):
                self.fail(f"supply wires on {layer}, above {supply}")

    # -------------------------------------------------------------------------
    # Scan chains
    # -------------------------------------------------------------------------
    def scan(self):
        components = self.design["components"]
        pin_net = {}
        for net, members in self.design["nets"].items():
            for member in members:
                pin_net[member] = net

        def master(name):
            return components[name][0] if name in components else None

        def clock_root(net, depth=0):
            for owner, pin in self.design["nets"].get(net, []):
                if owner == "PIN":
                    return pin
            if depth > 20:
                return None
            for owner, pin in self.design["nets"].get(net, []):
                kind = master(owner) or ""
                if kind.startswith("ICG") and pin == "GCLK":
                    return clock_root(pin_net.get((owner, "CLK")), depth + 1)
                if kind.startswith(("BUF", "CKINV", "INV", "HB")) and pin == "Y":
                    return clock_root(pin_net.get((owner, "A")), depth + 1)
            return None

        def next_inputs(net):
            # Scan inputs that a net reaches, through buffers and inverters
            found, seen, queue = [], set(), [net]
            while queue:
                current = queue.pop()
                if current in seen or current is None:
                    continue
                seen.add(current)
                for owner, pin in self.design["nets"].get(current, []):
                    kind = master(owner) or ""
                    if kind.startswith("SDF") and pin == "SI":
                        found.append((owner, None))
                    elif kind in BLOCKS.get(self.level, []) and pin.startswith("scan_in"):
                        found.append((owner, pin))
                    elif kind.startswith(("BUF", "INV", "HB")) and pin == "A":
                        queue.append(pin_net.get((owner, "Y")))
            return found, seen

        clocks = self.config.get("SCAN_CHAIN_CLOCKS", "").split()
        pattern = self.config.get("SCAN_FIRST_STAGE_PATTERN", "*.meta*")
        first_stage = re.compile(pattern.replace(".", r"\.").replace("*", ".*") + "$")
        expected = CHAINS[self.level]
        if len(clocks) != expected:
            self.fail(f"the flow stitches {len(clocks)} chains, the specification has {expected}")
        complete = 0
        for chain in range(expected):
            start = pin_net.get(("PIN", f"scan_in[{chain}]")) or pin_net.get(("PIN", f"scan_in\\[{chain}\\]"))
            flops, net, last, ok = [], start, None, False
            for _ in range(200000):
                found, reached = next_inputs(net)
                if any(("PIN", name) in self.design["nets"].get(n, [])
                       for n in reached for name in (f"scan_out[{chain}]", f"scan_out\\[{chain}\\]")):
                    ok = True
                    break
                if len(found) != 1:
                    break
                owner, block_pin = found[0]
                if block_pin:
                    net = pin_net.get((owner, block_pin.replace("scan_in", "scan_out")))
                    continue
                flops.append(owner)
                last = owner
                net = pin_net.get((owner, "QN"))
            if not ok:
                self.fail(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
                continue
            complete += 1
            roots = {clock_root(pin_net.get((flop, "CLK"))) for flop in flops}
            want = clocks[chain] if chain < len(clocks) else None
            if roots - {want}:
                self.fail(f"scan chain {chain} mixes clocks {sorted(str(r) for r in roots)}")
            if last and first_stage.match(last):
                self.fail(f"scan chain {chain} ends on synchronizer first stage {last}")
            print(f"scan chain {chain}: {len(flops)} flops on {want}")
        unchained = [name for name, (kind, _) in components.items()
                     if kind.startswith("SDF") and not name.startswith("spare_")]
        print(f"scan chains {complete} of {expected}, scan flops {len(unchained)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("def_file")
    parser.add_argument("--config", help="flow settings, default flow/LEVEL/config.mk")
    parser.add_argument("--limits", help="limits, default signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    args = parser.parse_args()

    config = read_config(args.config or os.path.join(PROJECT, "flow", args.level, "config.mk"))
    with open(args.limits or os.path.join(PROJECT, "signoff", f"{args.level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    lefs = sorted(glob.glob(os.path.join(PLATFORM_LEF, "*.lef"))) + args.lef
    for block in BLOCKS.get(args.level, []):
        view = os.path.join(PROJECT, "build", block, "base", "views", f"{block}.lef")
        if os.path.exists(view):
            lefs.append(view)

    checker = Checker(args.level, read_def(args.def_file), read_lefs(lefs), config, limits)
    checker.utilization()
    checker.macros()
    checker.pin_sides()
    checker.layers()
    checker.scan()

    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"{args.level}: {'FAIL' if checker.failures else 'PASS'} ({len(checker.failures)} misses)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
