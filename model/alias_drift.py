#!/usr/bin/env python3
"""Frequency-loop drift of the workload with spurs that alias at a gain state's update rate."""

import argparse
import contextlib
import math
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from alwar_model import CHANNELS, CLK_HZ, FRAME_CYCLES, MASK32  # noqa: E402
from make_cases import (FIRST_FRAME, FRAME_HZ, REPOSITORY, WORKLOAD_LOOP,  # noqa: E402
                        WORKLOAD_MAP, WORKLOAD_OFFSETS_HZ, WORKLOAD_SPUR_MHZ, GenerationError,
                        mean_nco_error_hz, require, suppression_db)

OUTPUT = os.path.join(REPOSITORY, "tests", "cases", "alias_drift.txt")
COMMAND = "python3 model/alias_drift.py"

LANES = 2
SLOTS = 2 * LANES
FRAMES = 16000
BLOCK = 1000
DRIFT_LIMIT_HZ = 100.0
PROCESSES = 4

WORKLOAD_STATES = (0, 31)
SPURS_HZ = tuple(1e6 * f for f in WORKLOAD_SPUR_MHZ[LANES])
FRAME_ALIAS_HZ = SPURS_HZ[0] + 3 * FRAME_HZ
HALF_ALIAS_HZ = SPURS_HZ[0] + 7 * FRAME_HZ / 2


@dataclass(frozen=True)
class DriftCase:
    name: str
    title: str
    spurs_hz: tuple
    states: tuple = WORKLOAD_STATES


def with_slot_1(frequency_hz):
    return (SPURS_HZ[0], frequency_hz) + SPURS_HZ[2:]


CASES = (
    DriftCase("control", "the workload as it is", SPURS_HZ),
    DriftCase("alias_at_frame_rate",
              "slot 1 at slot 0's spur + 3 F, an alias at F and so at F/2",
              with_slot_1(FRAME_ALIAS_HZ)),
    DriftCase("alias_at_half_rate",
              "slot 1 at slot 0's spur + 7 F/2, an alias at F/2 only",
              with_slot_1(HALF_ALIAS_HZ)),
    DriftCase("near_alias_2_khz",
              "slot 1 2 kHz below slot 0's spur + 7 F/2",
              with_slot_1(HALF_ALIAS_HZ - 2.0e3)),
    DriftCase("near_alias_10_khz",
              "slot 1 10 kHz below slot 0's spur + 7 F/2",
              with_slot_1(HALF_ALIAS_HZ - 10.0e3)),
    DriftCase("near_alias_2_khz_one_state",
              "the spurs of near_alias_2_khz with every channel in gain state 0",
              with_slot_1(HALF_ALIAS_HZ - 2.0e3), states=(0,)),
    DriftCase("workload_four_states",
              "the workload's spurs with four gain states in turn",
              SPURS_HZ, states=(0, 10, 20, 31)),
)


# Workload with other spurs, frame count and gain states

def gains_of(frame, states):
    return [states[(frame + c) % len(states)] for c in range(CHANNELS)]


@contextlib.contextmanager
def workload_with(case, frames):
    """make_cases.workload() itself, with its spur list, length and gain states swapped.

    The schedule is written inside workload(), so for other gain states we
    wrap random_spurs() and have the renderer replace each frame's states;
    for the workload's own states (0, 31) nothing but the spurs and the
    length changes.
    """
    saved = (make_cases.WORKLOAD_SPUR_MHZ, make_cases.WORKLOAD_FRAMES, make_cases.random_spurs)
    original = make_cases.random_spurs

    def random_spurs(rng, increments, _workload_states, *args, **kwargs):
        spurs = original(rng, increments, case.states, *args, **kwargs)
        render = spurs.render

        def rescheduled(schedule, peak=None):
            return render([(edge, gains_of(n, case.states))
                           for n, (edge, _) in enumerate(schedule)], peak)

        spurs.render = rescheduled
        return spurs

    make_cases.WORKLOAD_SPUR_MHZ = {LANES: tuple(f / 1e6 for f in case.spurs_hz)}
    make_cases.WORKLOAD_FRAMES = frames
    if case.states != WORKLOAD_STATES:
        make_cases.random_spurs = random_spurs
    try:
        yield
    finally:
        (make_cases.WORKLOAD_SPUR_MHZ, make_cases.WORKLOAD_FRAMES,
         make_cases.random_spurs) = saved


# Figures

def update_rate_hz(states):
    return FRAME_HZ / len(states)


def closest_aliases(spurs_hz, rate_hz):
    """The two slots whose spurs lie closest together modulo rate_hz, and their distance."""
    aliases = [f % rate_hz for f in spurs_hz]
    best = None
    for i in range(len(aliases)):
        for j in range(i + 1, len(aliases)):
            gap = abs(aliases[i] - aliases[j])
            gap = min(gap, rate_hz - gap)
            if best is None or gap < best[2]:
                best = (i, j, gap)
    return aliases, best


def error_rows(model, case_spurs, frames):
    """NCO error of each mapped tone, from the trims of the loop steps of each block."""
    tones = WORKLOAD_MAP[:SLOTS]
    rows = []
    for first in range(0, frames, BLOCK):
        low = FIRST_FRAME + FRAME_CYCLES * first
        high = FIRST_FRAME + FRAME_CYCLES * (first + BLOCK) if first + BLOCK < frames else math.inf
        row = []
        for k, t in enumerate(tones):
            trims = [trim for edge, tone, _, trim in model.steps
                     if tone == t and low <= edge < high]
            # Steps are binned by edge, 36 edges after their frame's capture, so the
            # first block holds two fewer than BLOCK and the open last one one more
            require(len(trims) >= BLOCK - 2,
                    f"{len(trims)} loop steps on tone {t} in frames {first} on")
            delta = ((model.base[t] - case_spurs[k] + (1 << 31)) & MASK32) - (1 << 31)
            row.append((delta + sum(trims) / len(trims)) * CLK_HZ / 2.0 ** 32)
        rows.append((first, row))
    return rows


def run_case(case, frames):
    started = time.time()
    with workload_with(case, frames):
        built, _ = make_cases.workload(LANES)
    model = built.simulate()
    elapsed = time.time() - started

    require(len(model.outputs) == frames, f"{case.name}: {len(model.outputs)} of {frames} "
            f"frames output")
    require(all(result.updates for result in model.frames[1:]),
            f"{case.name}: a frame after the first did not update")
    gains = [result.gains for result in model.frames]
    require(all(g == gains_of(n, case.states) for n, g in enumerate(gains)),
            f"{case.name}: gain states do not follow the pattern")

    rows = error_rows(model, built.spurs, frames)
    final_edge = FIRST_FRAME + FRAME_CYCLES * (frames - BLOCK)
    final = [mean_nco_error_hz(model, t, built.spurs[k], final_edge)
             for k, t in enumerate(WORKLOAD_MAP[:SLOTS])]
    # The last block row and mean_nco_error_hz() measure the same steps
    require(all(abs(a - b) < 1e-6 for a, b in zip(rows[-1][1], final)),
            f"{case.name}: block mean and mean_nco_error_hz disagree")
    settled = [max(abs(row[k]) for first, row in rows if first >= BLOCK) for k in range(SLOTS)]
    db = suppression_db(built, model, built.spurs, built.window)
    suppression = [float(db[:, k].min()) for k in range(SLOTS)]
    values = final + settled + suppression + [v for _, row in rows for v in row]
    require(all(math.isfinite(v) for v in values), f"{case.name}: a figure is not finite")
    return dict(rows=rows, final=final, settled=settled, suppression=suppression,
                elapsed=elapsed)


# Report

def hz(value):
    return f"{value:+9.1f}"


def case_lines(case, frames, figures):
    rate = update_rate_hz(case.states)
    aliases, (i, j, gap) = closest_aliases(case.spurs_hz, rate)
    drift = max(abs(v) for v in figures["final"]) > DRIFT_LIMIT_HZ
    tones = WORKLOAD_MAP[:SLOTS]
    if len(case.states) == 1:
        pattern = "every channel in every frame"
    else:
        pattern = (f"channel c in frame n takes the state at place (n + c) mod "
                   f"{len(case.states)} of this list")
    lines = [f"case {case.name}: {case.title}",
             "  spurs MHz            " + "  ".join(f"{f / 1e6:.6f}" for f in case.spurs_hz),
             "  NCO tones            " + "  ".join(f"{t:>9d}" for t in tones),
             "  start offsets Hz     " + " ".join(hz(o) for o in WORKLOAD_OFFSETS_HZ[:SLOTS]),
             f"  gain states          {', '.join(map(str, case.states))}; {pattern}",
             f"  update rate          F/{len(case.states)} = {rate / 1e6:.6f} MHz per gain state",
             "  spur mod rate kHz    " + "  ".join(f"{a / 1e3:9.3f}" for a in aliases),
             f"  closest pair         slots {i} and {j}, {gap / 1e3:.3f} kHz apart modulo "
             "the update rate",
             f"  frames               {frames}",
             "  NCO error Hz, mean of each 1000 frames",
             "  frames           " + " ".join(f"   tone {t}" for t in tones)]
    for first, row in figures["rows"]:
        span = f"{first}-{first + BLOCK - 1}"
        lines.append(f"  {span:<15s}" + " ".join(hz(v) for v in row))
    lines += ["  final drift Hz       " + " ".join(hz(v) for v in figures["final"])
              + "   (last 1000 frames)",
              "  largest from 1000    " + " ".join(f"{v:9.1f}" for v in figures["settled"])
              + "   (largest magnitude of a block mean)",
              "  suppression dB       " + " ".join(f"{v:9.1f}" for v in figures["suppression"])
              + "   (worst channel, last 128 frames)",
              f"  drift beyond {DRIFT_LIMIT_HZ:.0f} Hz  {'yes' if drift else 'no'}",
              ""]
    return lines, drift


def report_lines(frames, results):
    lines = [f"# Generated by model/alias_drift.py; regenerate with {COMMAND}, "
             f"compare with {COMMAND} --check; do not edit by hand",
             f"# The workload of model/make_cases.py (LANES = {LANES}, "
             + "step {step} leak {leak} kp {kp} ki {ki}".format(**WORKLOAD_LOOP)
             + f") run for {frames} frames with other spurs or gain states.",
             f"# F is the frame rate, {FRAME_HZ / 1e6:.6f} MHz. The NCO error is the NCO's "
             "frequency less its spur's, from the base and the mean trim of the loop steps.",
             f"# A case drifts when a tone's error over the last {BLOCK} frames is beyond "
             f"{DRIFT_LIMIT_HZ:.0f} Hz.",
             ""]
    drifting = []
    for case in CASES:
        block, drift = case_lines(case, frames, results[case.name])
        lines += block
        if drift:
            drifting.append(case.name)
    lines.append(f"drift beyond {DRIFT_LIMIT_HZ:.0f} Hz in: "
                 f"{', '.join(drifting) if drifting else 'no case'}")
    return lines, drifting


def run_all(frames, report):
    results = {}
    with ProcessPoolExecutor(max_workers=PROCESSES) as pool:
        futures = {case.name: pool.submit(run_case, case, frames) for case in CASES}
        for case in CASES:
            try:
                figures = futures[case.name].result()
            except Exception as error:
                # We drop the cases not yet started, so that a failure ends the run early
                pool.shutdown(cancel_futures=True)
                if isinstance(error, GenerationError):
                    raise GenerationError(f"case {case.name}: {error}") from None
                raise GenerationError(f"case {case.name} did not complete: "
                                      f"{type(error).__name__}: {error}") from None
            results[case.name] = figures
            report(f"alias_drift: {case.name}: {frames} frames in {figures['elapsed']:.1f} s "
                   f"({frames / figures['elapsed']:.0f} frames/s), final drift "
                   + ", ".join(f"{v:+.1f}" for v in figures["final"]) + " Hz")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=FRAMES,
                        help=f"frames per case, a multiple of {BLOCK} (default {FRAMES})")
    parser.add_argument("--out", default=OUTPUT, help="file for the figures")
    parser.add_argument("--check", action="store_true",
                        help="rerun and compare with --out, write nothing")
    args = parser.parse_args()

    started = time.time()
    try:
        require(args.frames % BLOCK == 0 and args.frames >= 3 * BLOCK,
                f"--frames {args.frames}: need a multiple of {BLOCK}, at least {3 * BLOCK}")
        results = run_all(args.frames, print)
        lines, drifting = report_lines(args.frames, results)
        require("control" not in drifting, "the control case drifts, so nothing compares")
    except GenerationError as error:
        print(f"alias_drift: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    try:
        if args.check:
            with open(args.out) as handle:
                old = handle.read().splitlines()
            new = text.splitlines()
            if old != new:
                line = next((n for n, (a, b) in enumerate(zip(old, new), 1) if a != b),
                            min(len(old), len(new)) + 1)
                print(f"alias_drift: {args.out} differs from the model's figures from line "
                      f"{line}", file=sys.stderr)
                return 1
            print(f"alias_drift: {args.out} matches the model")
        else:
            with open(args.out, "w") as handle:
                handle.write(text)
            print(f"alias_drift: wrote {args.out}")
    except OSError as error:
        print(f"alias_drift: {error}", file=sys.stderr)
        return 1

    print(f"alias_drift: drift beyond {DRIFT_LIMIT_HZ:.0f} Hz "
          + (f"seen in {', '.join(drifting)}" if drifting else "not seen in any case")
          + f"; {time.time() - started:.0f} s in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
