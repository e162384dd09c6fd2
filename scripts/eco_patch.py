#!/usr/bin/env python3
"""Functional ECO: the netlist edit that takes a routed netlist to a revision's logic."""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORD_BITS = 64
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


class PatchError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty

class Expression:
    """A Liberty boolean function, compiled to a numpy expression."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|(\S))")

    def __init__(self, text):
        self.text = text
        self.tokens = [word or symbol for word, symbol in self.TOKEN.findall(text)]
        self.position = 0
        self.names = []
        code = self._or()
        if self.position != len(self.tokens):
            raise PatchError(f"cannot read function '{text}'")
        arguments = ", ".join(f"v{index}" for index in range(len(self.names)))
        self.function = eval(f"lambda {arguments}: {code}", {"ONES": ONES, "np": np})

    def pins(self):
        return self.names

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        parts = [self._and()]
        while self._peek() in ("+", "|"):
            self._take()
            parts.append(self._and())
        return parts[0] if len(parts) == 1 else "(" + " | ".join(parts) + ")"

    def _and(self):
        parts = [self._xor()]
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
                parts.append(self._xor())
            elif token is not None and token not in ("+", "|", ")", "^", "'"):
                parts.append(self._xor())
            else:
                break
        return parts[0] if len(parts) == 1 else "(" + " & ".join(parts) + ")"

    def _xor(self):
        parts = [self._unary()]
        while self._peek() == "^":
            self._take()
            parts.append(self._unary())
        return parts[0] if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def _unary(self):
        if self._peek() == "!":
            self._take()
            return "(~" + self._unary() + ")"
        code = self._primary()
        while self._peek() == "'":
            self._take()
            code = "(~" + code + ")"
        return code

    def _primary(self):
        token = self._take()
        if token == "(":
            code = self._or()
            if self._take() != ")":
                raise PatchError(f"unbalanced function '{self.text}'")
            return code
        if token == "0":
            return "np.uint64(0)"
        if token == "1":
            return "ONES"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise PatchError(f"cannot read function '{self.text}'")
        if token not in self.names:
            self.names.append(token)
        return f"v{self.names.index(token)}"


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.outputs = {}          # pin: Expression, or None for a macro output
        self.clock_pins = set()
        self.state = None          # (kind, [state variables], next or data_in Expression)
        self.bus_width = {}
        self.gate_pins = []

    @property
    def kind(self):
        if self.state is not None:
            return self.state[0]
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "logic"
        if self.outputs or self.inputs:
            return "macro"
        return "physical"


LIBERTY_TOKEN = re.compile(
    r'(?P<open>(\w+)\s*\(([^()]*)\)\s*\{)|(?P<close>\})|'
    r'(?P<attr>(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;)')


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', re.M)


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files; with wanted given, only those cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        types = {}
        read_groups(text[: starts[0][0]] if starts else text, types, None)
        for index, (start, name) in enumerate(starts):
            if wanted is not None and name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = Cell(name)
            read_groups(text[start:end], types, cell)
            cells[name] = cell
    return cells


def read_groups(text, types, cell):
    stack = []
    group = None
    attributes = {}
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            kind, argument = match.group(2), match.group(3).strip().strip('"')
            stack.append((kind, argument))
            if kind == "type":
                types[argument] = {}
                group = ("type", types[argument])
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                group = ("pin", {"name": argument, "kind": kind})
            elif kind in ("ff", "latch") and cell is not None and len(stack) == 2:
                group = (kind, {"vars": [variable.strip() for variable in argument.split(",")]})
            continue
        if match.group("close"):
            if not stack:
                continue
            kind, argument = stack.pop()
            if len(stack) == 1 and group is not None:
                if group[0] == "pin":
                    finish_pin(cell, group[1], types)
                elif group[0] in ("ff", "latch"):
                    finish_state(cell, group[0], group[1])
                group = None
            elif kind == "type":
                group = None
            if kind == "cell" and attributes.get("clock_gating_integrated_cell"):
                finish_clock_gate(cell)
            continue
        key, value = match.group(6), match.group(7).strip().strip('"')
        if cell is not None and len(stack) == 1:
            attributes[key] = value
        elif group is not None and (group[0] != "pin" or len(stack) == 2):
            group[1][key] = value


def finish_pin(cell, pin, types):
    name = pin["name"]
    direction = pin.get("direction")
    if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true":
        cell.clock_pins.add(name)
    for role in ("clock_gate_enable_pin", "clock_gate_test_pin"):
        if pin.get(role) == "true":
            cell.gate_pins.append(name)
    if pin["kind"] == "bus":
        bus_type = types.get(pin.get("bus_type"), {})
        width = int(bus_type.get("bit_width", "0") or 0)
        if not width and "bit_from" in bus_type:
            width = abs(int(bus_type["bit_from"]) - int(bus_type["bit_to"])) + 1
        cell.bus_width[name] = width
    if direction == "input":
        cell.inputs.append(name)
    elif direction == "output":
        function = pin.get("function") or pin.get("state_function")
        cell.outputs[name] = Expression(function) if function else None


def finish_clock_gate(cell):
    """An integrated clock gate: its latch takes the enable or the test enable."""
    if not cell.gate_pins:
        raise PatchError(f"clock gate {cell.name} names no enable pin")
    cell.state = ("latch", ["IQ"], Expression(" + ".join(cell.gate_pins)))
    cell.outputs = {pin: None for pin in cell.outputs}


def finish_state(cell, kind, group):
    if kind == "ff":
        cell.state = ("ff", group["vars"], Expression(group["next_state"]))
    else:
        cell.state = ("latch", group["vars"], Expression(group["data_in"]))


# ---------------------------------------------------------------------------
# Verilog netlists (flat, structural)

VERILOG_TOKEN = re.compile(
    r"\s*(?:(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(?P<symbol>[()\[\]{},;.:=]))", re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.nets = set()
        self.raw = []
        self._read(path)

    def cell_names(self):
        return {cell_name for cell_name, _, _ in self.raw}

    def resolve(self, cells):
        """Instances with their Liberty cells; bus pins by bit."""
        for cell_name, name, connections in self.raw:
            cell = cells.get(cell_name)
            if cell is None:
                raise PatchError(f"{self.path}: cell {cell_name} of {name} is in no Liberty file given")
            if cell.kind == "physical":
                continue
            pins = {}
            for pin, nets in connections.items():
                if pin in cell.bus_width or len(nets) > 1:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                else:
                    pins[pin] = nets[0]
            self.instances[name] = Instance(name, cell, pins)
            self.nets.update(pins.values())
        self.raw = []

    def _tokens(self, path):
        with open(path) as handle:
            text = handle.read()
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "comment" or kind is None:
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            yield kind, value

    def _read(self, path):
        tokens = list(self._tokens(path))
        position = 0
        ranges = {}

        def bits(name):
            if name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def expression(at):
            """Net bits of a connection, most significant first."""
            kind, value = tokens[at]
            if value == "{":
                result = []
                at += 1
                while tokens[at][1] != "}":
                    part, at = expression(at)
                    result.extend(part)
                    if tokens[at][1] == ",":
                        at += 1
                return result, at + 1
            if kind == "number":
                match = re.match(r"(\d+)'([bBhHdD])(.*)", value)
                width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3)
                number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)], at + 1
            if at + 1 < len(tokens) and tokens[at + 1][1] == "[":
                high = int(tokens[at + 2][1])
                if tokens[at + 3][1] == ":":
                    low = int(tokens[at + 4][1])
                    step = -1 if high >= low else 1
                    return [f"{value}[{i}]" for i in range(high, low + step, step)], at + 6
                return [f"{value}[{high}]"], at + 4
            return bits(value), at + 1

        while position < len(tokens):
            kind, value = tokens[position]
            if value in ("module", "endmodule"):
                if value == "module":
                    while tokens[position][1] != ";":
                        position += 1
                position += 1
                continue
            if value in ("input", "output", "wire", "inout"):
                direction = value
                position += 1
                span = None
                if tokens[position][1] == "[":
                    span = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                names = []
                while tokens[position][1] != ";":
                    if tokens[position][1] != ",":
                        names.append(tokens[position][1])
                    position += 1
                position += 1
                for name in names:
                    if span:
                        ranges[name] = span
                    if direction == "input":
                        self.inputs.extend(bits(name))
                    elif direction == "output":
                        self.outputs.extend(bits(name))
                    elif direction == "inout":
                        raise PatchError(f"{path}: inout port {name} is not handled")
                continue
            if value == "assign":
                raise PatchError(f"{path}: assign statements are not handled")
            # an instance: CELL NAME ( .PIN(expr), ... );
            cell_name, name = value, tokens[position + 1][1]
            position += 2
            if tokens[position][1] != "(":
                raise PatchError(f"{path}: cannot read the instance {name}")
            position += 1
            pins = {}
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                if tokens[position][1] != ".":
                    raise PatchError(f"{path}: positional connections of {name} are not handled")
                pin = tokens[position + 1][1]
                position += 3
                if tokens[position][1] == ")":
                    position += 1
                    continue
                nets, position = expression(position)
                position += 1
                pins[pin] = nets
            position += 2
            if not pins:
                continue
            self.raw.append((cell_name, name, pins))
        self.nets.update(self.inputs)
        self.nets.update(self.outputs)



# ---------------------------------------------------------------------------
# simulation

def pin_is_input(cell, pin):
    return pin.split("[")[0] in cell.inputs


def pin_is_output(cell, pin):
    return pin.split("[")[0] in cell.outputs


def random_words(key, seed, words):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    generator = np.random.Generator(np.random.PCG64(int.from_bytes(digest[:8], "little")))
    return generator.integers(0, 2 ** 64, size=words, dtype=np.uint64, endpoint=False)


def count_ones(vector):
    return int(np.unpackbits(vector.view(np.uint8)).sum())


def pick_bits(vector, sources):
    """The bits of a vector at the pattern indices given, packed into words."""
    bits = ((vector[sources >> 6] >> (sources & 63).astype(np.uint64)) & np.uint64(1)).astype(np.uint8)
    return np.packbits(bits, bitorder="little").view(np.uint64)


class Patterns:
    """Values of the free inputs (ports, register states, macro outputs) by key.

    Uniform random words come first. A change that only a rare condition
    shows (an accept needs several control registers at once) is seen in few
    of them, so blocks of focused words follow, each a copy of chosen earlier
    patterns with some inputs drawn anew: every input at one of four rates
    around the patterns on which the designs differ, or all the inputs behind
    a rectification point, so that its own inputs take many values while
    whatever makes it observable stays.
    """

    def __init__(self, seed, words, holds):
        self.seed = seed
        self.block_words = words
        self.holds = holds
        self.blocks = []
        self.cache = {}

    @property
    def words(self):
        return self.block_words * (1 + len(self.blocks))

    def add_block(self, sources, redrawn=None):
        """A block copied from the pattern indices given; redrawn names the
        keys drawn anew, or None for every key at the four rates."""
        generator = np.random.Generator(np.random.PCG64([self.seed, len(self.blocks)]))
        picked = generator.choice(sources, size=self.block_words * WORD_BITS)
        self.blocks.append((picked, None if redrawn is None else set(redrawn)))
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            self.cache[key] = self._value(key)
        return self.cache[key]

    def _value(self, key):
        if key in self.holds:
            return np.full(self.words, ONES if self.holds[key] else 0, dtype=np.uint64)
        value = random_words(key, self.seed, self.block_words)
        for index, (picked, redrawn) in enumerate(self.blocks):
            fresh = random_words(f"{key}:block{index}", self.seed, self.block_words)
            copied = pick_bits(value, picked)
            if redrawn is not None:
                block = fresh if key in redrawn else copied
            else:
                # four equal groups of words, each input redrawn at 1/32, 1/8, 1/4 and 1/2
                mask = np.empty(self.block_words, dtype=np.uint64)
                for group, draws in enumerate(np.array_split(np.arange(self.block_words), 4)):
                    part = np.full(len(draws), ONES, dtype=np.uint64)
                    for step in range((5, 3, 2, 1)[group]):
                        part &= random_words(f"{key}:redraw{index}.{group}.{step}", self.seed, len(draws))
                    mask[draws] = part
                block = (copied & ~mask) | (fresh & mask)
            value = np.concatenate([value, block])
        return value


class Model:
    """Nets, drivers, loads and a bit-parallel simulation of one netlist."""

    def __init__(self, netlist, patterns, ignored_outputs):
        self.netlist = netlist
        self.patterns = patterns
        self.ignored_outputs = ignored_outputs
        self.build()

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.netlist.instances.values():
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    continue
                if pin_is_output(instance.cell, pin):
                    if net in self.driver:
                        raise PatchError(f"{self.netlist.path}: net {net} has several drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.order = self._order()
        self.rank = {instance.name: index for index, instance in enumerate(self.order)}
        self._points()

    def _order(self):
        """Logic instances in topological order."""
        pending = {}
        ready = []
        users = defaultdict(list)
        for instance in self.netlist.instances.values():
            if instance.cell.kind != "logic":
                continue
            count = 0
            for pin, net in instance.pins.items():
                source = self.driver.get(net)
                if pin_is_input(instance.cell, pin) and source and source[0].cell.kind == "logic":
                    count += 1
                    users[source[0].name].append(instance)
            pending[instance.name] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users[instance.name]:
                pending[user.name] -= 1
                if pending[user.name] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise PatchError(f"{self.netlist.path}: the logic has a loop")
        return order

    def _points(self):
        """Compare points by key: the nets that each one reads."""
        self.points = {}
        for instance in self.netlist.instances.values():
            kind = instance.cell.kind
            if kind in ("ff", "latch"):
                function = instance.cell.state[2]
                self.points["next:" + instance.name] = (instance, [instance.pins.get(pin) for pin in function.pins()])
            elif kind == "macro":
                for pin, net in instance.pins.items():
                    if pin_is_input(instance.cell, pin) and pin.split("[")[0] not in instance.cell.clock_pins:
                        self.points[f"macro:{instance.name}/{pin}"] = (None, [net])
        for net in self.netlist.outputs:
            if net.split("[")[0] not in self.ignored_outputs:
                self.points["port:" + net] = (None, [net])
        self.readers = defaultdict(set)
        for key, (_, nets) in self.points.items():
            for net in nets:
                self.readers[net].add(key)

    def simulate(self):
        words = self.patterns.words
        values = {"1'b0": np.zeros(words, dtype=np.uint64), "1'b1": np.full(words, ONES, dtype=np.uint64)}
        for net in self.netlist.inputs:
            values[net] = self.patterns.value("port:" + net)
        for instance in self.netlist.instances.values():
            kind = instance.cell.kind
            if kind in ("ff", "latch"):
                variables = instance.cell.state[1]
                state = {variables[0]: self.patterns.value("state:" + instance.name)}
                if len(variables) > 1:
                    state[variables[1]] = ~state[variables[0]]
                for pin, function in instance.cell.outputs.items():
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    if function is None:
                        values[net] = self.patterns.value(f"clock:{instance.name}/{pin}")
                    else:
                        values[net] = self.widen(function.function(*[state[name] for name in function.pins()]))
            elif kind == "macro":
                for pin, net in instance.pins.items():
                    if pin_is_output(instance.cell, pin):
                        values[net] = self.patterns.value(f"macro:{instance.name}/{pin}")
        for instance in self.order:
            self.evaluate(instance, values.__getitem__, values)
        self.values = values
        return values

    def widen(self, result):
        if np.ndim(result) == 0:
            return np.full(self.patterns.words, result, dtype=np.uint64)
        return result

    def evaluate(self, instance, lookup, store):
        for pin, function in instance.cell.outputs.items():
            net = instance.pins.get(pin)
            if net is None:
                continue
            arguments = [lookup(instance.pins.get(name, "1'b0")) for name in function.pins()]
            store[net] = self.widen(function.function(*arguments))

    def point_value(self, key, lookup):
        instance, nets = self.points[key]
        if instance is None:
            return lookup(nets[0] or "1'b0")
        function = instance.cell.state[2]
        return self.widen(function.function(*[lookup(net or "1'b0") for net in nets]))

    def compare_points(self):
        lookup = self.values.__getitem__
        return {key: self.point_value(key, lookup) for key in self.points}


def signature(vector):
    return vector.tobytes()


# ---------------------------------------------------------------------------
# the patch

class Finder:
    def __init__(self, arguments):
        self.arguments = arguments
        self.log = []
        holds = {"port:" + item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
        self.patterns = Patterns(arguments.seed, max(1, arguments.patterns // WORD_BITS), holds)
        self.base_netlist = Netlist(arguments.base)
        self.revised_netlist = Netlist(arguments.revised)
        wanted = self.base_netlist.cell_names() | self.revised_netlist.cell_names()
        wanted.add(arguments.inverter)
        self.flop_map = dict(pair.split(":") for pair in arguments.flop_map)
        wanted.update(scan + flavour for scan in self.flop_map.values()
                      for flavour in ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))
        self.cells = read_liberty(arguments.liberty, wanted)
        self.base_netlist.resolve(self.cells)
        self.revised_netlist.resolve(self.cells)
        self.original = {name: Instance(name, instance.cell, dict(instance.pins))
                         for name, instance in self.base_netlist.instances.items()}
        self.base = Model(self.base_netlist, self.patterns, arguments.ignore_output)
        self.initial_loads = {net: len(loads) for net, loads in self.base.loads.items()}
        self.revised = Model(self.revised_netlist, self.patterns, arguments.ignore_output)
        self.prefix = f"eco_{arguments.revision}"
        self.added = []            # (name, cell)
        self.new_nets = []
        self.new_registers = []
        self.reconnections = []    # (instance, pin, old net, new net)
        self.points = []
        self.removed = []

    def note(self, text):
        self.log.append(text)
        print(text, flush=True)

    def new_net(self):
        name = f"{self.prefix}_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return name

    def new_name(self):
        return f"{self.prefix}_{len(self.added) + 1}"

    def add_registers(self):
        """New registers come from the revision by name, as their scan twins."""
        def state_names(netlist):
            return {name for name, instance in netlist.instances.items()
                    if instance.cell.kind in ("ff", "latch", "macro")}
        base_names = state_names(self.base_netlist)
        revised_names = state_names(self.revised_netlist)
        removed = sorted(base_names - revised_names)
        if removed:
            raise PatchError(f"{len(removed)} registers or macros of the base are not in the revision, "
                             f"such as {removed[0]}: removing state is not handled")
        for name in sorted(revised_names - base_names):
            instance = self.revised_netlist.instances[name]
            match = re.match(r"(.*?)(_ASAP7_75t_\w+)$", instance.cell.name)
            if instance.cell.kind != "ff" or not match or match.group(1) not in self.flop_map:
                raise PatchError(f"new {instance.cell.kind} {name} ({instance.cell.name}) has no scan twin")
            twin = self.cells[self.flop_map[match.group(1)] + match.group(2)]
            pins = {pin: self.new_net() for pin in instance.pins if pin_is_output(instance.cell, pin)}
            self.base_netlist.instances[name] = Instance(name, twin, pins)
            self.added.append((name, twin.name))
            self.new_registers.append(name)
            self.note(f"new register {name} ({twin.name}) from the revision")
        if self.new_registers:
            self.base.build()

    def simulate(self):
        self.base.simulate()
        self.revised.simulate()
        keys = set(self.revised.points)
        if keys != set(self.base.points):
            missing = sorted(keys ^ set(self.base.points))
            raise PatchError(f"{len(missing)} compare points are in one design only, such as {missing[0]}")
        self.base_points = self.base.compare_points()
        self.revised_points = self.revised.compare_points()

    def differing_patterns(self, base_points):
        difference = np.zeros_like(next(iter(self.revised_points.values())))
        for key, vector in base_points.items():
            difference |= vector ^ self.revised_points[key]
        bits = np.unpackbits(difference.view(np.uint8), bitorder="little")
        return np.nonzero(bits)[0]

    def prepare(self):
        """The base with its new registers, kept to start every attempt from."""
        self.prepared = {name: Instance(name, instance.cell, dict(instance.pins))
                         for name, instance in self.base_netlist.instances.items()}
        self.prepared_added = list(self.added)
        self.prepared_nets = list(self.new_nets)
        unpatched = Netlist.__new__(Netlist)
        unpatched.__dict__.update(self.base_netlist.__dict__)
        unpatched.instances = {name: Instance(name, instance.cell, dict(instance.pins))
                               for name, instance in self.prepared.items()}
        self.unpatched = Model(unpatched, self.patterns, self.arguments.ignore_output)

    def restore(self):
        self.base_netlist.instances = {name: Instance(name, instance.cell, dict(instance.pins))
                                       for name, instance in self.prepared.items()}
        self.added = list(self.prepared_added)
        self.new_nets = list(self.prepared_nets)
        self.points = []
        self.reconnections = []
        self.base.build()
        self.simulate()

    def unpatched_differing(self):
        self.unpatched.simulate()
        return self.differing_patterns(self.unpatched.compare_points())

    def focus(self):
        """Focused patterns around those on which the designs differ."""
        differing = self.differing_patterns(self.base_points)
        total = self.patterns.block_words * WORD_BITS
        self.note(f"uniform patterns on which the designs differ: {len(differing)} of {total}")
        if len(differing) == 0:
            raise PatchError("the revision does not differ from the base on any pattern")
        self.patterns.add_block(differing)
        self.simulate()
        focused = self.differing_patterns(self.base_points)
        self.note(f"with {total} focused patterns: {len(focused)} of {self.patterns.words * WORD_BITS} differ")

    def support(self, model, net):
        """Keys of the free inputs behind a net."""
        keys = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            source = model.driver.get(net)
            if source is None:
                if net in model.netlist.inputs:
                    keys.add("port:" + net)
                continue
            instance, pin = source
            if instance.cell.kind == "logic":
                stack.extend(input_net for input_pin, input_net in instance.pins.items()
                             if pin_is_input(instance.cell, input_pin))
            elif instance.cell.kind == "ff":
                keys.add("state:" + instance.name)
            elif instance.cell.kind == "macro":
                keys.add(f"macro:{instance.name}/{pin}")
            else:
                keys.add(f"clock:{instance.name}/{pin}")
        return keys

    def refine(self):
        """Patterns around the difference with every input behind the points
        drawn anew; True when the patch holds on them as well."""
        redrawn = set()
        for record in self.points:
            redrawn |= record["support"]
        differing = self.unpatched_differing()
        self.patterns.add_block(differing, redrawn)
        self.simulate()
        failing = self.failing()
        self.note(f"check with {len(redrawn)} inputs behind the points drawn anew in "
                  f"{self.patterns.block_words * WORD_BITS} patterns: {len(failing)} compare points differ")
        return not failing

    def index(self):
        self.revised_signature = {}
        for net, vector in self.revised.values.items():
            self.revised_signature.setdefault(signature(vector), net)
        self.revised_nets = [net for net in self.revised.values if not net.startswith("1'b")]
        self.revised_matrix = np.stack([self.revised.values[net] for net in self.revised_nets])
        self.index_base()

    def index_base(self):
        self.base_signature = defaultdict(list)
        for net, vector in self.base.values.items():
            self.base_signature[signature(vector)].append(net)
        for nets in self.base_signature.values():
            nets.sort(key=lambda net: self.is_buffered(net))

    def is_buffered(self, net):
        source = self.base.driver.get(net)
        return bool(source) and re.match(r"(BUF|HB)", source[0].cell.name) is not None

    def failing(self):
        return {key: vector ^ self.revised_points[key] for key, vector in self.base_points.items()
                if (vector ^ self.revised_points[key]).any()}

    def base_equal(self, vector, tainted):
        for net in self.base_signature.get(signature(vector), []):
            if net not in tainted:
                return net
        return None

    def fanout(self, net):
        """Logic instances reachable from a net, in order, and the nets they drive."""
        nets = {net}
        instances = {}
        queue = [net]
        while queue:
            for instance, _ in self.base.loads.get(queue.pop(), []):
                if instance.cell.kind != "logic" or instance.name in instances:
                    continue
                instances[instance.name] = instance
                for pin, out in instance.pins.items():
                    if pin_is_output(instance.cell, pin) and out not in nets:
                        nets.add(out)
                        queue.append(out)
        ordered = sorted(instances.values(), key=lambda instance: self.base.rank[instance.name])
        keys = set()
        for out in nets:
            keys |= self.base.readers.get(out, set())
        return ordered, nets, keys

    def agreement(self, point, vector, cone):
        """Patterns on which every compare point in the cone agrees, with the point held at vector."""
        instances, _, keys = cone
        overlay = {point: vector}
        values = self.base.values

        def lookup(net):
            found = overlay.get(net)
            return values[net] if found is None else found
        for instance in instances:
            self.base.evaluate(instance, lookup, overlay)
        good = np.full(self.patterns.words, ONES, dtype=np.uint64)
        for key in keys:
            good &= ~(self.base.point_value(key, lookup) ^ self.revised_points[key])
        return good

    def cone_cost(self, net, tainted, memo, limit):
        """Cells to copy for a revision net, cut at nets that the base already has."""
        if net in memo:
            return 0
        if net.startswith("1'b"):
            memo[net] = ("base", net)
            return 0
        vector = self.revised.values[net]
        equal = self.base_equal(vector, tainted)
        if equal is not None:
            memo[net] = ("base", equal)
            return 0
        source = self.revised.driver.get(net)
        if source is None or source[0].cell.kind != "logic":
            raise PatchError(f"revision net {net} has no equal in the base and no logic driver")
        instance = source[0]
        complement = self.base_equal(~vector, tainted)
        if complement is not None:
            memo[net] = ("invert", complement)
            return 1
        memo[net] = ("copy", instance)
        cost = 1
        for pin, input_net in instance.pins.items():
            if pin_is_input(instance.cell, pin):
                cost += self.cone_cost(input_net, tainted, memo, limit)
                if cost > limit:
                    raise OverflowError
        return cost

    def candidates(self, failing, tainted):
        """Base nets in the fan-in of differing points whose function the revision lacks."""
        seen = set()
        found = []
        queue = [net for key in failing for net in self.base.points[key][1] if net]
        while queue:
            net = queue.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            source = self.base.driver.get(net)
            if source is None or source[0].cell.kind != "logic":
                continue
            vector = self.base.values[net]
            if signature(vector) not in self.revised_signature and signature(~vector) not in self.revised_signature:
                found.append(net)
            queue.extend(input_net for pin, input_net in source[0].pins.items()
                         if pin_is_input(source[0].cell, pin))
        found = [net for net in found if net not in tainted]
        found.sort(key=lambda net: self.base.rank[self.base.driver[net][0].name])
        return found

    def matching_revision_nets(self, desired, care):
        """Revision nets equal to desired (or its complement) wherever care is set."""
        # a few words with care bits sift the rows before the full test
        words = np.nonzero(care)[0][:4]
        result = []
        for inverted, target in ((False, desired), (True, ~desired)):
            rows = np.nonzero(~((self.revised_matrix[:, words] ^ target[words]) & care[words]).any(axis=1))[0]
            if len(rows):
                full = ~((self.revised_matrix[rows] ^ target) & care).any(axis=1)
                result += [(self.revised_nets[index], inverted) for index in rows[full]]
        return result[: self.arguments.max_matches]

    def best_point(self, failing, tainted):
        candidates = self.candidates(failing, tainted)
        self.note(f"candidate points (base nets in the fan-in of differing points that the revision "
                  f"lacks): {len(candidates)}")
        options = []
        for net in candidates[: self.arguments.max_candidates]:
            cone = self.fanout(net)
            if not cone[2] & failing.keys():
                continue
            vector = self.base.values[net]
            good = self.agreement(net, vector, cone)
            flipped = self.agreement(net, ~vector, cone)
            mended = count_ones(flipped & ~good)
            if mended == 0:
                continue
            care = good ^ flipped
            desired = (vector & good & ~flipped) | (~vector & flipped & ~good)
            taint = tainted | cone[1]
            best = None
            for revised_net, inverted in self.matching_revision_nets(desired, care):
                try:
                    cost = self.cone_cost(revised_net, taint, {}, self.arguments.cell_limit) + int(inverted)
                except (OverflowError, PatchError):
                    continue
                if best is None or cost < best[0]:
                    best = (cost, revised_net, inverted)
            if best is not None:
                options.append({"point": net, "mended": mended, "care": count_ones(care), "cost": best[0],
                                "replacement": best[1], "inverted": best[2], "cone": cone})
        if not options:
            return None
        # Most patterns mended per copied cell; a point nearer the change
        # usually mends part of them with a much smaller cone.
        options.sort(key=lambda option: (-option["mended"] / (option["cost"] + 1), option["cost"]))
        self.note("best options (point, patterns mended, care patterns, cells, revision net):")
        for option in options[:8]:
            self.note(f"  {option['point']} {option['mended']} {option['care']} {option['cost']} "
                      f"{option['replacement']}{'~' if option['inverted'] else ''}")
        return options[0]

    def rectify(self):
        failing = self.failing()
        self.note(f"compare points that differ: {len(failing)}")
        for key in sorted(failing)[:12]:
            self.note(f"  {key}")
        if len(failing) > 12:
            self.note(f"  and {len(failing) - 12} more")
        tainted = set()
        while failing:
            if len(self.points) >= self.arguments.max_points:
                raise PatchError(f"{len(failing)} compare points still differ after "
                                 f"{len(self.points)} rectification points")
            option = self.best_point(failing, tainted)
            if option is None:
                raise PatchError(f"{len(failing)} compare points differ, such as {sorted(failing)[0]}, and no "
                                 f"base net can take a net of the revision to mend them")
            self.apply(option, tainted)
            failing = self.failing()
            self.note(f"compare points that still differ: {len(failing)}")

    def apply(self, option, tainted):
        point, revised_net = option["point"], option["replacement"]
        tainted |= option["cone"][1]
        memo = {}
        cost = self.cone_cost(revised_net, tainted, memo, self.arguments.cell_limit)
        net = self.copy_cone(revised_net, memo)
        if option["inverted"]:
            net = self.add_inverter(net)
        driver = self.base.driver[point][0]
        loads = list(self.base.loads.get(point, []))
        moves = []
        for instance, pin in loads:
            instance.pins[pin] = net
            moves.append((instance.name, pin, point, net))
        support = self.support(self.unpatched, point) | self.support(self.revised, revised_net)
        record = {"point": point, "driver": driver.name, "cell": driver.cell.name, "moves": moves,
                  "support": support,
                  "replacement": revised_net, "inverted": option["inverted"],
                  "cells": cost + int(option["inverted"]), "loads": len(loads), "mended": option["mended"],
                  "old_signature": signature(self.base.values[point])[:8].hex(),
                  "new_signature": signature(self.revised.values[revised_net])[:8].hex()}
        self.points.append(record)
        self.note(f"point {point} ({driver.name}, {driver.cell.name}, {len(loads)} loads, signature "
                  f"{record['old_signature']}) takes revision net {revised_net}"
                  f"{' inverted' if option['inverted'] else ''} (signature {record['new_signature']}): "
                  f"{record['cells']} new cells, {option['mended']} patterns mended")
        self.refresh()

    def prune(self):
        """Points that the later ones made needless go back, the costliest first."""
        for record in sorted(self.points, key=lambda record: -record["cells"]):
            for instance, pin, old, _ in record["moves"]:
                self.base_netlist.instances[instance].pins[pin] = old
            self.refresh()
            if self.failing():
                for instance, pin, _, new in record["moves"]:
                    self.base_netlist.instances[instance].pins[pin] = new
                continue
            self.points.remove(record)
            self.note(f"point {record['point']} is not needed once the others are in: taken back")
        self.refresh()
        if self.failing():
            raise PatchError("the points left after pruning do not mend every compare point")
        self.reconnections = [move for record in self.points for move in record["moves"]]

    def refresh(self):
        self.base.build()
        self.base.simulate()
        self.base_points = self.base.compare_points()
        self.index_base()

    def copy_cone(self, net, memo):
        action, target = memo[net]
        if action == "base":
            return target
        copied = memo.setdefault("copied", {})
        if net in copied:
            return copied[net]
        if action == "invert":
            copied[net] = self.add_inverter(target)
            return copied[net]
        instance = target
        pins = {pin: self.copy_cone(input_net, memo) for pin, input_net in instance.pins.items()
                if pin_is_input(instance.cell, pin)}
        for pin, out in instance.pins.items():
            if pin_is_output(instance.cell, pin):
                copied[out] = pins[pin] = self.new_net()
        name = self.new_name()
        self.base_netlist.instances[name] = Instance(name, instance.cell, pins)
        self.added.append((name, instance.cell.name))
        return copied[net]

    def add_inverter(self, net):
        cell = self.cells[self.arguments.inverter]
        name = self.new_name()
        out = self.new_net()
        self.base_netlist.instances[name] = Instance(name, cell, {"A": net, "Y": out})
        self.added.append((name, cell.name))
        return out

    def clock_roots(self):
        """The clock gate or port behind each new register's clock pin, in the revision."""
        self.clock_root = {}
        for name in self.new_registers:
            instance = self.revised_netlist.instances[name]
            pins = [pin for pin in instance.pins if pin in instance.cell.clock_pins]
            if len(pins) != 1:
                raise PatchError(f"new register {name} has {len(pins)} clock pins")
            net = instance.pins[pins[0]]
            for _ in range(64):
                source = self.revised.driver.get(net)
                if source is None:
                    if net not in self.revised_netlist.inputs:
                        raise PatchError(f"the clock of new register {name} has no driver")
                    root = net
                    break
                gate = source[0]
                if gate.cell.kind == "latch":
                    if gate.name not in self.base_netlist.instances:
                        raise PatchError(f"new register {name} is clocked by {gate.name}, which the base lacks")
                    root = gate.name
                    break
                inputs = [pin for pin in gate.pins if pin_is_input(gate.cell, pin)]
                if gate.cell.kind != "logic" or len(inputs) != 1:
                    raise PatchError(f"the clock of new register {name} passes {gate.name}, no buffer")
                net = gate.pins[inputs[0]]
            else:
                raise PatchError(f"the clock of new register {name} has no root")
            self.clock_root[name] = root
            self.note(f"new register {name} is clocked from {root}")

    def connect_registers(self):
        """Inputs of the new registers, copied from the revision like a point's cone."""
        memo = {}
        for name in self.new_registers:
            revised = self.revised_netlist.instances[name]
            base = self.base_netlist.instances[name]
            for pin, net in revised.pins.items():
                if pin_is_input(revised.cell, pin) and pin not in revised.cell.clock_pins:
                    cost = self.cone_cost(net, set(), memo, self.arguments.cell_limit)
                    base.pins[pin] = self.copy_cone(net, memo)
                    self.note(f"new register {name}, pin {pin}: revision net {net}, {cost} new cells")
        if self.new_registers:
            self.refresh()

    def sweep(self):
        """Cells whose outputs drive nothing any more, new ones too."""
        keep = set(self.base_netlist.outputs)
        # cells that drove nothing in the base already are not the patch's
        idle = {instance.name for instance in self.original.values() if instance.cell.kind == "logic"
                and not any(self.initial_loads.get(net) or net in keep
                            for pin, net in instance.pins.items() if pin_is_output(instance.cell, pin))}
        added = {name for name, _ in self.added}
        while True:
            self.base.build()
            dead = [instance for instance in self.base_netlist.instances.values()
                    if instance.cell.kind == "logic" and instance.name not in idle
                    and not any(self.base.loads.get(net) or net in keep
                                for pin, net in instance.pins.items() if pin_is_output(instance.cell, pin))]
            if not dead:
                break
            for instance in dead:
                del self.base_netlist.instances[instance.name]
                if instance.name in added:
                    self.added = [item for item in self.added if item[0] != instance.name]
                else:
                    self.removed.append((instance.name, instance.cell.name))
        used = {net for instance in self.base_netlist.instances.values() for net in instance.pins.values()}
        self.new_nets = [net for net in self.new_nets if net in used]
        self.note(f"cells that drive nothing after the patch, removed: {len(self.removed)}")

    def verify(self):
        """Fresh patterns, focused as in the search, on the patched base."""
        seed = self.arguments.seed + 1000
        patterns = Patterns(seed, self.patterns.block_words, self.patterns.holds)
        unpatched, revised, patched = (Model(netlist, patterns, self.arguments.ignore_output)
                                       for netlist in (self.unpatched.netlist, self.revised_netlist,
                                                       self.base_netlist))

        def points(model):
            model.simulate()
            return model.compare_points()
        self.revised_points = points(revised)
        differing = self.differing_patterns(points(unpatched))
        if len(differing):
            patterns.add_block(differing)
            self.revised_points = points(revised)
            redrawn = set().union(*(record["support"] for record in self.points))
            patterns.add_block(self.differing_patterns(points(unpatched)), redrawn)
            self.revised_points = points(revised)
        result = points(patched)
        still = sorted(key for key in result if (result[key] ^ self.revised_points[key]).any())
        total = patterns.words * WORD_BITS
        if still:
            raise PatchError(f"on {total} fresh patterns (seed {seed}) the patched base differs from the "
                             f"revision at {len(still)} compare points, such as {still[0]}")
        self.note(f"fresh check: the patched base equals the revision at all {len(result)} compare points "
                  f"on {total} patterns (seed {seed}: uniform, focused, and with the inputs behind the "
                  f"points drawn anew)")


# ---------------------------------------------------------------------------
# output

def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def write_tcl(finder, path):
    arguments = finder.arguments
    instances = finder.base_netlist.instances
    netlist = finder.base_netlist
    used = {net for instance in instances.values() for net in instance.pins.values()}
    emptied = {net for name, _ in finder.removed for net in finder.original[name].pins.values()}
    emptied |= {old for _, _, old, _ in finder.reconnections}
    emptied -= used | set(netlist.inputs) | set(netlist.outputs)
    with open(path, "w") as handle:
        handle.write(f"# Netlist edit of revision {arguments.revision}, written by scripts/eco_patch.py from\n"
                     f"# {arguments.base} and\n# {arguments.revised}\n\n")
        handle.write("set eco_new_cells [list")
        for name, _ in finder.added:
            handle.write(f" \\\n  {tcl_name(name)}")
        handle.write("]\n")
        handle.write("# new flops and the clock gate or port behind their clock\n")
        handle.write("set eco_new_flops [dict create")
        for name in finder.new_registers:
            handle.write(f" \\\n  {tcl_name(name)} {tcl_name(finder.clock_root[name])}")
        handle.write("]\n")
        handle.write("\n# nets\n")
        for net in finder.new_nets:
            handle.write(f"make_net {tcl_name(net)}\n")
        handle.write("\n# cells\n")
        for name, cell in finder.added:
            handle.write(f"make_instance {tcl_name(name)} {cell}\n")
            for pin, net in sorted(instances[name].pins.items()):
                handle.write(f"connect_pin {tcl_name(net)} {tcl_name(name + '/' + pin)}\n")
        handle.write("\n# loads moved to the new logic\n")
        for instance, pin, old, new in finder.reconnections:
            handle.write(f"disconnect_pin {tcl_name(old)} {tcl_name(instance + '/' + pin)}\n")
            handle.write(f"connect_pin {tcl_name(new)} {tcl_name(instance + '/' + pin)}\n")
        handle.write("\n# cells and nets that drive nothing now\n")
        for name, _ in finder.removed:
            handle.write(f"delete_instance {tcl_name(name)}\n")
        for net in sorted(emptied):
            handle.write(f"delete_net {tcl_name(net)}\n")


def write_report(finder, path):
    arguments = finder.arguments
    with open(path, "w") as handle:
        handle.write(f"ECO patch of revision {arguments.revision}\n\n")
        handle.write(f"base       {arguments.base}\nrevision   {arguments.revised}\n")
        handle.write(f"patterns   {finder.patterns.words * WORD_BITS} ({finder.patterns.block_words * WORD_BITS} uniform, "
                     f"the rest focused), "
                     f"seed {arguments.seed}; held inputs: {' '.join(arguments.hold) or 'none'}; "
                     f"outputs not compared: {' '.join(arguments.ignore_output) or 'none'}\n\n")
        handle.write("Method\n"
                     "  Both netlists are simulated bit-parallel on the same values of every register,\n"
                     "  macro output and input, with the cells' functions from the Liberty. A base net\n"
                     "  whose signature the revision lacks, in the fan-in of a register whose next state\n"
                     "  differs, is a candidate point. Flipping it tells on which patterns its value\n"
                     "  matters and which value mends them; a revision net with that value there takes\n"
                     "  its loads, its cone copied and cut at nets whose signature the base has. Points\n"
                     "  are taken by patterns mended per copied cell, needless ones are taken back, and\n"
                     "  the patch is checked on patterns with every input behind its points drawn anew.\n\n")
        handle.write("Search\n")
        for line in finder.log:
            handle.write(f"  {line}\n")
        handle.write("\nRectification points (signatures: first 64 patterns)\n")
        handle.write(f"  {'point':<16} {'driver':<14} {'cell':<22} {'signature':<17} {'revision net':<14} "
                     f"{'signature':<17} {'cells':>5} {'loads':>5}\n")
        for point in finder.points:
            handle.write(f"  {point['point']:<16} {point['driver']:<14} {point['cell']:<22} "
                         f"{point['old_signature']:<17} "
                         f"{point['replacement'] + ('~' if point['inverted'] else ''):<14} "
                         f"{point['new_signature']:<17} {point['cells']:>5} {point['loads']:>5}\n")
        handle.write(f"\ncells added {len(finder.added)}, removed {len(finder.removed)}, resized 0, "
                     f"new registers {len(finder.new_registers)}\n")
        handle.write("\nAdded\n")
        for name, cell in finder.added:
            handle.write(f"  {name} {cell}\n")
        handle.write("\nRemoved\n")
        for name, cell in finder.removed:
            handle.write(f"  {name} {cell}\n")


def drop_outputs(arguments):
    """A copy of a netlist whose output ports named are plain wires."""
    with open(arguments.netlist) as handle:
        text = handle.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise PatchError(f"{arguments.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in arguments.ports]
    if len(kept) + len(arguments.ports) != len(names):
        raise PatchError(f"{arguments.netlist}: not every port of {arguments.ports} is in the header")
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in arguments.ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                              text, count=1, flags=re.M)
        if count != 1:
            raise PatchError(f"{arguments.netlist}: {port} is not declared as an output")
    with open(arguments.out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("find", help="the netlist edit that takes the base to the revision")
    find.add_argument("--base", required=True, help="base routed netlist")
    find.add_argument("--revised", required=True, help="revision's synthesized netlist")
    find.add_argument("--liberty", nargs="+", required=True)
    find.add_argument("--revision", required=True)
    find.add_argument("--hold", nargs="*", default=[], help="inputs held, NAME=0|1")
    find.add_argument("--ignore-output", nargs="*", default=[], help="output ports left uncompared")
    find.add_argument("--flop-map", nargs="*", default=[], help="PLAIN:SCAN flops for new registers")
    find.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    find.add_argument("--patterns", type=int, default=16384, help="uniform patterns (as many focused follow)")
    find.add_argument("--seed", type=int, default=1)
    find.add_argument("--cell-limit", type=int, default=150)
    find.add_argument("--max-points", type=int, default=16)
    find.add_argument("--max-candidates", type=int, default=3000)
    find.add_argument("--max-matches", type=int, default=400)
    find.add_argument("--attempts", type=int, default=4)
    find.add_argument("--tcl", required=True)
    find.add_argument("--report", required=True)
    drop = commands.add_parser("drop-outputs", help="a netlist copy without some output ports")
    drop.add_argument("--netlist", required=True)
    drop.add_argument("--ports", nargs="+", required=True)
    drop.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "drop-outputs":
            drop_outputs(arguments)
            return 0
        finder = Finder(arguments)
        finder.add_registers()
        finder.simulate()
        finder.index()
        finder.clock_roots()
        finder.connect_registers()
        finder.prepare()
        finder.focus()
        for attempt in range(arguments.attempts):
            finder.index()
            finder.rectify()
            finder.prune()
            if finder.refine():
                break
            finder.note(f"attempt {attempt + 1} is taken back; the next one searches with these patterns too")
            finder.restore()
        else:
            raise PatchError(f"no patch held on the patterns drawn behind its points in {arguments.attempts} attempts")
        finder.sweep()
        finder.verify()
        if len(finder.added) > arguments.cell_limit:
            raise PatchError(f"{len(finder.added)} cells added, above the limit of {arguments.cell_limit}")
    except PatchError as error:
        print(f"eco_patch: FAIL {error}", file=sys.stderr)
        return 1
    write_tcl(finder, arguments.tcl)
    write_report(finder, arguments.report)
    print(f"eco_patch: PASS {arguments.revision}: {len(finder.points)} points, cells added "
          f"{len(finder.added)}, removed {len(finder.removed)}, resized 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
