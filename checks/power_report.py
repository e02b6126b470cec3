#!/usr/bin/env python3
"""Static drop, feed currents and the supply vias' share of the routing tracks."""

import argparse
import csv
import math
import struct
import sys
import textwrap
import tomllib
import zlib
from bisect import bisect_left, bisect_right
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from current_density import CheckError, Layout, Technology, solver_figures, supply_voltage
from supply_sources import edge_of

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 10.0
TILE_PIXELS = 3
FEED_REACH_UM = 10.0
WEST_BAND_UM = 150.0
LOG_AGREEMENT = 0.02
TRACK_LAYERS = ("Metal2", "Metal3", "Metal4")

# Colour scale, low to high, after the viridis map
SCALE = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
NO_PIN = (225, 225, 225)
OUTLINE = (0, 0, 0)
MACRO = (120, 120, 120)
FEED = (230, 30, 30)


# RST tables

def table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule]


def heading(title, mark):
    return ["", title, mark * len(title), ""]


def paragraph(text):
    return [""] + textwrap.wrap(text, 96)


# Static drop

def read_drop(path, supply, use):
    """Each cell supply pin's drop below the supply, or its rise above 0 V for a ground net."""
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise CheckError(f"{path}: the header is not the solver's: {header}")
        for line_number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                if not all(map(math.isfinite, (x, y, volts))):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{line_number}: cannot read '{','.join(row)}'")
            names.append(f"{row[0]}/{row[1]}")
            xs.append(x)
            ys.append(y)
            drops.append(supply - volts if use == "POWER" else volts)
    if not drops:
        raise CheckError(f"{path}: no rows")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


# Drop map

def png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\0" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colours(values):
    """Colours of values between 0 and 1."""
    position = numpy.clip(values, 0, 1) * (len(SCALE) - 1)
    low = numpy.minimum(position.astype(int), len(SCALE) - 2)
    part = (position - low)[..., None]
    return (SCALE[low] * (1 - part) + SCALE[low + 1] * part).round().astype(numpy.uint8)


def draw_map(path, layout, xs, ys, drops, feeds, macros):
    """A map of the worst drop in each tile over the die, and the scale's ends in mV."""
    units = layout.units
    die = [value / units for value in layout.die]
    columns = math.ceil((die[2] - die[0]) / TILE_UM)
    rows = math.ceil((die[3] - die[1]) / TILE_UM)
    column = numpy.clip(((xs - die[0]) // TILE_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - die[1]) // TILE_UM).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(worst, (row, column), drops)
    filled = numpy.isfinite(worst)
    low, high = worst[filled].min(), worst[filled].max()
    spread = (high - low) or 1.0

    tiles = numpy.empty((rows, columns, 3), numpy.uint8)
    tiles[:] = NO_PIN
    tiles[filled] = colours((worst[filled] - low) / spread)
    tiles = tiles[::-1].repeat(TILE_PIXELS, axis=0).repeat(TILE_PIXELS, axis=1)

    margin, strip, gap = 12, 16, 14
    height, width = tiles.shape[:2]
    image = numpy.full((height + 2 * margin, width + 2 * margin + gap + strip, 3), 255, numpy.uint8)
    image[margin:margin + height, margin:margin + width] = tiles
    scale = PixelScale(die, margin, height, TILE_PIXELS / TILE_UM)

    for box in macros:
        scale.frame(image, [value / units for value in box], MACRO)
    scale.frame(image, die, OUTLINE)
    for x, y in feeds:
        px, py = scale.pixel(x, y)
        image[max(py - 5, 0):py + 6, max(px - 5, 0):px + 6] = OUTLINE
        image[max(py - 3, 0):py + 4, max(px - 3, 0):px + 4] = FEED

    # Legend strip, low at the bottom
    left = margin + width + gap
    ramp = colours(numpy.linspace(1, 0, height))
    image[margin:margin + height, left:left + strip] = ramp[:, None, :]
    image[margin - 1, left - 1:left + strip + 1] = OUTLINE
    image[margin + height, left - 1:left + strip + 1] = OUTLINE
    image[margin - 1:margin + height + 1, left - 1] = OUTLINE
    image[margin - 1:margin + height + 1, left + strip] = OUTLINE
    png(path, image)
    return 1e3 * low, 1e3 * high


class PixelScale:
    def __init__(self, die, margin, height, per_um):
        self.die = die
        self.margin = margin
        self.height = height
        self.per_um = per_um

    def pixel(self, x, y):
        px = self.margin + round((x - self.die[0]) * self.per_um)
        py = self.margin + self.height - 1 - round((y - self.die[1]) * self.per_um)
        return px, py

    def frame(self, image, box, colour):
        left, bottom = self.pixel(box[0], box[1])
        right, top = self.pixel(box[2], box[3])
        left, top = max(left, 0), max(top, 0)
        image[top, left:right + 1] = colour
        image[bottom, left:right + 1] = colour
        image[top:bottom + 1, left] = colour
        image[top:bottom + 1, right] = colour


# Feed currents

def read_feed_rows(path, layers, units):
    """The rows of a current file that touch the feed layers, with nodes in database units."""
    rows = []
    count = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise CheckError(f"{path}: the header is not the solver's: {header}")
        for line_number, row in enumerate(reader, start=2):
            count += 1
            if len(row) == 7 and row[0] not in layers and row[3] not in layers:
                continue
            try:
                if len(row) != 7:
                    raise ValueError
                start = (row[0], round(float(row[1]) * units), round(float(row[2]) * units))
                end = (row[3], round(float(row[4]) * units), round(float(row[5]) * units))
                current = abs(float(row[6]))
                if not math.isfinite(current):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{line_number}: cannot read '{','.join(row)}'")
            rows.append((start, end, current))
    if count == 0:
        raise CheckError(f"{path}: no rows")
    return rows


def feed_currents(net, points, rows, layout):
    """The current through each feed point's pin into the grid.

    The solver feeds the nodes near a point, which may be several. No cell
    draws current inside a pin, so we take the current that leaves all nodes
    of the pin holding the point for nodes outside it. A point on no pin
    takes its nearest node.
    """
    units = layout.units
    nodes = defaultdict(set)
    for start, end, _ in rows:
        nodes[start[0]].add(start)
        nodes[end[0]].add(end)
    results = []
    for layer, x, y in points:
        px, py = round(x * units), round(y * units)
        if not nodes[layer]:
            raise CheckError(f"{net}: the current file has no node on {layer}")
        nearest = min(math.hypot(node[1] - px, node[2] - py) for node in nodes[layer]) / units
        if nearest > FEED_REACH_UM:
            raise CheckError(f"{net}: the feed point ({x}, {y}) has no {layer} node within {FEED_REACH_UM:g} um;"
                             f" the nearest lies {nearest:.2f} um off")
        holding = [box for shape_layer, *box in layout.pins[net]
                   if shape_layer == layer and box[0] <= px <= box[2] and box[1] <= py <= box[3]]
        inside = {node for node in nodes[layer]
                  if any(box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3] for box in holding)}
        if not inside:
            inside = {min(nodes[layer], key=lambda node: math.hypot(node[1] - px, node[2] - py))}
        current = sum(amperes for start, end, amperes in rows if (start in inside) != (end in inside))
        results.append((layer, x, y, nearest, len(inside), current))
    return results


# Track share

def merged_length(intervals, low, high):
    """The length of the union of intervals, clipped to low and high."""
    total = 0
    reach = low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def subtract(intervals, holes):
    """Intervals less the union of holes."""
    pieces = []
    for start, end in intervals:
        cuts = sorted((max(a, start), min(b, end)) for a, b in holes if a < end and b > start)
        for a, b in cuts:
            if a > start:
                pieces.append((start, a))
            start = max(start, b)
        if start < end:
            pieces.append((start, end))
    return pieces


def track_share(layout, technology, layer, regions, macros):
    """The share of the layer's preferred-direction tracks that the supply shapes block, per region.

    A track is blocked where its centre line lies within a supply shape
    grown by the layer's minimum spacing.
    """
    direction = technology.directions.get(layer)
    if direction not in ("HORIZONTAL", "VERTICAL"):
        raise CheckError(f"the LEF gives {layer} no preferred direction")
    if layer not in technology.spacings:
        raise CheckError(f"the LEF gives {layer} no spacing")
    axis = "X" if direction == "VERTICAL" else "Y"
    patterns = [pattern for pattern in layout.tracks[layer] if pattern[0] == axis]
    if not patterns:
        raise CheckError(f"the DEF has no {axis} tracks on {layer}")
    spacing = round(technology.spacings[layer] * layout.units)

    # Across is the coordinate that picks a track, along runs with it
    def split(box):
        x1, y1, x2, y2 = box
        return ((x1, x2), (y1, y2)) if axis == "X" else ((y1, y2), (x1, x2))

    positions = sorted({start + index * step for _, start, count, step in patterns for index in range(count)})
    blocked = defaultdict(list)
    shapes = Counter()
    for net in layout.uses:
        for shape_layer, x1, y1, x2, y2, kind in layout.wires[net]:
            if shape_layer != layer:
                continue
            shapes[kind == "pad"] += 1
            (across_low, across_high), (along_low, along_high) = split(
                (x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing))
            for position in track_range(positions, across_low, across_high):
                blocked[position].append((along_low, along_high))
    holes = defaultdict(list)
    for box in macros:
        (across_low, across_high), along = split(box)
        for position in track_range(positions, across_low, across_high):
            holes[position].append(along)

    shares = []
    for box, outside_macros in regions:
        (across_low, across_high), (along_low, along_high) = split(box)
        total = covered = 0
        for position in track_range(positions, across_low, across_high):
            free = [(along_low, along_high)]
            if outside_macros:
                free = subtract(free, holes[position])
            for start, end in free:
                total += end - start
                covered += merged_length(blocked[position], start, end)
        shares.append(covered / total if total else 0.0)
    (across_low, across_high), _ = split(regions[0][0])
    tracks = len(track_range(positions, across_low, across_high))
    return direction.lower(), tracks, shapes, technology.spacings[layer], shares


def track_range(positions, low, high):
    return positions[bisect_left(positions, low):bisect_right(positions, high)]


# Report

def macro_boxes(layout, technology):
    boxes = []
    for tokens in layout.components:
        if len(tokens) < 3:
            continue
        macro = technology.macros.get(tokens[2])
        if macro is None or macro["class"] != "BLOCK":
            continue
        for position, token in enumerate(tokens):
            if token in ("PLACED", "FIXED") and tokens[position - 1] == "+":
                x, y = int(tokens[position + 2]), int(tokens[position + 3])
                width, height = (round(value * layout.units) for value in macro["size"])
                if tokens[position + 5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height))
                break
    return boxes


def feed_points(path):
    with open(path, "rb") as stream:
        try:
            configuration = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{path}: {error}")
    sources = configuration.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise CheckError(f"{path}: no [power] sources")
    try:
        return {net: [(layer, float(x), float(y)) for layer, x, y in rows] for net, rows in sources.items()}
    except (TypeError, ValueError):
        raise CheckError(f"{path}: the sources are not [layer, x, y] triples")


def report(arguments):
    technology = Technology()
    for path in arguments.lef:
        technology.read(path)
    folder = Path(arguments.ir)
    supply, stated_by = supply_voltage(folder)
    figures = solver_figures(folder)
    layout = Layout(arguments.layout, technology)
    nets = sorted(layout.uses)
    points = feed_points(arguments.toml)
    macros = macro_boxes(layout, technology)
    units = layout.units
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = ["Power report", "============", ""]
    lines += textwrap.wrap(f"Layout {arguments.layout}, ir folder {folder}, feed points of {arguments.toml}.",
                           96, break_on_hyphens=False, break_long_words=False)
    lines.append("")
    power = {figures[net]["Total power"] for net in nets if "Total power" in figures.get(net, {})}
    lines += textwrap.wrap(f"Supply {supply:g} V, as the log of {', '.join(stated_by)} states"
                           + (f"; the solver's total power is {1e3 * power.pop():g} mW." if len(power) == 1
                              else "."), 96)

    # Static drop
    lines += heading("Static drop", "-")
    drop_rows, map_rows, drops = [], [], {}
    for net in nets:
        use = layout.uses[net]
        names, xs, ys, values = read_drop(folder / f"{net}.voltage.csv", supply, use)
        drops[net] = (xs, ys, values)
        worst = int(values.argmax())

        # A supply that is not the one the voltages were solved at shows as a
        # worst drop far from the one that the solver's log states.
        stated = figures.get(net, {}).get("Worstcase IR drop")
        if stated is not None and abs(values[worst] - stated) > LOG_AGREEMENT * abs(stated) + 1e-5:
            raise CheckError(f"{net}: the worst drop of {1e3 * values[worst]:.3f} mV at {supply:g} V differs"
                             f" from the {1e3 * stated:.3f} mV that the log states")
        drop_rows.append([net, "drop" if use == "POWER" else "rise", len(values),
                          f"{1e3 * values[worst]:.2f}", "none" if stated is None else f"{1e3 * stated:.2f}",
                          f"{100 * values[worst] / supply:.3f}",
                          f"{1e3 * values.mean():.2f}", f"{100 * values.mean() / supply:.3f}",
                          f"{names[worst]} at ({xs[worst]:.2f}, {ys[worst]:.2f})"])
    lines += table(["Rail", "Kind", "Cell pins", "Worst mV", "Log mV", "Worst %", "Mean mV", "Mean %",
                    "Worst pin"], drop_rows)
    lines += paragraph(f"A ground rail's figure is its rise above 0 V, and the shares are of the {supply:g} V"
                       " supply. Log mV is the worst drop that the solver's log states, to three digits.")

    # Drop maps
    lines += heading("Drop maps", "-")
    for net in nets:
        feeds = [(x, y) for _, x, y in points.get(net, [])]
        xs, ys, values = drops[net]
        low, high = draw_map(out / f"{net}_drop.png", layout, xs, ys, values, feeds, macros)
        side = (f"{net} drop map, {net}_drop.png: tiles of {TILE_UM:g} um over the die, each coloured by its"
                f" worst cell pin from {low:.3f} mV (dark blue, foot of the strip) to {high:.3f} mV (yellow,"
                " head of the strip). Grey tiles hold no cell pin, grey frames are the SRAMs, and red squares"
                " are the feed points.")
        (out / f"{net}_drop.txt").write_text(side + "\n")
        map_rows.append([net, f"{net}_drop.png", f"{low:.3f}", f"{high:.3f}", len(feeds)])
    lines += table(["Rail", "Picture", "Low mV", "High mV", "Feed points"], map_rows)
    lines += paragraph(f"Each {TILE_UM:g} um tile shows the worst cell pin in it, and grey tiles hold none. The"
                       " colour runs from the low value (dark blue) to the high one (yellow), and each"
                       " picture's text file states its ends.")

    # Feed currents
    lines += heading("Current per feed point", "-")
    feed_rows, total_rows = [], []
    for net in nets:
        if net not in points:
            raise CheckError(f"{arguments.toml} gives {net} no feed points")
        layers = {layer for layer, _, _ in points[net]}
        rows = read_feed_rows(folder / f"{net}.current.csv", layers, units)
        results = feed_currents(net, points[net], rows, layout)
        verb = "in" if layout.uses[net] == "POWER" else "out"
        for layer, x, y, nearest, count, current in results:
            edge = edge_of((x * units, y * units, x * units, y * units), layout.die)
            feed_rows.append([net, edge, f"({x:.2f}, {y:.2f})", layer, f"{nearest:.2f}", count, verb,
                              f"{1e3 * current:.2f}"])
        total = sum(result[-1] for result in results)
        stated = figures.get(net, {}).get("Total power")
        if stated is None:
            total_rows.append([net, f"{1e3 * total:.2f}", "not stated", ""])
        else:
            cells = stated / supply
            total_rows.append([net, f"{1e3 * total:.2f}", f"{1e3 * cells:.2f}",
                               f"{100 * (total - cells) / cells:+.2f}"])
    lines += table(["Rail", "Edge", "Point (um)", "Layer", "Node off (um)", "Nodes", "Flow", "mA"], feed_rows)
    lines += paragraph("The nodes are the solver's nodes in the pin that holds the point, and the current is"
                       " that which crosses the pin's edge. Node off is the distance from the point to its"
                       " nearest node.")
    lines.append("")
    lines += table(["Rail", "Feed points mA", "Cells mA", "Difference %"], total_rows)
    lines += paragraph("The cells' current is the solver's total power over the supply, and its log states"
                       " the power to three digits.")

    # Track share
    lines += heading("Routing tracks under the supply vias", "-")
    core = layout.core()
    band = (core[0], core[1], min(core[0] + round(WEST_BAND_UM * units), core[2]), core[3])
    regions = [(core, False), (core, True), (band, False)]
    track_rows = []
    for layer in TRACK_LAYERS:
        direction, tracks, shapes, spacing, shares = track_share(layout, technology, layer, regions, macros)
        track_rows.append([layer, direction, tracks, shapes[True], shapes[False], f"{spacing:g}"]
                          + [f"{100 * share:.2f}" for share in shares])
    lines += table(["Layer", "Direction", "Core tracks", "Via pads", "Other shapes", "Spacing um", "Core %",
                    "Core less SRAMs %", f"West {WEST_BAND_UM:g} um %"], track_rows)
    lines += paragraph("The share is the blocked track length over the track length in the region, on the"
                       " layer's preferred-direction tracks. A track is blocked where its centre line lies"
                       " within a supply shape grown by the layer's minimum spacing. The via pads are those of"
                       " the stacks under the straps and of the SRAM grid, and other shapes are supply wires on"
                       f" the layer. The core is {(core[2] - core[0]) / units:.2f} by"
                       f" {(core[3] - core[1]) / units:.2f} um, and the west band is its {WEST_BAND_UM:g} um"
                       " next to the west edge.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF of the static drop run")
    parser.add_argument("--toml", required=True, help="the sign-off configuration with the feed points")
    parser.add_argument("--out", required=True, help="folder for the report and the pictures")
    parser.add_argument("ir", help="the ir folder of the sign-off run")
    arguments = parser.parse_args()

    try:
        lines = report(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL power report: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    Path(arguments.out, "power_report.rst").write_text(text)
    print(text)
    print(f"PASS power report: {Path(arguments.out, 'power_report.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
