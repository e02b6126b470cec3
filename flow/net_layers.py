#!/usr/bin/env python3
"""Layers of the routed wires of named nets in a DEF, and of the DEF's other nets whose wires differ from a start DEF."""

import argparse
import re
import sys
from collections import Counter

LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")


def net_wires(path):
    wires = {}
    section = False
    name = None
    with open(path) as stream:
        for line in stream:
            if re.match(r"^NETS \d+", line):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                wires[name] = []
            if name is not None:
                wires[name].append(stripped)
            if stripped.endswith(";"):
                name = None
    if not wires:
        raise ValueError(f"{path}: no nets")
    return wires


def layers(lines):
    found = Counter()
    for line in lines:
        for layer in LAYER.findall(line):
            found[layer] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True, help="the DEF before the change")
    parser.add_argument("--nets", required=True, help="file of the rerouted nets' names, one a line")
    args = parser.parse_args()
    try:
        after = net_wires(args.def_file)
        before = net_wires(args.start)
        names = [line.strip() for line in open(args.nets) if line.strip()]
    except (OSError, ValueError) as error:
        print(f"net_layers: {error}", file=sys.stderr)
        return 2
    if not names:
        print("net_layers: no rerouted nets named", file=sys.stderr)
        return 2
    named = Counter()
    for name in names:
        if name not in after:
            print(f"net_layers: {name} is not in {args.def_file}", file=sys.stderr)
            return 2
        named.update(layers(after[name]))
    others = [name for name in after if name not in names and after[name] != before.get(name)]
    other_layers = Counter()
    for name in others:
        other_layers.update(layers(after[name]))
    print(f"rerouted nets: {len(names)}, wire segments by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(named.items())))
    print(f"other nets whose wires changed: {len(others)}, their layers: "
          + (", ".join(sorted(other_layers)) if other_layers else "none"))
    for name in sorted(others):
        print(f"  {name}: " + ", ".join(sorted(layers(after[name]))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
