# ---------------------------------------------------------------------------
# kfp_reference.py : double-precision square-root Kalman filter, one track
# ---------------------------------------------------------------------------

import numpy as np

STATES = 8


def _real_diagonal(lower):
    # Turn each column so that its diagonal entry is real and non-negative;
    # this leaves lower @ lower^H unchanged.
    phase = np.ones(lower.shape[1], dtype=complex)
    diag = np.diag(lower)
    nonzero = np.abs(diag) > 0
    phase[nonzero] = np.conj(diag[nonzero]) / np.abs(diag[nonzero])
    return lower * phase[np.newaxis, :], phase


def _limit(value, limit):
    if limit is None:
        return value
    return complex(np.clip(value.real, -limit, limit), np.clip(value.imag, -limit, limit))


def _lower_factor(pre_array):
    # A @ Theta = lower triangular, with Theta unitary, from the QR
    # decomposition of A^H.
    _, upper = np.linalg.qr(pre_array.conj().T, mode="reduced")
    return upper.conj().T


class SquareRootFilter:
    """x, L with P = L L^H, transition a per symbol, noise scales q, sigma.

    innovation_limit bounds each part of the normalised innovation
    (y_b - x_b) / sqrt(S), as the design's number format does."""

    def __init__(self, d, x=None, innovation_limit=None):
        self.limit = innovation_limit
        self.limited = 0
        self.L = d * np.eye(STATES, dtype=complex)
        self.x = np.zeros(STATES, dtype=complex) if x is None else np.array(x, dtype=complex)

    @property
    def P(self):
        return self.L @ self.L.conj().T

    # time update, P = a^2 P + q^2 I
    def predict(self, a, q):
        self.x = a * self.x
        pre = np.hstack([a * self.L, q * np.eye(STATES)])
        self.L, _ = _real_diagonal(_lower_factor(pre))

    # measurement of beam b, y = x_b + v, E|v|^2 = sigma^2
    def observe(self, b, y, sigma):
        pre = np.zeros((STATES + 1, STATES + 1), dtype=complex)
        pre[0, 0] = sigma
        pre[0, 1:] = self.L[b, :]
        pre[1:, 1:] = self.L
        post = _lower_factor(pre)

        if abs(post[0, 0]) == 0:
            return
        phase = np.conj(post[0, 0]) / abs(post[0, 0])
        root_s = abs(post[0, 0])
        gain_bar = post[1:, 0] * phase
        self.L, _ = _real_diagonal(post[1:, 1:])
        error = (y - self.x[b]) / root_s
        bounded = _limit(error, self.limit)
        self.limited += int(bounded != error)
        self.x = self.x + gain_bar * bounded

    def update(self, a, q, sigma, y):
        self.predict(a, q)
        for b in range(STATES):
            self.observe(b, y[b], sigma)


class CovarianceFilter:
    """Conventional Kalman filter on P, used to cross-check the square-root form."""

    def __init__(self, d, x=None, innovation_limit=None):
        self.limit = innovation_limit
        self.P = d * d * np.eye(STATES, dtype=complex)
        self.x = np.zeros(STATES, dtype=complex) if x is None else np.array(x, dtype=complex)

    def predict(self, a, q):
        self.x = a * self.x
        self.P = a * a * self.P + q * q * np.eye(STATES)

    def observe(self, b, y, sigma):
        h = np.zeros(STATES)
        h[b] = 1.0
        innovation_var = (h @ self.P @ h).real + sigma * sigma
        if innovation_var == 0:
            return
        gain = self.P @ h / innovation_var
        root_s = np.sqrt(innovation_var)
        self.x = self.x + gain * root_s * _limit((y - self.x[b]) / root_s, self.limit)
        self.P = self.P - np.outer(gain, h @ self.P)
        self.P = 0.5 * (self.P + self.P.conj().T)

    def update(self, a, q, sigma, y):
        self.predict(a, q)
        for b in range(STATES):
            self.observe(b, y[b], sigma)


def predict_antennas(x, a, symbols_per_slot, beam_index):
    n = max(1, symbols_per_slot)
    m = np.arange(64)[:, np.newaxis]
    basis = np.exp(2j * np.pi * m * np.asarray(beam_index)[np.newaxis, :] / 256)
    return [basis @ (x * a ** (n * horizon)) for horizon in (1, 2)]
