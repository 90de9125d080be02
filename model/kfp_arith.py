# ---------------------------------------------------------------------------
# kfp_arith.py : bit-exact arithmetic of the update tile
# ---------------------------------------------------------------------------
"""Exact integer definition of the boundary and rotation processors.

Complex values are (real, imag) tuples of signed integers.  A complex bus or
SRAM word is 32 bits with the imaginary part in [31:16] and the real part in
[15:0].  The RTL in rtl/kfp_boundary.sv and rtl/kfp_rotator.sv matches these
functions bit for bit.
"""

import math

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

FOLD_DEFAULT = 2
BP_LATENCY = 15
INV_W = 20
TAGW = 8


def rp_latency(fold=FOLD_DEFAULT):
    """Rotation processor latency in cycles for a given fold."""
    return 5 + fold


OP_ROT = 0
OP_SCALE = 1
OP_GAIN1 = 2
OP_GAIN2 = 3

# result shifts of the rotator
ROT_SHIFT = 15
SCALE_SHIFT = 11
GAIN2_SHIFT = 14
PASS_SHIFT = 14
PASS_FACTOR = 1 << PASS_SHIFT

# Newton datapath
MANTISSA_W = 20          # normalised mantissa x, Q2.18
MANTISSA_FRAC = 18
NEWTON_FRAC = 20         # y, v, w in Q1.20
SEED_FRAC = 10           # seed y0, Q0.10
SEED_SQUARE_FRAC = 20    # seed square y0^2, Q0.20
INV_FRAC = 16            # inverse mantissa, Q0.16

# seed of 1/sqrt(x): 16 segments an octave over x in [1, 2) and [2, 4)
SEED_TABLE = (
    1008, 979, 952, 928, 905, 883, 864, 845,
    828, 811, 796, 781, 767, 754, 742, 730,
    713, 692, 673, 656, 640, 625, 611, 597,
    585, 574, 563, 552, 543, 533, 524, 516,
)


def seed_table(entries=16):
    """Seed values for a table of `entries` segments an octave.

    Each value is the constant of least relative error over its segment,
    2 / (sqrt(low) + sqrt(high)), in Q0.10.  entries = 16 gives SEED_TABLE.
    """
    table = []
    for octave in range(2):
        for index in range(entries):
            low = (1 + octave) * (1 + index / entries)
            high = (1 + octave) * (1 + (index + 1) / entries)
            value = 2.0 / (math.sqrt(low) + math.sqrt(high))
            table.append(int(math.floor(value * (1 << SEED_FRAC) + 0.5)))
    return tuple(table)


# ---------------------------------------------------------------------------
# Word helpers
# ---------------------------------------------------------------------------

def to_signed(value, width):
    """Interpret the low `width` bits of value as two's complement."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def saturate(value, width):
    """Clamp to the signed range of `width` bits."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def saturate_symmetric(value, width):
    """Clamp to +-(2^(width-1) - 1), the range of format C."""
    high = (1 << (width - 1)) - 1
    return max(-high, min(high, value))


def round_shift(value, shift):
    """Add half an LSB of the result, then shift right arithmetically."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def pack(value):
    """Complex (real, imag) to a 32-bit word {imag, real}."""
    real, imag = value
    return (to_unsigned(imag, 16) << 16) | to_unsigned(real, 16)


def unpack(word):
    """32-bit word {imag, real} to complex (real, imag)."""
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_inverse(mantissa, exponent):
    """Inverse of the pivot as {exponent[3:0], mantissa[15:0]}."""
    return (exponent << INV_FRAC) | mantissa


def unpack_inverse(inverse):
    return (inverse & ((1 << INV_FRAC) - 1), (inverse >> INV_FRAC) & 0xF)


# ---------------------------------------------------------------------------
# Inverse square root
# ---------------------------------------------------------------------------

def normalise(total):
    """Even shift that puts the leading one of a 32-bit sum at bit 31 or 30.

    Returns (mantissa, exponent): the top 20 bits of total << 2*exponent,
    so x = mantissa / 2^18 lies in [1, 4).  A zero sum gives (0, 15).
    """
    if total == 0:
        return 0, 15
    exponent = 0
    while (total << (2 * exponent)) < (1 << 30):
        exponent += 1
    shifted = total << (2 * exponent)
    return shifted >> (32 - MANTISSA_W), exponent


def seed_index(mantissa, entries=16):
    """Table index: the octave bit, then the bits below the leading one."""
    bits = entries.bit_length() - 1
    if mantissa >> (MANTISSA_W - 1):
        return entries + ((mantissa >> (MANTISSA_W - 1 - bits)) & (entries - 1))
    return (mantissa >> (MANTISSA_W - 2 - bits)) & (entries - 1)


def newton(mantissa, steps=2, table=SEED_TABLE):
    """Fixed-point 1/sqrt(x) of a normalised mantissa.

    Returns (inverse, root) where inverse is 1/sqrt(x) in Q0.16
    (saturated to 65535) and root is y in Q1.20, used for r.
    steps = 1 and a coarser table exist for the self-test only.
    """
    entries = len(table) // 2
    seed = table[seed_index(mantissa, entries)]
    seed_square = seed * seed

    # first step: u0 = x y0^2 (Q2.18), v0 = 1.5 - u0/2, y1 = y0 v0 (Q1.20)
    product_frac = MANTISSA_FRAC + SEED_SQUARE_FRAC
    product = mantissa * seed_square
    scaled = product >> SEED_SQUARE_FRAC
    half_step = ((3 << product_frac) - product) >> (product_frac + 1 - NEWTON_FRAC)
    root = (seed * half_step) >> SEED_FRAC

    # second step: u1 = u0 v0^2 = x y1^2, v1 = 1.5 - u1/2, y2 = y1 v1
    if steps >= 2:
        square = (half_step * half_step) >> NEWTON_FRAC
        product = scaled * square
        half_step = ((3 << (MANTISSA_FRAC + NEWTON_FRAC)) - product) >> (MANTISSA_FRAC + 1)
        product = root * half_step
        root = product >> NEWTON_FRAC
    else:
        product = root << NEWTON_FRAC

    # round y to Q0.16; the product is in Q2.40
    drop = 2 * NEWTON_FRAC - INV_FRAC
    inverse = (product + (1 << (drop - 1))) >> drop
    inverse = min(inverse, (1 << INV_FRAC) - 1)
    return inverse, root


def inv_sqrt(total, steps=2, table=SEED_TABLE):
    """1/sqrt(total) for a 32-bit unsigned sum of squares.

    Returns (mantissa, exponent) with
    1/sqrt(total) ~= mantissa * 2^(exponent - 31).  A zero sum gives (0, 15).
    """
    if total == 0:
        return 0, 15
    mantissa, exponent = normalise(total)
    inverse, _ = newton(mantissa, steps, table)
    return inverse, exponent


def inv_sqrt_value(mantissa, exponent):
    """Real value of an inverse square root result (for checks only)."""
    return mantissa * 2.0 ** (exponent - 31)


# ---------------------------------------------------------------------------
# Boundary operation
# ---------------------------------------------------------------------------

def boundary(a, b):
    """Boundary operation on pivot a (F, real) and element b (F, complex).

    Returns (c, s, r, inverse): c in C, s complex C, r in F and the pivot's
    inverse {exponent, mantissa} (INV_W bits) for GAIN1.
    A zero sum gives c = 32767, s = 0, r = 0 and inverse = 0.
    """
    b_real, b_imag = b
    total = a * a + b_real * b_real + b_imag * b_imag
    if total == 0:
        return 32767, (0, 0), 0, 0

    mantissa, exponent = normalise(total)
    inverse, root = newton(mantissa)

    # c = a / r, s = b / r: 1/r = inverse * 2^(exponent - 31), C has 15 bits
    shift = INV_FRAC - exponent
    c = saturate_symmetric(round_shift(a * inverse, shift), 16)
    s_real = saturate_symmetric(round_shift(b_real * inverse, shift), 16)
    s_imag = saturate_symmetric(round_shift(b_imag * inverse, shift), 16)

    # r = sqrt(total) = x y 2^(15 - exponent), x in Q2.18 and y in Q1.20
    r = round_shift(mantissa * root, MANTISSA_FRAC + NEWTON_FRAC - 15 + exponent)
    r = saturate(r, 16)
    return c, (s_real, s_imag), r, pack_inverse(inverse, exponent)


# ---------------------------------------------------------------------------
# Rotation processor operations
# ---------------------------------------------------------------------------

def _result(total, shift):
    return saturate(round_shift(total, shift), 16)


def rot(p, q, c, s):
    """p' = c p + conj(s) q, q' = -s p + c q."""
    p_real, p_imag = p
    q_real, q_imag = q
    s_real, s_imag = s
    new_p = (
        _result(c * p_real + s_real * q_real + s_imag * q_imag, ROT_SHIFT),
        _result(c * p_imag + s_real * q_imag - s_imag * q_real, ROT_SHIFT),
    )
    new_q = (
        _result(c * q_real - s_real * p_real + s_imag * p_imag, ROT_SHIFT),
        _result(c * q_imag - s_real * p_imag - s_imag * p_real, ROT_SHIFT),
    )
    return new_p, new_q


def scale(p, q, a):
    """p' = a p, q' = a q with a unsigned Q1.11."""
    return (
        (_result(a * p[0], SCALE_SHIFT), _result(a * p[1], SCALE_SHIFT)),
        (_result(a * q[0], SCALE_SHIFT), _result(a * q[1], SCALE_SHIFT)),
    )


def gain1(p, q, inverse):
    """e = (p - q) / p0 with p = y_b, q = x_b; q passes unchanged.

    The mantissa is split as 2 * high + low so that each real product
    fits a signed 16x16 multiplier.
    """
    mantissa, exponent = unpack_inverse(inverse)
    high = mantissa >> 1
    low = mantissa & 1
    shift = INV_FRAC + 1 - exponent
    error = []
    for part in range(2):
        difference = p[part] - q[part]
        total = 2 * (p[part] * high - q[part] * high) + low * difference
        error.append(_result(total, shift))
    return (error[0], error[1]), (q[0], q[1])


def gain2(p, q, e):
    """q' = q + p e; p passes unchanged."""
    p_real, p_imag = p
    e_real, e_imag = e
    new_q = (
        _result(q[0] * PASS_FACTOR + p_real * e_real - p_imag * e_imag, GAIN2_SHIFT),
        _result(q[1] * PASS_FACTOR + p_real * e_imag + p_imag * e_real, GAIN2_SHIFT),
    )
    return (p[0], p[1]), new_q


# ---------------------------------------------------------------------------
# Port-level forms
# ---------------------------------------------------------------------------

def boundary_words(in_a, in_b):
    """Boundary operation on port values; returns (out_c, out_s, out_r, out_inv)."""
    c, s, r, inverse = boundary(to_signed(in_a, 16), unpack(in_b))
    return to_unsigned(c, 16), pack(s), to_unsigned(r, 16), inverse


def rotator_words(in_op, in_p, in_q, in_c, in_s, in_inv):
    """Rotator operation on port values; returns (out_p, out_q)."""
    p = unpack(in_p)
    q = unpack(in_q)
    if in_op == OP_ROT:
        new_p, new_q = rot(p, q, to_signed(in_c, 16), unpack(in_s))
    elif in_op == OP_SCALE:
        new_p, new_q = scale(p, q, in_c & 0xFFF)
    elif in_op == OP_GAIN1:
        new_p, new_q = gain1(p, q, in_inv)
    else:
        new_p, new_q = gain2(p, q, unpack(in_s))
    return pack(new_p), pack(new_q)
