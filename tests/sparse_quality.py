#!/usr/bin/env python3
"""Quality of a cold window against its count of weighted lags (table of runs/min_lags_16.rst)."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from sos_model import (MIN_WEIGHTED_LAGS_RELEASE_1_1, PAIRS, Settings, cold_state, fit_window,  # noqa: E402
                       window_centre, window_result)

SPEED = 1500.0
WEIGHT = 1000
COUNTS = (3, 4, 8, 16, 63)
NOISES = (50, 200)
DRAWS = 20
SEED = 16


def clean_times(settings, window):
    """Arrival times in 1/256 sample of a uniform medium, one way from the window centre."""
    curvature = 40960 * settings.pitch / (16 * SPEED)
    anchor = 128 * window_centre(settings, window)
    positions = 2 * np.arange(64) - 63
    return np.sqrt((curvature * positions) ** 2 + anchor ** 2).astype(np.int64)


def quality(times, pairs, settings, min_lags):
    weights = [0] * PAIRS
    for g in pairs:
        weights[g] = WEIGHT
    state, j_sum, s_sum, steps = fit_window(times, weights, cold_state(settings, 0))
    return window_result(state, j_sum, s_sum, steps, settings, None, min_lags).quality


def main():
    parser = argparse.ArgumentParser(description="Quality of cold window 0 against weighted lags.")
    parser.add_argument("--min-lags", type=int, default=MIN_WEIGHTED_LAGS_RELEASE_1_1,
                        help="fewest weighted lags of a fitted window")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    settings = Settings()
    base = clean_times(settings, 0)
    rng = np.random.default_rng(args.seed)
    table = {}
    for noise in NOISES:
        for count in COUNTS:
            values = []
            for _ in range(DRAWS):
                times = [int(t) for t in base + rng.integers(-noise, noise + 1, base.size)]
                pairs = rng.choice(PAIRS, size=count, replace=False)
                values.append(quality(times, pairs, settings, args.min_lags))
            table[count, noise] = (int(np.median(values)), max(values))

    print(f"cold window 0, {SPEED:g} m/s, weight {WEIGHT}, {DRAWS} draws, seed {args.seed}, "
          f"fewest weighted lags {args.min_lags}")
    print("k    " + "".join(f"noise +-{noise:<14d}" for noise in NOISES))
    for count in COUNTS:
        cells = "".join(f"{table[count, noise][0]:>7,d} / {table[count, noise][1]:<7,d}  " for noise in NOISES)
        print(f"{count:<4d} {cells}")


if __name__ == "__main__":
    main()
