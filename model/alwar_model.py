#!/usr/bin/env python3
"""Bit-exact reference model of the ALWAR-SCC spur canceller."""

from dataclasses import dataclass, field
from functools import lru_cache

CHANNELS = 12
NCO_TONES = 8
GAIN_STATES = 32
WORDS = GAIN_STATES * NCO_TONES
MAP_SLOTS = 6

FRAME_CYCLES = 24
LATENCY = 31
CLEAR_CYCLES = 260
SAMPLE_EDGE = 14
LOOP_EDGE = 36

CLK_HZ = 137.5e6
MASK32 = (1 << 32) - 1
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


# Number formats

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


# CORDIC

@lru_cache(maxsize=None)
def cordic(angle):
    """Cosine and sine of a 16-bit angle (one turn is 2**16), in -511 to 511."""
    a = (angle + 8192) & 0xFFFF
    quadrant = a >> 14
    z = (a & 0x3FFF) - 8192
    x, y = 9930, 0
    for i, step in enumerate(ATAN):
        d = 1 if z >= 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * step
    cr = max(-511, min(511, rnd(x, 5)))
    sr = max(-511, min(511, rnd(y, 5)))
    return ((cr, sr), (-sr, cr), (-cr, -sr), (sr, -cr))[quadrant]


def reference(phase):
    return cordic(phase >> 16)


def increment_of(frequency_hz):
    return round(frequency_hz / CLK_HZ * (1 << 32)) & MASK32


# Configuration image

@dataclass(frozen=True)
class Config:
    cancel: int = 0
    adapt: int = 0
    loop: int = 0
    step: int = 0
    leak: int = 0
    kp: int = 0
    ki: int = 0
    tone_map: tuple = (0,) * MAP_SLOTS
    base: tuple = (0,) * NCO_TONES

    def image(self):
        fields = ((self.cancel, 0, 1), (self.adapt, 1, 1), (self.loop, 2, 1),
                  (self.step, 3, 4), (self.leak, 7, 4), (self.kp, 11, 6),
                  (self.ki, 17, 6))
        fields += tuple((t, 23 + 3 * k, 3) for k, t in enumerate(self.tone_map))
        fields += tuple((b, 41 + 32 * t, 32) for t, b in enumerate(self.base))
        image = 0
        for value, low, width in fields:
            if not 0 <= value < (1 << width):
                raise ValueError(f"field at bit {low} out of range: {value}")
            image |= value << low
        return image

    @classmethod
    def from_image(cls, image):
        def bits(low, width):
            return (image >> low) & ((1 << width) - 1)
        return cls(cancel=bits(0, 1), adapt=bits(1, 1), loop=bits(2, 1),
                   step=bits(3, 4), leak=bits(7, 4), kp=bits(11, 6),
                   ki=bits(17, 6),
                   tone_map=tuple(bits(23 + 3 * k, 3) for k in range(MAP_SLOTS)),
                   base=tuple(bits(41 + 32 * t, 32) for t in range(NCO_TONES)))


# Reference buffer bank

@dataclass
class Bank:
    config: Config
    tones: list
    refs: list

    @classmethod
    def empty(cls, slots):
        return cls(Config(), [0] * slots, [(0, 0)] * slots)


@dataclass
class FrameResult:
    edge: int
    kind: str
    updates: bool
    config: Config
    tones: list
    refs: list
    gains: list
    out_i: list
    out_q: list
    loop_sums: list = field(default_factory=list)


class AlwarScc:
    """ALWAR-SCC at the ports, one call of step() per rising clk edge.

    The NCO, the frame timer, the reference buffer and the loop steps run
    cycle by cycle. A frame is computed whole at its capture edge, which
    gives the same outputs and weights because every weight access of a
    frame falls between the previous frame's write-backs and the next
    frame's reads.
    """

    def __init__(self, lanes=2):
        if lanes not in (2, 3):
            raise ValueError("LANES is 2 or 3")
        self.lanes = lanes
        self.slots = 2 * lanes
        self.edge = -1
        self.update_stage = None
        self.in_reset = True
        self.ready_edge = None
        self.e0 = None
        self.outputs = []
        self.frames = []
        self.dropped = []
        self.period_starts = []
        self.writes = []
        self.steps = []
        self._clear()

    def _clear(self):
        self.phase = [0] * NCO_TONES
        self.increment = [0] * NCO_TONES
        self.base = [0] * NCO_TONES
        self.trim = [0] * NCO_TONES
        self.integral = [0] * NCO_TONES
        self.nco_running = False
        self.timer_running = False
        self.period_start = None
        self.last_accepted = None
        self.banks = [Bank.empty(self.slots), Bank.empty(self.slots)]
        self.write_bank = 0
        self.pending_outputs = {}
        self.pending_steps = {}
        self.out_i = [0] * CHANNELS
        self.out_q = [0] * CHANNELS
        self.weights = [[(0, 0)] * WORDS for _ in range(CHANNELS)]

    # One rising clk edge

    def step(self, rst_n=True, frame=None, ring=None):
        """Advance to the next edge.

        frame is (gains, xi, xq) when in_valid is sampled high, ring is the
        Config that lands in the update stage at this edge (Config() for a
        ring reset). Returns the FrameResult output at this edge, if any.
        """
        self.edge += 1
        edge = self.edge
        output = None

        if not rst_n:
            self._clear()
            self.in_reset = True
            self.ready_edge = None
            if frame is not None:
                self.dropped.append((edge, "reset"))
        else:
            if self.in_reset:
                self.in_reset = False
                self.e0 = edge
                self.ready_edge = edge + CLEAR_CYCLES
            self._advance_nco()
            self._loop_steps(edge)
            self._frame_timer(edge, frame)
            self._sample_references(edge)
            output = self._emit(edge)

        if ring is not None:
            self.update_stage = ring
        return output

    # NCO bank

    def _advance_nco(self):
        if not self.nco_running:
            return
        for t in range(NCO_TONES):
            self.phase[t] = (self.phase[t] + self.increment[t]) & MASK32
            self.increment[t] = (self.base[t] + self.trim[t]) & MASK32

    def _sample_references(self, edge):
        if not self.timer_running:
            return
        k = edge - self.period_start - SAMPLE_EDGE
        if 0 <= k < self.slots:
            bank = self.banks[self.write_bank]
            t = bank.tones[k]
            # Carried forward to the next grid point, so a tone's phase does not depend on its slot
            ahead = FRAME_CYCLES - SAMPLE_EDGE - k
            bank.refs[k] = reference((self.phase[t] + ahead * self.increment[t]) & MASK32)

    # Frame timer and reference buffer

    def _ready(self, edge):
        if self.in_reset or self.ready_edge is None or edge < self.ready_edge:
            return False
        return self.last_accepted is None or edge - self.last_accepted >= FRAME_CYCLES

    def _frame_timer(self, edge, frame):
        wrap = self.timer_running and edge == self.period_start + FRAME_CYCLES
        accepted = frame is not None and self._ready(edge)
        if frame is not None and not accepted:
            early = edge >= self.ready_edge and self.last_accepted is not None
            self.dropped.append((edge, "early" if early else "not ready"))

        if not accepted:
            if wrap:
                self._start_period(edge, swap=True)
            return

        if not self.timer_running:
            kind = "first"
            self.nco_running = True
        elif wrap:
            kind = "grid"
        else:
            kind = "realign"

        # An off-grid frame keeps the bank roles of the period it cuts
        self._start_period(edge, swap=(kind == "grid"))
        self._capture(edge, frame, kind)

    def _start_period(self, edge, swap):
        if self.update_stage is None:
            raise RuntimeError(f"period start at edge {edge} with an undefined update stage")
        if swap:
            self.write_bank ^= 1
        stage = self.update_stage
        self.base = list(stage.base)
        bank = self.banks[self.write_bank]
        bank.config = stage
        bank.tones = list(stage.tone_map[:self.slots])
        self.timer_running = True
        self.period_start = edge
        self.period_starts.append(edge)

    def read_bank(self):
        return self.banks[self.write_bank ^ 1]

    # Datapath of one frame

    def _capture(self, edge, frame, kind):
        gains, xi, xq = frame
        bank = self.read_bank()
        config = bank.config
        tones = list(bank.tones)
        refs = list(bank.refs)
        updates = kind == "grid" and config.cancel == 1 and config.adapt == 1
        loop_sums = [0] * self.slots
        out_i, out_q = [], []

        for c in range(CHANNELS):
            addresses = [gains[c] * NCO_TONES + t for t in tones]
            words = [self.weights[c][a] for a in addresses]

            products = []
            for (wi, wq), (rc, rs) in zip(words, refs):
                products.append((wi * rc - wq * rs, wi * rs + wq * rc))

            ei, eq = xi[c] << 2, xq[c] << 2
            if config.cancel and kind == "grid":
                ei = sat16(ei - rnd(sum(p[0] for p in products), 9))
                eq = sat16(eq - rnd(sum(p[1] for p in products), 9))
            out_i.append(ei)
            out_q.append(eq)

            if not updates:
                continue

            # Write-backs in slot order; a tone named twice keeps the later slot's word
            shift = 9 + config.step
            for k in range(self.slots):
                (wi, wq), (rc, rs) = words[k], refs[k]
                gi = ei * rc + eq * rs
                gq = eq * rc - ei * rs
                new = (sat16(wi - self._leak(wi, config.leak) + rnd(gi, shift)),
                       sat16(wq - self._leak(wq, config.leak) + rnd(gq, shift)))
                self.weights[c][addresses[k]] = new
                self.writes.append((edge, c, addresses[k], words[k], new))
                yi, yq = products[k]
                loop_sums[k] += eq * yi - ei * yq

        self.last_accepted = edge
        result = FrameResult(edge, kind, updates, config, tones, refs, list(gains),
                             out_i, out_q, loop_sums)
        self.frames.append(result)
        self.pending_outputs[edge + LATENCY] = result

        if updates and config.loop:
            for k in range(self.slots):
                step = (tones[k], loop_sums[k], config.kp, config.ki)
                self.pending_steps.setdefault(edge + LOOP_EDGE + k, []).append(step)

    @staticmethod
    def _leak(value, leak):
        return value >> leak if leak else 0

    # Frequency loop

    def _loop_steps(self, edge):
        for tone, total, kp, ki in self.pending_steps.pop(edge, ()):
            integral_step = sat32(total >> ki)
            integral = sat32(self.integral[tone] + integral_step)
            self.trim[tone] = sat32(sat32(total >> kp) + integral)
            self.integral[tone] = integral
            self.steps.append((edge, tone, total, self.trim[tone]))

    # Output register

    def _emit(self, edge):
        result = self.pending_outputs.pop(edge, None)
        if result is not None:
            self.out_i = result.out_i
            self.out_q = result.out_q
            self.outputs.append((edge, result))
        return result
