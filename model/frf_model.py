"""Bit-exact port model of ERGENE-FRF: products, sums, frame control, results and counters."""

import math
import struct
from dataclasses import dataclass, field
from fractions import Fraction

LINES = 400
AVERAGE_MODULUS = 1 << 24
COUNTER_MAX = 0xFFFF
REJECTED_MAX = 0xFF
SWEEP_CYCLES = 512
SETTLE_CYCLES = 100
DRAIN_TAIL = 64
AHB_CYCLES = 5
CLK_NS = 9.5367
HCLK_NS = 20.0
STATUS_READ_HCLK = 3

ERROR = 2.0 ** -12
COHERENCE_ULP = 2.0 ** -30
BOUND_SLACK = 1.0 + 1e-9

CTRL = 0x000
AVERAGES = 0x004
STATUS = 0x008
PROGRESS = 0x00C
SEQ_ERRORS = 0x010
SINGULAR = 0x014
REJECTED = 0x018
ID = 0x01C
SNAPSHOT_REGISTERS = (STATUS, PROGRESS, SEQ_ERRORS, SINGULAR)

# Cross terms conj(a) b as channel pairs: C0 = (x1, x2), Ck = (x1, yk), C(6+k) = (x2, yk)
CROSS_PAIRS = [(0, 1)] + [(0, 1 + k) for k in range(1, 7)] + [(1, 1 + k) for k in range(1, 7)]

# A stale line carries STALE alone. Set this to report its flags from zero sums instead
# (REF_SINGULAR, every COH_ZERO and, with one reference, every H2_ZERO, counted in SINGULAR).
STALE_FLAGS_FROM_ZERO_SUMS = False

# Revisions in delivery order. Each ECO revision carries the ones before it, so ECO 2
# rounds its products as ECO 1 does.
REVISIONS = ("base", "eco1", "eco2")


class CaseError(Exception):
    """A case whose outcome would depend on timing, or would hang the bench."""


# Commands, in the order the bench applies them

@dataclass
class Vector:
    line: int
    data: list
    sof: bool = False
    eof: bool = False
    ovl: bool = False
    gap: int = 0
    average: int = None
    counted: bool = False


@dataclass
class AhbWrite:
    address: int
    value: int


@dataclass
class AhbRead:
    address: int
    expected: int = None
    mask: int = None


@dataclass
class Idle:
    cycles: int


@dataclass
class Drain:
    timeout: int = 0


@dataclass
class CoreReset:
    length: int = 4
    both: bool = False
    sync: int = 0
    status_after: int = 0
    expected: int = None
    mask: int = None
    address: int = STATUS


@dataclass
class AhbReset:
    length: int = 2
    sync: int = 0


@dataclass
class WaitReady:
    timeout: int = 20000


@dataclass
class ResReady:
    mode: int
    seed: int = 0


@dataclass
class ResStall:
    cycles: int
    phase: int


@dataclass
class WaitLine:
    line: int
    average: int = None
    timeout: int = 20000


@dataclass
class LineRate:
    average: int = None


@dataclass
class HoldCheck:
    average: int = None


@dataclass
class End:
    pass


# Expected records

@dataclass
class ResultLine:
    line: int
    average: int
    header: int
    mask: int
    sat_set: int
    sat_clear: int
    coefficients: list
    coherence: list
    exact: dict = field(default_factory=dict)

    @property
    def singular(self):
        return bool(self.header >> 35 & 1)


@dataclass
class SyncMarker:
    sync: int


@dataclass
class DrainPoint:
    pass


# Products

PRODUCT_MAX = (1 << 23) - 1


def truncate(total):
    return min(total >> 8, PRODUCT_MAX)


def half_even(total):
    kept = total >> 8
    rest = total & 0xFF
    if rest > 0x80 or (rest == 0x80 and kept & 1):
        kept += 1
    return min(kept, PRODUCT_MAX)


# Truncation is the base revision's cut, round-half-even the ECO 1 revision's
ROUNDINGS = {"truncate": truncate, "half-even": half_even}


def cut(total, rounding="truncate"):
    return ROUNDINGS[rounding](total)


def conj_product(a, b, rounding="truncate"):
    (ar, ai), (br, bi) = a, b
    return cut(ar * br + ai * bi, rounding), cut(ar * bi - ai * br, rounding)


def power(a, rounding="truncate"):
    return cut(a[0] * a[0] + a[1] * a[1], rounding)


def products(data, rounding="truncate"):
    cross = [conj_product(data[a], data[b], rounding) for a, b in CROSS_PAIRS]
    powers = [power(channel, rounding) for channel in data]
    return cross, powers


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


class LineSums:
    def __init__(self, cross, powers):
        self.frames = 1
        self.cross = [list(term) for term in cross]
        self.power = list(powers)

    def add(self, cross, powers):
        self.frames += 1
        for total, term in zip(self.cross, cross):
            total[0] = wrap32(total[0] + term[0])
            total[1] = wrap32(total[1] + term[1])
        self.power = [wrap32(total + term) for total, term in zip(self.power, powers)]


# Complex rationals as (re, im) pairs

def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(a):
    return a[0], -a[1]


def csub(a, b):
    return a[0] - b[0], a[1] - b[1]


def cscale(a, numerator, denominator):
    return Fraction(a[0] * numerator, denominator), Fraction(a[1] * numerator, denominator)


def norm(a):
    return a[0] * a[0] + a[1] * a[1]


def magnitude(a):
    return math.sqrt(float(norm(a)))


def largest_ulp(values, errors):
    """Largest 2^EXP that the exponent rule allows for a group sent within its error terms."""
    largest = max((max(abs(v[0]), abs(v[1])) for v in values), default=0)
    reach = float(largest) + max(errors, default=0.0)
    if reach == 0.0:
        return 0.0
    _, exponent = math.frexp(reach / ((1 << 29) - 2) * (1.0 + 1e-12))
    return math.ldexp(1.0, exponent - 1)


def group_words(values, errors, zeroed):
    """Exact values and bounds of one exponent group, and whether its exponent is known to be zero."""
    ulp = largest_ulp(values, errors)
    words = []
    for value, error, zero in zip(values, errors, zeroed):
        if zero:
            words.append((0.0, 0.0, 0.0))
        else:
            words.append((float(value[0]), float(value[1]), (error + 2.0 * ulp) * BOUND_SLACK))
    return words, ulp == 0.0


# Solver

def solve_line(line, sums, one_ref, average):
    """Expected result line from the line's sums in the solved average (None when stale)."""
    header = line | (int(one_ref) << 34) | ((average & 0xFF) << 55)
    mask = ((1 << 64) - 1) & ~(0xFF << 18) & ~(0xFF << 26) & ~(0x3F << 49)
    zero_words = [(0.0, 0.0, 0.0)] * 12
    zero_coherence = [(0.0, 0.0)] * 6
    exact = {}

    def finish(coefficients, coherence, flags, exp1_zero, exp2_zero, sat_set, sat_clear):
        nonlocal mask
        if exp1_zero:
            mask |= 0xFF << 18
        if exp2_zero:
            mask |= 0xFF << 26
        return ResultLine(line, average, header | flags, mask, sat_set, sat_clear,
                          coefficients, coherence, exact)

    if sums is None:
        flags = 1 << 36
        if STALE_FLAGS_FROM_ZERO_SUMS:
            flags |= (1 << 35) | (0x3F << 37) | ((0x3F << 43) if one_ref else 0)
        return finish(zero_words, zero_coherence, flags, True, True, 0, 0x3F)

    header |= sums.frames << 9
    cross, powers = sums.cross, sums.power
    coh_zero = sum(1 << k for k in range(6) if powers[2 + k] <= 0)
    flags = coh_zero << 37
    exact.update(cross=cross, power=powers)

    if one_ref:
        return _solve_one_reference(cross, powers, flags, zero_words, zero_coherence, exact, finish)
    return _solve_two_references(cross, powers, flags, zero_words, zero_coherence, exact, finish)


def _coherence_word(value, bound, zero):
    if zero:
        return (0.0, 0.0), 0, 1
    set_bit = int(value > 1 + Fraction(bound))
    clear_bit = int(value < 1 - Fraction(bound))
    return (float(value), bound * BOUND_SLACK), set_bit, clear_bit


def _solve_two_references(cross, powers, flags, zero_words, zero_coherence, exact, finish):
    g11, g22, g12 = powers[0], powers[1], tuple(cross[0])
    d = g11 * g22 - norm(g12)
    exact["D"] = d
    if d <= 0:
        return finish(zero_words, zero_coherence, flags | (1 << 35), True, True, 0, 0x3F)

    h1s, h2s, e1s, e2s, coherence = [], [], [], [], []
    sat_set = sat_clear = 0
    for k in range(6):
        g1, g2, gyy = tuple(cross[1 + k]), tuple(cross[7 + k]), powers[2 + k]
        h1 = cscale(csub((g22 * g1[0], g22 * g1[1]), cmul(g12, g2)), 1, d)
        h2 = cscale(csub((g11 * g2[0], g11 * g2[1]), cmul(conj(g12), g1)), 1, d)
        b1 = (g22 * magnitude(g1) + magnitude(g12) * magnitude(g2)) / d
        b2 = (g11 * magnitude(g2) + magnitude(g12) * magnitude(g1)) / d
        h1s.append(h1)
        h2s.append(h2)
        e1s.append(ERROR * b1)
        e2s.append(ERROR * b2)
        if gyy > 0:
            value = (g1[0] * h1[0] + g1[1] * h1[1] + g2[0] * h2[0] + g2[1] * h2[1]) / gyy
            bound = ERROR * (magnitude(g1) * b1 + magnitude(g2) * b2) / gyy + COHERENCE_ULP
        else:
            value, bound = Fraction(0), 0.0
        word, set_bit, clear_bit = _coherence_word(value, bound, gyy <= 0)
        coherence.append(word)
        sat_set |= set_bit << k
        sat_clear |= clear_bit << k
        exact.setdefault("coherence", []).append(value)
    exact.update(h1=h1s, h2=h2s)

    words, exp1_zero = group_words(h1s + h2s, e1s + e2s, [False] * 12)
    return finish(words, coherence, flags, exp1_zero, True, sat_set, sat_clear)


def _solve_one_reference(cross, powers, flags, zero_words, zero_coherence, exact, finish):
    g11 = powers[0]
    h2_zero = sum(1 << k for k in range(6) if tuple(cross[1 + k]) == (0, 0))
    flags |= h2_zero << 43
    if g11 <= 0:
        return finish(zero_words, zero_coherence, flags | (1 << 35), True, True, 0, 0x3F)

    h1s, h2s, e1s, e2s, coherence = [], [], [], [], []
    sat_set = sat_clear = 0
    for k in range(6):
        g1, gyy = tuple(cross[1 + k]), powers[2 + k]
        h1s.append(cscale(g1, 1, g11))
        e1s.append(ERROR * magnitude(g1) / g11)
        if h2_zero >> k & 1:
            h2s.append((Fraction(0), Fraction(0)))
            e2s.append(0.0)
        else:
            h2s.append(cscale(g1, gyy, norm(g1)))
            e2s.append(ERROR * gyy / magnitude(g1))
        if gyy > 0:
            value = Fraction(norm(g1), g11 * gyy)
            bound = ERROR * float(value) + COHERENCE_ULP
        else:
            value, bound = Fraction(0), 0.0
        word, set_bit, clear_bit = _coherence_word(value, bound, gyy <= 0)
        coherence.append(word)
        sat_set |= set_bit << k
        sat_clear |= clear_bit << k
        exact.setdefault("coherence", []).append(value)
    exact.update(h1=h1s, h2=h2s)

    words1, exp1_zero = group_words(h1s, e1s, [False] * 6)
    words2, exp2_zero = group_words(h2s, e2s, [bool(h2_zero >> k & 1) for k in range(6)])
    return finish(words1 + words2, coherence, flags, exp1_zero, exp2_zero, sat_set, sat_clear)


# Frame, average and register model

@dataclass
class Average:
    n: int
    one_ref: bool
    number: int = None
    frames: int = 0


@dataclass
class Pass:
    number: int
    one_ref: bool
    next_line: int = 0


class Model:
    """Applies commands in order and collects the expected records."""

    def __init__(self, lanes=3, rounding=None, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.lanes = lanes
        self.interval = -(-21 // lanes)
        self.revision = revision
        order = REVISIONS.index(revision)
        if rounding is None:
            rounding = "half-even" if order >= REVISIONS.index("eco1") else "truncate"
        self.rounding = rounding
        self.rejects = order >= REVISIONS.index("eco2")
        self.records = []
        self.ctrl = 0
        self.averages = 0
        self.rejected = 0
        self.rejected_copy = 0
        self.just_reset = False
        self.held_rejected = None
        self._reset_core()
        self.settle = None
        self.quiet = 0
        self.drained = True
        self.ready = True
        self.receiver = 0

    # Core state after rst_n
    def _reset_core(self):
        self.run = False
        self.one_ref = False
        self.n = 1
        self.active = False
        self.frame_open = False
        self.frame_counted = False
        self.previous_line = None
        self.average = None
        self.next_number = 0
        self.sums = {}
        self.solving = None
        self.seq_errors = 0
        self.singular = 0
        self.completed = 0
        self.singular_known = True
        self.undrained = 0
        self.frame_rejected = False
        self.newest_pass = None
        self.rate_check = None
        self.hold_check = None
        self._set_rejected(0)

    # Command dispatch
    def run_commands(self, commands):
        for command in commands:
            self.apply(command)
        return self.records

    def apply(self, command):
        handler = {
            Vector: self._vector, AhbWrite: self._ahb_write, AhbRead: self._ahb_read,
            Idle: self._idle, Drain: self._drain, CoreReset: self._core_reset,
            AhbReset: self._ahb_reset, WaitReady: self._wait_ready, ResReady: self._res_ready,
            ResStall: self._res_stall, WaitLine: self._wait_line, LineRate: self._line_rate, HoldCheck: self._hold_check, End: self._end,
        }[type(command)]
        handler(command)
        if not isinstance(command, (CoreReset, AhbReset)):
            self.just_reset = False

    # Timing guards
    def _elapse(self, cycles):
        self.quiet += cycles
        if self.settle is not None:
            kind, elapsed = self.settle
            elapsed += cycles
            self.settle = None if elapsed >= SETTLE_CYCLES else (kind, elapsed)
        self._settle_copy()

    # REJECTED as the hclk side holds it: None while a snapshot may still change it
    def _settle_copy(self):
        if self.ready and self.quiet >= SETTLE_CYCLES:
            self.rejected_copy = self.rejected

    def _set_rejected(self, value):
        self.rejected = value
        if self.rejected_copy != value:
            self.rejected_copy = None

    def _pending(self, kind):
        if self.settle is not None and self.settle[0] == "run":
            kind = "run"
        self.settle = (kind, 0)

    def _check_settled(self, vector):
        if self.settle is None:
            return
        kind, elapsed = self.settle
        opens_average = vector.sof and (self.average is None or self.average.frames == 0)
        if kind == "run" or opens_average:
            raise CaseError(f"vector for line {vector.line} {elapsed} cycles after a configuration write")

    # Register file
    def _ahb_write(self, command):
        self._elapse(AHB_CYCLES)
        self.quiet = 0
        if command.address == CTRL:
            value = command.value & 0x3
            run = bool(value & 1)
            stop = not run
            kind = "run" if stop or run != bool(self.ctrl & 1) else "config"
            self.ctrl = value
        elif command.address == AVERAGES:
            self.averages = command.value & 0xFF
            stop, kind = False, "config"
        else:
            return
        self._pending(kind)
        self._deliver(stop)

    def _deliver(self, stop):
        if stop:
            self._stop()
        run = bool(self.ctrl & 1)
        if run and not self.run:
            self._clear_counters()
        self.run = run
        self.one_ref = bool(self.ctrl & 2)
        self.n = self.averages + 1

    def _clear_counters(self):
        self.seq_errors = 0
        self.completed = 0
        self.singular = 0
        self.singular_known = not self.sending()
        self._set_rejected(0)

    def sending(self):
        return self.undrained > 0 or (self.solving is not None and self.solving.next_line < LINES)

    def _ahb_read(self, command):
        address = command.address
        if address == REJECTED and self.rejects:
            value = self.held_rejected if self.just_reset else self.rejected_copy
            if value is None:
                raise CaseError("REJECTED read while a snapshot may still change it")
            command.expected, command.mask = value, REJECTED_MAX
            self._elapse(AHB_CYCLES)
            return
        if address in SNAPSHOT_REGISTERS:
            if not self.ready:
                raise CaseError("status read before WAIT_READY after a core reset")
            if not self.drained or self.quiet < SETTLE_CYCLES:
                raise CaseError(f"status read of {address:03x} without DRAIN and {SETTLE_CYCLES} quiet cycles")
        value, mask = self.read_register(address)
        command.expected, command.mask = value & mask, mask
        self._elapse(AHB_CYCLES)

    def read_register(self, address):
        if address == CTRL:
            return self.ctrl, 0x3
        if address == AVERAGES:
            return self.averages, 0xFF
        if address == STATUS:
            busy = self.solving is not None and self.solving.next_line < LINES
            value = int(self.run) | int(self.frame_open) << 1 | int(busy) << 2
            return value, 0x1F
        if address == PROGRESS:
            frames = self.average.frames if self.average is not None else 0
            return frames | (self.completed & 0xFFFF) << 16, 0xFFFF01FF
        if address == SEQ_ERRORS:
            return self.seq_errors, 0xFFFF
        if address == SINGULAR:
            if not self.singular_known:
                raise CaseError("SINGULAR read after RUN was set while lines were still being sent")
            return self.singular, 0xFFFF
        if address == ID:
            return 0x46524600 | (self.lanes << 4), 0xFFFFFFFF
        if address == REJECTED and self.rejects:
            if self.rejected_copy is None:
                raise CaseError("REJECTED read while a snapshot may still change it")
            return self.rejected_copy, REJECTED_MAX
        return 0, 0xFFFFFFFF

    # Idle, drain and resets
    def _idle(self, command):
        self._elapse(command.cycles)

    def _wait_ready(self, command):
        self.ready = True
        self._settle_copy()

    def _res_ready(self, command):
        if self.rate_check is not None and command.mode != 0:
            raise CaseError("res_ready pattern changed during a line rate check")
        self.receiver = command.mode

    def _res_stall(self, command):
        if self.rate_check is not None:
            raise CaseError("res_ready stalled during a line rate check")

    # Timed checks of the bench
    def _wait_line(self, command):
        solving = self.solving
        if self.newest_pass is None:
            raise CaseError(f"wait for line {command.line} with no solver pass")
        if solving is not None and solving.number == self.newest_pass and solving.next_line <= command.line:
            raise CaseError(f"wait for line {command.line}, which the solver waits for itself")
        command.average = self.newest_pass

    def _line_rate(self, command):
        if self.receiver != 0:
            raise CaseError("line rate check without res_ready held high")
        average = self.average
        if average is not None and average.number is not None:
            if self.solving is not None and self.solving.number == average.number:
                raise CaseError("line rate check armed after its pass has started")
            command.average = average.number
        else:
            command.average = self.next_number
        self.rate_check = command.average

    def _hold_check(self, command):
        if self.newest_pass is None:
            raise CaseError("hold check with no solver pass")
        command.average = self.newest_pass
        self.hold_check = command.average

    def _drain(self, command):
        if self.solving is not None and self.solving.next_line < LINES:
            raise CaseError(f"DRAIN while the solver waits for line {self.solving.next_line} of an open last frame")
        self.records.append(DrainPoint())
        self.drained = True
        self.undrained = 0
        self._elapse(DRAIN_TAIL)

    def _core_reset(self, command):
        if command.sync == 0:
            raise CaseError("a core reset needs a sync id")

        # STATUS read while rst_n is low: the last copy, with CORE_NOT_READY set. CFG_BUSY
        # is left out because the core's request for a fresh configuration starts a
        # transfer that waits for the release.
        command.expected, command.mask = 0, 0
        if command.status_after:
            if command.both:
                raise CaseError("a status read during a core reset needs ahb_hresetn high")
            if HCLK_NS * (command.status_after + STATUS_READ_HCLK) > CLK_NS * command.length:
                raise CaseError(f"status read {command.status_after} hclk cycles into a rst_n pulse of "
                                f"{command.length} cycles ends after the release")
            if not self.ready or not self.drained or self.quiet < SETTLE_CYCLES:
                raise CaseError("status read during a core reset without WAIT_READY, DRAIN and quiet cycles")
            if command.address == STATUS:
                value, _ = self.read_register(STATUS)
                command.expected, command.mask = value | 0x8, 0xF
            elif command.address == REJECTED:
                command.expected, command.mask = self.read_register(REJECTED)
            else:
                raise CaseError(f"register {command.address:03x} read during a core reset")

        # The hclk copy holds through rst_n and is cleared by ahb_hresetn. The next
        # snapshot is at least 16 clk cycles after the release.
        held = 0 if command.both else self.rejected_copy
        self.records.append(SyncMarker(command.sync))
        if command.both:
            self.ctrl = 0
            self.averages = 0
            self._pending("run")
            self.rejected_copy = 0
        self._reset_core()
        self._deliver(False)
        self.drained = True
        self.ready = False
        self.quiet = 0
        self._elapse(command.length + SWEEP_CYCLES)
        self.just_reset = True
        self.held_rejected = held

    def _ahb_reset(self, command):
        if command.sync:
            self.records.append(SyncMarker(command.sync))
        self.ctrl = 0
        self.averages = 0
        self._pending("run")
        self._deliver(True)
        self.rejected_copy = 0 if self.rejected == 0 else None
        self.quiet = 0
        self._elapse(2 * command.length)
        self.just_reset = True
        self.held_rejected = 0

    def _end(self, command):
        if self.rate_check is not None:
            raise CaseError(f"case ends before every line of average {self.rate_check} has been solved")
        if self.solving is not None and self.solving.next_line < LINES:
            raise CaseError("case ends while the solver waits on an open last frame")
        # The bench reads REJECTED twice after the end
        if self.rejects and self.rejected_copy is None:
            raise CaseError("case ends while a snapshot may still change REJECTED")

    # Vectors
    def _vector(self, vector):
        self._check_settled(vector)
        self._elapse(vector.gap + self.interval)
        self.quiet = 0
        self.drained = False
        vector.average = None
        vector.counted = False

        if not self.active:
            if not (self.run and vector.sof):
                return
            self.active = True

        if vector.sof:
            self._close_frame()
            self._open_frame(vector)

        # A rejected frame discards every vector, and none of them is a sequence error
        previous = self.previous_line
        if not self.frame_rejected:
            if not self.frame_open or vector.line >= LINES or (previous is not None and vector.line <= previous):
                self.seq_errors = min(self.seq_errors + 1, COUNTER_MAX)
            else:
                self._count(vector)

        if vector.eof:
            self._close_frame()

    def _open_frame(self, vector):
        self.frame_open = True
        self.frame_counted = False
        self.previous_line = None
        if self.average is None or self.average.frames == 0:
            self.average = Average(self.n, self.one_ref)

        # ECO 2 takes bin_ovl from the sof vector alone
        self.frame_rejected = self.rejects and vector.ovl
        if self.frame_rejected:
            self._set_rejected(min(self.rejected + 1, REJECTED_MAX))

    def _count(self, vector):
        average = self.average
        if not self.frame_counted:
            self.frame_counted = True
            if average.number is None:
                average.number = self.next_number
                self.next_number = (self.next_number + 1) % AVERAGE_MODULUS
                self.sums[average.number] = {}
            average.frames += 1
            if average.frames == average.n:
                self.solving = Pass(average.number, average.one_ref)
                self.newest_pass = average.number

        # The bench's hold check knows of one older pass only
        if self.hold_check is not None and average.number != (self.hold_check + 1) % AVERAGE_MODULUS:
            raise CaseError(f"vector of average {average.number} after the hold check on {self.hold_check}")

        # Replace rule: the first write of a line in an average starts from the product
        lines = self.sums[average.number]
        cross, powers = products(vector.data, self.rounding)
        if vector.line in lines:
            lines[vector.line].add(cross, powers)
        else:
            lines[vector.line] = LineSums(cross, powers)
        self.previous_line = vector.line
        vector.average = average.number
        vector.counted = True

        if average.frames == average.n:
            self._solve_up_to(vector.line)

    def _close_frame(self):
        if not self.frame_open:
            return
        self.frame_open = False
        self.frame_rejected = False
        self.previous_line = None
        average = self.average
        if self.frame_counted and average.frames == average.n:
            self._solve_up_to(LINES - 1)
            self.solving = None
            self.completed = (self.completed + 1) & 0xFFFF
            del self.sums[average.number]
            self.average = None

    def _stop(self):
        self._close_frame()
        if self.average is not None:
            self.sums.pop(self.average.number, None)
            self.average = None
        self.active = False

    def _solve_up_to(self, last):
        solving = self.solving
        lines = self.sums[solving.number]
        while solving.next_line <= last:
            line = solving.next_line
            record = solve_line(line, lines.get(line), solving.one_ref, solving.number)
            self.records.append(record)
            self.undrained += 1
            self.drained = False
            if record.singular:
                self.singular = min(self.singular + 1, COUNTER_MAX)
            if solving.number == self.rate_check and line == LINES - 1:
                self.rate_check = None
            solving.next_line += 1


# Case file words

def double_bits(value):
    return struct.unpack(">Q", struct.pack(">d", value))[0]


def record_words(record):
    if isinstance(record, SyncMarker):
        return [(0x02 << 56) | record.sync]
    if isinstance(record, DrainPoint):
        return [0x03 << 56]
    words = [(0x01 << 56) | ((record.average % AVERAGE_MODULUS) << 24) | record.line,
             record.header, record.mask, record.sat_set | record.sat_clear << 8]
    for re, im, bound in record.coefficients:
        words += [double_bits(re), double_bits(im), double_bits(bound)]
    for value, bound in record.coherence:
        words += [double_bits(value), double_bits(bound)]
    return words
