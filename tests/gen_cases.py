#!/usr/bin/env python3
"""Generate the synthetic media and expected results under tests/cases/."""

import argparse
import os
import shutil
import sys
import zlib
from dataclasses import replace

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from sos_model import (ELEMENTS, MAX_LAG, MIN_WEIGHTED_LAGS, MIN_WEIGHTED_LAGS_RELEASE_1_1, PAIRS,  # noqa: E402
                       SAMPLES, Settings, frame_records, run_frames)

SAMPLE_RATE = 20e6
PITCH_UM = 300
PULSE_FREQUENCY = 5e6
PULSE_SIGMA = 0.07e-6
AMPLITUDE = 9000.0
NOISE = 40.0
SEED = 20240

# Checks applied by tests/test_model.py
# Speed tolerance of windows of quality above 0, each from a window centre (samples) on
SPEED_BANDS = ((64, 0.12), (344, 0.04), (504, 0.025))
STEP_FIT_MEMORY = 0
STEP_SETTLE_FRAME = 4
STEP_SETTLE_MEDIAN = 0.005
STEP_SETTLE_WINDOW = 0.02
DEAD_ELEMENT = 16
FLAT_ELEMENT = 63

# Sparse windows: weighted lags of each window in transmits 0 and 1 (63 where the echoes are kept).
# Windows 48 rows apart do not share a row even at lag 8, so each can be silenced on its own.
SPARSE_SETTINGS = Settings(start=200, hop=48, count=14)
SPARSE_WEIGHTED = ((3, 63, 5, 63, 7, 63, 9, 63, 11, 63, 13, 63, 15, 63),
                   (63, 4, 63, 6, 63, 8, 63, 10, 63, 12, 63, 14, 63, 16))


# Media

class Medium:
    """Horizontal layers, each (bottom depth in m, speed in m/s), the last one unbounded."""

    def __init__(self, layers):
        self.layers = layers

    def vertical_time(self, depth):
        """One-way vertical travel time from the surface to each depth."""
        depth = np.asarray(depth, dtype=float)
        time = np.zeros_like(depth)
        top = 0.0
        for bottom, speed in self.layers:
            time += np.clip(np.minimum(depth, bottom) - top, 0.0, None) / speed
            top = bottom
        return time


def uniform(speed):
    return Medium([(np.inf, speed)])


def scatterer_column(rng, depth_max=0.045, spacing=0.12e-3, lateral=0.1e-3):
    """Point scatterers along the array axis with random depth steps and amplitudes."""
    depths = np.cumsum(rng.uniform(0.5, 1.5, int(depth_max / spacing)) * spacing)
    depths = depths[depths < depth_max]
    positions = rng.uniform(-lateral, lateral, depths.size)
    amplitudes = rng.standard_normal(depths.size)
    return positions, depths, amplitudes


def echo_transmit(medium, rng, scatterers):
    """[64][1024] int16 echo data of a plane-wave transmit at normal incidence."""
    x_positions, depths, amplitudes = scatterers
    elements = (np.arange(ELEMENTS) - 31.5) * PITCH_UM * 1e-6
    down = medium.vertical_time(depths)
    offset = elements[:, None] - x_positions[None, :]
    path = np.sqrt(depths[None, :] ** 2 + offset ** 2)
    # Straight receive ray: its time in each layer scales with the vertical time
    arrival = down[None, :] * (1.0 + path / depths[None, :]) * SAMPLE_RATE

    times = np.arange(SAMPLES, dtype=float)
    data = np.zeros((ELEMENTS, SAMPLES))
    support = int(np.ceil(4 * PULSE_SIGMA * SAMPLE_RATE)) + 1
    for e in range(ELEMENTS):
        for t0, amplitude in zip(arrival[e], amplitudes):
            lo = max(int(t0) - support, 0)
            hi = min(int(t0) + support + 1, SAMPLES)
            if lo >= hi:
                continue
            dt = (times[lo:hi] - t0) / SAMPLE_RATE
            pulse = np.exp(-0.5 * (dt / PULSE_SIGMA) ** 2) * np.cos(2 * np.pi * PULSE_FREQUENCY * dt)
            data[e, lo:hi] += amplitude * pulse
    data = AMPLITUDE * data + NOISE * rng.standard_normal(data.shape)
    return np.clip(np.round(data), -32768, 32767).astype(np.int16)


# Cases

def case_uniform(rng):
    column = scatterer_column(rng)
    transmits = {0: echo_transmit(uniform(1540.0), rng, column)}
    return transmits, [Settings()] * 2, [0, 0]


def case_step(rng):
    column = scatterer_column(rng)
    transmits = {0: echo_transmit(uniform(1540.0), rng, column),
                 1: echo_transmit(uniform(1480.0), rng, column)}
    settings = Settings(fit_memory=STEP_FIT_MEMORY)
    return transmits, [settings] * 6, [0, 0, 1, 1, 1, 1]


def case_dead_element(rng):
    transmit = echo_transmit(uniform(1540.0), rng, scatterer_column(rng))
    transmit[DEAD_ELEMENT] = 0
    return {0: transmit}, [Settings()] * 2, [0, 0]


def case_flat_pair(rng):
    # A constant element correlates equally at every lag, so its pair ties at -L
    transmit = echo_transmit(uniform(1540.0), rng, scatterer_column(rng))
    transmit[FLAT_ELEMENT] = 12800
    return {0: transmit}, [Settings()] * 2, [0, 0]


def case_all_zero(rng):
    transmits = {0: np.zeros((ELEMENTS, SAMPLES), dtype=np.int16),
                 1: echo_transmit(uniform(1540.0), rng, scatterer_column(rng))}
    return transmits, [Settings()] * 4, [0, 1, 0, 1]


def case_inversion(rng):
    medium = Medium([(0.012, 1700.0), (np.inf, 1420.0)])
    transmits = {0: echo_transmit(medium, rng, scatterer_column(rng))}
    return transmits, [Settings()] * 2, [0, 0]


def case_fast_layer(rng):
    medium = Medium([(0.014, 1540.0), (0.024, 6000.0), (np.inf, 1540.0)])
    transmits = {0: echo_transmit(medium, rng, scatterer_column(rng))}
    return transmits, [Settings()] * 2, [0, 0]


def case_settings_change(rng):
    transmits = {0: echo_transmit(uniform(1540.0), rng, scatterer_column(rng))}
    first = Settings()
    moved = Settings(start=12)
    retuned = Settings(start=12, lag_limit=6, shift=7, fit_memory=2)
    return transmits, [first, first, moved, retuned], [0, 0, 0, 0]


def silence_outside(transmit, settings, window, first, last):
    """Zero every element but first..last over the rows that window reads."""
    base = settings.start + settings.hop * window
    rows = np.arange(base - MAX_LAG, base + 32 + MAX_LAG) % SAMPLES
    for e in range(ELEMENTS):
        if not first <= e <= last:
            transmit[e, rows] = 0


def weighted_lags(transmit, settings):
    records = frame_records(transmit, settings)
    pairs = [[records[g // 16][w][g % 16] for g in range(PAIRS)] for w in range(settings.count)]
    return [sum(1 for weight, _ in window if weight) for window in pairs]


def case_sparse(rng):
    settings = SPARSE_SETTINGS
    column = scatterer_column(rng)
    transmits = {}
    for x, counts in enumerate(SPARSE_WEIGHTED):
        transmit = echo_transmit(uniform(1540.0), rng, column)
        for w, count in enumerate(counts):
            if count < PAIRS:
                # count + 1 adjacent elements give count weighted pairs
                first = (11 * w + 5 * x) % (ELEMENTS - count)
                silence_outside(transmit, settings, w, first, first + count)
        transmits[x] = transmit

    for x, counts in enumerate(SPARSE_WEIGHTED):
        found = weighted_lags(transmits[x], settings)
        for w, count in enumerate(counts):
            if count < PAIRS:
                assert found[w] == count, (x, w, found[w], count)
            else:
                assert found[w] >= MIN_WEIGHTED_LAGS, (x, w, found[w])

    # Fit memory alone keeps the windows warm, a new pitch makes them cold
    warm_load = replace(settings, fit_memory=2)
    cold_load = replace(warm_load, pitch=310)
    frames = [settings, settings, warm_load, cold_load]
    order = [0, 1, 0, 1]

    # Every sparse window must tell the rule from that of release 1.1
    now = run_frames(transmits, frames, order)
    before = run_frames(transmits, frames, order, MIN_WEIGHTED_LAGS_RELEASE_1_1)
    for f, x in enumerate(order):
        for w, count in enumerate(SPARSE_WEIGHTED[x]):
            if count < MIN_WEIGHTED_LAGS:
                assert now[f].results[w].quality == 0, (f, w)
                assert now[f].results[w].word() != before[f].results[w].word(), (f, w)
    return transmits, frames, order


def case_short_count(rng):
    transmits = {0: echo_transmit(uniform(1540.0), rng, scatterer_column(rng))}
    settings = Settings(start=8, hop=24, count=12)
    return transmits, [settings] * 2, [0, 0]


CASES = {
    "uniform": (case_uniform, "uniform 1,540 m/s",
                "cold start in frame 0 and warm start in frame 1 at default settings",
                "average speed of every window of quality above 0 within {} of 1,540 m/s "
                "from window centres of {} samples on, and at least two thirds of the windows "
                "of each frame at quality above 0".format(
                    ", ".join(f"{t * 100:g} %" for _, t in SPEED_BANDS),
                    ", ".join(f"{c}" for c, _ in SPEED_BANDS))),
    "step": (case_step, "uniform 1,540 m/s in frames 0 and 1, 1,480 m/s from frame 2 on",
             f"forgetting with fit memory {STEP_FIT_MEMORY}",
             f"from frame {STEP_SETTLE_FRAME} on, the average speed of windows of quality above 0 differs from "
             f"a cold start on the 1,480 m/s transmit by at most {STEP_SETTLE_WINDOW * 100:g} % of 1,480 m/s, "
             f"with a median of at most {STEP_SETTLE_MEDIAN * 100:g} %, and frame 2 does not meet this"),
    "dead_element": (case_dead_element, f"uniform 1,540 m/s, element {DEAD_ELEMENT} silent",
                     "weight 0 on both pairs of the element (one crosses the neighbor bus) and "
                     "substitution by the mean of the nearest weighted lags",
                     "both pairs weight 0 in every window, speeds as for ``uniform``"),
    "flat_pair": (case_flat_pair, f"uniform 1,540 m/s, element {FLAT_ELEMENT} held at a constant",
                  f"pair {FLAT_ELEMENT - 1} ties at every lag, so its peak sits at the lag limit",
                  f"pair {FLAT_ELEMENT - 1} weight 0 and lag -8 samples in every window, "
                  "speeds as for ``uniform``"),
    "all_zero": (case_all_zero, "an all-zero transmit in frames 0 and 2, uniform 1,540 m/s in frames 1 and 3",
                 f"no weighted lag (fewer than {MIN_WEIGHTED_LAGS}): quality 0, the fit state is kept and "
                 "a cold window stays cold",
                 "frames 0 and 2 all quality 0, frames 1 and 3 equal two frames of the uniform transmit "
                 "run alone from reset"),
    "inversion": (case_inversion, "1,700 m/s to 12 mm, 1,420 m/s below",
                  "negative local-speed radicands",
                  "at least one local speed 0, and quality 0 wherever a speed is 0 or 65,535"),
    "fast_layer": (case_fast_layer, "1,540 m/s with a 6,000 m/s layer from 14 mm to 24 mm",
                   "saturation of a speed above 4,095.9 m/s",
                   "at least one speed 65,535, and quality 0 wherever a speed is 0 or 65,535"),
    "settings_change": (case_settings_change, "uniform 1,540 m/s",
                        "start 8 in frames 0 and 1, start 12 in frame 2 (cold start), lag limit 6, "
                        "operand shift 7 and fit memory 2 in frame 3 (warm start)",
                        "frame 2 equals a cold run of its settings, frame 3 differs from one"),
    "short_count": (case_short_count, "uniform 1,540 m/s",
                    "12 windows at hop 24",
                    "12 results a frame, speeds as for ``uniform``"),
    "sparse": (case_sparse, "uniform 1,540 m/s, elements silenced window by window",
               f"14 windows at hop 48 with 3 to {MIN_WEIGHTED_LAGS - 1} weighted lags in every other window "
               f"and {MIN_WEIGHTED_LAGS} in one, cold and warm, and after a load that keeps the fit state "
               "(fit memory 2) and one that clears it (pitch 310)",
               f"a window with fewer than {MIN_WEIGHTED_LAGS} weighted lags reports quality 0 from the state "
               "stored before it, or from the cold state, and every such window differs from a fit of its lags"),
}


def case_rng(name):
    return np.random.default_rng([SEED, zlib.crc32(name.encode())])


def build_case(name):
    """(transmits, settings per frame, transmit per frame) of a named case."""
    return CASES[name][0](case_rng(name))


# Files

def stream_lines(transmit, stream):
    """Beat n = 4t + k carries elements 4k..4k+3 of the stream at sample time t."""
    local = (transmit[16 * stream:16 * stream + 16].astype(np.int64) & 0xFFFF).astype(np.uint64)
    local = local.reshape(4, 4, SAMPLES)
    beats = np.zeros((SAMPLES, 4), dtype=np.uint64)
    for j in range(4):
        beats |= local[:, j, :].T << np.uint64(16 * j)
    return [f"{int(beat):016x}" for beat in beats.reshape(-1)]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(folder, transmits, settings, order):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "settings.hex"),
                [f"{value:x}" for s in settings for value in s.as_list()])
    write_lines(os.path.join(folder, "frames.hex"), [f"{x:x}" for x in order])
    for x, transmit in transmits.items():
        for stream in range(4):
            write_lines(os.path.join(folder, f"smp_{x}_{stream}.hex"), stream_lines(transmit, stream))
    for f, output in enumerate(run_frames(transmits, settings, order)):
        write_lines(os.path.join(folder, f"res_{f}.hex"), [f"{word:016x}" for word in output.words()])


def readme():
    lines = ["Test cases", "==========", "",
             "The folders listed below and this page are generated by ``tests/gen_cases.py`` and must not be "
             "edited by hand. Run ``python3 tests/gen_cases.py`` from the repository root to write them again. "
             "The file formats and the media are described in *Siberut-SOS reference model*.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - case", "     - medium", "     - tests", "     - checked against"]
    for name, (_, medium, purpose, check) in CASES.items():
        lines += [f"   * - ``{name}``", f"     - {medium}", f"     - {purpose}", f"     - {check}"]
    return "\n".join(lines) + "\n"


def generate(root, names):
    for name in names:
        folder = os.path.join(root, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        write_case(folder, *build_case(name))
    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write(readme())


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"), help="output folder")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    generate(args.out, args.cases or list(CASES))


if __name__ == "__main__":
    main()
