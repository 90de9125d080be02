# ---------------------------------------------------------------------------
# kfp_track.py : bit-exact sequential update of one track record
# ---------------------------------------------------------------------------

import kfp_arith as arith

STATES = 8
MASK32 = (1 << 32) - 1


# ---------------------------------------------------------------------------
# Record layout
# ---------------------------------------------------------------------------

def offdiag_index(row, col):
    """Position of L[row][col] (row > col) in the row-major lower triangle."""
    return row * (row - 1) // 2 + col


def unpack_record(words):
    diag = [arith.to_signed(words[0] >> (16 * i), 16) for i in range(STATES)]
    off = [arith.unpack((words[1 + e // 4] >> (32 * (e % 4))) & MASK32)
           for e in range(28)]
    x = [arith.unpack((words[8 + i // 4] >> (32 * (i % 4))) & MASK32)
         for i in range(STATES)]
    y = [arith.unpack((words[10 + i // 4] >> (32 * (i % 4))) & MASK32)
         for i in range(STATES)]
    lower = [[(0, 0)] * STATES for _ in range(STATES)]
    for i in range(STATES):
        lower[i][i] = (diag[i], 0)
        for j in range(i):
            lower[i][j] = off[offdiag_index(i, j)]
    return lower, x, y


def pack_record(lower, x):
    words = [0] * 12
    for i in range(STATES):
        words[0] |= arith.to_unsigned(lower[i][i][0], 16) << (16 * i)
        words[8 + i // 4] |= arith.pack(x[i]) << (32 * (i % 4))
        for j in range(i):
            e = offdiag_index(i, j)
            words[1 + e // 4] |= arith.pack(lower[i][j]) << (32 * (e % 4))
    return words


def split_params(params):
    """Transition a (Q1.11), process noise q and measurement noise sigma (Q1.7)."""
    return (params >> 16) & 0xFFF, (params >> 8) & 0xFF, params & 0xFF


def noise_to_f(code):
    """Unsigned Q1.7 to a real F value (Q2.14), exact."""
    return (code << 7, 0)


def _set_diagonal(lower, j, value):
    # The diagonal is stored real.  Every operation that writes it has a zero
    # imaginary part, which the check below holds the model to.
    assert value[1] == 0, "diagonal entry with an imaginary part"
    lower[j][j] = (value[0], 0)


# ---------------------------------------------------------------------------
# Update
# ---------------------------------------------------------------------------

def update_track(record_words, params):
    """One time update and eight observations, in the order of the algorithm.

    Returns the twelve record words; words 10 and 11 (y) pass unchanged.
    """
    lower, x, y = unpack_record(record_words)
    a, q, sigma = split_params(params)

    # time update, scaling
    for i in range(STATES):
        for j in range(i + 1):
            lower[i][j], _ = arith.scale(lower[i][j], (0, 0), a)
        x[i], _ = arith.scale(x[i], (0, 0), a)

    # time update, process noise columns
    for k in range(STATES):
        noise = [(0, 0)] * STATES
        noise[k] = noise_to_f(q)
        for j in range(k, STATES):
            c, s, r, _ = arith.boundary(lower[j][j][0], noise[j])
            _set_diagonal(lower, j, (r, 0))
            for i in range(j + 1, STATES):
                lower[i][j], noise[i] = arith.rot(lower[i][j], noise[i], c, s)

    # measurement update, one observation a beam
    for b in range(STATES):
        pivot = noise_to_f(sigma)[0]
        gain = [(0, 0)] * STATES
        inverse = 0
        for j in range(b, -1, -1):
            c, s, pivot, inverse = arith.boundary(pivot, lower[b][j])
            for i in range(j, STATES):
                gain[i], rotated = arith.rot(gain[i], lower[i][j], c, s)
                if i == j:
                    _set_diagonal(lower, j, rotated)
                else:
                    lower[i][j] = rotated
        error, _ = arith.gain1(y[b], x[b], inverse)
        for i in range(STATES):
            _, x[i] = arith.gain2(gain[i], x[i], error)

    words = pack_record(lower, x)
    words[10] = record_words[10]
    words[11] = record_words[11]
    return words


def init_record(d):
    """Record after an initialise command: L = d I, x = 0, y = 0."""
    d &= 0xFFFF
    word0 = 0
    for i in range(STATES):
        word0 |= d << (16 * i)
    return [word0] + [0] * 11
