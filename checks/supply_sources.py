#!/usr/bin/env python3
"""Feed points of the static drop run, one at the centre of each supply pin of the DEF."""

import argparse
import os
import sys
import tomllib
from collections import Counter
from pathlib import Path

from current_density import CheckError, Layout, Technology

BEGIN = "# supply sources: begin"
END = "# supply sources: end"
EDGES = ("north", "south", "east", "west")


def edge_of(box, die):
    """The die edge nearest to a pin shape."""
    x1, y1, x2, y2 = box
    gaps = {"north": die[3] - y2, "south": y1 - die[1], "east": die[2] - x2, "west": x1 - die[0]}
    return min(EDGES, key=lambda edge: gaps[edge])


def pin_points(layout):
    """Each supply net's points, ordered by edge and then along it, with the edge of each."""
    units = layout.units
    points = {}
    for net in sorted(layout.uses):
        if not layout.pins[net]:
            raise CheckError(f"the DEF has no pin of the supply net {net}")
        rows = []
        for layer, x1, y1, x2, y2 in layout.pins[net]:
            edge = edge_of((x1, y1, x2, y2), layout.die)
            x = round((x1 + x2) / 2 / units, 2)
            y = round((y1 + y2) / 2 / units, 2)
            along = x if edge in ("north", "south") else y
            rows.append((EDGES.index(edge), along, layer, x, y, edge))
        points[net] = [(layer, x, y, edge) for _, _, layer, x, y, edge in sorted(rows)]
    return points


def on_net(layout, net, layer, x, y):
    """Whether a point lies in a shape of the net's special wiring or pins on its layer."""
    units = layout.units
    return any(shape[0] == layer and shape[1] <= x * units <= shape[3] and shape[2] <= y * units <= shape[4]
               for shape in layout.wires[net])


def toml_block(points):
    items = {net: [(f'["{layer}", {x!r}, {y!r}],', edge) for layer, x, y, edge in rows]
             for net, rows in points.items()}
    width = max(len(item) for rows in items.values() for item, _ in rows)
    lines = []
    for net, rows in items.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {item:<{width}}  # {edge}" for item, edge in rows)
        lines.append("]")
    return lines


def marker_lines(lines, path):
    begins = [number for number, line in enumerate(lines) if line.lstrip().startswith(BEGIN)]
    ends = [number for number, line in enumerate(lines) if line.lstrip().startswith(END)]
    if len(begins) != 1 or len(ends) != 1:
        raise CheckError(f"{path}: expected one '{BEGIN}' and one '{END}' line,"
                         f" found {len(begins)} and {len(ends)}")
    if ends[0] < begins[0]:
        raise CheckError(f"{path}: the end marker stands before the begin marker")
    return begins[0], ends[0]


def toml_points(path):
    with open(path, "rb") as stream:
        try:
            configuration = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{path}: {error}")
    sources = configuration.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise CheckError(f"{path}: no [power] sources")
    points = {}
    for net, rows in sources.items():
        try:
            points[net] = [(layer, round(float(x), 2), round(float(y), 2)) for layer, x, y in rows]
        except (TypeError, ValueError):
            raise CheckError(f"{path}: the sources of {net} are not [layer, x, y] triples")
    return points


def write(path, points):
    lines = Path(path).read_text().splitlines(keepends=True)
    begin, end = marker_lines(lines, path)
    block = [line + "\n" for line in toml_block(points)]
    text = "".join(lines[:begin + 1] + block + lines[end:])
    temporary = Path(f"{path}.new")
    temporary.write_text(text)
    os.replace(temporary, path)


def compare(path, points, layout):
    """The differences between the TOML's points and the DEF's pins, as lines of text."""
    problems = []
    marker_lines(Path(path).read_text().splitlines(), path)
    stated = toml_points(path)
    for net in sorted(set(points) | set(stated)):
        wanted = Counter((layer, x, y) for layer, x, y, _ in points.get(net, []))
        found = Counter(stated.get(net, []))
        for layer, x, y in sorted((found - wanted).elements()):
            problems.append(f"{net}: ({x}, {y}) on {layer} is no pin centre of the DEF (a stale point)")
        for layer, x, y in sorted((wanted - found).elements()):
            problems.append(f"{net}: the pin centre ({x}, {y}) on {layer} has no point")
        if net not in layout.uses:
            continue
        for layer, x, y in stated.get(net, []):
            if not on_net(layout, net, layer, x, y):
                problems.append(f"{net}: ({x}, {y}) lies on no {layer} shape of the net")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF whose supply pins feed the grid")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="TOML", help="rewrite the points between the markers")
    mode.add_argument("--check", metavar="TOML", help="compare the points with the DEF's pins")
    arguments = parser.parse_args()

    try:
        technology = Technology()
        for path in arguments.lef:
            technology.read(path)
        layout = Layout(arguments.layout, technology)
        points = pin_points(layout)
        for net, rows in points.items():
            for layer, x, y, edge in rows:
                if not on_net(layout, net, layer, x, y):
                    raise CheckError(f"{net}: the pin centre ({x}, {y}) lies on no {layer} shape of the net")
                print(f"{net:<5} {layer:<10} {x:>9.2f} {y:>9.2f}  {edge}")
        if arguments.write:
            write(arguments.write, points)
            problems = compare(arguments.write, points, layout)
            if problems:
                raise CheckError(f"{arguments.write} does not read back: {problems[0]}")
            print(f"\nPASS supply sources: {sum(map(len, points.values()))} points written to {arguments.write}")
            return 0
        problems = compare(arguments.check, points, layout)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL supply sources: {error}")
        return 1

    for problem in problems:
        print(problem)
    if problems:
        print(f"\nFAIL supply sources: {arguments.check} does not match the DEF's pins ({len(problems)} findings)")
        return 1
    print(f"\nPASS supply sources: {arguments.check} holds the DEF's {sum(map(len, points.values()))} pin centres")
    return 0


if __name__ == "__main__":
    sys.exit(main())
