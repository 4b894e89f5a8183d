#!/usr/bin/env python3
"""Write the drift estimator's unit vectors from the reference model's kernels.

Run from the repository root. Writes est_vectors.hex for rfc_drift_est_tb.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.getcwd())

from model.rfc_model import (  # noqa: E402
    TAPS,
    WINDOW_TAPS,
    correlate,
    drift_estimate,
    estimator_window,
    fit,
    integer_lag,
    running_sum_scale,
    scale_shift,
    vectoring,
)

MAGIC = 0x45535431
END = 0x45535445
X_TAPS = WINDOW_TAPS + 2
RECORD = 1 + X_TAPS + 2 * WINDOW_TAPS + 5
LONGEST_GAP = 11


def fragment_for_shift(shift):
    """The smallest fragment number k whose running-sum shift is the given one."""
    return 1 if shift == 2 else (1 << (shift - 3)) + 1


def expected(x_window, acc_window, k):
    """Angle, M(-1), M(0), M(+1), delta and limit, from the kernels."""
    s = running_sum_scale(np.asarray(acc_window, dtype=np.int64), k)
    lags = correlate(x_window, s)
    magnitudes = []
    angles = []
    for re, im in lags:
        magnitude, angle = vectoring(re >> 8, im >> 8)
        magnitudes.append(magnitude)
        angles.append(angle)
    delta, limit = fit(*magnitudes)
    return {
        "correlation": lags,
        "scaled": s,
        "angle": angles[1],
        "magnitudes": magnitudes,
        "delta": delta,
        "limit": limit,
    }


def word(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.cases = []
        self.shifts = set()
        self.saturated = 0
        self.flipped = 0
        self.limits = {"zero": 0, "limit": 0, "den": 0, "divided": 0}
        self.quotients = set()
        self.largest = 0

    def add(self, x_window, acc_window, k, gap=None):
        x_window = np.asarray(x_window, dtype=np.int64)
        acc_window = np.asarray(acc_window, dtype=np.int64)
        assert x_window.shape == (X_TAPS, 2) and acc_window.shape == (WINDOW_TAPS, 2)
        assert np.all((x_window >= -32768) & (x_window < 32768))
        assert np.all((acc_window >= -(1 << 31)) & (acc_window < (1 << 31)))
        result = expected(x_window, acc_window, k)
        if gap is None:
            gap = int(self.rng.integers(1, LONGEST_GAP + 1))
        self.cases.append({
            "x": x_window,
            "acc": acc_window,
            "shift": scale_shift(k),
            "gap": gap,
            "idle": int(self.rng.integers(0, 6)),
            "result": result,
        })

        # coverage
        self.shifts.add(scale_shift(k))
        shifted = acc_window >> scale_shift(k)
        self.saturated += int(np.count_nonzero((shifted > 32767) | (shifted < -32768)))
        self.flipped += sum(1 for re, _ in result["correlation"] if (re >> 8) < 0)
        self.largest = max(self.largest, max(max(abs(re), abs(im)) for re, im in result["correlation"]))
        m_minus, m_zero, m_plus = result["magnitudes"]
        num = m_plus - m_minus
        den = 2 * (2 * m_zero - m_minus - m_plus)
        if num == 0:
            self.limits["zero"] += 1
        elif den <= 0:
            self.limits["den"] += 1
        elif result["limit"]:
            self.limits["limit"] += 1
        else:
            self.limits["divided"] += 1
            self.quotients.add(abs(result["delta"]))

    def add_window(self, taps, acc, k, window, drift, gap=None):
        """A case cut from whole fragments, checked against drift_estimate."""
        d0 = integer_lag(drift)
        x_window = estimator_window(taps, window, d0)
        acc_window = np.asarray(acc, dtype=np.int64)[window:window + WINDOW_TAPS]
        self.add(x_window, acc_window, k, gap)
        whole = drift_estimate(taps, acc, k, window, drift)
        result = self.cases[-1]["result"]
        if (whole["angle"], whole["magnitudes"], whole["delta"], whole["limit"]) != \
                (result["angle"], result["magnitudes"], result["delta"], result["limit"]):
            raise SystemExit(f"window W={window} Dp={drift} disagrees with drift_estimate")

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        path = os.path.join(directory, "est_vectors.hex")
        with open(path, "w") as f:
            f.write(f"{MAGIC:08x}\n{len(self.cases):08x}\n")
            for case in self.cases:
                result = case["result"]
                m_minus, m_zero, m_plus = result["magnitudes"]
                f.write(f"{(case['idle'] << 16) | (case['gap'] << 8) | case['shift']:08x}\n")
                for i, q in case["x"]:
                    f.write(f"{word(i, q):08x}\n")
                for i, q in case["acc"]:
                    f.write(f"{int(i) & 0xFFFFFFFF:08x}\n{int(q) & 0xFFFFFFFF:08x}\n")
                status = (int(result["limit"]) << 31) | (result["delta"] & 0x3FF)
                f.write(f"{result['angle']:08x}\n{m_zero:08x}\n{status:08x}\n")
                f.write(f"{m_minus:08x}\n{m_plus:08x}\n")
            f.write(f"{END:08x}\n")
        return path


# CASE BUILDERS

def acc_for(scaled, shift):
    """Running-sum taps that scale back to the given s' exactly."""
    return np.asarray(scaled, dtype=np.int64) << shift


def pulse(positions, centre, width):
    return np.exp(-0.5 * ((positions - centre) / width) ** 2)


def pulse_window(rng, offset, shift, width=1.2, noise=0.0):
    """x and running-sum windows of one pulse, the x pulse offset taps later than lag 0."""
    n = np.arange(WINDOW_TAPS)
    centre = float(rng.uniform(12, 52))
    x_phase = float(rng.uniform(0, 2 * np.pi))
    s_phase = float(rng.uniform(0, 2 * np.pi))
    x_amp = float(rng.uniform(8000, 32000))
    s_amp = float(rng.uniform(8000, 32000))

    # x tap j of the stream is x[W+d0-1+j], so lag 0 of s tap j is x tap j+1
    t = np.arange(X_TAPS) - 1
    x_shape = pulse(t, centre + offset, width) + noise * rng.standard_normal(X_TAPS)
    s_shape = pulse(n, centre, width) + noise * rng.standard_normal(WINDOW_TAPS)
    x = np.stack([x_amp * x_shape * np.cos(x_phase), x_amp * x_shape * np.sin(x_phase)], axis=1)
    s = np.stack([s_amp * s_shape * np.cos(s_phase), s_amp * s_shape * np.sin(s_phase)], axis=1)
    x = np.clip(np.round(x), -32768, 32767).astype(np.int64)
    s = np.clip(np.round(s), -32768, 32767).astype(np.int64)
    low_bits = rng.integers(0, 1 << shift, size=s.shape)
    return x, acc_for(s, shift) + low_bits


def impulse_window(values, scaled=32767, position=30):
    """s' is one real tap at position j, so C(l) = x[j+1+l] s' and M follows the x values."""
    x = np.zeros((X_TAPS, 2), dtype=np.int64)
    acc = np.zeros((WINDOW_TAPS, 2), dtype=np.int64)
    acc[position, 0] = scaled
    for lag, value in zip((-1, 0, 1), values):
        x[position + 1 + lag, 0] = value
    return x, acc


def find_boundary(left, middle, extra):
    """x values (left, middle, right) with |num| = den + extra exactly, for an s' impulse of 256.

    With s' = 256 the lag inputs are X = x and Y = 0, so M(x) is vectoring(x, 0).
    """
    def magnitude(value):
        return vectoring(value, 0)[0]

    m_minus = magnitude(left)
    for m in range(middle, middle + 400):
        m_zero = magnitude(m)
        # num - den = 3 M(+1) + M(-1) - 4 M(0) rises with the right value
        right = max(left + 1, (4 * m - left) // 3 - 20)
        while right < 32767:
            m_plus = magnitude(right)
            surplus = 3 * m_plus + m_minus - 4 * m_zero
            if surplus == extra:
                return left, m, right
            if surplus > extra:
                break
            right += 1
    raise SystemExit(f"no boundary case near {left}, {middle}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/est")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    writer = Writer(rng)

    # random fragments and running sums over random windows
    for _ in range(24):
        taps = rng.integers(-32768, 32768, size=(TAPS, 2))
        k = int(rng.integers(1, 255))
        acc = rng.integers(-(1 << (15 + scale_shift(k))), 1 << (15 + scale_shift(k)), size=(TAPS, 2))
        window = int(rng.integers(0, 448))
        drift = int(rng.integers(-32768, 32768))
        writer.add_window(taps, acc, k, window, drift)

    # windows at both ends of the fragment, reading zeros outside it
    for window in (0, 447):
        for drift in (-32768, -32767, -384, -129, 0, 127, 384, 32767):
            taps = rng.integers(-32768, 32768, size=(TAPS, 2))
            acc = rng.integers(-(1 << 17), 1 << 17, size=(TAPS, 2))
            writer.add_window(taps, acc, 1, window, drift)

    # correlated pulses with the peak between and beyond the neighbour lags
    for offset in (-1.2, -1.0, -0.8, -0.5, -0.3, -0.1, 0.0, 0.1, 0.3, 0.5, 0.8, 1.0, 1.2):
        for width in (0.9, 1.5):
            shift = int(rng.integers(2, 11))
            x, acc = pulse_window(rng, offset, shift, width)
            writer.add(x, acc, fragment_for_shift(shift))
    for _ in range(30):
        shift = int(rng.integers(2, 11))
        x, acc = pulse_window(rng, float(rng.uniform(-1.5, 1.5)), shift, float(rng.uniform(0.8, 2.5)), 0.05)
        writer.add(x, acc, fragment_for_shift(shift))

    # full-scale taps: Re C(0) reaches 2^37, and the lags at their extremes
    low = np.full((X_TAPS, 2), -32768, dtype=np.int64)
    high = np.full((X_TAPS, 2), 32767, dtype=np.int64)
    s_low = acc_for(np.full((WINDOW_TAPS, 2), -32768), 2)
    s_high = acc_for(np.full((WINDOW_TAPS, 2), 32767), 2)
    crossed = np.tile([[32767, -32768]], (X_TAPS, 1))
    s_crossed = acc_for(np.tile([[-32768, -32768]], (WINDOW_TAPS, 1)), 2)
    alternate = np.tile([[-32768, -32768], [32767, 32767]], (X_TAPS // 2, 1))
    for x, acc in ((low, s_low), (high, s_high), (low, s_high), (high, s_low),
                   (crossed, s_crossed), (alternate, s_low), (alternate, s_high)):
        writer.add(x, acc, 1)
    writer.add(low, np.full((WINDOW_TAPS, 2), -(1 << 31)), 1)
    writer.add(high, np.full((WINDOW_TAPS, 2), (1 << 31) - 1), 1)
    for _ in range(4):
        x = rng.choice([-32768, 32767], size=(X_TAPS, 2))
        acc = acc_for(rng.choice([-32768, 32767], size=(WINDOW_TAPS, 2)), 2)
        writer.add(x, acc, 1)

    # three-point fit: peaks past a neighbour, num = 0, den <= 0, flat
    for values in ((3000, 12000, 30000), (30000, 12000, 3000), (18000, 27000, 30000), (30000, 27000, 18000),
                   (5000, 20000, 5000), (20000, 2000, 20000), (20000, 2000, 18000), (18000, 2000, 20000),
                   (15000, 15000, 15000), (15000, 15000, 15001), (15001, 15000, 15000),
                   (10000, 20000, 10001), (10001, 20000, 10000), (0, 0, 0), (0, 20000, 0),
                   (0, 0, 20000), (20000, 0, 0)):
        x, acc = impulse_window(values)
        writer.add(x, acc, 1)
    flat = np.tile([[12345, -23456]], (X_TAPS, 1))
    writer.add(flat, acc_for(np.tile([[30000, 7000]], (WINDOW_TAPS, 1)), 3), 2)

    # |num| at den - 1, den and den + 1, both signs
    for extra in (-1, 0, 1):
        left, middle, right = find_boundary(4000, 16000, extra)
        for values in ((left, middle, right), (right, middle, left)):
            x, acc = impulse_window(values, scaled=256)
            writer.add(x, acc, 1)

    # magnitudes near a threshold, where C >>> 8 is a few counts
    for scaled in (1, 2, 3, 5, 17, 255, 256, 257, 1000):
        for sign in (1, -1):
            x = np.zeros((X_TAPS, 2), dtype=np.int64)
            x[20:26] = rng.integers(-3, 4, size=(6, 2))
            acc = np.zeros((WINDOW_TAPS, 2), dtype=np.int64)
            acc[19:25] = acc_for(sign * rng.integers(0, scaled + 1, size=(6, 2)), 4)
            writer.add(x, acc, fragment_for_shift(4))
    for values in ((0, 1, 0), (0, 255, 0), (0, -1, 0), (-256, -257, -255), (1, 0, -1)):
        x, acc = impulse_window(values, scaled=1)
        writer.add(x, acc, 1)
    for im in (1, -1, 300, -300):
        x = np.zeros((X_TAPS, 2), dtype=np.int64)
        x[31, 1] = im
        acc = np.zeros((WINDOW_TAPS, 2), dtype=np.int64)
        acc[30, 0] = 256
        writer.add(x, acc, 1)

    # every running-sum shift, saturating s' at both ends
    for shift in range(2, 11):
        k = fragment_for_shift(shift)
        top = 32767 << shift
        bottom = -32768 << shift
        edges = np.array([top - 1, top, top + (1 << shift) - 1, top + (1 << shift), bottom, bottom - 1,
                          (1 << 31) - 1, -(1 << 31)], dtype=np.int64)
        edges = edges[(edges >= -(1 << 31)) & (edges < (1 << 31))]
        acc = rng.choice(edges, size=(WINDOW_TAPS, 2))
        acc[rng.random((WINDOW_TAPS, 2)) < 0.4] = rng.integers(-(1 << 31), 1 << 31, size=1)[0]
        x = rng.integers(-32768, 32768, size=(X_TAPS, 2))
        writer.add(x, acc, k)
        x, acc = pulse_window(rng, 0.4, shift)
        acc = np.clip(acc * 3, -(1 << 31), (1 << 31) - 1)
        writer.add(x, acc, k)

    # longest gap from start to the first x tap
    for _ in range(3):
        x, acc = pulse_window(rng, float(rng.uniform(-0.9, 0.9)), 5)
        writer.add(x, acc, fragment_for_shift(5), gap=LONGEST_GAP)

    missing = []
    if writer.shifts != set(range(2, 11)):
        missing.append("a running-sum shift")
    if writer.saturated == 0:
        missing.append("saturated s'")
    if writer.largest != 1 << 37:
        missing.append("a correlation of 2^37")
    if writer.flipped == 0:
        missing.append("a negative Re C")
    if min(writer.limits.values()) == 0:
        missing.append("a branch of the fit")
    if 255 not in writer.quotients:
        missing.append("the largest quotient")
    if missing:
        raise SystemExit("estimator vectors miss " + ", ".join(missing))

    path = writer.write(args.out)
    print(f"estimator vectors: {len(writer.cases)} cases in {path}; fit branches {writer.limits}, "
          f"{len(writer.quotients)} distinct quotients, {writer.saturated} saturated s' components, "
          f"{writer.flipped} lags with negative Re C, largest |C| component 2^{writer.largest.bit_length() - 1}")


if __name__ == "__main__":
    main()
