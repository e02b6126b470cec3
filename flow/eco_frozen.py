#!/usr/bin/env python3
"""The [frozen] table's list of removed cells, from the patch stage's change list."""

import argparse
import re
import sys

BEGIN = "# frozen cells: begin"
END = "# frozen cells: end"
REMOVED = re.compile(r"^removed\s+(\S+)\s+(\S+)$")


class FrozenError(Exception):
    pass


def removed_cells(reports):
    cells = []
    for report in reports:
        with open(report) as stream:
            for number, line in enumerate(stream, 1):
                if not line.strip():
                    continue
                words = line.split()
                if words[0] == "removed":
                    match = REMOVED.match(line.strip())
                    if not match:
                        raise FrozenError(f"{report}:{number}: cannot read '{line.strip()}'")
                    cells.append((match.group(1), match.group(2)))
                elif words[0] not in ("added", "no"):
                    raise FrozenError(f"{report}:{number}: cannot read '{line.strip()}'")
    return cells


def section(cells):
    lines = [BEGIN + " (written by flow/eco_frozen.py from the patch stage's change list)", "except = ["]
    for name, master in sorted(cells):
        lines.append(f'  "{name}",  # {master}, old capture cone')
    lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="change lists of the ECO stages")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="TOML", help="rewrite the list between the markers")
    mode.add_argument("--check", metavar="TOML", help="compare the list with the change lists")
    args = parser.parse_args()
    try:
        cells = removed_cells(args.reports)
        path = args.write or args.check
        text = open(path).read()
        begin = text.find(BEGIN)
        end = text.find(END)
        if begin < 0 or end < begin:
            raise FrozenError(f"{path} has no frozen cells markers")
        end += len(END)
        wanted = section(cells)
        if args.write:
            open(path, "w").write(text[:begin] + wanted + text[end:])
            print(f"eco_frozen: {len(cells)} removed cells written to {path}")
        elif text[begin:end] != wanted:
            raise FrozenError(f"{path} does not list the {len(cells)} removed cells of the change lists; "
                              f"run python3 flow/eco_frozen.py {' '.join(args.reports)} --write {path}")
        else:
            print(f"eco_frozen: {path} lists the {len(cells)} removed cells")
    except (FrozenError, OSError) as error:
        print(f"eco_frozen: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
