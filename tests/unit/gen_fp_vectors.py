#!/usr/bin/env python3

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.getcwd())

from model.rfc_model import (  # noqa: E402
    ANTENNAS,
    TAPS,
    first_path,
    output_shift,
    tap_magnitude,
)

HEADER = 5
RECORD = HEADER + TAPS * ANTENNAS * 2
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


class Case:
    def __init__(self, name, acc, mask=0xF, shift=0, noise_start=0, noise_log2=5,
                 search_start=0, search_end=511, factor=0x40):
        self.name = name
        self.acc = np.asarray(acc, dtype=np.int64)
        self.mask = mask
        self.shift = shift
        self.noise_start = noise_start
        self.noise_log2 = noise_log2
        self.search_start = search_start
        self.search_end = search_end
        self.factor = factor

    def expected(self):
        cir = np.zeros((TAPS, ANTENNAS, 2), dtype=np.int64)
        for a in range(ANTENNAS):
            if (self.mask >> a) & 1:
                cir[:, a] = output_shift(self.acc[:, a], self.shift)
        magnitudes = tap_magnitude(cir, self.mask)
        return first_path(magnitudes, self.noise_start, self.noise_log2,
                          self.search_start, self.search_end, self.factor)

    def words(self):
        found, index, frac = self.expected()
        words = [
            self.mask | (self.shift << 4) | (self.noise_log2 << 12),
            self.noise_start,
            self.search_start | (self.search_end << 16),
            self.factor,
            (int(found) << 31) | (frac << 16) | index,
        ]
        for n in range(TAPS):
            for a in range(ANTENNAS):
                words.append(int(self.acc[n, a, 0]) & 0xFFFFFFFF)
                words.append(int(self.acc[n, a, 1]) & 0xFFFFFFFF)
        assert len(words) == RECORD
        return words, (found, index, frac)


def widen(out, shift, rng):
    """Accumulator values that the output shift maps back onto out."""
    out = np.asarray(out, dtype=np.int64)
    if shift == 0:
        return out
    low = rng.integers(-(1 << (shift - 1)), 1 << (shift - 1), size=out.shape)
    return np.clip(out * (1 << shift) + low, INT32_MIN, INT32_MAX)


def profile(rng, noise, path, peak, rise=3, shift=0):
    """Noise of amplitude noise on every tap, a path rising over rise taps to peak at tap path."""
    out = rng.integers(-noise, noise + 1, size=(TAPS, ANTENNAS, 2))
    for step in range(rise + 1):
        n = path + step
        if n >= TAPS:
            break
        level = peak * (step + 1) // (rise + 1)
        signs = rng.choice([-1, 1], size=(ANTENNAS, 2))
        out[n] = signs * (level + rng.integers(0, noise + 1, size=(ANTENNAS, 2)))
    return widen(out, shift, rng)


def magnitudes_of(out):
    return np.sum(np.abs(np.asarray(out, dtype=np.int64)), axis=(1, 2))


def directed(rng):
    cases = []

    cases.append(Case("ramp", profile(rng, 40, 200, 9000)))
    cases.append(Case("ramp_shift_8", profile(rng, 40, 300, 9000, shift=8), shift=8))
    cases.append(Case("ramp_shift_16", profile(rng, 30, 123, 20000, shift=16), shift=16))

    # threshold crossed before the search window opens, so the fraction is zero
    cases.append(Case("above_before_search", profile(rng, 40, 150, 9000, rise=8),
                      search_start=155))

    # 16 m[n-1] equal to T16 gives a quotient of 256, clamped to 255
    out = np.zeros((TAPS, ANTENNAS, 2), dtype=np.int64)
    out[0, 0, 0] = 100
    out[1:60, 0, 0] = 50
    out[60, 0, 0] = 100
    out[61, 0, 0] = 300
    cases.append(Case("tie_at_prev", out, noise_log2=0, factor=16, search_start=1))

    # exact crossing arithmetic at the first tested tap after the noise window
    out = np.zeros((TAPS, ANTENNAS, 2), dtype=np.int64)
    out[0:8, 1, 1] = -7
    out[8, 1, 1] = 9
    out[9:, 1, 1] = 30
    cases.append(Case("first_tested_tap", out, noise_log2=3, factor=0x13))

    cases.append(Case("no_crossing", profile(rng, 200, 300, 100), factor=0xFFF))
    cases.append(Case("search_end_before_start", profile(rng, 40, 200, 9000),
                      search_start=300, search_end=100))
    cases.append(Case("search_inside_noise", profile(rng, 40, 40, 9000),
                      noise_start=10, noise_log2=5, search_start=20))
    cases.append(Case("noise_past_end", profile(rng, 40, 200, 9000),
                      noise_start=490, noise_log2=5))
    cases.append(Case("noise_ends_at_511", profile(rng, 40, 100, 9000),
                      noise_start=256, noise_log2=8))
    cases.append(Case("factor_zero", profile(rng, 0, 77, 5), factor=0))
    cases.append(Case("log2_zero", profile(rng, 40, 200, 9000), noise_start=5, noise_log2=0))
    cases.append(Case("log2_eight", profile(rng, 40, 400, 9000), noise_start=3, noise_log2=8))
    cases.append(Case("path_at_511", profile(rng, 40, 508, 9000)))
    cases.append(Case("path_at_search_end", profile(rng, 40, 200, 9000, rise=6), search_end=203))
    cases.append(Case("path_after_search_end", profile(rng, 40, 200, 9000), search_end=199))

    # saturation at S = 0, full-scale values and -32768 in every antenna
    out = rng.integers(-20, 21, size=(TAPS, ANTENNAS, 2))
    acc = out.copy()
    acc[100:, :, :] = rng.choice([INT32_MIN, INT32_MAX, -32768, -32769, 32767, 32768],
                                 size=(TAPS - 100, ANTENNAS, 2))
    cases.append(Case("saturate_shift_0", acc))

    # ties of the rounding at S = 1 and S = 16
    acc = np.zeros((TAPS, ANTENNAS, 2), dtype=np.int64)
    acc[:, :, 0] = -1
    acc[:, :, 1] = 1
    acc[250:, :, :] = rng.choice([-3, 3, -(1 << 15), (1 << 15) * 3, INT32_MAX, INT32_MIN],
                                 size=(TAPS - 250, ANTENNAS, 2))
    cases.append(Case("round_ties_shift_1", acc, shift=1))
    cases.append(Case("round_ties_shift_16", acc * (1 << 14) // 4, shift=16))

    # largest threshold: every noise tap at the largest magnitude
    acc = np.full((TAPS, ANTENNAS, 2), -32768, dtype=np.int64)
    cases.append(Case("threshold_max", acc, noise_log2=8, factor=0xFFF))
    cases.append(Case("threshold_max_cross", acc, noise_log2=8, factor=0xF))

    for mask in (0x1, 0x3, 0x5, 0x9, 0xB):
        cases.append(Case("mask_%x" % mask, profile(rng, 40, int(rng.integers(40, 500)), 9000),
                          mask=mask))
    return cases


def random_cases(rng, count):
    cases = []
    for number in range(count):
        shift = int(rng.integers(0, 17))
        noise = int(rng.choice([0, 3, 50, 400, 4000]))
        path = int(rng.integers(0, TAPS))
        peak = int(rng.choice([10, 1000, 20000, 32767]))
        out = profile(rng, noise, path, peak, rise=int(rng.integers(0, 8)), shift=0)
        out = np.clip(out, -32768, 32767)
        noise_start = int(rng.integers(0, max(1, path)))
        factor = int(rng.choice([int(rng.integers(0, 0x40)), int(rng.integers(0x40, 0x200)),
                                 int(rng.integers(0, 0x1000))]))
        noise_log2 = int(rng.integers(0, 9))
        if number % 4 and path > noise_start + 1:
            noise_log2 = min(noise_log2, int(np.log2(path - noise_start)))
        cases.append(Case(
            "random_%d" % number,
            widen(out, shift, rng),
            mask=int(rng.integers(0, 16)) | 1,
            shift=shift,
            noise_start=noise_start,
            noise_log2=noise_log2,
            search_start=int(rng.integers(0, path + 1)),
            search_end=int(rng.choice([511, int(rng.integers(0, 512))])),
            factor=factor,
        ))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/east/fp")
    parser.add_argument("--random", type=int, default=48)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    cases = directed(rng) + random_cases(rng, args.random)

    words = [len(cases)]
    found_count = 0
    for case in cases:
        case_words, report = case.words()
        words.extend(case_words)
        found_count += int(report[0])

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "fp_cases.hex"), "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)
    with open(os.path.join(args.out, "fp_cases.txt"), "w") as handle:
        for number, case in enumerate(cases):
            found, index, frac = case.expected()
            handle.write("%d %s found %d index %d frac %d\n"
                         % (number, case.name, int(found), index, frac))
    print("%d cases, %d with a first path, in %s" % (len(cases), found_count, args.out))


if __name__ == "__main__":
    main()
