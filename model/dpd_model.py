#!/usr/bin/env python3
# Dianthus-DPD reference model

import argparse
import sys
from dataclasses import dataclass, field

ANTENNAS = 4
TABLE_ENTRIES = 128
CAPTURE_SAMPLES = 512
UNITY = 16384
CORDIC_WIDTH = 18
CORDIC_ROTATIONS = 10
INDEX_GAIN = 622
INDEX_MAX = 127

REG_CONFIG = 0x0004
REG_LEARN_CONTROL = 0x0014
REG_OBS_DELAY = 0x001C
REG_LOOP_GAIN = 0x0020
REG_TABLE_CONTROL = 0x0024
REG_XTALK_TAP = 0x0100
TABLE_WINDOW = 0x1000
TABLE_WINDOW_END = 0x2000
CAPTURE_WINDOW = 0x2000
CAPTURE_WINDOW_END = 0x3000

OKAY = 0
SLVERR = 2

LEARN_CONTROL_RESET = 0x00001800
STATUS_PASS_DONE = 1 << 2
STATUS_PASS_FAILED = 1 << 3


# Integer helpers

def sat16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack_tap(i, q):
    return ((i & 0xFF) << 8) | (q & 0xFF)


def _fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# Envelope index

def envelope_index(y):
    x_work = abs(y[0])
    y_work = abs(y[1])
    for i in range(CORDIC_ROTATIONS):
        if y_work >= 0:
            x_work, y_work = x_work + (y_work >> i), y_work - (x_work >> i)
        else:
            x_work, y_work = x_work - (y_work >> i), y_work + (x_work >> i)

        # The pipeline has no guard bits beyond 18, so a value outside them is a model error.
        if not (_fits(x_work, CORDIC_WIDTH) and _fits(y_work, CORDIC_WIDTH)):
            raise OverflowError(f"CORDIC width exceeded at rotation {i} for {y}")

    rounded = (x_work + 2) >> 2
    return min(INDEX_MAX, (rounded * INDEX_GAIN) >> 16)


# Crosstalk canceller

def neighbours(antenna):
    return [(side, antenna - 1 + 2 * side) for side in (0, 1) if 0 <= antenna - 1 + 2 * side < ANTENNAS]


def cancel(sample, antenna, taps, histories):
    acc_i = 128 * sample[0]
    acc_q = 128 * sample[1]
    for side, neighbour in neighbours(antenna):
        for k, (tap_i, tap_q) in enumerate(taps[antenna][side]):
            h_i, h_q = histories[neighbour][k]
            acc_i -= tap_i * h_i - tap_q * h_q
            acc_q -= tap_i * h_q + tap_q * h_i
    return sat16((acc_i + 64) >> 7), sat16((acc_q + 64) >> 7)


# Gain stage

def apply_gain(x, x1, g0, g1):
    z_i = x[0] * g0[0] - x[1] * g0[1] + x1[0] * g1[0] - x1[1] * g1[1]
    z_q = x[0] * g0[1] + x[1] * g0[0] + x1[0] * g1[1] + x1[1] * g1[0]
    return sat16((z_i + 8192) >> 14), sat16((z_q + 8192) >> 14)


# Register state

def unity_tables():
    return [[(UNITY, 0)] * TABLE_ENTRIES, [(0, 0)] * TABLE_ENTRIES]


@dataclass
class Config:
    xtalk_taps: int = 1
    bypass: bool = True
    loop_gain: tuple = (UNITY, 0)
    taps: list = field(default_factory=list)
    halves: list = field(default_factory=list)
    active_half: list = field(default_factory=lambda: [0] * ANTENNAS)
    table_valid: list = field(default_factory=lambda: [False] * ANTENNAS)
    obs_delay: int = 0
    learn_control: int = LEARN_CONTROL_RESET
    learning: object = None

    def __post_init__(self):
        if not 1 <= self.xtalk_taps <= 3:
            raise ValueError("XTALK_TAPS must be 1 to 3")
        if not self.taps:
            self.clear_taps()

        # Leave SRAM contents unknown until written, as in silicon
        if not self.halves:
            self.halves = [[[[None] * TABLE_ENTRIES for _ in (0, 1)] for _ in (0, 1)] for _ in range(ANTENNAS)]

    def clear_taps(self):
        self.taps = [[[(0, 0)] * self.xtalk_taps for _ in (0, 1)] for _ in range(ANTENNAS)]

    def set_tap(self, antenna, side, k, value):
        if k < self.xtalk_taps and (side, antenna - 1 + 2 * side) in neighbours(antenna):
            self.taps[antenna][side][k] = value

    def shadow(self, antenna, tap):
        return self.halves[antenna][1 - self.active_half[antenna]][tap]

    def active(self, antenna, tap):
        return self.halves[antenna][self.active_half[antenna]][tap]

    def swap(self, antenna):
        self.active_half[antenna] ^= 1
        self.table_valid[antenna] = True

    def write(self, address, data):
        address &= 0xFFFC
        if address == REG_CONFIG:
            self.bypass = bool(data & 1)
        elif address == REG_LOOP_GAIN:
            self.loop_gain = unpack(data)
        elif address == REG_OBS_DELAY:
            self.obs_delay = data & 0xFFFF
        elif address == REG_LEARN_CONTROL:
            self.learn_control = data & 0x3F03
            self.command_pass(data)
        elif address == REG_TABLE_CONTROL:
            for antenna in range(ANTENNAS):
                if data >> antenna & 1:
                    self.swap(antenna)
        elif REG_XTALK_TAP <= address < REG_XTALK_TAP + 0x80:
            offset = address - REG_XTALK_TAP
            tap = (signed(data >> 8, 8), signed(data, 8))
            self.set_tap(offset // 0x20, offset // 0x10 % 2, offset // 4 % 4, tap)
        elif TABLE_WINDOW <= address < TABLE_WINDOW_END:
            offset = address - TABLE_WINDOW
            antenna, tap, entry = offset // 0x400, offset // 0x200 % 2, offset // 4 % 0x80
            self.shadow(antenna, tap)[entry] = unpack(data)
        else:
            raise ValueError(f"the model does not handle a write to 0x{address:04X}")

    def pass_busy(self):
        return self.learning is not None and self.learning.busy

    def command_pass(self, data):
        # Take START when no pass is busy and ABORT when one is
        if self.pass_busy():
            if data >> 30 & 1:
                self.learning.end("abort")
        elif data >> 31 & 1:
            self.learning = LearningPass(data & 3, data >> 8 & 0x3F, self.loop_gain, self.obs_delay)

    def advance_pass(self):
        """Move the busy pass to its next step, and swap its antenna's tables when step 5 ends."""
        self.learning.advance()
        if self.learning.swapped:
            self.swap(self.learning.antenna)

    def reset_registers(self):
        """Apply rst_cfg_n alone: the tables, TABLE_VALID, the active halves and the pass belong to clk_core."""
        self.bypass = True
        self.loop_gain = (UNITY, 0)
        self.obs_delay = 0
        self.learn_control = LEARN_CONTROL_RESET
        self.clear_taps()
        if self.learning is not None:
            self.learning.cfg_reset()

    def reset_core(self):
        """Apply rst_core_n alone: the table memories keep their contents."""
        self.table_valid = [False] * ANTENNAS
        self.active_half = [0] * ANTENNAS
        if self.learning is not None:
            self.learning.end("core_reset")

    def access_cut_by_core_reset(self, access, entry_written=False):
        """Apply a window access that rst_core_n cuts off, then the reset, and return its response and read data."""
        offset = (access.address & 0xFFFC) - TABLE_WINDOW
        antenna = offset // 0x400 if offset < TABLE_WINDOW_END - TABLE_WINDOW else 0
        response, half = core_reset_response(access, entry_written, self.active_half[antenna])
        if half is not None:
            self.halves[antenna][half][offset // 0x200 % 2][offset // 4 % 0x80] = unpack(access.data)
        self.reset_core()
        return response, None if access.write else 0

    def write_cut_by_reset(self, address, data, handshake_edge, reset_edge, read_valid_edge=None):
        """Apply a write in progress at rst_cfg_n, then the reset, and return whether the write landed."""
        landed = write_lands(handshake_edge, reset_edge, read_valid_edge)
        if landed:
            self.write(address, data)
        self.reset_registers()
        return landed

    def window_after_cfg_reset(self, waiting, reset_edge, end_edge, later, core_reset_edge=None):
        """Apply rst_cfg_n with an access waiting for its memory, then the later accesses.

        Returns the response and read data of each later access, in the order of later. The read
        data is None for a write, and for a served read outside the table window.
        """
        lands, refused = serve_after_cfg_reset(waiting, reset_edge, end_edge, later, core_reset_edge)
        self.reset_registers()
        if lands:
            self.write(waiting.address, waiting.data)
        answers = {}
        for access in sorted(later, key=lambda access: (access.handshake_edge, not access.write)):
            if any(access is other for other in refused):
                answers[id(access)] = (SLVERR, None if access.write else 0)
            elif access.write:
                self.write(access.address, access.data)
                answers[id(access)] = (OKAY, None)
            elif TABLE_WINDOW <= access.address < TABLE_WINDOW_END:
                answers[id(access)] = (OKAY, self.window_word(access.address))
            else:
                answers[id(access)] = (OKAY, None)
        return [answers[id(access)] for access in later]

    def window_word(self, address):
        offset = (address & 0xFFFC) - TABLE_WINDOW
        entry = self.shadow(offset // 0x400, offset // 0x200 % 2)[offset // 4 % 0x80]
        return None if entry is None else pack(*entry)

    def gains(self, antenna, index, previous_index):
        if self.bypass or not self.table_valid[antenna]:
            return (UNITY, 0), (0, 0)
        g0 = self.active(antenna, 0)[index]
        g1 = self.active(antenna, 1)[previous_index]
        if g0 is None or g1 is None:
            raise ValueError(f"antenna {antenna} reads a table entry that was never written")
        return g0, g1


# Writes in progress at rst_cfg_n

def write_lands(handshake_edge, reset_edge, read_valid_edge=None):
    """Return whether a write in progress when rst_cfg_n asserts still takes effect.

    Edges are rising clk_cfg edges. handshake_edge completes the later of the AW and W
    handshakes, and reset_edge is the first edge that samples rst_cfg_n at 0. When a read
    accepted at an earlier edge is still being served, read_valid_edge is the edge at which its
    RVALID rises, and the write waits for it. A read that the reset cuts never raises RVALID,
    so give it an edge of reset_edge or later.
    """
    taken = handshake_edge if read_valid_edge is None else max(handshake_edge, read_valid_edge)
    return taken < reset_edge


@dataclass
class WindowAccess:
    write: bool
    address: int
    data: int = 0
    handshake_edge: int = 0


def needs_engine(access, pass_busy=False):
    """Return whether the table update engine serves an access.

    A LEARN_CONTROL write needs it only for a START while no pass is busy, or an ABORT while one
    is. Any other LEARN_CONTROL write is ignored by the engine.
    """
    address = access.address & 0xFFFC
    if TABLE_WINDOW <= address < TABLE_WINDOW_END:
        return True
    if CAPTURE_WINDOW <= address < CAPTURE_WINDOW_END:
        return not access.write
    if access.write and address == REG_TABLE_CONTROL:
        return access.data & 0xF != 0
    if access.write and address == REG_LEARN_CONTROL:
        start = access.data >> 31 & 1
        abort = access.data >> 30 & 1
        return bool(abort) if pass_busy else bool(start)
    return False


def serve_after_cfg_reset(waiting, reset_edge, end_edge, later, core_reset_edge=None, pass_busy=False):
    """Return the outcome of a table window access that waits for its memory at rst_cfg_n.

    Edges are rising clk_cfg edges. The waiting access runs on in the clk_core domain until
    end_edge, at the next free cycle of its memory, and is never answered. Its write lands at
    end_edge under write_lands, unless rst_core_n asserts at core_reset_edge before end_edge.
    A later access that needs the engine and completes its handshakes before end_edge is refused:
    SLVERR, read data 0 and no effect. Every other later access is served as usual.

    Returns whether the waiting write lands and the later accesses that are refused.
    """
    cancelled = core_reset_edge is not None and core_reset_edge < end_edge
    lands = waiting.write and write_lands(waiting.handshake_edge, reset_edge) and not cancelled
    refused = [access for access in later
               if needs_engine(access, pass_busy) and access.handshake_edge < end_edge]
    return lands, refused


# Window accesses cut by rst_core_n

def core_reset_response(access, entry_written=False, active_half=0):
    """Return the response of a window access that rst_core_n cuts off, and the half in which it lands.

    entry_written tells whether a table window write's entry was written before the clk_core domain
    entered reset, and active_half is the ACTIVE_HALF of its antenna when it was written. Exactly
    such a write answers OKAY, and it lands in the half that was then the shadow half. rst_core_n
    returns ACTIVE_HALF to 0 afterwards, so with active_half 1 the new entry is in the half that
    becomes active. Every other table window access and every capture window read answers SLVERR,
    with read data 0 for a read, and lands nowhere (None).
    """
    address = access.address & 0xFFFC
    if not needs_engine(access) or not TABLE_WINDOW <= address < CAPTURE_WINDOW_END:
        raise ValueError(f"0x{address:04X} is not a window access that the engine serves")
    if access.write and address < TABLE_WINDOW_END and entry_written:
        return OKAY, 1 - active_half
    return SLVERR, None


# Learning pass control

LAST_STEP = 5

# Causes in LEARN_STATUS order from bit 8
LEARN_FAILURES = ("underflow", "killed", "tx_reset", "obs_reset", "core_reset", "abort", "cfg_reset")
CAPTURE_FAILURES = ("underflow", "killed", "tx_reset", "obs_reset")

# Steps in which rst_cfg_n fails a pass
CFG_RESET_STEPS = (1, 2)


def meeting_causes(causes):
    """Return the cause bits that a pass shows when the causes end it at one clk_core edge.

    rst_core_n clears the engine, so it comes first. ABORT comes before a failure of the captures,
    and that before FAIL_CFG_RESET. Failures of the captures that meet are all shown.
    """
    for group in (("core_reset",), ("abort",), CAPTURE_FAILURES, ("cfg_reset",)):
        met = tuple(cause for cause in LEARN_FAILURES if cause in group and cause in causes)
        if met:
            return met
    raise ValueError(f"no cause of a failed pass in {causes}")


@dataclass(frozen=True)
class LearnStatus:
    step: int = 0
    antenna: int = 0
    offset: int = 0
    failures: tuple = ()

    @property
    def busy(self):
        return self.step != 0

    @property
    def word(self):
        """Return the LEARN_STATUS read value, with BUSY taken from STEP."""
        if not 0 <= self.step <= LAST_STEP:
            raise ValueError(f"no pass step {self.step}")
        if self.busy and (self.offset or self.failures):
            raise ValueError("OFFSET and the cause bits read 0 while a pass runs")
        word = int(self.busy) | self.step << 1 | (self.antenna & 3) << 4 | (self.offset & 3) << 6
        for cause in self.failures:
            word |= 1 << (8 + LEARN_FAILURES.index(cause))
        return word

    @classmethod
    def from_word(cls, word):
        """Decode a LEARN_STATUS read, and stop on a word that no state of the block gives."""
        step = word >> 1 & 7
        shown_while_busy = step != 0 and word >> 6
        if (word & 1) != (step != 0) or step > LAST_STEP or word >> (8 + len(LEARN_FAILURES)) or shown_while_busy:
            raise ValueError(f"LEARN_STATUS 0x{word:08X} is not a state of the block")
        failures = tuple(cause for bit, cause in enumerate(LEARN_FAILURES) if word >> (8 + bit) & 1)
        return cls(step, word >> 4 & 3, signed(word >> 6, 2), failures)


@dataclass
class LearningPass:
    """A pass as the registers see it, with the settings that it took at START."""
    antenna: int
    mu_shift: int
    loop_gain: tuple
    obs_delay: int
    step: int = 1
    offset: int = 0
    failures: tuple = ()
    swapped: bool = False

    @property
    def busy(self):
        return self.step != 0

    def advance(self):
        if not self.busy:
            raise ValueError("the pass has already ended")
        if self.step == LAST_STEP:
            self.step = 0
            self.swapped = True
        else:
            self.step += 1

    def end(self, *causes):
        """End a busy pass as failed, without a swap, on the causes that meet at one clk_core edge."""
        if self.busy:
            self.step = 0
            self.failures = meeting_causes(causes)

    def cfg_reset(self):
        """Apply the registers' reset to the pass in the step that it holds at clk_cfg edge r+2."""
        # The reset returns CONFIG.BYPASS and the taps to their reset values while the captures run,
        # so a pass before the end of its captures fails rather than learn from a changed datapath.
        if self.step in CFG_RESET_STEPS:
            self.end("cfg_reset")

    def status(self):
        if self.busy:
            return LearnStatus(self.step, self.antenna)
        return LearnStatus(0, self.antenna, self.offset, self.failures)

    def report(self):
        """Return the STATUS bits and the LEARN_STATUS word that report the end, or None while busy."""
        if self.busy:
            return None
        return (STATUS_PASS_DONE if self.swapped else STATUS_PASS_FAILED), self.status().word


def first_idle_read(words):
    """Return the first LEARN_STATUS read that shows BUSY 0 after one that shows BUSY 1, or None."""
    busy_seen = False
    for word in words:
        if LearnStatus.from_word(word).busy:
            busy_seen = True
        elif busy_seen:
            return word
    return None


# Pass reporting across rst_cfg_n

def cfg_edge_after(core_edge):
    """Return the first clk_cfg edge after clk_core edge core_edge, clk_cfg edge m being clk_core edge 2m."""
    return core_edge // 2 + 1


def cfg_reset_fails_pass(steps, reset_edge, release_edge):
    """Return whether rst_cfg_n ends a pass as failed with FAIL_CFG_RESET.

    steps[m] is the step that the pass holds just after clk_cfg edge m, 0 once it has ended.
    reset_edge is r, the first clk_cfg edge that samples rst_cfg_n low, and release_edge the first
    clk_cfg edge at which the registers are out of reset again. A START or ABORT that takes effect
    is already in steps. A pass in step 1 or 2 at any edge from r+2 up to release_edge fails, and a
    pass that has reached step 3 by edge r+2 goes on.
    """
    return any(steps[edge] in CFG_RESET_STEPS for edge in range(reset_edge + 2, release_edge))


def report_edges(end_edge, reset_edge=None, release_edge=None, core_reset_edge=None):
    """Return the clk_cfg edges at which STATUS and LEARN_STATUS show the end of a pass.

    end_edge is the clk_core edge at which the pass ends, whatever ends it. reset_edge is r, the
    first clk_cfg edge that samples rst_cfg_n low, and release_edge the first clk_cfg edge at which
    the registers are out of reset again; give neither without rst_cfg_n. core_reset_edge is the
    clk_core edge at which the clk_core domain enters reset, which is end_edge for a pass that
    rst_core_n ends.

    The end is shown at the first clk_cfg edge after end_edge. An end shown by edge r-1 is cleared
    with STATUS and not shown again. Any later end is shown at release_edge at the earliest, and is
    lost (no edge) if the clk_core domain enters reset before release_edge, because both domains
    are then in reset together.
    """
    if core_reset_edge is not None and core_reset_edge < end_edge:
        raise ValueError("rst_core_n ends the pass, so the end cannot come after it")
    shown = cfg_edge_after(end_edge)
    if reset_edge is None or shown < reset_edge:
        return [shown]
    if core_reset_edge is not None and core_reset_edge < 2 * release_edge:
        return []
    return [max(shown, release_edge)]


def read_shows_end(read_edge, end_edge, reset_edge=None, release_edge=None, core_reset_edge=None):
    """Return whether a STATUS read whose RVALID rises at clk_cfg edge read_edge returns the end.

    The read returns the registers as they stand just before read_edge, and no write-1-to-clear
    comes between. The other arguments are those of report_edges. No read raises RVALID after edge
    r until the registers are out of reset.
    """
    if reset_edge is not None and reset_edge < read_edge <= release_edge:
        raise ValueError(f"no read raises RVALID at edge {read_edge} in the register reset")
    edges = report_edges(end_edge, reset_edge, release_edge, core_reset_edge)
    if not edges:
        return False
    if reset_edge is not None and edges[0] < reset_edge < read_edge:
        return False
    return edges[0] < read_edge


# DAC lanes at rst_tx_n

def lane_stop_edges(a):
    """Return the clk_tx edges of the last whole lane sample at rst_tx_n and of the launch flops' reset.

    a is the first rising clk_tx edge that samples rst_tx_n low, counted in the lane framing, in
    which I words follow even edges. The launch flops are reset at the first even edge after a, and
    the last sample sent is the one before it. Returns the edges after which its I and Q words are
    driven, and the reset edge. dacN_clk gives no pulse after the reset edge, and the data pins are
    zero from the falling edge after it.
    """
    reset_edge = a + 2 - a % 2
    return reset_edge - 2, reset_edge - 1, reset_edge


# Beat stream

@dataclass
class Beat:
    cycle: int
    antenna: int
    sample: tuple
    cancelled: tuple = (0, 0)
    index: int = 0
    output: tuple = (0, 0)
    kept: bool = False


def frame_instants(cycles):
    """Return the set of cycles whose beats belong to whole instants, and the error count."""
    kept = set()
    errors = 0
    current = []
    for cycle, item in enumerate(list(cycles) + [None]):
        if item is None:
            if current:
                errors += 1
                current = []
            continue

        antenna = item[0]
        if current and antenna == len(current):
            current.append(cycle)
        elif antenna == 0:
            if current:
                errors += 1
            current = [cycle]
        else:
            errors += 1
            current = []

        if len(current) == ANTENNAS:
            kept.update(current)
            current = []
    return kept, errors


class Datapath:
    def __init__(self, config):
        self.config = config
        self.reset()

    def reset(self):
        taps = self.config.xtalk_taps
        self.histories = [[(0, 0)] * taps for _ in range(ANTENNAS)]
        self.previous = [(0, 0)] * ANTENNAS
        self.previous_index = [0] * ANTENNAS

    def _push(self, antenna, sample):
        self.histories[antenna] = [sample] + self.histories[antenna][:-1]

    def run(self, cycles):
        """Run one stream of cycles (None or (antenna, (I, Q))) and return its beats."""
        cycles = list(cycles)
        kept, errors = frame_instants(cycles)
        self.instant_errors = errors

        # Take each beat's neighbours after the next cycle's beat has entered its history
        beats = []
        pending = None
        for cycle, item in enumerate(cycles + [None]):
            if item is not None:
                antenna, sample = item
                self._push(antenna, sample)
            if pending is not None:
                pending.cancelled = cancel(pending.sample, pending.antenna, self.config.taps, self.histories)
                self._gain(pending)
                beats.append(pending)
                pending = None
            if item is not None:
                pending = Beat(cycle, antenna, sample, kept=cycle in kept)
        return beats

    def _gain(self, beat):
        antenna = beat.antenna
        beat.index = envelope_index(beat.cancelled)
        g0, g1 = self.config.gains(antenna, beat.index, self.previous_index[antenna])
        beat.output = apply_gain(beat.cancelled, self.previous[antenna], g0, g1)
        self.previous[antenna] = beat.cancelled
        self.previous_index[antenna] = beat.index


def lane_outputs(beats):
    lanes = [[] for _ in range(ANTENNAS)]
    for beat in beats:
        if beat.kept:
            lanes[beat.antenna].append(beat.output)
    return lanes


# Learning pass

class PassFailed(Exception):
    pass


def reference_capture(beats, antenna, first_cycle, count=CAPTURE_SAMPLES):
    """Mark the first beat of the antenna at or after first_cycle and capture it and the next count-1."""
    samples = []
    for beat in beats:
        if beat.antenna != antenna or beat.cycle < first_cycle:
            continue
        if not beat.kept:
            raise PassFailed(f"discarded beat of antenna {antenna} at cycle {beat.cycle}")
        samples.append(beat.cancelled)
        if len(samples) == count:
            return samples
    raise PassFailed("stream ended before the capture was complete")


def fill(config, antenna):
    if not config.table_valid[antenna]:
        return unity_tables()
    return [list(config.active(antenna, tap)) for tap in (0, 1)]


def loop_product(gain, sample):
    p_i = (gain[0] * sample[0] - gain[1] * sample[1] + 8192) >> 14
    p_q = (gain[0] * sample[1] + gain[1] * sample[0] + 8192) >> 14
    return p_i, p_q


def pair_error(x, o, gain):
    p = loop_product(gain, o)
    return sat16(x[0] - p[0]), sat16(x[1] - p[1])


def error_energy(reference, observation, gain, offset):
    total = 0
    for k in range(1, CAPTURE_SAMPLES - 1):
        e = pair_error(reference[k], observation[k + offset], gain)
        total += e[0] * e[0] + e[1] * e[1]
    return total


# Ties go to 0 first, then -1, then +1
OFFSET_PREFERENCE = (0, -1, 1)


def choose_offset(energies):
    return min(OFFSET_PREFERENCE, key=lambda d: (energies[d], OFFSET_PREFERENCE.index(d)))


def update_entry(entry, e, x, shift):
    u_i = e[0] * x[0] + e[1] * x[1]
    u_q = e[1] * x[0] - e[0] * x[1]
    return sat16(entry[0] + round_shift(u_i, shift)), sat16(entry[1] + round_shift(u_q, shift))


@dataclass
class PassResult:
    offset: int
    energies: dict
    tables: list


def align(reference, observation, gain):
    energies = {d: error_energy(reference, observation, gain, d) for d in OFFSET_PREFERENCE}
    return choose_offset(energies), energies


def update(reference, observation, gain, mu_shift, tables, offset):
    t0 = list(tables[0])
    t1 = list(tables[1])

    # Update both taps of one pair before the next pair, as the engine does
    for k in range(1, CAPTURE_SAMPLES - 1):
        e = pair_error(reference[k], observation[k + offset], gain)
        index = envelope_index(reference[k])
        previous_index = envelope_index(reference[k - 1])
        t0[index] = update_entry(t0[index], e, reference[k], mu_shift)
        t1[previous_index] = update_entry(t1[previous_index], e, reference[k - 1], mu_shift)
    return [t0, t1]


def learn(reference, observation, gain, mu_shift, tables):
    if len(reference) != CAPTURE_SAMPLES or len(observation) != CAPTURE_SAMPLES:
        raise ValueError("captures must hold 512 samples each")
    offset, energies = align(reference, observation, gain)
    return PassResult(offset, energies, update(reference, observation, gain, mu_shift, tables, offset))


# Case file reading

def read_hex(path):
    words = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {line.strip()}")
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: the first word must count the words that follow")
    return words[1:]


def beats_from_words(words):
    cycles = []
    for word in words:
        if word >> 36:
            cycles.append((word >> 32 & 0xF, unpack(word & 0xFFFFFFFF)))
        else:
            cycles.append(None)
    return cycles


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Dianthus-DPD reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    index_command = commands.add_parser("index", help="envelope index of one sample")
    index_command.add_argument("i", type=int)
    index_command.add_argument("q", type=int)

    stream_command = commands.add_parser("stream", help="lane outputs of a case's writes and beats")
    stream_command.add_argument("writes")
    stream_command.add_argument("beats")
    stream_command.add_argument("--xtalk-taps", type=int, default=1)

    args = parser.parse_args(argv)
    if args.command == "index":
        print(envelope_index((args.i, args.q)))
        return 0

    config = Config(xtalk_taps=args.xtalk_taps)
    for word in read_hex(args.writes):
        config.write(word >> 32, word & 0xFFFFFFFF)
    datapath = Datapath(config)
    beats = datapath.run(beats_from_words(read_hex(args.beats)))
    print(f"beats {len(beats)}, instant errors {datapath.instant_errors}", file=sys.stderr)
    for lane, samples in enumerate(lane_outputs(beats)):
        for sample in samples:
            print(f"{lane} {pack(*sample):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
