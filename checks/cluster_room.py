#!/usr/bin/env python3
"""Routing room at the spare clusters: the share of each layer's tracks that the routed wires take in a square round each cluster."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

# Preferred direction and track pitch of the signal layers, in um
LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(Metal\d)\s+(?:\d+\s+)?((?:\(\s*[^)]*\)\s*)+)")


class RoomError(Exception):
    pass


def clusters(table):
    boxes = defaultdict(lambda: [None, None, None, None])
    with open(table) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise RoomError(f"{table}: unread line {line.strip()}")
            if fields[0] != "cluster":
                continue
            x, y = float(fields[4]), float(fields[5])
            box = boxes[int(fields[1])]
            box[0] = x if box[0] is None else min(box[0], x)
            box[1] = y if box[1] is None else min(box[1], y)
            box[2] = x if box[2] is None else max(box[2], x)
            box[3] = y if box[3] is None else max(box[3], y)
    if not boxes:
        raise RoomError(f"{table}: no clusters")
    return boxes


def wires(path):
    """Straight wire segments by layer, as (x1, y1, x2, y2) in um."""
    found = defaultdict(list)
    units = None
    section = False
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if re.match(r"^NETS \d+", line):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            for layer, points in SEGMENT.findall(line):
                if layer not in LAYERS:
                    continue
                coordinates = POINT.findall(points)
                if len(coordinates) < 2:
                    continue
                x, y = coordinates[0]
                if x == "*" or y == "*":
                    raise RoomError(f"{path}: a wire starts at an unknown point: {line.strip()}")
                x, y = float(x), float(y)
                for nx, ny in coordinates[1:]:
                    nx = x if nx == "*" else float(nx)
                    ny = y if ny == "*" else float(ny)
                    found[layer].append((x / units, y / units, nx / units, ny / units))
                    x, y = nx, ny
    if units is None or not found:
        raise RoomError(f"{path}: no routed wires")
    return found


def used_share(segments, box, direction, pitch):
    x1, y1, x2, y2 = box
    length = 0.0
    for sx1, sy1, sx2, sy2 in segments:
        if direction == "V" and sx1 == sx2 and x1 <= sx1 <= x2:
            low, high = sorted((sy1, sy2))
            length += max(0.0, min(high, y2) - max(low, y1))
        elif direction == "H" and sy1 == sy2 and y1 <= sy1 <= y2:
            low, high = sorted((sx1, sx2))
            length += max(0.0, min(high, x2) - max(low, x1))
    across = (x2 - x1) if direction == "V" else (y2 - y1)
    along = (y2 - y1) if direction == "V" else (x2 - x1)
    return length / ((across / pitch) * along)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--side", type=float, default=40.0, help="side of the square round each cluster, um")
    parser.add_argument("--bar", type=float, default=0.8, help="largest share of tracks taken in any square")
    args = parser.parse_args()
    try:
        boxes = clusters(args.table)
        found = wires(args.def_file)
    except (OSError, ValueError, RoomError) as error:
        print(f"cluster_room: {error}", file=sys.stderr)
        return 2

    # Segments near each cluster only, by a coarse bin of the die
    bins = defaultdict(lambda: defaultdict(list))
    size = 100.0
    for layer, segments in found.items():
        for segment in segments:
            sx1, sy1, sx2, sy2 = segment
            for bx in range(int(min(sx1, sx2) // size), int(max(sx1, sx2) // size) + 1):
                for by in range(int(min(sy1, sy2) // size), int(max(sy1, sy2) // size) + 1):
                    bins[(bx, by)][layer].append(segment)

    worst = {}
    shares = defaultdict(list)
    for cluster, (x1, y1, x2, y2) in sorted(boxes.items()):
        cx, cy = x1 + 13.2, y1 + 1.89
        box = (cx - args.side / 2, cy - args.side / 2, cx + args.side / 2, cy + args.side / 2)
        near = defaultdict(list)
        for bx in range(int(box[0] // size), int(box[2] // size) + 1):
            for by in range(int(box[1] // size), int(box[3] // size) + 1):
                for layer, segments in bins[(bx, by)].items():
                    near[layer].extend(segments)
        for layer, (direction, pitch) in LAYERS.items():
            share = used_share(set(near[layer]), box, direction, pitch)
            shares[layer].append(share)
            if layer not in worst or share > worst[layer][0]:
                worst[layer] = (share, cluster, cx, cy)

    print(f"routing room at {len(boxes)} clusters, in a {args.side:.0f} um square round each; "
          f"share of the layer's tracks that routed wires take")
    print(f"  {'layer':8s} {'median':>8s} {'worst':>8s}  worst cluster")
    over = []
    for layer in LAYERS:
        share, cluster, cx, cy = worst[layer]
        print(f"  {layer:8s} {statistics.median(shares[layer]):8.1%} {share:8.1%}  "
              f"spare_cluster_{cluster} at ({cx:.0f}, {cy:.0f}) um")
        if share > args.bar:
            over.append(f"{layer} at spare_cluster_{cluster}: {share:.1%}")
    if over:
        print(f"FAIL cluster_room: tracks taken over {args.bar:.0%}: {', '.join(over)}")
        return 1
    print(f"PASS cluster_room: at most {max(w[0] for w in worst.values()):.1%} of any layer's tracks taken")
    return 0


if __name__ == "__main__":
    sys.exit(main())
