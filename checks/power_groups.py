#!/usr/bin/env python3
"""Power of a sign-off run split into clock gating, register, clock tree, SRAM and logic groups."""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_PCT = 0.5
GROUPS = [
    ("gated registers", "registers behind a clock gate"),
    ("free registers", "registers not behind a clock gate"),
    ("clock tree", "buffers and inverters on clock nets"),
    ("clock gates", "the gating cells"),
    ("SRAMs", "the weight macros"),
    ("other logic", "logic, repair buffers, ties and fill"),
]
OTHER_UNIT = "other"


class CheckError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{'       # group
    r'|(\})'                                       # group end
    r'|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;'  # simple attribute
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.memory = False
        self.clock_gate = False

    def buffer_input(self):
        """The input of a buffer or inverter, or None for any other cell."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", next(iter(self.outputs.values())))
        pin = self.inputs[0]
        return pin if function in (pin, "!" + pin, pin + "'") else None


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            stack.append(group)
            depth = len(stack)
            if group == "cell" and depth == 2:
                cell = cells.setdefault(argument.strip().strip('"'), Cell(argument.strip().strip('"')))
            elif cell and depth == 3 and group in ("pin", "bus", "bundle"):
                pin = {"name": argument.strip().strip('"'), "direction": None, "clock": False, "function": None}
            elif cell and depth == 3 and group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.sequential = True
            elif cell and depth == 3 and group == "memory":
                cell.memory = True
        elif close:
            if not stack:
                raise CheckError(f"{path}: a closing brace without a group")
            group = stack.pop()
            if pin is not None and len(stack) == 2:
                if pin["direction"] == "input":
                    cell.inputs.append(pin["name"])
                    if pin["clock"]:
                        cell.clocks.add(pin["name"])
                elif pin["direction"] == "output":
                    cell.outputs[pin["name"]] = pin["function"] or ""
                pin = None
            elif group == "cell" and len(stack) == 1:
                cell = None
        elif cell is not None:
            value = value.strip().strip('"')
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is not None and len(stack) == 3:
                if key == "direction":
                    pin["direction"] = value
                elif key == "clock":
                    pin["clock"] = value == "true"
                elif key == "function":
                    pin["function"] = value
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups are not closed")
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, word, number, mark in NETLIST_TOKEN.findall(text):
        if escaped:
            yield "name", escaped
        elif word:
            yield "name", word
        elif number:
            yield "number", number
        else:
            yield "mark", mark


def read_netlist(path):
    """Each instance's cell and its single-bit pin connections, by instance name."""
    stream = list(tokens_of(Path(path).read_text()))
    instances = {}
    position = 0
    modules = 0

    def expect(mark):
        nonlocal position
        if stream[position] != ("mark", mark):
            raise CheckError(f"{path}: expected '{mark}' at token {position}, found {stream[position][1]!r}")
        position += 1

    def signal():
        """One net reference; a bit select is kept as part of the name."""
        nonlocal position
        kind, value = stream[position]
        position += 1
        if kind == "number":
            return None
        if kind == "mark" and value == "{":
            parts = []
            while stream[position] != ("mark", "}"):
                parts.append(signal())
                if stream[position] == ("mark", ","):
                    position += 1
            position += 1
            return parts
        if kind != "name":
            raise CheckError(f"{path}: cannot read a net at token {position}: {value!r}")
        if stream[position] == ("mark", "["):
            end = position
            while stream[end] != ("mark", "]"):
                end += 1
            value += "[" + "".join(token for _, token in stream[position + 1:end]) + "]"
            position = end + 1
        return value

    while position < len(stream):
        kind, value = stream[position]
        if value == "module":
            modules += 1
            while stream[position] != ("mark", ";"):
                position += 1
            position += 1
        elif value in ("input", "output", "inout", "wire", "endmodule", "assign"):
            if value == "assign":
                raise CheckError(f"{path}: assign statements are not read")
            if value == "endmodule":
                position += 1
                continue
            while stream[position] != ("mark", ";"):
                position += 1
            position += 1
        elif kind == "name":
            cell = value
            name = stream[position + 1][1]
            position += 2
            expect("(")
            pins = {}
            while stream[position] != ("mark", ")"):
                expect(".")
                pin = stream[position][1]
                position += 1
                expect("(")
                net = None if stream[position] == ("mark", ")") else signal()
                expect(")")
                pins[pin] = net
                if stream[position] == ("mark", ","):
                    position += 1
            position += 1
            expect(";")
            if name in instances:
                raise CheckError(f"{path}: instance {name} stands twice")
            instances[name] = (cell, pins)
        else:
            raise CheckError(f"{path}: cannot read token {position}: {value!r}")
    if modules != 1:
        raise CheckError(f"{path}: {modules} modules; a flat netlist has one")
    return instances


# Unit patterns of the layout settings

def braced(text, start):
    """The text inside the brace at start, and the position after its closing brace."""
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[start + 1:end], end + 1
    raise CheckError("a brace of the unit patterns is not closed")


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            word, position = braced(text, position)
            words.append(word)
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def unit_patterns(path):
    text = Path(path).read_text()
    match = re.search(r"^set unit_patterns \{", text, flags=re.M)
    if not match:
        raise CheckError(f"{path} sets no unit_patterns")
    pairs = tcl_words(braced(text, match.end() - 1)[0])
    if not pairs or len(pairs) % 2:
        raise CheckError(f"{path}: unit_patterns is not a list of names and patterns")
    return [(pairs[index], re.compile(pairs[index + 1])) for index in range(0, len(pairs), 2)]


# Power table and run figures

def read_table(path):
    if not path.is_file():
        raise CheckError(f"no instance table: {path}")
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: the header is not {' '.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                watts = [float(value) for value in row[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError("a value is not finite")
            except ValueError as error:
                raise CheckError(f"{path}: cannot read line {number} ({error})") from None
            if row[0] in rows:
                raise CheckError(f"{path}: instance {row[0]} stands twice")
            rows[row[0]] = (row[1], watts)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def run_figures(run):
    path = run / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
        power = float(figures["power_mw"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path} gives no power_mw ({error})") from None
    return power, figures


# Groups

def classify(instances, cells):
    """The group of each instance, and the count of clock pins under each root of the trees."""
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        raise CheckError(f"cells without a Liberty view: {', '.join(unknown[:5])}")

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in cells[cell].outputs and isinstance(net, str):
                drivers[net] = (name, pin)

    tree = set()
    traced = {}

    def trace(net):
        """Whether a clock gate stands upstream of a clock net, and the tree's root; marks the buffers."""
        path = []
        while net not in traced:
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                found = (False, f"port {net}")
                break
            name, _ = driver
            cell = cells[instances[name][0]]
            if cell.clock_gate:
                upstream = [trace(pins_net) for pin, pins_net in instances[name][1].items()
                            if pin in cell.clocks and isinstance(pins_net, str)]
                found = (True, upstream[0][1] if upstream else f"{name} ({cell.name})")
                break
            through = cell.buffer_input()
            through_net = instances[name][1].get(through) if through else None
            if not isinstance(through_net, str):
                found = (False, f"{name} ({cell.name})")
                break
            tree.add(name)
            net = through_net
        else:
            found = traced[net]
        for seen in path:
            traced[seen] = found
        return found

    groups = {}
    roots = defaultdict(int)
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        found = [trace(pins[pin]) for pin in cell.clocks if isinstance(pins.get(pin), str)]
        for _, root in found:
            roots[root] += 1
        if cell.clock_gate:
            groups[name] = "clock gates"
        elif cell.memory:
            groups[name] = "SRAMs"
        elif cell.sequential:
            if not found:
                raise CheckError(f"register {name} has no clock net")
            groups[name] = "gated registers" if any(gate for gate, _ in found) else "free registers"
    for name in instances:
        if name not in groups:
            groups[name] = "clock tree" if name in tree else "other logic"
    return groups, roots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("--netlist", required=True, help="the final netlist of the layout that the run judged")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--settings", required=True, help="the layout settings with unit_patterns")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        power_mw, figures = run_figures(run)
        table = read_table(run / "power" / "instances.tsv")
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        instances = read_netlist(arguments.netlist)
        units = unit_patterns(arguments.settings)

        for names, problem in (
                ([name for name in table if name not in instances], "of the table are not in the netlist"),
                ([name for name in instances if name not in table], "of the netlist are not in the table"),
                ([name for name, (cell, _) in table.items() if name in instances and instances[name][0] != cell],
                 "have another cell in the netlist")):
            if names:
                raise CheckError(f"instances {problem} ({len(names)}): {', '.join(names[:3])}")

        groups, roots = classify(instances, cells)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL power groups: {error}")
        return 1

    # Sums by group and by unit
    watts = {group: [0.0, 0.0, 0.0, 0.0] for group, _ in GROUPS}
    counts = defaultdict(int)
    unit_registers = defaultdict(lambda: [0, 0, 0.0])
    for name, (_, values) in table.items():
        group = groups[name]
        counts[group] += 1
        for index, value in enumerate(values):
            watts[group][index] += value
        if group.endswith("registers"):
            unit = next((unit for unit, pattern in units if pattern.search(name)), OTHER_UNIT)
            unit_registers[unit][0 if group == "gated registers" else 1] += 1
            unit_registers[unit][2] += values[3]

    total = sum(values[3] for values in watts.values()) * 1e3
    print(f"{run}: power_mw {power_mw:.4f}" + "".join(
        f", {key} {float(figures[key]):.4g}" for key in ("ir_drop_pct", "ir_drop_mv") if key in figures)
          + (f", workload_ns {float(figures['workload_ns']):.0f}" if "workload_ns" in figures else ""))
    print(f"clock pins by root: {', '.join(f'{root} {count}' for root, count in sorted(roots.items()))}")
    print()
    print(f"  {'group':<16} {'instances':>9} {'registers':>9} {'internal':>9} {'switching':>9} {'leakage':>8}"
          f" {'total mW':>9} {'share':>7}  contents")
    for group, contents in GROUPS:
        internal, switching, leakage, group_total = (value * 1e3 for value in watts[group])
        registers = counts[group] if group.endswith("registers") else 0
        print(f"  {group:<16} {counts[group]:>9} {registers:>9} {internal:>9.3f} {switching:>9.3f} {leakage:>8.4f}"
              f" {group_total:>9.3f} {100 * group_total / total:>6.1f}%  {contents}")
    internal, switching, leakage = (sum(values[index] for values in watts.values()) * 1e3 for index in range(3))
    print(f"  {'sum':<16} {len(table):>9} {counts['gated registers'] + counts['free registers']:>9}"
          f" {internal:>9.3f} {switching:>9.3f} {leakage:>8.4f} {total:>9.3f} {100.0:>6.1f}%")

    print()
    print(f"  {'registers by unit':<18} {'gated':>6} {'free':>6} {'mW':>8}")
    for unit in [unit for unit, _ in units] + [OTHER_UNIT]:
        if unit not in unit_registers:
            continue
        gated_count, free_count, unit_watts = unit_registers[unit]
        print(f"  {unit:<18} {gated_count:>6} {free_count:>6} {unit_watts * 1e3:>8.3f}")

    print()
    difference = 100 * (total - power_mw) / power_mw
    print(f"sum {total:.4f} mW against the run's power_mw {power_mw:.4f} mW: {difference:+.3f}%")
    if abs(difference) > TOLERANCE_PCT:
        print(f"FAIL power groups: the sum differs from power_mw by more than {TOLERANCE_PCT}%")
        return 1
    print("PASS power groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
