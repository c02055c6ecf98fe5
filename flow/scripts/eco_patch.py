#!/usr/bin/env python3
# =============================================================================
# eco_patch.py - functional patch of a routed level
# =============================================================================

import argparse
import fnmatch
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import NetlistError, read_modules, module_bits  # noqa: E402

# Usage: eco_patch.py --dump BASE.txt --netlist ECO.v --top MODULE --liberty LIB ... --out PATCH.tcl
#        [--hold PORT=VALUE ...] [--ignore-output GLOB ...] [--report FILE]


class PatchError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.kind = "logic"

    def compile(self):
        self.evaluate = {}
        for pin, text in self.functions.items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            arguments = ", ".join(self.inputs) or "_unused=0"
            self.evaluate[pin] = eval(f"lambda {arguments}: {expression}")  # noqa: S307

    def truth(self, pin):
        count = len(self.inputs)
        table = 0
        for row in range(1 << count):
            values = [(row >> index) & 1 for index in range(count)]
            if self.evaluate[pin](*values) & 1:
                table |= 1 << row
        return table


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if text.startswith(("ff (", "ff(")):
                    cell.kind = "flop"
                elif text.startswith(("latch (", "latch(")):
                    cell.kind = "latch"
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif pin and text.startswith("direction"):
                    direction = text.split(":")[1].strip(" ;")
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                elif pin and text.startswith("function") and direction == "output":
                    cell.functions[pin] = text.split(":", 1)[1].strip(" ;\"")
    for cell in cells.values():
        if cell.kind == "logic":
            if not cell.functions:
                cell.kind = "other"
            elif all(text in ("0", "1") for text in cell.functions.values()):
                cell.kind = "tie"
            cell.compile()
    return cells


# -----------------------------------------------------------------------------
# Designs
# -----------------------------------------------------------------------------
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


def plain(name):
    return name.replace("\\", "")


class Design:
    """Cells, nets and ports of one level, with the keys that pair the two designs."""

    def __init__(self):
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.location = {}     # instance -> (x, y)
        self.box = {}          # instance -> (x0, y0, x1, y1)
        self.pin_location = {}  # (instance, pin) -> (x, y) on macros and blocks
        self.ports = {}        # port -> (direction, net)
        self.port_location = {}
        self.driver = {}       # net -> (instance, pin) or ("", port)
        self.loads = {}        # net -> [(instance, pin)]
        self.directions = {}   # master -> {pin: direction}

    def connect(self, instance, pin, net, direction):
        self.pins.setdefault(instance, {})[pin] = net
        if direction == "OUTPUT":
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def finish_ports(self):
        for port, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads.setdefault(net, []).append(("", port))


def read_dump(path):
    design = Design()
    with open(path) as handle:
        instance = None
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "M":
                design.directions.setdefault(fields[1], {})[fields[2]] = fields[3]
            elif kind == "I":
                instance = fields[1]
                design.cells[instance] = fields[2]
                design.location[instance] = (int(fields[3]), int(fields[4]))
                design.box[instance] = tuple(int(field) for field in fields[5:9])
                design.pins[instance] = {}
            elif kind == "P":
                direction = design.directions[design.cells[instance]].get(fields[1], "INPUT")
                if fields[2]:
                    design.connect(instance, fields[1], fields[2], direction)
                if len(fields) >= 5:
                    design.pin_location[(instance, fields[1])] = (int(fields[3]), int(fields[4]))
            elif kind == "B":
                design.ports[fields[1]] = (fields[2], fields[3] or None)
                design.port_location[fields[1]] = (int(fields[4]), int(fields[5]))
    design.finish_ports()
    return design


def read_netlist(path, top, directions, library):
    def liberty_directions(master):
        cell = library.get(master)
        if cell is None:
            return {}
        outputs = set(cell.functions) | {"Q", "QN", "GCLK"}
        return {pin: "OUTPUT" for pin in outputs}

    modules = read_modules(path)
    if top not in modules:
        raise PatchError(f"{path}: no module {top}")
    module = modules[top]
    design = Design()
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.assigns:
        left_root, right_root = find(left), find(right)
        if left_root != right_root:
            if right_root.startswith("1'b"):
                left_root, right_root = right_root, left_root
            parent[right_root] = left_root
    for port, direction in module.direction.items():
        for bit in module_bits(module, port):
            design.ports[bit] = (direction.upper(), find(bit))
    for cell, name, pins in module.instances:
        name = plain(name)
        design.cells[name] = cell
        design.pins[name] = {}
        pin_directions = directions.get(cell) or liberty_directions(cell)
        for pin, bits in pins.items():
            if len(bits) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for pin_bit, bit in zip(names, bits):
                design.connect(name, pin_bit, find(bit), pin_directions.get(pin_bit, "INPUT"))
    design.finish_ports()
    return design


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------
class Model:
    """Sources, endpoints and gates of one design, with bit-parallel signatures."""

    def __init__(self, design, library, name):
        self.design = design
        self.library = library
        self.name = name
        self.sources = {}     # net -> (key, inverted)
        self.constants = {}   # net -> 0 or 1
        self.endpoints = {}   # key -> (instance, pin, net)
        self.registers = {}   # key -> instance
        self.gates = {}       # instance -> key
        self.blocks = set()
        self.order = []
        self.signature = {}
        self.classify()

    def classify(self):
        design = self.design
        for port, (direction, net) in design.ports.items():
            if net is None:
                continue
            if direction == "INPUT":
                self.sources[net] = (("port", port), False)
            else:
                self.endpoints[("port", port)] = ("", port, net)
        for instance, master in design.cells.items():
            cell = self.library.get(master)
            pins = design.pins[instance]
            if cell is None:
                if not pins:
                    continue
                self.blocks.add(instance)
                for pin, net in pins.items():
                    if design.driver.get(net) == (instance, pin):
                        self.sources[net] = (("out", plain(instance), pin), False)
                    else:
                        self.endpoints[("in", plain(instance), pin)] = (instance, pin, net)
            elif cell.kind == "flop":
                key = ("reg", register_key(instance))
                if key in self.registers:
                    raise PatchError(f"{self.name}: registers {self.registers[key]} and {instance} share a name")
                self.registers[key] = instance
                for pin, net in pins.items():
                    if pin in ("QN", "Q"):
                        self.sources[net] = (key, pin == "QN")
                if "D" in pins:
                    self.endpoints[key] = (instance, "D", pins["D"])
            elif cell.kind == "gate":
                key = ("gate", register_key(instance))
                self.gates[key] = instance
                if "GCLK" in pins:
                    self.sources[pins["GCLK"]] = (key, False)
                if "ENA" in pins:
                    self.endpoints[key] = (instance, "ENA", pins["ENA"])
            elif cell.kind == "tie":
                for pin, net in pins.items():
                    if pin in cell.functions:
                        self.constants[net] = int(cell.functions[pin])
            elif cell.kind == "latch":
                raise PatchError(f"{self.name}: latch {instance} is not handled")
        for net in list(self.design.loads):
            if net.startswith("1'b"):
                self.constants[net] = 1 if net == "1'b1" else 0
        self.sort()

    def sort(self):
        design = self.design
        logic = {instance for instance, master in design.cells.items()
                 if master in self.library and self.library[master].kind == "logic"}
        waiting = {}
        users = {}
        ready = []
        for instance in sorted(logic):
            cell = self.library[design.cells[instance]]
            count = 0
            for pin in cell.inputs:
                net = design.pins[instance].get(pin)
                if net is None or net in self.sources or net in self.constants:
                    continue
                driver = design.driver.get(net)
                if driver is None or driver[0] not in logic:
                    continue
                count += 1
                users.setdefault(driver[0], []).append(instance)
            waiting[instance] = count
            if count == 0:
                ready.append(instance)
        while ready:
            instance = ready.pop()
            self.order.append(instance)
            for user in users.get(instance, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(logic):
            stuck = sorted(instance for instance, count in waiting.items() if count > 0)[:5]
            raise PatchError(f"{self.name}: combinational loop through {', '.join(stuck)}")
        self.rank = {instance: index for index, instance in enumerate(self.order)}
        self.endpoints_of = {}
        for key, (_, _, net) in self.endpoints.items():
            self.endpoints_of.setdefault(net, []).append(key)

    # -------------------------------------------------------------------------
    # Cones
    # -------------------------------------------------------------------------
    def logic_driver(self, net):
        driver = self.design.driver.get(net)
        if driver is None or driver[0] not in self.rank:
            return None
        return driver[0]

    def fanin(self, net):
        """Combinational nets that feed a net, the net included."""
        seen = set()
        work = [net]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            instance = self.logic_driver(net)
            if instance is None:
                continue
            cell = self.library[self.design.cells[instance]]
            for pin in cell.inputs:
                input_net = self.design.pins[instance].get(pin)
                if input_net is not None:
                    work.append(input_net)
        return seen

    def fanout(self, net):
        """Gates and endpoints reached from a net without passing a register."""
        gates = set()
        nets = {net}
        work = [net]
        while work:
            net = work.pop()
            for instance, pin in self.design.loads.get(net, []):
                if instance in self.rank and instance not in gates:
                    gates.add(instance)
                    cell = self.library[self.design.cells[instance]]
                    for output in cell.functions:
                        output_net = self.design.pins[instance].get(output)
                        if output_net is not None and output_net not in nets:
                            nets.add(output_net)
                            work.append(output_net)
        keys = [key for net in nets for key in self.endpoints_of.get(net, [])]
        return sorted(gates, key=self.rank.get), nets, keys

    def resimulate(self, net, value, gates, mask):
        """Signatures of a fanout cone with one net forced to a value."""
        signature = self.signature
        changed = {net: value}
        for instance in gates:
            cell = self.library[self.design.cells[instance]]
            pins = self.design.pins[instance]
            arguments = [changed.get(pins.get(pin), signature.get(pins.get(pin), 0)) for pin in cell.inputs]
            for pin, evaluate in cell.evaluate.items():
                output = pins.get(pin)
                if output is not None:
                    changed[output] = evaluate(*arguments) & mask
        return changed

    def simulate(self, values, width, held):
        mask = (1 << width) - 1
        signature = {}
        for net, value in self.constants.items():
            signature[net] = mask if value else 0
        for net, (key, inverted) in self.sources.items():
            if key[0] == "port" and key[1] in held:
                value = mask if held[key[1]] else 0
            else:
                value = values(key)
            signature[net] = (value ^ mask) if inverted else value
        design = self.design
        for instance in self.order:
            cell = self.library[design.cells[instance]]
            pins = design.pins[instance]
            arguments = [signature.get(pins.get(pin), 0) for pin in cell.inputs]
            for pin, evaluate in cell.evaluate.items():
                net = pins.get(pin)
                if net is not None:
                    signature[net] = evaluate(*arguments) & mask
        self.signature = signature
        return signature


# -----------------------------------------------------------------------------
# Clocks and chains of the routed level
# -----------------------------------------------------------------------------
def clock_root(model, net, through_gates):
    design = model.design
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "":
            return ("port", pin)
        master = design.cells[instance]
        cell = model.library.get(master)
        if cell is not None and cell.kind == "gate":
            if not through_gates:
                return ("gate", register_key(instance))
            net = design.pins[instance].get("CLK")
        elif cell is not None and cell.kind == "logic" and len(cell.inputs) == 1:
            net = design.pins[instance].get(cell.inputs[0])
        else:
            return None
        if net is None:
            return None
    return None


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
class Patch:
    def __init__(self, base, eco, library, options):
        self.base = base
        self.eco = eco
        self.library = library
        self.options = options
        self.cells = {}          # new instance -> [master, {pin: net}, eco instance]
        self.new_nets = []
        self.rewire = []         # (instance, pin, net) on base cells
        self.ports = []          # new ports
        self.eco_to_base = {}    # eco net -> base net
        self.inverters = {}      # base net -> inverted net
        self.register_cells = {}  # register key -> new instance
        self.count = 0
        self.notes = []
        self.matched = 0
        self.escape = any("\\[" in name for name in base.design.cells)
        self.excluded = set()
        self.rectified = []
        self.index_base()

    # Base nets by signature, with rare signatures left out because random
    # values seldom tell such nets apart
    def index_base(self):
        width = self.options.patterns
        least = max(8, width >> 9)
        self.by_signature = {}
        design = self.base.design
        for net, value in self.base.signature.items():
            driver = design.driver.get(net)
            if driver is None or net in self.base.constants:
                continue
            ones = bin(value).count("1")
            if ones < least or ones > width - least:
                continue
            self.by_signature.setdefault(value, []).append(net)

    def name(self, stem):
        self.count += 1
        return f"{self.options.prefix}_{stem}_{self.count}"

    def escaped(self, name):
        if self.escape:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def base_location(self, net):
        design = self.base.design
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "":
            return design.port_location.get(driver[1])
        return design.location.get(driver[0])

    def nearest(self, candidates, target):
        if target is None:
            return candidates[0]
        return min(candidates, key=lambda net: distance(self.base_location(net) or target, target))

    def base_source(self, key, inverted):
        """The base net of an eco source, creating new registers and ports."""
        kind = key[0]
        design = self.base.design
        if kind == "port":
            port = key[1]
            if port in design.ports and design.ports[port][1] is not None:
                return design.ports[port][1]
            if port not in self.ports:
                self.ports.append(port)
            return self.escaped(port)
        if kind == "reg":
            instance = self.base.registers.get(key)
            if instance is None:
                instance = self.register_cells.get(key) or self.new_register(key)
                pins = self.cells[instance][1]
            else:
                pins = design.pins[instance]
            pin = "QN" if inverted else "Q"
            if pin not in pins and pin == "QN":
                raise PatchError(f"register {key[1]} has no QN output")
            if pin not in pins:
                raise PatchError(f"register {key[1]} is read through Q, which the scan flops lack")
            return pins[pin]
        if kind == "out":
            for instance in self.base.blocks:
                if plain(instance) == key[1]:
                    net = design.pins[instance].get(key[2])
                    if net is None:
                        raise PatchError(f"output {key[1]}/{key[2]} drives nothing in the routed level")
                    return net
            raise PatchError(f"no block {key[1]} in the routed level")
        if kind == "gate":
            instance = self.base.gates.get(key)
            if instance is None:
                raise PatchError(f"clock gate {key[1]} is new, which the frozen tree does not allow")
            return design.pins[instance]["GCLK"]
        raise PatchError(f"source {key} is not handled")

    def new_register(self, key):
        eco_instance = self.eco.registers[key]
        eco_pins = self.eco.design.pins[eco_instance]
        instance = self.escaped(eco_instance)
        pins = {"QN": self.new_net()}
        self.cells[instance] = [self.options.flop, pins, eco_instance]
        self.register_cells[key] = instance
        root = clock_root(self.eco, eco_pins["CLK"], through_gates=False)
        if root is None:
            raise PatchError(f"register {eco_instance} has no clock from a port or a clock gate")
        self.cells[instance].append(root)
        return instance

    def new_net(self):
        net = self.name("net")
        self.new_nets.append(net)
        return net

    def constant(self, value):
        design = self.base.design
        for net, constant in self.base.constants.items():
            driver = design.driver.get(net)
            if constant == value and driver is not None and driver[0] != "":
                return net
        master = "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"
        instance = self.name("tie")
        net = self.new_net()
        self.cells[instance] = [master, {"H" if value else "L": net}, None]
        return net

    def need(self, net, target):
        """A base or new net that carries the eco net's function."""
        if net in self.eco_to_base:
            return self.eco_to_base[net]
        eco = self.eco
        if net in eco.constants:
            result = self.constant(eco.constants[net])
        elif net in eco.sources:
            key, inverted = eco.sources[net]
            result = self.base_source(key, inverted)
        else:
            value = eco.signature.get(net)
            candidates = [candidate for candidate in self.by_signature.get(value, [])
                          if candidate not in self.excluded]
            if candidates:
                self.matched += 1
                result = self.nearest(candidates, target)
            else:
                mask = (1 << self.options.patterns) - 1
                candidates = [candidate for candidate in self.by_signature.get(value ^ mask, [])
                              if candidate not in self.excluded] if value is not None else []
                if candidates:
                    result = self.invert(self.nearest(candidates, target))
                else:
                    result = self.copy_driver(net, target)
        self.eco_to_base[net] = result
        return result

    def invert(self, base_net):
        if base_net not in self.inverters:
            instance = self.name("inv")
            output = self.new_net()
            self.cells[instance] = [self.options.inverter, {"A": base_net, "Y": output}, None]
            self.inverters[base_net] = output
        return self.inverters[base_net]

    def copy_driver(self, net, target):
        eco = self.eco
        driver = eco.design.driver.get(net)
        if driver is None or driver[0] == "":
            raise PatchError(f"eco net {net} has no driver to copy")
        eco_instance, pin = driver
        master = eco.design.cells[eco_instance]
        cell = self.library[master]
        if cell.kind != "logic":
            raise PatchError(f"eco net {net} comes from {master}, which is not combinational")
        instance = self.name("cell")
        pins = {}
        self.cells[instance] = [master, pins, eco_instance]
        for output, output_net in eco.design.pins[eco_instance].items():
            if output in cell.functions:
                if output == pin:
                    pins[output] = self.new_net()
                    self.eco_to_base[output_net] = pins[output]
        for input_pin in cell.inputs:
            input_net = eco.design.pins[eco_instance].get(input_pin)
            pins[input_pin] = self.need(input_net, target) if input_net is not None else self.constant(0)
        return pins[pin]

    # -------------------------------------------------------------------------
    # One net for many endpoints
    # -------------------------------------------------------------------------
    def rectify(self, changed):
        """Base nets whose new function alone makes several changed endpoints right.

        A change in a signal that feeds many registers shows at all of them.
        Where one base net, given the function of some net of the new netlist,
        makes every endpoint of its fanout equal to the new netlist, that net's
        loads are moved to the new function and the logic behind the endpoints
        stays as it is.
        """
        base, eco = self.base, self.eco
        mask = (1 << self.options.patterns) - 1
        difference = {key: base.signature.get(base.endpoints[key][2], 0)
                      ^ eco.signature.get(eco.endpoints[key][2], 0) for key in changed}
        coverage = {}
        for key in changed:
            for net in base.fanin(base.endpoints[key][2]):
                if base.logic_driver(net) is not None:
                    coverage.setdefault(net, set()).add(key)
        eco_nets = set()
        for key in changed:
            eco_nets |= eco.fanin(eco.endpoints[key][2])
        eco_nets = sorted(net for net in eco_nets if eco.logic_driver(net) is not None)
        remaining = set(changed)
        self.choices = []
        while True:
            options = sorted(((len(keys & remaining), base.rank[base.logic_driver(net)], net)
                              for net, keys in coverage.items() if len(keys & remaining) >= 2),
                             reverse=True)
            solutions = []
            for count, _, net in options[:400]:
                if solutions and count < len(solutions[0][3]):
                    break
                found = self.rectify_net(net, coverage[net] & remaining, difference, eco_nets, mask)
                if found:
                    solutions.append(found)
            if not solutions:
                break
            found = self.choose(solutions)
            self.rectified.append(found)
            remaining -= found[3]
        for net, _, _, _, nets in self.rectified:
            self.excluded |= nets - {net}
        return [key for key in changed if key in remaining]

    # The old function gated by one more term is tried first, because it
    # keeps the late arrival of the old net to one gate; a whole new
    # function for the net is the fallback
    GATINGS = (("AND", False), ("OR", False), ("AND", True), ("OR", True))

    def rectify_net(self, net, covered, difference, eco_nets, mask):
        base, eco = self.base, self.eco
        required = 0
        for key in covered:
            required |= difference[key]
        old = base.signature[net]
        gates, nets, keys = base.fanout(net)

        def verified(new):
            forced = base.resimulate(net, new, gates, mask)
            return all(key not in eco.endpoints or self.ignored(key)
                       or forced.get(base.endpoints[key][2], base.signature.get(base.endpoints[key][2]))
                       == eco.signature.get(eco.endpoints[key][2])
                       for key in keys)

        for operation, inverted in self.GATINGS:
            tries = 0
            for candidate in eco_nets:
                term = eco.signature.get(candidate)
                if term is None:
                    continue
                if inverted:
                    term ^= mask
                new = (old & term) if operation == "AND" else (old | term)
                if (old ^ new) & required != required:
                    continue
                tries += 1
                if tries > 40:
                    break
                if verified(new):
                    return (net, (operation, inverted), candidate, covered, nets)
        tries = 0
        for candidate in eco_nets:
            new = eco.signature.get(candidate)
            if new is None or (old ^ new) & required != required:
                continue
            tries += 1
            if tries > 40:
                break
            if verified(new):
                return (net, None, candidate, covered, nets)
        return None

    def ignored(self, key):
        return key[0] == "port" and any(fnmatch.fnmatchcase(key[1], glob) for glob in self.options.ignore_output)

    def term_cone(self, eco_net):
        """Base nets that a new term would read, and its depth in gates."""
        eco = self.eco
        leaves = set()
        depth = {}

        def walk(net):
            if net in depth:
                return depth[net]
            depth[net] = 0
            if net in eco.sources:
                key, _ = eco.sources[net]
                if key[0] == "port" and key[1] in self.base.design.ports:
                    leaves.add(self.base.design.ports[key[1]][1])
                elif key in self.base.registers:
                    pins = self.base.design.pins[self.base.registers[key]]
                    leaves.add(pins.get("QN") or pins.get("Q"))
                return 0
            if net in eco.constants:
                return 0
            candidates = [candidate for candidate in self.by_signature.get(eco.signature.get(net), [])
                          if candidate not in self.excluded]
            if candidates:
                leaves.add(candidates[0])
                return 0
            instance = eco.logic_driver(net)
            if instance is None:
                return 0
            cell = self.library[eco.design.cells[instance]]
            inputs = [eco.design.pins[instance].get(pin) for pin in cell.inputs]
            depth[net] = 1 + max([walk(input_net) for input_net in inputs if input_net is not None] or [0])
            return depth[net]

        levels = walk(eco_net)
        return sorted(leaf for leaf in leaves if leaf), levels

    def choose(self, solutions):
        """The solution whose term delays its net least, where timing is known."""
        for solution in solutions:
            leaves, levels = self.term_cone(solution[2])
            self.choices.append((solution[0], solution[1], solution[2], leaves, levels))
        timing = self.options.timing
        if not timing:
            return solutions[0]
        gate = self.options.gate_delay

        def score(solution):
            net = solution[0]
            if net not in timing:
                return -1e9
            arrival, slack = timing[net]
            leaves, levels = self.term_cone(solution[2])
            term = max([timing.get(leaf, (0.0, 0.0))[0] for leaf in leaves] or [0.0]) + levels * gate
            later = max(arrival, term) + (gate if solution[1] is not None else 0.0)
            return slack - (later - arrival)

        return max(solutions, key=score)

    # -------------------------------------------------------------------------
    # Endpoints
    # -------------------------------------------------------------------------
    def endpoint_pin(self, key):
        """The base pin that takes an endpoint's new function."""
        design = self.base.design
        if key[0] == "port":
            instance, pin, net = self.base.endpoints[key]
            driver = design.driver.get(net)
            if driver and driver[0] != "":
                master = self.library.get(design.cells[driver[0]])
                if master is not None and master.kind == "logic" and master.inputs == ["A"] \
                        and master.functions.get(driver[1]) == "A":
                    return driver[0], "A", design.pins[driver[0]].get("A")
            raise PatchError(f"output port {key[1]} has no port buffer to take its new function")
        if key in self.base.endpoints:
            return self.base.endpoints[key]
        if key[0] == "in":
            for instance in self.base.blocks:
                if plain(instance) == key[1]:
                    return instance, key[2], None
        return None

    def run(self):
        width = self.options.patterns
        ignored = self.options.ignore_output
        changed = []
        new = []
        for key, (eco_instance, eco_pin, eco_net) in sorted(self.eco.endpoints.items()):
            if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], glob) for glob in ignored):
                continue
            if key in self.base.endpoints:
                base_net = self.base.endpoints[key][2]
                if self.base.signature.get(base_net) != self.eco.signature.get(eco_net):
                    changed.append(key)
            else:
                new.append(key)
        missing = [key for key in self.base.endpoints
                   if key not in self.eco.endpoints and key[0] in ("reg", "gate")
                   and not any(fnmatch.fnmatchcase(self.base.registers.get(key, self.base.gates.get(key, "")), glob)
                               for glob in self.options.spares)]
        if missing:
            raise PatchError(f"{len(missing)} registers of the routed level are gone in the new netlist, "
                             f"such as {missing[0][1]}")
        self.changed = changed
        self.new_endpoints = new

        # New registers first, so that their outputs exist for every cone
        for key in new:
            if key[0] == "reg":
                self.base_source(key, True)
        changed = self.rectify(changed)
        design = self.base.design
        for net, gating, eco_net, covered, _ in self.rectified:
            driver = design.driver[net][0]
            target = design.location.get(driver)
            loads = list(design.loads.get(net, []))
            if gating is None:
                replacement = self.need(eco_net, target)
            else:
                operation, inverted = gating
                term = self.need(eco_net, target)
                if inverted:
                    term = self.invert(term)
                instance = self.name("gate")
                replacement = self.new_net()
                master = self.options.and_gate if operation == "AND" else self.options.or_gate
                self.cells[instance] = [master, {"A": net, "B": term, "Y": replacement}, "gating"]
            for instance, pin in loads:
                self.rewire.append((instance, pin, replacement))
        for key in changed + new:
            eco_net = self.eco.endpoints[key][2]
            if key[0] == "reg" and key in self.register_cells:
                instance = self.register_cells[key]
                target = None
                self.cells[instance][1]["D"] = self.need(eco_net, target)
                continue
            where = self.endpoint_pin(key)
            if where is None:
                raise PatchError(f"endpoint {key} has no pin in the routed level")
            instance, pin, _ = where
            target = self.base.design.location.get(instance) if instance else None
            self.rewire.append((instance, pin, self.need(eco_net, target)))
        self.absorb_gates()
        self.place()
        self.use_spares()
        self.choose_clocks()
        self.retarget()
        self.stitch()
        self.sweep()

    # An OR term whose net's driver has a twin with one more OR input goes
    # into that driver, so that the old path keeps one gate in place of two:
    # the slice's credit floor term put an OR2 of about 25 ps on a path that
    # the base met by under 3 ps
    MERGES = {"AO22": ("AO221x2", "C"), "AO21": ("AO211x2", "C"),
              "OR2": ("OR3x2", "C"), "OR3": ("OR4x2", "D")}

    def merged_master(self, master, output):
        match = re.match(r"(AO22|AO21|OR2|OR3)x[0-9a-z]+_(ASAP7_75t_[A-Z]+)$", master)
        if not match:
            return None
        stem, pin = self.MERGES[match.group(1)]
        twin = f"{stem}_{match.group(2)}"
        old, new = self.library.get(master), self.library.get(twin)
        if old is None or new is None or old.kind != "logic" or new.kind != "logic" \
                or output not in old.functions or output not in new.functions \
                or sorted(new.inputs) != sorted(old.inputs + [pin]):
            return None
        # The twin is the old function with the new input ORed in
        for row in range(1 << len(old.inputs)):
            values = {name: (row >> index) & 1 for index, name in enumerate(old.inputs)}
            before = old.evaluate[output](**values) & 1
            if new.evaluate[output](**values, **{pin: 0}) & 1 != before \
                    or new.evaluate[output](**values, **{pin: 1}) & 1 != 1:
                return None
        return twin, pin

    def absorb_gates(self):
        design = self.base.design
        self.remasters = []
        for instance, (master, pins, kind, *_rest) in list(self.cells.items()):
            if kind != "gating" or master != self.options.or_gate:
                continue
            net, term, replacement = pins["A"], pins["B"], pins["Y"]
            driver = design.driver.get(net)
            if driver is None or driver[0] == "" or driver[0] in self.spare_cells():
                continue
            merge = self.merged_master(design.cells[driver[0]], driver[1])
            if merge is None:
                continue
            # Every old load moves to the new function, and nothing new reads
            # the old one, so the net itself can carry the new function
            moved = {(where, pin) for where, pin, rewired in self.rewire if rewired == replacement}
            readers = [other for other, (_, other_pins, *_r) in self.cells.items()
                       if other != instance and net in other_pins.values()]
            if set(design.loads.get(net, [])) - moved or readers \
                    or any(rewired == net for _, _, rewired in self.rewire):
                continue
            del self.cells[instance]
            self.rewire = [item for item in self.rewire if item[2] != replacement]
            for _, other_pins, *_r in self.cells.values():
                for pin, other_net in other_pins.items():
                    if other_net == replacement:
                        other_pins[pin] = net
            self.new_nets.remove(replacement)
            self.excluded.add(net)
            self.remasters.append((driver[0], merge[0], merge[1], term, net))

    # -------------------------------------------------------------------------
    # Placement, spares, clocks, scan
    # -------------------------------------------------------------------------
    def place(self):
        """Each new cell at the mean of what it connects to."""
        design = self.base.design
        self.beside = {}
        anchors = {}
        for instance, pin, net in self.rewire:
            location = design.pin_location.get((instance, pin)) or design.location.get(instance)
            if location:
                anchors.setdefault(net, []).append(location)
        users = {}
        for instance, (master, pins, *_rest) in self.cells.items():
            for pin, net in pins.items():
                users.setdefault(net, []).append(instance)
        self.position = {}
        core = self.options.centre
        for instance in self.cells:
            self.position[instance] = core
        # A cell that drives new pins of a block stands beside them, as the
        # base's registers into the partitions do
        beside = self.beside = {}
        for instance, (master, pins, *_rest) in self.cells.items():
            cell = self.library.get(master)
            outputs = [net for pin, net in pins.items()
                       if cell is not None and (pin in cell.functions or pin in ("Q", "QN"))]
            points = [design.pin_location[(where, pin)] for where, pin, rewired in self.rewire
                      if rewired in outputs and (where, pin) in design.pin_location
                      and design.pins.get(where, {}).get(pin) is None]
            if points:
                beside[instance] = (sum(point[0] for point in points) // len(points),
                                    sum(point[1] for point in points) // len(points))
        # and so does a new cell, a register too, that drives only such cells
        drivers = {}
        for instance, (master, pins, *_rest) in self.cells.items():
            cell = self.library.get(master)
            for pin, net in pins.items():
                if cell is not None and (pin in cell.functions or pin in ("Q", "QN")):
                    drivers[net] = instance
        for _ in range(4):
            for net, instance in drivers.items():
                if instance in beside:
                    continue
                loads = [user for user in users.get(net, []) if user != instance]
                base_loads = [where for where, _, rewired in self.rewire if rewired == net]
                if loads and not base_loads and all(user in beside for user in loads):
                    beside[instance] = (sum(beside[user][0] for user in loads) // len(loads),
                                        sum(beside[user][1] for user in loads) // len(loads))
        for _ in range(30):
            for instance, (master, pins, *_rest) in self.cells.items():
                if instance in beside:
                    self.position[instance] = beside[instance]
                    continue
                points = []
                for pin, net in pins.items():
                    base = self.base_location(net)
                    if base is not None:
                        points.append(base)
                    points.extend(anchors.get(net, []))
                    points.extend(self.position[user] for user in users.get(net, []) if user != instance)
                if points:
                    self.position[instance] = (sum(point[0] for point in points) // len(points),
                                               sum(point[1] for point in points) // len(points))
        # A place over a macro or a hardened block goes to its nearest edge
        margin = self.options.units * 2
        boxes = [design.box[instance] for instance in self.base.blocks if len(design.box.get(instance, ())) == 4]
        for instance, (x, y) in self.position.items():
            for x0, y0, x1, y1 in boxes:
                if x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin:
                    exits = [(x - x0 + margin, (x0 - margin, y)), (x1 + margin - x, (x1 + margin, y)),
                             (y - y0 + margin, (x, y0 - margin)), (y1 + margin - y, (x, y1 + margin))]
                    x, y = min(exits)[1]
            self.position[instance] = (x, y)

    def spare_cells(self):
        design = self.base.design
        spares = {}
        for instance, master in design.cells.items():
            if not any(fnmatch.fnmatchcase(instance, glob) for glob in self.options.spares):
                continue
            cell = self.library.get(master)
            if cell is None or cell.kind not in ("logic", "flop"):
                continue
            spares[instance] = master
        return spares

    def use_spares(self):
        spares = self.spare_cells()
        radius = self.options.spare_radius
        self.spares_used = {}
        truths = {}

        def truth(master):
            if master not in truths:
                cell = self.library[master]
                truths[master] = (len(cell.inputs), [cell.truth(pin) for pin in sorted(cell.functions)])
            return truths[master]

        free = dict(spares)
        for instance in sorted(self.cells, key=lambda name: self.count_key(name)):
            master, pins, eco_instance, *rest = self.cells[instance]
            cell = self.library.get(master)
            if cell is None or cell.kind != "logic" or not eco_instance:
                continue
            want = truth(master)
            best = None
            for spare, spare_master in free.items():
                spare_cell = self.library[spare_master]
                if spare_cell.kind != "logic" or truth(spare_master) != want:
                    continue
                if spare_cell.inputs != cell.inputs or sorted(spare_cell.functions) != sorted(cell.functions):
                    continue
                gap = distance(self.base.design.location[spare], self.position[instance])
                # A gate put into a net of the old logic sits on its path, so
                # only a spare right beside it serves
                limit = self.options.gating_radius if eco_instance == "gating" else radius
                if gap <= limit and (best is None or gap < best[0]):
                    best = (gap, spare)
            if best:
                spare = best[1]
                del free[spare]
                self.spares_used[instance] = spare
        self.free_spares = free

    def count_key(self, name):
        match = re.search(r"_(\d+)$", name)
        return int(match.group(1)) if match else 0

    def choose_clocks(self):
        """New registers go on the leaf net of the nearest register of their clock."""
        design = self.base.design
        sinks = {}
        for key, instance in self.base.registers.items():
            if any(fnmatch.fnmatchcase(instance, glob) for glob in self.options.spares):
                continue
            net = design.pins[instance].get("CLK")
            root = clock_root(self.base, net, through_gates=False) if net else None
            if root:
                sinks.setdefault(root, []).append(instance)
        self.clock_of = {}
        radius = self.options.spare_radius
        for key, instance in self.register_cells.items():
            root = self.cells[instance][3]
            candidates = sinks.get(root)
            if not candidates:
                raise PatchError(f"no register of the routed level is clocked by {root[1]}")
            target = self.position[instance]
            nearest = min(candidates, key=lambda sink: distance(design.location[sink], target))
            # A register beside new pins of a block stays there only where a
            # leaf of its clock reaches: at the top, the slices' new credit
            # floor pins lie 110 um from the nearest leaf, and that leaf's
            # wire gave the new registers 99.5 ps of clock slew at TT
            # against 60 ps, so such a register goes beside the nearest
            # register of its clock and its output wire takes the distance
            if instance not in self.beside or distance(design.location[nearest], target) > self.options.leaf_reach:
                self.position[instance] = design.location[nearest]
                self.beside.pop(instance, None)
            # A spare flop serves when a leaf of the clock lies next to it
            best = None
            for spare, master in self.free_spares.items():
                if self.library[master].kind != "flop":
                    continue
                spare_location = design.location[spare]
                if distance(spare_location, target) > radius:
                    continue
                leaf = min(candidates, key=lambda sink: distance(design.location[sink], spare_location))
                gap = distance(design.location[leaf], spare_location)
                if gap <= self.options.clock_radius and (best is None or gap < best[0]):
                    best = (gap, spare, leaf)
            if best:
                del self.free_spares[best[1]]
                self.spares_used[instance] = best[1]
                nearest = best[2]
            self.clock_of[instance] = design.pins[nearest]["CLK"]
            self.cells[instance][1]["CLK"] = design.pins[nearest]["CLK"]

    def stitch(self):
        """Each new register goes between two neighbouring flops of a chain of its clock port."""
        design = self.base.design
        links = []
        for key, instance in self.base.registers.items():
            pins = design.pins[instance]
            if "SI" not in pins or any(fnmatch.fnmatchcase(instance, glob) for glob in self.options.spares):
                continue
            port = clock_root(self.base, pins.get("CLK"), through_gates=True)
            links.append((instance, port))
        by_port = {}
        for instance, port in links:
            by_port.setdefault(port, []).append(instance)
        self.stitches = []
        taken = set()
        for key, instance in sorted(self.register_cells.items()):
            root = self.cells[instance][3]
            port = root if root[0] == "port" else clock_root(
                self.base, design.pins[self.base.gates[root]]["CLK"], through_gates=True)
            where = self.location_of(instance)
            candidates = [flop for flop in by_port.get(port, []) if flop not in taken]
            if not candidates:
                raise PatchError(f"no scan chain on clock port {port[1]} for {instance}")
            following = min(candidates, key=lambda flop: distance(design.location[flop], where))
            taken.add(following)
            scan_net = design.pins[following]["SI"]
            enable = design.pins[following]["SE"]
            pins = self.cells[instance][1]
            pins["SI"] = scan_net
            pins["SE"] = enable
            self.rewire.append((following, "SI", pins["QN"]))
            self.stitches.append((instance, following))

    def retarget(self):
        """Each input of a new cell from the nearest base net of its function.

        A register output or a tree's root would otherwise take the new loads
        from wherever the patch first met it: at the top a new reset load on
        the core reset register's own output slowed the whole reset tree.
        """
        design = self.base.design
        new_nets = set(self.new_nets)
        self.retargeted = 0
        for instance, (master, pins, *_rest) in self.cells.items():
            cell = self.library.get(master)
            if cell is None:
                continue
            where = self.location_of(instance)
            for pin, net in list(pins.items()):
                if pin in cell.functions or pin in ("Q", "QN", "CLK", "SI", "SE") or net in new_nets:
                    continue
                value = self.base.signature.get(net)
                candidates = [candidate for candidate in self.by_signature.get(value, [])
                              if candidate not in self.excluded]
                if not candidates:
                    continue
                best = min(candidates + [net], key=lambda candidate: distance(
                    self.base_location(candidate) or (1 << 40, 1 << 40), where))
                if best != net:
                    pins[pin] = best
                    self.retargeted += 1

    def location_of(self, instance):
        if instance in self.spares_used:
            return self.base.design.location[self.spares_used[instance]]
        return self.position[instance]

    def sweep(self):
        """Base cells left driving nothing are removed."""
        design = self.base.design
        loads = {net: list(ends) for net, ends in design.loads.items()}
        for instance, pin, net in self.rewire:
            old = design.pins.get(instance, {}).get(pin)
            if old is not None and old != net and (instance, pin) in loads.get(old, []):
                loads[old].remove((instance, pin))
        used = set()
        for master, pins, *_rest in self.cells.values():
            used.update(pins.values())
        for instance, pin, net in self.rewire:
            used.add(net)
        self.removed = []
        work = [design.pins[instance][pin] for instance, pin, net in self.rewire
                if instance and pin in design.pins.get(instance, {})]
        seen = set()
        while work:
            net = work.pop()
            if net in seen or net in used or loads.get(net):
                continue
            seen.add(net)
            driver = design.driver.get(net)
            if driver is None or driver[0] == "":
                continue
            instance = driver[0]
            cell = self.library.get(design.cells[instance])
            if cell is None or cell.kind != "logic":
                continue
            outputs = [design.pins[instance].get(pin) for pin in cell.functions]
            if any(output is not None and (loads.get(output) or output in used) for output in outputs):
                continue
            self.removed.append(instance)
            for pin in cell.inputs:
                input_net = design.pins[instance].get(pin)
                if input_net is not None and (instance, pin) in loads.get(input_net, []):
                    loads[input_net].remove((instance, pin))
                    work.append(input_net)

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------
    def write(self, path):
        lines = ["# Generated by flow/scripts/eco_patch.py from the routed level and the new netlist"]
        for port in self.ports:
            lines.append(f"eco::port {{{self.escaped(port)}}} INPUT")
        for net in self.new_nets:
            lines.append(f"eco::net {net}")
        for instance, (master, pins, eco_instance, *rest) in self.cells.items():
            x, y = self.location_of(instance)
            spare = self.spares_used.get(instance)
            if spare:
                lines.append(f"eco::spare {{{spare}}} {{{instance}}}")
            else:
                lines.append(f"eco::cell {{{instance}}} {master} {x} {y}")
            for pin, net in sorted(pins.items()):
                lines.append(f"eco::connect {{{instance}}} {pin} {{{net}}}")
        for instance, master, pin, term, _ in self.remasters:
            lines.append(f"eco::remaster {{{instance}}} {master}")
            lines.append(f"eco::connect {{{instance}}} {pin} {{{term}}}")
        for instance, pin, net in self.rewire:
            if instance == "":
                lines.append(f"eco::connect_port {{{pin}}} {{{net}}}")
            else:
                lines.append(f"eco::connect {{{instance}}} {pin} {{{net}}}")
        for instance in self.removed:
            lines.append(f"eco::remove {{{instance}}}")
        Path(path).write_text("\n".join(lines) + "\n")

    def summary(self):
        masters = {}
        for instance, (master, *_rest) in self.cells.items():
            if instance not in self.spares_used:
                masters[master] = masters.get(master, 0) + 1
        lines = [
            f"endpoints changed: {len(self.changed)}",
            *[f"  {key[0]} {' '.join(key[1:])}" for key in self.changed],
            f"nets given a new function: {len(self.rectified)}",
            *[f"  {net} for {len(covered)} endpoints, "
              f"{'replaced' if gating is None else ('inverted ' if gating[1] else '') + gating[0] + ' term'}"
              for net, gating, _, covered, _ in self.rectified],
            f"OR terms taken into their net's driver: {len(self.remasters)}",
            *[f"  {net} from {instance}, now {master} with the term on {pin}"
              for instance, master, pin, _, net in self.remasters],
            f"endpoints new: {len(self.new_endpoints)}",
            *[f"  {key[0]} {' '.join(key[1:])}" for key in self.new_endpoints],
            f"new ports: {len(self.ports)}",
            f"cells of the patch: {len(self.cells)}",
            f"  from spares: {len(self.spares_used)}",
            f"  new: {len(self.cells) - len(self.spares_used)}",
            *[f"    {master} {count}" for master, count in sorted(masters.items())],
            f"base nets reused by function: {self.matched}",
            f"inputs moved to a nearer base net of the same function: {self.retargeted}",
            f"base cells rewired: {len({instance for instance, _, _ in self.rewire if instance})}",
            f"base cells removed: {len(self.removed)}",
            f"registers stitched into chains: {len(self.stitches)}",
            *[f"  {instance} before {following}" for instance, following in self.stitches],
        ]
        return "\n".join(lines)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed level")
    parser.add_argument("--dump", required=True, help="netlist dump of the routed level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--ignore-output", action="append", default=[])
    parser.add_argument("--spares", action="append", default=[], help="glob of spare cell names")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--spare-radius", type=float, default=30.0, help="um")
    parser.add_argument("--gating-radius", type=float, default=5.0, help="um")
    parser.add_argument("--clock-radius", type=float, default=8.0, help="um")
    parser.add_argument("--leaf-reach", type=float, default=20.0,
                        help="um from a register beside new block pins to the nearest register of its clock")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--choices", help="file for the nets that may take the change, with the nets their terms read")
    parser.add_argument("--timing", dest="timing_file", help="arrival and slack of those nets, which choose among them")
    parser.add_argument("--gate-delay", type=float, default=25.0, help="delay of one new gate for the choice, ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()
    options.spare_radius = int(options.spare_radius * options.units)
    options.clock_radius = int(options.clock_radius * options.units)
    options.leaf_reach = int(options.leaf_reach * options.units)
    options.gating_radius = int(options.gating_radius * options.units)

    options.timing = {}
    try:
        if options.timing_file:
            with open(options.timing_file) as handle:
                for line in handle:
                    net, arrival, slack = line.split()
                    options.timing[net] = (float(arrival), float(slack))
        library = read_liberty(options.liberty)
        base_design = read_dump(options.dump)
        eco_design = read_netlist(options.netlist, options.top, base_design.directions, library)
        base = Model(base_design, library, "routed level")
        eco = Model(eco_design, library, "new netlist")
        held = {}
        for item in options.hold:
            port, value = item.split("=")
            held[port] = int(value)

        randomness = random.Random(options.seed)
        drawn = {}

        def values(key):
            if key not in drawn:
                drawn[key] = randomness.getrandbits(options.patterns)
            return drawn[key]

        base.simulate(values, options.patterns, held)
        eco.simulate(values, options.patterns, held)
        xs = [x for x, _ in base_design.location.values()]
        ys = [y for _, y in base_design.location.values()]
        options.centre = ((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)
        patch = Patch(base, eco, library, options)
        patch.run()
    except (PatchError, NetlistError, OSError) as error:
        print(f"eco_patch: FAIL, {error}")
        return 1
    patch.write(options.out)
    if options.choices:
        with open(options.choices, "w") as handle:
            for net, gating, term, leaves, levels in patch.choices:
                kind = "replace" if gating is None else ("not-" if gating[1] else "") + gating[0].lower()
                handle.write(f"{net}\t{kind}\t{levels}\t{' '.join(leaves)}\n")
    text = patch.summary()
    print(text)
    if options.report:
        Path(options.report).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
