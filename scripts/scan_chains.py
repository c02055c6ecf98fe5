#!/usr/bin/env python3
# =============================================================================
# scan_chains.py - trace the scan chains of a routed netlist
# =============================================================================

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# Usage: scan_chains.py NETLIST --top MODULE --clocks clk,clk,... [--block NETLIST ...]
#        [--first-stage GLOB] [--unscanned GLOB ...] [--svh FILE] [--json FILE]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUT_PREFIXES = ("rd_out", "rdata_out")
TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>.)",
    re.DOTALL)


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' but read '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def number(self):
        kind, value = self.items[self.position]
        if kind != "number":
            raise NetlistError(f"expected a number but read '{value}'")
        self.position += 1
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # Expressions become lists of bit names, most significant bit first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        name = value
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module_bits(module, name)

    def modules(self):
        found = {}
        while self.position < len(self.items):
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                if self.peek() in ("wire", "logic", "reg"):
                    self.take()
                bits = self.range()
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if bits is not None:
                        module.ranges[name] = bits
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_to(";")
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(text):
    if "'" not in text:
        return ["1'b0" if bit == "0" else "1'b1" for bit in format(int(text), "032b")]
    width, rest = text.split("'", 1)
    base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = format(int(digits), "b")
    else:
        value = "".join("x" * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                        for digit in digits)
    count = int(width) if width else len(value)
    value = value.rjust(count, value[0] if value[0] in "xz" else "0")[-count:]
    return [f"1'b{bit}" for bit in value]


def module_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_modules(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}") from error
    return Reader(text).modules()


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
def cell_kind(cell, blocks):
    if cell in blocks:
        return "block"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")) and "ASAP7" in cell:
        return "flop" if cell.startswith(("SDF", "DFF")) else "latch"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


class Design:
    """One level's connectivity: nets as merged bit names, with driver and loads."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            kind = cell_kind(cell, blocks)
            bit_pins = {}
            for pin, bits in pins.items():
                names = pin_bits(cell, pin, len(bits), blocks)
                if len(names) != len(bits):
                    raise NetlistError(f"{name}/{pin}: {len(bits)} bits connected to a {len(names)}-bit pin")
                for pin_bit, net in zip(names, bits):
                    bit_pins[pin_bit] = self.find(net)
                    end = (name, pin_bit)
                    if is_output(cell, pin, blocks):
                        self.drivers.setdefault(self.find(net), []).append(end)
                    else:
                        self.loads.setdefault(self.find(net), []).append(end)
            self.instances[name] = (cell, kind, bit_pins)
        self.port_of = {}
        for port, direction in module.direction.items():
            for bit in module_bits(module, port):
                net = self.find(bit)
                self.port_of.setdefault(net, []).append(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("", bit))
                else:
                    self.loads.setdefault(net, []).append(("", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            if right_root.startswith("1'b"):
                left_root, right_root = right_root, left_root
            self.parent[right_root] = left_root

    def net(self, bit):
        return self.find(bit)

    def driver(self, net):
        ends = self.drivers.get(net, [])
        if net.startswith("1'b"):
            return ("", net)
        if len(ends) != 1:
            return None
        return ends[0]

    def trace_back(self, net, through_gates, limit=64):
        """Follow a net back through buffers, inverters (and clock gates) to its source."""
        inverted = False
        gated = False
        for _ in range(limit):
            end = self.driver(net)
            if end is None:
                return None, inverted, gated
            name, pin = end
            if name == "":
                return pin, inverted, gated
            cell, kind, pins = self.instances[name]
            if kind in ("buffer", "inverter") and pin == "Y":
                inverted ^= kind == "inverter"
                net = pins.get("A")
            elif kind == "gate" and through_gates and pin == "GCLK":
                gated = True
                net = pins.get("CLK")
            elif kind == "tie":
                return "1'b0" if pin == "L" else "1'b1", inverted, gated
            else:
                return f"{name}/{pin}", inverted, gated
            if net is None:
                return None, inverted, gated
        return None, inverted, gated


def pin_bits(cell, pin, width, blocks):
    if cell in blocks:
        block = blocks[cell]
        if pin in block.ranges:
            return module_bits(block, pin)
        return [pin]
    if width == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]


def is_output(cell, pin, blocks):
    if cell in blocks:
        return blocks[cell].direction.get(pin) == "output"
    return pin in OUTPUT_PINS or pin.startswith(MACRO_OUTPUT_PREFIXES)


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
class Chain:
    def __init__(self, index, port_in, port_out):
        self.index = index
        self.port_in = port_in
        self.port_out = port_out
        self.flops = []
        self.clocks = []
        self.inverters = 0
        self.inverted = False
        self.error = None
        self.segments = []

    def add_segment(self, name, count):
        if self.segments and self.segments[-1][0] == name:
            self.segments[-1][1] += count
        else:
            self.segments.append([name, count])

    def length(self):
        return len(self.flops)


def successors(design, net, chain_ports):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    stack = [(net, False, 0)]
    seen = set()
    while stack:
        net, inverted, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == "":
                if pin in chain_ports:
                    found.append(("port", pin, inverted, inverters))
                continue
            cell, kind, pins = design.instances[name]
            if kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                step = kind == "inverter"
                stack.append((pins["Y"], inverted ^ step, inverters + step))
            elif kind == "flop" and pin == "SI":
                found.append(("flop", name, inverted, inverters))
            elif kind == "block" and pin.startswith("scan_in"):
                found.append(("block", (name, pin), inverted, inverters))
    return found


def flop_output(design, name):
    cell, kind, pins = design.instances[name]
    if "QN" in pins:
        return pins["QN"], True
    if "Q" in pins:
        return pins["Q"], False
    return None, False


def trace_level(design, clocks, block_chains, first_stage):
    """Trace every chain of one level; block_chains maps a block cell to its traced chains."""
    count = len(clocks)
    scan_in = [f"scan_in[{index}]" for index in range(count)]
    scan_out = [f"scan_out[{index}]" for index in range(count)]
    chain_ports = set(scan_out)
    chains = []
    visited_flops = {}
    visited_blocks = {}
    for index in range(count):
        chain = Chain(index, scan_in[index], scan_out[index])
        chains.append(chain)
        net = design.net(scan_in[index])
        inverted = False
        if net not in design.port_of or design.net(scan_out[index]) not in design.port_of:
            chain.error = f"has no port {scan_in[index]} or {scan_out[index]}"
            continue
        while True:
            found = successors(design, net, chain_ports)
            if not found:
                where = chain.flops[-1] if chain.flops else scan_in[index]
                chain.error = f"broken after {where}: no scan input or scan_out is reached"
                break
            if len(found) > 1:
                where = chain.flops[-1] if chain.flops else scan_in[index]
                targets = ", ".join(describe(item) for item in found[:4])
                chain.error = f"forks after {where} into {targets}"
                break
            target_kind, target, step, inverters = found[0]
            inverted ^= step
            chain.inverters += inverters
            if target_kind == "port":
                if target != scan_out[index]:
                    chain.error = f"ends at {target} instead of {scan_out[index]}"
                break
            if target_kind == "flop":
                if target in visited_flops:
                    chain.error = f"reaches {target} a second time (chain {visited_flops[target]})"
                    break
                visited_flops[target] = index
                chain.flops.append(target)
                chain.add_segment("own", 1)
                chain.clocks.append(flop_clock(design, target))
                net, step = flop_output(design, target)
                inverted ^= step
                if net is None:
                    chain.error = f"{target} has no connected output"
                    break
                continue
            name, pin = target
            if target in visited_blocks:
                chain.error = f"reaches {name}/{pin} a second time (chain {visited_blocks[target]})"
                break
            visited_blocks[target] = index
            cell = design.instances[name][0]
            sub_index = int(pin[pin.index("[") + 1:-1]) if "[" in pin else 0
            sub_chain = block_chains[cell][sub_index]
            if sub_chain.error:
                chain.error = f"runs through {name} chain {sub_index}, which {sub_chain.error}"
                break
            block_pins = design.instances[name][2]
            for flop, clock in zip(sub_chain.flops, sub_chain.clocks):
                chain.flops.append(f"{name}/{flop}")
                chain.clocks.append(block_clock(design, name, block_pins, clock))
            chain.add_segment(f"{name} chain {sub_index}", sub_chain.length())
            chain.inverters += sub_chain.inverters
            inverted ^= sub_chain.inverted
            out_pin = f"scan_out[{sub_index}]" if "[" in pin else "scan_out"
            net = block_pins.get(out_pin)
            if net is None:
                chain.error = f"{name}/{out_pin} is not connected"
                break
        chain.inverted = inverted
        if chain.error is None and chain.flops and fnmatch.fnmatchcase(chain.flops[-1].split("/")[-1], first_stage):
            chain.error = f"ends on the synchronizer first stage {chain.flops[-1]}"
    return chains, visited_flops, visited_blocks


def describe(item):
    kind, target, _, _ = item
    if kind == "block":
        return f"{target[0]}/{target[1]}"
    return target


def flop_clock(design, name):
    pins = design.instances[name][2]
    net = pins.get("CLK")
    if net is None:
        return "unconnected"
    source, inverted, _ = design.trace_back(net, through_gates=True)
    if source is None:
        return "unknown"
    return ("~" if inverted else "") + source


def block_clock(design, instance, block_pins, clock):
    """A block flop's clock as seen at this level, from the block's clock port."""
    inverted = clock.startswith("~")
    port = clock.lstrip("~")
    net = block_pins.get(port)
    if net is None:
        return f"{instance}/{port}"
    source, more, _ = design.trace_back(net, through_gates=True)
    if source is None:
        return "unknown"
    return ("~" if inverted ^ more else "") + source


# -----------------------------------------------------------------------------
# Checks of one level
# -----------------------------------------------------------------------------
def check_level(design, clocks, block_chains, first_stage, unscanned):
    errors = []
    notes = []
    for net, ends in design.drivers.items():
        if len(ends) > 1 and not net.startswith("1'b"):
            names = ", ".join(f"{name}/{pin}" if name else f"port {pin}" for name, pin in ends[:4])
            errors.append(f"net {net} has {len(ends)} drivers: {names}")
    chains, visited_flops, visited_blocks = trace_level(design, clocks, block_chains, first_stage)

    for chain, expected in zip(chains, clocks):
        if chain.error:
            errors.append(f"chain {chain.index}: {chain.error}")
            continue
        if not chain.flops:
            errors.append(f"chain {chain.index}: holds no flop")
            continue
        sources = sorted(set(chain.clocks))
        if len(sources) > 1:
            errors.append(f"chain {chain.index}: mixes clocks {', '.join(sources)}")
        elif sources[0] != expected:
            errors.append(f"chain {chain.index}: clocked by {sources[0]} instead of {expected}")

    # Flops on no chain
    spares = 0
    allowed = []
    for name, (cell, kind, pins) in design.instances.items():
        if kind == "latch":
            errors.append(f"latch {name} ({cell}) is not scannable")
            continue
        if kind != "flop" or name in visited_flops:
            continue
        clock = design.trace_back(pins["CLK"], through_gates=True)[0] if "CLK" in pins else None
        if clock in ("1'b0", "1'b1"):
            spares += 1
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned):
            allowed.append(f"{name} ({cell})")
        else:
            errors.append(f"flop {name} ({cell}) is on no chain")
    if spares:
        notes.append(f"{spares} spare flops with a tied clock are left out")
    for name in allowed:
        notes.append(f"not on a chain, allowed by name: {name}")

    # Block chains on no chain of this level
    for name, (cell, kind, pins) in design.instances.items():
        if kind != "block":
            continue
        for sub in block_chains[cell]:
            pin = f"scan_in[{sub.index}]"
            if (name, pin) not in visited_blocks:
                errors.append(f"{name} chain {sub.index} is on no chain of this level")

    # Scan enables of scan flops and clock gates
    for name, (cell, kind, pins) in design.instances.items():
        if kind not in ("flop", "gate") or "SE" not in pins:
            continue
        if kind == "flop" and name not in visited_flops:
            continue
        source, inverted, _ = design.trace_back(pins["SE"], through_gates=False)
        if source != "scan_en" or inverted:
            what = "clock gate" if kind == "gate" else "flop"
            errors.append(f"{what} {name}: SE comes from {'~' if inverted else ''}{source}, not scan_en")
    for name, (cell, kind, pins) in design.instances.items():
        if kind == "block" and "scan_en" in pins:
            source, inverted, _ = design.trace_back(pins["scan_en"], through_gates=False)
            if source != "scan_en" or inverted:
                errors.append(f"{name}/scan_en comes from {source}, not scan_en")
    return chains, errors, notes


def load_level(path, top, blocks):
    modules = read_modules(path)
    if top not in modules:
        raise NetlistError(f"{path} holds no module {top}")
    return Design(modules[top], blocks)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, chain 0 first")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST:CLOCKS",
                        help="a hard block's netlist and the clock port of each of its chains")
    parser.add_argument("--first-stage", default="*.meta*")
    parser.add_argument("--unscanned", action="append", default=[], metavar="GLOB")
    parser.add_argument("--svh")
    parser.add_argument("--json")
    args = parser.parse_args(argv)

    failed = False
    try:
        blocks = {}
        block_chains = {}
        for item in args.block:
            path, _, block_clocks = item.rpartition(":")
            modules = read_modules(path)
            if len(modules) != 1:
                raise NetlistError(f"{path} must hold exactly one module")
            module = next(iter(modules.values()))
            design = Design(module, {})
            chains, errors, notes = check_level(design, block_clocks.split(","), {}, args.first_stage, [])
            report(module.name, chains, errors, notes)
            failed |= bool(errors)
            blocks[module.name] = module
            block_chains[module.name] = chains
        design = load_level(args.netlist, args.top, blocks)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1

    clocks = args.clocks.split(",")
    chains, errors, notes = check_level(design, clocks, block_chains, args.first_stage, args.unscanned)
    report(args.top, chains, errors, notes)
    failed |= bool(errors)

    if args.svh:
        write_svh(args.svh, args.top, chains)
    if args.json:
        Path(args.json).write_text(json.dumps(
            [{"chain": chain.index, "clock": clocks[chain.index], "length": chain.length(),
              "inverted": chain.inverted, "inverters": chain.inverters, "error": chain.error,
              "first": chain.flops[0] if chain.flops else None,
              "last": chain.flops[-1] if chain.flops else None} for chain in chains], indent=1) + "\n")
    print(f"{args.top}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def report(level, chains, errors, notes):
    print(f"{level}: chain  clock  flops  inverters  polarity  last flop")
    for chain in chains:
        clock = ",".join(sorted(set(chain.clocks))) or "-"
        polarity = "inverted" if chain.inverted else "true"
        last = chain.flops[-1] if chain.flops else "-"
        print(f"{level}: {chain.index:5d}  {clock:5s}  {chain.length():5d}  {chain.inverters:9d}  {polarity:8s}  {last}")
    for chain in chains:
        if any(name != "own" for name, _ in chain.segments):
            path = " > ".join(f"{name} {count}" for name, count in chain.segments)
            print(f"{level}: chain {chain.index} path: {chain.port_in} > {path} > {chain.port_out}")
    for note in notes:
        print(f"{level}: {note}")
    unchained = [error for error in errors if error.endswith(" is on no chain")]
    for error in errors:
        if error not in unchained[50:]:
            print(f"{level}: ERROR {error}")
    if len(unchained) > 50:
        print(f"{level}: ERROR and {len(unchained) - 50} more flops on no chain")


def write_svh(path, top, chains):
    lengths = ", ".join(str(chain.length()) for chain in chains)
    inverted = ", ".join("1'b1" if chain.inverted else "1'b0" for chain in chains)
    Path(path).write_text(
        f"// Generated by scripts/scan_chains.py from the {top} netlist\n"
        f"localparam int SCAN_CHAINS = {len(chains)};\n"
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam bit SCAN_INVERTED [SCAN_CHAINS] = '{{{inverted}}};\n")


if __name__ == "__main__":
    sys.exit(main())
