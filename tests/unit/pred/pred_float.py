#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pred_float.py : predictor cases against the double-precision formula
# ---------------------------------------------------------------------------
"""Write predictor cases, and compare the dumped packets with the formula."""

import argparse
import cmath
import math
import os
import random
import sys

ANTENNAS = 64
BEAMS = 8
O_SCALE = 2048.0
F_SCALE = 16384.0
O_HIGH = 32767 / O_SCALE

# Coefficients whose bound a^(N h) sum(|Re x_b| + |Im x_b|) exceeds this are
# left out: they saturate unless the beams cancel, and then the rounding of
# the phasor table, multiplied by the power, outweighs the result.
BOUND_MAX = 32.0


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
def pack(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def scaled_state(generator, a, n_symbols, horizon, bound):
    """Random state whose bound at the given horizon is about `bound`."""
    count = n_symbols if n_symbols > 0 else 1
    gain = (a / 2048.0) ** (horizon * count)
    amplitude = min(32768, max(2, int(bound / (2 * BEAMS * gain) * F_SCALE)))
    return [pack(generator.randrange(-amplitude, amplitude), generator.randrange(-amplitude, amplitude))
            for _ in range(BEAMS)]


def coherent_state(a, n_symbols, horizon, level):
    """Equal real entries on beams of index 0, so that every h_m is `level`."""
    count = n_symbols if n_symbols > 0 else 1
    gain = (a / 2048.0) ** (horizon * count)
    code = max(1, round(level / (BEAMS * gain) * F_SCALE))
    return [pack(code, 0)] * BEAMS


def case_returns(name, n_symbols, generator):
    """(port, local track, a, state words) and the beam words of 256 tracks."""
    beam_words = [generator.getrandbits(64) for _ in range(256)]
    returns = []
    if name == "float_n6":
        # track 144 after one update from x = 1/16 with every observation 1/16
        beam_words[144] = 0
        returns.append((0, 36, 2278, [pack(0x473, 0)] * BEAMS))
    for a in (4095, 3600):
        beam_words[4 * (40 + len(returns))] = 0
        returns.append((0, 40 + len(returns), a, coherent_state(a, n_symbols, 2, 15.9)))
    for port in range(4):
        for local in range(3):
            a = generator.choice((generator.randrange(2049, 4096), 4095, generator.randrange(1024, 2049)))
            state = scaled_state(generator, a, n_symbols, generator.choice((1, 2)),
                                 generator.uniform(2.0, BOUND_MAX))
            returns.append((port, local, a, state))
    return returns, beam_words


def write_case(folder, name, n_symbols, seed):
    generator = random.Random(seed)
    returns, beam_words = case_returns(name, n_symbols, generator)
    prefix = os.path.join(folder, name)
    with open(prefix + "_beams.hex", "w", encoding="ascii") as handle:
        for word in beam_words:
            handle.write(f"{word:016x}\n")
    with open(prefix + "_returns.hex", "w", encoding="ascii") as handle:
        for port, local, a, state_words in returns:
            state = sum(word << (32 * beam) for beam, word in enumerate(state_words))
            handle.write(f"{(port << 274) | (local << 268) | (a << 256) | state:070x}\n")
    with open(prefix + "_config.hex", "w", encoding="ascii") as handle:
        handle.write(f"{n_symbols:08x}\n{len(returns):08x}\n")


# ---------------------------------------------------------------------------
# Formula
# ---------------------------------------------------------------------------
def signed16(code):
    code &= 0xFFFF
    return code - 0x10000 if code & 0x8000 else code


def read_hex(path):
    with open(path, encoding="ascii") as handle:
        return [int(line.split()[0], 16) for line in handle
                if line.strip() and not line.startswith("//")]


def formula(state, a, n_symbols, beam_word):
    """Both horizons of h_m in double precision, from the state in F."""
    count = n_symbols if n_symbols > 0 else 1
    values = [complex(signed16(state >> (32 * b)), signed16(state >> (32 * b + 16))) / F_SCALE
              for b in range(BEAMS)]
    indices = [(beam_word >> (8 * b)) & 0xFF for b in range(BEAMS)]
    bound = sum(abs(v.real) + abs(v.imag) for v in values)
    horizons = []
    for horizon in (1, 2):
        gain = (a / 2048.0) ** (horizon * count)
        sums = [sum(v * cmath.exp(2j * math.pi * m * k / 256) for v, k in zip(values, indices))
                for m in range(ANTENNAS)]
        horizons.append(([gain * s for s in sums], gain * bound))
    return horizons


def clamp(value):
    return min(O_HIGH, max(-16.0, value))


def compare_case(folder, name):
    """Errors in O LSB of every compared part, and the parts left out."""
    prefix = os.path.join(folder, name)
    returns = read_hex(prefix + "_returns.hex")
    beam_words = read_hex(prefix + "_beams.hex")
    n_symbols = read_hex(prefix + "_config.hex")[0] & 7
    with open(prefix + "_dump.txt", encoding="ascii") as handle:
        beats = [line.split() for line in handle if line.strip()]
    if len(beats) != 32 * len(returns):
        raise ValueError(f"{name}: {len(beats)} beats, {32 * len(returns)} expected")
    errors = []
    skipped = 0
    worst = None
    for index, value in enumerate(returns):
        port = value >> 274
        local = (value >> 268) & 0x3F
        a = (value >> 256) & 0xFFF
        track = 4 * local + port
        horizons = formula(value & ((1 << 256) - 1), a, n_symbols, beam_words[track])
        for beat in range(32):
            user, _, data = beats[32 * index + beat]
            horizon = beat // 16
            if int(user, 16) != (horizon << 8) | track:
                raise ValueError(f"{name}: return {index} beat {beat} has user {user}")
            exact, bound = horizons[horizon]
            if bound > BOUND_MAX:
                skipped += 8
                continue
            word = int(data, 16)
            for lane in range(4):
                m = 4 * (beat % 16) + lane
                for part, target in ((0, exact[m].real), (16, exact[m].imag)):
                    code = signed16(word >> (32 * lane + part))
                    error = abs(code - clamp(target) * O_SCALE)
                    errors.append(error)
                    if worst is None or error > worst[0]:
                        worst = (error, index, track, a, horizon + 1, m, code, target * O_SCALE)
    return errors, skipped, worst


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
CASES = (("float_n6", 6, 6), ("float_n3", 3, 3), ("float_n7", 7, 7), ("float_n0", 0, 10))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "compare"))
    parser.add_argument("folder")
    parser.add_argument("--limit", type=float, default=2.0, help="largest accepted error, O LSB")
    args = parser.parse_args()

    if args.action == "write":
        os.makedirs(args.folder, exist_ok=True)
        for name, n_symbols, seed in CASES:
            write_case(args.folder, name, n_symbols, seed)
            print(name)
        return 0

    status = 0
    every = []
    for name, _, _ in CASES:
        errors, skipped, worst = compare_case(args.folder, name)
        every += errors
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        verdict = "PASS" if max(errors) <= args.limit else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} {name}: max {max(errors):.3f} O LSB, RMS {rms:.3f} O LSB over {len(errors)}"
              f" parts, {skipped} left out")
        print(f"  worst: return {worst[1]} (track {worst[2]}, a {worst[3]}), horizon {worst[4]},"
              f" antenna {worst[5]}: {worst[6]} against {worst[7]:.2f}")
    rms = math.sqrt(sum(e * e for e in every) / len(every))
    print(f"{'FAIL' if status else 'PASS'} float: max {max(every):.3f} O LSB, RMS {rms:.3f} O LSB"
          f" (limit {args.limit})")
    return status


if __name__ == "__main__":
    sys.exit(main())
