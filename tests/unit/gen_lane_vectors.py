#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.getcwd())

from model.rfc_model import (  # noqa: E402
    TAPS,
    interp_coefficients,
    interpolate_tap,
    lane_pass,
    pack_coefficients,
    rotate,
    rotation_directions,
    round_tap,
)

STREAM = TAPS + 3
LATENCY_GAP = 16


def stream(taps, m):
    """x[m-1] to x[m+513] of one antenna, zero outside the fragment, as (515, 2)."""
    out = np.zeros((STREAM, 2), dtype=np.int64)
    for index in range(STREAM):
        t = m - 1 + index
        if 0 <= t < TAPS:
            out[index] = taps[t]
    return out


def kernel_pass(x, coefs, quad, dirs):
    """The lane's function on a stream, built from the single kernels."""
    windows = [x[j:j + TAPS] for j in range(4)]
    y = interpolate_tap(windows, coefs)
    r = round_tap(y)
    rotated_i, rotated_q = rotate(r[:, 0], r[:, 1], quad, dirs)
    saturated = int(np.count_nonzero((y >= 64 * 32767 + 32) | (y <= -64 * 32768 - 32)))
    return np.stack([rotated_i, rotated_q], axis=1), saturated


class Writer:
    def __init__(self):
        self.cases = []
        self.saturated = 0
        self.phases = set()
        self.quadrants = set()

    def add(self, taps, m, coefs, theta, enable=True, gap=None, phase=None):
        quad, dirs = rotation_directions(theta)
        x = stream(taps, m)
        result, saturated = kernel_pass(x, coefs, quad, dirs)
        if phase is not None:
            reference = lane_pass(taps, m, phase, quad, dirs)
            if not np.array_equal(reference, result):
                raise SystemExit(f"stream of m={m} p={phase} disagrees with lane_pass")
            self.phases.add(phase)
        if enable:
            self.saturated += saturated
            self.quadrants.add(quad)
        if gap is None:
            gap = LATENCY_GAP + len(self.cases) % 25
        self.cases.append({
            "coefs": coefs,
            "theta": theta,
            "coef": pack_coefficients(coefs),
            "rotation": (quad << 16) | dirs,
            "control": (gap << 16) | int(enable),
            "stream": x,
            "result": result,
        })

    def repeat_constants(self, taps, m, gap):
        """A fragment right behind the previous one, which keeps its constants."""
        last = self.cases[-1]
        self.add(taps, m, last["coefs"], last["theta"], gap=gap)

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "lane_in.hex"), "w") as f:
            f.write(f"{len(self.cases):08x}\n")
            for case in self.cases:
                f.write(f"{case['coef']:08x}\n{case['rotation']:08x}\n{case['control']:08x}\n")
                for i, q in case["stream"]:
                    f.write(f"{((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF):08x}\n")
        with open(os.path.join(directory, "lane_out.hex"), "w") as f:
            for case in self.cases:
                for i, q in case["result"]:
                    f.write(f"{((int(q) & 0x3FFFF) << 18) | (int(i) & 0x3FFFF):09x}\n")


def random_taps(rng, scale=32768):
    return rng.integers(-scale, scale, size=(TAPS, 2), dtype=np.int64)


def theta_in_quadrant(rng, quad):
    """A phase whose rotation by -theta takes quadrant quad."""
    phi = (quad * 16384 + int(rng.integers(-8192, 8192))) % 65536
    return (-phi) % 65536


def main():
    parser = argparse.ArgumentParser(description="Write lane_in.hex and lane_out.hex for rfc_lane_tb.")
    parser.add_argument("--out", default="build/lane")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    writer = Writer()

    # every phase in every quadrant
    for p in range(16):
        for quad in range(4):
            m = int(rng.integers(-130, 131))
            writer.add(random_taps(rng), m, interp_coefficients(p), theta_in_quadrant(rng, quad), phase=p)

    # integer shifts at and beyond the fragment's ends
    for m in (-200, -131, -129, -128, -127, -64, -3, -2, -1, 0, 1, 2, 3, 64, 127, 128, 129, 131, 200):
        p = int(rng.integers(0, 16))
        writer.add(random_taps(rng), m, interp_coefficients(p), int(rng.integers(0, 65536)), phase=p)
    for m in (-600, 600):
        writer.add(random_taps(rng), m, interp_coefficients(3), int(rng.integers(0, 65536)))

    # quadrant edges and random phases
    edges = []
    for quad in range(4):
        for offset in (-8193, -8192, -8191, -1, 0, 1, 8191):
            edges.append((-(quad * 16384 + offset)) % 65536)
    thetas = edges + [int(t) for t in rng.integers(0, 65536, size=40)]
    for theta in thetas:
        p = int(rng.integers(0, 16))
        m = int(rng.integers(-10, 11))
        writer.add(random_taps(rng), m, interp_coefficients(p), theta, phase=p)

    # full-scale taps, saturating the round
    full_scale = [
        np.full((TAPS, 2), 32767, dtype=np.int64),
        np.full((TAPS, 2), -32768, dtype=np.int64),
        np.tile(np.array([[-32768, 32767], [32767, -32768], [32767, -32768], [-32768, 32767]]), (TAPS // 4, 1)),
        np.tile(np.array([[32767, -32768], [32767, -32768], [-32768, 32767], [-32768, 32767]]), (TAPS // 4, 1)),
    ]
    for quad in range(4):
        for index, taps in enumerate(full_scale):
            for p in (0, 5, 8, 11):
                writer.add(taps, 1 + index, interp_coefficients(p), theta_in_quadrant(rng, quad), phase=p)
        extremes = rng.choice(np.array([-32768, 32767]), size=(TAPS, 2))
        writer.add(extremes, 0, interp_coefficients(8), theta_in_quadrant(rng, quad), phase=8)

    # coefficient sets outside the table, to the ends of the 8-bit range
    for coefs in ((-128, -128, -128, -128), (127, 127, 127, 127), (-128, 127, -128, 127), (1, -1, 0, -128)):
        writer.add(full_scale[2], 0, coefs, int(rng.integers(0, 65536)))
        writer.add(random_taps(rng), 0, coefs, int(rng.integers(0, 65536)))
    for _ in range(12):
        coefs = tuple(int(h) for h in rng.integers(-128, 128, size=4))
        writer.add(random_taps(rng), int(rng.integers(-5, 6)), coefs, int(rng.integers(0, 65536)))

    # small taps, where the rounding ties sit
    for p in range(16):
        writer.add(random_taps(rng, 4), 0, interp_coefficients(p), int(rng.integers(0, 65536)), phase=p)

    # masked lane, then fragments behind one another with the same constants
    for _ in range(3):
        writer.add(random_taps(rng), 0, interp_coefficients(4), int(rng.integers(0, 65536)), enable=False, phase=4)
    writer.add(random_taps(rng), 7, interp_coefficients(9), int(rng.integers(0, 65536)), phase=9)
    for gap in (0, 1, 2, 0):
        writer.repeat_constants(random_taps(rng), int(rng.integers(-3, 4)), gap)

    if writer.phases != set(range(16)) or writer.quadrants != set(range(4)) or writer.saturated == 0:
        raise SystemExit("lane vectors miss a phase, a quadrant or round saturation")

    writer.write(args.out)
    taps = sum(TAPS for case in writer.cases if case["control"] & 1)
    print(f"lane vectors: {len(writer.cases)} cases, {taps} checked taps, "
          f"{writer.saturated} saturated rounds, in {args.out}")


if __name__ == "__main__":
    main()
