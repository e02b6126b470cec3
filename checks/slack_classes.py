#!/usr/bin/env python3
"""Endpoint slack of a sign-off run's timing tables, by path class and by unit."""

import argparse
import re
import sys
from pathlib import Path

# The first class whose start and end patterns both match takes a path, as
# in flow/timing_classes.tcl
CLASSES = [
    ("sram_read", r"u_sram/", r"."),
    ("sram_write", r".", r"u_sram/"),
    ("trim_to_increment", r"^u_frequency_loop\..*trim", r"^u_nco_bank\.inc"),
    ("sample_hold", r".", r"u_lms_lane\.sample_hold"),
    ("token", r"sel_channel|\.token", r"."),
    ("lane_to_wrapper", r"^g_lane\[", r"^g_channel\["),
    ("bist", r"^u_memory_bist\.", r"."),
    ("bist", r".", r"^u_memory_bist\."),
    ("frame_input", r"^in_", r"."),
    ("frame_output", r".", r"^out_"),
    ("input_port", r"^[^/.]+$", r"."),
    ("output_port", r".", r"^[^/.]+$"),
    ("nco_cordic", r"^u_nco_bank\.", r"^u_nco_bank\."),
    ("lane", r"^g_lane\[", r"^g_lane\["),
    ("other", r".", r"."),
]

UNITS = [
    ("interface", r"^u_frame_(input|output)\."),
    ("lane_0", r"^g_lane\[0\]\."),
    ("lane_1", r"^g_lane\[1\]\."),
    ("lane_2", r"^g_lane\[2\]\."),
    ("nco_cordic", r"^u_nco_bank\."),
    ("reference_buffer", r"^u_reference_buffer\."),
    ("frequency_loop", r"^u_(frequency_loop|trim_readback)\."),
    ("wrappers", r"^g_channel\[\d+\]\.u_weight_memory\."),
    ("sequencer", r"^u_frame_sequencer\."),
    ("ring", r"^u_config_ring\."),
    ("tap_bist", r"^u_(tap_controller|memory_bist)\."),
    ("ports", r"^[^/.]+$"),
]


class TableError(Exception):
    pass


def path_class(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def path_unit(end):
    for name, pattern in UNITS:
        if re.search(pattern, end):
            return name
    return "other"


def read_slacks(table, check):
    """Rows of one check (setup or hold) of a sign-off timing table: slack, end pin, start pin."""
    delay = {"setup": "max", "hold": "min"}[check]
    roles = (check, "output " + check)
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise TableError(f"{table}:{number}: a slack row of {len(fields)} fields, not 7")
        _, kind, role, _, value, end, start = fields
        if kind != delay or role not in roles:
            continue
        try:
            rows.append((float(value), end, start))
        except ValueError:
            raise TableError(f"{table}:{number}: slack '{value}' is no number")
    return rows


def summary(rows, key, window):
    groups = {}
    for slack, end, start in rows:
        name = key(start, end)
        group = groups.setdefault(name, {"worst": slack, "path": (start, end), "failing": 0, "negative": 0.0,
                                         "within": 0, "endpoints": 0})
        group["endpoints"] += 1
        if slack < window:
            group["within"] += 1
        if slack < 0:
            group["failing"] += 1
            group["negative"] += slack
        if slack < group["worst"]:
            group["worst"] = slack
            group["path"] = (start, end)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    parser.add_argument("--window", type=float, default=0.6, help="count the endpoints with less slack (ns)")
    arguments = parser.parse_args()
    table = Path(arguments.run) / "timing" / arguments.mode / arguments.corner / "sta.tsv"
    try:
        if not table.is_file():
            raise TableError(f"no timing table {table}")
        rows = read_slacks(table, arguments.check)
        if not rows:
            raise TableError(f"{table} has no {arguments.check} slack rows")
    except TableError as error:
        print(f"FAIL slack classes: {error}")
        return 1

    rows = [(slack, end.replace("\\", ""), start.replace("\\", "")) for slack, end, start in rows]
    print(f"{arguments.check} of {arguments.mode} at {arguments.corner}, {len(rows)} endpoints, "
          f"from {table}")
    for kind, key in (("class", path_class), ("unit", lambda start, end: path_unit(end))):
        print()
        print(f"{kind:<18} {'worst':>8} {'failing':>8} {'total neg':>10} {'< ' + str(arguments.window):>8} "
              f"{'endpoints':>9}  worst path")
        groups = summary(rows, key, arguments.window)
        for name in sorted(groups, key=lambda name: groups[name]["worst"]):
            group = groups[name]
            start, end = group["path"]
            print(f"{name:<18} {group['worst']:8.3f} {group['failing']:8d} {group['negative']:10.3f} "
                  f"{group['within']:8d} {group['endpoints']:9d}  {start} -> {end}")
    worst = min(slack for slack, _, _ in rows)
    negative = sum(slack for slack, _, _ in rows if slack < 0)
    print()
    print(f"worst {worst:.3f} ns, total negative {negative:.3f} ns, "
          f"failing endpoints {sum(1 for slack, _, _ in rows if slack < 0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
