"""Checks of the port model against hand-worked numbers."""

import itertools
import random
from fractions import Fraction

import pytest

from frf_model import (
    CROSS_PAIRS, CTRL, AVERAGES, SEQ_ERRORS, SINGULAR, PROGRESS, REJECTED, STATUS, AhbRead, AhbReset,
    AhbWrite, CaseError, CoreReset, Drain, End, HoldCheck, Idle, LineRate, Model, ResReady, ResStall,
    ResultLine, Vector, WaitLine, WaitReady, conj_product, cut, half_even, power, products, solve_line,
    LineSums,
)

QUIET = (0, 0)


def run(commands, **options):
    model = Model(**options)
    model.run_commands(commands)
    return model, [record for record in model.records if isinstance(record, ResultLine)]


def start(n, one_ref):
    return [AhbWrite(AVERAGES, n - 1), AhbWrite(CTRL, 1 | int(one_ref) << 1), Idle(100)]


def test_single_vector_by_hand():
    # conj(x1) x2 = (1000 + 2000j)(300 + 400j) = -500000 + 1000000j
    x1, x2 = (1000, -2000), (300, 400)
    assert conj_product(x1, x2) == (-1954, 3906)
    assert power(x1) == 19531
    assert power(x2) == 976
    cross, powers = products([x1, x2] + [QUIET] * 6)
    assert cross[0] == (-1954, 3906)
    assert cross[1] == (0, 0)
    assert powers[:3] == [19531, 976, 0]


def test_clamp_and_nearest_values():
    full = (-32768, -32768)
    assert power(full) == (1 << 23) - 1
    assert conj_product(full, full) == ((1 << 23) - 1, 0)
    assert conj_product(full, (-32768, 32767)) == (128, -(1 << 23) + 128)
    assert power((-32768, 32767)) == (1 << 23) - 256
    assert power((32767, 32767)) == ((2 * 32767 * 32767) >> 8)


def test_small_power_survives_the_cut():
    assert power((16, 0)) == 1
    assert power((0, -16)) == 1
    assert power((11, 11)) == 0
    assert conj_product((16, 0), (-1, 0)) == (-1, 0)


def test_coherence_above_one():
    # G11 = floor(1300/256) = 5, Gyy = floor(1000/256) = 3, g1 = (floor(-900/256), floor(700/256))
    data = [(30, -20), QUIET, (-10, 30)] + [QUIET] * 5
    model, lines = run(start(1, True) + [Vector(0, data, sof=True, eof=True), Drain(), End()])
    record = lines[0]
    assert record.exact["cross"][1] == [-4, 2]
    assert record.exact["power"][0] == 5
    assert record.exact["power"][2] == 3
    assert record.exact["coherence"][0] == Fraction(4, 3)
    assert record.sat_set & 1
    assert record.exact["h1"][0] == (Fraction(-4, 5), Fraction(2, 5))
    assert record.exact["h2"][0] == (Fraction(-12, 20), Fraction(6, 20))
    assert record.header >> 37 & 0x3F == 0x3E
    assert record.header >> 43 & 0x3F == 0x3E


def test_two_references_by_hand():
    # Sums: G11 = G22 = 65536, G12 = 0, g1 = (131072, 65536), g2 = (0, -65536), Gyy = 393216
    first = [(4096, 0), QUIET, (8192, 4096)] + [QUIET] * 5
    second = [QUIET, (4096, 0), (0, -4096)] + [QUIET] * 5
    commands = start(2, False) + [
        Vector(7, first, sof=True, eof=True), Vector(7, second, sof=True, eof=True), Drain(), End()]
    _, lines = run(commands)
    record = lines[7]
    assert record.exact["D"] == 1 << 32
    assert record.exact["h1"][0] == (2, 1)
    assert record.exact["h2"][0] == (0, -1)
    assert record.exact["coherence"][0] == 1
    assert record.coefficients[0][:2] == (2.0, 1.0)
    assert record.coefficients[0][2] < 1e-3
    assert record.header >> 9 & 0x1FF == 2
    assert lines[6].header >> 36 & 1


def test_coherent_references_are_singular():
    x = (12000, -7000)
    data = [x, x] + [(5000, 5000)] * 6
    commands = start(1, False) + [Vector(3, data, sof=True, eof=True), Drain(), Idle(100),
                                  AhbRead(SINGULAR), End()]
    model, lines = run(commands)
    record = lines[3]
    assert record.exact["D"] == 0
    assert record.header >> 35 & 1
    assert all(word == (0.0, 0.0, 0.0) for word in record.coefficients)
    assert record.sat_clear == 0x3F
    assert commands[-2].expected == 1


def test_stale_lines_and_replace_rule():
    data = [(9000, 100), (-300, 8000)] + [(2000, -3000)] * 6
    commands = start(1, False)
    commands += [Vector(line, data, sof=line == 0, eof=line == 2) for line in range(3)]
    commands += [Vector(0, data, sof=True), Vector(1, data), AhbWrite(CTRL, 0), Idle(100), Drain(),
                 Idle(100), AhbRead(PROGRESS), AhbRead(SEQ_ERRORS), End()]
    model, lines = run(commands)
    second = [record for record in lines if record.average == 1]
    assert len(second) == 400
    assert second[0].header >> 9 & 0x1FF == 1
    assert second[2].header >> 36 & 1
    assert second[2].header >> 9 & 0x1FF == 0
    assert commands[-3].expected == 2 << 16
    assert commands[-2].expected == 0


def test_sequence_errors_and_previous_counted_line():
    data = [(9000, 100), (-300, 8000)] + [(2000, -3000)] * 6
    lines = [0, 5, 3, 4, 400, 6, 6, 7]
    commands = start(1, False) + [Vector(line, data, sof=i == 0, eof=i == len(lines) - 1)
                                  for i, line in enumerate(lines)]
    commands += [Vector(9, data), Drain(), Idle(100), AhbRead(SEQ_ERRORS), End()]
    _, records = run(commands)
    assert commands[-2].expected == 5
    assert [record.header >> 9 & 0x1FF for record in records[:8]] == [1, 0, 0, 0, 0, 1, 1, 1]


def test_stale_line_is_zero():
    record = solve_line(5, None, False, 3)
    assert record.header == 5 | 1 << 36 | 3 << 55
    assert record.sat_clear == 0x3F


def test_sums_do_not_overflow_at_256_frames():
    full = [(-32768, -32768)] * 8
    sums = LineSums(*products(full))
    for _ in range(255):
        sums.add(*products(full))
    assert sums.power[0] == 256 * ((1 << 23) - 1)
    assert sums.frames == 256


def test_vector_too_soon_after_run_is_refused():
    data = [QUIET] * 8
    with pytest.raises(CaseError):
        run([AhbWrite(CTRL, 1), Vector(0, data, sof=True)])


def test_command_encoding():
    from gen_cases import encode
    data = [(-1, 2)] + [(0, 0)] * 6 + [(0x1234, -0x5678)]
    word = encode(Vector(399, data, sof=True, eof=False, gap=9))
    assert word >> 312 == 0x01
    assert word & 0x1FF == 399
    assert word >> 9 & 7 == 1
    assert word >> 12 & 0xFFFFFFFF == 0xFFFF0002
    assert word >> (12 + 224) & 0xFFFFFFFF == 0x1234A988
    assert word >> 272 & 0xFFFF == 9
    word = encode(AhbRead(0x00C, 0x30000, 0xFFFF01FF))
    assert word >> 312 == 0x03
    assert word >> 12 & 0xFFFFFFFF == 0x30000
    assert word >> 44 & 0xFFFFFFFF == 0xFFFF01FF
    with pytest.raises(CaseError):
        encode(Vector(512, data))


def test_two_references_against_float_solve():
    import random
    rng = random.Random(7)
    frames = [[(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(8)] for _ in range(3)]
    commands = start(3, False) + [Vector(0, data, sof=True, eof=True) for data in frames] + [Drain(), End()]
    _, lines = run(commands)
    record = lines[0]
    cross, powers = record.exact["cross"], record.exact["power"]
    g11, g22, g12 = powers[0], powers[1], complex(*cross[0])
    d = g11 * g22 - abs(g12) ** 2
    for k in range(6):
        g1, g2 = complex(*cross[1 + k]), complex(*cross[7 + k])
        h1 = (g22 * g1 - g12 * g2) / d
        h2 = (g11 * g2 - g12.conjugate() * g1) / d
        coherence = (g1.conjugate() * h1 + g2.conjugate() * h2).real / powers[2 + k]
        re, im, bound = record.coefficients[k]
        assert abs(complex(re, im) - h1) <= 1e-9 * abs(h1)
        re, im, bound = record.coefficients[6 + k]
        assert abs(complex(re, im) - h2) <= 1e-9 * abs(h2)
        assert abs(record.coherence[k][0] - coherence) <= 1e-9


# Round-half-even cut of the ECO 1 revision

LARGEST = (1 << 23) - 1
EXTREMES = (-32768, -32767, -1, 0, 1, 32767)


def nearest_even(total):
    """total / 256 to the nearer integer, the even one on a tie, clamped at the top."""
    low = total // 256
    best = min((low, low + 1), key=lambda kept: (abs(256 * kept - total), kept % 2))
    return min(best, LARGEST)


def rounding_misses(rule):
    """Sums near every half, at small and large magnitudes and at the clamp, where rule disagrees."""
    totals = [1 << 31, (1 << 31) - 128, (1 << 31) - 129, -(1 << 31) + 32768]
    for kept in (0, 1, 2, 3, -1, -2, -3, -4, 0xFFFF, 0x10000, -0x10001, LARGEST - 1, -(1 << 23)):
        totals += [256 * kept + rest for rest in range(256)]
    rng = random.Random(3)
    totals += [rng.randrange(-(1 << 31) + 32768, (1 << 31) + 1) for _ in range(20000)]
    return [total for total in totals if rule(total) != nearest_even(total)]


def test_half_even_by_hand():
    cases = {
        128: 0, 384: 2, 640: 2, 896: 4,
        -128: 0, -384: -2, -640: -2, -896: -4,
        129: 1, 385: 2, -127: 0, -383: -1,
        127: 0, 383: 1, -129: -1, -385: -2,
        1 << 31: LARGEST, (1 << 31) - 128: LARGEST,
    }
    for total, kept in cases.items():
        assert nearest_even(total) == kept, total
        assert cut(total, "half-even") == kept, total


def test_half_even_against_exact():
    assert rounding_misses(half_even) == []


def test_full_scale_products_round_half_even():
    for ar, ai, br, bi in itertools.product(EXTREMES, repeat=4):
        exact_re, exact_im = ar * br + ai * bi, ar * bi - ai * br
        expected = (nearest_even(exact_re), nearest_even(exact_im))
        assert conj_product((ar, ai), (br, bi), "half-even") == expected
        assert power((ar, ai), "half-even") == nearest_even(ar * ar + ai * ai)
    assert power((-32768, -32768), "half-even") == LARGEST
    assert conj_product((-32768, -32768), (-32768, 32767), "half-even") == (128, -(1 << 23) + 128)


def test_truncation_stays_the_default():
    for total in (128, 384, -128, -129, 255, (1 << 31) - 1):
        assert cut(total) == total >> 8
    assert cut(1 << 31) == LARGEST
    assert Model().rounding == "truncate"


# Plausible faults of a rounder, each of which the exact check must catch
def _rounder(round_up, clamp=True, carry_bits=None):
    def rule(total):
        kept = total >> 8
        rounded = kept + int(round_up(total, kept, total & 0xFF))
        if carry_bits is not None:
            mask = (1 << carry_bits) - 1
            rounded = (kept & ~mask) | (rounded & mask)
        if clamp:
            return min(rounded, LARGEST)
        return ((rounded + (1 << 23)) & 0xFFFFFF) - (1 << 23)
    return rule


def _half_even_up(total, kept, rest):
    return rest > 128 or (rest == 128 and kept & 1)


WRONG_ROUNDINGS = {
    "truncate": _rounder(lambda total, kept, rest: False),
    "half up": _rounder(lambda total, kept, rest: rest >= 128),
    "half down": _rounder(lambda total, kept, rest: rest > 128),
    "half odd": _rounder(lambda total, kept, rest: rest > 128 or (rest == 128 and not kept & 1)),
    "half away from zero": _rounder(lambda total, kept, rest: rest > 128 or (rest == 128 and total > 0)),
    "tie without bits 6..0": _rounder(lambda total, kept, rest: rest >= 128 and kept & 1),
    "even test on bit 9": _rounder(lambda total, kept, rest: rest > 128 or (rest == 128 and kept & 2)),
    "adds 0x80 + bit 8": _rounder(lambda total, kept, rest: rest + 0x80 + (kept & 1) >= 256),
    "adds 0x7e + bit 8": _rounder(lambda total, kept, rest: rest + 0x7E + (kept & 1) >= 256),
    "no clamp": _rounder(_half_even_up, clamp=False),
    "carry stops at bit 16": _rounder(_half_even_up, carry_bits=16),
}


@pytest.mark.parametrize("name", sorted(WRONG_ROUNDINGS))
def test_exact_check_catches_wrong_rounding(name):
    assert rounding_misses(WRONG_ROUNDINGS[name])


# The ECO 1 directed case. At two lanes, Ck and the power of channel c go through lanes
# k mod 2 and c mod 2, each lane with one rounder for the real and one for the imaginary sum.

def _lane_sums(data):
    sums = []
    for k, (a, b) in enumerate(CROSS_PAIRS):
        (ar, ai), (br, bi) = data[a], data[b]
        sums += [(k % 2, 0, ar * br + ai * bi), (k % 2, 1, ar * bi - ai * br)]
    sums += [(channel % 2, 0, re * re + im * im) for channel, (re, im) in enumerate(data)]
    return sums


def _corners(total):
    kept, rest = total >> 8, total & 0xFF
    sign = "+" if total > 0 else "-"
    found = set()
    if rest == 128:
        found.add(("tie odd " if kept & 1 else "tie even ") + sign)
    if rest == 129:
        found.add("above half " + sign)
    if rest == 127:
        found.add("below half " + sign)
    if total == 1 << 31:
        found.add("clamp")
    if abs(total) >= 1 << 30:
        found.add("full scale")
    if rest > 128 or (rest == 128 and kept & 1):
        ones = ((kept ^ (kept + 1)).bit_length() - 1)
        if ones >= 16:
            found.add("carry " + sign)
    return found


def _rounding_case():
    from gen_cases import build, case_rounding
    case = case_rounding()
    model, _, _ = build(case, 2, "eco1")
    return case, model


def test_rounding_case_reaches_every_corner_in_every_rounder():
    case, _ = _rounding_case()
    seen = {(lane, part): set() for lane in (0, 1) for part in (0, 1)}
    for command in case.commands:
        if isinstance(command, Vector) and command.counted:
            for lane, part, total in _lane_sums(command.data):
                seen[(lane, part)] |= _corners(total)
    wanted = {f"{kind} {sign}" for kind in ("tie odd", "tie even", "above half", "below half", "carry")
              for sign in "+-"} | {"full scale"}
    for (lane, part), found in seen.items():
        assert wanted - found == set(), (lane, part)
        assert ("clamp" in found) == (part == 0), (lane, part)


def _certainly_differ(wrong, right):
    """The bench fails a design whose exact results are wrong's against right's expectation."""
    if (wrong.header ^ right.header) & wrong.mask & right.mask:
        return True
    if right.sat_set & wrong.sat_clear or right.sat_clear & wrong.sat_set:
        return True
    for (re, im, bound), (right_re, right_im, right_bound) in zip(wrong.coefficients, right.coefficients):
        if max(abs(re - right_re), abs(im - right_im)) > bound + right_bound:
            return True
    for (value, bound), (right_value, right_bound) in zip(wrong.coherence, right.coherence):
        if abs(min(max(value, 0.0), 1.0) - min(max(right_value, 0.0), 1.0)) > bound + right_bound:
            return True
    return False


@pytest.mark.parametrize("name", sorted(WRONG_ROUNDINGS))
def test_rounding_case_catches_wrong_rounder(name, monkeypatch):
    import frf_model
    case, model = _rounding_case()
    right = [record for record in model.records if isinstance(record, ResultLine)]
    rule = WRONG_ROUNDINGS[name]

    for lane, part in itertools.product((0, 1), (0, 1)):
        if name == "no clamp" and part == 1:
            continue  # an imaginary sum never reaches +2^31

        def faulty_products(data, rounding, lane=lane, part=part):
            cuts = [(rule if (l, p) == (lane, part) else half_even)(total) for l, p, total in _lane_sums(data)]
            cross = [tuple(cuts[2 * k:2 * k + 2]) for k in range(len(CROSS_PAIRS))]
            return cross, cuts[2 * len(CROSS_PAIRS):]

        monkeypatch.setattr(frf_model, "products", faulty_products)
        faulty = Model(2, "half-even")
        faulty.run_commands(case.commands)
        wrong = [record for record in faulty.records if isinstance(record, ResultLine)]
        assert len(wrong) == len(right)
        assert any(_certainly_differ(w, r) for w, r in zip(wrong, right)), (lane, part)


# Revisions

def test_eco1_rounds_the_sums_only():
    data = [(16, 12), QUIET, (16, 12)] + [QUIET] * 5
    commands = start(1, True) + [Vector(0, data, sof=True, eof=True), Drain(), End()]
    _, truncated = run(commands)
    _, rounded = run(commands, revision="eco1")
    assert truncated[0].exact["power"][:3] == [1, 0, 1]
    assert rounded[0].exact["power"][:3] == [2, 0, 2]
    assert rounded[0].exact["cross"][1] == [2, 0]


def test_revision_picks_the_rounding():
    assert [Model(revision=revision).rounding for revision in ("base", "eco1", "eco2")] == [
        "truncate", "half-even", "half-even"]
    assert Model(2, "half-even").rounding == "half-even"
    with pytest.raises(ValueError):
        Model(revision="eco3")


# Rejected frames of ECO 2

DATA = [(9000, 100), (-300, 8000)] + [(2000, -3000)] * 6


def frame(lines, ovl=False, eof=True, flags=()):
    lines = list(lines)
    return [Vector(line, DATA, sof=index == 0, eof=eof and index == len(lines) - 1,
                   ovl=ovl if index == 0 else index in flags) for index, line in enumerate(lines)]


def settle_and_read(*addresses):
    return [Drain(), Idle(100)] + [AhbRead(address) for address in addresses]


def test_rejected_frame_writes_nothing():
    # N = 2: a rejected frame first, between the two frames and after the last one
    commands = start(2, False) + frame(range(3), ovl=True) + frame(range(3))
    commands += frame(range(2), ovl=True) + frame(range(1, 3), eof=False) + frame(range(4), ovl=True)
    commands += settle_and_read(PROGRESS, SEQ_ERRORS, REJECTED) + [End()]
    model, lines = run(commands, revision="eco2")
    assert len(lines) == 400
    assert [line.header >> 9 & 0x1FF for line in lines[:4]] == [1, 2, 2, 0]
    assert lines[3].header >> 36 & 1
    assert [vector.counted for vector in commands if isinstance(vector, Vector)] == (
        [False] * 3 + [True] * 3 + [False] * 2 + [True] * 2 + [False] * 4)
    assert [read.expected for read in commands[-4:-1]] == [1 << 16, 0, 3]
    assert [read.mask for read in commands[-4:-1]] == [0xFFFF01FF, 0xFFFF, 0xFF]


def test_base_and_eco1_ignore_the_flag():
    commands = start(2, False) + frame(range(3), ovl=True) + frame(range(3), ovl=True)
    commands += settle_and_read(REJECTED) + [End()]
    for revision in ("base", "eco1"):
        _, lines = run(list(commands), revision=revision)
        assert [line.header >> 9 & 0x1FF for line in lines[:4]] == [2, 2, 2, 0]
        assert (commands[-2].expected, commands[-2].mask) == (0, 0xFFFFFFFF)


def test_flag_without_sof_is_ignored():
    # The flag on later vectors, on the eof vector and on a vector outside a frame
    commands = start(1, False) + frame(range(4), flags=(1, 3))
    commands += [Vector(9, DATA, ovl=True)] + settle_and_read(SEQ_ERRORS, REJECTED) + [End()]
    _, lines = run(commands, revision="eco2")
    assert [line.header >> 9 & 0x1FF for line in lines[:5]] == [1, 1, 1, 1, 0]
    assert [read.expected for read in commands[-3:-1]] == [1, 0]


def test_rejected_frames_in_a_row_and_the_next_average():
    # Two rejected frames close the last frame, then a new average starts
    commands = start(1, False) + frame(range(2), eof=False) + frame(range(3), ovl=True)
    commands += frame(range(3), ovl=True) + frame(range(2, 4)) + settle_and_read(REJECTED) + [End()]
    _, lines = run(commands, revision="eco2")
    assert [line.average for line in lines[::400]] == [0, 1]
    assert [line.header >> 9 & 0x1FF for line in lines[400:404]] == [0, 0, 1, 1]
    assert commands[-2].expected == 2


def test_rejected_frame_has_no_sequence_errors():
    # Descending, repeated and out-of-range lines inside, then a vector outside any frame
    lines = (5, 3, 3, 400, 2)
    commands = start(1, False) + [Vector(line, DATA, sof=index == 0, eof=index == 4, ovl=index == 0)
                                  for index, line in enumerate(lines)]
    commands += [Vector(7, DATA)] + settle_and_read(SEQ_ERRORS, REJECTED, PROGRESS) + [End()]
    _, results = run(commands, revision="eco2")
    assert results == []
    assert [read.expected for read in commands[-4:-1]] == [1, 1, 0]
    run(commands)
    assert [read.expected for read in commands[-4:-1]] == [5, 0, 1 << 16]


def test_flagged_sof_rejects_whatever_its_line():
    # The sof vector is out of range and flagged, the next one is in order
    commands = start(1, False) + [Vector(400, DATA, sof=True, ovl=True), Vector(2, DATA, eof=True)]
    commands += settle_and_read(SEQ_ERRORS, REJECTED) + [End()]
    _, lines = run(commands, revision="eco2")
    assert lines == []
    assert [read.expected for read in commands[-3:-1]] == [0, 1]
    _, lines = run(commands, revision="eco1")
    assert lines[2].header >> 9 & 0x1FF == 1
    assert [read.expected for read in commands[-3:-1]] == [1, 0]


def test_in_frame_while_rejected():
    commands = start(1, False) + frame(range(3), ovl=True, eof=False) + settle_and_read(STATUS, REJECTED)
    commands += [Vector(9, DATA, eof=True)] + settle_and_read(STATUS) + [End()]
    run(commands, revision="eco2")
    reads = [command for command in commands if isinstance(command, AhbRead)]
    assert [(read.expected & 0x3) for read in (reads[0], reads[2])] == [3, 1]
    assert reads[1].expected == 1


def counter_commands(frames):
    commands = start(256, False)
    for _ in range(frames):
        commands += [Vector(0, DATA, sof=True, eof=True, ovl=True)]
    return commands + settle_and_read(REJECTED) + [End()]


def test_counter_saturates():
    for frames, expected in ((254, 254), (255, 255), (256, 255), (258, 255)):
        commands = counter_commands(frames)
        run(commands, revision="eco2")
        assert commands[-2].expected == expected


def test_counter_cleared_by_a_start():
    # Clearing RUN keeps the count, setting it again clears it
    commands = start(1, False) + frame(range(2), ovl=True) + settle_and_read(REJECTED)
    commands += [AhbWrite(CTRL, 0), Idle(100), AhbRead(REJECTED), AhbWrite(CTRL, 1), Idle(100), AhbRead(REJECTED)]
    commands += [End()]
    reads = [command for command in commands if isinstance(command, AhbRead)]
    run(commands, revision="eco2")
    assert [read.expected for read in reads] == [1, 1, 0]


def test_stopped_core_does_not_count():
    commands = start(1, False) + [AhbWrite(CTRL, 0), Idle(100)] + frame(range(2), ovl=True)
    commands += settle_and_read(REJECTED) + [End()]
    run(commands, revision="eco2")
    assert commands[-2].expected == 0


def test_reads_around_resets():
    during = CoreReset(20, sync=1, status_after=4, address=REJECTED)
    commands = start(1, False) + frame(range(3), ovl=True) + frame(range(3), ovl=True) + [Drain(), Idle(100)]
    commands += [during, AhbRead(REJECTED), WaitReady(), AhbRead(REJECTED)]
    commands += frame(range(3), ovl=True) + [Idle(100), AhbReset(2), AhbRead(REJECTED), Idle(100), AhbRead(REJECTED)]
    commands += [CoreReset(5, both=True, sync=2), AhbRead(REJECTED), End()]
    run(commands, revision="eco2")
    assert (during.expected, during.mask) == (2, 0xFF)
    reads = [command.expected for command in commands if isinstance(command, AhbRead)]
    assert reads == [2, 0, 0, 1, 0]


def test_unsettled_reads_are_refused():
    with pytest.raises(CaseError):
        run(start(1, False) + frame(range(3), ovl=True) + [AhbRead(REJECTED)], revision="eco2")
    with pytest.raises(CaseError):
        run(start(1, False) + frame(range(3), ovl=True) + [AhbReset(2), Idle(20), AhbRead(REJECTED)],
            revision="eco2")
    with pytest.raises(CaseError):
        run(start(1, False) + frame(range(3), ovl=True) + [CoreReset(4, sync=1), AhbRead(REJECTED)],
            revision="eco2")
    with pytest.raises(CaseError):
        run(start(1, False) + [CoreReset(20, sync=1, status_after=4, address=STATUS + 8)])
    # Nothing changes in the base revision, which reads zero at any time
    run(start(1, False) + frame(range(3), ovl=True) + [AhbRead(REJECTED)])


# Line rate and hold checks of the bench

def test_timed_checks_take_their_average():
    rate = LineRate()
    wait = WaitLine(385)
    hold = HoldCheck()
    commands = start(2, False) + [rate] + frame(range(400)) + frame([0]) + [Drain()]
    commands += start(1, False) + frame(range(400)) + [wait, hold] + frame(range(100, 300, 7)) + [Drain(), End()]
    run(commands)
    assert (rate.average, wait.average, hold.average) == (0, 1, 1)


def test_timed_checks_refuse_untimed_cases():
    rated = start(2, False) + [LineRate()] + frame(range(400))
    with pytest.raises(CaseError):
        run(start(2, False) + [ResReady(1), LineRate()])
    with pytest.raises(CaseError):
        run(rated + [ResStall(100, 3)])
    with pytest.raises(CaseError):
        run(rated + [End()])
    with pytest.raises(CaseError):
        run(start(1, False) + frame(range(300), eof=False) + [WaitLine(385)])
    with pytest.raises(CaseError):
        run(start(1, False) + frame(range(400)) + [HoldCheck()] + frame(range(10)) + frame(range(10)))


def test_wait_line_encoding():
    from gen_cases import encode
    word = encode(WaitLine(385, 0x123456, 20000))
    assert word >> 312 == 0x0A
    assert word & 0x1FF == 385
    assert word >> 24 & 0xFFFFFF == 0x123456
    assert word >> 64 & 0xFFFFFFFF == 20000
    assert encode(LineRate(5)) == 0x0B << 312 | 5 << 24
    assert encode(HoldCheck(6)) == 0x0C << 312 | 6 << 24
    assert encode(ResStall(100, 10)) == 0x0D << 312 | 10 << 16 | 100


def test_rates_case_stalls_a_pass_to_every_phase():
    from gen_cases import case_rates
    commands = case_rates().commands
    stalls = [command.phase for command in commands if isinstance(command, ResStall)]
    assert stalls == list(range(11))
    assert sum(isinstance(command, LineRate) for command in commands) == 1
    assert sum(isinstance(command, HoldCheck) for command in commands) == 12
