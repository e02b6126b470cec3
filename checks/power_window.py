#!/usr/bin/env python3
"""A copy of a sign-off configuration whose power run has its own window and corner."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

CORNERS = {"fast": "fast_1p32V_m40C", "typical": "typ_1p20V_25C"}
FRAMES_FROM_NS = 17000
WINDOW_KEYS = ("from_ns", "to_ns")
HEADER = re.compile(r"^\s*\[\[?\s*([A-Za-z0-9_.-]+)\s*\]\]?\s*(#.*)?$")
KEY = re.compile(r"^\s*([A-Za-z0-9_.\"-]+)\s*=")


class CheckError(Exception):
    pass


def included(data):
    paths = data.get("include", [])
    return [paths] if isinstance(paths, str) else list(paths)


def power_table(data):
    power = data.get("power")
    if power is None:
        return None
    if not isinstance(power, dict):
        raise CheckError("power is not a table")
    return power


def table_lines(lines):
    """The line index of each table header, by table name, and of the first header."""
    headers = {}
    first = len(lines)
    for number, line in enumerate(lines):
        match = HEADER.match(line)
        if match:
            headers.setdefault(match.group(1), []).append(number)
            first = min(first, number)
    return headers, first


def key_line(lines, start, end, key):
    for number in range(start, end):
        match = KEY.match(lines[number])
        if match and match.group(1) == key:
            return number
    return None


def make_copy(text, name, corner, from_ns):
    lines = text.splitlines()
    headers, first = table_lines(lines)
    if "power" not in headers:
        raise CheckError("the configuration has no [power] table")
    if len(headers["power"]) > 1:
        raise CheckError("the configuration has more than one [power] header")
    start = headers["power"][0] + 1
    end = min([number for numbers in headers.values() for number in numbers if number >= start] + [len(lines)])

    # Corner and window
    corner_line = key_line(lines, start, end, "corner")
    new_power = [f'corner = "{corner}"']
    if from_ns is not None:
        new_power.append(f"from_ns = {from_ns:g}")
    if corner_line is None:
        lines[start:start] = new_power
    else:
        lines[corner_line:corner_line + 1] = new_power

    # Name, above the first table
    name_line = key_line(lines, 0, first, "name")
    if name_line is not None:
        lines[name_line] = f'name = "{name}"'
    else:
        top = 0
        while top < first and (not lines[top].strip() or lines[top].lstrip().startswith("#")):
            top += 1
        lines[top:top] = [f'name = "{name}"']
    return "\n".join(lines) + "\n"


def same_but(original, copy, name, corner, from_ns):
    """Fails unless the copy reads as the original with the name, corner and window changed."""
    expected = dict(original)
    expected["name"] = name
    expected["power"] = dict(original["power"])
    expected["power"]["corner"] = corner
    if from_ns is not None:
        expected["power"]["from_ns"] = from_ns
    if copy != expected:
        changed = sorted(key for key in set(copy) | set(expected) if copy.get(key) != expected.get(key))
        raise CheckError(f"the copy differs from the configuration in more than the power window: {changed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the sign-off configuration")
    parser.add_argument("--window", choices=("frames", "whole"), required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--from-ns", type=float, default=FRAMES_FROM_NS,
                        help="start of the frames window (ns)")
    parser.add_argument("--out", required=True, help="the copy's path")
    parser.add_argument("--windowed", action="store_true",
                        help="the configuration's own power run is the frames from --from-ns; the copy replaces it")
    arguments = parser.parse_args()

    try:
        source = Path(arguments.config)
        text = source.read_text()
        original = tomllib.loads(text)
        power = power_table(original)
        if power is None:
            raise CheckError(f"{source} has no [power] table")
        window = [key for key in WINDOW_KEYS if key in power]
        if arguments.windowed:
            # Only the frames window of the configuration's own run is taken
            # out; any other is still an error
            if window != ["from_ns"] or power["from_ns"] != arguments.from_ns:
                raise CheckError(f"{source} has no power window of the frames from {arguments.from_ns} ns alone")
            lines = text.splitlines()
            headers, _ = table_lines(lines)
            start = headers["power"][0] + 1
            end = min([n for numbers in headers.values() for n in numbers if n >= start] + [len(lines)])
            del lines[key_line(lines, start, end, "from_ns")]
            text = "\n".join(lines) + "\n"
            original = tomllib.loads(text)
        elif window:
            raise CheckError(f"{source} already has a power window: {', '.join(window)}")

        # Included files add up, so a window or corner there could not be replaced
        for path in included(original):
            extra = power_table(tomllib.loads(Path(path).read_text())) or {}
            taken = [key for key in WINDOW_KEYS + ("corner",) if key in extra]
            if taken:
                raise CheckError(f"the included {path} sets power {', '.join(taken)}")

        base = original.get("name", source.stem)
        name = f"{base}_{arguments.window}_{arguments.corner}"
        corner = CORNERS[arguments.corner]
        from_ns = arguments.from_ns if arguments.window == "frames" else None
        copy_text = make_copy(text, name, corner, from_ns)
        same_but(original, tomllib.loads(copy_text), name, corner, from_ns)

        target = Path(arguments.out)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(copy_text)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power window: {error}")
        return 1

    window = f"from {from_ns} ns to the end" if from_ns is not None else "over the whole run"
    print(f"{target}: {name}, power {window} at {corner}")
    print("PASS power window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
