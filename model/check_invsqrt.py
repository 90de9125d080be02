#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_invsqrt.py : error sweep of the fixed-point inverse square root
# ---------------------------------------------------------------------------
"""Error sweep of the fixed-point inverse square root against the exact value."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kfp_arith as arith  # noqa: E402

LIMIT = 2.0 ** -15
SEED_LIMIT = 0.025
LARGEST_SUM = 32767 * 32767 + 2 * 32768 * 32768


def seed_error(table):
    """Largest relative error of the seed over every table segment."""
    entries = len(table) // 2
    worst = 0.0
    for octave in range(2):
        for index in range(entries):
            seed = table[octave * entries + index] / (1 << arith.SEED_FRAC)
            for point in (index, index + 1):
                x = (1 + octave) * (1 + point / entries)
                worst = max(worst, abs(seed * math.sqrt(x) - 1.0))
    return worst


def mantissa_sweep(steps, table):
    """Largest relative error over every normalised mantissa.

    Each mantissa stands for the interval of sums that truncate to it, so
    the error is taken at both ends.  Returns the error of the rounded
    inverse, the mantissa where it occurs, and the error of the unrounded
    Newton result.
    """
    lost = (1 << (32 - arith.MANTISSA_W)) - 1
    scale = 2.0 ** -arith.MANTISSA_FRAC
    root_scale = 2.0 ** -arith.NEWTON_FRAC
    worst = 0.0
    worst_mantissa = 0
    worst_root = 0.0
    for mantissa in range(1 << (arith.MANTISSA_W - 2), 1 << arith.MANTISSA_W):
        inverse, root = arith.newton(mantissa, steps, table)
        low_root = math.sqrt(mantissa * scale)
        high_root = math.sqrt((mantissa + lost / (lost + 1)) * scale)
        value = inverse * 2.0 ** -arith.INV_FRAC
        error = max(abs(value * low_root - 1.0), abs(value * high_root - 1.0))
        if error > worst:
            worst = error
            worst_mantissa = mantissa
        value = root * root_scale
        worst_root = max(worst_root, abs(value * low_root - 1.0), abs(value * high_root - 1.0))
    return worst, worst_mantissa, worst_root


def exponent_sweep(steps, table, samples):
    """Largest relative error per exponent, on real sums of squares."""
    generator = random.Random(1)
    results = []
    for exponent in range(16):
        low = 1 << (30 - 2 * exponent)
        high = min((1 << (32 - 2 * exponent)) - 1, LARGEST_SUM)
        if exponent == 15:
            low = 1
        sums = {low, high, low + 1, high - 1}
        if high - low < samples:
            sums.update(range(low, high + 1))
        else:
            sums.update(generator.randint(low, high) for _ in range(samples))
        worst = 0.0
        for total in sums:
            mantissa, shift = arith.inv_sqrt(total, steps, table)
            if shift != exponent:
                raise SystemExit(f"FAIL sum {total} normalised with exponent {shift}, expected {exponent}")
            value = arith.inv_sqrt_value(mantissa, shift)
            worst = max(worst, abs(value * math.sqrt(total) - 1.0))
        results.append((exponent, len(sums), worst))
    return results


def boundary_accuracy(samples):
    """Largest error of c, s and r in LSB over random boundary operations."""
    generator = random.Random(2)
    worst_coefficient = 0.0
    worst_radius = 0.0
    for _ in range(samples):
        a = generator.randint(0, 32767) >> generator.randint(0, 15)
        b = tuple(generator.randint(-32768, 32767) >> generator.randint(0, 15) for _ in range(2))
        c, s, r, _ = arith.boundary(a, b)
        radius = math.sqrt(a * a + b[0] * b[0] + b[1] * b[1])
        if radius == 0.0:
            continue
        for value, exact in ((c, a), (s[0], b[0]), (s[1], b[1])):
            quotient = exact / radius * 32768
            if abs(quotient) < 32767:
                worst_coefficient = max(worst_coefficient, abs(value - quotient))
        if radius < 32767:
            worst_radius = max(worst_radius, abs(r - radius))
    return worst_coefficient, worst_radius


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    # --steps 1 and --entries 4 degrade the datapath on purpose, and both
    # runs must fail, which shows that the sweep can fail
    parser.add_argument("--steps", type=int, default=2, choices=(1, 2),
                        help="Newton steps (1 is a deliberate fault)")
    parser.add_argument("--entries", type=int, default=16, choices=(2, 4, 8, 16),
                        help="seed entries an octave (below 16 is a deliberate fault)")
    parser.add_argument("--samples", type=int, default=20000,
                        help="random sums per exponent")
    options = parser.parse_args()

    if options.entries == 16:
        table = arith.SEED_TABLE
        if arith.seed_table(16) != table:
            print("FAIL seed table differs from its defining formula")
            return 1
    else:
        table = arith.seed_table(options.entries)

    seed = seed_error(table)
    print(f"seed table        {options.entries} entries an octave, largest seed error {seed * 100:.3f} %")

    worst, mantissa, root = mantissa_sweep(options.steps, table)
    print(f"mantissa sweep    {3 << (arith.MANTISSA_W - 2)} mantissas, largest relative error "
          f"{worst:.3e} (2^{math.log2(worst):.2f}) at x = {mantissa * 2.0 ** -arith.MANTISSA_FRAC:.7f}")
    print(f"newton result     before rounding to 16 bits, largest relative error "
          f"{root:.3e} (2^{math.log2(root):.2f})")

    exponent_worst = 0.0
    for exponent, count, error in exponent_sweep(options.steps, table, options.samples):
        print(f"exponent {exponent:2d}       {count:6d} sums, largest relative error {error:.3e}")
        exponent_worst = max(exponent_worst, error)

    coefficient, radius = boundary_accuracy(options.samples * 10)
    print(f"boundary outputs  {options.samples * 10} random operations, c and s within "
          f"{coefficient:.3f} LSB, r within {radius:.3f} LSB of the exact values")

    zero = arith.inv_sqrt(0)
    c, s, r, inverse = arith.boundary(0, (0, 0))
    print(f"zero sum          inverse mantissa {zero[0]}, exponent {zero[1]}; "
          f"boundary gives c = {c}, s = {s}, r = {r}, inverse = {inverse}")

    overall = max(worst, exponent_worst)
    print(f"largest relative error {overall:.3e} (2^{math.log2(overall):.2f}), limit 2^-15 = {LIMIT:.3e}")
    failed = False
    if overall > LIMIT:
        print("FAIL relative error above 2^-15")
        failed = True
    if seed > SEED_LIMIT:
        print("FAIL seed error above 2.5 %")
        failed = True
    if zero != (0, 15) or (c, s, r, inverse) != (32767, (0, 0), 0, 0):
        print("FAIL zero sum result")
        failed = True
    if failed:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
