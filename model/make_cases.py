#!/usr/bin/env python3
"""Write the ALWAR-SCC test vectors (tests/cases/*.vec) from the reference model."""

import argparse
import math
import os
import sys
import tempfile
from collections import deque
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from alwar_model import (CHANNELS, CLK_HZ, FRAME_CYCLES, GAIN_STATES, LATENCY,  # noqa: E402
                         MAP_SLOTS, MASK32, NCO_TONES, AlwarScc, Bank, Config, cordic,
                         increment_of)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")

PERIOD_PS = 7273
FULL_SCALE = 8191
FRAME_HZ = CLK_HZ / FRAME_CYCLES

# Ring records keep this many edges apart: shifting 297 bits at 25 MHz
# takes about 1634 clk edges, and the bench shifts before each window.
RING_GAP = 2000
RING_MARGIN = 6

RESET_RELEASE = 16
FIRST_LOAD = (2040, 2140)
FIRST_FRAME = 2200


class GenerationError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GenerationError(message)


# Input signals

class Spurs:
    """Spur tones of the twelve channels plus a random signal, per gain state."""

    def __init__(self, rng, increments, amplitudes, phases, noise):
        self.rng = rng
        self.increments = list(increments)
        self.amplitudes = np.array(amplitudes, dtype=float)
        self.phases = np.array(phases, dtype=float)
        self.noise = np.full(CHANNELS, float(noise))
        self.parts = {}

    def turns(self, edge):
        return np.array([(inc * edge) & MASK32 for inc in self.increments]) / 2.0 ** 32

    def components(self, edge, gains):
        rows = np.arange(CHANNELS)
        amplitude = self.amplitudes[rows, gains] * self.present(edge)
        phase = self.phases[rows, gains]
        return amplitude * np.exp(1j * (2 * math.pi * self.turns(edge) + phase))

    def present(self, edge):
        return np.ones(len(self.increments))

    def render(self, schedule, peak=None):
        """Frames for [(edge, gains)]; with peak, each channel is scaled to reach it."""
        drawn = []
        for edge, gains in schedule:
            gains = np.array(gains)
            random = self.rng.uniform(-1.0, 1.0, (2, CHANNELS))
            drawn.append((edge, gains, random[0] + 1j * random[1]))

        if peak is not None:
            top = np.zeros(CHANNELS)
            for edge, gains, random in drawn:
                x = self.components(edge, gains).sum(axis=1) + self.noise * random
                top = np.maximum(top, np.maximum(abs(x.real), abs(x.imag)))
            scale = peak / top
            self.amplitudes *= scale[:, None, None]
            self.noise *= scale

        frames = []
        for edge, gains, random in drawn:
            tones = self.components(edge, gains)
            x = tones.sum(axis=1) + self.noise * random
            xi = [int(v) for v in np.rint(x.real)]
            xq = [int(v) for v in np.rint(x.imag)]
            require(all(-FULL_SCALE - 1 <= v <= FULL_SCALE for v in xi + xq),
                    f"input beyond 14 bits at edge {edge}")
            self.parts[edge] = (tones, x - tones.sum(axis=1))
            frames.append((edge, [int(g) for g in gains], xi, xq))
        return frames


def random_spurs(rng, increments, gain_states, amplitude_range, noise, phase_spread=math.pi):
    """Amplitude and phase per channel, gain state and spur, around a phase per channel."""
    count = len(increments)
    amplitudes = np.zeros((CHANNELS, GAIN_STATES, count))
    phases = np.zeros((CHANNELS, GAIN_STATES, count))
    centre = rng.uniform(-math.pi, math.pi, (CHANNELS, count))
    for g in gain_states:
        amplitudes[:, g, :] = rng.uniform(*amplitude_range, (CHANNELS, count))
        spread = rng.uniform(-phase_spread / 2, phase_spread / 2, (CHANNELS, count))
        phases[:, g, :] = centre + spread
    return Spurs(rng, increments, amplitudes, phases, noise)


# One scenario

class Case:
    def __init__(self, name, lanes, title):
        self.name = name
        self.lanes = lanes
        self.slots = 2 * lanes
        self.title = title
        self.resets = []
        self.loads = []
        self.ring_resets = []
        self.frames = {}
        self.spurs = []
        self.window = None
        self.figures = []
        self.end = None
        self.notes = []

    def reset(self, assert_edge, release_edge):
        self.resets.append((assert_edge, release_edge))

    def load(self, first, last, config):
        self.loads.append((first, last, config))

    def ring_reset(self, first, last, ring_cycles):
        self.ring_resets.append((first, last, ring_cycles))

    def offer(self, frames):
        for edge, gains, xi, xq in frames:
            require(edge not in self.frames, f"two frames at edge {edge}")
            self.frames[edge] = (gains, xi, xq)

    def start(self, config):
        """Ring reset and rst_n at edge 0, then the first image while the timer is idle."""
        self.ring_reset(0, 40, 4)
        self.reset(0, RESET_RELEASE)
        self.load(*FIRST_LOAD, config)

    def simulate(self, model_class=AlwarScc):
        ring_events = {first: config for first, _, config in self.loads}
        ring_events.update({first: Config() for first, _, _ in self.ring_resets})
        model = model_class(self.lanes)
        for edge in range(self.end + 1):
            rst_n = not any(a <= edge < r for a, r in self.resets)
            model.step(rst_n, self.frames.get(edge), ring_events.get(edge))
        self.check_timing(model)
        return model

    def check_timing(self, model):
        """Windows that leave the outcome independent of the landing cycle."""
        ring = sorted([(f, l, "CFG") for f, l, _ in self.loads]
                      + [(f, l, "RRST") for f, l, _ in self.ring_resets])
        for (_, last, kind), (first, _, next_kind) in zip(ring, ring[1:]):
            require(first - last >= RING_GAP,
                    f"{self.name}: {next_kind} at {first} too close to {kind} at {last}")
        for first, last, kind in ring:
            require(first <= last, f"{self.name}: empty {kind} window at {first}")
            for start in model.period_starts:
                require(not first - RING_MARGIN < start < last + RING_MARGIN,
                        f"{self.name}: period start {start} near the {kind} window "
                        f"{first}..{last}")
        for assert_edge, release_edge in self.resets:
            require(release_edge - assert_edge >= 8, f"{self.name}: rst_n pulse too short")
            for edge, _ in model.outputs:
                require(not assert_edge - 3 <= edge < assert_edge,
                        f"{self.name}: output at {edge} next to the rst_n assertion")
        last_output = max(edge for edge, _ in model.outputs)
        require(self.end >= last_output + 8, f"{self.name}: END before the last output")

    def lines(self, model, command):
        header = [f"# Generated by {command}; do not edit by hand",
                  f"# {self.title}"]
        header += [f"# {note}" for note in self.notes]
        header += [f"L {self.lanes}", f"P {PERIOD_PS}"]
        header += [f"SPUR {k} {inc:08x}" for k, inc in enumerate(self.spurs)]
        if self.window:
            header.append(f"WIN {self.window[0]} {self.window[1]}")
        header += [f"FIG {name} {value}" for name, value in self.figures]

        timed = []
        for first, last, cycles in self.ring_resets:
            timed.append((first, 0, f"RRST {first} {last} {cycles}"))
        for assert_edge, release_edge in self.resets:
            timed.append((assert_edge, 1, f"RST {assert_edge} {release_edge}"))
        for first, last, config in self.loads:
            require(Config.from_image(config.image()) == config, f"image at {first} does not decode")
            timed.append((first, 2, f"CFG {first} {last} {config.image():075x}"))
        for edge, (gains, xi, xq) in self.frames.items():
            timed.append((edge, 3, f"F {edge} {pack(gains, 5):015x} "
                          f"{pack(xi, 14):042x} {pack(xq, 14):042x}"))
        for edge, result in model.outputs:
            timed.append((edge, 4, f"O {edge} {pack(result.out_i, 16):048x} "
                          f"{pack(result.out_q, 16):048x}"))
        timed.sort()
        return header + [line for _, _, line in timed] + [f"END {self.end}"]


def pack(values, width):
    word = 0
    for c, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * c)
    return word


# Measurements

def suppression_db(case, model, increments, window):
    """Suppression per channel and spur: input over output correlation with the spur."""
    first, last = window
    count = len(increments)
    into = np.zeros((CHANNELS, count), dtype=complex)
    out = np.zeros((CHANNELS, count), dtype=complex)
    for edge, result in model.outputs:
        if not first <= edge <= last:
            continue
        _, xi, xq = case.frames[result.edge]
        turns = np.array([(inc * result.edge) & MASK32 for inc in increments]) / 2.0 ** 32
        rotation = np.exp(-2j * math.pi * turns)
        into += np.outer(np.array(xi) + 1j * np.array(xq), rotation)
        out += np.outer((np.array(result.out_i) + 1j * np.array(result.out_q)) / 4, rotation)
    return 20 * np.log10(abs(into) / np.maximum(abs(out), 1e-9))


def residual_db(spurs, result, cancelled):
    """Worst channel: output minus the uncancelled input, against the smallest cancelled spur."""
    tones, rest = spurs.parts[result.edge]
    expected = rest + tones.sum(axis=1) - tones[:, cancelled].sum(axis=1)
    out = (np.array(result.out_i) + 1j * np.array(result.out_q)) / 4
    residual = abs(out - expected)
    smallest = abs(tones[:, cancelled]).min(axis=1)
    return float(20 * np.log10(max(residual / smallest)))


def grid(first, count, spacing=FRAME_CYCLES):
    return [first + spacing * n for n in range(count)]


def period_window(start):
    """Ring window inside the period that starts at start."""
    return start + 6, start + 18


# Sanity checks of the model itself

def check_cordic():
    worst = 0.0
    for angle in range(1 << 16):
        c, s = cordic(angle)
        radians = 2 * math.pi * angle / (1 << 16)
        worst = max(worst, abs(c - 511 * math.cos(radians)), abs(s - 511 * math.sin(radians)))
    require(worst <= 2.0, f"CORDIC error {worst:.2f} LSB")
    return worst


def single_tone_case(lanes, offset_hz, channels, frames, loop_gains=None):
    """One spur at 10 MHz; with loop_gains (kp, ki) the loop is switched on after convergence."""
    rng = np.random.RandomState(11)
    spur_hz = 10.0e6
    spur = increment_of(spur_hz)
    base = [increment_of(20e6 + 1e6 * t) for t in range(NCO_TONES)]
    base[1] = increment_of(spur_hz + offset_hz)
    config = Config(cancel=1, adapt=1, step=3, tone_map=(1, 0, 2, 3, 4, 5), base=tuple(base))
    case = Case("sanity", lanes, "sanity")
    case.start(config)
    if loop_gains:
        start = FIRST_FRAME + FRAME_CYCLES * 84
        loop = replace(config, loop=1, kp=loop_gains[0], ki=loop_gains[1])
        case.load(*period_window(start), loop)
    spurs = random_spurs(rng, [spur], [7], (3000.0, 3000.0), 30.0)
    spurs.amplitudes[channels:, :, :] = 0.0
    case.offer(spurs.render([(e, [7] * CHANNELS) for e in grid(FIRST_FRAME, frames)]))
    case.end = FIRST_FRAME + FRAME_CYCLES * frames + LATENCY + 16
    model = case.simulate()
    last = model.outputs[-1][0]
    window = (last - 63 * FRAME_CYCLES, last)
    return case, model, suppression_db(case, model, [spur], window)


def mean_nco_error_hz(model, tone, increment, first_edge):
    """Average frequency error of an NCO tone from first_edge on, from its trim history."""
    trims = [trim for edge, t, _, trim in model.steps if t == tone and edge >= first_edge]
    require(trims, f"no loop steps on tone {tone}")
    trim = sum(trims) / len(trims)
    delta = ((model.base[tone] - increment + (1 << 31)) & MASK32) - (1 << 31)
    return (delta + trim) * CLK_HZ / 2.0 ** 32


def sanity_checks(lanes, report):
    worst = check_cordic()
    report(f"sanity: CORDIC worst error {worst:.3f} LSB against 511*cos/sin (limit 2)")

    _, _, db = single_tone_case(lanes, 0.0, channels=1, frames=240)
    require(db[0, 0] >= 30.0, f"single tone suppressed by {db[0, 0]:.1f} dB only")
    report(f"sanity: single tone on one channel suppressed by {db[0, 0]:.1f} dB (limit 30)")

    _, model, db = single_tone_case(lanes, 100.0, CHANNELS, 400, loop_gains=(21, 24))
    last = model.outputs[-1][0]
    error = mean_nco_error_hz(model, 1, increment_of(10.0e6), last - 100 * FRAME_CYCLES)
    require(abs(error) < 1.0, f"loop left {error:.2f} Hz of a 100 Hz offset")
    require(db.min() >= 30.0, f"loop case suppressed by {db.min():.1f} dB only")
    report(f"sanity: loop pulled a 100 Hz offset in to {error:+.3f} Hz on average "
           f"(integral {model.integral[1]}, ideal {-increment_of(100.0)}), "
           f"suppression {db.min():.1f} dB")


# Scenarios

# Spur frequencies spread evenly modulo half the frame rate: with the gain
# state toggling every frame, each state's weights are updated at that rate,
# and two tones that alias together there cannot be told apart.
WORKLOAD_SPUR_MHZ = {2: (8.952, 26.855, 13.249, 8.236),
                     3: (8.832, 26.497, 12.652, 7.4, 16.471, 34.136)}
TONE_SPUR_MHZ = (8.773, 26.318, 12.354, 6.982, 18.799, 33.48, 22.38, 45.654)


def tone_bases(frequencies_hz):
    """Base increments: the given tones, the rest parked on frequencies without spurs."""
    base = [increment_of(40.0e6 + 2.5e6 * t) for t in range(NCO_TONES)]
    for t, frequency in frequencies_hz.items():
        base[t] = increment_of(frequency)
    return tuple(base)


def placed(near_hz, fraction, rate_hz):
    """The frequency nearest near_hz that aliases to fraction * rate_hz at rate_hz."""
    return rate_hz * (round(near_hz / rate_hz - fraction) + fraction)


def full_map(tones):
    return tuple(tones) + (0,) * (MAP_SLOTS - len(tones))


def after_gap(edge, origin=FIRST_FRAME):
    """First period start on the grid through origin that leaves RING_GAP after edge."""
    periods = -(-(edge + RING_GAP - 6 - origin) // FRAME_CYCLES)
    return origin + FRAME_CYCLES * periods


# Peak workload. All twelve channels at full scale: the T spurs plus a
# uniform random signal of a tenth of the largest spur's amplitude, scaled
# per channel to a peak of 8100. Every tone slot mapped, a spur on every
# channel in every slot. Every channel toggles between gain 0 and 31 every
# frame (neighbouring channels in opposite states), each state with its own
# spur amplitudes (0.6 to 1.0 of the largest) and phases (within 90 degrees
# of each other). Cancel, adapt and loop on from the first frame, NCO bases
# 90 to 200 Hz off the spurs, a frame every 24 cycles for 560 frames; the
# suppression window is the last 128 output frames.
WORKLOAD_MAP = (3, 0, 6, 1, 7, 4)
WORKLOAD_OFFSETS_HZ = (150.0, -120.0, 100.0, -200.0, 130.0, -90.0)
WORKLOAD_FRAMES = 560
WORKLOAD_WINDOW = 128
WORKLOAD_LOOP = dict(step=3, leak=0, kp=22, ki=25)


def workload(lanes, settings=WORKLOAD_LOOP):
    slots = 2 * lanes
    rng = np.random.RandomState(1001)
    spur_hz = [1e6 * f for f in WORKLOAD_SPUR_MHZ[lanes]]
    tones = WORKLOAD_MAP[:slots]
    base = tone_bases({t: spur_hz[k] + WORKLOAD_OFFSETS_HZ[k] for k, t in enumerate(tones)})
    config = Config(cancel=1, adapt=1, loop=1, tone_map=full_map(tones), base=base, **settings)

    case = Case("workload", lanes, "peak workload: twelve channels at full scale, "
                "gain 0 <-> 31 every frame, cancel, adapt and loop on")
    case.start(config)
    spurs = random_spurs(rng, [increment_of(f) for f in spur_hz], (0, 31),
                         (0.6, 1.0), 0.1, phase_spread=math.pi / 2)
    edges = grid(FIRST_FRAME, WORKLOAD_FRAMES)
    schedule = [(e, [31 * ((n + c) % 2) for c in range(CHANNELS)]) for n, e in enumerate(edges)]
    case.offer(spurs.render(schedule, peak=8100.0))
    case.spurs = spurs.increments
    case.window = (edges[-WORKLOAD_WINDOW] + LATENCY, edges[-1] + LATENCY)
    case.end = edges[-1] + LATENCY + 24
    case.notes = [f"spurs {', '.join(f'{f / 1e6:.3f}' for f in spur_hz)} MHz on tones "
                  f"{', '.join(map(str, tones))}, bases off by "
                  f"{', '.join(f'{o:+.0f}' for o in WORKLOAD_OFFSETS_HZ[:slots])} Hz",
                  "step {step} leak {leak} kp {kp} ki {ki}".format(**settings)]

    def check(model, report):
        db = suppression_db(case, model, case.spurs, case.window)
        reached = int(sum(db[:, k].min() >= 20.0 for k in range(slots)))
        worst = ", ".join(f"{db[:, k].min():.1f}" for k in range(slots))
        report(f"workload: worst channel suppression per slot {worst} dB, "
               f"{reached} of {slots} tones at 20 dB or more")
        for k, t in enumerate(tones):
            error = mean_nco_error_hz(model, t, case.spurs[k], case.window[0] - LATENCY)
            report(f"workload: slot {k} tone {t} started {WORKLOAD_OFFSETS_HZ[k]:+.0f} Hz off, "
                   f"mean error in the window {error:+.2f} Hz")
        require(reached == slots, f"workload reached {reached} tones, not {slots}")
        case.figures = [("tones_per_channel", reached), ("frame_interval_cycles", FRAME_CYCLES),
                        ("latency_cycles", LATENCY)]

    return case, check


class Plan:
    """Frame edges and gain states, built in order."""

    def __init__(self):
        self.frames = []

    def stream(self, first, count, gain_of):
        for n in range(count):
            self.frames.append((first + FRAME_CYCLES * n, gain_of(n)))
        return first + FRAME_CYCLES * count

    def one(self, edge, gains):
        self.frames.append((edge, gains))


def same_gain(state):
    return [state] * CHANNELS


def frame_at(model, edge):
    for result in model.frames:
        if result.edge == edge:
            return result
    raise GenerationError(f"no accepted frame at edge {edge}")


def pass_through(case, result):
    _, xi, xq = case.frames[result.edge]
    return result.out_i == [v << 2 for v in xi] and result.out_q == [v << 2 for v in xq]


# Frame grid. One spur at 10 MHz (tone 2 in slot 0, base 40 Hz high, loop
# on), the other slots on tones without spurs, every channel cycling over
# four gain states. On the way: frames at 0, 24, 47 and 72 (47 is early and
# dropped, leaving grid point 48 empty), a missing frame, an off-grid frame
# 13 cycles late, and, once the weights of all four states have converged,
# ten frames in one state, a frame 31 cycles after the last one (7 late)
# and a change back to each of the other states.
GRID_GAINS = (5, 13, 22, 30)
GRID_RESIDUAL_DB = -26.0


def grid_case(lanes):
    slots = 2 * lanes
    rng = np.random.RandomState(1002)
    spur_hz = 10.0e6
    tones = (2, 0, 1, 3, 4, 5)[:slots]
    # Tones without spurs are kept well apart from the spur at the update
    # rate of one gain state, a quarter of the frame rate.
    parked = {t: placed(40.0e6 + 2.5e6 * t, 0.2 + 0.15 * n, FRAME_HZ / len(GRID_GAINS))
              for n, t in enumerate(tones[1:])}
    config = Config(cancel=1, adapt=1, loop=1, step=3, kp=23, ki=26,
                    tone_map=full_map(tones), base=tone_bases({2: spur_hz + 40.0, **parked}))
    case = Case("grid", lanes, "frame grid: early, missing and off-grid frames, "
                "realignment after convergence in four gain states")
    case.start(config)
    spurs = random_spurs(rng, [increment_of(spur_hz)], GRID_GAINS, (2500.0, 4000.0), 60.0)

    def cycling(n):
        return same_gain(GRID_GAINS[n % len(GRID_GAINS)])

    plan = Plan()
    edge = plan.stream(FIRST_FRAME, 60, cycling)
    early = edge
    for offset in (0, 24, 47, 72):
        plan.one(early + offset, cycling(offset // 24))
    edge = plan.stream(early + 96, 30, cycling)
    missing = edge
    edge = plan.stream(missing + FRAME_CYCLES, 30, cycling)
    off_grid = edge + 13
    single = plan.stream(off_grid, 80, cycling)
    edge = plan.stream(single, 10, lambda n: same_gain(GRID_GAINS[0]))
    late = edge - FRAME_CYCLES + 31
    plan.one(late, same_gain(GRID_GAINS[0]))
    edge = late + FRAME_CYCLES
    returns = []
    for state in GRID_GAINS[1:]:
        returns.append(edge)
        edge = plan.stream(edge, 6, lambda n, state=state: same_gain(state))
    edge = plan.stream(edge, 20, cycling)

    case.offer(spurs.render(plan.frames))
    case.end = plan.frames[-1][0] + LATENCY + 24
    case.notes = ["10 MHz spur on tone 2 (slot 0), base +40 Hz, step 3 kp 23 ki 26",
                  f"frames at {early}, {early + 24}, {early + 47} (early), {early + 72}; "
                  f"no frame at {missing}; off-grid at {off_grid}; 7 late at {late}"]

    def check(model, report):
        dropped = dict(model.dropped)
        require(dropped.get(early + 47) == "early",
                "frame 23 cycles after the last one not dropped")
        require(frame_at(model, early + 72).kind == "grid", "frame at 72 not on the grid")
        require(frame_at(model, off_grid).kind == "realign", "off-grid frame did not realign")
        require(frame_at(model, late).kind == "realign", "7-late frame did not realign")
        require(not frame_at(model, late).updates, "realigning frame updated")
        require(frame_at(model, late + FRAME_CYCLES).updates,
                "frame after the realignment did not update")

        before = [residual_db(spurs, frame_at(model, e), [0])
                  for e in grid(single - 4 * FRAME_CYCLES, 4)]
        after = [residual_db(spurs, frame_at(model, e), [0]) for e in returns]
        report(f"grid: residual spur before the run in one state {max(before):.1f} dB, "
               f"first frame back in states {GRID_GAINS[1:]} after the realignment "
               f"{', '.join(f'{db:.1f}' for db in after)} dB (limit {GRID_RESIDUAL_DB:.0f})")
        require(max(after) <= GRID_RESIDUAL_DB,
                f"stored weights no longer cancel after the realignment ({max(after):.1f} dB)")
        stale = residual_db(spurs, frame_at(model, late), [0])
        report(f"grid: the realigning frame itself, on the references of the cut period, "
               f"{stale:.1f} dB")
        error = mean_nco_error_hz(model, 2, spurs.increments[0], late)
        report(f"grid: tone 2 started 40 Hz high, mean error after the realignment "
               f"{error:+.2f} Hz")

    return case, check


# Tone-map changes while frames stream, as when the clock plan changes: the
# spurs present are those of the tones mapped, and they switch with the
# first frame under the new map. Each channel alternates between two gain
# states. Every image is loaded in the period of a frame n, so frame n + 2
# is the first built under it. With LANES = 2 slot 0 goes through tones 5,
# 6, 2, 6, 0 and 5, so the changes 2 -> 6 and 0 -> 5 come back to weights
# trained earlier; with LANES = 3 it goes through 6, 2 and 6. A tone comes
# back in the slot it was trained in, because a weight holds the phase
# offset of its slot's sampling cycle.
TONEMAP_STAGES = {2: ((5, 1, 7, 3), (6, 1, 7, 3), (2, 1, 7, 3),
                     (6, 1, 7, 3), (0, 1, 7, 3), (5, 1, 7, 3)),
                  3: ((6, 1, 7, 3, 4, 5), (2, 1, 7, 3, 4, 5), (6, 1, 7, 3, 4, 5))}
TONEMAP_CHANGES = {2: ((3, 2, 6), (5, 0, 5)), 3: ((2, 2, 6),)}
TONEMAP_OFFSETS_HZ = (25.0, -30.0, 20.0, -35.0, 30.0, -20.0, 35.0, -25.0)
TONEMAP_RESUMED_DB = -10.0
TONEMAP_SETTINGS = dict(step=3, kp=22, ki=25)


def tonemap_gains(n):
    return [c + 16 * ((n + c) % 2) for c in range(CHANNELS)]


def tonemap_case(lanes, settings=TONEMAP_SETTINGS):
    slots = 2 * lanes
    rng = np.random.RandomState(1003)
    spur_hz = [1e6 * f for f in TONE_SPUR_MHZ]
    base = tone_bases({t: f + TONEMAP_OFFSETS_HZ[t] for t, f in enumerate(spur_hz)})
    maps = [full_map(stage) for stage in TONEMAP_STAGES[lanes]]
    configs = [Config(cancel=1, adapt=1, loop=1, tone_map=m, base=base, **settings) for m in maps]

    case = Case("tonemap", lanes, "tone-map changes while frames stream")
    case.start(configs[0])
    loads = []
    edge = FIRST_LOAD[1]
    for config in configs[1:]:
        start = after_gap(edge)
        case.load(*period_window(start), config)
        loads.append(start)
        edge = start + 18
    last = loads[-1] + FRAME_CYCLES * 60
    count = (last - FIRST_FRAME) // FRAME_CYCLES
    spurs = random_spurs(rng, [increment_of(f) for f in spur_hz], range(GAIN_STATES),
                         (0.8, 1.0), 0.1)

    def present(edge):
        stage = sum(edge >= start + 2 * FRAME_CYCLES for start in loads)
        return np.isin(np.arange(NCO_TONES), maps[stage][:slots]).astype(float)

    spurs.present = present
    schedule = [(e, tonemap_gains(n)) for n, e in enumerate(grid(FIRST_FRAME, count))]
    case.offer(spurs.render(schedule, peak=7800.0))
    case.end = schedule[-1][0] + LATENCY + 24
    case.notes = ["maps " + " -> ".join(",".join(map(str, m[:slots])) for m in maps)
                  + f", loaded in the periods starting at {', '.join(map(str, loads))}",
                  "step {step} kp {kp} ki {ki}, spurs on the mapped tones".format(**settings)]

    def check(model, report):
        for stage, old, new in TONEMAP_CHANGES[lanes]:
            check_change(model, report, stage, old, new)
        for start in loads:
            first = frame_at(model, start + 2 * FRAME_CYCLES)
            db = residual_db(spurs, first, first.tones)
            report(f"tonemap: first frame under map {','.join(map(str, first.tones))} "
                   f"at {first.edge}, residual of the mapped spurs {db:.1f} dB")

        differ = differing_outputs(model, case.simulate(LiveMapModel))
        require(differ, "addressing with the map of the current period gives the same outputs")
        report(f"tonemap: addressing with the map of the current period start changes "
               f"{len(differ)} output frames, the first at edge {differ[0]}")

    def check_change(model, report, stage, old, new):
        start = loads[stage - 1]
        n1 = frame_at(model, start + FRAME_CYCLES)
        n2 = frame_at(model, start + 2 * FRAME_CYCLES)
        require(n1.tones[0] == old and n2.tones[0] == new,
                f"slot 0 change {old} -> {new} not at frame n + 2 ({n2.edge})")
        trained = max(n for n in range(stage) if maps[n][0] == new)
        unmapped_from = loads[trained] + 2 * FRAME_CYCLES
        for c in range(CHANNELS):
            for gain in (c, c + 16):
                old_word, new_word = gain * NCO_TONES + old, gain * NCO_TONES + new
                writes = [(e, a, w0, w1) for e, ch, a, w0, w1 in model.writes if ch == c]
                stray = [e for e, a, _, _ in writes
                         if a == new_word and unmapped_from <= e < n2.edge]
                require(not stray, f"tone {new} word of channel {c} gain {gain} written at "
                        f"{stray} while tone {new} was not mapped")
                stored = [w1 for e, a, _, w1 in writes if a == new_word and e < unmapped_from]
                resumed = [w0 for e, a, w0, _ in writes if a == new_word and e >= n2.edge]
                old_last = [(e, w1) for e, a, _, w1 in writes if a == old_word and e < n2.edge][-1]
                last_frame = max(f.edge for f in model.frames
                                 if f.edge < n2.edge and f.gains[c] == gain)
                require(stored and resumed and resumed[0] == stored[-1],
                        f"tone {new} of channel {c} gain {gain} does not resume its weights")
                require(old_last[0] == last_frame, f"tone {old} of channel {c} gain {gain} "
                        f"not written by the last frame under the old map")
                require(resumed[0] != old_last[1],
                        f"tone {new} of channel {c} gain {gain} holds the weights of tone {old}")
        db = residual_db(spurs, n2, n2.tones)
        require(db <= TONEMAP_RESUMED_DB,
                f"tone {new} does not cancel at frame n + 2 ({db:.1f} dB)")
        report(f"tonemap: slot 0 tone {old} -> {new}, frame n + 2 at {n2.edge}: the tone {new} "
               f"words of every channel and gain state resume their trained weights, untouched "
               f"since {unmapped_from}, residual {db:.1f} dB (limit {TONEMAP_RESUMED_DB:.0f}); "
               f"tone {old} last written by the frames under the old map")

    return case, check


class LiveMapModel(AlwarScc):
    """A faulty variant that takes weight addresses and loop tones from the write bank."""

    def read_bank(self):
        bank = super().read_bank()
        return Bank(bank.config, list(self.banks[self.write_bank].tones), bank.refs)


def differing_outputs(model, other):
    theirs = {edge: (r.out_i, r.out_q) for edge, r in other.outputs}
    return [edge for edge, r in model.outputs if theirs.get(edge) != (r.out_i, r.out_q)]


# Frequency loop near fractions of the frame rate. Two spurs, 2.1 kHz above
# a quarter and 3.3 kHz below half of the frame rate (137.5 MHz / 24), so
# the references turn by about 90 and 180 degrees from frame to frame. NCO
# bases 600 Hz high and 800 Hz low, loop on from the first frame, one gain
# state per channel; the other slots sit on tones without spurs, away from
# the spurs at the frame rate.
LOOP_SPURS_HZ = (FRAME_HZ / 4 + 2100.0, FRAME_HZ / 2 - 3300.0)
LOOP_OFFSETS_HZ = (600.0, -800.0)
LOOP_TONES = (5, 2, 0, 7, 3, 6)
LOOP_PARKED = (0.375, 0.75, 0.1, 0.875)
LOOP_FRAMES = 400
LOOP_SETTINGS = dict(step=3, kp=21, ki=23)
LOOP_SETTLED_HZ = 10.0


def loop_case(lanes):
    slots = 2 * lanes
    rng = np.random.RandomState(1004)
    tones = LOOP_TONES[:slots]
    bases = {tones[k]: LOOP_SPURS_HZ[k] + LOOP_OFFSETS_HZ[k] for k in range(2)}
    bases.update({t: placed(40.0e6 + 2.5e6 * t, LOOP_PARKED[n], FRAME_HZ)
                  for n, t in enumerate(tones[2:])})
    config = Config(cancel=1, adapt=1, loop=1, tone_map=full_map(tones),
                    base=tone_bases(bases), **LOOP_SETTINGS)
    case = Case("loop", lanes,
                "frequency loop with spurs near a quarter and half of the frame rate")
    case.start(config)
    spurs = random_spurs(rng, [increment_of(f) for f in LOOP_SPURS_HZ], range(GAIN_STATES),
                         (2000.0, 3500.0), 100.0)
    gains = [3 + 2 * c for c in range(CHANNELS)]
    edges = grid(FIRST_FRAME, LOOP_FRAMES)
    case.offer(spurs.render([(e, gains) for e in edges]))
    case.end = edges[-1] + LATENCY + 24
    case.notes = [f"spurs {LOOP_SPURS_HZ[0]:.1f} and {LOOP_SPURS_HZ[1]:.1f} Hz on tones "
                  f"{tones[0]} and {tones[1]}, bases {LOOP_OFFSETS_HZ[0]:+.0f} and "
                  f"{LOOP_OFFSETS_HZ[1]:+.0f} Hz off",
                  "step {step} kp {kp} ki {ki}".format(**LOOP_SETTINGS)]

    def check(model, report):
        settled = edges[-200]
        for k in range(2):
            error = mean_nco_error_hz(model, tones[k], spurs.increments[k], settled)
            report(f"loop: tone {tones[k]} started {LOOP_OFFSETS_HZ[k]:+.0f} Hz off, "
                   f"mean error over the last 200 frames {error:+.3f} Hz")
            require(abs(error) < LOOP_SETTLED_HZ,
                    f"loop did not pull tone {tones[k]} in ({error:+.2f} Hz)")
        window = (edges[-64] + LATENCY, edges[-1] + LATENCY)
        db = suppression_db(case, model, spurs.increments, window)
        report(f"loop: worst suppression over the last 64 frames {db.min():.1f} dB")
        require(db.min() >= 30.0, f"loop case suppressed by {db.min():.1f} dB only")

        differ = differing_outputs(model, case.simulate(LateLoopModel))
        require(differ, "a loop that reaches the references one frame late gives the same outputs")
        report(f"loop: with the trim reaching frame n + 3 instead of n + 2, {len(differ)} of "
               f"{len(model.outputs)} output frames differ, the first at edge {differ[0]}")

    return case, check


class LateLoopModel(AlwarScc):
    """A faulty variant whose trim reaches the increment 24 cycles late."""

    def _clear(self):
        super()._clear()
        depth = FRAME_CYCLES + 1
        self.trim_history = deque([[0] * NCO_TONES] * depth, maxlen=depth)

    def _advance_nco(self):
        if not self.nco_running:
            return
        self.trim_history.append(list(self.trim))
        delayed = self.trim_history[0]
        for t in range(NCO_TONES):
            self.phase[t] = (self.phase[t] + self.increment[t]) & MASK32
            self.increment[t] = (self.base[t] + delayed[t]) & MASK32


# Resets in traffic. After the first rst_n frames come at e0 + 259
# (dropped) and e0 + 260 with the ring at its defaults (pass-through); an
# image with cancel, adapt and loop follows. Then rst_n in mid-traffic with
# two frames in flight, frames during the reset and the weight clear and at
# e0 + 259 and e0 + 260 again; ring_rst_n in mid-traffic, whose defaults
# apply from the next period start; and a second image whose load window
# lies inside an rst_n pulse, which the frames after that reset follow.
# Last, 24 more rst_n pulses in mid-traffic under that image, each followed
# by three frames in one gain state, the first of them at another phase of
# the period. Only the second of the three may update, so a timer that ran on
# through the reset and the weight clear would show as a changed second
# frame whichever phase it kept.
RESETS_FIRST = (dict(step=3, kp=22, ki=25), (4, 1, 6, 2, 0, 3), {4: 9.5e6, 1: 22.9e6})
RESETS_SECOND = (dict(step=2, kp=23, ki=26), (6, 4, 1, 7, 2, 5), {6: 9.5e6, 4: 22.9e6})


def resets_case(lanes):
    slots = 2 * lanes
    rng = np.random.RandomState(1005)
    spur_hz = (9.5e6, 22.9e6)
    configs = []
    for settings, tones, spur_tones in (RESETS_FIRST, RESETS_SECOND):
        others = [t for t in range(NCO_TONES) if t not in spur_tones]
        bases = {t: placed(40.0e6 + 2.5e6 * t, 0.5 + 0.06 * n, FRAME_HZ / 2)
                 for n, t in enumerate(others)}
        bases.update({t: f + 50.0 for t, f in spur_tones.items()})
        configs.append(Config(cancel=1, adapt=1, loop=1, tone_map=full_map(tones[:slots]),
                              base=tone_bases(bases), **settings))
    case = Case("resets", lanes,
                "rst_n and ring_rst_n in mid-traffic, an image loaded during rst_n")
    case.ring_reset(0, 40, 4)
    case.reset(0, RESET_RELEASE)
    spurs = random_spurs(rng, [increment_of(f) for f in spur_hz], range(GAIN_STATES),
                         (2000.0, 3000.0), 80.0)

    def gains(n):
        return [(5 * c + 16 * (n % 2)) % 32 for c in range(CHANNELS)]

    plan = Plan()
    marks = {}

    # Defaults after the first reset
    origin = RESET_RELEASE + 260
    plan.one(origin - 1, gains(0))
    plan.stream(origin, 10, gains)

    # First image, then rst_n with two frames in flight
    load_start = after_gap(40, origin)
    case.load(*period_window(load_start), configs[0])
    edge = plan.stream(load_start - 3 * FRAME_CYCLES, 70, gains)
    in_flight = edge - FRAME_CYCLES
    marks["assert"] = in_flight + 5
    release = marks["assert"] + 12
    case.reset(marks["assert"], release)
    for offset in (FRAME_CYCLES, 2 * FRAME_CYCLES, 120):
        plan.one(in_flight + offset, gains(1))
    plan.one(release + 259, gains(1))
    marks["first"] = release + 260
    edge = plan.stream(marks["first"], 60, gains)

    # ring_rst_n in mid-traffic
    marks["ring"] = edge - FRAME_CYCLES
    case.ring_reset(*period_window(marks["ring"]), 4)
    plan.stream(edge, 10, gains)

    # Second image inside an rst_n pulse
    last_before = after_gap(period_window(marks["ring"])[1], marks["first"])
    plan.stream(last_before - 4 * FRAME_CYCLES, 5, gains)
    marks["second"] = last_before + 15
    release = marks["second"] + 40
    case.reset(marks["second"], release)
    case.load(marks["second"] + 10, marks["second"] + 30, configs[1])
    plan.one(release + 259, gains(2))
    marks["after"] = release + 260
    edge = plan.stream(marks["after"], 60, gains)

    # rst_n with the last frame in flight, then first frames at every phase
    phases = []
    for phase in range(FRAME_CYCLES):
        assert_edge = edge - FRAME_CYCLES + 12
        release = assert_edge + 8
        case.reset(assert_edge, release)
        phases.append(release + 260 + phase)
        edge = plan.stream(phases[-1], 3, lambda n, state=gains(phase): state)
    marks["phases"] = phases[0] - 268

    case.offer(spurs.render(plan.frames))
    case.end = plan.frames[-1][0] + LATENCY + 24
    case.notes = [f"spurs 9.5 and 22.9 MHz; first image tones {RESETS_FIRST[1][:slots]}, "
                  f"second image tones {RESETS_SECOND[1][:slots]}",
                  f"rst_n at {marks['assert']} and {marks['second']}, "
                  f"ring_rst_n in the period from {marks['ring']}",
                  f"rst_n 24 times from {marks['phases']}, first frames at e0 + 260 to e0 + 283"]

    def check(model, report):
        dropped = dict(model.dropped)
        outputs = {result.edge for _, result in model.outputs}

        require(dropped.get(origin - 1) == "not ready" and frame_at(model, origin).kind == "first",
                "frames at e0 + 259 and e0 + 260 after the first reset")
        require(all(pass_through(case, frame_at(model, e)) for e in grid(origin, 10)),
                "defaults do not pass through")

        lost = [in_flight - FRAME_CYCLES, in_flight]
        require(all(e in [f.edge for f in model.frames] and e not in outputs for e in lost),
                "frames in flight at rst_n were output")
        first_release = marks["assert"] + 12
        require(all(dropped.get(e) == "not ready" for e in
                    (in_flight + 24, in_flight + 48, in_flight + 120, first_release + 259)),
                "frames during the reset, the weight clear or at e0 + 259 accepted")
        first = frame_at(model, marks["first"])
        require(first.kind == "first" and pass_through(case, first),
                "first frame after rst_n not a pass-through start")
        require(frame_at(model, marks["first"] + FRAME_CYCLES).config == configs[0],
                "configuration lost over rst_n")
        report(f"resets: rst_n at {marks['assert']} dropped the frames at {lost}; "
               f"e0 + 259 dropped, e0 + 260 = {marks['first']} accepted and passed through")

        ring = marks["ring"]
        require(not pass_through(case, frame_at(model, ring + FRAME_CYCLES)),
                "ring_rst_n reached the frame at the next period start")
        later = [f for f in model.frames if ring + 2 * FRAME_CYCLES <= f.edge < marks["second"]]
        require(later and all(pass_through(case, f) for f in later),
                "frames after ring_rst_n do not pass through")
        require(all(f.config == Config() for f in later), "defaults not applied whole")
        report(f"resets: ring_rst_n in the period from {ring}: frame {ring + FRAME_CYCLES} "
               f"still cancels, {len(later)} frames from {ring + 2 * FRAME_CYCLES} pass through")

        after = frame_at(model, marks["after"])
        require(after.kind == "first" and pass_through(case, after),
                "first frame after the second rst_n not a pass-through start")
        following = [f for f in model.frames if marks["after"] < f.edge < marks["phases"]]
        require(all(f.config == configs[1] for f in following),
                "frames after the second rst_n do not follow the image loaded during it")
        window = (following[-32].edge + LATENCY, following[-1].edge + LATENCY)
        db = suppression_db(case, model, spurs.increments, window)
        report(f"resets: image loaded inside the rst_n pulse at {marks['second']}: all "
               f"{len(following)} later frames use it, suppression at the end {db.min():.1f} dB")
        require(db.min() >= 20.0, "second image does not cancel")

        for first in phases:
            trio = [frame_at(model, first + FRAME_CYCLES * n) for n in range(3)]
            require([f.kind for f in trio] == ["first", "grid", "grid"]
                    and [f.updates for f in trio] == [False, True, True],
                    f"frames from {first} after rst_n: not a start followed by two updates")
            require(trio[1].config == configs[1] and trio[1].gains == trio[0].gains,
                    f"second frame at {trio[1].edge} after rst_n: other image or gain state")
            require(pass_through(case, trio[0]) and pass_through(case, trio[1])
                    and not pass_through(case, trio[2]),
                    f"frames from {first} after rst_n: the third is the first to cancel")
        seconds = {first + FRAME_CYCLES for first in phases}
        for offset in range(FRAME_CYCLES):
            faulty = case.simulate(lambda lanes: RunningTimerModel(lanes, offset))
            differ = [e - LATENCY for e in differing_outputs(model, faulty)
                      if e - LATENCY in seconds]
            require(differ, f"a timer that runs through rst_n with its period starts at "
                    f"e0 + {offset} changes no second frame after rst_n")
        report(f"resets: rst_n 24 times from {marks['phases']}, first frames at e0 + 260 to "
               f"e0 + 283; a timer kept through rst_n with its period starts at any offset "
               f"from e0 changes the second frame of at least one of them")

    return case, check


class RunningTimerModel(AlwarScc):
    """A faulty variant whose frame timer, once started, runs on through rst_n.

    After the release its period starts fall on e0 + offset and every 24
    edges from there, so it writes the update stage into the banks during the
    weight clear and the first frame on that grid updates.
    """

    def __init__(self, lanes=2, offset=0):
        self.offset = offset
        self.kept = False
        super().__init__(lanes)

    def _clear(self):
        self.kept = self.kept or getattr(self, "timer_running", False)
        super()._clear()

    def step(self, rst_n=True, frame=None, ring=None):
        if rst_n and self.in_reset and self.kept:
            self.kept = False
            self.timer_running = True
            self.period_start = self.edge + 1 + self.offset - FRAME_CYCLES
        return super().step(rst_n, frame, ring)

    def _capture(self, edge, frame, kind):
        self.nco_running = True
        super()._capture(edge, frame, kind)


SCENARIOS = (("workload", workload), ("grid", grid_case), ("tonemap", tonemap_case),
             ("loop", loop_case), ("resets", resets_case))


def generate(lanes, folder, report):
    sanity_checks(lanes, report)
    command = f"model/make_cases.py --lanes {lanes}"
    written = []
    for name, build in SCENARIOS:
        case, check = build(lanes)
        model = case.simulate()
        check(model, report)
        lines = case.lines(model, command)
        path = os.path.join(folder, f"{name}.vec")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        frames = len(case.frames)
        require(frames <= 600, f"{name}: {frames} frames")
        size = os.path.getsize(path)
        require(size < 1 << 20, f"{name}: {size} bytes")
        report(f"{name}.vec: {frames} frames offered, {len(model.outputs)} output, {size} bytes")
        written.append(f"{name}.vec")
    return written


def check_committed(lanes, folder):
    """Regenerate into a temporary folder and compare with the committed vectors."""
    if not os.path.isdir(folder):
        return [f"no folder {folder}"]
    with tempfile.TemporaryDirectory() as scratch:
        written = generate(lanes, scratch, lambda line: None)
        problems = []
        for name in written:
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                problems.append(f"{name} missing from {folder}")
                continue
            with open(path) as committed, open(os.path.join(scratch, name)) as fresh:
                old, new = committed.read().splitlines(), fresh.read().splitlines()
            if old != new:
                line = next((n for n, (a, b) in enumerate(zip(old, new), 1) if a != b),
                            min(len(old), len(new)) + 1)
                problems.append(f"{name} differs from the model's output from line {line}")
        extra = sorted(set(n for n in os.listdir(folder) if n.endswith(".vec")) - set(written))
        problems += [f"{name} is not written by this generator" for name in extra]
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(2, 3), default=2)
    parser.add_argument("--out", help="folder for the vectors (tests/cases for LANES = 2)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate and compare with the vectors in --out, write nothing")
    args = parser.parse_args()

    folder = args.out or (CASES_DIR if args.lanes == 2 else None)
    if folder is None:
        parser.error("--out is needed for LANES = 3; tests/cases holds the LANES = 2 vectors")

    try:
        if args.check:
            problems = check_committed(args.lanes, folder)
            for problem in problems:
                print(f"make_cases: {problem}", file=sys.stderr)
            if problems:
                print("make_cases: vectors out of date; run model/make_cases.py", file=sys.stderr)
                return 1
            print(f"make_cases: the vectors in {folder} match the model")
            return 0
        os.makedirs(folder, exist_ok=True)
        generate(args.lanes, folder, print)
    except GenerationError as error:
        print(f"make_cases: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
