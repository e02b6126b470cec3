#!/usr/bin/env python3
"""SRAM internal energy over the frames by the joint state of the macro pins, beside per-pin probabilities."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

FRAMES_FROM_NS = 17000.0
FRAME_CYCLES = 24
DESIGN_SCOPE = "alwar_scc_tb.dut"
# Largest gap between the product of probabilities from the trace and the
# sign-off's figure of a macro before we call the trace another workload's
SIGNOFF_TOLERANCE = 0.02
WINDOW_LINE = re.compile(r"^frames_dump: window ([0-9.]+) to ([0-9.]+) ns\s*$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*")
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}


class CheckError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyReader:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read the Liberty {path}: {error.strerror}")
        # Comments give way to blanks of the same lines, so that line numbers hold
        self.text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
        self.position = 0

    def line(self):
        return self.text.count("\n", 0, self.position) + 1

    def fail(self, message):
        raise CheckError(f"{self.path} line {self.line()}: {message}")

    def skip_space(self):
        while self.position < len(self.text):
            if self.text[self.position].isspace():
                self.position += 1
            elif self.text.startswith("\\\n", self.position):
                self.position += 2
            else:
                break

    def read(self):
        root = Group("root", [], 1)
        self.body(root)
        return root

    def body(self, group):
        while True:
            self.skip_space()
            if self.position >= len(self.text):
                if group.kind != "root":
                    self.fail(f"the group {group.kind} from line {group.line} is not closed")
                return
            if self.text[self.position] == "}":
                if group.kind == "root":
                    self.fail("a closing brace without a group")
                self.position += 1
                return
            match = NAME.match(self.text, self.position)
            if not match:
                self.fail(f"unexpected text '{self.text[self.position:self.position + 20].split()[0]}'")
            name = match.group()
            line = self.line()
            self.position = match.end()
            self.skip_space()
            mark = self.text[self.position:self.position + 1]
            if mark == ":":
                self.position += 1
                group.attributes[name] = (self.simple_value(), line)
            elif mark == "(":
                arguments = self.arguments()
                self.skip_space()
                if self.text.startswith("{", self.position):
                    self.position += 1
                    child = Group(name, arguments, line)
                    self.body(child)
                    group.groups.append(child)
                else:
                    group.complex[name].append(arguments)
                    if self.text.startswith(";", self.position):
                        self.position += 1
            else:
                self.fail(f"'{name}' is followed by neither ':' nor '('")

    # A simple attribute ends at its semicolon or, where that is left out, at the end of its line
    def simple_value(self):
        while self.text[self.position] in " \t":
            self.position += 1
        if self.text[self.position] == '"':
            end = self.text.find('"', self.position + 1)
            if end < 0:
                self.fail("a string is not closed")
            value = self.text[self.position + 1:end]
            self.position = end + 1
        else:
            match = re.compile(r"[^;\n}]*").match(self.text, self.position)
            value = match.group().strip()
            self.position = match.end()
            if not value:
                self.fail("an attribute without a value")
        while self.position < len(self.text) and self.text[self.position] in " \t":
            self.position += 1
        if self.text.startswith(";", self.position):
            self.position += 1
        return value.replace("\\\n", " ")

    def arguments(self):
        self.position += 1
        words = []
        current = ""
        while True:
            if self.position >= len(self.text):
                self.fail("an argument list is not closed")
            char = self.text[self.position]
            if char == '"':
                end = self.text.find('"', self.position + 1)
                if end < 0:
                    self.fail("a string is not closed")
                current += self.text[self.position + 1:end]
                self.position = end + 1
                continue
            self.position += 1
            if char == ")":
                break
            if char == ",":
                words.append(current)
                current = ""
            else:
                current += char
        words.append(current)
        words = [word.replace("\\\n", " ").strip() for word in words]
        return [] if words == [""] else words


# Condition of a "when" attribute: ! or a trailing ' for not, & or * for and, | or + for or, ^ for xor

class Condition:
    def __init__(self, text, pins, where):
        self.text = " ".join(text.split())
        self.where = where
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!&*|+^()']|\S", text)
        self.index = 0
        self.pins = pins
        self.tree = self.either()
        if self.index != len(self.tokens):
            self.fail(f"'{self.tokens[self.index]}' after a complete condition")
        self.names = sorted(self.named(self.tree))

    def fail(self, message):
        raise CheckError(f"cannot read the condition \"{self.text}\" of {self.where}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("it ends too early")
        self.index += 1
        return token

    def either(self):
        tree = self.exclusive()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("or", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.both())
        return tree

    def both(self):
        tree = self.inverted()
        while self.peek() in ("&", "*"):
            self.take()
            tree = ("and", tree, self.inverted())
        return tree

    def inverted(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.inverted())
        tree = self.single()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def single(self):
        token = self.take()
        if token == "(":
            tree = self.either()
            if self.take() != ")":
                self.fail("a parenthesis is not closed")
            return tree
        if token in ("0", "1"):
            return ("constant", int(token))
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", token):
            if token not in self.pins:
                self.fail(f"the cell has no input pin {token}")
            return ("pin", token)
        self.fail(f"unexpected '{token}'")

    def named(self, tree):
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "constant":
            return set()
        return set().union(*(self.named(part) for part in tree[1:]))

    def holds(self, state):
        return bool(self.value(self.tree, state))

    def value(self, tree, state):
        kind = tree[0]
        if kind == "pin":
            return state[tree[1]]
        if kind == "constant":
            return tree[1]
        if kind == "not":
            return 1 - self.value(tree[1], state)
        first, second = self.value(tree[1], state), self.value(tree[2], state)
        return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]

    # The duty of a condition as a per-pin tool takes it, each pin independent of the others
    def duty(self, probabilities, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return probabilities[tree[1]]
        if kind == "constant":
            return float(tree[1])
        if kind == "not":
            return 1.0 - self.duty(probabilities, tree[1])
        first, second = self.duty(probabilities, tree[1]), self.duty(probabilities, tree[2])
        if kind == "and":
            return first * second
        if kind == "or":
            return 1.0 - (1.0 - first) * (1.0 - second)
        return first * (1.0 - second) + second * (1.0 - first)


class PowerGroup:
    def __init__(self, condition, rise, fall):
        self.condition = condition
        self.rise = rise
        self.fall = fall

    def label(self):
        return self.condition.text if self.condition else "any state"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = []
        self.power = {}
        # Clock pin: the enable pin and its value that select the clock's pin set
        self.selection = {}


def scalar_energy(group, kind, where):
    tables = group.children(kind)
    if len(tables) != 1:
        raise CheckError(f"{where}: {len(tables)} {kind} tables, not one")
    table = tables[0]
    values = table.complex.get("values", [])
    numbers = values[0][0].replace(",", " ").split() if len(values) == 1 and len(values[0]) == 1 else []
    if table.arguments != ["scalar"] or len(numbers) != 1:
        raise CheckError(f"{where}: the {kind} table at line {table.line} is not a scalar, which is not handled")
    try:
        return float(numbers[0])
    except ValueError:
        raise CheckError(f"{where}: the {kind} value '{numbers[0]}' at line {table.line} is not a number")


def bits_of(name, types, bus):
    """The bit names of a pin group's name, where a bus or a bit range stands for several."""
    match = RANGE.match(name)
    if match:
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if first >= last else 1
        return [f"{base}[{index}]" for index in range(first, last + step, step)]
    if bus is not None and name == bus.arguments[0]:
        kind = bus.attributes.get("bus_type", (None,))[0]
        if kind not in types:
            raise CheckError(f"the bus {name} at line {bus.line} has no known bus_type")
        first, last = types[kind]
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]
    return [name]


def read_cell(path, name):
    root = LibertyReader(path).read()
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]

    # Energy unit: the capacitance unit times the square of the voltage unit
    try:
        amount, unit = library.complex["capacitive_load_unit"][0]
        volts = re.fullmatch(r"\s*([0-9.]+)\s*(m?)V\s*", library.attributes["voltage_unit"][0])
        voltage = float(volts.group(1)) * (1e-3 if volts.group(2) else 1.0)
        energy_unit = float(amount) * CAPACITANCE_UNITS[unit.lower()] * voltage ** 2
    except (KeyError, IndexError, ValueError, AttributeError):
        raise CheckError(f"{path}: no capacitive_load_unit and voltage_unit that give the energy unit")

    types = {}
    for group in library.children("type"):
        try:
            types[group.arguments[0]] = (int(group.attributes["bit_from"][0]), int(group.attributes["bit_to"][0]))
        except (KeyError, IndexError, ValueError):
            raise CheckError(f"{path}: the type group at line {group.line} has no bit_from and bit_to")
    cells = [group for group in library.children("cell") if group.arguments == [name]]
    if len(cells) != 1:
        raise CheckError(f"{path} holds no cell {name}")
    group = cells[0]
    cell = Cell(name)

    # Pins, with what a bus gives its bits
    pins = {}
    for pin in group.children("pin"):
        pins.setdefault(pin.arguments[0], []).append((pin, None))
    for bus in group.children("bus"):
        if not bus.arguments:
            raise CheckError(f"{path}: a bus without a name at line {bus.line}")
        bits = bits_of(bus.arguments[0], types, bus)
        for bit in bits:
            pins.setdefault(bit, []).append((bus, None))
        for pin in bus.children("pin"):
            for bit in bits_of(pin.arguments[0], types, None):
                if bit not in bits:
                    raise CheckError(f"{path}: the pin {bit} at line {pin.line} lies outside its bus")
                pins[bit].append((pin, bus))
    directions = {}
    raw_power = {}
    for bit, groups in pins.items():
        direction = None
        clock = False
        power = []
        for pin, _ in groups:
            direction = pin.attributes.get("direction", (direction,))[0]
            clock = clock or pin.attributes.get("clock", ("false",))[0] == "true"
            power += pin.children("internal_power")
        if direction not in ("input", "output", "inout"):
            raise CheckError(f"{path}: the pin {bit} has no direction")
        directions[bit] = direction
        raw_power[bit] = power
        if direction == "input":
            cell.inputs.append(bit)
            if clock:
                cell.clocks.append(bit)
        else:
            cell.outputs.append(bit)

    for bit, groups in raw_power.items():
        where = f"{path}: {name}/{bit}"
        entries = []
        for group in groups:
            when = group.attributes.get("when")
            condition = Condition(when[0], cell.inputs, f"{name}/{bit} at line {when[1]}") if when else None
            entries.append(PowerGroup(condition, scalar_energy(group, "rise_power", where) * energy_unit,
                                      scalar_energy(group, "fall_power", where) * energy_unit))
        if directions[bit] != "input":
            # An output's energy hangs on its related input, which this count does not follow
            if any(entry.rise or entry.fall for entry in entries):
                raise CheckError(f"{where}: internal power on an output pin is not handled")
            continue
        cell.power[bit] = entries
    if not cell.clocks:
        raise CheckError(f"{path}: the cell {name} has no clock pin")

    # Pin sets: a port's BIST enable selects its BIST clock when high and its
    # functional clock when low
    for enable in cell.inputs:
        if enable.endswith("BIST_EN"):
            port = enable[:-len("BIST_EN")]
            for clock, level in ((port + "CLK", 0), (port + "BIST_CLK", 1)):
                if clock in cell.clocks:
                    cell.selection[clock] = (enable, level)
    return cell


# Trace

class Trace:
    """The macro instances of a VCD and the codes of their pins."""

    def __init__(self, path, cell, design_scope):
        self.path = path
        self.cell = cell
        self.design_scope = design_scope
        try:
            self.file = open(path)
        except OSError as error:
            raise CheckError(f"cannot read the trace {path}: {error.strerror}")
        self.read_header()

    def read_header(self):
        scopes = []
        declared = defaultdict(list)
        unit = None
        words = []
        ended = False
        self.lines = 0
        for line in self.file:
            self.lines += 1
            for word in line.split():
                if word != "$end":
                    words.append(word)
                    continue
                command, words = words, []
                if not command:
                    raise CheckError(f"{self.path}: an $end without a command")
                if command[0] == "$timescale":
                    match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(command[1:]))
                    if not match:
                        raise CheckError(f"{self.path}: cannot read the timescale '{' '.join(command[1:])}'")
                    unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
                elif command[0] == "$scope":
                    scopes.append(command[2])
                elif command[0] == "$upscope":
                    scopes.pop()
                elif command[0] == "$var":
                    width, code, reference = int(command[2]), command[3], "".join(command[4:])
                    declared[".".join(scopes)].append((code, reference, width))
                elif command[0] == "$enddefinitions":
                    ended = True
            if ended:
                break
        else:
            raise CheckError(f"{self.path}: the trace has no $enddefinitions")
        if unit is None:
            raise CheckError(f"{self.path}: the trace has no timescale")
        self.unit_ns = unit

        # Macro instances: every scope that holds each clock pin of the cell
        self.instances = []
        self.codes = defaultdict(list)
        inputs = self.cell.inputs
        self.slot = {pin: index for index, pin in enumerate(inputs)}
        for scope, variables in sorted(declared.items()):
            bits = {}
            for code, reference, width in variables:
                for place, bit in enumerate(self.bit_names(reference, width)):
                    bits[bit] = (code, place, width)
            if not all(clock in bits for clock in self.cell.clocks):
                continue
            missing = [pin for pin in inputs if pin not in bits]
            if missing:
                raise CheckError(f"{self.path}: {scope} holds the clock pins of {self.cell.name} but not "
                                 f"{', '.join(missing[:4])}{' and more' if len(missing) > 4 else ''}")
            name = scope[len(self.design_scope) + 1:] if scope.startswith(self.design_scope + ".") else scope
            base = len(self.instances) * len(inputs)
            self.instances.append(name)
            for pin in inputs:
                code, place, width = bits[pin]
                self.codes[code].append((width, place, base + self.slot[pin]))
        if not self.instances:
            raise CheckError(f"{self.path}: no instance of {self.cell.name} in the trace "
                             f"(no scope holds its clock pins)")

    @staticmethod
    def bit_names(reference, width):
        match = RANGE.match(reference)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if first >= last else 1
            names = [f"{base}[{index}]" for index in range(first, last + step, step)]
            if len(names) != width:
                return []
            return names
        return [reference] if width == 1 else []


class Count:
    """Clock edges by the state of the pins, input toggles and the time each pin spends high, in trace ticks."""

    def __init__(self, cell, trace, from_ns, to_ns):
        self.cell = cell
        self.trace = trace
        self.from_tick = round(from_ns / trace.unit_ns)
        self.to_tick = round(to_ns / trace.unit_ns)
        pins = len(cell.inputs)
        size = pins * len(trace.instances)
        self.values = [None] * size
        self.since = [self.from_tick] * size
        self.high = [0] * size
        self.toggles = [0] * size
        # Per instance: (clock, edge, state) -> [edges, energy]; input energy and toggles
        self.edges = [defaultdict(lambda: [0, 0.0]) for _ in trace.instances]
        self.input_energy = [0.0] * len(trace.instances)
        self.input_toggles = [0] * len(trace.instances)
        self.clock_index = {cell.inputs.index(clock): clock for clock in cell.clocks}

        # Pins that decide each pin's power: those its conditions name, and a
        # clock's selecting enable
        self.deciding = []
        for pin in cell.inputs:
            names = {name for entry in cell.power.get(pin, []) if entry.condition for name in entry.condition.names}
            if pin in cell.selection:
                names.add(cell.selection[pin][0])
            self.deciding.append([(name, cell.inputs.index(name)) for name in sorted(names)])
        self.cache = {}
        self.opened = False
        self.first_tick = None
        self.last_tick = None
        self.rises = defaultdict(list)

    def unknown(self, slots, tick):
        if slots:
            pins = len(self.cell.inputs)
            instance, index = divmod(slots[0], pins)
            pin = f"{self.trace.instances[instance]}/{self.cell.inputs[index]}"
            raise CheckError(f"{self.trace.path}: {pin} is unknown at {tick * self.trace.unit_ns:.3f} ns, "
                             f"inside the window")

    def state(self, index, base):
        return {name: self.values[base + offset] for name, offset in self.deciding[index]}

    def matched(self, pin, state):
        """The power groups of a pin whose conditions hold."""
        key = (pin,) + tuple(sorted(state.items()))
        if key not in self.cache:
            self.cache[key] = [entry for entry in self.cell.power.get(pin, [])
                               if entry.condition is None or entry.condition.holds(state)]
        return self.cache[key]

    def run(self):
        pending = {}
        tick = None
        codes = self.trace.codes
        for number, line in enumerate(self.trace.file, self.trace.lines + 1):
            words = line.split()
            if not words or words[0].startswith("$"):
                continue
            head = words[0][0]
            if head == "#" and len(words) == 1 and words[0][1:].isdigit():
                if tick is not None:
                    self.settle(tick, pending)
                    pending = {}
                tick = int(words[0][1:])
                if self.first_tick is None:
                    self.first_tick = tick
                    if tick > self.from_tick:
                        raise CheckError(f"the trace opens at {tick * self.trace.unit_ns:.3f} ns, after the "
                                         f"window's start at {self.from_tick * self.trace.unit_ns:.3f} ns")
                self.last_tick = tick
                continue
            if head in "bB" and len(words) == 2 and re.fullmatch(r"[01xXzZ]+", words[0][1:]):
                value, code = words[0][1:], words[1]
            elif head in "rR" and len(words) == 2:
                if words[1] in codes:
                    raise CheckError(f"{self.trace.path} line {number}: a real value on a macro pin")
                continue
            elif head in "01xXzZ" and len(words) == 1 and len(words[0]) > 1:
                value, code = head, words[0][1:]
            else:
                raise CheckError(f"{self.trace.path} line {number}: cannot read '{line.strip()[:40]}'")
            if code not in codes:
                continue
            if tick is None:
                raise CheckError(f"{self.trace.path} line {number}: a value change before the first time stamp")
            for width, place, slot in codes[code]:
                if len(value) < width:
                    value = (value[0] if value[0] in "xXzZ" else "0") * (width - len(value)) + value
                digit = value[place]
                pending[slot] = 1 if digit == "1" else 0 if digit == "0" else None
        if tick is None:
            raise CheckError(f"{self.trace.path}: the trace holds no time stamp")
        self.settle(tick, pending)
        for slot, value in enumerate(self.values):
            if value == 1:
                self.high[slot] += max(self.to_tick - self.since[slot], 0)

    def settle(self, tick, pending):
        """Takes the changes of one time stamp: a clock edge sees the pins as they stood before it."""
        if tick <= self.from_tick:
            for slot, value in pending.items():
                self.values[slot] = value
            return
        inside = tick <= self.to_tick
        if not self.opened:
            self.opened = True
            self.unknown([slot for slot, value in enumerate(self.values) if value is None], self.from_tick)
        if inside:
            self.unknown([slot for slot, value in pending.items() if value is None], tick)
        clipped = min(tick, self.to_tick)
        pins = len(self.cell.inputs)
        changed = [(slot, value) for slot, value in pending.items() if self.values[slot] != value]

        # Clock edges, by the state before them
        if inside:
            for slot, value in changed:
                index = slot % pins
                if index not in self.clock_index:
                    continue
                instance, base = slot // pins, slot - index
                clock = self.clock_index[index]
                edge = "rise" if value else "fall"
                state = self.state(index, base)
                if value:
                    self.rises[instance, clock].append(tick)
                selection = self.cell.selection.get(clock)
                if selection and state[selection[0]] != selection[1]:
                    label = f"{selection[0]} = {state[selection[0]]}, not this pin set"
                    self.edges[instance][clock, edge, label][0] += 1
                    continue
                groups = self.matched(clock, state)
                label = " | ".join(entry.label() for entry in groups) or "no condition holds"
                record = self.edges[instance][clock, edge, label]
                record[0] += 1
                record[1] += sum(entry.rise if value else entry.fall for entry in groups)

        # Time high and toggles
        for slot, value in changed:
            old = self.values[slot]
            if old == 1:
                self.high[slot] += clipped - self.since[slot]
            self.since[slot] = clipped
            if inside:
                self.toggles[slot] += 1
            self.values[slot] = value

        # Other input pins, by the state after the changes of this instant
        if not inside:
            return
        for slot, value in changed:
            index = slot % pins
            if index in self.clock_index:
                continue
            instance, base = slot // pins, slot - index
            groups = self.matched(self.cell.inputs[index], self.state(index, base))
            self.input_energy[instance] += sum(entry.rise if value else entry.fall for entry in groups)
            self.input_toggles[instance] += 1


# Power as a per-pin-probability tool takes it: each power group's energy,
# the mean of rise and fall, times the pin's toggle rate and the condition's
# duty from the pins' static probabilities

def product_power(cell, activity):
    """Watts from (toggles per second, static probability) of each input pin."""
    probabilities = {pin: activity[pin][1] for pin in cell.inputs}
    total = 0.0
    for pin, entries in cell.power.items():
        density = activity[pin][0]
        for entry in entries:
            duty = entry.condition.duty(probabilities) if entry.condition else 1.0
            total += (entry.rise + entry.fall) / 2.0 * duty * density
    return total


def read_window(path, from_ns):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the run log {path}: {error.strerror}")
    windows = [WINDOW_LINE.match(line) for line in lines]
    windows = [match for match in windows if match]
    if not windows:
        raise CheckError(f"{path} gives no window of the dump (frames_dump: window FROM to TO ns)")
    opened, closed = float(windows[-1].group(1)), float(windows[-1].group(2))
    if abs(opened - from_ns) > 0.001:
        raise CheckError(f"the dump opened at {opened:.3f} ns, not at the window's {from_ns:.3f} ns")
    if closed <= opened:
        raise CheckError(f"empty window: the run log's window closes at {closed:.3f} ns, where it opens")
    return opened, closed


# Sign-off

def read_signoff(folder, cell, instances):
    folder = Path(folder)
    table = folder / "power" / "instances.tsv"
    try:
        lines = table.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the sign-off's {table}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    if not {"instance", "cell", "internal_w", "total_w"} <= set(header):
        raise CheckError(f"{table} has no instance, cell, internal_w and total_w columns")
    column = {name: index for index, name in enumerate(header)}
    total = 0.0
    macros = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            total += float(fields[column["total_w"]])
            if fields[column["cell"]] == cell.name:
                macros[fields[column["instance"]]] = float(fields[column["internal_w"]])
        except (IndexError, ValueError):
            raise CheckError(f"{table} line {number} cannot be read")
    if set(macros) != set(instances):
        raise CheckError(f"{table}: the sign-off's instances of {cell.name} ({len(macros)}) are not the trace's "
                         f"({len(instances)}), so the trace and the sign-off are of different designs")

    figure = None
    report = folder / "report.json"
    if report.exists():
        try:
            figure = json.loads(report.read_text())["figures"]["power_mw"]
        except (ValueError, KeyError):
            raise CheckError(f"{report} has no figure power_mw")

    # The sign-off's own pin activity, where the run left it
    activity = {}
    annotation = folder / "activity" / "activity.tcl"
    if annotation.exists():
        pins = set(cell.inputs)
        with open(annotation) as file:
            for line in file:
                match = ACTIVITY_LINE.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                instance, _, pin = name.rpartition(".")
                if instance in macros and pin in pins:
                    activity.setdefault(instance, {})[pin] = (float(match.group(2)), float(match.group(3)))
        for instance in macros:
            missing = pins - set(activity.get(instance, {}))
            if missing:
                raise CheckError(f"{annotation} gives no activity of {instance}/{sorted(missing)[0]}")
    return SimpleNamespace(total=total, figure=figure, macros=macros, activity=activity)


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="trace of the macro pins over the window")
    parser.add_argument("--run-log", required=True, help="log of the run, with the dump's window")
    parser.add_argument("--liberty", required=True, help="Liberty of the macro at the sign-off's power corner")
    parser.add_argument("--cell", required=True, help="the macro's master")
    parser.add_argument("--from-ns", type=float, default=FRAMES_FROM_NS, help="start of the window (ns)")
    parser.add_argument("--frame-cycles", type=int, default=FRAME_CYCLES, help="clock cycles of one frame")
    parser.add_argument("--design-scope", default=DESIGN_SCOPE, help="scope of the design in the trace")
    parser.add_argument("--signoff", help="sign-off output folder, with power/instances.tsv")
    arguments = parser.parse_args()

    try:
        cell = read_cell(arguments.liberty, arguments.cell)
        from_ns, to_ns = read_window(arguments.run_log, arguments.from_ns)
        trace = Trace(arguments.vcd, cell, arguments.design_scope)
        count = Count(cell, trace, from_ns, to_ns)
        count.run()
        unit = trace.unit_ns

        # Clock and frames, from the first clock pin of the first macro
        clock = cell.clocks[0]
        rises = count.rises[0, clock]
        if len(rises) < 2:
            raise CheckError(f"empty window: {len(rises)} rising edges of {trace.instances[0]}/{clock} "
                             f"from {from_ns:.3f} to {to_ns:.3f} ns")
        period_ns = (rises[-1] - rises[0]) / (len(rises) - 1) * unit
        if (count.to_tick - count.last_tick) * unit > 2 * period_ns:
            raise CheckError(f"the trace ends at {count.last_tick * unit:.3f} ns, before the window's end "
                             f"at {to_ns:.3f} ns")
        window_ticks = count.to_tick - count.from_tick
        seconds = window_ticks * unit * 1e-9
        cycles = len(rises)
        frames = cycles / arguments.frame_cycles

        signoff = read_signoff(arguments.signoff, cell, trace.instances) if arguments.signoff else None
    except CheckError as error:
        print(f"FAIL sram energy: {error}")
        return 1

    print(f"{cell.name}: Liberty {arguments.liberty}")
    print(f"window {from_ns:.3f} to {to_ns:.3f} ns: {cycles} rising edges of {clock} ({period_ns:.4f} ns), "
          f"{frames:.2f} frames of {arguments.frame_cycles} cycles, {len(trace.instances)} macros")

    # Each macro, then all together
    pins = len(cell.inputs)
    rows = []
    everything = defaultdict(lambda: [0, 0.0])
    for instance in sorted(range(len(trace.instances)), key=lambda index: natural(trace.instances[index])):
        name = trace.instances[instance]
        base = instance * pins
        for key, (edges, energy) in count.edges[instance].items():
            everything[key][0] += edges
            everything[key][1] += energy
        everything["inputs"][0] += count.input_toggles[instance]
        everything["inputs"][1] += count.input_energy[instance]
        clock_energy, input_energy = print_states(name, count.edges[instance], count.input_toggles[instance],
                                                  count.input_energy[instance], frames, seconds)
        activity = {pin: (count.toggles[base + index] / seconds, count.high[base + index] / window_ticks)
                    for index, pin in enumerate(cell.inputs)}
        row = {"name": name, "clock": clock_energy / seconds, "inputs": input_energy / seconds,
               "joint": (clock_energy + input_energy) / seconds, "product": product_power(cell, activity)}
        if signoff:
            row["signoff"] = signoff.macros[name]
            if signoff.activity:
                row["emulated"] = product_power(cell, signoff.activity[name])
        rows.append(row)
    inputs = everything.pop("inputs")
    print_states(f"all {len(rows)} macros", everything, inputs[0], inputs[1], frames, seconds)
    totals = {key: sum(row[key] for row in rows) for key in rows[0] if key != "name"}

    # Summary
    print()
    columns = [("joint", "joint mW"), ("product", "product mW")]
    if signoff:
        columns.append(("signoff", "sign-off mW"))
        if signoff.activity:
            columns.append(("emulated", "sign-off pins mW"))
    print(f"{'instance':<40}" + "".join(f"{title:>18}" for _, title in columns))
    for row in rows + [dict(totals, name=f"all {len(rows)}")]:
        print(f"{row['name']:<40}" + "".join(f"{row[key] * 1e3:>18.4f}" for key, _ in columns))
    print()
    print(f"joint state: clock pins {totals['clock'] * 1e3:.3f} mW, input pins {totals['inputs'] * 1e3:.3f} mW, "
          f"{totals['joint'] / totals['product']:.2f} times the product of probabilities")
    print("  joint mW: each clock edge at the energy of the state its pins stand in, each input toggle at the energy")
    print("    of the state after it")
    print("  product mW: the trace's pin probabilities taken as independent, as a per-pin tool takes them")
    if not signoff:
        print("PASS sram energy")
        return 0

    print("  sign-off mW: internal_w of power/instances.tsv")
    if signoff.activity:
        print("  sign-off pins mW: the product of probabilities from the sign-off's own pin activity")
    worst = max(abs(row["product"] / row["signoff"] - 1.0) for row in rows)
    print(f"product of probabilities against the sign-off: at most {worst * 100:.4f}% apart per macro")
    print()
    total = signoff.total
    stated = f", power_mw {signoff.figure:.3f}" if signoff.figure is not None else ""
    print(f"sign-off total {total * 1e3:.3f} mW from instances.tsv{stated}; "
          f"its {cell.name} internal power {totals['signoff'] * 1e3:.3f} mW")
    corrected = total - totals["signoff"] + totals["joint"]
    print(f"with the SRAMs by joint state: {total * 1e3:.3f} - {totals['signoff'] * 1e3:.3f} + "
          f"{totals['joint'] * 1e3:.3f} = {corrected * 1e3:.3f} mW")
    if worst > SIGNOFF_TOLERANCE:
        print(f"FAIL sram energy: the trace's product of probabilities is up to {worst * 100:.1f}% from the "
              f"sign-off's figures, more than {SIGNOFF_TOLERANCE * 100:.0f}%: the trace is not the sign-off's workload")
        return 1
    print("PASS sram energy")
    return 0


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def print_states(name, by_state, toggles, input_energy, frames, seconds):
    """Clock edges by state with their energy, then the input toggles; the clock and input energy in joules."""
    print()
    print(name)
    print(f"  {'edge':<16}{'state':<44}{'edges':>8}{'pJ each':>10}{'pJ/frame':>10}{'mW':>9}")
    clock_energy = 0.0
    falls = 0
    for (pin, edge, label), (edges, energy) in sorted(by_state.items()):
        if edge == "fall" and energy == 0.0:
            falls += edges
            continue
        each = energy / edges * 1e12 if edges else 0.0
        print(f"  {pin + ' ' + edge:<16}{label:<44}{edges:>8}{each:>10.4f}{energy / frames * 1e12:>10.2f}"
              f"{energy / seconds * 1e3:>9.4f}")
        clock_energy += energy
    print(f"  {'clock falls':<16}{'no energy in any state':<44}{falls:>8}{0.0:>10.4f}{0.0:>10.2f}{0.0:>9.4f}")
    print(f"  {'input pins':<16}{'toggles, by the state after each':<44}{toggles:>8}{'':>10}"
          f"{input_energy / frames * 1e12:>10.2f}{input_energy / seconds * 1e3:>9.4f}")
    joint = clock_energy + input_energy
    print(f"  {'joint state':<68}{'':>10}{joint / frames * 1e12:>10.2f}{joint / seconds * 1e3:>9.4f}")
    return clock_energy, input_energy


if __name__ == "__main__":
    sys.exit(main())
