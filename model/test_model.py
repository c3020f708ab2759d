#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-test of the Antigua-RSMP reference model
# ============================================================================

import math
import random
import sys
import traceback
from pathlib import Path

import gen_cases
import rsmp_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# ----------------------------------------------------------------------------
# Hand-built stimulus
# ----------------------------------------------------------------------------

def quarter_turn_stream(flags, length=100):
    """Reference at exactly a quarter turn a sample, beats on a ramp."""
    ref = [round(6000 * math.cos(math.pi * n / 2)) for n in range(length)]
    return [model.Sample(int(n in flags), ref[n], 64 * n, -64 * n)
            for n in range(length)]


def linear_words():
    """Set 0 holds a two-tap linear interpolator on taps 3 and 4."""
    words = [0] * 512
    for f in range(64):
        words[256 + f] = (16384 - 256 * f - 128) << 16
    return words


def ramp_pair(index, f):
    return model.pack_pair(64 * index + f + 1, -(64 * index + f))


def summary(events):
    return [(event.sweep, event.flags, event.slot, event.index, event.fraction)
            for event in events]


# ----------------------------------------------------------------------------
# Phase path
# ----------------------------------------------------------------------------

@check
def cordic_against_atan2():
    worst = 0
    for radius in (6000, 8000, 11000, 15000):
        for step in range(4096):
            angle = 2 * math.pi * step / 4096
            i = round(radius * math.cos(angle))
            q = round(radius * math.sin(angle))
            if not -8192 <= i < 8192:
                continue
            exact = math.atan2(q, i) / (2 * math.pi) * 65536
            error = (model.cordic(i, q) - exact + 32768) % 65536 - 32768
            worst = max(worst, abs(error))
    assert worst <= 7, "CORDIC error %.1f LSB" % worst


@check
def cordic_axes():
    assert model.cordic(8000, 0) in (65535, 0, 1)
    assert abs(model.cordic(0, 8000) - 16384) <= 2
    assert abs(model.cordic(-8000, 0) - 32768) <= 2
    assert abs(model.cordic(0, -8000) - 49152) <= 2


@check
def hilbert_full_scale():
    ref = [8191] * 15 + [0] + [-8192] * 15
    i, q = model.hilbert(ref, 15)
    assert (i, q) == (0, 15755), (i, q)
    assert sum(model.HILBERT.values()) == 3939


@check
def hilbert_rounding():
    ref = [2048] + [0] * 30
    assert model.hilbert(ref, 15) == (0, 1)
    assert model.hilbert(ref[::-1], 15) == (0, 0)


@check
def tone_phase_steps():
    for turns in (0.12, 0.2, 0.31, 0.38):
        ref = [round(6000 * math.cos(2 * math.pi * turns * n)) for n in range(160)]
        phases = [model.cordic(*model.hilbert(ref, n)) for n in range(160)]
        steps = [model.wrap(phases[n] - phases[n - 1], 16) for n in range(20, 140)]
        expected = turns * 65536
        assert all(abs(step - expected) <= 8 for step in steps), \
            (turns, min(steps), max(steps))
        assert abs(sum(steps) / len(steps) - expected) <= 1


# ----------------------------------------------------------------------------
# Divider
# ----------------------------------------------------------------------------

@check
def divider_quotient():
    for d in range(1, 200):
        for n in range(d):
            assert model.divide(n, d) == 64 * n // d, (n, d)
    rng = random.Random(7)
    for _ in range(20000):
        d = rng.randint(1, 32767)
        n = rng.randint(0, d - 1)
        assert model.divide(n, d) == 64 * n // d, (n, d)


@check
def divider_limits():
    assert model.divide(0, 0) == 63
    for d in (1, 2, 1000, 32767):
        assert model.divide(d, d) == 63
        assert model.divide(0, d) == 0


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

@check
def kernel_symmetry():
    kernels = gen_cases.default_kernels()
    words = gen_cases.coef_words(kernels)
    for coef_set, phases in enumerate(kernels):
        for f in range(64):
            for j in range(8):
                assert phases[f][j] == phases[63 - f][7 - j], (coef_set, f, j)
            assert model.kernel(words, coef_set, f) == phases[f], (coef_set, f)


@check
def mirror_reads():
    rng = random.Random(3)
    words = gen_cases.coef_words(gen_cases.default_kernels())
    for _ in range(500):
        coef_set = rng.randrange(4)
        f = rng.randrange(64)
        window = [rng.randint(-8192, 8191) for _ in range(8)]
        assert model.interpolate(words, coef_set, f, window) == \
            model.interpolate(words, coef_set, 63 - f, window[::-1])


@check
def unity_gain_sets():
    words = gen_cases.coef_words(gen_cases.default_kernels())
    for coef_set in range(3):
        for f in range(64):
            for level in (5000, -7000):
                y = model.interpolate(words, coef_set, f, [level] * 8)
                assert abs(y - level) <= 2, (coef_set, f, level, y)


@check
def rounding_and_saturation():
    words = linear_words()
    assert model.interpolate(words, 0, 0, [0, 0, 0, 64, 128, 0, 0, 0]) == 65
    assert model.interpolate(words, 0, 0, [0, 0, 0, -64, -128, 0, 0, 0]) == -64

    words = [0] * 512
    words[0] = 0x7FFF7FFF
    words[256] = 0x7FFF7FFF
    assert model.interpolate(words, 0, 0, [8191] * 8) == 32767
    assert model.interpolate(words, 0, 0, [-8192] * 8) == -32768


@check
def tap_window():
    assert list(model.tap_range(8)) == list(range(0, 8))
    assert list(model.tap_range(7)) == list(range(0, 7))
    assert list(model.tap_range(6)) == list(range(1, 7))

    words = [0] * 512
    words[0] = 0x00004000
    assert model.interpolate(words, 0, 0, [100] + [0] * 7, taps=7) == 100
    assert model.interpolate(words, 0, 0, [100] + [0] * 7, taps=6) == 0


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------

@check
def hand_sweep_start_zero():
    # targets at 0, 1.3, 2.6, 3.9 and 5.2 samples after the start
    stream = quarter_turn_stream({10, 40})
    events = model.run(stream, [(0, 21299, 0, 5, 0)], linear_words())
    assert summary(events) == [
        (40, 2, 41, 40, 0),
        (40, 2, 42, 41, 19),
        (40, 2, 43, 42, 38),
        (40, 2, 44, 43, 57),
        (40, 3, 46, 45, 12),
    ], summary(events)
    assert [event.data for event in events] == [
        ramp_pair(40, 0), ramp_pair(41, 19), ramp_pair(42, 38),
        ramp_pair(43, 57), ramp_pair(45, 12)]


@check
def overrun_close_follows():
    stream = quarter_turn_stream({40})
    events = model.run(stream, [(0, 10000, 0, 5, 0)], linear_words())
    assert summary(events) == [(40, 2, 41, 40, 0), (40, 1, 42, None, None)]
    assert events[1].data == 0


@check
def targets_on_exact_phase():
    stream = quarter_turn_stream({40})
    ref = [sample.ref for sample in stream]
    first = model.cordic(*model.hilbert(ref, 40))
    second = model.cordic(*model.hilbert(ref, 41))
    step = model.wrap(second - first, 16)

    events = model.run(stream, [(0, 30000, step, 2, 0)], linear_words())
    assert summary(events)[0] == (40, 2, 41, 40, 63)

    events = model.run(stream, [(0, step, 0, 5, 0)], linear_words())
    assert summary(events) == [(40, 2, 41, 40, 0), (40, 1, 42, None, None)]


@check
def last_point_is_no_overrun():
    stream = quarter_turn_stream({40})
    events = model.run(stream, [(0, 10000, 0, 1, 0)], linear_words())
    assert summary(events) == [(40, 3, 41, 40, 0)]


@check
def early_start_and_new_settings():
    stream = quarter_turn_stream({40, 60})
    schedule = [(0, 21299, 0, 0, 0), (60, 21299, 4915, 2, 0)]
    events = model.run(stream, schedule, linear_words())
    first = [event for event in events if event.sweep == 40]
    assert len(first) == 16 and all(event.flags == 2 for event in first[:-1])
    assert summary(first[-1:]) == [(40, 1, 60, None, None)]
    second = [event for event in events if event.sweep == 60]
    assert summary(second) == [(60, 2, 61, 60, 19), (60, 3, 62, 61, 38)]


@check
def sweep_without_pairs():
    stream = quarter_turn_stream({40, 43, 80})
    events = model.run(stream, [(0, 20000, 100000, 3, 0)], linear_words())
    assert summary(events)[0] == (40, 1, 43, None, None)
    assert [event.sweep for event in events].count(40) == 1


@check
def guard_interval():
    stream = quarter_turn_stream({31})
    assert model.run(stream, [(0, 21299, 0, 5, 0)], linear_words()) == []
    stream = quarter_turn_stream({32})
    events = model.run(stream, [(0, 21299, 0, 5, 0)], linear_words())
    assert events[0].sweep == 32


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

@check
def committed_cases():
    for name in gen_cases.CASE_BUILDERS:
        folder = gen_cases.CASES / name
        assert folder.is_dir(), "missing %s" % folder
        stream, records, words, expect = gen_cases.read_case(folder)
        events = model.run(stream, records, words)
        assert [(event.sweep, event.flags, event.data) for event in events] == expect, name


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=1, file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
