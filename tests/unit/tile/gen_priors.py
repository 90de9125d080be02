#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_priors.py : full factor priors for the tile testbench
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import kfp_prior  # noqa: E402

# The testbench's tracks have a below 1, q below 0.55 and sigma below 0.8, so
# a prior within the bound for these worst values fits every track.
WORST_A = 1.0
WORST_Q = 0.55
WORST_SIGMA = 0.8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    lines = []
    for _ in range(args.count):
        codes = kfp_prior.full_prior(rng, WORST_A, WORST_Q, WORST_SIGMA, rng.uniform(0.5, 0.95))
        off_diagonal = sum(1 for i in range(8) for j in range(i) if codes[i][j] != (0, 0))
        if off_diagonal < 20:
            print(f"gen_priors: prior with only {off_diagonal} off-diagonal entries", file=sys.stderr)
            return 1
        words = kfp_prior.record_words(codes, kfp_prior.random_state(rng))
        lines += [f"{word:032x}" for word in words]

    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
