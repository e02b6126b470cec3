#!/usr/bin/env python3
"""Placement picture coloured by unit, and each unit's bounding box."""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy

UNITS = [
    ("interface registers", (r"u_frame_input\.", r"u_frame_output\."), (230, 60, 60)),
    ("lane 0", (r"g_lane\[0\]\.",), (60, 120, 230)),
    ("lane 1", (r"g_lane\[1\]\.",), (40, 190, 220)),
    ("NCO and CORDIC", (r"u_nco_bank\.",), (240, 170, 30)),
    ("reference buffer", (r"u_reference_buffer\.",), (170, 90, 220)),
    ("frequency loop", (r"u_frequency_loop\.",), (60, 180, 70)),
    ("SRAM wrappers", (r"g_channel\[\d+\]\.u_weight_memory\.",), (140, 100, 60)),
    ("frame sequencer", (r"u_frame_sequencer\.",), (250, 120, 190)),
    ("ring", (r"u_config_ring\.",), (120, 120, 30)),
    ("TAP and BIST", (r"u_tap_controller\.", r"u_memory_bist\."), (30, 30, 30)),
]
UNASSIGNED = (200, 200, 200)
HIGHLIGHT_COLOUR = (255, 0, 255)
SRAM_COLOUR = (235, 225, 200)
BACKGROUND = (255, 255, 255)
FILL_PREFIXES = ("FILLER_", "TAP_", "PHY_")
NET_FANOUT_LIMIT = 16
PASSES = 4
CONGESTION_TRACKS = 2
CONGESTION = (((255, 0, 0), "overflow above 2 tracks"), ((120, 0, 0), "overflow up to 2 tracks"))

# Legend
TEXT_COLOUR = (0, 0, 0)
OUTLINE = (90, 90, 90)
TEXT_SCALE = 2
MARGIN = 12
SWATCH = (28, 18)
ENTRY_PITCH = 26

# Glyphs of 5 by 9 pixels, one base-32 digit a row from the top, the leftmost pixel in the highest bit
GLYPHS = {
    'A': 'ehhhvhh00', 'B': 'uhhuhhu00', 'C': 'ehggghe00', 'D': 'sihhhis00', 'E': 'vgguggv00', 'F': 'vgguggg00',
    'G': 'ehgnhhf00', 'H': 'hhhvhhh00', 'I': 'e44444e00', 'J': '72222ic00', 'K': 'hikokih00', 'L': 'ggggggv00',
    'M': 'hrllhhh00', 'N': 'hhpljhh00', 'O': 'ehhhhhe00', 'P': 'uhhuggg00', 'Q': 'ehhhlid00', 'R': 'uhhukih00',
    'S': 'fgge11u00', 'T': 'v44444400', 'U': 'hhhhhhe00', 'V': 'hhhhha400', 'W': 'hhhllla00', 'X': 'hha4ahh00',
    'Y': 'hha444400', 'Z': 'v1248gv00', 'a': '00e1fhf00', 'b': 'ggmphhu00', 'c': '00egghe00', 'd': '11djhhf00',
    'e': '00ehvge00', 'f': '698s88800', 'g': '00fhhhf1e', 'h': 'ggmphhh00', 'i': '40c444e00', 'j': '2062222ic',
    'k': 'ggikoki00', 'l': 'c44444e00', 'm': '00qllll00', 'n': '00mphhh00', 'o': '00ehhhe00', 'p': '00uhhhugg',
    'q': '00fhhhf11', 'r': '00mpggg00', 's': '00ege1u00', 't': '88s889600', 'u': '00hhhjd00', 'v': '00hhha400',
    'w': '00hhlla00', 'x': '00ha4ah00', 'y': '00hhhhf1e', 'z': '00v248v00', '0': 'ehjlphe00', '1': '4c4444e00',
    '2': 'eh1248v00', '3': 'v2421he00', '4': '26aiv2200', '5': 'vgu11he00', '6': '68guhhe00', '7': 'v12488800',
    '8': 'ehhehhe00', '9': 'ehhf12c00', ' ': '000000000', '.': '00000cc00', ',': '00000cc48', '-': '000e00000',
    '(': '248884200', ')': '842224800', '/': '01248g000', ':': '0cc0cc000', '+': '044v44000', '=': '00v0v0000',
    '%': 'op248j300',
}


class MapError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    if not sizes:
        raise MapError("no cell sizes in the LEF files")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and components and nets):
        raise MapError(f"{path}: a section is missing")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    cells = {}
    for statement in components.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise MapError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        name, master = words[1], words[2]
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            raise MapError(f"{path}: {name} is not placed")
        if master not in sizes:
            raise MapError(f"{path}: no size for {master}")
        width, height = sizes[master]
        if match.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        cells[unescape(name)] = (master, x, y, width, height)
    links = defaultdict(list)
    for statement in nets.group(1).split(";"):
        pins = re.findall(r"\( (\S+) \S+ \)", statement.split("+ ROUTED")[0])
        members = [unescape(pin) for pin in pins if pin != "PIN"]
        if 1 < len(members) <= NET_FANOUT_LIMIT:
            for member in members:
                links[member].extend(other for other in members if other != member)
    return die_box, cells, links


def assign_units(cells, links):
    patterns = [(index, re.compile("|".join(expressions))) for index, (_, expressions, _) in enumerate(UNITS)]
    unit_of = {}
    for name in cells:
        for index, pattern in patterns:
            if pattern.match(name):
                unit_of[name] = index
                break
    named = set(unit_of)
    for _ in range(PASSES):
        updates = {}
        for name, (master, *_rest) in cells.items():
            if name in named or name.startswith(FILL_PREFIXES) or master.startswith("RM_"):
                continue
            votes = Counter(unit_of[other] for other in links.get(name, ()) if other in unit_of)
            if votes:
                updates[name] = votes.most_common(1)[0][0]
        unit_of.update(updates)
    return unit_of


def read_congestion(path):
    marks = []
    if path is None:
        return marks
    with open(path) as stream:
        text = stream.read()
    for tracks, x1, y1, x2, y2 in re.findall(
            r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        marks.append((float(x1), float(y1), float(x2) - float(x1), float(y2) - float(y1), int(tracks)))
    if text.count("violation type:") != len(marks):
        raise MapError(f"{path}: unread entries")
    return marks


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def text_width(text):
    return (6 * len(text) - 1) * TEXT_SCALE


def draw_text(pixels, text, left, top):
    for position, character in enumerate(text):
        if character not in GLYPHS:
            raise MapError(f"no glyph for {character!r} in the legend text '{text}'")
        for row, digit in enumerate(GLYPHS[character]):
            bits = int(digit, 32)
            for column in range(5):
                if bits & (16 >> column):
                    y = top + row * TEXT_SCALE
                    x = left + (6 * position + column) * TEXT_SCALE
                    pixels[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = TEXT_COLOUR


def legend_entries(marks, highlight):
    entries = [(label, colour) for label, _, colour in UNITS]
    entries += [("other cells", UNASSIGNED), ("SRAM macros", SRAM_COLOUR)]
    if marks:
        entries += [(label, colour) for colour, label in CONGESTION]
    if highlight:
        entries += [(highlight[0], HIGHLIGHT_COLOUR)]
    return entries


def read_highlight(label, files):
    """Cell names, one a line, to draw on top in one colour and at least three pixels wide."""
    if not files:
        return None
    names = set()
    for path in files:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 1:
                    names.add(words[0].replace("\\", ""))
                elif len(words) > 1 and words[0] == "added":
                    names.add(words[1].replace("\\", ""))
    if not names:
        raise MapError(f"no cell names in {', '.join(files)}")
    return label, names


def legend_size(titles, entries):
    widths = [text_width(title) for title in titles]
    widths += [SWATCH[0] + 10 + text_width(label) for label, _ in entries]
    height = MARGIN + len(titles) * ENTRY_PITCH + (10 if titles else 0) + len(entries) * ENTRY_PITCH + MARGIN
    return 2 * MARGIN + max(widths), height


def draw_legend(pixels, left, titles, entries):
    top = MARGIN
    for title in titles:
        draw_text(pixels, title, left + MARGIN, top)
        top += ENTRY_PITCH
    if titles:
        top += 10
    for label, colour in entries:
        x = left + MARGIN
        pixels[top:top + SWATCH[1], x:x + SWATCH[0]] = OUTLINE
        pixels[top + 1:top + SWATCH[1] - 1, x + 1:x + SWATCH[0] - 1] = colour
        draw_text(pixels, label, x + SWATCH[0] + 10, top + 2)
        top += ENTRY_PITCH


def draw(die_box, cells, unit_of, resolution, marks, titles, highlight=None):
    x0, y0, x1, y1 = die_box
    width = int((x1 - x0) / resolution) + 1
    height = int((y1 - y0) / resolution) + 1
    entries = legend_entries(marks, highlight)
    legend_width, legend_height = legend_size(titles, entries)
    pixels = numpy.full((max(height, legend_height), width + legend_width, 3), 255, dtype=numpy.uint8)

    def box(x, y, w, h, colour):
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            return
        left = int((x - x0) / resolution)
        right = max(left + 1, int((x + w - x0) / resolution))
        top = height - max(int((y + h - y0) / resolution), int((y - y0) / resolution) + 1)
        bottom = height - int((y - y0) / resolution)
        pixels[max(top, 0):max(bottom, 0), max(left, 0):min(right, width)] = colour

    for name, (master, x, y, w, h) in cells.items():
        if master.startswith("RM_"):
            box(x, y, w, h, SRAM_COLOUR)
    for name, (master, x, y, w, h) in cells.items():
        if master.startswith("RM_") or name.startswith(FILL_PREFIXES):
            continue
        colour = UNITS[unit_of[name]][2] if name in unit_of else UNASSIGNED
        box(x, y, w, h, colour)
    for x, y, w, h, tracks in marks:
        box(x, y, w, h, CONGESTION[0 if tracks > CONGESTION_TRACKS else 1][0])
    if highlight:
        found = 0
        for name, (master, x, y, w, h) in cells.items():
            if name.replace("\\", "") in highlight[1]:
                grow = resolution
                box(x - grow, y - grow, w + 2 * grow, h + 2 * grow, HIGHLIGHT_COLOUR)
                found += 1
        if found == 0:
            raise MapError("no cell of the DEF is among the cells to highlight")
    pixels[0, :width] = 0
    pixels[height - 1, :width] = 0
    pixels[:height, 0] = 0
    pixels[:height, width - 1] = 0

    draw_legend(pixels, width, titles, entries)
    return pixels


def percentile_box(points, low, high):
    xs = numpy.array([point[0] for point in points])
    ys = numpy.array([point[1] for point in points])
    return (numpy.percentile(xs, low), numpy.percentile(ys, low), numpy.percentile(xs, high), numpy.percentile(ys, high))


def table(cells, unit_of):
    members = defaultdict(list)
    registers = defaultdict(int)
    for name, (master, x, y, w, h) in cells.items():
        if name in unit_of:
            members[unit_of[name]].append((x + w / 2, y + h / 2))
            if "dfr" in master:
                registers[unit_of[name]] += 1
    lines = [
        "=====================  ======  ========  =============================  =============================  ===================",
        "Unit                   Cells   Flops     Bounding box x, um             Bounding box y, um             Centre x, y, um",
        "=====================  ======  ========  =============================  =============================  ===================",
    ]
    for index, (label, _, _) in enumerate(UNITS):
        points = members.get(index)
        if not points:
            raise MapError(f"no cells of the unit {label}")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        inner = percentile_box(points, 5, 95)
        lines.append(
            f"{label:<21}  {len(points):>6}  {registers[index]:>8}  "
            f"{min(xs):7.0f} to {max(xs):4.0f} ({inner[0]:4.0f}-{inner[2]:4.0f})  "
            f"{min(ys):7.0f} to {max(ys):4.0f} ({inner[1]:4.0f}-{inner[3]:4.0f})  "
            f"{numpy.mean(xs):7.0f}, {numpy.mean(ys):5.0f}")
    lines.append(lines[0])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--congestion", help="the global router's congestion report, drawn in red")
    parser.add_argument("--window", type=float, nargs=4, help="x1 y1 x2 y2 in um: draw this part of the die")
    parser.add_argument("--resolution", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--title", action="append", default=[], help="a line above the legend, such as the run")
    parser.add_argument("--highlight", action="append", default=[],
                        help="a file of cell names (or a change list) to draw on top in magenta")
    parser.add_argument("--highlight-label", default="highlighted cells", help="the legend's name for them")
    arguments = parser.parse_args()
    try:
        sizes = read_sizes(arguments.lef)
        die_box, cells, links = read_def(arguments.def_file, sizes)
        if arguments.window:
            die_box = arguments.window
        unit_of = assign_units(cells, links)
        marks = read_congestion(arguments.congestion)
        highlight = read_highlight(arguments.highlight_label, arguments.highlight)
        write_png(arguments.png, draw(die_box, cells, unit_of, arguments.resolution, marks, arguments.title,
                                      highlight))
        lines = table(cells, unit_of)
    except (MapError, OSError) as error:
        print(f"FAIL unit_map: {error}")
        return 1
    legend = ", ".join(f"{label} rgb{colour}" for label, _, colour in UNITS)
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(lines) + "\n\n")
        stream.write(f"Boxes hold every cell of the unit, with the 5th to 95th percentile in brackets. "
                     f"Colours top to bottom in the legend: {legend}, other grey.\n")
    print("\n".join(lines))
    unassigned = sum(1 for name, cell in cells.items()
                     if name not in unit_of and not name.startswith(FILL_PREFIXES) and not cell[0].startswith("RM_"))
    print(f"{len(unit_of)} cells coloured by unit, {unassigned} left grey")
    print("PASS unit_map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
