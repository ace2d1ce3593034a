#!/usr/bin/env python3
"""Writes the frf_solver unit bench inputs and checks its results against model/frf_model.py."""

import math
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import frf_model  # noqa: E402

PASSES = [
    # one_ref, alt, ready mode (1: lines become ready slowly), res_ready mode, average
    dict(one_ref=False, alt=False, ready=0, res=0, average=0x000005),
    dict(one_ref=True, alt=True, ready=0, res=0, average=0x000006),
    dict(one_ref=False, alt=False, ready=1, res=1, average=0x123457),
    dict(one_ref=True, alt=True, ready=0, res=1, average=0xFFFFFF),
    dict(one_ref=False, alt=True, ready=0, res=2, average=0x000100),
    dict(one_ref=True, alt=False, ready=0, res=0, average=0x000101),
]
LINES = 400
MASK32 = 0xFFFFFFFF


class Sums:
    def __init__(self, frames, cross, power):
        self.frames = frames
        self.cross = cross
        self.power = power


def physical(rng, frames, coupling):
    """Sums of real products from random bin-vectors with some response coupling."""
    cross = [[0, 0] for _ in range(13)]
    power = [0] * 8
    gains = [(rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(6)]
    scale = rng.choice([30, 300, 3000, 32767])
    for _ in range(frames):
        x1 = complex(rng.gauss(0, scale / 3), rng.gauss(0, scale / 3))
        x2 = complex(rng.gauss(0, scale / 3), rng.gauss(0, scale / 3)) + coupling * x1
        data = [x1, x2]
        for a, b, c, d in gains:
            noise = complex(rng.gauss(0, scale / 30), rng.gauss(0, scale / 30))
            data.append(complex(a, b) * x1 + complex(c, d) * x2 + noise)
        clipped = []
        for value in data:
            clipped.append((max(-32768, min(32767, int(value.real))), max(-32768, min(32767, int(value.imag)))))
        c, p = frf_model.products(clipped)
        for total, term in zip(cross, c):
            total[0] = frf_model.wrap32(total[0] + term[0])
            total[1] = frf_model.wrap32(total[1] + term[1])
        power = [frf_model.wrap32(t + v) for t, v in zip(power, p)]
    return Sums(frames, cross, power)


def arbitrary(rng, magnitude):
    def value():
        return rng.randint(-magnitude, magnitude)
    return Sums(rng.randint(1, 256), [[value(), value()] for _ in range(13)], [abs(value()) for _ in range(8)])


def special(rng, kind, one_ref):
    sums = physical(rng, rng.randint(1, 16), rng.uniform(0, 1))
    if kind == "singular_zero":
        sums.power[0], sums.power[1], sums.cross[0] = 25, 25, [15, 20]
    elif kind == "singular_negative":
        sums.power[0], sums.power[1], sums.cross[0] = 10, 10, [11, 0]
    elif kind == "g11_zero":
        sums.power[0] = 0
    elif kind == "g1_zero":
        for k in rng.sample(range(6), 3):
            sums.cross[1 + k] = [0, 0]
    elif kind == "gyy_zero":
        for k in rng.sample(range(6), 2):
            sums.power[2 + k] = 0
        sums.power[2 + rng.randrange(6)] = -rng.randint(1, 1000)
    elif kind == "saturate":
        # |g1|^2 above G11 Gyy and, with two references, the multiple coherence above 1
        sums.power[0], sums.power[1], sums.cross[0] = 100, 100, [0, 0]
        for k in range(6):
            sums.power[2 + k] = 100
            sums.cross[1 + k] = [100, rng.choice([0, 1, 5])]
            sums.cross[7 + k] = [rng.choice([0, 3, 10]), 0]
    elif kind == "full_scale":
        sums = Sums(256, [[rng.choice([MASK32 >> 1, -(1 << 31), rng.randint(-(1 << 31), MASK32 >> 1)]) for _ in range(2)]
                          for _ in range(13)],
                    [rng.choice([MASK32 >> 1, (MASK32 >> 1) - rng.randint(0, 1000)]) for _ in range(8)])
        sums.cross[0] = [rng.randint(-(1 << 20), 1 << 20), rng.randint(-(1 << 20), 1 << 20)]
    elif kind == "full_scale_coherent":
        # references nearly coherent at full scale: D is a small difference of products near 2^62
        sums.power[0] = (1 << 31) - 1
        sums.power[1] = (1 << 31) - 1
        sums.cross[0] = [(1 << 31) - 2, 1]
    elif kind == "tiny":
        sums = Sums(1, [[rng.randint(-1, 1), rng.randint(-1, 1)] for _ in range(13)],
                    [rng.randint(0, 2) for _ in range(8)])
        sums.power[0] = 1
        sums.power[1] = 2
        sums.cross[0] = [1, 0]
    elif kind == "zero_responses":
        for k in range(12):
            sums.cross[1 + k] = [0, 0]
    return sums


KINDS = ["singular_zero", "singular_negative", "g11_zero", "g1_zero", "gyy_zero", "saturate",
         "full_scale", "full_scale_coherent", "tiny", "zero_responses"]


def line_sums(rng, line, one_ref):
    """Sums of one line, and whether its tag is stale (None) or names the average."""
    choice = line % 20
    if choice < len(KINDS):
        return special(rng, KINDS[choice], one_ref), KINDS[choice]
    if choice == 10:
        return None, "stale"
    if choice in (11, 12):
        return arbitrary(rng, rng.choice([1 << 8, 1 << 20, MASK32 >> 1])), "arbitrary"
    return physical(rng, rng.randint(1, 256), rng.choice([0, 0.3, 0.99, 1.0])), "physical"


def word32(value):
    return value & MASK32


def tag_word(sums, average, stale_kind):
    if sums is None:
        return [0, (1 << 63) | (3 << 24) | ((average + 1) & 0xFFFFFF)][stale_kind]
    return (1 << 63) | (sums.frames << 24) | average


def generate(directory):
    rng = random.Random(20240611)
    directory.mkdir(parents=True, exist_ok=True)
    settings, words, plan = [], [], []
    for number, setting in enumerate(PASSES):
        settings.append(int(setting["one_ref"]) | int(setting["alt"]) << 1 | setting["ready"] << 2
                        | setting["res"] << 4 | setting["average"] << 32)
        for line in range(LINES):
            sums, kind = line_sums(rng, line, setting["one_ref"])
            terms = [0] * 18
            if sums is not None:
                for t in range(13):
                    terms[t] = word32(sums.cross[t][0]) << 32 | word32(sums.cross[t][1])
                for p in range(4):
                    terms[13 + p] = word32(sums.power[2 * p]) << 32 | word32(sums.power[2 * p + 1])
            else:
                terms = [rng.getrandbits(64) for _ in range(17)] + [0]
            terms[17] = tag_word(sums, setting["average"], line // 20 % 2)
            words += terms
            plan.append((number, line, kind, sums, setting))
    (directory / "settings.hex").write_text("".join(f"{v:016x}\n" for v in settings))
    (directory / "sums.hex").write_text("".join(f"{v:016x}\n" for v in words))
    return plan


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


def signed8(value):
    return value - 256 if value >> 7 else value


def check(directory, plan):
    words = []
    for text in (directory / "results.txt").read_text().split("\n"):
        if text.startswith("W "):
            words.append(int(text.split()[2], 16))
    failures = {}
    count = 0

    def fail(kind, message):
        failures.setdefault(kind, []).append(message)

    if len(words) != 16 * len(plan):
        fail("count", f"{len(words)} words, expected {16 * len(plan)}")
    tally = {}
    for index, (number, line, kind, sums, setting) in enumerate(plan):
        got = words[16 * index:16 * index + 16]
        if len(got) < 16:
            break
        tally[kind] = tally.get(kind, 0) + 1
        record = frf_model.solve_line(line, sums, setting["one_ref"], setting["average"])
        where = f"pass {number} line {line} ({kind})"
        header = got[0]
        if (header ^ record.header) & record.mask:
            fail(kind, f"{where}: header {header:016x} expected {record.header:016x} mask {record.mask:016x}")
            continue
        saturated = header >> 49 & 0x3F
        if saturated & record.sat_set != record.sat_set or saturated & record.sat_clear:
            fail(kind, f"{where}: COH_SAT {saturated:02x} set {record.sat_set:02x} clear {record.sat_clear:02x}")
        exp1, exp2 = signed8(header >> 18 & 0xFF), signed8(header >> 26 & 0xFF)
        largest = [0, 0]
        for w in range(12):
            exp = exp2 if setting["one_ref"] and w >= 6 else exp1
            group = 1 if setting["one_ref"] and w >= 6 else 0
            re_exact, im_exact, bound = record.coefficients[w]
            # The model's bound is signed when a power sum is negative, which no lane can produce
            bound = abs(bound)
            re_got, im_got = signed32(got[1 + w] >> 32), signed32(got[1 + w] & MASK32)
            largest[group] = max(largest[group], abs(re_got), abs(im_got))
            for part, exact, value in (("re", re_exact, re_got), ("im", im_exact, im_got)):
                error = abs(math.ldexp(value, exp) - exact)
                if error > bound:
                    fail(kind, f"{where}: word {1 + w} {part} {math.ldexp(value, exp):.9g} exact {exact:.9g} bound {bound:.3g}")
        for group, exp in ((0, exp1), (1, exp2)):
            if largest[group] and not (1 << 29) <= largest[group] <= (1 << 31) - 1:
                fail(kind, f"{where}: group {group} largest mantissa {largest[group]:#x}")
            if not largest[group] and exp:
                fail(kind, f"{where}: group {group} all zero with exponent {exp}")
        for c in range(6):
            exact, bound = record.coherence[c]
            raw = got[13 + c // 2] >> (32 if c % 2 == 0 else 0) & MASK32
            value = raw / 2.0 ** 31
            if raw > 1 << 31 or (raw == 1 << 31) != bool(saturated >> c & 1):
                fail(kind, f"{where}: coherence {c} word {raw:#x} with COH_SAT {saturated >> c & 1}")
            if abs(min(value, 1.0) - min(exact, 1.0)) > bound:
                fail(kind, f"{where}: coherence {c} {value:.9g} exact {exact:.9g} bound {bound:.3g}")
        count += 1
    return count, tally, failures


def main():
    directory = Path(sys.argv[2])
    plan = generate(directory) if sys.argv[1] == "generate" else generate(directory / "unused")
    if sys.argv[1] == "generate":
        return 0
    count, tally, failures = check(directory, plan)
    for kind in sorted(set(tally) | set(failures)):
        bad = failures.get(kind, [])
        print(f"{'FAIL' if bad else 'PASS'} {kind}: {tally.get(kind, 0)} lines, {len(bad)} failures")
        for message in bad[:5]:
            print(f"  {message}")
    print(f"{count} lines checked")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
