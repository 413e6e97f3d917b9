#!/usr/bin/env python3
# ============================================================================
# rap_model.py : bit-accurate reference model and case generator
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ELEMENTS = 16
GATES = 256
BEAMS = 16
GROUP_BEAMS = 4
PULSE_BEATS = ELEMENTS * GATES
LOG_BEATS = 2048
EDGE_BEATS = 8
MAP_BEATS = LOG_BEATS + EDGE_BEATS
POWER_MAX = (1 << 24) - 1
NO_EDGE = 0xFFFF

GENERATOR = "model/rap_model.py"

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
DWELL = 0x0003
STEP = 0x0004
CODE = 0x0005
CODE_LENGTH = 0x0006
SCALE = 0x0007
WINDOW = 0x0008
THRESHOLD = 0x0009
WEIGHT = 0x1000

ID_VALUE = 0x52415001

RW_MASKS = {
    CONTROL: 0x1,
    DWELL: 0xFF,
    STEP: 0xFF,
    CODE: 0xFFFF,
    CODE_LENGTH: 0xF,
    SCALE: 0x1F,
    WINDOW: 0x7FF,
    THRESHOLD: 0xFFFF,
}

DWELL_SETTINGS = (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD)

STATUS_RUNNING = 0x001
STATUS_BANK = 0x002
STATUS_DUMP_BUSY = 0x004
STATUS_REFUSED = 0x100


def weight_address(bank, beam, element):
    return WEIGHT | (bank << 8) | (beam << 4) | element


def weight_word(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


# ----------------------------------------------------------------------------
# Datapath
# ----------------------------------------------------------------------------

def split_samples(words):
    words = np.asarray(words, dtype=np.int64).reshape(GATES, ELEMENTS)
    return signed(words >> 16, 16), signed(words, 16)


def beamform(words, weights):
    """Beam outputs of one pulse: (I, Q), each gates x 16 beams."""
    x_i, x_q = split_samples(words)
    w_i = weights[:, :, 0].astype(np.int64)
    w_q = weights[:, :, 1].astype(np.int64)
    acc_re = x_i @ w_i.T - x_q @ w_q.T
    acc_im = x_q @ w_i.T + x_i @ w_q.T
    y_i = np.clip((acc_re + 1024) >> 11, -32767, 32767)
    y_q = np.clip((acc_im + 1024) >> 11, -32767, 32767)
    return y_i, y_q


def corner_turn_address(local_beam, gate):
    """Word and half of one sample in a corner-turn buffer."""
    return 128 * local_beam + gate // 2, gate % 2


def corner_turn(y_i, y_q):
    """Beam-interleaved beamformer output in gate order, beam by beam."""
    return y_i.T.copy(), y_q.T.copy()


def code_chips(code, length):
    return np.array([-1 if (code >> k) & 1 else 1 for k in range(length)], dtype=np.int64)


def compress(x, code, length):
    """Correlation of one beam's gates against the code; gates past 255 read 0."""
    chips = code_chips(code, length)
    padded = np.concatenate([np.asarray(x, dtype=np.int64), np.zeros(length, dtype=np.int64)])
    y = np.zeros(GATES, dtype=np.int64)
    for k, chip in enumerate(chips):
        y += chip * padded[k:k + GATES]
    return y


def power(y_i, y_q, scale):
    return np.minimum((y_i * y_i + y_q * y_q) >> scale, POWER_MAX)


def integrate(powers):
    total = np.zeros_like(powers[0])
    for pulse in powers:
        total = total + pulse
    assert int(total.max(initial=0)) < (1 << 32)
    return total


def log2_power(total):
    total = int(total)
    if total == 0:
        return 0
    exponent = total.bit_length() - 1
    if exponent >= 11:
        fraction = (total >> (exponent - 11)) & 0x7FF
    else:
        fraction = (total << (11 - exponent)) & 0x7FF
    return exponent * 2048 + fraction


def floor_level(logs, window_start, window_log):
    gates = [(window_start + i) % GATES for i in range(1 << window_log)]
    return sum(int(logs[g]) for g in gates) >> window_log


def leading_edge(logs, floor, threshold):
    level = floor + threshold
    for gate in range(GATES - 2):
        if all(int(logs[gate + k]) > level for k in range(3)):
            return gate
    return NO_EDGE


def map_beats(logs, edges):
    """The 2,056 words of a dwell's map, logs as 16 beams x 256 gates."""
    words = []
    for local in range(GROUP_BEAMS):
        for gate in range(GATES):
            for k in range(2):
                low = int(logs[4 * (2 * k) + local][gate])
                high = int(logs[4 * (2 * k + 1) + local][gate])
                words.append((high << 16) | low)
    for j in range(EDGE_BEATS):
        words.append((int(edges[2 * j + 1]) << 16) | int(edges[2 * j]))
    return words


@dataclass
class Settings:
    dwell: int = 0
    step: int = 0
    code: int = 0
    code_length: int = 0
    scale: int = 0
    window: int = 0
    threshold: int = 0

    @classmethod
    def from_registers(cls, registers):
        return cls(registers[DWELL], registers[STEP], registers[CODE], registers[CODE_LENGTH],
                   registers[SCALE], registers[WINDOW], registers[THRESHOLD])


def dwell_map(pulses, weights, settings):
    """Map of one dwell from its pulses (4,096 words each) and its bank's weights."""
    length = settings.code_length + 1
    sums = np.zeros((BEAMS, GATES), dtype=np.int64)
    for words in pulses:
        beam_i, beam_q = corner_turn(*beamform(words, weights))
        for beam in range(BEAMS):
            y_i = compress(beam_i[beam], settings.code, length)
            y_q = compress(beam_q[beam], settings.code, length)
            sums[beam] += power(y_i, y_q, settings.scale)
    assert int(sums.max(initial=0)) < (1 << 32)
    logs = [[log2_power(s) for s in sums[beam]] for beam in range(BEAMS)]
    window_start = settings.window & 0xFF
    window_log = (settings.window >> 8) & 0x7
    edges = []
    for beam in range(BEAMS):
        floor = floor_level(logs[beam], window_start, window_log)
        edges.append(leading_edge(logs[beam], floor, settings.threshold))
    return map_beats(logs, edges), logs, edges


# ----------------------------------------------------------------------------
# Sample patterns
# ----------------------------------------------------------------------------

def pack(i, q):
    i = np.clip(np.rint(i), -32768, 32767).astype(np.int64)
    q = np.clip(np.rint(q), -32768, 32767).astype(np.int64)
    return (((i & 0xFFFF) << 16) | (q & 0xFFFF)).astype(np.uint32)


def steering(angle_deg):
    phase = np.pi * np.sin(np.radians(angle_deg)) * np.arange(ELEMENTS)
    return np.exp(1j * phase)


class Patterns:
    """Pulses of 4,096 beats, numbered in the order they are made."""

    def __init__(self):
        self.words = []
        self.names = []
        self.index = {}

    def add(self, name, words):
        words = np.asarray(words, dtype=np.uint32).reshape(PULSE_BEATS)
        self.index[name] = len(self.words)
        self.words.append(words)
        self.names.append(name)
        return self.index[name]

    def __getitem__(self, name):
        return self.index[name]


def noise(rng, level, shape):
    return rng.normal(0.0, level, shape) + 1j * rng.normal(0.0, level, shape)


def scene(rng, noise_level, echoes):
    """Noise on every element plus plane-wave echoes (angle, first gate, last gate, amplitude)."""
    field_ = noise(rng, noise_level, (GATES, ELEMENTS))
    for angle, first, last, amplitude in echoes:
        gates = np.arange(first, last + 1)
        phases = np.exp(2j * np.pi * rng.random(len(gates)))
        field_[gates, :] += amplitude * phases[:, None] * steering(angle)[None, :]
    return pack(field_.real, field_.imag).reshape(-1)


def profile_pattern(rng, profiles, noise_level):
    """Each element carries its own power profile: a list of (first, last, amplitude).

    The background has a fixed magnitude and a random phase, so that only the
    listed runs can rise above the floor."""
    field_ = np.zeros((GATES, ELEMENTS), dtype=complex)
    for element, runs in enumerate(profiles):
        if runs is None:
            continue
        field_[:, element] = noise_level * np.exp(2j * np.pi * rng.random(GATES))
        for first, last, amplitude in runs:
            gates = np.arange(first, last + 1)
            field_[gates, element] = amplitude * np.exp(2j * np.pi * rng.random(len(gates)))
    return pack(field_.real, field_.imag).reshape(-1)


def make_patterns():
    rng = np.random.default_rng(20260517)
    patterns = Patterns()
    patterns.add("zero", np.zeros(PULSE_BEATS))
    patterns.add("scene_a", scene(rng, 150, [(20, 40, 255, 1500), (-35, 100, 103, 9000), (55, 180, 185, 4000)]))
    patterns.add("scene_b", scene(rng, 300, [(-10, 3, 255, 2500), (40, 60, 70, 12000)]))
    patterns.add("scene_c", scene(rng, 80, [(5, 120, 255, 900), (-60, 20, 22, 6000)]))
    patterns.add("scene_d", scene(rng, 200, [(30, 0, 255, 700), (-20, 200, 210, 15000)]))
    patterns.add("full_scale", rng.integers(0, 1 << 32, PULSE_BEATS, dtype=np.uint64))
    patterns.add("sparse", pack_sparse(rng))
    patterns.add("edges_a", edges_a(rng))
    patterns.add("edges_b", edges_b(rng))
    patterns.add("extremes", extremes())
    patterns.add("ramp", ramp(rng))
    return patterns


def pack_sparse(rng):
    """Only elements 0 to 3 carry signal, so only their weights matter."""
    field_ = noise(rng, 250, (GATES, ELEMENTS))
    field_[60:, :] += 3000 * steering(-25)[None, :] * np.exp(2j * np.pi * rng.random(GATES - 60))[:, None]
    field_[:, 4:] = 0
    return pack(field_.real, field_.imag).reshape(-1)


def extremes():
    """Gates 0 to 127 hold -32768 on every element, so that the extreme beams stay
    saturated and the compressed values reach -524,272. From gate 128 one element
    a gate holds (0, -32768), which a weight of -2048 turns into an accumulator
    of -2^26 that rounds to -32768 and is clamped to -32767."""
    words = np.zeros((GATES, ELEMENTS), dtype=np.uint32)
    words[:128, :] = pack(-32768, -32768)[()]
    for gate in range(128, GATES):
        words[gate, gate % ELEMENTS] = pack(0, -32768)[()]
    return words.reshape(-1)


def ramp(rng):
    """Random phases on every element, with an amplitude that doubles every 16
    gates up to full scale at gate 255. With full-scale weights the power
    saturates at most gates from about gate 130 and stays below 1% of full
    scale up to about gate 80."""
    amplitude = 32767 * 2.0 ** ((np.arange(GATES) - (GATES - 1)) / 16)
    field_ = amplitude[:, None] * np.exp(2j * np.pi * rng.random((GATES, ELEMENTS)))
    return pack(field_.real, field_.imag).reshape(-1)


# Threshold used with edges_a, and its exact-level element.
EDGES_A_THRESHOLD = 4096


def edges_a(rng):
    strong = 8000
    profiles = [
        [(0, 20, strong)],                          # edge at gate 0
        [(1, 30, strong)],                          # gate 1
        [(2, 30, strong)],                          # gate 2
        [(40, 60, strong)],                         # before the window
        [(70, 255, strong)],                        # inside the window
        [(200, 255, strong)],                       # after the window
        [],                                         # noise alone
        [(253, 255, strong)],                       # last gate that can start an edge
        [(254, 255, strong)],                       # two gates only
        [(30, 31, strong), (50, 51, strong), (150, 152, strong)],
        [(0, 255, strong)],                         # floor as high as the rest
        None,                                       # silent element
        None,                                       # exact levels, set below
        [(64, 66, strong)],                         # first window gate
        [(96, 98, strong)],                         # first gate after the window
        [(95, 97, strong)],                         # last window gate
    ]
    words = profile_pattern(rng, profiles, 20).reshape(GATES, ELEMENTS)

    # A floor of y = (100, 0) gives L = 27076; y = (200, 0) lies exactly at
    # L = F + 4096 and is no edge, y = (200, 4) lies one step above it.
    level = np.full(GATES, int(pack(200, 0)[()]), dtype=np.uint32)
    level[150:153] = pack(400, 0)[()]
    level[200:203] = pack(400, 8)[()]
    words[:, 12] = level
    return words.reshape(-1)


def edges_b(rng):
    strong = 6000
    ramp = [(g, g, 40 + 30 * g) for g in range(0, 256, 1)]
    profiles = [
        [(0, 2, strong)],
        [(255, 255, strong)],
        ramp,
        [(128, 255, strong)],
        [(127, 129, strong)],
        [(10, 11, strong), (13, 14, strong), (16, 18, strong)],
        [(60, 62, 300)],
        [(100, 102, strong), (101, 103, strong)],
        [],
        [(250, 255, strong)],
        [(0, 127, strong)],
        [(33, 35, 90)],
        [(5, 7, strong)],
        [(120, 140, 2 * strong)],
        [(0, 0, strong), (2, 4, strong)],
        [(180, 182, strong)],
    ]
    return profile_pattern(rng, profiles, 25)


# ----------------------------------------------------------------------------
# Weights
# ----------------------------------------------------------------------------

def random_weights(rng):
    weights = rng.integers(-2048, 2048, (BEAMS, ELEMENTS, 2), dtype=np.int64)
    weights[0, 0] = (-2048, -2048)
    weights[1, 1] = (2047, 2047)
    weights[2, 2] = (-2048, 2047)
    return weights


def steering_weights(rng, scale=0.9):
    """Conventional beams from -60 to +60 degrees, scaled to the 12-bit range."""
    weights = np.zeros((BEAMS, ELEMENTS, 2), dtype=np.int64)
    for beam in range(BEAMS):
        angle = -60 + 8 * beam
        taper = 2047 * scale / ELEMENTS * 4
        values = np.conj(steering(angle)) * taper
        weights[beam, :, 0] = np.clip(np.rint(values.real), -2048, 2047)
        weights[beam, :, 1] = np.clip(np.rint(values.imag), -2048, 2047)
    return weights


def identity_weights():
    weights = np.zeros((BEAMS, ELEMENTS, 2), dtype=np.int64)
    for beam in range(BEAMS):
        weights[beam, beam] = (1024, 0)
    return weights


# ----------------------------------------------------------------------------
# Bench program
# ----------------------------------------------------------------------------

OP_WRITE = 0x01
OP_READ = 0x02
OP_PULSE = 0x03
OP_BEATS = 0x04
OP_WAIT_BEAT = 0x05
OP_WAIT_SENT = 0x06
OP_WAIT_MAPS = 0x07
OP_WAIT_MAP_BEAT = 0x08
OP_WAIT_CYCLES = 0x09
OP_CHECK_BEATS = 0x0A
OP_HOLD = 0x0B
OP_RESET = 0x0C
OP_START_WRITE = 0x0D
OP_FINISH = 0x0E
OP_WITHDRAW = 0x0F
OP_MAP_STALL = 0x10
OP_MAP_HOLD = 0x11
OP_SOURCE_GAPS = 0x12
OP_MEASURE = 0x13
OP_FIGURE = 0x14
OP_WATCHDOG = 0x15
OP_END = 0x16
OP_WITHDRAW_READ = 0x17
OP_TEST_MODE = 0x18
OP_MAP_AS = 0x19
OP_EXPONENTS = 0x1A

NO_HOLD = 0xFFFFFFFF

# Beats that may be accepted while one register access runs: a weight write
# takes about 30 cycles with its handshake and spacing, a beat needs 2.
ACCESS_BEATS = 20
# Beats from a request's rising to the access itself (synchronizer and check).
REQUEST_BEATS = 3
# Beats after a map's first word by which the sample source has surely moved on.
DUMP_LEAD_BEATS = 16
# The swap window closes 16 cycles after the last beat of the step's last vector.
WINDOW_TAIL_BEATS = 12
# A request held this many cycles is dropped before its access. The host raises
# it a tenth of a period after a falling edge, so the capture edge is the third
# rising edge after the rise, and the access depends on the request that the
# fourth edge saw.
WITHDRAW_DROPPED = 3
# Held exactly this many cycles, the access is made with the bus captured before
# the drop, but the acknowledge is never reached.
WITHDRAW_UNACKNOWLEDGED = 4
# Rising edge of a held request's access, counted from the host's raise.
ACCESS_EDGE = 6
# A weight passes the top's register at the partition's pin mouth and the
# partition's input register before the weight memory, so it is still being
# stored on the edge after its access.
STORE_EDGES = 1


class Ambiguous(Exception):
    """The case leaves the outcome open; it must be rewritten."""


@dataclass
class Dwell:
    start: int
    end: int
    settings: Settings
    bank: int
    weights: np.ndarray
    known: np.ndarray
    stream: list
    last_of_step: bool
    map_index: int = -1


@dataclass
class Command:
    op: int
    a: int = 0
    b: int = 0
    c: int = 0
    note: str = ""


class Case:
    """A bench run: its program, and the model's account of what the design must do."""

    def __init__(self, name, purpose, patterns):
        self.name = name
        self.purpose = purpose
        self.patterns = patterns
        self.program = []
        self.dwells = []
        self.cycles = 0
        self.gaps = 0
        self.map_stall = 0
        self.pending = None
        self.exponent_checks = []
        self.shared_maps = False
        self.weights = np.zeros((2, BEAMS, ELEMENTS, 2), dtype=np.int64)
        self.known = np.zeros((2, BEAMS, ELEMENTS), dtype=bool)
        self._reset_state()

    # state -----------------------------------------------------------------

    def _reset_state(self):
        self.registers = {address: 0 for address in RW_MASKS}
        self.refused = False
        self.stream = []
        self.queued = 0
        self.lo = 0
        self.hi = 0
        self.hold_at = None
        self.running = False
        self.next_start = None
        self.stop_at = None
        self.dwell_in_step = 0
        self.step_length = 0
        self.step_bank = 0
        self.bank_base = 0
        self.toggles = []
        self.open = []
        self.read_data = 0
        self.maps_waited = len([d for d in self.dwells if d.map_index >= 0])
        self._waited = []

    def emit(self, op, a=0, b=0, c=0, note=""):
        self.program.append(Command(op, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, note))

    def fail(self, text):
        raise Ambiguous(f"{self.name}, command {len(self.program)}: {text}")

    def cap(self):
        """The most beats that can be accepted before the host acts again."""
        limit = self.queued
        if self.hold_at is not None:
            limit = min(limit, self.hold_at)
        if not self.running:
            limit = min(limit, self.lo)
        elif self.stop_at is not None:
            limit = min(limit, self.stop_at)
        if self.pending and self.pending["swap"] is not None and self.pending["cycles"] < ACCESS_EDGE + STORE_EDGES:
            limit = min(limit, self.pending["swap"])
        return max(limit, self.lo)

    def saturated_after(self, position):
        """Whether the source keeps offering beats without a gap from position on."""
        return (self.gaps == 0 and self.running and self.queued >= position + DUMP_LEAD_BEATS
                and (self.hold_at is None or self.hold_at >= position + DUMP_LEAD_BEATS)
                and (self.stop_at is None or self.stop_at >= position + DUMP_LEAD_BEATS))

    def bank_at(self, position):
        """STATUS.bank once `position` beats have been accepted."""
        return self.bank_base ^ (sum(1 for t in self.toggles if t < position) & 1)

    def advance(self, position):
        """Start every dwell whose first beat lies before `position`."""
        while (self.running and self.next_start is not None and self.next_start < position
               and (self.stop_at is None or self.next_start < self.stop_at)):
            self._seal(self.next_start)
        if self.running and self.stop_at is not None and self.lo >= self.stop_at:
            self.running = False
            self.next_start = None
            self.stop_at = None

    def _seal(self, start):
        settings = Settings.from_registers(self.registers)
        if self.dwell_in_step == 0:
            self.step_length = settings.step
            self.step_bank = self.bank_at(start)
        end = start + (settings.dwell + 1) * PULSE_BEATS
        last = self.dwell_in_step == self.step_length
        dwell = Dwell(start, end, settings, self.step_bank, self.weights[self.step_bank].copy(),
                      self.known[self.step_bank].copy(), self.stream, last)
        if last:
            self.toggles.append(end - ELEMENTS)
            self.dwell_in_step = 0
        else:
            self.dwell_in_step += 1
        self.next_start = end
        self.open.append(dwell)
        self.dwells.append(dwell)

    def _complete(self, position):
        """Give a map to every started dwell whose last beat lies before `position`."""
        for dwell in list(self.open):
            if dwell.end <= position:
                dwell.map_index = sum(1 for d in self.dwells if d.map_index >= 0)
                self.open.remove(dwell)

    def _running_during(self, lo, hi):
        if not self.running:
            return False
        if self.stop_at is None or hi < self.stop_at:
            return True
        if lo >= self.stop_at:
            return False
        return None

    # register accesses -----------------------------------------------------

    def _apply_write(self, address, data, lo, access_hi, ack_hi):
        self.advance(lo)
        if address == CONTROL:
            enable = data & 1
            if enable and not self.registers[CONTROL]:
                if self.running:
                    self.fail("enable while the sequencer still runs out a dwell")
                if lo != ack_hi:
                    self.fail("enable at an uncertain position")
                self.running = True
                self.next_start = lo
                self.stop_at = None
                self.dwell_in_step = 0
            elif not enable and self.registers[CONTROL] and self.running:
                if lo <= self.next_start < ack_hi:
                    self.fail("disable near a dwell boundary")
                self.stop_at = self.next_start
            self.registers[CONTROL] = enable
        elif address == STATUS:
            if data & STATUS_REFUSED:
                self.refused = False
        elif address in RW_MASKS:
            if self.running and self.next_start is not None and lo <= self.next_start < ack_hi:
                self.fail(f"setting 0x{address:x} written near a dwell boundary")
            self.registers[address] = data & RW_MASKS[address]
        elif WEIGHT <= address < WEIGHT + 0x200:
            self._weight_write(address, data, lo, access_hi, "write")

    def _weight_refused(self, bank, lo, access_hi):
        """Whether a weight write whose access falls while lo to access_hi beats are accepted is refused."""
        running = self._running_during(lo, access_hi)
        if running is None:
            self.fail("weight write while the sequencer may be stopping")
        if not running:
            return False
        for toggle in self.toggles:
            if access_hi <= toggle or lo >= toggle + ELEMENTS + WINDOW_TAIL_BEATS:
                continue
            if lo >= toggle + 1 and access_hi <= toggle + ELEMENTS - 1:
                return True
            self.fail("weight write at the edge of a swap window")
        return bank == self.bank_at(lo)

    def _weight_write(self, address, data, lo, access_hi, kind):
        bank = (address >> 8) & 1
        beam = (address >> 4) & 0xF
        element = address & 0xF
        if self._weight_refused(bank, lo, access_hi):
            if kind == "withdrawn":
                self.fail("a withdrawn weight write that would be refused")
            self.refused = True
            return
        if kind == "withdrawn":
            self.known[bank, beam, element] = False
            return
        self.weights[bank, beam, element] = (signed(data >> 12, 12), signed(data, 12))
        self.known[bank, beam, element] = True

    def write(self, address, data, note=""):
        if self.pending:
            self.fail("a write while another request is held")
        lo, hi = self.lo, self.hi
        access_hi = min(hi + REQUEST_BEATS, self.cap())
        ack_hi = min(hi + ACCESS_BEATS, self.cap())
        self._apply_write(address, data, lo, access_hi, ack_hi)
        self.hi = min(hi + ACCESS_BEATS, self.cap())
        self.cycles += 40
        self.emit(OP_WRITE, address, data, 0, note or self._describe(address, data))

    def _describe(self, address, data):
        names = {ID: "ID", CONTROL: "CONTROL", STATUS: "STATUS", DWELL: "DWELL", STEP: "STEP",
                 CODE: "CODE", CODE_LENGTH: "CODE_LENGTH", SCALE: "SCALE", WINDOW: "WINDOW",
                 THRESHOLD: "THRESHOLD"}
        if WEIGHT <= address < WEIGHT + 0x200:
            return f"weight bank {(address >> 8) & 1} beam {(address >> 4) & 15} element {address & 15}"
        return f"{names.get(address, f'0x{address:04x}')} 0x{data:x}"

    def expected_status(self, lo, hi):
        value, mask = 0, STATUS_REFUSED
        running = self._running_during(lo, hi)
        if running is not None:
            mask |= STATUS_RUNNING
            value |= STATUS_RUNNING if running else 0
        if not any(lo < t + 1 <= hi for t in self.toggles):
            mask |= STATUS_BANK
            value |= STATUS_BANK if self.bank_at(lo) else 0
        value |= STATUS_REFUSED if self.refused else 0
        return value, mask | 0xFFFFFEF8

    def _read_value(self, address, lo, hi):
        """The value a read returns while lo to hi beats are accepted, and the bits the model knows."""
        if address == ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == STATUS:
            return self.expected_status(lo, hi)
        if address in RW_MASKS:
            return self.registers[address], 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def read(self, address, expect=None, mask=None, note="", dump_busy=None):
        if self.pending:
            self.fail("a read while another request is held")
        lo, hi = self.lo, min(self.hi + ACCESS_BEATS, self.cap())
        self.advance(lo)
        value, full = self._read_value(address, lo, hi)
        if address == STATUS and dump_busy is not None:
            full |= STATUS_DUMP_BUSY
            value |= STATUS_DUMP_BUSY if dump_busy else 0
        self.read_data = value if full == 0xFFFFFFFF else None
        if mask is not None:
            if mask & ~full:
                self.fail(f"read of 0x{address:x} checks bits the model leaves open")
            full = mask
        if expect is not None and (expect ^ value) & full:
            self.fail(f"read of 0x{address:x}: the case expects 0x{expect:x}, the model 0x{value:x}")
        self.hi = hi
        self.cycles += 20
        self.emit(OP_READ, address, value & full, full, note or f"read 0x{address:04x}")

    def start_write(self, address, data, note=""):
        """Raise a write request and leave it pending; finish() completes it."""
        if self.pending:
            self.fail("two requests held at once")
        self.pending = dict(address=address, data=data, lo=self.lo,
                            access_hi=min(self.hi + REQUEST_BEATS, self.cap()), cycles=0, reset=False,
                            swap=None)
        self.emit(OP_START_WRITE, address, data, 0, note or "start " + self._describe(address, data))

    def finish(self, note=""):
        pending = self.pending
        if not pending:
            self.fail("finish without a held request")
        if pending["reset"]:
            self._apply_write(pending["address"], pending["data"], self.lo, self.lo, self.lo)
        else:
            ack_hi = min(max(self.hi, pending["access_hi"]) + ACCESS_BEATS, self.cap())
            self._apply_write(pending["address"], pending["data"], pending["lo"], pending["access_hi"], ack_hi)
        self.pending = None
        self.hi = min(self.hi + ACCESS_BEATS, self.cap())
        self.cycles += 40
        self.emit(OP_FINISH, 0, 0, 0, note or "finish the held request")

    def _harmless_write(self, address, data):
        """Whether making this write or dropping it leaves the same state."""
        if address == CONTROL:
            return (data & 1) == self.registers[CONTROL]
        if address == STATUS:
            return not (data & STATUS_REFUSED and self.refused)
        if address in RW_MASKS:
            return (data & RW_MASKS[address]) == self.registers[address]
        return not WEIGHT <= address < WEIGHT + 0x200

    def withdraw(self, address, data, hold, note=""):
        """A write request dropped after `hold` cycles, before any acknowledge."""
        if hold <= WITHDRAW_DROPPED:
            pass
        elif hold <= WITHDRAW_UNACKNOWLEDGED and self._harmless_write(address, data):
            pass
        elif hold == WITHDRAW_UNACKNOWLEDGED and address in RW_MASKS and address != CONTROL:
            lo = self.lo
            access_hi = min(self.hi + REQUEST_BEATS, self.cap())
            self._apply_write(address, data, lo, access_hi, access_hi)
        elif WEIGHT <= address < WEIGHT + 0x200 and 6 <= hold <= 12:
            lo = self.lo
            self.advance(lo)
            self._weight_write(address, data, lo, min(self.hi + REQUEST_BEATS, self.cap()), "withdrawn")
        else:
            self.fail("only weight writes can be withdrawn after their access")
        self.hi = min(self.hi + hold // 2 + 4, self.cap())
        self.cycles += hold + 10
        self.emit(OP_WITHDRAW, address, data, hold, note or f"withdraw after {hold} cycles: " + self._describe(address, data))

    def withdraw_read(self, address, hold, note=""):
        """A read request dropped after `hold` cycles. A read that is made after the drop
        must leave reg_rdata as it was, so it names the value that the last read returned."""
        if hold > WITHDRAW_UNACKNOWLEDGED:
            self.fail("a read withdrawn after its acknowledge may rise")
        if hold > WITHDRAW_DROPPED:
            value, full = self._read_value(address, self.lo, min(self.hi + ACCESS_BEATS, self.cap()))
            if full != 0xFFFFFFFF or value != self.read_data:
                self.fail("a withdrawn read that may change reg_rdata")
        self.hi = min(self.hi + hold // 2 + 4, self.cap())
        self.cycles += hold + 10
        self.emit(OP_WITHDRAW_READ, address, 0, hold, note or f"withdraw a read of 0x{address:04x} after {hold} cycles")

    def test_mode(self, on):
        self.emit(OP_TEST_MODE, int(on), 0, 0, "test_mode high" if on else "test_mode low")

    def write_bank(self, bank, weights, beams=range(BEAMS), elements=range(ELEMENTS)):
        for beam in beams:
            for element in elements:
                i, q = weights[beam, element]
                self.write(weight_address(bank, beam, element), weight_word(int(i), int(q)))

    def settings(self, **values):
        names = dict(dwell=DWELL, step=STEP, code=CODE, code_length=CODE_LENGTH, scale=SCALE,
                     window=WINDOW, threshold=THRESHOLD)
        for key, value in values.items():
            self.write(names[key], value)

    # stream ----------------------------------------------------------------

    def pulse(self, name, count=1):
        for _ in range(count):
            self.stream.append((self.patterns[name], PULSE_BEATS))
            self.queued += PULSE_BEATS
            self.cycles += 8192 * (1 + self.gaps / 50)
            self.emit(OP_PULSE, self.patterns[name], 0, 0, f"pulse {name}")

    def beats(self, name, count):
        self.stream.append((self.patterns[name], count))
        self.queued += count
        self.cycles += 2 * count
        self.emit(OP_BEATS, self.patterns[name], count, 0, f"{count} beats of {name}")

    def hold(self, position):
        if position < self.hi:
            self.fail(f"hold at beat {position}, which may have passed")
        self.hold_at = position
        self.emit(OP_HOLD, position, 0, 0, f"hold the source before beat {position}")

    def release(self):
        """Let the source go on. A released beat is accepted on the third edge after
        the release at the earliest, so a request raised four cycles before it has
        made its access first. A weight write held at a swap then keeps the step's
        last vector waiting while the weight is stored."""
        pending = self.pending
        if pending and pending["cycles"] < ACCESS_EDGE - 2:
            self.fail("release while a held request may not have reached its access")
        if pending and self.hold_at in self.toggles and WEIGHT <= pending["address"] < WEIGHT + 0x200:
            bank = (pending["address"] >> 8) & 1
            if not self._weight_refused(bank, pending["lo"], pending["access_hi"]):
                pending["swap"] = self.hold_at
        self.hold_at = None
        self.emit(OP_HOLD, NO_HOLD, 0, 0, "release the source")

    def wait_beat(self, position):
        if position > self.cap():
            self.fail(f"wait for beat {position}, beyond {self.cap()}")
        self.lo = max(self.lo, position)
        self.hi = max(self.hi, position)
        self.advance(self.lo)
        self.emit(OP_WAIT_BEAT, position, 0, 0, f"wait until {position} beats are accepted")

    def wait_sent(self):
        if self.cap() != self.queued:
            self.fail("wait for a stream that cannot drain")
        self.lo = self.hi = self.queued
        self.advance(self.lo)
        self.emit(OP_WAIT_SENT, 0, 0, 0, "wait until every queued beat is accepted")

    def wait_maps(self):
        self.advance(self.cap())
        self._complete(self.cap())
        count = sum(1 for d in self.dwells if d.map_index >= 0)
        ends = [d.end for d in self.dwells if d.map_index >= 0 and d.stream is self.stream]
        if ends:
            self.lo = max(self.lo, max(ends))
        self.hi = self.cap()
        self.advance(self.lo)
        self.maps_waited = count
        self._waited = []
        self.cycles += 6000
        self.emit(OP_WAIT_MAPS, count, 0, 0, f"wait for {count} maps")

    def wait_map_beat(self, beat):
        """Wait inside the next map, until `beat` of its words have been taken."""
        target = None
        while target is None:
            waiting = [d for d in self.dwells if d.stream is self.stream and d not in self._waited
                       and (d.map_index < 0 or d.map_index >= self.maps_waited)]
            if waiting and waiting[0].end <= self.cap():
                target = waiting[0]
            elif self.running and self.next_start is not None and self.next_start < self.cap() and not waiting:
                self._seal(self.next_start)
            else:
                self.fail("wait inside a map that will not come")
        self.advance(target.end + 1)
        self._complete(target.end)
        self._waited.append(target)
        if self.saturated_after(target.end):
            self.lo = max(self.lo, target.end + DUMP_LEAD_BEATS)
        else:
            self.lo = max(self.lo, target.end)
        self.hi = self.cap() if self.map_stall else min(self.cap(), max(self.hi, target.end + 3000))
        self.advance(self.lo)
        self.emit(OP_WAIT_MAP_BEAT, beat, 0, 0, f"wait until {beat} words of map {target.map_index} are taken")

    def wait_cycles(self, count):
        if self.pending:
            self.pending["cycles"] += count
        self.hi = min(self.hi + count // 2 + 1, self.cap())
        self.cycles += count
        self.emit(OP_WAIT_CYCLES, count, 0, 0, f"wait {count} cycles")

    def check_beats(self, count):
        if not (self.lo == self.hi == count):
            self.fail(f"check for {count} beats where the model knows {self.lo} to {self.hi}")
        self.emit(OP_CHECK_BEATS, count, 0, 0, f"exactly {count} beats accepted")

    def source_gaps(self, percent):
        self.gaps = percent
        self.emit(OP_SOURCE_GAPS, percent, 0, 0, f"source idles {percent}% of cycles")

    def stall_map(self, percent):
        self.map_stall = percent
        self.emit(OP_MAP_STALL, percent, 0, 0, f"map_ready low {percent}% of cycles")

    def hold_map(self, cycles):
        self.map_stall = max(self.map_stall, 1)
        self.cycles += cycles
        self.emit(OP_MAP_HOLD, cycles, 0, 0, f"map_ready low for {cycles} cycles")

    def measure(self, first, last):
        self.emit(OP_MEASURE, first, last, 0, f"time beats {first} to {last}")

    def figure(self):
        self.emit(OP_FIGURE, 0, 0, 0, "print cycles per vector")

    def expect_exponents(self, map_index, high, low):
        """The bench counts the log values of a map with exponents high and low
        and compares them with the model's counts, which must not be 0. The
        bench holds one such check a run."""
        if self.exponent_checks:
            self.fail("a second exponent check")
        self.exponent_checks.append((map_index, high, low))

    def reset(self, cycles):
        lo, hi = self.lo, self.hi
        self.advance(lo)
        for dwell in self.open:
            if lo < dwell.end <= hi:
                self.fail("reset while a dwell may or may not have ended")
        self._complete(lo)
        for dwell in self.dwells:
            if dwell.stream is self.stream and dwell.map_index >= 0 and dwell.end > lo:
                if dwell.end <= hi:
                    self.fail("reset while a dwell may or may not have ended")
                dwell.map_index = -1
        self.open = []
        next_map = sum(1 for d in self.dwells if d.map_index >= 0)
        if self.pending:
            self.pending["reset"] = True
        self._reset_state()
        self.cycles += cycles + 4
        self.emit(OP_RESET, cycles, next_map, 0, f"reset for {cycles} cycles; maps resume at {next_map}")

    def end(self):
        if self.pending:
            self.fail("end with a held request")
        self.advance(self.cap())
        self._complete(self.cap())
        if self.open:
            self.fail("end with a dwell that cannot finish")
        count = sum(1 for d in self.dwells if d.map_index >= 0)
        self.cycles += 8000
        self.emit(OP_END, count, 0, 0, f"wait for all {count} maps and pass")
        # The estimate counts 8,192 cycles a pulse; one lane takes twice that.
        limit = int(self.cycles * 2.5) + 40000
        self.program.insert(0, Command(OP_WATCHDOG, limit, 0, 0, f"fail after {limit} cycles"))

    # outputs ---------------------------------------------------------------

    def stream_words(self, stream, start, count):
        words, position = [], 0
        for pattern, length in stream:
            if position + length > start and position < start + count:
                first = max(start - position, 0)
                last = min(start + count - position, length)
                words.append(self.patterns.words[pattern][first:last])
            position += length
        words = np.concatenate(words) if words else np.zeros(0, dtype=np.uint32)
        if len(words) != count:
            self.fail(f"dwell reads beats {start} to {start + count}, beyond the stream")
        return words

    def _pattern_of(self, dwell, pulse):
        position = 0
        start = dwell.start + pulse * PULSE_BEATS
        for pattern, length in dwell.stream:
            if position <= start < position + length:
                return pattern
            position += length
        return None

    def maps(self):
        mapped = sorted((d for d in self.dwells if d.map_index >= 0), key=lambda d: d.map_index)
        out = []
        for dwell in mapped:
            pulses = []
            for pulse in range((dwell.settings.dwell + 1)):
                words = self.stream_words(dwell.stream, dwell.start + pulse * PULSE_BEATS, PULSE_BEATS)
                if not dwell.known.all() and self.patterns.names[self._pattern_of(dwell, pulse)] != "zero":
                    unknown = np.argwhere(~dwell.known).tolist()
                    self.fail(f"dwell {dwell.map_index} uses bank {dwell.bank}, whose weights {unknown[:4]} are not known")
                pulses.append(words)
            weights = np.where(dwell.known[:, :, None], dwell.weights, 0)
            words, logs, edges = dwell_map(pulses, weights, dwell.settings)
            out.append((dwell, words, edges))
        return out


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def standard_setup(case, rng, banks=(0,), weights=None, elements=range(ELEMENTS)):
    weights = weights if weights is not None else [random_weights(rng) for _ in banks]
    for bank, values in zip(banks, weights):
        case.write_bank(bank, values, elements=elements)
    return weights


def case_workload(patterns):
    case = Case("workload", "sustained stream over two dwells with a bank swap", patterns)
    rng = np.random.default_rng(1)
    case.write_bank(0, steering_weights(rng))
    case.settings(dwell=1, step=0, code=0x1F35, code_length=12, scale=10, window=(5 << 8) | 200,
                  threshold=3 * 2048)
    case.write(CONTROL, 1)
    case.pulse("scene_a")
    case.pulse("scene_b")
    case.pulse("scene_d")
    case.pulse("scene_a")
    case.measure(0, 4 * PULSE_BEATS - 1)
    case.wait_beat(16)
    case.write_bank(1, random_weights(rng) // 2)
    case.wait_sent()
    case.figure()
    case.read(STATUS, note="running, bank 0 after two swaps")
    case.end()
    return case


def race_swap(case, position, address, data):
    """A weight write to the new bank held at the first beat of a step's last
    vector. The source is released just before the access, so the vector must
    then wait while the weight is stored."""
    case.hold(position)
    case.wait_beat(position)
    case.start_write(address, data, note="racing the swap")
    case.wait_cycles(ACCESS_EDGE - 2)
    case.release()
    case.wait_cycles(STORE_EDGES + 1)
    case.check_beats(position)
    case.finish()
    case.read(STATUS, note="the racing write was not refused")


def case_weights(patterns):
    case = Case("weights", "weight writes in a saturated stream; distinct banks at every step", patterns)
    rng = np.random.default_rng(2)
    bank0 = random_weights(rng)
    case.write_bank(0, bank0)
    case.settings(dwell=0, step=1, code=0x0005, code_length=2, scale=9, window=(4 << 8) | 16,
                  threshold=2048)
    case.write(CONTROL, 1)
    case.pulse("scene_a", 1)
    case.pulse("scene_b", 1)
    case.pulse("scene_c", 1)
    case.pulse("scene_d", 1)
    case.pulse("full_scale", 1)

    # back-to-back writes of every weight of bank 1 during the first step
    case.wait_beat(32)
    bank1 = random_weights(rng)
    case.write(weight_address(0, 5, 9), weight_word(1, -1), note="active bank: refused")
    case.read(STATUS, note="refused set")
    case.write(STATUS, STATUS_REFUSED, note="clear refused")
    case.read(STATUS, note="refused clear")
    case.write_bank(1, bank1)

    # new values for part of bank 0 during the second step, racing its swap
    case.wait_beat(2 * PULSE_BEATS + 100)
    fresh = random_weights(rng)
    case.write_bank(0, fresh, beams=range(4, 8))
    case.write_bank(0, fresh, beams=range(12, 13))
    race_swap(case, PULSE_BEATS * 4 - ELEMENTS, weight_address(0, 13, 0), weight_word(-2048, 2047))
    case.wait_sent()
    case.read(STATUS)

    # one-pulse steps: gate 0 after each swap reads the new bank
    case.settings(step=0)
    case.pulse("scene_b")
    case.pulse("scene_d")
    case.pulse("scene_c")

    # Weight 2 of element pair 0 straddles the first two words that the new
    # step's first vector reads.
    race_swap(case, PULSE_BEATS * 7 - ELEMENTS, weight_address(0, 14, 0), weight_word(2047, -1365))

    # a step of three dwells, then the swap
    case.wait_sent()
    case.settings(step=2)
    case.pulse("scene_a")
    case.pulse("scene_d")
    case.pulse("scene_b")
    case.pulse("scene_c")
    case.end()
    return case


def case_swap(patterns):
    case = Case("swap", "weight writes inside the swap window are refused", patterns)
    rng = np.random.default_rng(3)
    banks = standard_setup(case, rng, banks=(0, 1))
    case.settings(dwell=0, step=0, code=0, code_length=0, scale=8, window=(3 << 8) | 100, threshold=1024)
    case.write(CONTROL, 1)
    case.pulse("scene_c")
    case.pulse("scene_d")
    case.pulse("scene_a")
    case.pulse("scene_b")

    # the old bank, during the step's last vector
    last_vector = PULSE_BEATS - ELEMENTS
    case.wait_beat(last_vector + 2)
    case.write(weight_address(0, 3, 15), weight_word(100, 100), note="old bank inside the window")
    case.read(STATUS, note="refused")
    case.write(STATUS, STATUS_REFUSED)

    # the new bank, during the next step's last vector
    last_vector = 2 * PULSE_BEATS - ELEMENTS
    case.wait_beat(last_vector + 1)
    case.write(weight_address(0, 10, 0), weight_word(-5, 7), note="new bank inside the window")
    case.read(STATUS, note="refused")
    case.write(STATUS, STATUS_REFUSED)

    # the old bank once the window has closed is the inactive bank: accepted
    case.wait_beat(2 * PULSE_BEATS + 64)
    case.write(weight_address(1, 2, 2), weight_word(-1000, 1000), note="after the window")
    case.read(STATUS, note="not refused")
    case.end()
    return case


def case_regport(patterns):
    case = Case("regport", "withdrawn requests and minimum request spacing", patterns)
    rng = np.random.default_rng(4)
    standard_setup(case, rng)

    # dropped at once, the bus then shows an enable: nothing is written
    case.withdraw(DWELL, 0x55, 1)
    case.read(DWELL, expect=0)
    case.read(CONTROL, expect=0)

    # dropped at the checks of the synchronized request, with values that
    # would change the registers
    case.write(SCALE, 0x0B)
    case.write(THRESHOLD, 0x0123)
    case.withdraw(DWELL, 0x55, 2)
    case.withdraw(SCALE, 0x15, 2)
    case.read(SCALE, expect=0x0B)
    case.withdraw(THRESHOLD, 0x0F0F, 3)
    case.read(THRESHOLD, expect=0x0123)
    case.withdraw(SCALE, 0x15, 3)
    case.read(SCALE, expect=0x0B)
    case.read(DWELL, expect=0)

    # held for 4 cycles: made with the bus captured before the drop, never
    # with the enable shown after it, and not acknowledged
    case.write(STEP, 0x3C)
    case.withdraw(STEP, 0x3C, 3)
    case.withdraw(STEP, 0x3C, 4)
    case.withdraw(THRESHOLD, 0x0F0F, 4)
    case.read(CONTROL, expect=0)
    case.read(STEP, expect=0x3C)
    case.read(THRESHOLD, expect=0x0F0F)

    # reads dropped before their access keep reg_rdata, and one made after
    # the drop names the value that reg_rdata holds
    case.withdraw_read(ID, 1)
    case.withdraw_read(ID, 2)
    case.withdraw_read(ID, 3)
    case.withdraw_read(THRESHOLD, 4)
    case.read(CONTROL, expect=0)

    # weight writes withdrawn at once and after their access
    case.withdraw(weight_address(0, 5, 3), weight_word(77, -77), 1)
    case.read(STATUS, expect=0)
    case.withdraw(weight_address(0, 6, 7), weight_word(-300, 300), 10)
    case.read(STATUS, expect=0)
    case.withdraw(weight_address(1, 6, 7), weight_word(-300, 300), 8)
    case.read(DWELL, expect=0)
    case.write(weight_address(0, 6, 7), weight_word(512, -512), note="rewrite the withdrawn weight")

    case.settings(dwell=0, step=255, code=0x3, code_length=1, scale=7, window=(2 << 8) | 250, threshold=512)
    case.write(CONTROL, 1)
    case.pulse("scene_d")
    case.pulse("scene_a")
    case.wait_beat(1000)
    case.withdraw(weight_address(1, 9, 9), weight_word(1, 2), 9, note="withdrawn while running")
    case.read(STATUS, note="running, nothing refused")
    for address in (CODE, SCALE, WINDOW, THRESHOLD, STEP):
        case.read(address)
    case.end()
    return case


def case_reset(patterns):
    case = Case("reset", "reset in mid-traffic and accesses right after it", patterns)
    rng = np.random.default_rng(5)
    standard_setup(case, rng)
    case.settings(dwell=1, step=0, code=0x2, code_length=3, scale=6, window=(3 << 8) | 0, threshold=1536)
    case.write(CONTROL, 1)
    case.pulse("sparse", 3)
    case.wait_maps()

    # reset in mid-vector of the second pulse of the second dwell
    case.wait_beat(PULSE_BEATS * 2 + 1000 + 7)
    case.reset(6)
    case.read(ID, note="first access after the reset")
    for address in (CONTROL, STATUS, DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD):
        case.read(address, expect=0)

    # reset while a write waits for its acknowledge: it is served afterwards
    case.start_write(CODE, 0x1234)
    case.wait_cycles(2)
    case.reset(4)
    case.finish()
    case.read(CODE, expect=0x1234)

    # reset while reg_ack is high: the write is served again after it
    case.start_write(THRESHOLD, 0x0ABC)
    case.wait_cycles(14)
    case.reset(4)
    case.finish()
    case.read(THRESHOLD, expect=0x0ABC)
    case.read(CODE, expect=0)

    case.settings(dwell=0, step=0, code=0xBEEF, code_length=15, scale=14, window=(6 << 8) | 30,
                  threshold=700)
    case.write(CONTROL, 1)
    case.pulse("sparse", 2)
    case.wait_map_beat(900)
    case.reset(3)
    case.read(STATUS, expect=0, note="first access after a reset in a dump")
    case.read(SCALE, expect=0)

    # In test mode the pin resets both levels directly, without the
    # synchronizer: a reset in mid-pulse, then a whole dwell in test mode
    case.settings(dwell=0, code=0x1, code_length=0, scale=5, window=(1 << 8) | 7, threshold=300)
    case.write(CONTROL, 1)
    case.pulse("sparse", 2)
    case.wait_beat(PULSE_BEATS + 2000 + 5)
    case.test_mode(True)
    case.reset(2)
    case.read(STATUS, expect=0, note="first access after a reset in test mode")

    case.settings(dwell=0, code=0x1, code_length=0, scale=5, window=(1 << 8) | 7, threshold=300)
    case.write(CONTROL, 1)
    case.pulse("sparse")
    case.wait_maps()
    case.test_mode(False)
    case.end()
    return case


def case_settings(patterns):
    case = Case("settings", "settings written while running apply from the next dwell", patterns)
    rng = np.random.default_rng(6)
    standard_setup(case, rng)
    case.settings(dwell=0, step=255, code=0x00B7, code_length=7, scale=11, window=(4 << 8) | 40,
                  threshold=2500)
    # Register accesses take an even number of cycles, so one more cycle moves
    # this run's dwell starts to the other phase of sample_ready.
    case.wait_cycles(1)
    case.write(CONTROL, 1)
    case.pulse("scene_a")
    case.pulse("scene_b")
    case.pulse("scene_c")
    case.pulse("scene_d")
    case.pulse("scene_a")

    # code and scale written between the dwells, while the first is in its pass
    case.hold(PULSE_BEATS)
    case.wait_beat(PULSE_BEATS)
    case.settings(code=0x0001, code_length=0, scale=4, dwell=1)
    case.release()

    # window and threshold written during the first map, while the next dwell streams
    case.wait_map_beat(100)
    case.settings(window=(7 << 8) | 129, threshold=0x0800)
    case.wait_beat(3 * PULSE_BEATS + 200)
    case.settings(dwell=0, code=0xFFFF, code_length=15, scale=2)
    case.pulse("scene_b")
    case.end()
    return case


def case_disable(patterns):
    case = Case("disable", "disable takes effect at a dwell's end; enable starts a step", patterns)
    rng = np.random.default_rng(7)
    banks = standard_setup(case, rng, banks=(0, 1))
    case.settings(dwell=1, step=1, code=0x6, code_length=2, scale=9, window=(3 << 8) | 60, threshold=1800)
    case.write(CONTROL, 1)
    case.pulse("scene_b", 4)

    # disable in the first pulse of a two-pulse dwell
    case.wait_beat(2500)
    case.write(CONTROL, 0)
    case.read(STATUS, note="still running")
    case.wait_beat(2 * PULSE_BEATS)
    case.wait_cycles(600)
    case.check_beats(2 * PULSE_BEATS)
    case.read(STATUS, note="stopped, no swap")
    case.wait_maps()

    # while stopped, the bank that STATUS shows can be written
    case.write_bank(0, random_weights(rng), beams=range(8, 12))
    case.settings(dwell=0)
    case.write(CONTROL, 1)
    case.wait_sent()
    case.read(STATUS, note="bank 1 after the step's last dwell")

    # disable between dwells: the next dwell does not start
    case.hold(4 * PULSE_BEATS)
    case.write(CONTROL, 0)
    case.pulse("scene_c")
    case.release()
    case.wait_cycles(400)
    case.check_beats(4 * PULSE_BEATS)
    case.read(STATUS, note="stopped in bank 1")
    case.write(CONTROL, 1)
    case.end()
    return case


def case_edges(patterns):
    case = Case("edges", "floor windows and edges at the ends of the gate range", patterns)
    case.write_bank(0, identity_weights())
    case.settings(dwell=0, step=255, code=0, code_length=0, scale=0)
    plans = [
        ("edges_a", (5 << 8) | 64, EDGES_A_THRESHOLD),
        ("edges_a", (5 << 8) | 240, EDGES_A_THRESHOLD),
        ("edges_b", (7 << 8) | 0, 2048),
        ("edges_b", (0 << 8) | 255, 0),
        ("edges_a", (7 << 8) | 200, 0xFFFF),
    ]
    for index, (name, window, threshold) in enumerate(plans):
        case.settings(window=window, threshold=threshold)
        if index == 0:
            case.write(CONTROL, 1)
        case.pulse(name)
        case.wait_sent()
    case.end()
    return case


def case_registers(patterns):
    case = Case("registers", "reset values, read-back, read-only bits and W1C", patterns)
    for address in (ID, CONTROL, STATUS, DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD):
        case.read(address, note="reset value")
    for address in (0x000A, 0x00FF, 0x0800, 0x1000, 0x11FF, 0x1200, 0x8002, 0xFFFF):
        case.read(address, expect=0, note="reads 0")
    # Each register gets its own value, so that a write that lands in another
    # register shows. Bit 0 stays clear, which keeps CONTROL.enable off.
    for value in (0xFFFFFFFE, 0xA5A5A5A4, 0x5A5A5A5A, 0x00000000):
        for address in (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD, CONTROL):
            case.write(address, value ^ ((0x22222222 * address) & 0xFFFFFFFF))
        for address in (DWELL, STEP, CODE, CODE_LENGTH, SCALE, WINDOW, THRESHOLD, CONTROL):
            case.read(address)
    case.write(ID, 0)
    case.write(STATUS, 0xFFFFFFFF)
    case.write(0x000A, 0xFFFFFFFF)
    case.write(0x1200, 0xFFFFFFFF)
    for address in (ID, STATUS, 0x000A, 0x1200, CONTROL, DWELL):
        case.read(address)

    # running, refused and its clear, dump busy, bank
    case.settings(dwell=0, step=0, code=0, code_length=0, scale=0, window=0, threshold=0)
    case.write(CONTROL, 1)
    case.read(STATUS, expect=STATUS_RUNNING)
    case.pulse("zero")
    case.wait_beat(200)
    case.write(weight_address(0, 0, 0), 0x123456, note="active bank: refused")
    case.read(STATUS, expect=STATUS_RUNNING | STATUS_REFUSED)
    case.write(STATUS, 0xFFFFFEFF, note="writing 0 to refused keeps it")
    case.read(STATUS, expect=STATUS_RUNNING | STATUS_REFUSED)
    case.write(STATUS, STATUS_REFUSED)
    case.read(STATUS, expect=STATUS_RUNNING)
    case.write(weight_address(1, 15, 15), 0x000FFF, note="inactive bank: accepted")
    case.read(STATUS, expect=STATUS_RUNNING)
    case.stall_map(100)
    case.wait_sent()
    case.wait_cycles(3000)
    case.read(STATUS, expect=STATUS_RUNNING | STATUS_BANK | STATUS_DUMP_BUSY, dump_busy=True,
              note="dump busy while the map waits")
    case.stall_map(0)
    case.wait_maps()
    case.read(STATUS, expect=STATUS_RUNNING | STATUS_BANK, dump_busy=False, note="dump finished")
    case.write(CONTROL, 0)
    case.read(STATUS, expect=STATUS_BANK)
    case.read(CONTROL, expect=0)
    case.end()
    return case


def case_codes(patterns):
    case = Case("codes", "code lengths 1 to 16, scaling and saturation", patterns)
    rng = np.random.default_rng(8)
    weights = random_weights(rng)
    weights[:, :, :] = np.where(rng.random((BEAMS, ELEMENTS, 1)) < 0.5, -2048, 2047)
    weights[3] = random_weights(rng)[3]
    case.write_bank(0, weights)
    # Chips at and above the code length are set in some codes; they must
    # be ignored.
    plans = [
        ("scene_a", 0x5A5A, 0, 0),
        ("scene_b", 0x0001, 0, 12),
        ("full_scale", 0xA5C3, 15, 0),
        ("full_scale", 0x1F35, 12, 31),
        ("scene_c", 0x8001, 15, 20),
        ("scene_d", 0xFFFA, 1, 16),
        ("extremes", 0x0000, 15, 17),
    ]
    case.settings(dwell=0, step=255, window=(3 << 8) | 8, threshold=2048)
    for index, (name, code, length, scale) in enumerate(plans):
        case.settings(code=code, code_length=length, scale=scale)
        if index == 0:
            case.write(CONTROL, 1)
        case.pulse(name)
        case.wait_sent()

    # A dwell of 36 pulses, most gates saturated in most of them, so that
    # sums pass 2^29. Sums near 2^32 would take 256 such pulses.
    case.settings(dwell=35, code=0x0000, code_length=0, scale=0, window=(2 << 8) | 100, threshold=0)
    for index in range(36):
        case.pulse({5: "scene_a", 17: "zero", 30: "scene_d"}.get(index, "full_scale"))
    case.end()
    return case


def case_limits(patterns):
    case = Case("limits", "a saturated dwell of 256 pulses and a step of 129 dwells at the full rate",
                patterns)
    case.shared_maps = True
    rng = np.random.default_rng(10)
    full_scale = np.where(rng.random((BEAMS, ELEMENTS, 2)) < 0.5, -2048, 2047)
    case.write_bank(0, full_scale)
    case.write_bank(1, random_weights(rng))

    # A quarter of the pulses saturate the power at nearly every gate and the
    # rest from about gate 130, so that nearly every sum lies between 2^30 and
    # 256 (2^24 - 1).
    case.settings(dwell=255, step=128, code=0x5A3C, code_length=15, scale=0, window=(6 << 8) | 0,
                  threshold=0x0400)
    case.write(CONTROL, 1)
    for index in range(256):
        case.pulse("full_scale" if index % 4 == 0 or index == 255 else "ramp")

    # Dwells 1 to 128 of one pulse end the step in bank 0; 129 and 130 use bank 1.
    for index in range(130):
        case.pulse("scene_a" if index % 2 == 0 else "scene_c")
    total = case.queued
    case.measure(0, total - 1)
    case.wait_beat(PULSE_BEATS)
    case.settings(dwell=0, code=0x0013, code_length=4, scale=10, window=(5 << 8) | 224, threshold=3000)

    # Each wait of the bench is shorter than 48 pulses.
    for position in range(32 * PULSE_BEATS, total, 32 * PULSE_BEATS):
        case.wait_beat(position)
    case.wait_sent()
    case.figure()
    case.read(STATUS, note="running in bank 1")
    case.expect_exponents(0, 31, 30)
    case.end()
    return case


def case_backpressure(patterns):
    case = Case("backpressure", "map back-pressure and an irregular source", patterns)
    rng = np.random.default_rng(9)
    standard_setup(case, rng)
    case.settings(dwell=0, step=255, code=0x0013, code_length=4, scale=10, window=(5 << 8) | 224,
                  threshold=3000)
    case.source_gaps(20)
    case.stall_map(40)
    case.write(CONTROL, 1)
    case.pulse("scene_a")
    case.pulse("scene_c")
    case.pulse("scene_b")
    case.pulse("scene_d")
    case.wait_map_beat(300)
    case.hold_map(14000)
    case.end()
    return case


CASES = [case_workload, case_weights, case_swap, case_regport, case_reset, case_settings,
         case_disable, case_edges, case_registers, case_codes, case_backpressure, case_limits]

# Runs of each level's bench. The top takes the limits run in place of the
# second backpressure seed, since a bench has twelve runs at most.
COMMON_RUNS = ["+test=workload", "+test=weights", "+test=swap", "+test=regport", "+test=reset +seed=2",
               "+test=settings", "+test=disable", "+test=edges", "+test=registers", "+test=codes",
               "+test=backpressure +seed=3"]
RUNS = {"rap_top": COMMON_RUNS + ["+test=limits"],
        "rap_group": COMMON_RUNS + ["+test=backpressure +seed=4"]}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def header(what):
    return f"// {what}\n// generated by {GENERATOR}; do not edit\n"


def write_patterns(folder, patterns):
    lines = [header("sample pulses, 4096 words each")]
    for name, words in zip(patterns.names, patterns.words):
        lines.append(f"// pulse {patterns[name]}: {name}\n")
        lines.extend(f"{int(w):08x}\n" for w in words)
    (folder / "pulses.hex").write_text("".join(lines))


def exponent_counts(words):
    """Log values of a map by exponent, which is the position of the sum's leading one."""
    counts = {}
    for word in words[:LOG_BEATS]:
        for value in (word & 0xFFFF, word >> 16):
            counts[value >> 11] = counts.get(value >> 11, 0) + 1
    return dict(sorted(counts.items(), reverse=True))


def describe_counts(counts):
    return ", ".join(f"{exponent}: {count}" for exponent, count in counts.items())


def describe_indices(indices):
    if len(indices) > 2 and len(set(b - a for a, b in zip(indices, indices[1:]))) == 1:
        step = indices[1] - indices[0]
        return f"{indices[0]} to {indices[-1]}" + (f" step {step}" if step > 1 else "")
    return ", ".join(str(i) for i in indices)


def share_maps(case, maps):
    """Where the case allows it, store each distinct map once. A map that
    repeats an earlier one gets a command that names its stored map, and a map
    with an exponent check gets one with the model's counts. Both go ahead of
    the program, after the watchdog."""
    stored, store_of, index = [], {}, {}
    for dwell, words, edges in maps:
        key = tuple(words) if case.shared_maps else dwell.map_index
        if key not in index:
            index[key] = len(stored)
            stored.append((dwell, words, edges, []))
        stored[index[key]][3].append(dwell.map_index)
        store_of[dwell.map_index] = index[key]

    commands = []
    order = sorted(store_of)
    start = 0
    while start < len(order):
        end = start
        while end + 1 < len(order) and store_of[order[end + 1]] == store_of[order[start]]:
            end += 1
        first, count, slot = order[start], end - start + 1, store_of[order[start]]
        if count > 1 or slot != first:
            last = first + count - 1
            commands.append(Command(OP_MAP_AS, first, count, slot,
                                    f"maps {first} to {last} equal stored map {slot}" if count > 1
                                    else f"map {first} equals stored map {slot}"))
        start = end + 1

    summaries = []
    for map_index, high, low in case.exponent_checks:
        counts = exponent_counts(stored[store_of[map_index]][1])
        if not counts.get(high) or not counts.get(low):
            case.fail(f"map {map_index} reaches no log value with exponent {high} or {low}")
        commands.append(Command(OP_EXPONENTS, map_index, (high << 16) | counts[high], (low << 16) | counts[low],
                                f"map {map_index}: {counts[high]} log values with exponent {high}, "
                                f"{counts[low]} with exponent {low}"))
        summaries.append(f"map {map_index} by exponent {describe_counts(counts)}")

    at = 1 if case.program and case.program[0].op == OP_WATCHDOG else 0
    case.program[at:at] = commands
    return stored, summaries


def write_case(folder, case):
    stored, summaries = share_maps(case, case.maps())

    lines = [header(f"program of +test={case.name}: {case.purpose}")]
    for command in case.program:
        lines.append(f"{command.op:08x} {command.a:08x} {command.b:08x} {command.c:08x}  // {command.note}\n")
    (folder / f"{case.name}_program.hex").write_text("".join(lines))

    lines = [header(f"expected maps of +test={case.name}")]
    for slot, (dwell, words, edges, users) in enumerate(stored):
        s = dwell.settings
        if users == [slot]:
            lines.append(f"// map {dwell.map_index}: beats {dwell.start} to {dwell.end - 1}, ")
        else:
            lines.append(f"// stored map {slot}, for map{'s' if len(users) > 1 else ''} {describe_indices(users)}: "
                         f"first at beats {dwell.start} to {dwell.end - 1}, ")
        lines.append(f"bank {dwell.bank}, dwell {s.dwell}, code 0x{s.code:04x}/{s.code_length + 1}, "
                     f"scale {s.scale}, window 0x{s.window:03x}, threshold {s.threshold}\n")
        if any(users[0] == check[0] for check in case.exponent_checks):
            lines.append(f"// log values by exponent {describe_counts(exponent_counts(words))}\n")
        lines.append(f"// edges {' '.join(f'{e:04x}' for e in edges)}\n")
        lines.extend(f"{w:08x}\n" for w in words)
    (folder / f"{case.name}_maps.hex").write_text("".join(lines))
    return summaries


def main():
    parser = argparse.ArgumentParser(description="Reference model of Rakaposhi-RAP and the bench's cases.")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the bench's programs, pulses and expected maps")
    cases.add_argument("--out", default="tests/cases", type=Path)
    cases.add_argument("--only", nargs="*", help="case names")
    commands.add_parser("list", help="list the cases and the bench runs")
    args = parser.parse_args()

    patterns = make_patterns()
    if args.command == "list":
        for make in CASES:
            case = make(patterns)
            print(f"{case.name:14s} {case.purpose}")
        for level, runs in RUNS.items():
            print(f"runs of {level}:", ", ".join(runs))
        return 0

    args.out.mkdir(parents=True, exist_ok=True)
    write_patterns(args.out, patterns)
    for make in CASES:
        case = make(patterns)
        if args.only and case.name not in args.only:
            continue
        summaries = write_case(args.out, case)
        maps = sum(1 for d in case.dwells if d.map_index >= 0)
        print(f"{case.name:14s} {len(case.program):4d} commands, {maps:3d} maps, about {case.cycles:7.0f} cycles")
        for summary in summaries:
            print(f"{'':14s} {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
