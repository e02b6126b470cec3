#!/usr/bin/env python3
"""Prove gated RTL against the RTL before its gates, each clock gate read as the enable of its registers."""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

TOP = "alwar_scc"
CLOCKS = ["clk", "ring_clk", "tck"]
GATE_CELL = "sg13g2_slgcp_1"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBS = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]
IDCODE = re.compile(r"(localparam\s+logic\s+\[31:0\]\s+IDCODE_VALUE\s*=\s*)32'h([0-9A-Fa-f_]+)")


def fail(message):
    sys.exit(f"rtl_gating.py: {message}")


def run(command, log, cwd=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode
    return status


def sources(design):
    try:
        files = json.load(open(design))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no file list in {design}: {error}")
    paths = [pathlib.Path(name) for name in files]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    return paths


def idcode_of(paths):
    tap = [path for path in paths if path.name == "tap_controller.sv"]
    if len(tap) != 1:
        fail("no single tap_controller.sv among the sources")
    values = IDCODE.findall(tap[0].read_text())
    if len(values) != 1:
        fail(f"{tap[0]} holds {len(values)} IDCODE values")
    return tap[0], values[0][1]


def reference(paths, out, log, lanes):
    command = ["gatesyn", "ref", "--top", TOP, "-G", f"LANES={lanes}"]
    for lib in LIBS:
        command += ["--lib", str(lib)]
    command += ["-o", str(out), "--findings", str(out.with_suffix(".findings")), *map(str, paths)]
    if run(command, log) != 0 or not out.is_file():
        fail(f"no reference {out}, see {log}")
    stops = [line for line in out.with_suffix(".findings").read_text().splitlines() if line.startswith("stop")]
    if stops:
        fail(f"the reference {out} stopped: {stops[0]}")


def lower(reference_file, out, log):
    """Lower a reference to one-bit cells, and count its registers that nothing reads."""
    counts = [out.parent / (out.name + f".{stage}") for stage in ("all", "read")]
    script = "".join(f"read_liberty -lib {lib}; " for lib in LIBS)
    script += (f"read_verilog -icells {reference_file}; hierarchy -top {TOP}; techmap; setundef -zero; "
               f"tee -q -o {counts[0]} select -list t:$_*DFF*; design -save lowered; "
               f"opt_clean; tee -q -o {counts[1]} select -list t:$_*DFF*; design -load lowered; "
               f"setattr -set keep 1 t:$_*DFF* t:$_DLATCH*; opt_clean; write_verilog -noattr -noexpr {out}")
    if run(["yosys", "-q", "-p", script], log) != 0 or not all(path.is_file() for path in [out, *counts]):
        fail(f"could not lower {reference_file}, see {log}")
    registers = [len(path.read_text().split()) for path in counts]
    return registers[0] - registers[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--golden", required=True, help="design file of the RTL without the new gates")
    parser.add_argument("--candidate", required=True, help="design file of the gated RTL")
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="working folder, made anew")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    options = parser.parse_args()

    for lib in LIBS:
        if not lib.is_file():
            fail(f"missing library {lib}")
    for tool in ["gatesyn", "eqcheck", "yosys"]:
        if not shutil.which(tool):
            fail(f"{tool} is not on the path")

    # Folders
    # The checker refuses paths through links and inputs in its own folder.
    folder = options.folder.resolve()
    if folder.exists() and any(folder.iterdir()) and not (folder / "job.yaml").exists():
        fail(f"{folder} holds other files; give a new folder")
    shutil.rmtree(folder, ignore_errors=True)
    inputs = folder / "in"
    golden_rtl = folder / "golden_rtl"
    inputs.mkdir(parents=True)
    golden_rtl.mkdir()

    # Golden with the candidate's IDCODE
    golden = sources(options.golden)
    candidate = sources(options.candidate)
    _, value = idcode_of(candidate)
    tap, _ = idcode_of(golden)
    copies = []
    for path in golden:
        copy = golden_rtl / path.name
        if copy.exists():
            fail(f"two golden sources are named {path.name}")
        text = path.read_text()
        if path == tap:
            text = IDCODE.sub(lambda match: match[1] + "32'h" + value, text)
        copy.write_text(text)
        copies.append(copy)

    # References
    # The checker refuses word cells on the candidate's side, so Yosys lowers
    # the candidate to one-bit cells. An x that this leaves is set to 0, and
    # the proof then has to show that no value of the golden's x is seen.
    reference(copies, inputs / "golden.v", folder / "ref_golden.log", options.lanes)
    reference(candidate, folder / "candidate_ref.v", folder / "ref_candidate.log", options.lanes)
    unread = [lower(inputs / "golden.v", folder / "golden_cells.v", folder / "lower_golden.log"),
              lower(folder / "candidate_ref.v", inputs / "candidate.v", folder / "lower.log")]

    # Job
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(LIBS)}",
        "registers: paired",
        "clock_gates: as_enables",
        "coarse_cells: true",
        "fine_cells: both",
        "golden_x: free",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")

    # Proof
    # Registers pair by name, and scan_en is held at 0, where the new gates
    # act as they do in function.
    status = run(["eqcheck", "--config", "job.yaml"], folder / "run.log", cwd=folder)
    verdict = [line for line in (folder / "run.log").read_text().splitlines() if "Verdict" in line]
    print(verdict[-1] if verdict else f"eqcheck gave no verdict, see {folder / 'run.log'}")
    if status != 0:
        fail(f"eqcheck exit {status}, see {folder / 'run.log'}")

    # Every register paired
    # The checker pairs no register that no output or register reads, and no
    # clock gate, so these two counts must make up the registers left over.
    try:
        report = json.load(open(folder / "report.json"))
        unpaired = report["registers"]["unpaired"]
        paired = report["registers"]["paired"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"unreadable report: {error}")
    gates = [(inputs / name).read_text().count(GATE_CELL + " ") for name in ("golden.v", "candidate.v")]
    expected = [gate + spare for gate, spare in zip(gates, unread)]
    if report.get("verdict") != "EQUIVALENT" or list(unpaired) != expected:
        fail(f"verdict {report.get('verdict')}, unpaired registers {unpaired} against {expected} "
             f"(clock gates {gates}, registers that nothing reads {unread})")
    print(f"{paired} registers paired; clock gates {gates[0]} in the golden and {gates[1]} in the candidate; "
          f"{unread[0]} and {unread[1]} registers that nothing reads")


if __name__ == "__main__":
    main()
