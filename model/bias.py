#!/usr/bin/env python3
"""Mean error of the product cut against the exact product, by input level, for both revisions."""

import argparse
import math
import pathlib
import random
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from frf_model import cut  # noqa: E402

LEVELS = (0.5, 1, 2, 4, 8, 16, 32, 64, 1024)
SAMPLES = 100000
SEED = 2024
ROUNDINGS = ("truncate", "half-even")


def channel(rng, level):
    return tuple(max(-32768, min(32767, round(rng.gauss(0.0, level)))) for _ in range(2))


class Mean:
    """Running mean and standard error of errors given in 1/256 of a product LSB."""

    def __init__(self):
        self.count = 0
        self.total = 0
        self.squares = 0

    def add(self, error):
        self.count += 1
        self.total += error
        self.squares += error * error

    @property
    def value(self):
        return self.total / self.count / 256

    @property
    def standard_error(self):
        mean = self.total / self.count
        variance = (self.squares / self.count - mean * mean) * self.count / (self.count - 1)
        return math.sqrt(max(variance, 0.0) / self.count) / 256


def measure(level, samples, rng):
    power = {rounding: Mean() for rounding in ROUNDINGS}
    cross = {rounding: Mean() for rounding in ROUNDINGS}
    exact_power = 0
    for _ in range(samples):
        (ar, ai), (br, bi) = channel(rng, level), channel(rng, level)
        total = ar * ar + ai * ai
        exact_power += total
        for rounding in ROUNDINGS:
            power[rounding].add(256 * cut(total, rounding) - total)
            for part in (ar * br + ai * bi, ar * bi - ai * br):
                cross[rounding].add(256 * cut(part, rounding) - part)
    return exact_power / samples / 256, power, cross


def uniform_limit():
    """Exact mean errors when the operands' low nine bits are uniform, the limit at high levels."""
    # Nine bits fix the remainder and the lowest kept bit, which is all that the cut's error depends on
    modulus = 512
    products = [0] * modulus
    for a in range(modulus):
        for b in range(modulus):
            products[a * b % modulus] += 1
    sums = [0] * modulus
    for first, count in enumerate(products):
        for second, other in enumerate(products):
            sums[(first + second) % modulus] += count * other
    powers = [0] * modulus
    for a in range(modulus):
        for b in range(modulus):
            powers[(a * a + b * b) % modulus] += 1

    def mean(histogram, rounding):
        error = sum(count * (256 * cut(total, rounding) - total) for total, count in enumerate(histogram))
        return Fraction(error, 256 * sum(histogram))

    return [mean(powers, rounding) for rounding in ROUNDINGS] + [mean(sums, rounding) for rounding in ROUNDINGS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, default=SAMPLES)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    print(f"{args.samples} channel pairs a level, seed {args.seed}, in LSB of the 24-bit product")
    print("level: RMS of I and Q in input LSB; power: mean exact power; then the mean error of")
    print("the power and of the cross terms (real and imaginary), truncated and half-even")
    print(f"{'level':>7s} {'power':>10s} {'truncate':>10s} {'half-even':>10s} {'truncate':>10s} {'half-even':>10s}")
    worst = 0.0
    for level in LEVELS:
        exact, power, cross = measure(level, args.samples, rng)
        means = [power["truncate"], power["half-even"], cross["truncate"], cross["half-even"]]
        worst = max([worst] + [mean.standard_error for mean in means])
        print(f"{level:7g} {exact:10.4f} " + " ".join(f"{mean.value:+10.4f}" for mean in means))
    print(f"largest standard error {worst:.4f}")
    limit = uniform_limit()
    print(f"{'uniform':>7s} {'':>10s} " + " ".join(f"{float(mean):+10.4f}" for mean in limit)
          + "  (" + ", ".join(str(mean) for mean in limit) + ")")


if __name__ == "__main__":
    main()
