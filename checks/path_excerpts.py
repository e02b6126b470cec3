#!/usr/bin/env python3
"""Worst paths, crossings and exceptions of a whole sign-off run, as reStructuredText."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift", "bist")
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
SETUP_MODES = ("func", "bist")
CROSSING_MODE = "func"
CROSSING_GROUP = "path delay"
CLOCK_GROUP = "clk"
HEAD_POINTS = 4
TAIL_POINTS = 3
ROUNDING_NS = 0.00015
CROSSINGS_HEADER = ["mode", "from", "clock", "to", "clock", "entry"]
PATH_EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups")
OTHER_EXCEPTIONS = ("set_case_analysis", "set_logic_one", "set_logic_zero", "set_logic_dc", "set_disable_timing",
                    "set_sense", "set_clock_sense", "set_disable_inferred_clock_gating", "set_min_pulse_width",
                    "set_max_time_borrow")
MARKER_INDENT = " " * 42

POINT = re.compile(r"^[\s\d.-]*?(-?\d+\.\d+)\s+(-?\d+\.\d+) ([v^]) (\S.*)$")
STEP = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([A-Za-z_].*)$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
RULE = re.compile(r"^-{20,}$")
NAMED = re.compile(r"^(Startpoint|Endpoint): (\S+)( \(.*\))?$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
CLOCK_START = re.compile(rf"^\((rising|falling) edge-triggered flip-flop clocked by {CLOCK_GROUP}'?\)$")
CLOCK_END = re.compile(rf"^\(((rising|falling) edge-triggered flip-flop clocked by {CLOCK_GROUP}'?"
                       rf"|setup check against (rising|falling)-edge clock {CLOCK_GROUP})\)$")


class ExcerptError(Exception):
    pass


class Row:
    def __init__(self, text, kind, delay=None, time=None, description=""):
        self.text = text
        self.kind = kind
        self.delay = delay
        self.time = time
        self.description = description


class TimingPath:
    def __init__(self, report, line):
        self.report = report
        self.line = line
        self.header = []
        self.arrival = []
        self.required = []
        self.summary = []

    def where(self):
        return f"{self.report}:{self.line}"


# Reading files

def read_lines(path):
    try:
        return path.read_text().split("\n")
    except OSError as error:
        raise ExcerptError(f"cannot read {path}: {error.strerror}")


def read_rows(path, kinds):
    """The tab-separated rows of a fact file whose first field is one of kinds."""
    rows = defaultdict(list)
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] in kinds:
            rows[fields[0]].append(fields[1:])
    return rows


# Timing reports

def parse_row(text, place):
    for pattern, kind in ((POINT, "point"), (STEP, "step")):
        match = pattern.match(text)
        if match:
            return Row(text, kind, float(match[1]), float(match[2]), match[match.lastindex])
    match = TOTAL.match(text)
    if match:
        return Row(text, "total", None, float(match[1]), match[2])
    raise ExcerptError(f"{place}: unread line in a path: {text.strip()!r}")


def parse_path(report, lines, first, last):
    path = TimingPath(report, first + 1)
    at = first

    def place():
        return f"{report}:{at + 1}"

    def take(pattern, what):
        nonlocal at
        if at >= last:
            raise ExcerptError(f"{path.where()}: the path ends before its {what}")
        match = re.match(pattern, lines[at])
        if not match:
            raise ExcerptError(f"{place()}: expected the {what}, found {lines[at].strip()!r}")
        at += 1
        return match

    for word in ("Startpoint", "Endpoint"):
        match = NAMED.match(lines[at]) if at < last else None
        if not match or match[1] != word:
            raise ExcerptError(f"{place()}: expected the {word.lower()}")
        side = "start" if word == "Startpoint" else "end"
        setattr(path, side, match[2])
        path.header.append(lines[at])
        at += 1
        kind = match[3] or take(r"^\s+\(.*\)$", f"{word.lower()}'s kind")[0]
        if not match[3]:
            path.header.append(kind)
        setattr(path, side + "_kind", kind.strip())
    path.group = take(r"^Path Group: (.+)$", "path group")[1]
    path.kind = take(r"^Path Type: (max|min)$", "path type")[1]
    path.header += lines[at - 2:at]
    take(r"^$", "blank line above the table")
    path.columns = [take(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", "table header")[0]]
    path.columns.append(take(RULE.pattern, "rule under the table header")[0])

    for section, closing in ((path.arrival, "data arrival time"), (path.required, "data required time")):
        while True:
            if at >= last:
                raise ExcerptError(f"{path.where()}: the path has no '{closing}'")
            row = parse_row(lines[at], place())
            at += 1
            section.append(row)
            if row.kind == "total":
                if row.description != closing:
                    raise ExcerptError(f"{place()}: '{row.description}' before the '{closing}'")
                break
        if closing == "data arrival time":
            take(r"^$", "blank line after the arrival")

    for pattern, what in ((RULE.pattern, "rule"), (r"^\s+\S+\s+data required time$", "required time"),
                          (r"^\s+\S+\s+data arrival time$", "arrival time"), (RULE.pattern, "rule"),
                          (r"^\s+\S+\s+slack \((MET|VIOLATED)\)$", "slack")):
        path.summary.append(take(pattern, what)[0])
    path.slack = parse_row(path.summary[-1], place()).time
    for line in lines[at:last]:
        if line.strip():
            raise ExcerptError(f"{place()}: unread line after the slack: {line.strip()!r}")

    arrival, required = path.arrival[-1].time, path.required[-1].time
    own = required - arrival if path.kind == "max" else arrival - required
    if abs(own - path.slack) > ROUNDING_NS:
        raise ExcerptError(f"{path.where()}: slack {path.slack} is not the difference of {required} and {arrival}")
    path.data_at = data_start(path)
    return path


def data_start(path):
    """Index of the arrival row where the data path leaves its startpoint."""
    for index, row in enumerate(path.arrival):
        name = row.description.split(" ")[0]
        if row.kind == "point" and (name == path.start or name.startswith(path.start + "/")):
            if index and path.arrival[index - 1].description == "input external delay":
                return index - 1
            return index
    raise ExcerptError(f"{path.where()}: no arrival row leaves the startpoint {path.start}")


def read_paths(report):
    lines = read_lines(report)
    firsts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not firsts:
        raise ExcerptError(f"{report}: no paths")
    for index, line in enumerate(lines[:firsts[0]]):
        if line.strip() and not line.startswith("[WARNING"):
            raise ExcerptError(f"{report}:{index + 1}: unread line before the first path: {line.strip()!r}")
    ends = firsts[1:] + [len(lines)]
    return [parse_path(report, lines, first, last) for first, last in zip(firsts, ends)]


def worst(paths, report, group=None):
    chosen = [path for path in paths if group is None or path.group == group]
    if not chosen:
        raise ExcerptError(f"{report}: no path in the group '{group}'")
    return min(chosen, key=lambda path: path.slack)


# Excerpts

def marker(count, what):
    return f"{MARKER_INDENT}...   {count} {what} left out"


def clock_rows(rows, keep_last):
    """The steps of a clock's arrival, with its tree points folded into one line."""
    points = [index for index, row in enumerate(rows) if row.kind == "point"]
    folded = points[:-1] if keep_last else points
    lines = []
    for index, row in enumerate(rows):
        if index in folded:
            if index == folded[0]:
                lines.append(marker(len(folded), "clock network points"))
            continue
        lines.append(row.text)
    return lines


def excerpt_lines(path):
    data = path.arrival[path.data_at:-1]
    lines = path.header + [""] + path.columns + clock_rows(path.arrival[:path.data_at], keep_last=False)
    if len(data) > HEAD_POINTS + TAIL_POINTS + 1:
        lines += [row.text for row in data[:HEAD_POINTS]]
        lines.append(marker(len(data) - HEAD_POINTS - TAIL_POINTS, "data path points"))
        lines += [row.text for row in data[-TAIL_POINTS:]]
    else:
        lines += [row.text for row in data]
    lines += [path.arrival[-1].text, ""]
    lines += clock_rows(path.required[:-1], keep_last=True) + [path.required[-1].text]
    return lines + path.summary


def latency(rows, pin):
    """Time from the clock's edge to a clock pin, or None without either."""
    edges = [row for row in rows if row.kind == "step" and EDGE.match(row.description)]
    if not edges or pin is None:
        return None
    return pin.time - edges[0].time


def data_remark(path):
    launch = path.arrival[path.data_at]
    points = [row for row in path.arrival[path.data_at + 1:-1] if row.kind == "point"]
    spent = path.arrival[-1].time - launch.time
    largest = sorted(points, key=lambda row: row.delay, reverse=True)[:2]
    steps = " and ".join(f"{row.delay:.4f} ns at ``{row.description}``" for row in largest)
    text = f"The data path takes {spent:.4f} ns over {len(points)} points; the largest steps are {steps}."
    capture = [row for row in path.required if row.kind == "point"]
    early = latency(path.arrival, launch if launch.kind == "point" else None)
    late = latency(path.required, capture[-1] if capture else None)
    if early is not None and late is not None:
        text += f" The clock reaches the startpoint after {early:.4f} ns and the endpoint after {late:.4f} ns."
    return text


def excerpt_block(path, run, title, remark=""):
    relative = Path(path.report).relative_to(run)
    text = [f"{title}, from ``{relative}``{remark}: slack {path.slack:.4f} ns, "
            f"``{path.start}`` to ``{path.end}``. {data_remark(path)}", "", "::", ""]
    return text + ["    " + line if line else "" for line in excerpt_lines(path)] + [""]


# Register paths of clk

class Endpoint:
    def __init__(self, line, fields):
        self.line = line
        self.role, self.port, slack, self.end, self.start = fields
        self.slack = float(slack)


def instance(pin):
    return pin.rpartition("/")[0]


def endpoint_rows(path):
    """The worst setup path of each endpoint, and a test for pins of registers and macros on clk."""
    clocks = {}
    macros = set()
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) == 4:
            clocks[instance(fields[2])] = fields[1]
        elif fields[0] == "macro_pin" and len(fields) == 2:
            macros.add(instance(fields[1]))
        elif fields[0] == "slack" and fields[1] == "max":
            if len(fields) != 7 or not re.fullmatch(r"-?\d+\.\d+", fields[4]):
                raise ExcerptError(f"{path}:{number}: unread slack row {line!r}")
            rows.append(Endpoint(number, fields[2:]))
    if not rows:
        raise ExcerptError(f"{path} has no setup slack rows")
    if CLOCK_GROUP not in clocks.values():
        raise ExcerptError(f"{path} has no register on {CLOCK_GROUP}")

    # The SRAM macros have no sink rows; every one of them runs on clk.
    def on_clock(pin):
        owner = instance(pin)
        return owner in macros or clocks.get(owner) == CLOCK_GROUP

    return rows, on_clock


def register_path(rows, on_clock, path):
    """The worst endpoint row of a register path within clk, and the rows that may hide one behind them."""
    ends = [row for row in rows if row.role == "setup" and row.port == "0" and on_clock(row.end)]
    proper = [row for row in ends if on_clock(row.start)]
    if not proper:
        raise ExcerptError(f"{path} has no setup row from a register of {CLOCK_GROUP} to another")
    best = min(proper, key=lambda row: row.slack)
    hidden = sorted((row for row in ends if not on_clock(row.start) and row.slack < best.slack),
                    key=lambda row: row.slack)
    return best, hidden


def clock_group_block(run, mode, paths):
    report = f"timing/{mode}/{SLOW}/setup.rpt"
    table = f"timing/{mode}/{SLOW}/sta.tsv"
    group = [path for path in paths if path.group == CLOCK_GROUP]
    if not group:
        raise ExcerptError(f"{report}: no path in the group '{CLOCK_GROUP}'")
    rows, on_clock = endpoint_rows(run / table)
    best, hidden = register_path(rows, on_clock, table)
    proper = [path for path in group if CLOCK_START.match(path.start_kind) and CLOCK_END.match(path.end_kind)]
    title = f"``{mode}``, group ``{CLOCK_GROUP}``"

    if proper:
        path = min(proper, key=lambda path: path.slack)
        if abs(path.slack - best.slack) > ROUNDING_NS:
            raise ExcerptError(f"{path.where()}: slack {path.slack}, but the worst register row of {table} "
                               f"(line {best.line}) has {best.slack}")
        lines = excerpt_block(path, run, title, f", line {path.line}")
        lines[0] += f" The worst register row of ``{table}`` (line {best.line}) has the same slack."
    else:
        first = min(group, key=lambda path: path.slack)
        last = max(group, key=lambda path: path.slack)
        if best.slack < last.slack - ROUNDING_NS:
            raise ExcerptError(f"{table}:{best.line}: slack {best.slack} is below the last path of the group "
                               f"'{CLOCK_GROUP}' in {report} ({last.slack}), which should then hold it")
        ported = all("input port" in path.start_kind or "output port" in path.end_kind for path in group)
        lines = [f"{title}: none of the {len(group)} paths of the group in ``{report}`` runs between registers"
                 f"{'; each starts or ends at a port' if ported else ''} (the worst, {first.slack:.4f} ns, from "
                 f"``{first.start}`` to ``{first.end}``). The worst register row of ``{table}`` (line {best.line}) "
                 f"stands in for it, with the slack, endpoint and startpoint but no points: slack {best.slack:.4f} "
                 f"ns, ``{instance(best.start)}`` to ``{instance(best.end)}``.", ""]
    if hidden:
        worst_hidden = hidden[0]
        lines[0] += (f" {len(hidden)} endpoints of ``{CLOCK_GROUP}`` have a worse path from a port or another clock "
                     f"(the worst {worst_hidden.slack:.4f} ns, ``{worst_hidden.start}`` to ``{worst_hidden.end}``), "
                     f"and a register path to one of them would not show in these rows.")
    return lines


# Crossings

def crossing_table(run, facts):
    lines = read_lines(run / "crossings" / "crossings.tsv")
    if lines[0].split("\t") != CROSSINGS_HEADER:
        raise ExcerptError(f"{run}/crossings/crossings.tsv: unexpected header {lines[0]!r}")
    entries = defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(CROSSINGS_HEADER):
            raise ExcerptError(f"{run}/crossings/crossings.tsv:{number}: unread row {line!r}")
        if fields[0] == CROSSING_MODE:
            entries[fields[5]].append(fields[1:5])
    if not entries:
        raise ExcerptError(f"{run}/crossings/crossings.tsv: no crossings in mode {CROSSING_MODE}")

    def owner(pin):
        return re.sub(r"\$_\w+$", "", pin.rpartition("/")[0]) if "/" in pin else pin

    slack_rows = read_rows(facts, {"slack"})["slack"]
    if not slack_rows:
        raise ExcerptError(f"{facts} has no slack rows")
    slacks = {}
    for row in slack_rows:
        if len(row) != 6:
            raise ExcerptError(f"{facts}: unread slack row {row!r}")
        if row[0] == "max":
            key = (owner(row[5]), owner(row[4]))
            slacks[key] = min(slacks.get(key, float("inf")), float(row[3]))

    table = []
    for entry, crossings in sorted(entries.items()):
        found = [(slacks[start, end], start, end) for start, _, end, _ in crossings if (start, end) in slacks]
        clocks = sorted({f"{launch} to {capture}" for _, launch, _, capture in crossings})
        if found:
            slack, start, end = min(found)
            table.append((entry, ", ".join(clocks), len(crossings), f"{slack:.4f}", f"``{start}`` to ``{end}``"))
        else:
            table.append((entry, ", ".join(clocks), len(crossings), "none",
                          "no endpoint's worst path is one of these crossings"))
    return table


# Exceptions

def constraint_text(repository, commit, root, site):
    """The one line of the constraints that a site names, as the run's commit holds it."""
    file, _, number = site.split("|")[0].rpartition(":")
    build = os.path.realpath(os.path.join(root, "build"))
    if file.startswith(build + "/") and number.isdigit():
        # A patched copy's constraints (release 1.1) stand in the build
        # folder, which the patches in the commit rebuild; read them there.
        relative = "build/" + file[len(build) + 1:]
        try:
            text = open(file).read()
        except OSError as error:
            raise ExcerptError(f"cannot read {relative}: {error}")
    elif file.startswith(root + "/") and number.isdigit():
        relative = file[len(root) + 1:]
        result = subprocess.run(["git", "-C", str(repository), "show", f"{commit}:{relative}"],
                                capture_output=True, text=True)
        if result.returncode:
            raise ExcerptError(f"cannot read {relative} at {commit}: {result.stderr.strip()}")
        text = result.stdout
    else:
        raise ExcerptError(f"the exception site {site} lies outside the project {root}")
    lines = text.split("\n")[int(number) - 1:]
    text = ""
    for line in lines:
        text += line.rstrip()
        if not text.endswith("\\"):
            break
        text = text[:-1] + " "
    text = re.sub(r";\s*#.*$", "", text)
    return relative + ":" + number, " ".join(text.split())


def exception_tables(run, repository, commit):
    counts = defaultdict(dict)
    others = defaultdict(list)
    root = None
    for mode in MODES:
        folder = run / "timing" / mode / SLOW
        audit = read_rows(folder / "audit.tsv", {"covers", "end"})
        if not audit["end"]:
            raise ExcerptError(f"{folder}/audit.tsv has no end row; the audit did not finish")
        if not audit["covers"]:
            raise ExcerptError(f"{folder}/audit.tsv has no covers rows")
        for row in audit["covers"]:
            if len(row) != 3 or not row[2].isdigit() or row[0] not in PATH_EXCEPTIONS:
                raise ExcerptError(f"{folder}/audit.tsv: unread covers row {row!r}")
            counts[row[0], row[1]][mode] = int(row[2])
        for row in read_rows(folder / "sta.tsv", {"call"})["call"]:
            if row[0] in OTHER_EXCEPTIONS:
                others[row[0], row[1]].append(mode)
        found = re.search(r'^set ::so::root "([^"]+)"$', "\n".join(read_lines(folder / "audit.tcl")), re.M)
        if not found:
            raise ExcerptError(f"{folder}/audit.tcl does not name the project's root")
        root = found[1]

    path_rows = []
    for (command, site), modes in counts.items():
        place, text = constraint_text(repository, commit, root, site)
        if text.split(" ")[0] != command:
            raise ExcerptError(f"{place} at {commit} is not a {command}: {text!r}")
        path_rows.append((place, [modes.get(mode) for mode in MODES], text))
    other_rows = []
    for (command, site), modes in others.items():
        place, text = constraint_text(repository, commit, root, site)
        if text.split(" ")[0] != command:
            raise ExcerptError(f"{place} at {commit} is not a {command}: {text!r}")
        other_rows.append((place, ", ".join(modes), text))
    return sorted(path_rows, key=site_order), sorted(other_rows, key=site_order)


def site_order(row):
    file, _, number = row[0].rpartition(":")
    return file, int(number)


def simple_table(headings, rows, right=()):
    """A docutils simple table; the last column may run past its rule."""
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headings[column])] + [len(row[column]) for row in cells]) for column in range(len(headings))]
    widths[-1] = max(len(headings[-1]), 20)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [cell.rjust(width) if column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(parts).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in cells] + [rule, ""]


# Document

def figure(report, name):
    if name not in report.get("figures", {}):
        raise ExcerptError(f"report.json has no figure {name}")
    return report["figures"][name]


def compose(run, name, commit, repository):
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise ExcerptError(f"cannot read {run}/report.json: {error}")
    if "verdict" not in report:
        raise ExcerptError("report.json has no verdict")

    reports = {}
    for mode in MODES:
        for corner, kind in ((SLOW, "setup"), (FAST, "hold")):
            folder = run / "timing" / mode / corner
            if not folder.is_dir():
                raise ExcerptError(f"the run has no {folder}")
            paths = read_paths(folder / f"{kind}.rpt")
            wrong = [path.where() for path in paths if path.kind != {"setup": "max", "hold": "min"}[kind]]
            if wrong:
                raise ExcerptError(f"{wrong[0]}: a {kind} report holds a path of the other type")
            reports[mode, corner, kind] = paths

    title = f"{name} at {commit}: worst paths and exceptions"
    lines = [f".. Written by checks/path_excerpts.py from {run}", "", title, "=" * len(title), "",
             f"Sign-off verdict {report['verdict']}. Times are in ns as the timer printed them. Each excerpt folds "
             f"the clock trees into one line and keeps the first {HEAD_POINTS} and last {TAIL_POINTS} points "
             "of a longer data path.", ""]

    def worst_block(mode, corner, kind):
        path = worst(reports[mode, corner, kind], f"timing/{mode}/{corner}/{kind}.rpt")
        reported = figure(report, f"{kind}_slack_{mode}_{corner}_ns")
        if abs(path.slack - reported) > ROUNDING_NS:
            raise ExcerptError(f"the worst path of {path.report} has slack {path.slack}, the run reports {reported}")
        return excerpt_block(path, run, f"``{mode}``")

    heading = f"Worst setup paths at {SLOW}"
    lines += [heading, "-" * len(heading), ""]
    lines += [f"Next to the worst path of {' and '.join(f'``{mode}``' for mode in SETUP_MODES)}, each mode shows the "
              f"worst setup path of the group ``{CLOCK_GROUP}`` proper: launched at a register or SRAM macro on "
              f"``{CLOCK_GROUP}`` and captured at another, which leaves out recovery and removal checks, ports and "
              "clock gates. We take the worst such path of the group in the setup report and hold it to the worst "
              "endpoint row of the same kind in the timer's per-endpoint slacks (``sta.tsv``), which list each "
              "endpoint's worst slack and startpoint. The report keeps only the worst few paths of each group, so "
              "where none of them is such a path, the row stands in for it.", ""]
    for mode in MODES:
        if mode in SETUP_MODES:
            lines += worst_block(mode, SLOW, "setup")
        lines += clock_group_block(run, mode, reports[mode, SLOW, "setup"])

    heading = f"Worst hold paths at {FAST}"
    lines += [heading, "-" * len(heading), ""]
    for mode in MODES:
        lines += worst_block(mode, FAST, "hold")

    heading = "Clock-domain crossings"
    lines += [heading, "-" * len(heading), ""]
    crossing = worst(reports[CROSSING_MODE, SLOW, "setup"], f"timing/{CROSSING_MODE}/{SLOW}/setup.rpt",
                     CROSSING_GROUP)
    lines += [f"The crossings are bounded by delay limits, and the timer reports the paths under such a limit in "
              f"the group '{CROSSING_GROUP}' of the setup report. The worst of them in ``{CROSSING_MODE}`` at {SLOW}:",
              ""]
    lines += excerpt_block(crossing, run, f"``{CROSSING_MODE}``")
    lines += [f"The worst slack of each listed crossing in ``{CROSSING_MODE}`` at {SLOW}, taken from the "
              "worst path to each endpoint. The scan shift mode is not searched for crossings.", ""]
    crossings = crossing_table(run, run / "timing" / CROSSING_MODE / SLOW / "sta.tsv")
    lines += simple_table(["Entry", "Clocks", "Count", "Slack", "Worst"],
                          [(f"``{entry}``", *rest) for entry, *rest in crossings], right={2, 3})

    heading = "Timing exceptions"
    lines += [heading, "-" * len(heading), ""]
    path_rows, other_rows = exception_tables(run, repository, commit)
    totals = [sum(row[1][column] or 0 for row in path_rows) for column in range(len(MODES))]
    reported = figure(report, "excepted_endpoints")
    if sum(totals) != reported:
        raise ExcerptError(f"the exceptions take {sum(totals)} endpoints here, the run reports {reported}")
    if len(path_rows) + len(other_rows) != figure(report, "exceptions"):
        raise ExcerptError(f"{len(path_rows) + len(other_rows)} exceptions here, "
                           f"the run reports {figure(report, 'exceptions')}")
    lines += [f"Endpoints that each path exception takes at {SLOW}, per mode. The {sum(totals)} in all are the "
              f"run's excepted endpoints; ``func`` alone has {totals[0]}.", ""]
    lines += simple_table(["Site", *MODES, "Exception"],
                          [(place, *("-" if count is None else count for count in modes), f"``{text}``")
                           for place, modes, text in path_rows]
                          + [("all", *totals, "")], right={1, 2, 3})
    lines += [f"The rest of the run's {figure(report, 'exceptions')} exceptions set constants or disable arcs, "
              "and take no endpoints of their own.", ""]
    lines += simple_table(["Site", "Modes", "Setting"], [(place, modes, f"``{text}``")
                                                         for place, modes, text in other_rows])
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of the sign-off run")
    parser.add_argument("--name", required=True, help="the run's name, such as r07")
    parser.add_argument("--commit", required=True, help="the commit that the run signed off")
    parser.add_argument("--out", required=True, help="the reStructuredText file to write")
    parser.add_argument("--repository", default=str(Path(__file__).resolve().parents[1]),
                        help="the project's git repository (default: the one holding this script)")
    arguments = parser.parse_args()

    try:
        run = Path(arguments.run)
        if not run.is_dir():
            raise ExcerptError(f"no run folder {run}")
        text = compose(run, arguments.name, arguments.commit, Path(arguments.repository))
        Path(arguments.out).write_text(text)
    except (ExcerptError, OSError) as error:
        print(f"FAIL path excerpts: {error}", file=sys.stderr)
        return 1
    print(f"PASS path excerpts: {text.count(chr(10))} lines in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
