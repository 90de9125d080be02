# ---------------------------------------------------------------------------
# kfp_prior.py : random full priors within the validity bound
# ---------------------------------------------------------------------------

import numpy as np

import kfp_track

STATES = 8
F_ONE  = 2**14
F_MAX  = 2**15 - 1
BOUND  = 4.0


def bound_rows(lower, a, q, sigma):
    """a^2 sum_j |L_bj|^2 + q^2 + sigma^2 of every row b."""
    return a * a * np.sum(np.abs(lower)**2, axis=1) + q * q + sigma * sigma


def quantise(lower):
    """F codes of a float factor, as ((real, imag), ...) rows; diagonal real."""
    codes = [[(0, 0)] * STATES for _ in range(STATES)]
    for i in range(STATES):
        for j in range(i + 1):
            value = lower[i, j]
            real = int(np.clip(np.floor(value.real * F_ONE + 0.5), -F_MAX, F_MAX))
            imag = 0 if i == j else int(np.clip(np.floor(value.imag * F_ONE + 0.5), -F_MAX, F_MAX))
            codes[i][j] = (real, imag)
    return codes


def decode(codes):
    lower = np.zeros((STATES, STATES), dtype=complex)
    for i in range(STATES):
        for j in range(i + 1):
            lower[i, j] = complex(*codes[i][j]) / F_ONE
    return lower


def random_lower(rng):
    """Cholesky factor of a random Hermitian covariance with correlated beams."""
    mixing = (rng.standard_normal((STATES, STATES)) + 1j * rng.standard_normal((STATES, STATES))) / np.sqrt(2)
    spread = np.diag(rng.uniform(0.2, 1.0, STATES))
    covariance = mixing @ spread @ mixing.conj().T + 0.05 * np.eye(STATES)
    return np.linalg.cholesky(covariance)


def full_prior(rng, a, q, sigma, fill):
    """Codes of a random valid factor whose worst row reaches fill of the
    room that the bound leaves (0 < fill < 1)."""
    lower = random_lower(rng)
    room = BOUND - q * q - sigma * sigma
    norms = np.sum(np.abs(lower)**2, axis=1)
    lower *= np.sqrt(fill * room / (a * a * np.max(norms)))
    codes = quantise(lower)
    if np.max(bound_rows(decode(codes), a, q, sigma)) >= BOUND:
        raise ValueError("prior outside the validity bound")
    return codes


def prior_at_bound(rng, a, q, sigma):
    """Codes of a valid factor whose worst row lies just below the bound.

    The factor is scaled up, then the diagonal code of the worst row is
    stepped down by one LSB at a time until the row is inside the bound."""
    lower = random_lower(rng)
    room = BOUND - q * q - sigma * sigma
    norms = np.sum(np.abs(lower)**2, axis=1)
    lower *= np.sqrt(room / (a * a * np.max(norms)))
    codes = quantise(lower)
    worst = int(np.argmax(bound_rows(decode(codes), a, q, sigma)))
    real, _ = codes[worst][worst]
    while np.max(bound_rows(decode(codes), a, q, sigma)) < BOUND:
        real += 1
        codes[worst][worst] = (real, 0)
    while np.max(bound_rows(decode(codes), a, q, sigma)) >= BOUND:
        real -= 1
        codes[worst][worst] = (real, 0)
    return codes


def random_state(rng, rms=0.4):
    values = rms * (rng.standard_normal(STATES) + 1j * rng.standard_normal(STATES)) / np.sqrt(2)
    return [(int(np.floor(v.real * F_ONE + 0.5)), int(np.floor(v.imag * F_ONE + 0.5))) for v in values]


def record_words(codes, state):
    """Words 0 to 9 of a record holding the factor and state."""
    return kfp_track.pack_record(codes, state)[:10]
