"""Tests of the reference model and of the committed cases."""

import filecmp
import functools
import os
import random
import sys
from fractions import Fraction

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import fp32  # noqa: E402
import gen_cases  # noqa: E402
import sos_model  # noqa: E402
import sparse_quality  # noqa: E402

CASES = os.path.join(HERE, "cases")
SATURATED = (0, 65535)


# Exact reference for the number format

def word_value(word):
    biased = (word >> 23) & 0xFF
    if biased == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (word & 0x7FFFFF), 1 << 23) * Fraction(2) ** (biased - 127)
    return -value if word >> 31 else value


def truncated_word(value):
    """The word of an exact rational: truncate to 24 bits, flush below 2^-126, saturate at 2^129."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    if exponent < -126:
        return 0
    if exponent > 128:
        return (sign << 31) | 0x7FFFFFFF
    significand = int(magnitude * Fraction(2) ** (23 - exponent))
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def ulp(word):
    return Fraction(2) ** (((word >> 23) & 0xFF) - 150)


EDGE_WORDS = [0x00000000, 0x00800000, 0x00FFFFFF, 0x3F800000, 0x3FFFFFFF, 0x7F7FFFFF, 0x7F800000,
              0x7FFFFFFF, 0x80800000, 0xBF800000, 0xFFFFFFFF, 0x4B800000, 0x33800000, 0x0C800000]


def random_words(count, seed, exponents=(1, 255)):
    rng = random.Random(seed)
    words = list(EDGE_WORDS)
    for _ in range(count):
        biased = rng.randint(*exponents)
        words.append((rng.getrandbits(1) << 31) | (biased << 23) | rng.getrandbits(23))
    return words


def test_add_sub_mul_against_exact():
    rng = random.Random(1)
    xs = random_words(1500, 2)
    near = random_words(1500, 3, exponents=(100, 160))
    pairs = [(rng.choice(xs), rng.choice(xs)) for _ in range(1500)]
    pairs += [(rng.choice(near), rng.choice(near)) for _ in range(1500)]
    pairs += [(x, x ^ 0x80000000) for x in near[:50]] + [(x, x) for x in EDGE_WORDS]
    for x, y in pairs:
        assert fp32.fadd(x, y) == truncated_word(word_value(x) + word_value(y)), (hex(x), hex(y))
        assert fp32.fsub(x, y) == truncated_word(word_value(x) - word_value(y)), (hex(x), hex(y))
        assert fp32.fmul(x, y) == truncated_word(word_value(x) * word_value(y)), (hex(x), hex(y))


def test_recip_sqrt_bracket_exact_result():
    for x in random_words(3000, 4):
        value = word_value(x)
        r = fp32.frecip(x)
        if value == 0:
            assert r == fp32.MAX_POS
        else:
            assert r == truncated_word(1 / value), hex(x)
        s = fp32.fsqrt(x)
        if value <= 0:
            assert s == 0
            continue
        root = word_value(s)
        assert s >> 31 == 0
        assert root * root <= value < (root + ulp(s)) ** 2, hex(x)


def test_scale_itof_ftou():
    rng = random.Random(5)
    for x in random_words(2000, 6):
        k = rng.randint(-300, 300)
        assert fp32.fscale(x, k) == truncated_word(word_value(x) * Fraction(2) ** k), (hex(x), k)
        value = word_value(x)
        whole = int(value)
        assert fp32.ftou(x) == (min(max(whole, 0), 65535), not 0 <= whole <= 65535), hex(x)
    for _ in range(2000):
        n = rng.randint(-(1 << 40), 1 << 40) >> rng.randint(0, 40)
        assert fp32.itof(n) == truncated_word(Fraction(n)), n
    assert fp32.ftou(fp32.fscale(fp32.ONE, -1) | 0x80000000) == (0, False)
    assert fp32.ftou(fp32.itof(65536)) == (65535, True)


def test_zero_is_canonical():
    for x in random_words(500, 7):
        for result in (fp32.fsub(x, x), fp32.fmul(x, 0), fp32.fscale(x, -400)):
            assert result == 0


# Runs of the committed cases

@functools.lru_cache(maxsize=None)
def case_run(name):
    transmits, settings, order = sos_model.read_case(os.path.join(CASES, name))
    return transmits, settings, order, sos_model.run_frames(transmits, settings, order)


def tolerance(settings, window):
    bands = [t for centre, t in gen_cases.SPEED_BANDS if sos_model.window_centre(settings, window) >= centre]
    return bands[-1] if bands else None


def check_speeds(output, speed):
    valid = 0
    for w, result in enumerate(output.results):
        if result.quality == 0:
            continue
        valid += 1
        allowed = tolerance(output.settings, w)
        if allowed is not None:
            assert abs(result.avg / 16 - speed) <= allowed * speed, (w, result.avg / 16)
    assert valid * 3 >= 2 * len(output.results), f"only {valid} windows of quality above 0"


def check_saturation_flags(output):
    for w, result in enumerate(output.results):
        if result.avg in SATURATED or result.local in SATURATED:
            assert result.quality == 0, w


def test_uniform_speed_in_every_window():
    for output in case_run("uniform")[3]:
        check_speeds(output, 1540.0)


def test_step_settles():
    transmits, settings, order, outputs = case_run("step")
    reference = sos_model.Core().frame(transmits[order[-1]], settings[-1]).results

    def deviations(frame):
        return sorted(abs(r.avg - q.avg) / (1480.0 * 16)
                      for r, q in zip(outputs[frame].results, reference) if r.quality and q.quality)

    def settled(frame):
        spread = deviations(frame)
        return spread[-1] <= gen_cases.STEP_SETTLE_WINDOW and spread[len(spread) // 2] <= gen_cases.STEP_SETTLE_MEDIAN

    assert not settled(2)
    for frame in range(gen_cases.STEP_SETTLE_FRAME, len(outputs)):
        assert settled(frame), (frame, deviations(frame)[-1])


def test_dead_element_substituted():
    outputs = case_run("dead_element")[3]
    dead = gen_cases.DEAD_ELEMENT
    for output in outputs:
        for w in range(output.settings.count):
            assert output.records[dead // 16][w][dead % 16][0] == 0
            assert output.records[(dead - 1) // 16][w][(dead - 1) % 16][0] == 0
        check_speeds(output, 1540.0)


def test_flat_pair_at_lag_limit():
    outputs = case_run("flat_pair")[3]
    pair = gen_cases.FLAT_ELEMENT - 1
    for output in outputs:
        for w in range(output.settings.count):
            assert output.records[pair // 16][w][pair % 16] == (0, -256 * output.settings.lag_limit)
        check_speeds(output, 1540.0)


def test_all_zero_keeps_state():
    transmits, settings, order, outputs = case_run("all_zero")
    alone = sos_model.run_frames(transmits, settings[:2], [order[1], order[3]])
    for frame in (0, 2):
        assert all(r.quality == 0 and r.steps == 0 for r in outputs[frame].results)
    assert all(r.avg == 24640 for r in outputs[0].results)
    assert outputs[1].words() == alone[0].words()
    speeds = [(word & 0xFFFFFFFFFFFF) for word in outputs[1].words()]
    assert [(word & 0xFFFFFFFFFFFF) for word in outputs[2].words()] == speeds
    assert outputs[3].words() == alone[1].words()


def sparse_fit(count, min_lags):
    """Result of cold window 0 on clean 1,500 m/s arrival times with count pairs weighted."""
    settings = sos_model.Settings()
    times = [int(t) for t in sparse_quality.clean_times(settings, 0)]
    weights = [0] * sos_model.PAIRS
    for g in range(0, 4 * count, 4):
        weights[g] = 1000
    state, j_sum, s_sum, steps = sos_model.fit_window(times, weights, sos_model.cold_state(settings, 0))
    assert steps == count
    return sos_model.window_result(state, j_sum, s_sum, steps, settings, None, min_lags)


def test_fit_needs_sixteen_weighted_lags():
    assert sos_model.MIN_WEIGHTED_LAGS == 16
    assert sparse_fit(15, sos_model.MIN_WEIGHTED_LAGS).quality == 0
    assert sparse_fit(16, sos_model.MIN_WEIGHTED_LAGS).quality > 0
    assert sparse_fit(15, sos_model.MIN_WEIGHTED_LAGS_RELEASE_1_1).quality > 0


def test_sparse_windows_keep_state():
    transmits, settings, order, outputs = case_run("sparse")
    core = sos_model.Core()
    starts = set()
    for f, x in enumerate(order):
        before = [None if state is None else state.copy() for state in core.states]
        output = core.frame(transmits[x], settings[f])
        assert output.words() == outputs[f].words()
        for w, count in enumerate(gen_cases.SPARSE_WEIGHTED[x]):
            result = output.results[w]
            if count == sos_model.PAIRS:
                continue
            assert result.steps == count, (f, w)
            if count >= sos_model.MIN_WEIGHTED_LAGS:
                assert core.states[w] is not None and core.states[w] != before[w], (f, w)
                continue
            assert result.quality == 0, (f, w)
            starts.add(output.cold[w])
            if output.cold[w]:
                assert core.states[w] is None, (f, w)
                kept = sos_model.window_result(sos_model.cold_state(settings[f], w), 0, 0, 0, settings[f], None)
            else:
                assert core.states[w] == before[w], (f, w)
                kept = outputs[f - 1].results[w]
            assert (result.avg, result.zero) == (kept.avg, kept.zero), (f, w)
    assert starts == {True, False}


def test_sparse_windows_fitted_in_release_1_1():
    transmits, settings, order, outputs = case_run("sparse")
    before = sos_model.run_frames(transmits, settings, order, sos_model.MIN_WEIGHTED_LAGS_RELEASE_1_1)
    for f, x in enumerate(order):
        for w, count in enumerate(gen_cases.SPARSE_WEIGHTED[x]):
            if count < sos_model.MIN_WEIGHTED_LAGS:
                assert before[f].results[w].word() != outputs[f].results[w].word(), (f, w)


def test_inversion_saturates():
    outputs = case_run("inversion")[3]
    assert any(r.local == 0 for r in outputs[0].results[1:])
    for output in outputs:
        check_saturation_flags(output)


def test_fast_layer_saturates():
    outputs = case_run("fast_layer")[3]
    assert any(65535 in (r.avg, r.local) for r in outputs[0].results)
    for output in outputs:
        check_saturation_flags(output)


def test_settings_change_cold_starts():
    transmits, settings, order, outputs = case_run("settings_change")
    assert settings[2].start != settings[1].start
    assert settings[3].geometry() == settings[2].geometry()
    cold = [sos_model.Core().frame(transmits[order[f]], settings[f]).words() for f in (2, 3)]
    assert outputs[2].words() == cold[0]
    assert outputs[3].words() != cold[1]


def test_short_count():
    transmits, settings, order, outputs = case_run("short_count")
    for f, output in enumerate(outputs):
        assert settings[f].count == 12 and settings[f].hop == 24
        assert len(output.results) == 12
        assert len(sos_model.read_hex(os.path.join(CASES, "short_count", f"res_{f}.hex"))) == 12
        check_speeds(output, 1540.0)


# Committed files

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_results_match_model(name):
    outputs = case_run(name)[3]
    for f, output in enumerate(outputs):
        assert sos_model.read_hex(os.path.join(CASES, name, f"res_{f}.hex")) == output.words()


def test_cases_match_generator(tmp_path):
    gen_cases.generate(str(tmp_path), list(gen_cases.CASES))
    assert filecmp.cmp(os.path.join(CASES, "README.rst"), tmp_path / "README.rst", shallow=False)
    for name in gen_cases.CASES:
        left = os.path.join(CASES, name)
        right = tmp_path / name
        files = sorted(os.listdir(right))
        assert sorted(os.listdir(left)) == files, name
        _, mismatch, errors = filecmp.cmpfiles(left, right, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
