#!/usr/bin/env python3
"""Scan chains of a netlist: trace them, write the bench's plusargs, or damage one."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CHAIN_CLOCKS = ("clk", "ring_clk")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)


def net_name(tokens, position):
    """One net expression from position on: a name, a bit of a bus, a constant or a concatenation."""
    token = tokens[position]
    if token == "{":
        names = []
        position += 1
        while tokens[position] != "}":
            name, position = net_name(tokens, position)
            names.append(name)
            if tokens[position] == ",":
                position += 1
        return names, position + 1
    if token == ")":
        return None, position
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] != "]":
            raise NetlistError(f"part select {name}[{tokens[position + 1]}:...] in a connection")
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def parse(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+(\w+)", text)
    if not match:
        raise NetlistError(f"{path}: no module")
    body_start = text.index(";", match.end()) + 1
    body_end = text.rfind("endmodule")
    if body_end < 0:
        raise NetlistError(f"{path}: no endmodule")

    ports = {}
    instances = []
    offset = body_start
    for statement in text[body_start:body_end].split(";"):
        start = offset
        offset += len(statement) + 1
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            names = tokens[1:]
            if names[0] == "[":
                width = int(names[1]) - int(names[3]) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name] = (keyword, width)
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            target, position = net_name(tokens, 1)
            if tokens[position] != "=":
                raise NetlistError(f"{path}: assign not understood: {statement.strip()[:80]}")
            source, position = net_name(tokens, position + 1)
            if position != len(tokens) or isinstance(target, list) or isinstance(source, list):
                raise NetlistError(f"{path}: only single-net assigns are traced: {statement.strip()[:80]}")
            instances.append(Instance("assign", f"assign {target}", {"A": source, "X": target}, start, offset - 1))
            continue
        if len(tokens) < 4 or tokens[2] != "(":
            raise NetlistError(f"{path}: statement not understood: {statement.strip()[:80]}")
        pins = {}
        position = 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"{path}: connection not understood in {tokens[1]}")
            pin = tokens[position + 1]
            net, position = net_name(tokens, position + 3)
            if tokens[position] != ")":
                raise NetlistError(f"{path}: connection of {tokens[1]}.{pin} not understood")
            pins[pin] = net
            position += 1
        instances.append(Instance(tokens[0], tokens[1], pins, start, offset - 1))
    return ports, instances


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports, self.instances = parse(path)
        self.by_name = {instance.name: instance for instance in self.instances}
        self.driver = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if pin not in OUTPUT_PINS or net is None:
                    continue
                for bit in net if isinstance(net, list) else [net]:
                    if bit in self.driver:
                        raise NetlistError(f"net {bit} has two drivers")
                    self.driver[bit] = (instance, pin)

    def trace_back(self, net, through_gates=False):
        """Follows buffers and inverters (and clock gates if asked) back from a net to a flop, port or
        other cell. Returns the net reached, its driver (None for a port) and whether it is inverted."""
        inverted = False
        seen = set()
        while net in self.driver:
            if net in seen:
                raise NetlistError(f"loop of buffers at {net}")
            seen.add(net)
            instance, pin = self.driver[net]
            if BUFFER.match(instance.cell) or instance.cell == "assign":
                net = instance.pins["A"]
            elif INVERTER.match(instance.cell):
                net = instance.pins["A"]
                inverted = not inverted
            elif through_gates and CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"]
            else:
                return net, instance, inverted
        return net, None, inverted


def trace_chains(netlist):
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise NetlistError("the netlist has no scan_in or scan_out port")
    count = netlist.ports["scan_in"][1]
    if netlist.ports["scan_out"][1] != count:
        raise NetlistError("scan_in and scan_out differ in width")

    flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.cell)]
    if not flops:
        raise NetlistError("no scan flops")

    # Predecessor of every scan flop
    previous = {}
    starts = {}
    for flop in flops:
        net, driver, inverted = netlist.trace_back(flop.pins.get("SCD"))
        if driver is None:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net or "")
            if not match:
                raise NetlistError(f"{flop.name}: SCD comes from {net}, not from scan_in")
            chain = int(match.group(1))
            if chain in starts:
                raise NetlistError(f"scan_in[{chain}] feeds {starts[chain][0].name} and {flop.name}")
            starts[chain] = (flop, inverted)
        elif SCAN_FLOP.match(driver.cell) and netlist.driver[net][1] == "Q":
            previous[flop.name] = (driver, inverted)
        else:
            raise NetlistError(f"{flop.name}: SCD comes from {driver.cell} {driver.name}")

        sce, driver, inverted = netlist.trace_back(flop.pins.get("SCE"))
        if driver is not None or sce != "scan_en" or inverted:
            raise NetlistError(f"{flop.name}: SCE comes from {sce}, not straight from scan_en")

    # Chains from scan_out back to scan_in
    chains = []
    on_chain = {}
    for chain in range(count):
        net, driver, inverted = netlist.trace_back(f"scan_out[{chain}]")
        if driver is None or not SCAN_FLOP.match(driver.cell):
            raise NetlistError(f"scan_out[{chain}] is not driven by a scan flop (reached {net})")
        members = []
        flop = driver
        while True:
            if flop.name in on_chain:
                raise NetlistError(f"{flop.name} is on chains {on_chain[flop.name]} and {chain}")
            on_chain[flop.name] = chain
            members.append(flop)
            if flop.name in previous:
                flop, step_inverted = previous[flop.name]
                inverted ^= step_inverted
                continue
            if chain not in starts or starts[chain][0] is not flop:
                raise NetlistError(f"chain {chain} ends at {flop.name}, which scan_in[{chain}] does not feed")
            inverted ^= starts[chain][1]
            break
        members.reverse()

        clocks = set()
        for flop in members:
            clock, driver, clock_inverted = netlist.trace_back(flop.pins.get("CLK"), through_gates=True)
            if driver is not None or clock_inverted:
                raise NetlistError(f"{flop.name}: clock comes from {clock}, inverted {clock_inverted}")
            clocks.add(clock)
        if len(clocks) != 1 or next(iter(clocks)) not in CHAIN_CLOCKS:
            raise NetlistError(f"chain {chain} is clocked by {sorted(clocks)}")
        chains.append({"index": chain, "clock": clocks.pop(), "members": members, "inverted": inverted})

    stray = [flop.name for flop in flops if flop.name not in on_chain]
    if stray:
        raise NetlistError(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    return chains


def check_report(chains, path):
    """Holds the traced chains to the layout's chain report: clock, length, first and last flop.
    Lines that do not start with "chain" are summaries and are passed over."""
    pattern = re.compile(r"chain (\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)")
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("chain "):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise NetlistError(f"{path}: line not understood: {line.strip()}")
            rows[int(match.group(1))] = match.groups()[1:]
    if sorted(rows) != [chain["index"] for chain in chains]:
        raise NetlistError(f"{path} lists chains {sorted(rows)}")
    for chain in chains:
        clock, length, first, last = rows[chain["index"]]
        traced = (chain["clock"], str(len(chain["members"])),
                  chain["members"][0].name.lstrip("\\"), chain["members"][-1].name.lstrip("\\"))
        if traced != (clock, length, first.replace("\\", ""), last.replace("\\", "")):
            raise NetlistError(f"chain {chain['index']}: traced {traced}, the report has {(clock, length, first, last)}")


def write_plusargs(chains, path):
    with open(path, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for chain in chains:
            index = chain["index"]
            handle.write(f"+chain_length_{index}={len(chain['members'])}\n")
            handle.write(f"+chain_clock_{index}={CHAIN_CLOCKS.index(chain['clock'])}\n")
            handle.write(f"+chain_inverted_{index}={int(chain['inverted'])}\n")


def damage(netlist, chains, chain_index, position, path):
    """Moves the SCD of the flop at position of a chain to the net that feeds its predecessor's SCD,
    so the chain skips one flop and is one shorter."""
    members = chains[chain_index]["members"]
    if not 2 <= position < len(members):
        raise NetlistError(f"position {position} is not inside chain {chain_index}")
    flop = members[position]
    skipped = members[position - 1]
    old = flop.pins["SCD"]
    new = skipped.pins["SCD"]
    with open(netlist.path) as handle:
        text = handle.read()
    statement = text[flop.start:flop.end]
    pattern = re.compile(r"\.SCD\(\s*" + re.escape(old) + r"\s*\)")
    if len(pattern.findall(statement)) != 1:
        raise NetlistError(f"{flop.name}: SCD connection not found once")
    replacement = f".SCD({new}{' ' if new.startswith(chr(92)) else ''})"
    statement = pattern.sub(lambda m: replacement, statement)
    with open(path, "w") as handle:
        handle.write(text[:flop.start] + statement + text[flop.end:])
    print(f"chain {chain_index}: {flop.name} SCD moved from {old} to {new}, "
          f"which skips {skipped.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the chains as the scan bench's plusargs")
    parser.add_argument("--report", help="hold the chains to the layout's chain report")
    parser.add_argument("--damage", metavar="COPY", help="write a copy with one chain shortened")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=400)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        chains = trace_chains(netlist)
        for chain in chains:
            print(f"chain {chain['index']}  {chain['clock']:<8} {len(chain['members']):5d} flops  "
                  f"{'inverted' if chain['inverted'] else 'in phase'}  first {chain['members'][0].name}  "
                  f"last {chain['members'][-1].name}")
        if args.report:
            check_report(chains, args.report)
            print(f"the chains agree with {args.report}")
        if args.plusargs:
            write_plusargs(chains, args.plusargs)
        if args.damage:
            damage(netlist, chains, args.chain, args.position, args.damage)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
