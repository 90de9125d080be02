#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py : boundary and rotator vectors from the model
# ---------------------------------------------------------------------------
"""Random and corner vectors for the arithmetic unit bench, from the model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import kfp_arith as arith  # noqa: E402

F_MIN = -32768
F_MAX = 32767


def random_f(generator):
    """Signed 16-bit value with a random magnitude."""
    value = generator.randint(F_MIN, F_MAX)
    return value >> generator.randint(0, 15) if generator.random() < 0.5 else value


def random_complex(generator):
    return (random_f(generator), random_f(generator))


def boundary_inputs(generator, count):
    edges = [0, 1, -1, 2, 3, 255, 256, 16383, 16384, 23170, 32767, -32767, F_MIN]
    cases = [(0, (0, 0)), (0, (1, 0)), (0, (0, 1)), (1, (0, 0)), (32767, (F_MIN, F_MIN)),
             (32767, (32767, 32767)), (16384, (0, 0)), (16384, (16384, 0)), (0, (F_MIN, 0)),
             (5, (-3, 4)), (-16384, (0, 0)), (-1, (0, 0))]
    for shift in range(16):
        cases.append((1 << shift, (0, 0)))
        cases.append((0, ((1 << shift) - 1, -(1 << shift) + 1)))
        cases.append(((1 << (15 - shift // 2)) - 1, (0, 1 << (shift // 2))))
    for a in edges:
        for real in edges:
            cases.append((abs(a) if a != F_MIN else 32767, (real, generator.choice(edges))))
    while len(cases) < count:
        a = abs(random_f(generator))
        if generator.random() < 0.02:
            a = -a
        cases.append((a, random_complex(generator)))
    return cases[:count]


def random_inverse(generator):
    """A pivot inverse as the boundary processor can produce it."""
    if generator.random() < 0.02:
        return 0
    pivot = abs(random_f(generator))
    element = random_complex(generator)
    return arith.boundary(pivot, element)[3]


def rotator_inputs(generator, count):
    extremes = [(F_MIN, F_MIN), (F_MAX, F_MAX), (F_MIN, F_MAX), (0, 0), (1, -1)]
    cases = []
    for p in extremes:
        for q in extremes:
            cases.append((arith.OP_ROT, p, q, 32767, (0, 0), 0))
            cases.append((arith.OP_ROT, p, q, 0, (32767, -32767), 0))
            cases.append((arith.OP_ROT, p, q, 23170, (-23170, 23170), 0))
            cases.append((arith.OP_SCALE, p, q, 4095, (0, 0), 0))
            cases.append((arith.OP_SCALE, p, q, 2048, (0, 0), 0))
            cases.append((arith.OP_SCALE, p, q, 0, (0, 0), 0))
            cases.append((arith.OP_GAIN2, p, q, 0, (F_MIN, F_MIN), 0))
            cases.append((arith.OP_GAIN2, p, q, 0, (F_MAX, F_MIN), 0))
            for exponent in (0, 1, 7, 14, 15):
                for mantissa in (32768, 32769, 49151, 65534, 65535):
                    cases.append((arith.OP_GAIN1, p, q, 0, (0, 0),
                                  arith.pack_inverse(mantissa, exponent)))
            cases.append((arith.OP_GAIN1, p, q, 0, (0, 0), 0))
    while len(cases) < count:
        op = generator.randrange(4)
        p = random_complex(generator)
        q = random_complex(generator)
        if op == arith.OP_ROT:
            c, s, _, _ = arith.boundary(abs(random_f(generator)), random_complex(generator))
            cases.append((op, p, q, c, s, 0))
        elif op == arith.OP_SCALE:
            # the four bits above the parameter must be ignored
            cases.append((op, p, q, generator.randrange(4096) | (generator.randrange(16) << 12), (0, 0), 0))
        elif op == arith.OP_GAIN1:
            cases.append((op, p, q, 0, (0, 0), random_inverse(generator)))
        else:
            cases.append((op, p, q, 0, random_complex(generator), 0))
    return cases[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--count", type=int, default=20000, help="vectors of each kind")
    parser.add_argument("--seed", type=int, default=1)
    # flips the lowest bit of one expected word of each kind, so the bench must fail
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="vector whose expected result is made wrong on purpose")
    options = parser.parse_args()
    generator = random.Random(options.seed)
    os.makedirs(options.out, exist_ok=True)

    # one hex token a line: in_a, in_b, out_c, out_s, out_r, out_inv
    boundary_lines = []
    for number, (a, b) in enumerate(boundary_inputs(generator, options.count)):
        in_a = arith.to_unsigned(a, 16)
        in_b = arith.pack(b)
        out_c, out_s, out_r, out_inv = arith.boundary_words(in_a, in_b)
        if number == options.corrupt:
            out_c ^= 1
        boundary_lines.append(f"{in_a:04x}{in_b:08x}{out_c:04x}{out_s:08x}{out_r:04x}{out_inv:05x}")

    # in_op, in_p, in_q, in_c, in_s, in_inv, out_p, out_q
    rotator_lines = []
    for number, (op, p, q, c, s, inverse) in enumerate(rotator_inputs(generator, options.count)):
        in_p = arith.pack(p)
        in_q = arith.pack(q)
        in_c = arith.to_unsigned(c, 16)
        in_s = arith.pack(s)
        out_p, out_q = arith.rotator_words(op, in_p, in_q, in_c, in_s, inverse)
        if number == options.corrupt:
            out_p ^= 1
        rotator_lines.append(f"{op:01x}{in_p:08x}{in_q:08x}{in_c:04x}{in_s:08x}{inverse:05x}"
                             f"{out_p:08x}{out_q:08x}")

    with open(os.path.join(options.out, "boundary.hex"), "w") as handle:
        handle.write("\n".join(boundary_lines) + "\n")
    with open(os.path.join(options.out, "rotator.hex"), "w") as handle:
        handle.write("\n".join(rotator_lines) + "\n")
    with open(os.path.join(options.out, "count.txt"), "w") as handle:
        handle.write(f"{len(boundary_lines)} {len(rotator_lines)}\n")
    print(f"wrote {len(boundary_lines)} boundary and {len(rotator_lines)} rotator vectors to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
