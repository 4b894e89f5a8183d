import itertools
import math

import numpy as np
import pytest

from model import rfc_model as rm

ROTATION_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
VECTORING_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(14))


def catmull_rom(t):
    return ((-t ** 3 + 2 * t * t - t) / 2, (3 * t ** 3 - 5 * t * t + 2) / 2,
            (-3 * t ** 3 + 4 * t * t + t) / 2, (t ** 3 - t * t) / 2)


def round_away(v):
    return int(math.floor(abs(v) + 0.5)) * (1 if v >= 0 else -1)


def fragment(k, taps, phase=0, drift=0):
    return rm.Fragment(k, phase, drift, taps)


def random_taps(seed, amplitude=8000):
    rng = np.random.default_rng(seed)
    return rng.integers(-amplitude, amplitude, (rm.TAPS, rm.ANTENNAS, 2))


# TABLES

def test_atan_table():
    expected = tuple(round(math.atan(2.0 ** -i) * 2 ** 20 / (2 * math.pi)) for i in range(16))
    assert rm.ATAN == expected


def test_coefficients_are_catmull_rom_summing_to_64():
    for p in range(16):
        exact = [64 * h for h in catmull_rom(p / 16)]
        rounded = tuple(round_away(v) for v in exact)
        row = rm.interp_coefficients(p)
        assert sum(row) == 64, p
        if sum(rounded) == 64:
            assert row == rounded, p
            continue

        # rows that rounding leaves off 64 take the nearest set that sums to 64
        error = sum((h - v) ** 2 for h, v in zip(row, exact))
        for change in itertools.product((-1, 0, 1), repeat=4):
            other = [h + d for h, d in zip(rounded, change)]
            if sum(other) == 64:
                assert error <= sum((h - v) ** 2 for h, v in zip(other, exact)), (p, other)


def test_coefficients_mirror():
    for p in range(1, 16):
        assert rm.interp_coefficients(p) == rm.interp_coefficients(16 - p)[::-1], p


def test_coefficient_word():
    assert rm.pack_coefficients(rm.interp_coefficients(0)) == 0x00004000
    assert rm.pack_coefficients(rm.interp_coefficients(3)) == 0xFF0A3BFC


# THREE-POINT FIT

@pytest.mark.parametrize("magnitudes, expected", [
    ((100, 400, 1000), (256, True)),
    ((1000, 400, 100), (-256, True)),
    ((60, 90, 100), (256, True)),
    ((100, 90, 60), (-256, True)),
    ((639, 919, 999), (230, False)),
    ((999, 919, 639), (-230, False)),
    ((500, 500, 500), (0, False)),
    ((300, 100, 300), (0, False)),
    ((0, 0, 0), (0, False)),
    ((100, 200, 150), (42, False)),
])
def test_fit(magnitudes, expected):
    assert rm.fit(*magnitudes) == expected


def test_fit_near_point_nine_tap():
    delta, limit = rm.fit(63900, 91900, 99900)
    assert not limit and abs(delta / 256 - 0.9) < 0.01


# FIRST PATH

def magnitudes_with(values, threshold_tap=0, threshold=100):
    m = [0] * rm.TAPS
    m[threshold_tap] = threshold
    for n, v in values.items():
        m[n] = v
    return m


def test_first_path_fraction_back_from_index():
    m = magnitudes_with({9: 40, 10: 120})
    assert rm.noise_threshold(m, 0, 0, 16) == 1600
    assert rm.first_path(m, 0, 0, 1, 511, 16) == (True, 10, 64)


def test_first_path_crossed_before_search_window():
    m = magnitudes_with({9: 150, 10: 200})
    assert rm.first_path(m, 0, 0, 10, 511, 16) == (True, 10, 0)


def test_first_path_previous_tap_on_threshold():
    m = magnitudes_with({9: 100, 10: 101})
    assert rm.first_path(m, 0, 0, 1, 511, 16) == (True, 10, 255)


def test_first_path_first_testable_tap():
    # the noise window holds at least tap NS, so tap 1 is the earliest tested
    m = [7] * rm.TAPS
    assert rm.first_path(m, 0, 0, 0, 511, 0) == (True, 1, 0)


def test_first_path_empty_search_window():
    m = magnitudes_with({9: 40, 10: 120})
    assert rm.first_path(m, 0, 0, 300, 200, 16) == (False, 0, 0)


def test_first_path_noise_window_past_end():
    m = magnitudes_with({500: 50, 505: 400, 510: 60})
    # sums taps 480 to 511 only, still divided by 64, and tests nothing
    assert rm.noise_threshold(m, 480, 6, 16) == (510 * 16) >> 6
    assert rm.first_path(m, 480, 6, 0, 511, 16) == (False, 0, 0)


def test_first_path_search_inside_noise_window():
    m = magnitudes_with({20: 500, 40: 300}, threshold_tap=10, threshold=100)
    assert rm.noise_threshold(m, 10, 5, 16) == 450
    assert rm.first_path(m, 10, 5, 15, 511, 16) == (False, 0, 0)
    m[42] = 400
    assert rm.first_path(m, 10, 5, 15, 511, 16) == (True, 42, 238)


def test_report_word():
    assert rm.report_word(True, 10, 64) == 0x8040000A
    assert rm.report_word(False, 0, 0) == 0


# ROTATION

def expected_rotation(i, q, theta):
    return (i + 1j * q) * ROTATION_GAIN * np.exp(-2j * np.pi * theta / 65536)


@pytest.mark.parametrize("theta", [0, 16384, 32768, 49152])
def test_rotation_quarter_turns(theta):
    quad, dirs = rm.rotation_directions(theta)
    assert quad == (-theta // 16384) % 4
    for i, q in [(10000, 0), (0, 10000), (-32768, -32768), (32767, -12345), (1, -1)]:
        x, y = rm.rotate(i, q, quad, dirs)
        c = expected_rotation(i, q, theta)
        assert abs(x - c.real) <= 5 and abs(y - c.imag) <= 5, (theta, i, q, x, y, c)


@pytest.mark.parametrize("theta", [1, 2, 7, 50, 300, 65535, 65530, 65236, 8191, 8192, 8193])
def test_rotation_small_and_boundary_angles(theta):
    quad, dirs = rm.rotation_directions(theta)
    rng = np.random.default_rng(theta)
    i = rng.integers(-32768, 32768, 500)
    q = rng.integers(-32768, 32768, 500)
    x, y = rm.rotate(i, q, quad, dirs)
    c = expected_rotation(i, q, theta)
    assert np.abs(x - c.real).max() <= 8 and np.abs(y - c.imag).max() <= 8


def test_rotation_directions_quadrant_boundaries():
    # phi = -theta, and phi = 8192 rounds up to quadrant 1
    assert rm.rotation_directions(0xE000)[0] == 1
    assert rm.rotation_directions(0xE001)[0] == 0
    assert rm.rotation_directions(0x2000)[0] == 0
    assert rm.rotation_directions(0x2001)[0] == 3


def test_rotation_array_matches_scalar():
    rng = np.random.default_rng(3)
    quad, dirs = rm.rotation_directions(40000)
    i = rng.integers(-32768, 32768, 64)
    q = rng.integers(-32768, 32768, 64)
    x, y = rm.rotate(i, q, quad, dirs)
    for n in range(64):
        assert rm.rotate(int(i[n]), int(q[n]), quad, dirs) == (x[n], y[n])


# VECTORING

def magnitude_close(magnitude, x_in, y_in):
    size = math.hypot(x_in, y_in)
    return abs(magnitude - VECTORING_GAIN * size) <= 2 + 1e-6 * size


def test_vectoring_against_numpy():
    rng = np.random.default_rng(11)
    for _ in range(2000):
        x_in, y_in = (int(v) for v in rng.integers(-2 ** 29, 2 ** 29, 2))
        magnitude, angle = rm.vectoring(x_in, y_in)
        assert magnitude_close(magnitude, x_in, y_in)
        expected = (math.atan2(y_in, x_in) / (2 * math.pi) * 65536) % 65536
        assert abs((angle - expected + 32768) % 65536 - 32768) <= 3


@pytest.mark.parametrize("x_in, y_in, angle", [
    (1000000, 0, 0), (0, 1000000, 16384), (-1000000, 0, 32768), (0, -1000000, 49152),
    (1000000, 1000000, 8192), (-2 ** 29, -2 ** 29, 40960),
])
def test_vectoring_axes(x_in, y_in, angle):
    magnitude, measured = rm.vectoring(x_in, y_in)
    assert abs((measured - angle + 32768) % 65536 - 32768) <= 3
    assert magnitude_close(magnitude, x_in, y_in)


def test_vectoring_zero_input():
    # y >= 0 at every step, so the angle of a zero vector is the sum of the table
    assert rm.vectoring(0, 0) == (0, sum(rm.ATAN[:14]) >> 4)


# RUNNING-SUM SCALING

@pytest.mark.parametrize("k, shift", [(1, 2), (2, 3), (3, 4), (4, 4), (5, 5), (128, 9),
                                      (129, 10), (254, 10)])
def test_scale_shift(k, shift):
    assert rm.scale_shift(k) == shift


def test_running_sum_scale_full_scale():
    # k full-scale rotated taps stay below 2^15 at every power of two
    for k in (1, 2, 4, 8, 128):
        assert rm.running_sum_scale(76324 * k, k) == 19081
        assert rm.running_sum_scale(-76324 * k, k) == -19081
    assert rm.running_sum_scale(2 ** 31 - 1, 1) == 32767
    assert rm.running_sum_scale(-2 ** 31, 1) == -32768
    assert rm.running_sum_scale(-2 ** 31, 254) == -32768
    assert rm.running_sum_scale(32768 * 4, 1) == 32767
    assert rm.running_sum_scale(-32769 * 4, 1) == -32768
    assert rm.running_sum_scale(-1, 1) == -1
    acc = np.array([76324 * 3, -76324 * 3, 2 ** 31 - 1])
    assert list(rm.running_sum_scale(acc, 3)) == [14310, -14311, 32767]


# ROUND, OUTPUT SHIFT, ALIGNMENT

@pytest.mark.parametrize("y, r", [(0, 0), (31, 0), (32, 1), (-31, 0), (-32, -1), (96, 2),
                                  (-96, -2), (95, 1), (-95, -1), (64 * 32767, 32767),
                                  (64 * 32767 + 31, 32767), (64 * 32767 + 32, 32767),
                                  (80 * 32768, 32767), (-80 * 32768, -32768),
                                  (-64 * 32768 - 32, -32768)])
def test_round_tap(y, r):
    assert rm.round_tap(y) == r


@pytest.mark.parametrize("v, shift, o", [(1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1),
                                         (40000, 0, 32767), (-40000, 0, -32768),
                                         (2 ** 31 - 1, 16, 32768 - 1), (-2 ** 31, 16, -32768),
                                         (2 ** 31 - 1, 15, 32767), (-2 ** 31, 15, -32768),
                                         (12, 3, 2), (-12, 3, -1), (-13, 3, -2)])
def test_output_shift(v, shift, o):
    assert rm.output_shift(v, shift) == o


@pytest.mark.parametrize("delay, m, p", [(0, 0, 0), (7, 0, 0), (8, 0, 1), (247, 0, 15),
                                         (248, 1, 0), (-1, 0, 0), (-8, 0, 0), (-9, -1, 15),
                                         (32767, 128, 0), (-32768, -128, 0),
                                         (33024, 129, 0), (-33024, -129, 0), (300, 1, 3)])
def test_alignment(delay, m, p):
    assert rm.alignment(delay) == (m, p)


@pytest.mark.parametrize("drift, d0", [(0, 0), (127, 0), (128, 1), (-128, 0), (-129, -1),
                                       (-32768, -128), (32767, 128), (-200, -1), (300, 1)])
def test_integer_lag(drift, d0):
    assert rm.integer_lag(drift) == d0


# LANE AND ESTIMATOR

def test_lane_matches_scalar_kernels():
    rng = np.random.default_rng(21)
    taps = rng.integers(-32768, 32768, (rm.TAPS, 2))
    for delay, theta in [(0, 0), (1000, 12345), (-33024, 60000), (33024, 1), (-77, 32768)]:
        m, p = rm.alignment(delay)
        quad, dirs = rm.rotation_directions(theta)
        lane = rm.lane_pass(taps, m, p, quad, dirs)
        coefs = rm.interp_coefficients(p)
        for n in list(range(0, 6)) + list(range(250, 254)) + list(range(506, 512)):
            window = [taps[t] if 0 <= t < rm.TAPS else (0, 0) for t in range(n + m - 1, n + m + 3)]
            i = rm.round_tap(rm.interpolate_tap([int(w[0]) for w in window], coefs))
            q = rm.round_tap(rm.interpolate_tap([int(w[1]) for w in window], coefs))
            assert rm.rotate(i, q, quad, dirs) == tuple(lane[n]), (delay, n)


def test_lane_whole_tap_shift():
    taps = random_taps(4)[:, 0]
    quad, dirs = rm.rotation_directions(0)
    lane = rm.lane_pass(taps, 3, 0, quad, dirs)
    reference = rm.lane_pass(np.concatenate([taps[3:], np.zeros((3, 2), dtype=np.int64)]),
                             0, 0, quad, dirs)
    assert np.array_equal(lane, reference)


def test_correlation_against_numpy():
    rng = np.random.default_rng(8)
    x = rng.integers(-32768, 32768, (66, 2))
    s = rng.integers(-32768, 32768, (64, 2))
    result = rm.correlate(x, s)
    xc = x[:, 0] + 1j * x[:, 1]
    sc = s[:, 0] + 1j * s[:, 1]
    for index, lag in enumerate((-1, 0, 1)):
        c = np.sum(xc[1 + lag:65 + lag] * np.conj(sc))
        assert result[index] == (int(c.real), int(c.imag))


def test_correlation_full_scale_bound():
    x = np.full((66, 2), -32768)
    s = np.full((64, 2), -32768)
    assert rm.correlate(x, s)[1] == (2 ** 37, 0)
    assert rm.vectoring(2 ** 37 >> 8, 0)[0] < 2 ** 32


def test_estimator_window_reads_zero_outside():
    taps = np.ones((rm.TAPS, 2), dtype=np.int64)
    assert rm.estimator_window(taps, 447, 1)[-1].tolist() == [0, 0]
    assert rm.estimator_window(taps, 447, 0)[-1].tolist() == [1, 1]
    assert not rm.estimator_window(taps, 0, -128).any()
    assert rm.estimator_window(taps, 0, 0)[0].tolist() == [0, 0]
    assert not rm.estimator_window(taps, 447, 128).any()


def test_estimator_finds_shift_and_phase():
    rng = np.random.default_rng(9)
    base = rng.integers(-20000, 20000, (rm.TAPS, 2))
    acc = np.zeros((rm.TAPS, 2), dtype=np.int64)
    quad, dirs = rm.rotation_directions(0)
    acc[:] = rm.lane_pass(base, 0, 0, quad, dirs)
    moved = np.roll(base, 5, axis=0)
    turned = np.stack([-moved[:, 1], moved[:, 0]], axis=1)
    estimate = rm.drift_estimate(turned, acc, 1, 100, 5 * 256 + 20)
    assert estimate["d0"] == 5 and abs(estimate["delta"]) < 16 and not estimate["limit"]
    assert abs((estimate["angle"] - 16384 + 32768) % 65536 - 32768) <= 4


# REGISTERS

def test_register_write_rules():
    registers = rm.Registers()
    assert registers.read(rm.ID) == 0x52460104
    assert registers.read(rm.LANE_MASK) == 0xF and registers.read(rm.FRAG_COUNT) == 1
    registers.write(rm.ID, 0)
    assert registers.read(rm.ID) == 0x52460104
    registers.write(rm.LANE_MASK, 0x2)
    registers.write(rm.FRAG_COUNT, 0)
    registers.write(rm.EST_WINDOW, 500)
    registers.write(rm.OUT_SHIFT, 31)
    registers.write(rm.NOISE_WINDOW, 0x000F01FF)
    registers.write(rm.SEARCH_WINDOW, 0xFFFFFFFF)
    registers.write(rm.FP_FACTOR, 0xFFFFFFFF)
    assert registers.read(rm.LANE_MASK) == 0x3
    assert registers.read(rm.FRAG_COUNT) == 1
    assert registers.read(rm.EST_WINDOW) == 447
    assert registers.read(rm.OUT_SHIFT) == 16
    assert registers.read(rm.NOISE_WINDOW) == 0x000801FF
    assert registers.read(rm.SEARCH_WINDOW) == 0x01FF01FF
    assert registers.read(rm.FP_FACTOR) == 0xFFF
    assert registers.read(0x3F) == 0


# SESSIONS

def session(count, fragments):
    return rm.run_session([(rm.FRAG_COUNT, count), (rm.OUT_SHIFT, 3)], fragments)


def test_single_fragment_session():
    taps = random_taps(1)
    outputs, block = session(1, [fragment(0, taps, phase=1000, drift=300)])
    assert len(outputs) == 1 and block.status_word() == 0
    assert block.last_magnitude == 0 and block.last_residual == 0
    quad, dirs = rm.rotation_directions(1000)
    m, p = rm.alignment(300)
    lane = rm.lane_pass(taps[:, 2], m, p, quad, dirs)
    assert np.array_equal(outputs[0]["cir"][:, 2], rm.output_shift(lane, 3))


def test_masked_antennas_read_zero():
    taps = random_taps(2)
    writes = [(rm.FRAG_COUNT, 2), (rm.LANE_MASK, 0x4)]
    outputs, block = rm.run_session(writes, [fragment(0, taps), fragment(1, taps)])
    cir = outputs[0]["cir"]
    assert block.config["mask"] == 0x5
    assert not cir[:, 1].any() and not cir[:, 3].any() and cir[:, 0].any() and cir[:, 2].any()


def test_repeated_fragment_invalidates_session():
    taps = random_taps(3)
    stream = [fragment(k, taps) for k in (0, 1, 2, 2, 3)]
    outputs, block = session(4, stream)
    assert outputs == [] and block.status_word() == rm.STATUS_ORDER


def test_new_fragment_zero_restarts_session():
    first = random_taps(5)
    second = random_taps(6)
    abandoned = [fragment(k, first, phase=100 * k) for k in range(3)]
    complete = [fragment(k, second, phase=7 * k, drift=20 * k) for k in range(4)]
    outputs, block = session(4, abandoned + complete)
    alone, _ = session(4, complete)
    assert len(outputs) == 1 and block.status_word() == 0
    assert np.array_equal(outputs[0]["cir"], alone[0]["cir"])


def test_fragment_beyond_count_and_without_session():
    taps = random_taps(7)
    outputs, block = session(2, [fragment(1, taps), fragment(0, taps), fragment(1, taps),
                                 fragment(2, taps)])
    assert len(outputs) == 1 and block.status_word() == rm.STATUS_ORDER


def test_threshold_selects_header():
    taps = random_taps(8)
    stream = [fragment(0, taps), fragment(1, taps, phase=5000, drift=-700)]
    _, block = session(2, stream)
    estimate = block.debug[1]
    assert estimate["applied"] and estimate["theta"] == estimate["angle"]
    writes = [(rm.FRAG_COUNT, 2), (rm.EST_THRESHOLD, estimate["magnitudes"][1] + 1)]
    _, block = rm.run_session(writes, stream)
    assert not block.debug[1]["applied"]
    assert (block.debug[1]["theta"], block.debug[1]["delay"]) == (5000, -700)
    assert block.last_magnitude == estimate["magnitudes"][1]
