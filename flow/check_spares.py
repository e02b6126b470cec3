#!/usr/bin/env python3
"""Spare and version cells of a layout against the spare table."""

import argparse
import math
import re
import sys
from collections import defaultdict

OUTPUTS = {"Q", "X", "Y", "GCLK", "L_LO", "L_HI"}
# Inputs that a spare's tie must hold, by master
TIED_INPUTS = {
    "sg13g2_inv_1": ["A"], "sg13g2_buf_1": ["A"], "sg13g2_nand2_1": ["A", "B"], "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"], "sg13g2_o21ai_1": ["A1", "A2", "B1"], "sg13g2_xor2_1": ["A", "B"],
    "sg13g2_mux2_1": ["A0", "A1", "S"], "sg13g2_sdfrbpq_1": ["D"],
}
SUPPLIES = {"VDD", "VSS"}
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
FANOUT_LIMIT = 8
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
UNPLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


class CheckError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, expected 7")
            kind, group, name, master, x, y, orient = fields
            if kind not in ("cluster", "bank", "version"):
                raise CheckError(f"{path}:{number}: unknown kind {kind}")
            rows.append({"kind": kind, "group": int(group), "name": name, "master": master,
                         "x": float(x), "y": float(y), "orient": orient})
    if not rows:
        raise CheckError(f"{path}: no spare cells")
    return rows


def read_def(path):
    """Components as name -> (master, x_um, y_um, orient), and nets as name -> [(inst, pin)]."""
    components = {}
    nets = {}
    units = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if re.match(r"^COMPONENTS \d+", line):
                section = "components"
                continue
            if re.match(r"^NETS \d+", line):
                section = "nets"
                continue
            if re.match(r"^END (COMPONENTS|NETS)", line):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient, status)
                else:
                    match = UNPLACED.match(line)
                    if not match:
                        raise CheckError(f"{path}: unread component line: {line.strip()}")
                    components[match.group(1)] = (match.group(2), None, None, None, None)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    stripped = stripped[len(current) + 2:]
                if current is not None and not stripped.startswith("+") and "ROUTED" not in stripped \
                        and "NEW " not in stripped:
                    for inst, pin in CONNECTION.findall(stripped):
                        if inst == "PIN" or inst in components:
                            nets[current].append((inst, pin))
                if stripped.endswith(";"):
                    current = None
    if units is None or not components or not nets:
        raise CheckError(f"{path}: no units, components or nets")
    return components, nets


class Checks:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def verdict(self, name, problems):
        if not problems:
            print(f"PASS {name}")
            self.passed += 1
            return
        print(f"FAIL {name}")
        for problem in problems[:10]:
            print(f"     {problem}")
        if len(problems) > 10:
            print(f"     and {len(problems) - 10} more")
        self.failed.append(name)


def table_check(table, components):
    problems = []
    counts = defaultdict(set)
    for row in table:
        counts[row["kind"]].add(row["group"])
        found = components.get(row["name"])
        if found is None:
            problems.append(f"{row['kind']} {row['group']}: {row['name']} is missing")
            continue
        master, x, y, orient, status = found
        if master != row["master"]:
            problems.append(f"{row['name']} is {master}, planned {row['master']}")
        if status != "FIXED":
            problems.append(f"{row['name']} is {status}, not fixed")
        if x is None or abs(x - row["x"]) > 0.005 or abs(y - row["y"]) > 0.005 or orient != row["orient"]:
            problems.append(f"{row['name']} at ({x}, {y}) {orient}, planned ({row['x']:.2f}, {row['y']:.2f}) "
                            f"{row['orient']}")
    planned = {row["name"] for row in table}
    for name in components:
        if name.startswith("spare_") and name not in planned:
            problems.append(f"{name} is not in the spare table")
    return problems, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--routed", action="store_true", help="also the connections of the routed layout")
    parser.add_argument("--capture", default=r"u_tap_controller.dr_shift\[{bit}\]",
                        help="name start of the IDCODE capture register of a bit")
    parser.add_argument("--capture-reach", type=float, default=15.0,
                        help="most distance in um from a version pair to the logic that reads it")
    parser.add_argument("--used", help="file of spare gates that a metal-only change took into use, a name a line")
    args = parser.parse_args()
    try:
        table = read_table(args.table)
        components, nets = read_def(args.def_file)
        used = read_used(args.used, table) if args.used else set()
    except (OSError, ValueError, CheckError) as error:
        print(f"check_spares: {error}", file=sys.stderr)
        return 2

    checks = Checks()
    problems, counts = table_check(table, components)
    cells = defaultdict(int)
    for row in table:
        cells[row["kind"]] += 1
    print(f"     {len(counts['cluster'])} clusters of {cells['cluster']} cells, {len(counts['bank'])} banks of "
          f"{cells['bank']} cells, {len(counts['version'])} version pairs of {cells['version']} cells")
    checks.verdict("spare and version cells as planned", problems)

    if used:
        print(f"     {len(used)} spare gates in use:")
        for row in table:
            if row["name"] in used:
                print(f"     used {row['kind']} {row['group']} {row['name']} {row['master']} "
                      f"({row['x']:.2f}, {row['y']:.2f})")
    if args.routed:
        routed_checks(checks, table, components, nets, args, used)

    print(f"check_spares: {checks.passed} passed, {len(checks.failed)} failed")
    return 1 if checks.failed else 0


def read_used(path, table):
    """Names of the spare gates in use; each must be a gate of a cluster in the table."""
    gates = {row["name"] for row in table if row["kind"] == "cluster" and row["master"] in TIED_INPUTS}
    used = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            name = line.strip()
            if not name:
                continue
            if name not in gates:
                raise CheckError(f"{path}:{number}: {name} is not a spare gate of the table")
            used.add(name)
    if not used:
        raise CheckError(f"{path}: no spare gate named")
    return used


def routed_checks(checks, table, components, nets, args, used=frozenset()):
    pins = {}
    inst_pins = defaultdict(list)
    loads = defaultdict(list)
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
            inst_pins[inst].append(pin)
            if inst != "PIN" and pin in OUTPUTS:
                drivers[net] = (inst, pin)
            elif inst != "PIN" and pin not in SUPPLIES:
                loads[net].append((inst, pin))
    members = defaultdict(list)
    for row in table:
        members[(row["kind"], row["group"])].append(row["name"])

    def driver_of(inst, pin):
        net = pins.get((inst, pin))
        if net is None:
            return None, None
        return net, drivers.get(net)

    # Inputs on their own ties, ties within the fanout limit, outputs open
    tied = []
    open_outputs = []
    for (kind, group), names in members.items():
        if kind == "version":
            continue
        own = set(names)
        for name in names:
            master = components[name][0]
            if master in TIE_OUTPUTS:
                net = pins.get((name, TIE_OUTPUTS[master]))
                if net is None or not loads[net]:
                    # A change that takes a cluster's gates may leave its ties idle
                    if not own & used:
                        tied.append(f"{name} drives nothing")
                    continue
                if len(loads[net]) > FANOUT_LIMIT:
                    tied.append(f"{name} drives {len(loads[net])} pins")
                for inst, pin in loads[net]:
                    if inst not in own:
                        tied.append(f"{name} drives {inst}/{pin} outside its {kind}")
                if any(inst == "PIN" for inst, _ in nets[net]):
                    tied.append(f"{name} reaches a port")
        for name in names:
            master = components[name][0]
            if kind == "cluster" and master not in TIE_OUTPUTS:
                if name in used:
                    continue
                if master not in TIED_INPUTS:
                    tied.append(f"{name} is a {master}, which no cluster holds")
                    continue
                for pin in TIED_INPUTS[master]:
                    net, driver = driver_of(name, pin)
                    if driver is None or driver[0] not in own or components[driver[0]][0] not in TIE_OUTPUTS:
                        tied.append(f"{name}/{pin} is on {net}, not a tie of its cluster")
                for pin in ("Y", "X"):
                    net = pins.get((name, pin))
                    if net is not None and loads[net]:
                        open_outputs.append(f"{name}/{pin} drives {len(loads[net])} pins")
            if kind == "bank" and master == "sg13g2_sdfrbpq_1":
                net, driver = driver_of(name, "D")
                if driver is None or driver[0] not in own or components[driver[0]][0] not in TIE_OUTPUTS:
                    tied.append(f"{name}/D is on {net}, not a tie of its bank")
    checks.verdict("spare inputs on their own ties", tied)
    checks.verdict("spare outputs open", open_outputs)

    # Banks: clock from their own gate on a clock leaf, reset and scan
    # enable from their trees, on the scan chains
    bank_problems = []
    for (kind, group), names in members.items():
        if kind != "bank":
            continue
        gates = [name for name in names if components[name][0] == "sg13g2_slgcp_1"]
        flops = [name for name in names if components[name][0] == "sg13g2_sdfrbpq_1"]
        if len(gates) != 1 or not flops:
            bank_problems.append(f"bank {group}: {len(gates)} gates and {len(flops)} flops")
            continue
        gate = gates[0]
        net, driver = driver_of(gate, "CLK")
        if driver is None or not driver[0].startswith("clkbuf_"):
            bank_problems.append(f"{gate}/CLK is on {net}, driven by {driver}, not a clock tree leaf")
        elif len(loads[net]) > FANOUT_LIMIT:
            bank_problems.append(f"{gate}/CLK is on a leaf of {len(loads[net])} loads")
        # The tree builder may give the gated net buffers of its own
        sinks = []
        pending = [pins.get((gate, "GCLK"))]
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for inst, pin in loads[net]:
                if inst.startswith("clkbuf_") and pin == "A":
                    pending.append(pins.get((inst, "X")))
                else:
                    sinks.append(inst)
        if sorted(sinks) != sorted(flops):
            bank_problems.append(f"{gate}/GCLK reaches {len(sinks)} sinks, not exactly its bank's {len(flops)} flops")
        # Enable and test input both on scan_en's tree, so that the gate
        # opens in shift alone and the timer follows it there
        for pin in ("GATE", "SCE"):
            net, driver = driver_of(gate, pin)
            if driver is None or not driver[0].startswith("scan_enable_buffer_"):
                bank_problems.append(f"{gate}/{pin} is on {net}, not the scan enable tree")
        for flop in flops:
            for pin, prefix in (("RESET_B", "reset_tree_buffer_"), ("SCE", "scan_enable_buffer_")):
                net, driver = driver_of(flop, pin)
                if driver is None or not driver[0].startswith(prefix):
                    bank_problems.append(f"{flop}/{pin} is on {net}, driven by {driver}")
            net, driver = driver_of(flop, "SCD")
            if driver is None and not (net and any(inst == "PIN" for inst, _ in nets[net])):
                bank_problems.append(f"{flop}/SCD is on no chain")
            out = pins.get((flop, "Q"))
            if out is None or not (loads[out] or any(inst == "PIN" for inst, _ in nets[out])):
                bank_problems.append(f"{flop}/Q leads nowhere, so the flop ends no chain link")
    checks.verdict("banks on clock leaves, trees and chains", bank_problems)

    # Version pairs side by side beside their capture registers, one of
    # each pair read
    version_problems = []
    for (kind, bit), names in sorted(members.items()):
        if kind != "version":
            continue
        if len(names) != 2:
            version_problems.append(f"version bit {bit}: {len(names)} cells")
            continue
        places = [components[name] for name in names]
        if abs(places[0][2] - places[1][2]) > 0.005 or abs(places[0][1] - places[1][1]) > 4.0:
            version_problems.append(f"version bit {bit}: the pair stands apart")
        read = []
        for name in names:
            net = pins.get((name, TIE_OUTPUTS[components[name][0]]))
            if net is not None and loads[net]:
                read.append(name)
        if len(read) != 1:
            version_problems.append(f"version bit {bit}: {len(read)} of the pair read")
        capture = args.capture.format(bit=28 + bit)
        registers = [name for name in components if name.startswith(capture)]
        if len(registers) != 1 or len(read) != 1:
            version_problems.append(f"version bit {bit}: {len(registers)} capture registers")
            continue
        net = pins[(read[0], TIE_OUTPUTS[components[read[0]][0]])]
        readers = [inst for inst, _ in loads[net]]
        distance = min(math.hypot(components[inst][1] - places[0][1], components[inst][2] - places[0][2])
                       for inst in readers)
        _, x, y, _, _ = components[registers[0]]
        print(f"     version bit {bit}: pair at ({places[0][1]:.2f}, {places[0][2]:.2f}) um, {distance:.1f} um "
              f"from its capture logic ({', '.join(readers)}), "
              f"{math.hypot(x - places[0][1], y - places[0][2]):.1f} um from {registers[0]}")
        if distance > args.capture_reach:
            version_problems.append(f"version bit {bit}: {distance:.1f} um from its capture logic")
    checks.verdict("version pairs beside their capture registers", version_problems)


if __name__ == "__main__":
    sys.exit(main())
