#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_model.py : fixed-point model against the double-precision filter
# ---------------------------------------------------------------------------

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import sys

import numpy as np

import kfp_model
import kfp_prior
import kfp_reference

F_LSB                = 2.0**-14
O_LSB                = 2.0**-11

# tolerances, F or O LSB
STATE_MAX_LSB        = 32
STATE_RMS_LSB        = 4
COVARIANCE_MAX_LSB   = 16
COVARIANCE_RMS_LSB   = 2
DIRECTED_LSB         = 8
PREDICTION_MAX_O_LSB = 16
PREDICTION_RMS_O_LSB = 2
REFERENCE_AGREEMENT  = 1e-9

# Track 0 of the full-prior run takes the parameters of the saturating example
# (a = 0.999, q = 0.05, sigma = 0.5) and a factor just inside the bound.
AT_BOUND_PARAMS      = (2046, 6, 64)

# The design holds each part of the normalised innovation e in format F.
INNOVATION_LIMIT     = 2.0 - F_LSB


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def f_code(value):
    return int(max(-32768, min(32767, np.floor(value * 2**14 + 0.5))))


def sample_codes(values):
    return [(f_code(v.real), f_code(v.imag)) for v in values]


def codes_to_complex(codes):
    return np.array([complex(i, q) for i, q in codes]) / 2**14


def draw_track(rng):
    a_code = int(round(rng.uniform(0.9, 0.999) * 2**11))
    q_code = int(round(rng.uniform(0.05, 0.5) * 2**7))
    sigma_code = int(round(rng.uniform(0.05, 0.5) * 2**7))
    return a_code, q_code, sigma_code


class Channel:
    """First-order beam process of 0.4 rms, observed through noise sigma.

    Its driving noise never exceeds the filter's q, so the filter's own
    innovation variance bounds the real one."""

    def __init__(self, rng, a, q, sigma, rms=0.4):
        self.rng = rng
        self.a = a
        self.sigma = sigma
        self.drive = min(q, rms * np.sqrt(1.0 - a * a))
        self.value = rms * self._noise()

    def _noise(self):
        return (self.rng.standard_normal(8) + 1j * self.rng.standard_normal(8)) / np.sqrt(2)

    def observe(self):
        self.value = self.a * self.value + self.drive * self._noise()
        return self.value + self.sigma * self._noise()


# ---------------------------------------------------------------------------
# Random tracks
# ---------------------------------------------------------------------------

def load_prior(model, track, codes, state):
    words = kfp_prior.record_words(codes, state)
    for w, word in enumerate(words):
        for k in range(kfp_model.RECORD_PARTS):
            model.reg_write(kfp_model.record_address(track, w, k), word >> (32 * k))
    if model.records[track][:10] != words:
        raise AssertionError(f"record of track {track} differs from the prior written to it")


def start_filters(model, track, filters):
    factor, state = kfp_model.decode_record(model.records[track])
    for kalman in filters:
        kalman.x = state.copy()
        if isinstance(kalman, kfp_reference.SquareRootFilter):
            kalman.L = factor.copy()
        else:
            kalman.P = factor @ factor.conj().T


def run_random(tracks, symbols, seed, inject, full=False):
    rng = np.random.default_rng(seed)
    model = kfp_model.KfpModel()
    model.reset_all()
    d_code = f_code(1.0)
    symbols_per_slot = 3

    filters = []
    agreement = 0.0
    state_err = []
    cov_err = []
    pred_err = []

    worst_bound = 0.0
    for track in range(tracks):
        a_code, q_code, sigma_code = draw_track(rng)
        if full and track == 0:
            a_code, q_code, sigma_code = AT_BOUND_PARAMS
        a, q, sigma = a_code / 2**11, q_code / 2**7, sigma_code / 2**7
        model.reg_write(kfp_model.BASE_PARAM + track, kfp_model.params_word(a_code, q_code, sigma_code))
        beams = [int(k) for k in rng.integers(0, 256, 8)]
        for half in range(2):
            word = sum(k << (8 * i) for i, k in enumerate(beams[4 * half:4 * half + 4]))
            model.reg_write(kfp_model.BASE_BEAMS + 2 * track + half, word)
        model.reg_write(kfp_model.BASE_COMMAND + track, kfp_model.COMMAND_INIT << 28 | d_code)
        root = kfp_reference.SquareRootFilter(1.0, innovation_limit=INNOVATION_LIMIT)
        plain = kfp_reference.CovarianceFilter(1.0, innovation_limit=INNOVATION_LIMIT)
        if full:
            if track == 0:
                codes = kfp_prior.prior_at_bound(rng, a, q, sigma)
            else:
                codes = kfp_prior.full_prior(rng, a, q, sigma, rng.uniform(0.3, 0.95))
            worst_bound = max(worst_bound, np.max(kfp_prior.bound_rows(kfp_prior.decode(codes), a, q, sigma)))
            load_prior(model, track, codes, kfp_prior.random_state(rng))
            start_filters(model, track, (root, plain))
        filters.append((Channel(rng, a, q, sigma), root, plain, (a, q, sigma), beams))

    for symbol in range(symbols):
        for track in range(tracks):
            channel, root, plain, (a, q, sigma), beams = filters[track]
            codes = sample_codes(channel.observe())
            y = codes_to_complex(codes)

            # fault injection
            if inject and track == 0 and symbol == symbols // 2:
                model.records[track][8] ^= 1 << 12

            model.srs_packet(track, codes)
            root.update(a, q, sigma, y)
            plain.update(a, q, sigma, y)

            factor, state = kfp_model.decode_record(model.records[track])
            state_err.append(np.abs(state - root.x))
            cov_err.append(np.abs(factor @ factor.conj().T - root.P).ravel())
            agreement = max(agreement, np.max(np.abs(root.P - plain.P)), np.max(np.abs(root.x - plain.x)))

            horizon1, horizon2 = kfp_model.decode_prediction(model.predictions[track][-1])
            ref1, ref2 = kfp_reference.predict_antennas(root.x, a, symbols_per_slot, beams)
            pred_err.append(np.abs(np.concatenate([horizon1 - ref1, horizon2 - ref2])))

    limited = sum(entry[1].limited for entry in filters)
    first = [np.max(np.concatenate(values[::tracks])) for values in (state_err, cov_err, pred_err)]
    worst = int(np.argmax([np.max(values) for values in state_err]))
    first.append(divmod(worst, tracks))
    errors = [np.concatenate(values) for values in (state_err, cov_err, pred_err)]
    return errors + [agreement, limited, worst_bound, first]


# ---------------------------------------------------------------------------
# Directed cases
# ---------------------------------------------------------------------------

def setup_track(model, track, a_code, q_code, sigma_code, d_code):
    model.reg_write(kfp_model.BASE_PARAM + track, kfp_model.params_word(a_code, q_code, sigma_code))
    model.reg_write(kfp_model.BASE_BEAMS + 2 * track, 0x03020100)
    model.reg_write(kfp_model.BASE_BEAMS + 2 * track + 1, 0x07060504)
    model.reg_write(kfp_model.BASE_COMMAND + track, kfp_model.COMMAND_INIT << 28 | d_code)


def run_covariance_case():
    y = np.full(8, 0.75 + 0.0j)
    limit = DIRECTED_LSB * F_LSB

    # reference, P = I and a = q = sigma = 1
    root = kfp_reference.SquareRootFilter(1.0)
    root.predict(1.0, 1.0)
    ref_time = root.P.copy()
    root.observe(0, y[0], 1.0)
    ref_first = root.P[0, 0].real
    ref_ok = (np.max(np.abs(ref_time - 2.0 * np.eye(8))) <= REFERENCE_AGREEMENT
              and abs(ref_first - 2.0 / 3.0) <= REFERENCE_AGREEMENT)

    # model through the ports; beam 0 is observed first, and its gain
    # K = P' / (P' + sigma^2) gives the variance P' after the time update
    model = kfp_model.KfpModel()
    model.reset_all()
    setup_track(model, 0, 0x800, 0x80, 0x80, f_code(1.0))
    model.srs_packet(0, sample_codes(y))
    factor, state = kfp_model.decode_record(model.records[0])
    cov = factor @ factor.conj().T
    gain = state[0].real / y[0].real
    model_time = gain / (1.0 - gain)
    model_first = cov[0, 0].real
    model_cov_err = np.max(np.abs(cov - (2.0 / 3.0) * np.eye(8)))
    model_state_err = np.max(np.abs(state - (2.0 / 3.0) * y))
    model_ok = (abs(model_time - 2.0) <= 12 * limit and abs(model_first - 2.0 / 3.0) <= limit
                and model_cov_err <= limit and model_state_err <= limit)

    print("covariance case, P = I and a = q = sigma = 1, y = 0.75")
    print(f"  reference  P after time update       {ref_time[0, 0].real:.12f} (max |P - 2I| "
          f"{np.max(np.abs(ref_time - 2.0 * np.eye(8))):.1e})")
    print(f"  reference  beam 0 after observation  {ref_first:.12f}")
    print(f"  model      P after time update       {model_time:.6f} (from the gain of beam 0)")
    print(f"  model      beam 0 after observation  {model_first:.6f} ({abs(model_first - 2 / 3) / F_LSB:.2f} LSB)")
    print(f"  model      max |P - 2/3 I| after all {model_cov_err:.3e} ({model_cov_err / F_LSB:.2f} LSB)")
    print(f"  model      max |x - 2/3 y|           {model_state_err:.3e} ({model_state_err / F_LSB:.2f} LSB)")
    print(f"  {'pass' if ref_ok and model_ok else 'FAIL'}")
    return [("covariance case", ref_ok and model_ok)]


def run_zero_case():
    problems = []
    model = kfp_model.KfpModel()
    model.reset_all()
    samples = sample_codes(np.full(8, 0.5 - 0.25j))
    for track, sigma_code in ((0, 0x00), (1, 0x40)):
        setup_track(model, track, 0, 0, sigma_code, 0)
        try:
            model.srs_packet(track, samples)
        except (ArithmeticError, ValueError, AssertionError) as error:
            problems.append(f"sigma code {sigma_code:#x}: {error!r}")
            continue
        record = model.records[track]
        packet = model.predictions[track][-1]
        if any(word != 0 for word in record[:10]):
            problems.append(f"sigma code {sigma_code:#x}: factor or state not zero")
        if len(packet) != 32 or any(tdata != 0 for tdata, _, _ in packet):
            problems.append(f"sigma code {sigma_code:#x}: prediction not zero")

    print("zero input, d = 0 and a = q = 0, sigma 0 and 0.5")
    for problem in problems:
        print(f"  {problem}")
    print(f"  {'pass' if not problems else 'FAIL'}")
    return [("zero input", not problems)]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def summary(name, errors, max_lsb, rms_lsb, lsb=F_LSB, unit="LSB"):
    worst = np.max(errors)
    rms = np.sqrt(np.mean(errors**2))
    ok = worst <= max_lsb * lsb and rms <= rms_lsb * lsb
    print(f"  {name:<14} max {worst:.3e} ({worst / lsb:7.2f} {unit})   rms {rms:.3e} ({rms / lsb:5.2f} {unit})"
          f"   limit {max_lsb} / {rms_lsb} {unit}   {'pass' if ok else 'FAIL'}")
    return [(name, ok)]


def main():
    parser = argparse.ArgumentParser(description="Model against the double-precision Kalman filter")
    parser.add_argument("--tracks", type=int, default=64)
    parser.add_argument("--symbols", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--priors", choices=("identity", "full", "both"), default="both",
                        help="start the random tracks from L = I, from full priors, or both")
    parser.add_argument("--inject-fault", action="store_true",
                        help="flip one state bit of track 0 half way through")
    args = parser.parse_args()

    results = run_covariance_case()
    results += run_zero_case()

    starts = {"identity": (False,), "full": (True,), "both": (False, True)}[args.priors]
    for full in starts:
        state_err, cov_err, pred_err, agreement, limited, worst_bound, first = run_random(
            args.tracks, args.symbols, args.seed, args.inject_fault, full)
        start = "full priors" if full else "L = I"
        print(f"random tracks from {start}, {args.tracks} x {args.symbols} symbols, seed {args.seed}")
        if full:
            print(f"  worst row of the priors, a^2 sum |L_bj|^2 + q^2 + sigma^2 = {worst_bound:.6f}")
            print(f"  track 0 at the bound: state x {first[0] / F_LSB:.2f} LSB, covariance P "
                  f"{first[1] / F_LSB:.2f} LSB, prediction h {first[2] / O_LSB:.2f} O LSB at most")
            symbol, track = first[3]
            print(f"  largest state error after update {symbol + 1} of track {track}")
        results += summary("state x", state_err, STATE_MAX_LSB, STATE_RMS_LSB)
        results += summary("covariance P", cov_err, COVARIANCE_MAX_LSB, COVARIANCE_RMS_LSB)
        results += summary("prediction h", pred_err, PREDICTION_MAX_O_LSB, PREDICTION_RMS_O_LSB, O_LSB, "O LSB")
        print(f"  innovations held at the F range: {limited} of {args.tracks * args.symbols * 8}")
        reference_ok = agreement <= REFERENCE_AGREEMENT
        print(f"  reference square-root against covariance form {agreement:.3e}   "
              f"{'pass' if reference_ok else 'FAIL'}")
        results.append(("reference forms", reference_ok))

    failed = [name for name, ok in results if not ok]
    for name in failed:
        print(f"FAIL: {name}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
