#!/usr/bin/env python3
"""Bit-exact model of Siberut-SOS.

The partition side turns one transmit (64 elements by 1,024 signed 16-bit samples)
into 16 lag records per partition and window. The top side builds each window's
arrival-time profile from the 63 records, runs the recursive least-squares fit in
the 32-bit truncating format of fp32.py and packs the result word. run_frames
carries the fit state of every window from frame to frame as the core does.
"""

import argparse
import os
import signal
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import (ONE, ZERO, fadd, fmul, frecip, fscale, fsqrt, fsub, ftou,  # noqa: E402
                  is_le_zero, is_lt_zero, itof)

ELEMENTS = 64
SAMPLES = 1024
PARTITIONS = 4
PAIRS = 63
MAX_LAG = 8
MAX_WINDOWS = 48

SETTING_NAMES = ("start", "hop", "count", "lag_limit", "pitch", "fit_memory", "shift")


@dataclass(frozen=True)
class Settings:
    start: int = 8
    hop: int = 20
    count: int = 48
    lag_limit: int = 8
    pitch: int = 300
    fit_memory: int = 4
    shift: int = 8

    def as_list(self):
        return [getattr(self, name) for name in SETTING_NAMES]

    def is_legal(self):
        return (1 <= self.count <= MAX_WINDOWS
                and 1 <= self.lag_limit <= MAX_LAG
                and self.start >= self.lag_limit
                and self.start + self.hop * (self.count - 1) + 31 + self.lag_limit <= SAMPLES - 1
                and 1 <= self.pitch <= 1023
                and 0 <= self.fit_memory <= 15
                and 0 <= self.shift <= 15)

    def geometry(self):
        return (self.start, self.hop, self.count, self.pitch)


# Partition

def operands(transmit, shift):
    """8-bit operands of a [64][1024] int16 transmit."""
    samples = np.asarray(transmit, dtype=np.int64)
    return np.clip(samples >> min(shift, 8), -128, 127)


def partition_inputs(ops, part):
    """The 17 operand rows a partition sees: its 16 elements and its eastern neighbor."""
    rows = np.zeros((17, SAMPLES), dtype=np.int64)
    rows[:16] = ops[16 * part:16 * part + 16]
    if part < PARTITIONS - 1:
        rows[16] = ops[16 * part + 16]
    return rows


def correlate(rows, base):
    """C[p][l + 8] for pairs 0..15 and lags -8..8, and E[e] for elements 0..16."""
    depth = np.arange(32)
    lags = np.arange(-MAX_LAG, MAX_LAG + 1)
    reference = rows[:16][:, (base + depth) % SAMPLES]
    shifted = rows[1:17][:, (base + lags[:, None] + depth[None, :]) % SAMPLES]
    corr = np.einsum("pi,pli->pl", reference, shifted)
    energy = np.sum(rows[:, (base + depth) % SAMPLES] ** 2, axis=1)
    return corr, energy


def peak_record(corr_pair, energy_ref, energy_next, lag_limit):
    """(W, lag) of one pair from its 17 correlations."""
    best = -lag_limit
    for lag in range(-lag_limit + 1, lag_limit + 1):
        if corr_pair[lag + MAX_LAG] > corr_pair[best + MAX_LAG]:
            best = lag
    weight = min(int(energy_ref), int(energy_next)) >> 7
    if best in (-lag_limit, lag_limit):
        return 0, 256 * best
    c_minus = int(corr_pair[best - 1 + MAX_LAG])
    c_zero = int(corr_pair[best + MAX_LAG])
    c_plus = int(corr_pair[best + 1 + MAX_LAG])
    num = c_minus - c_plus
    denom = 2 * (2 * c_zero - c_minus - c_plus)
    if denom <= 0:
        return 0, 256 * best
    offset = (abs(num) * 256) // denom
    if num > 0:
        return weight, 256 * best - offset
    if num < 0:
        return weight, 256 * best + offset
    return weight, 256 * best


def window_records(rows, settings, window):
    """The 16 records (W, lag) of one partition for one window."""
    base = settings.start + settings.hop * window
    corr, energy = correlate(rows, base)
    return [peak_record(corr[p], energy[p], energy[p + 1], settings.lag_limit) for p in range(16)]


def record_word(weight, lag):
    return ((weight & 0xFFFF) << 16) | (lag & 0xFFFF)


def frame_records(transmit, settings):
    """records[part][window] = list of 16 (W, lag)."""
    ops = operands(transmit, settings.shift)
    records = []
    for part in range(PARTITIONS):
        rows = partition_inputs(ops, part)
        records.append([window_records(rows, settings, w) for w in range(settings.count)])
    return records


# Top: profile

def window_centre(settings, window):
    return settings.start + settings.hop * window + 16


def profile(records, settings, window):
    """Arrival times t_e (e = 0..63, 1/256 sample) and pair weights W_g (g = 0..62)."""
    pairs = [records[part][window][p] for part in range(PARTITIONS) for p in range(16)][:PAIRS]
    weights = [w for w, _ in pairs]
    lags = [lag for _, lag in pairs]
    weighted = [g for g in range(PAIRS) if weights[g] != 0]

    tau = []
    for g in range(PAIRS):
        if weights[g] != 0:
            tau.append(lags[g])
            continue
        lower = [k for k in weighted if k < g]
        upper = [k for k in weighted if k > g]
        if lower and upper:
            tau.append((lags[lower[-1]] + lags[upper[0]]) >> 1)
        elif lower:
            tau.append(lags[lower[-1]])
        elif upper:
            tau.append(lags[upper[0]])
        else:
            tau.append(0)

    arrival = [0]
    for g in range(PAIRS):
        arrival.append(arrival[-1] + tau[g])
    earliest = min(arrival)
    anchor = 128 * window_centre(settings, window)
    return [a - earliest + anchor for a in arrival], weights


# Top: fit

@dataclass
class FitState:
    a: int
    b: int
    c: int
    p: dict = field(default_factory=dict)

    def copy(self):
        return FitState(self.a, self.b, self.c, dict(self.p))


COVARIANCE_KEYS = ("00", "01", "02", "11", "12", "22")
COLD_SCALE = 51

# A window with fewer weighted lags is not fitted
MIN_WEIGHTED_LAGS = 16
MIN_WEIGHTED_LAGS_RELEASE_1_1 = 3


def cold_state(settings, window):
    r = fmul(itof(40960 * settings.pitch), frecip(itof(24640)))
    a = fmul(r, r)
    tc = itof(128 * window_centre(settings, window))
    c = fmul(tc, tc)
    # P00 and P22 are scaled down so that the first steps keep P positive definite
    # in 24 bits (Siberut-SOS reference model, Cold start of the fit)
    p00 = fscale(fmul(a, a), -COLD_SCALE)
    p11 = fmul(p00, itof(15876))
    p22 = fscale(fmul(c, c), -COLD_SCALE)
    return FitState(a, ZERO, c, {"00": p00, "01": ZERO, "02": ZERO, "11": p11, "12": ZERO, "22": p22})


def widen(state, fit_memory):
    widened = state.copy()
    for key in COVARIANCE_KEYS:
        widened.p[key] = fadd(state.p[key], fscale(state.p[key], -fit_memory))
    return widened


def fit_step(state, u, weight, t, j_sum, s_sum):
    """One recursive least-squares step; returns the new state, J and S."""
    p = state.p
    uf = itof(u)
    u2 = itof(u * u)
    wf = itof(weight)
    tf = itof(t)
    y = fmul(tf, tf)

    v0 = fadd(fadd(fmul(p["00"], u2), fmul(p["01"], uf)), p["02"])
    v1 = fadd(fadd(fmul(p["01"], u2), fmul(p["11"], uf)), p["12"])
    v2 = fadd(fadd(fmul(p["02"], u2), fmul(p["12"], uf)), p["22"])
    s = fadd(fadd(fmul(v0, u2), fmul(v1, uf)), v2)
    d = fadd(ONE, fmul(wf, s))
    r = frecip(d)
    g = fmul(wf, r)
    k = (fmul(v0, g), fmul(v1, g), fmul(v2, g))
    v = (v0, v1, v2)

    h = fadd(fadd(fmul(state.a, u2), fmul(state.b, uf)), state.c)
    err = fsub(y, h)

    new = FitState(fadd(state.a, fmul(k[0], err)),
                   fadd(state.b, fmul(k[1], err)),
                   fadd(state.c, fmul(k[2], err)))
    for key in COVARIANCE_KEYS:
        i, j = int(key[0]), int(key[1])
        new.p[key] = fsub(p[key], fmul(k[i], v[j]))
    j_sum = fadd(j_sum, fmul(g, fmul(err, err)))
    s_sum = fadd(s_sum, wf)
    return new, j_sum, s_sum


@dataclass
class WindowResult:
    avg: int
    local: int
    zero: int
    quality: int
    v: int
    zt: int
    steps: int

    def word(self):
        return (self.quality << 48) | (self.zero << 32) | (self.local << 16) | self.avg


def fit_window(times, weights, start_state):
    """Run the 63 steps from start_state; returns (state, J, S, n)."""
    state = start_state
    j_sum = ZERO
    s_sum = ZERO
    steps = 0
    for e in range(1, 64):
        weight = weights[e - 1]
        if weight == 0:
            continue
        state, j_sum, s_sum = fit_step(state, 2 * e - 63, weight, times[e], j_sum, s_sum)
        steps += 1
    return state, j_sum, s_sum, steps


def window_result(state, j_sum, s_sum, steps, settings, previous, min_lags=MIN_WEIGHTED_LAGS):
    """Speeds, zero-offset time and quality of one window from its final state."""
    a, b, c = state.a, state.b, state.c
    v = fmul(itof(40960 * settings.pitch), frecip(fsqrt(a)))
    z2 = fsub(c, fmul(fmul(b, b), frecip(fscale(a, 2))))
    zt = fsqrt(z2)
    avg, avg_sat = ftou(v)
    zero, zero_sat = ftou(fscale(zt, -4))

    bad = steps < min_lags or is_le_zero(a) or is_le_zero(c) or is_le_zero(z2) or avg_sat or zero_sat
    if previous is None:
        local = avg
    else:
        num = fsub(fmul(fmul(v, v), zt), fmul(fmul(previous.v, previous.v), previous.zt))
        den = fsub(zt, previous.zt)
        if is_le_zero(den) or is_lt_zero(num):
            local = 0
            bad = True
        else:
            local, local_sat = ftou(fsqrt(fmul(num, frecip(den))))
            bad = bad or local_sat

    quality, quality_sat = ftou(fmul(itof(65535), frecip(fadd(ONE, fmul(j_sum, frecip(fmul(s_sum, fscale(c, 8))))))))
    if bad or quality_sat:
        quality = 0
    if is_le_zero(a):
        avg = 65535
    return WindowResult(avg, local, zero, quality, v, zt, steps)


# Frames

@dataclass
class FrameOutput:
    settings: Settings
    records: list
    results: list
    cold: list

    def words(self):
        return [r.word() for r in self.results]


class Core:
    """Fit state of every window and the settings in force, from a core reset on."""

    def __init__(self, min_lags=MIN_WEIGHTED_LAGS):
        self.min_lags = min_lags
        self.settings = Settings()
        self.states = [None] * MAX_WINDOWS

    def reset(self):
        self.__init__(self.min_lags)

    def load(self, settings):
        if not settings.is_legal():
            raise ValueError(f"illegal settings {settings}")
        if settings.geometry() != self.settings.geometry():
            self.states = [None] * MAX_WINDOWS
        self.settings = settings

    def frame(self, transmit, settings):
        self.load(settings)
        records = frame_records(transmit, settings)
        results = []
        cold = []
        previous = None
        for w in range(settings.count):
            stored = self.states[w]
            cold.append(stored is None)
            start = cold_state(settings, w) if stored is None else widen(stored, settings.fit_memory)
            times, weights = profile(records, settings, w)
            state, j_sum, s_sum, steps = fit_window(times, weights, start)
            if steps < self.min_lags:
                state = cold_state(settings, w) if stored is None else stored
            else:
                self.states[w] = state
            result = window_result(state, j_sum, s_sum, steps, settings, previous, self.min_lags)
            results.append(result)
            previous = result
        return FrameOutput(settings, records, results, cold)


def run_frames(transmits, settings_per_frame, transmit_per_frame, min_lags=MIN_WEIGHTED_LAGS):
    """Frames from a core reset; transmits maps a number to a [64][1024] int16 array."""
    core = Core(min_lags)
    return [core.frame(transmits[x], s) for x, s in zip(transmit_per_frame, settings_per_frame)]


# Case folders

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_stream_file(path):
    """[16][1024] int16 samples of one stream; beat 4t + k holds elements 4k..4k+3 at time t."""
    beats = np.array(read_hex(path), dtype=np.uint64)
    if beats.size != 4 * SAMPLES:
        raise ValueError(f"{path}: {beats.size} beats")
    beats = beats.reshape(SAMPLES, 4)
    data = np.zeros((4, 4, SAMPLES), dtype=np.uint16)
    for j in range(4):
        data[:, j, :] = ((beats >> np.uint64(16 * j)) & np.uint64(0xFFFF)).T
    return data.reshape(16, SAMPLES).view(np.int16)


def read_case(folder):
    values = read_hex(os.path.join(folder, "settings.hex"))
    settings = [Settings(*values[i:i + 7]) for i in range(0, len(values), 7)]
    order = read_hex(os.path.join(folder, "frames.hex"))
    transmits = {}
    for x in sorted(set(order)):
        streams = [read_stream_file(os.path.join(folder, f"smp_{x}_{i}.hex")) for i in range(4)]
        transmits[x] = np.concatenate(streams)
    return transmits, settings, order


def main():
    parser = argparse.ArgumentParser(description="Dump records and results of a case folder.")
    parser.add_argument("case", help="case folder (settings.hex, frames.hex, smp_*.hex)")
    parser.add_argument("--records", action="store_true", help="also print every lag record")
    parser.add_argument("--check", action="store_true", help="compare with the res_<f>.hex files")
    parser.add_argument("--min-lags", type=int, default=MIN_WEIGHTED_LAGS,
                        help=f"fewest weighted lags of a fitted window (default {MIN_WEIGHTED_LAGS}, "
                        f"{MIN_WEIGHTED_LAGS_RELEASE_1_1} in release 1.1)")
    args = parser.parse_args()
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    transmits, settings, order = read_case(args.case)
    failures = 0
    for f, output in enumerate(run_frames(transmits, settings, order, args.min_lags)):
        print(f"frame {f} transmit {order[f]} settings {output.settings.as_list()}")
        if args.records:
            for part, windows in enumerate(output.records):
                for w, recs in enumerate(windows):
                    words = " ".join(f"{record_word(*r):08x}" for r in recs)
                    print(f"  rec part {part} window {w:2d} {words}")
        expected = None
        if args.check:
            expected = read_hex(os.path.join(args.case, f"res_{f}.hex"))
        for w, result in enumerate(output.results):
            mark = ""
            if expected is not None and (w >= len(expected) or expected[w] != result.word()):
                mark = " MISMATCH"
                failures += 1
            print(f"  res window {w:2d} {result.word():016x} avg {result.avg / 16:8.2f}"
                  f" local {result.local / 16:8.2f} zero {result.zero / 16:7.2f}"
                  f" quality {result.quality:5d} steps {result.steps:2d}"
                  f"{' cold' if output.cold[w] else ''}{mark}")
        if expected is not None and len(expected) != len(output.results):
            print(f"  expected {len(expected)} results, model gives {len(output.results)} MISMATCH")
            failures += 1
    if args.check:
        print(f"{failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
