#!/usr/bin/env python3
"""Current density of the supply grid against the electromigration bar."""

import argparse
import csv
import heapq
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

PEAK_SCALE = 1.25
LIMIT_SHARE = 0.35
TILE_UM = 5.0
VIA_REACH_UM = 10.0
WORST_SHOWN = 3
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHAPE_KINDS = {"FOLLOWPIN": "rail", "STRIPE": "strap", "RING": "ring"}


class CheckError(Exception):
    pass


# Token streams

def lef_tokens(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            tokens.extend(re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]))
    return tokens


def def_section(lines, name):
    """The statements of one DEF section, each a list of tokens."""
    inside = False
    statements = []
    current = []
    for line in lines:
        if not inside:
            if line.startswith(name + " ") or line.strip() == name:
                inside = True
            continue
        if line.startswith("END " + name):
            if current:
                raise CheckError(f"{name}: a statement is not closed: {' '.join(current[:8])}")
            return statements
        for token in line.split():
            if token == ";":
                statements.append(current)
                current = []
            elif token.endswith(";") and not token.startswith("("):
                current.append(token[:-1])
                statements.append(current)
                current = []
            else:
                current.append(token)
    if inside:
        raise CheckError(f"the DEF's {name} section has no end")
    return statements


def skip_to(tokens, position, word):
    while tokens[position] != word:
        position += 1
    return position + 1


def is_end(tokens, position, name):
    return tokens[position].upper() == "END" and tokens[position + 1] == name


def skip_to_end(tokens, position, name):
    while not is_end(tokens, position, name):
        position += 1
    return position + 2


# Technology and cell views
# LEF keywords are read in any case, since the kit writes 'Via' and 'ViaRULE'.

class Technology:
    def __init__(self):
        self.order = []
        self.types = {}
        self.dc_limits = {}
        self.directions = {}
        self.spacings = {}
        self.sites = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = lef_tokens(path)
        position = 0
        try:
            while position < len(tokens):
                word = tokens[position].upper()
                if word == "LAYER":
                    position = self.read_layer(tokens, position + 1)
                elif word == "VIA":
                    name = tokens[position + 1]
                    shapes, position = read_lef_shapes(tokens, position + 2)
                    self.vias[name] = via_from_shapes(shapes, self)
                    position = skip_to_end(tokens, position, name)
                elif word == "MACRO":
                    position = self.read_macro(tokens, position + 1)
                elif word == "SITE":
                    position = self.read_site(tokens, position + 1)
                elif word in ("VIARULE", "NONDEFAULTRULE"):
                    position = skip_to_end(tokens, position + 2, tokens[position + 1])
                elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    position = skip_to_end(tokens, position + 1, tokens[position])
                elif word == "END" and tokens[position + 1].upper() == "LIBRARY":
                    break
                else:
                    position = skip_to(tokens, position, ";")
        except (IndexError, ValueError):
            raise CheckError(f"{path}: cannot read the LEF near token {position}")

    def read_layer(self, tokens, position):
        name = tokens[position]
        position += 1
        while not is_end(tokens, position, name):
            word = tokens[position].upper()
            if word == "TYPE":
                self.types[name] = tokens[position + 1].upper()
                if self.types[name] in ("ROUTING", "CUT"):
                    self.order.append(name)
            elif word == "DCCURRENTDENSITY":
                if tokens[position + 1].upper() != "AVERAGE" or tokens[position + 3] != ";":
                    raise CheckError(f"{name}: only a single DCCURRENTDENSITY AVERAGE value is read")
                self.dc_limits[name] = float(tokens[position + 2])
            elif word == "DIRECTION":
                self.directions[name] = tokens[position + 1].upper()
            elif word == "SPACING":
                spacing = float(tokens[position + 1])
                self.spacings[name] = min(spacing, self.spacings.get(name, spacing))
            elif word == "SPACINGTABLE":
                table = spacing_table(tokens, position + 1)
                if table:
                    self.spacings[name] = min(min(table), self.spacings.get(name, min(table)))
            position = skip_to(tokens, position, ";")
        return position + 2

    def read_site(self, tokens, position):
        name = tokens[position]
        position += 1
        while not is_end(tokens, position, name):
            if tokens[position].upper() == "SIZE":
                self.sites[name] = (float(tokens[position + 1]), float(tokens[position + 3]))
            position = skip_to(tokens, position, ";")
        return position + 2

    def read_macro(self, tokens, position):
        name = tokens[position]
        position += 1
        macro = {"size": None, "class": None, "power": [], "ground": []}
        while not is_end(tokens, position, name):
            word = tokens[position].upper()
            if word == "CLASS":
                macro["class"] = tokens[position + 1].upper()
                position = skip_to(tokens, position, ";")
            elif word == "SIZE":
                macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
                position = skip_to(tokens, position, ";")
            elif word == "PIN":
                position = self.read_pin(tokens, position + 1, macro)
            elif word == "OBS":
                position = skip_to(tokens, position, "END")
            else:
                position = skip_to(tokens, position, ";")
        self.macros[name] = macro
        return position + 2

    def read_pin(self, tokens, position, macro):
        name = tokens[position]
        position += 1
        use = None
        shapes = []
        while not is_end(tokens, position, name):
            word = tokens[position].upper()
            if word == "USE":
                use = tokens[position + 1].upper()
                position = skip_to(tokens, position, ";")
            elif word == "PORT":
                port, position = read_lef_shapes(tokens, position + 1)
                shapes.extend(port)
                position += 1
            else:
                position = skip_to(tokens, position, ";")
        if use in ("POWER", "GROUND"):
            macro[use.lower()].extend(shapes)
        return position + 2

    def joined_by(self, cut):
        """The routing layers below and above a cut layer."""
        index = self.order.index(cut)
        if index == 0 or index + 1 == len(self.order):
            raise CheckError(f"the cut layer {cut} has no routing layer on both sides")
        return self.order[index - 1], self.order[index + 1]

    def cut_between(self, lower, upper):
        if lower not in self.order or upper not in self.order:
            return None
        below, above = sorted((self.order.index(lower), self.order.index(upper)))
        if above - below != 2 or self.types[self.order[below + 1]] != "CUT":
            return None
        return self.order[below + 1]


def spacing_table(tokens, position):
    """The spacings of a SPACINGTABLE PARALLELRUNLENGTH, read up to its ';'.

    Other tables give no values, so a layer with one has no spacing, which
    only the checks that need it fail on.
    """
    end = tokens.index(";", position)
    words = [word.upper() for word in tokens[position:end]]
    if words[0] != "PARALLELRUNLENGTH" or "WIDTH" not in words:
        return []
    columns = words.index("WIDTH") - 1
    spacings = []
    at = columns + 1
    while at + 2 + columns <= len(words) and words[at] == "WIDTH":
        spacings.extend(float(value) for value in words[at + 2:at + 2 + columns])
        at += 2 + columns
    if at != len(words):
        return []
    return spacings


def read_lef_shapes(tokens, position):
    """LAYER and RECT statements up to the next END, which is left for the caller."""
    shapes = []
    layer = None
    while tokens[position].upper() != "END":
        word = tokens[position].upper()
        if word in ("DEFAULT", "GENERATED"):
            position += 1
            continue
        if word == "LAYER":
            layer = tokens[position + 1]
        elif word == "RECT":
            values = tokens[position + 1:tokens.index(";", position)]
            if values[0].upper() == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise CheckError(f"a LEF rect on {layer} is not read: {' '.join(values)}")
            x1, y1, x2, y2 = (float(value) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in ("POLYGON", "VIA"):
            raise CheckError(f"a LEF {word.lower()} on {layer} is not read")
        position = skip_to(tokens, position, ";")
    return shapes, position


def via_from_shapes(shapes, technology):
    cuts = [shape for shape in shapes if technology.types.get(shape[0]) == "CUT"]
    cut_layers = {shape[0] for shape in cuts}
    if len(cut_layers) != 1:
        return None
    return {"shapes": shapes, "cut": cut_layers.pop(), "cuts": len(cuts),
            "cut_box": bounding_box(cuts)}


def bounding_box(shapes):
    return (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
            max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))


# Layout

def point(tokens, position, previous):
    """A DEF point '( x y [ext] )' in database units, with '*' for the previous value."""
    if tokens[position] != "(":
        raise CheckError(f"expected a point at '{' '.join(tokens[position:position + 4])}'")
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else 0
    return (x, y), extension, end + 1


def place_rect(rect, origin, orientation, size):
    """A master's rect, in its units, placed like a DEF component."""
    width, height = size
    x, y = origin
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        mapped = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
                  "FS": (px, height - py), "W": (height - py, px), "E": (py, width - px),
                  "FW": (py, px), "FE": (height - py, width - px)}[orientation]
        corners.append((x + mapped[0], y + mapped[1]))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


def turn_pin_rect(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        mapped = {"N": (px, py), "S": (-px, -py), "FN": (-px, py), "FS": (px, -py),
                  "W": (-py, px), "E": (py, -px), "FW": (py, px), "FE": (-py, -px)}[orientation]
        corners.append((origin[0] + mapped[0], origin[1] + mapped[1]))
    return (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
            max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))


class Layout:
    def __init__(self, path, technology):
        self.technology = technology
        with open(path) as stream:
            lines = stream.readlines()
        units = [line.split() for line in lines[:200] if line.startswith("UNITS DISTANCE MICRONS")]
        if not units:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units[0][3])
        self.read_header(path, lines)
        self.vias = dict(self.lef_vias())
        self.vias.update(self.read_vias(def_section(lines, "VIAS")))
        self.uses = {}
        self.wires = defaultdict(list)
        self.pins = defaultdict(list)
        self.placed_vias = defaultdict(list)
        self.read_special_nets(def_section(lines, "SPECIALNETS"))
        if not self.uses:
            raise CheckError(f"{path}: no special nets")
        self.read_pins(def_section(lines, "PINS"))
        self.components = def_section(lines, "COMPONENTS")

    def read_header(self, path, lines):
        """The die, the rows and the tracks, which stand before the components."""
        self.die = None
        self.rows = []
        self.tracks = defaultdict(list)
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
            tokens = line.split()
            try:
                if line.startswith("DIEAREA"):
                    values = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                    if len(values) != 4:
                        raise ValueError
                    self.die = tuple(values)
                elif line.startswith("ROW "):
                    columns, rows = (int(tokens[7]), int(tokens[9])) if "DO" in tokens else (1, 1)
                    step = (int(tokens[11]), int(tokens[12])) if "STEP" in tokens else (0, 0)
                    self.rows.append((tokens[2], int(tokens[3]), int(tokens[4]), columns, rows, step))
                elif line.startswith("TRACKS "):
                    axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
                    for layer in tokens[tokens.index("LAYER") + 1:-1]:
                        self.tracks[layer].append((axis, start, count, step))
            except (ValueError, IndexError):
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
        if self.die is None:
            raise CheckError(f"{path}: no DIEAREA")

    def core(self):
        """The box of all rows, in database units."""
        boxes = []
        for site, x, y, columns, rows, step in self.rows:
            if site not in self.technology.sites:
                raise CheckError(f"the LEFs lack the site {site} of the rows")
            width, height = (round(value * self.units) for value in self.technology.sites[site])
            boxes.append((x, y, x + (columns - 1) * step[0] + width, y + (rows - 1) * step[1] + height))
        if not boxes:
            raise CheckError("the DEF has no rows")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def lef_vias(self):
        for name, via in self.technology.vias.items():
            if via is None:
                continue
            shapes = [(layer, *(round(value * self.units) for value in box)) for layer, *box in via["shapes"]]
            yield name, {"shapes": shapes, "cut": via["cut"], "cuts": via["cuts"],
                         "cut_box": tuple(round(value * self.units) for value in via["cut_box"])}

    def read_vias(self, statements):
        vias = {}
        for tokens in statements:
            if tokens[0] != "-":
                raise CheckError(f"VIAS: cannot read '{' '.join(tokens[:6])}'")
            name = tokens[1]
            shapes = []
            rule = {}
            position = 2
            while position < len(tokens):
                if tokens[position] != "+":
                    raise CheckError(f"via {name}: cannot read '{tokens[position]}'")
                word = tokens[position + 1]
                if word == "RECT":
                    layer = tokens[position + 2]
                    position += 3
                    if tokens[position] == "+" and tokens[position + 1] == "MASK":
                        position += 3
                    first, _, position = point(tokens, position, (0, 0))
                    second, _, position = point(tokens, position, first)
                    shapes.append((layer, min(first[0], second[0]), min(first[1], second[1]),
                                   max(first[0], second[0]), max(first[1], second[1])))
                elif word in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                              "ORIGIN", "OFFSET"):
                    end = position + 2
                    while end < len(tokens) and tokens[end] != "+":
                        end += 1
                    rule[word] = tokens[position + 2:end]
                    position = end
                else:
                    raise CheckError(f"via {name}: '+ {word}' is not read")
            if rule:
                shapes = generated_via(name, rule)
            cuts = [shape for shape in shapes if self.technology.types.get(shape[0]) == "CUT"]
            if len({shape[0] for shape in cuts}) != 1:
                raise CheckError(f"via {name} has no single cut layer")
            vias[name] = {"shapes": shapes, "cut": cuts[0][0], "cuts": len(cuts),
                          "cut_box": bounding_box(cuts)}
        return vias

    def read_special_nets(self, statements):
        for tokens in statements:
            if tokens[0] != "-":
                raise CheckError(f"SPECIALNETS: cannot read '{' '.join(tokens[:6])}'")
            net = tokens[1]
            use = None
            position = 2
            while position < len(tokens) and tokens[position] != "+":
                position += 1
            while position < len(tokens):
                word = tokens[position + 1]
                if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                    position += 2
                    if word == "SHIELD":
                        position += 1
                    position = self.read_wiring(net, tokens, position)
                elif word == "USE":
                    use = tokens[position + 2]
                    position += 3
                elif word == "RECT":
                    layer = tokens[position + 2]
                    first, _, position = point(tokens, position + 3, (0, 0))
                    second, _, position = point(tokens, position, first)
                    self.wires[net].append((layer, min(first[0], second[0]), min(first[1], second[1]),
                                            max(first[0], second[0]), max(first[1], second[1]), "rect"))
                elif word in ("VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SOURCE",
                              "FIXEDBUMP", "PROPERTY"):
                    position += 2
                    while position < len(tokens) and tokens[position] != "+":
                        position += 1
                else:
                    raise CheckError(f"special net {net}: '+ {word}' is not read")
            if use in ("POWER", "GROUND"):
                self.uses[net] = use

    def read_wiring(self, net, tokens, position):
        while True:
            layer = tokens[position]
            width = int(tokens[position + 1])
            position += 2
            kind = "wire"
            while position < len(tokens) and tokens[position] == "+" \
                    and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[position + 1] == "SHAPE":
                    kind = SHAPE_KINDS.get(tokens[position + 2], tokens[position + 2].lower())
                position += 3
            previous = None
            previous_extension = 0
            while position < len(tokens) and tokens[position] not in ("NEW", "+"):
                if tokens[position] == "(":
                    here, extension, position = point(tokens, position, previous or (0, 0))
                    if previous is not None:
                        self.wires[net].append(wire_rect(layer, width, previous, here,
                                                         previous_extension, extension) + (kind,))
                    previous, previous_extension = here, extension
                elif tokens[position] == "MASK":
                    position += 2
                else:
                    name = tokens[position]
                    if name not in self.vias:
                        raise CheckError(f"special net {net}: via {name} is defined nowhere")
                    if previous is None:
                        raise CheckError(f"special net {net}: via {name} has no point")
                    position += 1
                    if position < len(tokens) and tokens[position] in ORIENTATIONS:
                        if tokens[position] != "N":
                            raise CheckError(f"special net {net}: via {name} is turned {tokens[position]}")
                        position += 1
                    columns, rows, step = 1, 1, (0, 0)
                    if position < len(tokens) and tokens[position] == "DO":
                        columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
                        step = (int(tokens[position + 5]), int(tokens[position + 6]))
                        position += 7
                    for column in range(columns):
                        for row in range(rows):
                            origin = (previous[0] + column * step[0], previous[1] + row * step[1])
                            self.place_via(net, name, origin)
            if position >= len(tokens) or tokens[position] == "+":
                return position
            position += 1

    def place_via(self, net, name, origin):
        via = self.vias[name]
        for layer, x1, y1, x2, y2 in via["shapes"]:
            if self.technology.types.get(layer) == "ROUTING":
                self.wires[net].append((layer, x1 + origin[0], y1 + origin[1],
                                        x2 + origin[0], y2 + origin[1], "pad"))
        x1, y1, x2, y2 = via["cut_box"]
        extent = bounding_box(via["shapes"])
        self.placed_vias[net].append((via["cut"], x1 + origin[0], y1 + origin[1],
                                      x2 + origin[0], y2 + origin[1], name, via["cuts"],
                                      (extent[0] + origin[0], extent[1] + origin[1],
                                       extent[2] + origin[0], extent[3] + origin[1])))

    def read_pins(self, statements):
        for tokens in statements:
            if tokens[0] != "-":
                raise CheckError(f"PINS: cannot read '{' '.join(tokens[:6])}'")
            net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
            if net not in self.uses:
                continue
            pending = []
            position = 2
            while position < len(tokens):
                if tokens[position] != "+":
                    position += 1
                    continue
                word = tokens[position + 1]
                if word == "LAYER":
                    layer = tokens[position + 2]
                    position += 3
                    while tokens[position] != "(":
                        position += 2
                    first, _, position = point(tokens, position, (0, 0))
                    second, _, position = point(tokens, position, first)
                    pending.append((layer, min(first[0], second[0]), min(first[1], second[1]),
                                    max(first[0], second[0]), max(first[1], second[1])))
                elif word in ("PLACED", "FIXED", "COVER"):
                    origin, _, position = point(tokens, position + 2, (0, 0))
                    orientation = tokens[position]
                    if orientation not in ORIENTATIONS:
                        raise CheckError(f"pin of {net}: orientation '{orientation}'")
                    for layer, *box in pending:
                        shape = (layer, *turn_pin_rect(box, origin, orientation))
                        self.wires[net].append(shape + ("pin",))
                        self.pins[net].append(shape)
                    pending = []
                    position += 1
                elif word in ("POLYGON", "VIA"):
                    raise CheckError(f"pin of {net}: '+ {word}' is not read")
                else:
                    position += 2

    def cell_pins(self, net):
        """Each placed supply pin shape of the net's kind, by instance."""
        kind = self.uses[net].lower()
        for tokens in self.components:
            if len(tokens) < 3:
                continue
            macro = self.technology.macros.get(tokens[2])
            if macro is None or not macro[kind]:
                continue
            for position, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[position - 1] == "+":
                    origin, _, end = point(tokens, position + 1, (0, 0))
                    orientation = tokens[end]
                    size = tuple(round(value * self.units) for value in macro["size"])
                    for layer, *box in macro[kind]:
                        rect = tuple(round(value * self.units) for value in box)
                        yield tokens[1], layer, place_rect(rect, origin, orientation, size)
                    break


def wire_rect(layer, width, start, end, start_extension, end_extension):
    half = width // 2
    if start[1] == end[1]:
        low, high = sorted(((start[0], start_extension), (end[0], end_extension)))
        return (layer, low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + width - half)
    if start[0] == end[0]:
        low, high = sorted(((start[1], start_extension), (end[1], end_extension)))
        return (layer, start[0] - half, low[0] - low[1], start[0] + width - half, high[0] + high[1])
    raise CheckError(f"a diagonal wire on {layer} from {start} to {end}")


def generated_via(name, rule):
    try:
        bottom, cut, top = rule["LAYERS"]
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule["ROWCOL"])
    except (KeyError, ValueError):
        raise CheckError(f"via {name}: the via rule's parameters are incomplete")
    origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    shapes = [(bottom, left - bottom_x + offsets[0], low - bottom_y + offsets[1],
               left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1]),
              (top, left - top_x + offsets[2], low - top_y + offsets[3],
               left + width + top_x + offsets[2], low + height + top_y + offsets[3])]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, x, y, x + cut_x, y + cut_y))
    return shapes


# Shape lookup

class Index:
    def __init__(self, tile):
        self.tile = tile
        self.cells = defaultdict(list)

    def add(self, layer, box, item):
        x1, y1, x2, y2 = box
        for tx in range(math.floor(x1 / self.tile), math.floor(x2 / self.tile) + 1):
            for ty in range(math.floor(y1 / self.tile), math.floor(y2 / self.tile) + 1):
                self.cells[layer, tx, ty].append((box, item))

    def containing(self, layer, x, y):
        key = (layer, math.floor(x / self.tile), math.floor(y / self.tile))
        return [(box, item) for box, item in self.cells.get(key, ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


# Judgement

class Tally:
    """The worst items of one layer."""

    def __init__(self, unit, bar):
        self.unit = unit
        self.bar = bar
        self.count = 0
        self.over = 0
        self.worst = []

    def add(self, value, place, what, detail):
        self.count += 1
        if value > self.bar:
            self.over += 1
        entry = (value, place, what, detail)
        if len(self.worst) < WORST_SHOWN:
            heapq.heappush(self.worst, entry)
        elif entry > self.worst[0]:
            heapq.heapreplace(self.worst, entry)


def um(value, units):
    return f"{value / units:.3f}"


def place_text(place, units):
    return f"({place[0] / units:.2f}, {place[1] / units:.2f})"


def describe_wire(layer, box, kind, units):
    """What a supply shape is, by its kind and the axis it runs along."""
    x1, y1, x2, y2 = box
    if kind == "rail":
        return f"{layer} rail of the row at y={(y1 + y2) / 2 / units:.2f}"
    if kind in ("strap", "ring"):
        if x2 - x1 < y2 - y1:
            return f"{layer} {kind} at x={(x1 + x2) / 2 / units:.2f}"
        return f"{layer} {kind} at y={(y1 + y2) / 2 / units:.2f}"
    if kind == "pad":
        return f"{layer} via pad"
    if kind == "pin":
        return f"{layer} supply pin"
    return f"{layer} {kind}"


def segment_width(wires, pins, layer, start, end):
    """Whether a segment runs in the grid's wires or in a pin, and the wire that it runs in.

    The solver joins the nodes of one shape, but it also merges nearby nodes,
    so a segment may end in a neighbouring shape. Such a segment takes the
    narrower of the wires at its two ends. Of wires of one width, a strap or
    rail is named before a via pad.
    """
    along_x = abs(end[0] - start[0]) > abs(end[1] - start[1])

    def across(box):
        return box[3] - box[1] if along_x else box[2] - box[0]

    def rank(entry):
        return across(entry[0]), entry[1] != "pad"

    at_start = wires.containing(layer, *start)
    at_end = wires.containing(layer, *end)
    shared = [entry for entry in at_start if entry in at_end]
    if shared:
        box, kind = max(shared, key=rank)
        return "wire", across(box), box, kind
    pin_start = pins.containing(layer, *start)
    pin_end = pins.containing(layer, *end)
    if (pin_start or pin_end) and (pin_start or at_start) and (pin_end or at_end):
        widths = [across(box) for box, instance in pin_start if (box, instance) in pin_end]
        return "pin", max(widths, default=None), None, None
    if at_start and at_end:
        box, kind = min(max(at_start, key=rank), max(at_end, key=rank), key=rank)
        return "wire", across(box), box, kind
    return None, None, None, None


def nearest_via(vias, extents, cut, start, end):
    """The via of a via row: the one nearest to both of its nodes.

    The solver merges nodes that stand close together, so the two ends of a
    via row may lie a few um off the via's own metal.
    """
    best = None
    for place in (start, end):
        for _, number in vias.containing(cut, *place):
            box = extents[number]
            distance = max(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                           for x, y in (start, end))
            if best is None or distance < best[0]:
                best = (distance, number)
    return best


def judge(path, layout, technology):
    net = path.name[:-len(".current.csv")]
    if net not in layout.uses:
        raise CheckError(f"{path}: the layout has no supply net {net}")
    units = layout.units

    wires = Index(TILE_UM * units)
    for layer, x1, y1, x2, y2, kind in layout.wires[net]:
        wires.add(layer, (x1, y1, x2, y2), kind)
    pins = Index(TILE_UM * units)
    for instance, layer, box in layout.cell_pins(net):
        pins.add(layer, box, instance)
    vias = Index(TILE_UM * units)
    reach = VIA_REACH_UM * units
    extents = [via[7] for via in layout.placed_vias[net]]
    for number, via in enumerate(layout.placed_vias[net]):
        x1, y1, x2, y2 = extents[number]
        vias.add(via[0], (x1 - reach, y1 - reach, x2 + reach, y2 + reach), number)

    tallies = {}
    named = {}

    def name_worst(category, layer, value, place, what):
        share = value / tallies[layer].bar
        if category not in named or (share, place) > (named[category][0], named[category][3]):
            named[category] = (share, layer, value, place, what)

    via_current = defaultdict(float)
    via_reach = 0.0
    pin_segments = 0
    pin_worst = (0.0, "no layer")
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: the header is not the solver's: {header}")
        for line_number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(row[index]) * units) for index in (1, 2, 4, 5))
                current = abs(float(row[6]))
                if not math.isfinite(current):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{line_number}: cannot read '{','.join(row)}'")
            rows += 1
            for layer in (layer0, layer1):
                if technology.types.get(layer) != "ROUTING":
                    raise CheckError(f"{path}:{line_number}: {layer} is no routing layer of the LEF")

            if layer0 == layer1:
                if layer0 not in technology.dc_limits:
                    raise CheckError(f"{path}:{line_number}: the LEF gives {layer0} no DC limit")
                kind, width, box, shape = segment_width(wires, pins, layer0, (x0, y0), (x1, y1))
                if kind is None:
                    raise CheckError(f"{path}:{line_number}: the segment lies on no shape of {net}")
                if kind == "pin":
                    pin_segments += 1
                    if width:
                        pin_worst = max(pin_worst, (PEAK_SCALE * current * 1e3 / (width / units), layer0))
                    continue
                density = PEAK_SCALE * current * 1e3 / (width / units)
                if layer0 not in tallies:
                    tallies[layer0] = Tally("mA/um", LIMIT_SHARE * technology.dc_limits[layer0])
                place = ((x0 + x1) / 2, (y0 + y1) / 2)
                what = describe_wire(layer0, box, shape, units)
                detail = (f"({um(x0, units)} {um(y0, units)}) to ({um(x1, units)} {um(y1, units)}),"
                          f" {width / units:g} um wide")
                tallies[layer0].add(density, place, what, detail)
                if shape == "rail":
                    name_worst("rail", layer0, density, place, what)
                elif shape in ("strap", "ring"):
                    name_worst("strap", layer0, density, place, what)
                continue

            cut = technology.cut_between(layer0, layer1)
            if cut is None:
                raise CheckError(f"{path}:{line_number}: {layer0} and {layer1} are not joined by one cut layer")
            if cut not in technology.dc_limits:
                raise CheckError(f"{path}:{line_number}: the LEF gives {cut} no DC limit")
            nearest = nearest_via(vias, extents, cut, (x0, y0), (x1, y1))
            if nearest is None:
                raise CheckError(f"{path}:{line_number}: no via of {net} on {cut} within {VIA_REACH_UM} um"
                                 f" of ({um(x0, units)} {um(y0, units)})")
            via_current[nearest[1]] += current
            via_reach = max(via_reach, nearest[0])

    if rows == 0:
        raise CheckError(f"{path}: no rows")

    for number, total in via_current.items():
        cut, x1, y1, x2, y2, name, cuts, _ = layout.placed_vias[net][number]
        if cut not in tallies:
            tallies[cut] = Tally("mA/cut", LIMIT_SHARE * technology.dc_limits[cut])
        below, above = technology.joined_by(cut)
        density = PEAK_SCALE * total * 1e3 / cuts
        place = ((x1 + x2) / 2, (y1 + y2) / 2)
        what = f"via between {below} and {above}, {cuts} cuts"
        tallies[cut].add(density, place, what, name)
        name_worst("via", cut, density, place, what)

    return net, rows, tallies, named, pin_segments, pin_worst, via_reach / units


# Solver logs

LOG_FIGURE = re.compile(r"^\s*([A-Za-z][A-Za-z ]*?)\s*:\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*[A-Za-z%]*\s*$")


def solver_figures(folder):
    """The figures of each net's log in an ir folder, such as its supply voltage and total power."""
    figures = {}
    for log in sorted(Path(folder).glob("*.log")):
        net = log.name[:-len(".log")]
        for line in log.read_text(errors="replace").splitlines():
            match = LOG_FIGURE.match(line)
            if match:
                figures.setdefault(net, {})[match.group(1)] = float(match.group(2))
    return figures


def supply_voltage(folder):
    """The supply voltage that the logs state, and the nets whose logs state it.

    A ground net's log states 0 V, so only the power nets' values count, and
    they must agree.
    """
    stated = {net: values["Supply voltage"] for net, values in solver_figures(folder).items()
              if "Supply voltage" in values}
    powered = {net: volts for net, volts in stated.items() if volts > 0}
    if not powered:
        raise CheckError(f"no log in {folder} states a supply voltage")
    if len(set(powered.values())) > 1:
        raise CheckError(f"the logs in {folder} state several supply voltages: {powered}")
    return next(iter(powered.values())), sorted(powered)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that the currents come from")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files, or folders that hold them")
    arguments = parser.parse_args()

    try:
        technology = Technology()
        for path in arguments.lef:
            technology.read(path)
        files = []
        for name in arguments.currents:
            path = Path(name)
            files.extend(sorted(path.glob("*.current.csv")) if path.is_dir() else [path])
        if not files:
            raise CheckError("no current files found")
        supplies = {}
        for folder in sorted({path.parent for path in files}):
            volts, nets = supply_voltage(folder)
            supplies[volts] = supplies.get(volts, []) + [f"{folder / net}.log" for net in nets]
        if len(supplies) > 1:
            raise CheckError(f"the current files come from runs at several supply voltages: {supplies}")
        layout = Layout(arguments.layout, technology)
        results = [judge(path, layout, technology) for path in files]
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL current density: {error}")
        return 1

    units = layout.units
    for volts, logs in supplies.items():
        print(f"Supply {volts:g} V, as {', '.join(logs)} states; the solver's currents are in A at that supply")
    print(f"Currents at {PEAK_SCALE} times the workload's, bar {LIMIT_SHARE} of the LEF's DC limit")
    over = 0
    for net, rows, tallies, named, pin_segments, pin_worst, via_reach in results:
        print(f"\n{net}: {rows} rows; {pin_segments} segments in cell and macro pins are not judged"
              f" (up to {pin_worst[0]:.4f} mA/um on {pin_worst[1]}); via rows lie up to {via_reach:.2f} um"
              " off their via")
        print(f"  {'layer':<10} {'bar':>14} {'worst':>14} {'share':>7} {'items':>8} {'over':>5}"
              f"  {'worst at (um)':<20} worst item")
        for layer in technology.order:
            tally = tallies.get(layer)
            if tally is None:
                continue
            worst, place, what, _ = max(tally.worst)
            print(f"  {layer:<10} {tally.bar:>7.3f} {tally.unit:<6} {worst:>7.4f} {tally.unit:<6}"
                  f" {100 * worst / tally.bar:>6.1f}% {tally.count:>8} {tally.over:>5}"
                  f"  {place_text(place, units):<20} {what}")
            over += tally.over
        for category in ("rail", "strap", "via"):
            if category not in named:
                print(f"  worst {category:<6} none")
                continue
            share, layer, value, place, what = named[category]
            print(f"  worst {category:<6} {100 * share:5.1f}% of the bar, {value:.4f} {tallies[layer].unit}"
                  f" at {place_text(place, units)}: {what}")
        print("  worst items")
        for layer in technology.order:
            tally = tallies.get(layer)
            if tally is None:
                continue
            for value, place, what, detail in sorted(tally.worst, reverse=True):
                print(f"    {layer:<10} {value:.4f} {tally.unit} at {place_text(place, units)}  {what}, {detail}")

    if over:
        print(f"\nFAIL current density: items over the bar: {over}")
        return 1
    print("\nPASS current density")
    return 0


if __name__ == "__main__":
    sys.exit(main())
