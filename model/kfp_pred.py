#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kfp_pred.py : bit-exact model of the predictor partition
# ---------------------------------------------------------------------------
"""Bit-exact integer model of the predictor partition."""

import argparse
import math
import os
import random
import re
import sys

# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------
F_FRAC = 14           # state x, Q2.14
A_FRAC = 11           # transition a, unsigned Q1.11
C_FRAC = 15           # phasor, Q1.15
O_FRAC = 11           # output, Q5.11

ANTENNAS = 64
BEAMS = 8
PHASES = 256
ROM_SIZE = PHASES // 4

S16_MIN = -(1 << 15)
S16_MAX = (1 << 15) - 1


def saturate(value, low, high):
    return max(low, min(high, value))


def round_shift(value, shift):
    """Round half up, then shift arithmetically."""
    return (value + (1 << (shift - 1))) >> shift


def to_signed16(code):
    code &= 0xFFFF
    return code - 0x10000 if code & 0x8000 else code


def unpack_complex(word):
    return to_signed16(word), to_signed16(word >> 16)


def pack_complex(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


# ---------------------------------------------------------------------------
# Quarter-wave ROM and phasors
# ---------------------------------------------------------------------------
def rom_table():
    """cos(2 pi i / 256) in Q1.15 for i = 0..63, rounded half up, 1.0 as 32767."""
    table = []
    for index in range(ROM_SIZE):
        exact = math.cos(2.0 * math.pi * index / PHASES) * (1 << C_FRAC)
        table.append(min(S16_MAX, math.floor(exact + 0.5)))
    return table


ROM = rom_table()


def rom_lookup(index):
    """Magnitude at 0..64, where 64 (a quarter turn) is zero."""
    return 0 if index == ROM_SIZE else ROM[index]


def phasor(phase):
    """(cos, sin) of 2 pi phase / 256 in Q1.15 from the quarter-wave table."""
    quadrant = (phase >> 6) & 3
    offset = phase & (ROM_SIZE - 1)
    direct = rom_lookup(offset)
    mirror = rom_lookup(ROM_SIZE - offset)
    if quadrant == 0:
        return direct, mirror
    if quadrant == 1:
        return -mirror, direct
    if quadrant == 2:
        return -direct, -mirror
    return mirror, -direct


# ---------------------------------------------------------------------------
# Transition
# ---------------------------------------------------------------------------
MANTISSA_BITS = 20    # power = mantissa x 2^(exponent - 19), mantissa in [2^19, 2^20) or 0
COARSE_SHIFT = 24     # fixed part of the shift from sum times mantissa to O
SHIFT_MAX = 31


def power_steps(n_symbols):
    """Left-to-right square-and-multiply steps for a^N ('square' or 'multiply')."""
    count = n_symbols if n_symbols > 0 else 1
    steps = []
    for bit in range(count.bit_length() - 2, -1, -1):
        steps.append("square")
        if (count >> bit) & 1:
            steps.append("multiply")
    return steps


def base_power(a):
    """The 12-bit a (Q1.11) as (mantissa, exponent); a of 0 has mantissa 0."""
    a &= 0xFFF
    lead = a.bit_length() - 1 if a else 0
    return (a << (MANTISSA_BITS - 1 - lead)), lead - A_FRAC


def power_multiply(left, right):
    """Product of two powers, rounded half up to a 20-bit mantissa."""
    mantissa_left, exponent_left = left
    mantissa_right, exponent_right = right
    product = mantissa_left * mantissa_right
    exponent = exponent_left + exponent_right
    if product >> (2 * MANTISSA_BITS - 1):
        mantissa = round_shift(product, MANTISSA_BITS)
        exponent += 1
    else:
        mantissa = round_shift(product, MANTISSA_BITS - 1)
    if mantissa >> MANTISSA_BITS:
        mantissa >>= 1
        exponent += 1
    return mantissa, exponent


def lane_power(power):
    """(mantissa, shift) as the lanes use it; a shift beyond 31 clears the mantissa."""
    mantissa, exponent = power
    shift = 13 - exponent
    if shift > SHIFT_MAX:
        return 0, 0
    return mantissa, shift


def transition_powers(a, n_symbols):
    """(a^N, a^2N) as lane powers from the 12-bit a (Q1.11); N of 0 acts as 1."""
    base = base_power(a)
    power = base
    for step in power_steps(n_symbols):
        if step == "square":
            power = power_multiply(power, power)
        else:
            power = power_multiply(power, base)
    return lane_power(power), lane_power(power_multiply(power, power))


# ---------------------------------------------------------------------------
# Antenna reconstruction
# ---------------------------------------------------------------------------
def beam_sums(state, beam_indices):
    """S_m = sum over b of x_b exp(j 2 pi m k_b / 256), exact, Q6.29."""
    sums = []
    for antenna in range(ANTENNAS):
        acc_real = 0
        acc_imag = 0
        for (real, imag), index in zip(state, beam_indices):
            cosine, sine = phasor((antenna * index) & (PHASES - 1))
            acc_real += real * cosine - imag * sine
            acc_imag += real * sine + imag * cosine
        sums.append((acc_real, acc_imag))
    return sums


def scale_sum(value, power):
    """Sum times the power, one rounding to O, saturated."""
    mantissa, shift = power
    return saturate(round_shift(value * mantissa, COARSE_SHIFT + shift), S16_MIN, S16_MAX)


def reconstruct(sums, power):
    return [(scale_sum(real, power), scale_sum(imag, power)) for real, imag in sums]


def predict(state_words, a, n_symbols, beam_indices):
    """Two horizons of 64 complex O values, each as (I, Q) integers.

    state_words: 8 complex words {Q, I} (32 bits each), F format.
    a: 12-bit transition (Q1.11).  n_symbols: CONFIG[2:0].
    beam_indices: 8 beam indices, 0..255.
    """
    state = [unpack_complex(word) for word in state_words]
    power_one, power_two = transition_powers(a, n_symbols)
    sums = beam_sums(state, beam_indices)
    return reconstruct(sums, power_one), reconstruct(sums, power_two)


# ---------------------------------------------------------------------------
# Output packet
# ---------------------------------------------------------------------------
def packet(track, horizon_one, horizon_two):
    """32 beats (tdata, tuser, tlast) in stream order."""
    beats = []
    for horizon, values in enumerate((horizon_one, horizon_two)):
        for beat in range(ANTENNAS // 4):
            data = 0
            for lane in range(4):
                real, imag = values[4 * beat + lane]
                data |= pack_complex(real, imag) << (32 * lane)
            last = 1 if (horizon == 1 and beat == ANTENNAS // 4 - 1) else 0
            beats.append((data, (horizon << 8) | (track & 0xFF), last))
    return beats


def split_state(ret_state):
    return [(ret_state >> (32 * beam)) & 0xFFFFFFFF for beam in range(BEAMS)]


def split_beams(beam_word):
    return [(beam_word >> (8 * beam)) & 0xFF for beam in range(BEAMS)]


def predict_packet(track, ret_state, ret_coef, symbols_per_slot, beam_word):
    """Whole-design entry: the 32 beats that one return produces on the stream."""
    horizon_one, horizon_two = predict(split_state(ret_state), ret_coef,
                                       symbols_per_slot & 7, split_beams(beam_word))
    return packet(track, horizon_one, horizon_two)


# ---------------------------------------------------------------------------
# Floating-point comparison
# ---------------------------------------------------------------------------
def predict_float(state_words, a, n_symbols, beam_indices):
    count = n_symbols if n_symbols > 0 else 1
    state = [complex(*unpack_complex(word)) / (1 << F_FRAC) for word in state_words]
    transition = a / (1 << A_FRAC)
    horizons = []
    for power in (transition ** count, transition ** (2 * count)):
        values = []
        for antenna in range(ANTENNAS):
            total = 0j
            for value, index in zip(state, beam_indices):
                total += power * value * complex(math.cos(2 * math.pi * antenna * index / PHASES),
                                                 math.sin(2 * math.pi * antenna * index / PHASES))
            values.append(total)
        horizons.append(values)
    return horizons


# A coefficient is compared where a^(N h) times the sum of |Re x_b| + |Im x_b|
# is at most 32. Above that it saturates unless the beams cancel, and then the
# table's rounding, multiplied by the power, outweighs the result.
BOUND_MAX = 32.0


def gain_bound(state_words, a, n_symbols, horizon):
    count = n_symbols if n_symbols > 0 else 1
    gain = (a / (1 << A_FRAC)) ** (horizon * count)
    total = sum(abs(part) for word in state_words for part in unpack_complex(word))
    return gain * total / (1 << F_FRAC)


def random_case(generator):
    """State, a, N and beams, with the state scaled so that some results near 16."""
    a = generator.choice((0, 2048, 4095, generator.randrange(1536, 2049), generator.randrange(2049, 4096),
                          generator.randrange(4096)))
    n_symbols = generator.randrange(8)
    count = n_symbols if n_symbols > 0 else 1
    gain = (a / (1 << A_FRAC)) ** (generator.choice((1, 2)) * count)
    amplitude = generator.choice((1 << 15, 1 << 13, 1 << 11))
    if gain > 1.0:
        bound = generator.uniform(2.0, 2.0 * BOUND_MAX)
        amplitude = min(1 << 15, max(2, int(bound / (2 * BEAMS * gain) * (1 << F_FRAC))))
    state_words = [pack_complex(generator.randrange(-amplitude, amplitude),
                                generator.randrange(-amplitude, amplitude))
                   for _ in range(BEAMS)]
    beams = [generator.randrange(PHASES) for _ in range(BEAMS)]
    return state_words, a, n_symbols, beams


def float_check(trials, seed):
    """Largest and RMS distance, in O LSBs, between the model and a double evaluation."""
    generator = random.Random(seed)
    worst = 0.0
    squares = 0.0
    count = 0
    limit = S16_MAX / (1 << O_FRAC)
    for trial in range(trials):
        state_words, a, n_symbols, beams = random_case(generator)
        fixed = predict(state_words, a, n_symbols, beams)
        exact = predict_float(state_words, a, n_symbols, beams)
        for horizon in range(2):
            if gain_bound(state_words, a, n_symbols, horizon + 1) > BOUND_MAX:
                continue
            for (real, imag), value in zip(fixed[horizon], exact[horizon]):
                for code, part in ((real, value.real), (imag, value.imag)):
                    error = abs(code - saturate(part, -16.0, limit) * (1 << O_FRAC))
                    worst = max(worst, error)
                    squares += error * error
                    count += 1
    return worst, math.sqrt(squares / count)


# ---------------------------------------------------------------------------
# ROM check against the RTL table
# ---------------------------------------------------------------------------
def rtl_rom_values(path):
    """Entries of the case table in the ROM module, as {index: value}."""
    entries = {}
    pattern = re.compile(r"^\s*7'd(\d+)\s*:\s*magnitude\s*=\s*15'd(\d+)\s*;")
    with open(path, encoding="ascii") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                index = int(match.group(1))
                if index in entries:
                    raise ValueError(f"{path}: entry {index} given twice")
                entries[index] = int(match.group(2))
    return entries


def rom_check(path):
    entries = rtl_rom_values(path)
    errors = []
    if sorted(entries) != list(range(ROM_SIZE)):
        errors.append(f"{path}: {len(entries)} entries found, {ROM_SIZE} expected")
    for index, value in sorted(entries.items()):
        if index < ROM_SIZE and value != ROM[index]:
            errors.append(f"{path}: entry {index} is {value}, formula gives {ROM[index]}")
    return errors


# ---------------------------------------------------------------------------
# Unit-test vectors
# ---------------------------------------------------------------------------
def random_state(generator, amplitude):
    words = []
    for _ in range(BEAMS):
        words.append(pack_complex(generator.randrange(-amplitude, amplitude),
                                  generator.randrange(-amplitude, amplitude)))
    return words


def write_vectors(folder, name, n_symbols, per_port, seed):
    """Returns, beam words and expected beats for the unit testbench."""
    generator = random.Random(seed)
    beam_words = [generator.getrandbits(64) for _ in range(256)]
    returns = []
    for port in range(4):
        locals_used = generator.sample(range(64), per_port)
        # one track comes back twice, to check that order is kept
        locals_used.append(locals_used[0])
        for local in locals_used:
            amplitude = generator.choice((1 << 15, 1 << 14, 1 << 12))
            a = generator.choice((0, 2048, 4095, generator.randrange(1024, 2049),
                                  generator.randrange(4096)))
            state_words = random_state(generator, amplitude)
            returns.append((port, local, a, state_words))

    header = f"// generated by model/kfp_pred.py --vectors (N = {n_symbols}, seed {seed})\n"
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{name}_beams.hex"), "w", encoding="ascii") as handle:
        handle.write(header)
        for word in beam_words:
            handle.write(f"{word:016x}\n")
    with open(os.path.join(folder, f"{name}_returns.hex"), "w", encoding="ascii") as handle:
        handle.write(header)
        handle.write("// {port[1:0], local track[5:0], a[11:0], state[255:0]}\n")
        for port, local, a, state_words in returns:
            state = 0
            for beam, word in enumerate(state_words):
                state |= word << (32 * beam)
            value = (port << 274) | (local << 268) | (a << 256) | state
            handle.write(f"{value:070x}\n")
    with open(os.path.join(folder, f"{name}_beats.hex"), "w", encoding="ascii") as handle:
        handle.write(header)
        handle.write("// {last, user[8:0], data[127:0]}, 32 beats a return, same order\n")
        for port, local, a, state_words in returns:
            track = local * 4 + port
            horizon_one, horizon_two = predict(state_words, a, n_symbols,
                                               split_beams(beam_words[track]))
            for data, user, last in packet(track, horizon_one, horizon_two):
                handle.write(f"{(last << 137) | (user << 128) | data:035x}\n")
    with open(os.path.join(folder, f"{name}_config.hex"), "w", encoding="ascii") as handle:
        handle.write(header)
        handle.write("// symbols per slot, returns\n")
        handle.write(f"{n_symbols:08x}\n{len(returns):08x}\n")
    return len(returns)


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--float-trials", type=int, default=200)
    parser.add_argument("--float-limit", type=float, default=4.0,
                        help="largest accepted distance from the double evaluation, O LSBs")
    parser.add_argument("--rom-check", metavar="ROM_SV",
                        help="compare the ROM module's table with the formula")
    parser.add_argument("--vectors", metavar="FOLDER",
                        help="write the unit-test vectors into FOLDER")
    args = parser.parse_args()

    if args.rom_check:
        errors = rom_check(args.rom_check)
        for error in errors:
            print(error)
        print(f"ROM {'FAIL' if errors else 'PASS'}: {len(errors)} differences")
        return 1 if errors else 0

    if args.vectors:
        for name, n_symbols, per_port, seed in (("pred_n3", 3, 10, 3),
                                                ("pred_n0", 0, 2, 10),
                                                ("pred_n7", 7, 2, 17)):
            count = write_vectors(args.vectors, name, n_symbols, per_port, seed)
            print(f"{name}: {count} returns")
        return 0

    worst, rms = float_check(args.float_trials, 1)
    verdict = "PASS" if worst <= args.float_limit else "FAIL"
    print(f"float check {verdict}: max error {worst:.3f} O LSB, RMS {rms:.3f} O LSB over"
          f" {args.float_trials} trials (limit {args.float_limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
