#!/usr/bin/env python3
"""Generate the testbench's own cases, tests/cases/bench_*, with the reference model.

bench_workload is a case in the usual format with two transmits, and the other
bench folders use those transmits. They hold named settings (set_<name>.hex, seven
lines as in settings.hex) with the results of one frame after a named history
(res_<name>.hex), or a frame sequence in the case format without transmits. In a
sequence, written.hex is what the host writes and settings.hex what is in force.
"""

import argparse
import os
import shutil
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from gen_cases import Medium, echo_transmit, scatterer_column, stream_lines, uniform, write_lines  # noqa: E402
from sos_model import Settings, run_frames  # noqa: E402

SEED = 7103

# Four geometries for the settings and ring reset runs, short frames deep in the transmit.
# The operand shifts reach the low sample bits, and 12 must act as 8.
SET_A = Settings(start=400, hop=20, count=2, lag_limit=8, pitch=300, fit_memory=4, shift=12)
SET_B = Settings(start=452, hop=24, count=3, lag_limit=6, pitch=280, fit_memory=3, shift=7)
SET_C = Settings(start=500, hop=18, count=2, lag_limit=7, pitch=320, fit_memory=5, shift=3)
SET_D = Settings(start=356, hop=30, count=3, lag_limit=5, pitch=260, fit_memory=2, shift=2)

# Reset runs: s for frames around a reset, t with one window for the sweep
SET_S = Settings(start=420, hop=20, count=3, lag_limit=8, pitch=300, fit_memory=4, shift=4)
SET_T = Settings(start=480, hop=20, count=1, lag_limit=8, pitch=300, fit_memory=4, shift=0)

# Element 2 silent: pairs 1 and 2 take the mean of the lags of pairs 0 and 3
SILENT_ELEMENT = 2

# Refusals: each illegal set breaks one rule and the core stays on LEGAL_X
LEGAL_X = Settings(start=440, hop=22, count=2, lag_limit=8, pitch=300, fit_memory=4, shift=8)
LEGAL_Y = Settings(start=404, hop=26, count=3, lag_limit=7, pitch=310, fit_memory=3, shift=1)
ILLEGAL = [
    Settings(start=440, hop=22, count=0, lag_limit=8, pitch=300, fit_memory=4, shift=8),
    Settings(start=8, hop=20, count=49, lag_limit=8, pitch=300, fit_memory=4, shift=8),
    Settings(start=440, hop=22, count=2, lag_limit=0, pitch=300, fit_memory=4, shift=8),
    Settings(start=440, hop=22, count=2, lag_limit=9, pitch=300, fit_memory=4, shift=8),
    Settings(start=5, hop=22, count=2, lag_limit=6, pitch=300, fit_memory=4, shift=8),
    Settings(start=980, hop=8, count=2, lag_limit=8, pitch=300, fit_memory=4, shift=8),
    Settings(start=440, hop=22, count=2, lag_limit=8, pitch=0, fit_memory=4, shift=8),
]


def bench_transmits():
    rng = np.random.default_rng(SEED)
    column = scatterer_column(rng)
    return {0: echo_transmit(uniform(1540.0), rng, column),
            1: echo_transmit(Medium([(0.02, 1500.0), (np.inf, 1580.0)]), rng, column)}


def settings_lines(settings):
    return [f"{value:x}" for s in settings for value in s.as_list()]


def result_lines(words):
    return [f"{word:016x}" for word in words]


def last_frame(transmits, history):
    """Result words of the last frame of (transmit, settings) pairs run from a core reset."""
    order = [x for x, _ in history]
    settings = [s for _, s in history]
    return run_frames(transmits, settings, order)[-1].words()


def write_named(folder, sets, results):
    os.makedirs(folder, exist_ok=True)
    for name, settings in sets.items():
        write_lines(os.path.join(folder, f"set_{name}.hex"), settings_lines([settings]))
    for name, words in results.items():
        write_lines(os.path.join(folder, f"res_{name}.hex"), result_lines(words))


def write_sequence(folder, transmits, in_force, order, written=None):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "settings.hex"), settings_lines(in_force))
    if written is not None:
        write_lines(os.path.join(folder, "written.hex"), settings_lines(written))
    write_lines(os.path.join(folder, "frames.hex"), [f"{x:x}" for x in order])
    for f, output in enumerate(run_frames(transmits, in_force, order)):
        write_lines(os.path.join(folder, f"res_{f}.hex"), result_lines(output.words()))


def differ(results, first, second):
    if results[first][0] == results[second][0]:
        raise SystemExit(f"results {first} and {second} start with the same word, so the bench can't tell them apart")


def workload(root, transmits):
    folder = os.path.join(root, "bench_workload")
    write_sequence(folder, transmits, [Settings()] * 3, [0, 1, 0])
    for x, transmit in transmits.items():
        for stream in range(4):
            write_lines(os.path.join(folder, f"smp_{x}_{stream}.hex"), stream_lines(transmit, stream))


def settings_sweep(root, transmits):
    # Pair (a, b) runs on transmit 0 and pair (c, d) on transmit 1, each frame cold
    results = {"a": last_frame(transmits, [(0, SET_A)]),
               "b": last_frame(transmits, [(0, SET_B)]),
               "c": last_frame(transmits, [(1, SET_C)]),
               "d": last_frame(transmits, [(1, SET_D)])}
    differ(results, "a", "b")
    differ(results, "c", "d")
    write_named(os.path.join(root, "bench_settings"),
                {"a": SET_A, "b": SET_B, "c": SET_C, "d": SET_D}, results)


def ring_reset(root, transmits):
    # Reference frames on transmit 0, the frames hit by a ring reset on transmit 1
    results = {"a_cold": last_frame(transmits, [(0, SET_A)]),
               "a_warm2": last_frame(transmits, [(0, SET_A), (1, SET_A)]),
               "a_warm3": last_frame(transmits, [(0, SET_A), (1, SET_A), (0, SET_A)]),
               "b_cold": last_frame(transmits, [(0, SET_B)]),
               "b_warm2": last_frame(transmits, [(0, SET_B), (1, SET_B)]),
               "c_cold": last_frame(transmits, [(1, SET_C)]),
               "d_cold": last_frame(transmits, [(1, SET_D)])}
    differ(results, "c_cold", "b_warm2")
    differ(results, "d_cold", "a_warm2")
    write_named(os.path.join(root, "bench_ring_reset"),
                {"a": SET_A, "b": SET_B, "c": SET_C, "d": SET_D}, results)


def resets(root, transmits):
    results = {"s_cold": last_frame(transmits, [(0, SET_S)]),
               "s_warm2": last_frame(transmits, [(0, SET_S), (1, SET_S)]),
               "t_cold": last_frame(transmits, [(0, SET_T)])}
    write_named(os.path.join(root, "bench_resets"), {"s": SET_S, "t": SET_T}, results)


def faults(root, transmits):
    silent = dict(transmits)
    silent[0] = transmits[0].copy()
    silent[0][SILENT_ELEMENT] = 0
    results = {"s_silent": last_frame(silent, [(0, SET_S)])}
    write_named(os.path.join(root, "bench_faults"), {"s": SET_S}, results)


def backpressure(root, transmits):
    write_sequence(os.path.join(root, "bench_backpressure"), transmits, [SET_S] * 4, [0, 1, 0, 1])


def refusals(root, transmits):
    written = [LEGAL_X] + ILLEGAL + [LEGAL_Y]
    in_force = [LEGAL_X] * (1 + len(ILLEGAL)) + [LEGAL_Y]
    order = [f % 2 for f in range(len(written))]
    for s in ILLEGAL:
        assert not s.is_legal(), s
    write_sequence(os.path.join(root, "bench_illegal"), transmits, in_force, order, written)


GENERATORS = {
    "bench_workload": workload,
    "bench_settings": settings_sweep,
    "bench_ring_reset": ring_reset,
    "bench_resets": resets,
    "bench_faults": faults,
    "bench_backpressure": backpressure,
    "bench_illegal": refusals,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's cases.")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"), help="output folder")
    parser.add_argument("names", nargs="*", help="folders to write (default: all)")
    args = parser.parse_args()
    transmits = bench_transmits()
    for name in args.names or list(GENERATORS):
        folder = os.path.join(args.out, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        GENERATORS[name](args.out, transmits)


if __name__ == "__main__":
    main()
