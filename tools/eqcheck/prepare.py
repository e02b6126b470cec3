#!/usr/bin/env python3
"""Lay out an equivalence job: the netlist, the synthesis stages and the job file.

The checker refuses inputs in its working folder and paths through links, so
everything is copied into the folder "in" below the real working folder.
"""

import argparse
import pathlib
import re
import shutil
import sys

TOP = "alwar_scc"
CLOCKS = ["clk", "ring_clk", "tck"]
RESETS = ["rst_n", "ring_rst_n", "trst_n"]


def fail(message):
    sys.exit(f"prepare.py: {message}")


def strip_output(text, port):
    """Turn an output port of the top into an inner wire of the same width."""
    header = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {TOP} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"the netlist has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    declared = re.search(rf"\bwire\s+(\[\d+:\d+\]\s*)?{port}\s*;", text)
    text, count = re.subn(rf"\boutput\s+(\[\d+:\d+\]\s*)?{port}\s*;", "" if declared else rf"wire \1{port};", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stages", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="working folder, holding in/ref.v")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, cells first")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--ignore", action="append", default=[], help="cells without function, such as fill")
    parser.add_argument("--mode", choices=["replace", "reset"], default="replace",
                        help="replace: from any power-up; reset: after all three resets, which traces faults better")
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    folder = options.folder.resolve()
    inputs = folder / "in"
    if not (inputs / "ref.v").is_file():
        fail(f"no reference at {inputs / 'ref.v'}")
    for path in [options.netlist, *map(pathlib.Path, options.lib)]:
        if not path.is_file():
            fail(f"missing {path}")
    if not (options.stages / "hints.lec").is_file():
        fail(f"no synthesis stages at {options.stages}")

    # Netlist and stages
    netlist = options.netlist.read_text()
    if options.scan:
        netlist = strip_output(netlist, "scan_out")
    (inputs / "net.v").write_text(netlist)
    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(options.stages.resolve(), inputs / "stages")

    # Job
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(str(pathlib.Path(lib).resolve()) for lib in options.lib)}",
        f"mode: {options.mode}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if options.mode == "reset":
        lines.append("reset: {" + ", ".join(f"{name}: 0" for name in RESETS) + "}")
        lines.append("reset_cycles: 8")
    if options.scan:
        lines.append("constants: {scan_en: 0}")
    if options.ignore:
        lines.append(f"ignored_cells: {quoted(options.ignore)}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
