import math
import random
from fractions import Fraction

import pytest

from rls_model import arith
from bounds import stage_gain_sum
from reference import gain

M = arith.MICRO_ROTATIONS


def test_package_value_is_read(tmp_path):
    assert arith.package_micro_rotations() == M
    assert 15 <= M <= 18
    broken = tmp_path / "pkg.sv"
    broken.write_text("package p; localparam int STAGES = 16; endpackage\n")
    with pytest.raises(ValueError):
        arith.package_micro_rotations(broken)


def test_shifts_are_arithmetic():
    assert arith.shift(-5, 1) == -3
    assert arith.shift(5, 1) == 2
    assert arith.shift(-1, 17) == -1


def test_correction_rounds_half_up():
    monitor = arith.OverflowMonitor()
    assert arith.correct(32768, monitor) == 12084
    assert arith.correct(-32768, monitor) == -12083
    for value in range(-131072, 131072, 37):
        expected = math.floor(Fraction(value * arith.GAIN_CORRECTION, 1 << 16) + Fraction(1, 2))
        assert arith.correct(value, monitor) == expected
    assert not monitor


def test_gain_truncates():
    monitor = arith.OverflowMonitor()
    for value in (-79000, -3, -1, 0, 1, 3, 79000):
        assert arith.gain_k(value, monitor) == math.floor(Fraction(value * arith.GAIN_K, 1 << 16))
    assert not monitor


def test_scaling_follows_square_root_of_lambda():
    monitor = arith.OverflowMonitor()
    rng = random.Random(4)
    for k in range(4, 11):
        exact = math.sqrt(1 - 2.0 ** -k)
        series = 1 - 2.0 ** -(k + 1) - 2.0 ** -(2 * k + 3)
        assert abs(series - exact) < 2.0 ** -(3 * k + 3)
        for _ in range(200):
            value = rng.randint(-48000, 48000)
            assert abs(arith.scale_stored(value, k, monitor) - value * exact) <= 2 + abs(value) * 2.0 ** -(3 * k + 3)
    assert arith.scale_stored(12345, 0, monitor) == 12345
    assert not monitor


def test_vectoring_against_float():
    monitor = arith.OverflowMonitor()
    rng = random.Random(5)
    k_m = gain(M)
    residual = math.atan(2.0 ** -(M - 1))
    truncation = math.sqrt(2) * stage_gain_sum(M)
    for _ in range(2000):
        x = rng.randint(0, 40000)
        y = rng.randint(-40000, 40000)
        magnitude = math.hypot(x, y)
        final_x, final_y, directions = arith.vector(x, y, M, monitor)
        realized = sum((1 if negative else -1) * math.atan(2.0 ** -stage)
                       for stage, negative in enumerate(directions))
        assert abs(final_x - k_m * magnitude) <= truncation + 1
        if magnitude > 100:
            assert abs(realized + math.atan2(y, x)) <= residual + (truncation + 1) / magnitude
    assert not monitor


def test_rotation_against_float():
    monitor = arith.OverflowMonitor()
    rng = random.Random(6)
    k_m = gain(M)
    truncation = math.sqrt(2) * stage_gain_sum(M)
    for _ in range(2000):
        directions = [rng.random() < 0.5 for _ in range(M)]
        realized = sum((1 if negative else -1) * math.atan(2.0 ** -stage)
                       for stage, negative in enumerate(directions))
        x = rng.randint(-40000, 40000)
        y = rng.randint(-40000, 40000)
        out_x, out_y = arith.rotate(x, y, directions, monitor)
        exact = complex(x, y) * complex(math.cos(realized), math.sin(realized)) * k_m
        assert abs(complex(out_x, out_y) - exact) <= truncation
    assert not monitor


def test_overflow_is_recorded():
    monitor = arith.OverflowMonitor()
    assert arith.fold(-131072, 5, True, monitor) == (-131072, -5)
    assert monitor.events[0][1] == 131072
    monitor.clear()
    arith.vector(131071, 131071, M, monitor)
    assert monitor
