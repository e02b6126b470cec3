#!/usr/bin/env python3
"""Functional ECO from two synthesized netlists, as Tcl data for the layout's patch stage."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
REGISTER_CELL = re.compile(r"sg13g2_s?dfr\w+$|sg13g2_dl\w+$")
TIE_CELL = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK"}
RESET_PINS = {"RESET_B"}


class EcoError(Exception):
    pass


class Cell:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins

    @property
    def is_register(self):
        return bool(REGISTER_CELL.match(self.master))

    def outputs(self):
        return {pin: net for pin, net in self.pins.items() if pin.split("[")[0] in OUTPUT_PINS}


class Netlist:
    """A flat structural netlist of library cells, as synthesis writes it."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        if tokens[:1] != ["module"]:
            raise EcoError(f"{self.path}: no module at the start")
        position = tokens.index(";") + 1
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                if word != "wire":
                    self.declare_ports(word, declaration)
                position = end + 1
                continue
            if word == "assign":
                raise EcoError(f"{self.path}: assign statements are not expected in a cell netlist")
            master = word
            name = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] != "(":
                raise EcoError(f"{self.path}: cannot read the instance {name} of {master}")
            pins = {}
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise EcoError(f"{self.path}: cannot read a pin of {name}")
                pin = tokens[position + 1]
                position += 3
                net_tokens = []
                depth = 1
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net_tokens.append(token)
                    position += 1
                position += 1
                if net_tokens[:1] == ["{"]:
                    if net_tokens[-1:] != ["}"]:
                        raise EcoError(f"{self.path}: cannot read the bus on {name}/{pin}")
                    parts = self.split_concatenation(net_tokens[1:-1], f"{name}/{pin}")
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                else:
                    net = self.join_net(net_tokens, f"{name}/{pin}")
                    if net:
                        pins[pin] = net
            position += 1
            if tokens[position] != ";":
                raise EcoError(f"{self.path}: no ';' after the instance {name}")
            position += 1
            if name in self.cells:
                raise EcoError(f"{self.path}: two instances named {name}")
            cell = Cell(master, name, pins)
            self.cells[name] = cell
            for pin, net in pins.items():
                if "'" in net:
                    continue
                if pin in OUTPUT_PINS or pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        raise EcoError(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def join_net(self, tokens, where):
        net = "".join(tokens).lstrip("\\")
        if "{" in net or "," in net:
            raise EcoError(f"{self.path}: cannot read the net '{net}' on {where}")
        if "'" in net:
            if net not in ("1'b0", "1'b1", "1'h0", "1'h1"):
                raise EcoError(f"{self.path}: {where} is tied to '{net}', which we do not expect")
        return net

    def split_concatenation(self, tokens, where):
        parts = []
        current = []
        for token in tokens + [","]:
            if token == ",":
                net = self.join_net(current, where)
                if "'" in net and net not in ("1'b0", "1'b1", "1'h0", "1'h1"):
                    raise EcoError(f"{self.path}: {where} holds the constant '{net}'")
                parts.append(net)
                current = []
            else:
                current.append(token)
        return parts

    def declare_ports(self, direction, declaration):
        width = None
        names = []
        index = 0
        while index < len(declaration):
            token = declaration[index]
            if token == "[":
                high, low = int(declaration[index + 1]), int(declaration[index + 3])
                width = (high, low)
                index += 5
                continue
            if token != ",":
                names.append(token.lstrip("\\"))
            index += 1
        for name in names:
            if width is None:
                self.ports[name] = direction
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if cell.is_register}


def source_name(instance):
    """The RTL name of a register instance: synthesis appends the flop kind after a '$'."""
    return instance.split("$", 1)[0]


def read_patterns(path):
    changed = []
    added = []
    removed = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in ("changed", "added", "removed"):
                raise EcoError(f"{path}:{number}: cannot read '{line}'")
            {"changed": changed, "added": added, "removed": removed}[words[0]].append(words[1])
    return changed, added, removed


def pattern_regex(pattern):
    """A register pattern: '*' is the only wildcard, and brackets are bus indexes."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def matches(name, patterns):
    return any(pattern_regex(pattern).match(name) for pattern in patterns)


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, old, new, changed, added, removed):
        self.old = old
        self.new = new
        self.old_registers = {source_name(name): name for name in old.registers()}
        self.new_registers = {source_name(name): name for name in new.registers()}
        self.changed_patterns = changed
        self.added_patterns = added
        self.removed_patterns = removed
        self.gates = {}
        self.nets = {}
        self.used_patterns = set()

    def classify(self):
        """Registers of the change, each of which a pattern must name."""
        problems = []
        self.added = []
        self.changed = []
        for source, instance in sorted(self.new_registers.items()):
            if source not in self.old_registers:
                if not matches(source, self.added_patterns):
                    problems.append(f"new register {source} is not named as added")
                self.added.append(instance)
            elif matches(source, self.changed_patterns):
                self.changed.append(instance)
            elif matches(source, self.added_patterns):
                problems.append(f"register {source} is named as added but was in the old netlist")
        self.removed = []
        for source, instance in sorted(self.old_registers.items()):
            if source not in self.new_registers:
                if not matches(source, self.removed_patterns):
                    problems.append(f"old register {source} is gone from the new netlist but not named as removed")
                self.removed.append(instance)
        for kind, patterns, names in (("changed", self.changed_patterns, self.changed),
                                      ("added", self.added_patterns, self.added),
                                      ("removed", self.removed_patterns, self.removed)):
            for pattern in patterns:
                if not any(pattern_regex(pattern).match(source_name(name)) for name in names):
                    problems.append(f"the {kind} pattern {pattern} matches no register")
        if problems:
            raise EcoError("; ".join(problems))

    def old_register_of(self, new_instance):
        return self.old_registers.get(source_name(new_instance))

    def anchor(self, net, pin_kinds):
        """Old register pins of the same kind on this net of the new netlist.

        A clock pin takes the first, whose leaf the layout climbs from. A
        reset pin lists them all, and the layout joins the nearest leaf with
        room."""
        found = []
        for cell_name, pin in self.new.loads.get(net, []):
            if pin not in pin_kinds:
                continue
            old = self.old_register_of(cell_name)
            if old is not None and cell_name not in self.changed_set and cell_name not in self.added_set:
                found.append(old)
        if not found:
            return None
        (pin,) = pin_kinds
        if pin in RESET_PINS:
            return ["anchors", pin] + sorted(found)
        return ["anchor", found[0], pin]

    def reference(self, net, trail):
        """What an input net of the cone is in the old design, tracing the new netlist's gates."""
        if net in self.nets:
            return self.nets[net]
        if "'" in net:
            reference = ["tie", net[-1]]
            self.nets[net] = reference
            return reference
        if net in self.new.ports:
            if self.new.ports[net] != "input":
                raise EcoError(f"{trail}: the cone reads the output port {net}")
            reference = ["port", net]
        elif net not in self.new.driver:
            raise EcoError(f"{trail}: {net} has no driver in the new netlist")
        else:
            cell_name, pin = self.new.driver[net]
            cell = self.new.cells[cell_name]
            if cell.master in TIE_CELL:
                reference = ["tie", str(TIE_CELL[cell.master])]
            elif cell.master == MACRO:
                if cell_name not in self.old.cells:
                    raise EcoError(f"{trail}: macro {cell_name} is not in the old netlist")
                reference = ["macro", cell_name, pin]
            elif cell.is_register:
                old = self.old_register_of(cell_name)
                if old is not None and cell_name not in self.added_set:
                    reference = ["register", old, pin]
                else:
                    reference = ["new", net]
            else:
                reference = ["new", net]
                self.nets[net] = reference
                self.gates[cell_name] = cell
                for input_pin, input_net in sorted(cell.pins.items()):
                    if input_pin not in OUTPUT_PINS:
                        self.reference(input_net, f"{trail} <- {cell_name}/{input_pin}")
                return reference
        self.nets[net] = reference
        return reference

    def build(self):
        self.classify()
        self.changed_set = set(self.changed)
        self.added_set = set(self.added)
        self.pins = []
        for instance in self.added + self.changed:
            cell = self.new.cells[instance]
            target = instance if instance in self.added_set else self.old_register_of(instance)
            for pin, net in sorted(cell.pins.items()):
                if pin in OUTPUT_PINS:
                    if instance in self.added_set:
                        self.nets.setdefault(net, ["new", net])
                    continue
                if pin in CLOCK_PINS | RESET_PINS:
                    driver = self.new.driver.get(net)
                    if "'" in net:
                        reference = ["tie", net[-1]]
                    elif driver and self.new.cells[driver[0]].master in TIE_CELL:
                        reference = ["tie", str(TIE_CELL[self.new.cells[driver[0]].master])]
                    else:
                        reference = self.anchor(net, {pin})
                    if reference is None:
                        raise EcoError(f"{instance}/{pin}: no old register shares its net {net}")
                    if instance in self.changed_set:
                        old_cell = self.old.cells[target]
                        if pin not in old_cell.pins:
                            raise EcoError(f"{target}/{pin} is not connected in the old netlist")
                        continue
                    self.pins.append((target, pin, reference))
                    continue
                reference = self.reference(net, f"{instance}/{pin}")
                self.pins.append((target, pin, reference))
        for instance in self.added:
            for pin, net in self.new.cells[instance].pins.items():
                if pin in OUTPUT_PINS:
                    self.nets[net] = ["new", net]

    def write(self, stream):
        stream.write("# Generated by flow/eco_cones.py from\n")
        stream.write(f"#   old {self.old.path}\n#   new {self.new.path}\n")
        stream.write("# Do not edit: make rewrites it when either netlist changes.\n\n")
        stream.write("set eco_added_registers {\n")
        for instance in self.added:
            cell = self.new.cells[instance]
            outputs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell.outputs().items()))
            stream.write(f"  {{{tcl_word(instance)} {cell.master} {{{outputs}}}}}\n")
        stream.write("}\n\nset eco_changed_registers {\n")
        for instance in self.changed:
            stream.write(f"  {tcl_word(self.old_register_of(instance))}\n")
        stream.write("}\n\nset eco_removed_registers {\n")
        for instance in self.removed:
            stream.write(f"  {tcl_word(instance)}\n")
        stream.write("}\n\n# Gates: name, cell, output pin and net, then input pins and their references\n")
        stream.write("set eco_gates {\n")
        for name, cell in sorted(self.gates.items()):
            outputs = cell.outputs()
            if len(outputs) != 1:
                raise EcoError(f"gate {name} of {cell.master} has {len(outputs)} outputs")
            (out_pin, out_net), = outputs.items()
            inputs = " ".join(f"{pin} {{{' '.join(tcl_word(w) for w in self.nets[net])}}}"
                              for pin, net in sorted(cell.pins.items()) if pin not in OUTPUT_PINS)
            stream.write(f"  {{{tcl_word(name)} {cell.master} {out_pin} {tcl_word(out_net)} {{{inputs}}}}}\n")
        stream.write("}\n\n# Register pins to connect: register, pin, reference\n")
        stream.write("set eco_pins {\n")
        for target, pin, reference in self.pins:
            stream.write(f"  {{{tcl_word(target)} {pin} {{{' '.join(tcl_word(w) for w in reference)}}}}}\n")
        stream.write("}\n")

    def summary(self):
        kinds = defaultdict(int)
        for reference in self.nets.values():
            kinds[reference[0]] += 1
        return (f"{len(self.added)} registers added, {len(self.changed)} changed, {len(self.removed)} removed; "
                f"{len(self.gates)} gates in their cones; cone inputs: "
                + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--registers", required=True, help="file of 'changed|added|removed PATTERN' lines")
    parser.add_argument("--out", required=True, help="Tcl data for the patch stage")
    args = parser.parse_args()
    try:
        old = Netlist(args.old)
        new = Netlist(args.new)
        changed, added, removed = read_patterns(args.registers)
        patch = Patch(old, new, changed, added, removed)
        patch.build()
        with open(args.out, "w") as stream:
            patch.write(stream)
    except (EcoError, OSError, ValueError, IndexError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    print(f"eco_cones: {patch.summary()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
