"""Checks of the port model against hand-worked numbers."""

from fractions import Fraction

import pytest

from frf_model import (
    CTRL, AVERAGES, SEQ_ERRORS, SINGULAR, PROGRESS, AhbRead, AhbWrite, CaseError, Drain, End, Idle,
    Model, ResultLine, Vector, conj_product, power, products, solve_line, LineSums,
)

QUIET = (0, 0)


def run(commands):
    model = Model()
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
