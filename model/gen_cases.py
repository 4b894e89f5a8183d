import argparse
import math
import os
import sys

# one thread is faster here, because every array is small
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

from model import rfc_model as rm  # noqa: E402
from model.case_file import case_words, format_words  # noqa: E402

FULL_SCALE = (-32768, 32767)
FIRST_DELAY = 200.0
PULSE_WIDTH = 1.3         # Gaussian sigma in taps
NOISE_SIGMA = 150.0


# SYNTHETIC CHANNEL

def channel(rng, first_delay=FIRST_DELAY, first_amplitude=5000.0, paths=14):
    """Path delays (taps) and complex amplitudes per antenna of one base CIR."""
    delays = [first_delay + rng.uniform(0.0, 1.0)]
    for _ in range(paths - 1):
        delays.append(delays[-1] + rng.exponential(4.0) + 0.5)
    delays = np.array(delays)

    # first path weaker than the early multipath, then an exponential decay
    power = np.exp(-(delays - delays[0]) / 45.0)
    power[0] = 0.6
    amplitude = first_amplitude * np.sqrt(power)
    phases = rng.uniform(0.0, 2.0 * np.pi, (paths, rm.ANTENNAS))
    fading = rng.rayleigh(0.8, (paths, rm.ANTENNAS))
    fading[0] = 1.0
    gains = amplitude[:, None] * fading * np.exp(1j * phases)
    return delays, gains


def synthesize(rng, base, drift, phase, noise=NOISE_SIGMA, gain=1.0):
    """Taps (512, 4, 2) of the base CIR delayed by drift taps and turned by phase radians."""
    delays, gains = base
    t = np.arange(rm.TAPS, dtype=float)
    field = np.zeros((rm.TAPS, rm.ANTENNAS), dtype=complex)
    for delay, path_gain in zip(delays, gains):
        pulse = np.exp(-0.5 * ((t - delay - drift) / PULSE_WIDTH) ** 2)
        field += pulse[:, None] * path_gain[None, :]
    field *= gain * np.exp(1j * phase)
    field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))
    taps = np.stack([np.rint(field.real), np.rint(field.imag)], axis=2)
    return np.clip(taps, -32768, 32767).astype(np.int64)


def phase_word(phase):
    return int(round(phase / (2.0 * np.pi) * 65536.0)) & 0xFFFF


def drift_word(drift):
    return int(max(-32768, min(32767, round(drift * 256.0))))


def full_scale_taps(rng):
    return rng.choice(FULL_SCALE, (rm.TAPS, rm.ANTENNAS, 2)).astype(np.int64)


def turn_quarters(taps, quarters):
    """Exact quarter turns of full-scale taps, with bitwise NOT standing in for negation."""
    taps = taps.copy()
    for _ in range(quarters % 4):
        taps = np.stack([~taps[..., 1], taps[..., 0]], axis=-1)
    return taps


# REGISTER SETS

def config(count, mask=0xF, window=0, threshold=0, shift=0, noise=(0, 5), search=(0, 511),
           factor=0x040):
    return [
        (rm.LANE_MASK, mask),
        (rm.FRAG_COUNT, count),
        (rm.EST_WINDOW, window),
        (rm.EST_THRESHOLD, threshold),
        (rm.OUT_SHIFT, shift),
        (rm.NOISE_WINDOW, noise[0] | (noise[1] << 16)),
        (rm.SEARCH_WINDOW, search[0] | (search[1] << 16)),
        (rm.FP_FACTOR, factor),
    ]


def realistic_config(count, **changes):
    settings = {
        "window": int(FIRST_DELAY) - 12,
        "threshold": 200000,
        "shift": (count - 1).bit_length(),
        "noise": (40, 6),
        "search": (110, 450),
        "factor": 0x060,
    }
    settings.update(changes)
    return config(count, **settings)


# SESSIONS

def realistic_session(rng, count, base=None, start=None, rate=None, gains=None):
    """Fragments 0 to count-1 of one channel with drifting delay and random carrier phase."""
    if base is None:
        base = channel(rng)
    start = rng.uniform(-3.0, 3.0) if start is None else start
    rate = rng.uniform(-1.5, 1.5) if rate is None else rate
    fragments = []
    for k in range(count):
        truth = start + rate * k + rng.normal(0.0, 0.1)
        phase = rng.uniform(0.0, 2.0 * np.pi)
        gain = 1.0 if gains is None else gains[k]
        taps = synthesize(rng, base, truth, phase, gain=gain)
        predicted_drift = drift_word(truth) + int(rng.integers(-40, 41))
        predicted_phase = phase_word(phase) + int(rng.integers(-1500, 1501))
        fragments.append((rm.Fragment(k, predicted_phase, predicted_drift, taps), False))
    return fragments


def run(writes, fragments):
    block = rm.Block(rm.Registers(writes))
    for fragment, _ in fragments:
        block.push(fragment)
    return block


def estimates(block):
    return [info for info in block.debug if info.get("estimated")]


def case_workload(rng):
    writes = realistic_config(8)
    fragments = realistic_session(rng, 8)
    block = run(writes, fragments)
    assert all(info["applied"] for info in estimates(block))
    assert block.outputs[0]["report"][0]
    return writes, fragments, block


def case_two_lane(rng):
    writes, fragments, _ = case_workload(rng)
    writes = [(address, 0x3 if address == rm.LANE_MASK else data) for address, data in writes]
    return writes, fragments, run(writes, fragments)


def case_n1(rng):
    writes = realistic_config(1)
    fragments = realistic_session(rng, 1)
    block = run(writes, fragments)
    assert not estimates(block) and block.outputs[0]["report"][0]
    return writes, fragments, block


def case_n255(rng):
    count = 255
    writes = realistic_config(count)
    base = channel(rng)
    fragments = []
    truth = rng.uniform(-2.0, 2.0)
    for k in range(count):
        fresh = k % 16 == 0
        if fresh:
            truth = float(np.clip(truth + rng.normal(0.0, 1.5), -20.0, 20.0))
            phase = rng.uniform(0.0, 2.0 * np.pi)
            taps = synthesize(rng, base, truth, phase)
        predicted_drift = drift_word(truth) + int(rng.integers(-30, 31))
        predicted_phase = phase_word(phase) + int(rng.integers(-1000, 1001))
        fragments.append((rm.Fragment(k, predicted_phase, predicted_drift, taps), not fresh))
    block = run(writes, fragments)
    assert block.outputs and block.outputs[0]["report"][0]
    return writes, fragments, block


def edge_session(rng, window):
    """Full-scale taps moved by whole taps so that d0 runs through -128, -1, +1 and +128."""
    base = full_scale_taps(rng)
    plan = [(0, 0), (-32768, -128), (-200, -1), (300, 1), (32767, 128)]
    fragments = []
    for k, (predicted_drift, move) in enumerate(plan):
        quarters = int(rng.integers(0, 4))
        taps = turn_quarters(np.roll(base, move, axis=0), quarters)
        predicted_phase = quarters * 16384 + int(rng.integers(-300, 301))
        assert rm.integer_lag(predicted_drift) == move
        fragments.append((rm.Fragment(k, predicted_phase, predicted_drift, taps), False))
    writes = config(len(plan), window=window, shift=3, noise=(0, 3), search=(8, 511), factor=0x010)
    return writes, fragments, run(writes, fragments)


def case_edge_window_w0(rng):
    return edge_session(rng, 0)


def case_edge_window_w447(rng):
    writes, fragments, block = edge_session(rng, 0x1FF)
    assert block.config["window"] == 447
    return writes, fragments, block


def case_edge_window_header(rng):
    base = full_scale_taps(rng)
    plan = [(32767, 0xFFFF), (-32768, 0x2000), (32760, 0xE000), (-32768 + 100, 0x8000)]
    fragments = [(rm.Fragment(k, phase, drift, turn_quarters(base, k)), False)
                 for k, (drift, phase) in enumerate(plan)]
    writes = config(len(plan), window=447, threshold=0xFFFFFFFF, shift=2, factor=0x010)
    block = run(writes, fragments)
    assert not any(info["applied"] for info in estimates(block))
    assert [(info["m"], info["p"]) for info in block.debug][:3] == [(128, 0), (-128, 0), (128, 0)]
    return writes, fragments, block


def case_fit_limits(rng):
    base = channel(rng)
    offsets = [0.8, 1.2, 1.0, -0.8, -1.2, -1.0]
    fragments = [(rm.Fragment(0, 0, 0, synthesize(rng, base, 0.0, 0.0, noise=40.0)), False)]
    for k, offset in enumerate(offsets, start=1):
        d0 = int(rng.integers(-6, 7))
        phase = rng.uniform(0.0, 2.0 * np.pi)
        taps = synthesize(rng, base, d0 + offset, phase, noise=40.0)
        fragments.append((rm.Fragment(k, phase_word(phase), 256 * d0, taps), False))

    # flat correlation from a constant fragment
    flat = np.zeros((rm.TAPS, rm.ANTENNAS, 2), dtype=np.int64)
    flat[:, :, 0] = 3000
    flat[:, :, 1] = -1000
    fragments.append((rm.Fragment(len(fragments), 0, 0, flat), False))

    writes = realistic_config(len(fragments), shift=3)
    block = run(writes, fragments)
    found = estimates(block)
    limits = [info["limit"] for info in found]
    assert [limits[i] for i in (0, 1, 3, 4)] == [False, True, False, True], limits
    assert found[-1]["delta"] == 0 and len(set(found[-1]["magnitudes"])) == 1
    return writes, fragments, block


def case_scale(rng):
    # taps at 45 degrees land on the I axis after the turn by P, near 76,324
    signs = rng.choice((0, 1), (rm.TAPS, rm.ANTENNAS))
    taps = np.zeros((rm.TAPS, rm.ANTENNAS, 2), dtype=np.int64)
    taps[:, :, 0] = np.where(signs, 32767, -32768)
    taps[:, :, 1] = taps[:, :, 0]
    fragments = [(rm.Fragment(k, 0x2000, 0, taps), k > 0) for k in range(5)]
    writes = config(5, window=100, shift=4, factor=0x00F)
    block = rm.Block(rm.Registers(writes))
    for fragment, _ in fragments:
        if fragment.k:
            scaled = rm.running_sum_scale(block.acc[100:164, 0], fragment.k)
            top = int(np.abs(scaled).max())
            ceiling = 14310 if fragment.k == 3 else 19081
            assert ceiling - 40 <= top <= ceiling, (fragment.k, top)
        block.push(fragment)
    return writes, fragments, block


def detector_session(rng, **changes):
    """One fragment with Dp = 0, so every output tap depends on its own input tap alone."""
    writes = realistic_config(1, **changes)
    fragment = realistic_session(rng, 1)[0][0]
    fragments = [(rm.Fragment(0, fragment.phase, 0, fragment.taps), False)]
    return writes, fragments, run(writes, fragments)


def case_fp_edges_before(rng):
    writes, fragments, block = detector_session(rng)
    _, index, _ = block.outputs[0]["report"]
    writes = realistic_config(1, search=(index + 1, 450))
    block = run(writes, fragments)
    output = block.outputs[0]
    assert output["report"] == (True, index + 1, 0)
    assert 16 * output["magnitudes"][index] > output["threshold"]
    return writes, fragments, block


def case_fp_edges_at_threshold(rng):
    writes, fragments, block = detector_session(rng, shift=1, noise=(40, 5))
    _, index, _ = block.outputs[0]["report"]
    fragment = fragments[0][0]
    target = index - 1

    # every value of antenna 0 I at the tap before the crossing, to hit the threshold exactly
    info = block.debug[0]
    candidates = np.arange(-32768, 32768, dtype=np.int64)
    x, y = rm.rotate(candidates, np.full_like(candidates, fragment.taps[target, 0, 1]),
                     info["quad"], info["dirs"])
    output = block.outputs[0]
    rest = int(output["magnitudes"][target]) - int(np.abs(output["cir"][target, 0]).sum())
    magnitude = rest + np.abs(rm.output_shift(x, 1)) + np.abs(rm.output_shift(y, 1))

    for factor in range(0x060, 0x100):
        writes = realistic_config(1, shift=1, noise=(40, 5), factor=factor)
        t16 = rm.noise_threshold(block.outputs[0]["magnitudes"], 40, 5, factor)
        if t16 % 16:
            continue
        hits = np.nonzero(magnitude == t16 // 16)[0]
        if not len(hits):
            continue
        best = hits[np.argmin(np.abs(candidates[hits] - fragment.taps[target, 0, 0]))]
        taps = fragment.taps.copy()
        taps[target, 0, 0] = candidates[best]
        fragments = [(rm.Fragment(0, fragment.phase, fragment.drift, taps), False)]
        block = run(writes, fragments)
        if block.outputs[0]["report"] == (True, index, 255):
            output = block.outputs[0]
            assert 16 * output["magnitudes"][target] == output["threshold"]
            return writes, fragments, block
    raise AssertionError("no factor puts m[n-1] on the threshold")


def case_fp_edges_empty(rng):
    writes, fragments, block = detector_session(rng, search=(300, 200))
    assert block.outputs[0]["report"] == (False, 0, 0)
    return writes, fragments, block


def case_fp_edges_noise_end(rng):
    # the noise window ends at 544, which reads as 32 in nine bits
    writes, fragments, block = detector_session(rng, noise=(480, 6), search=(0, 511))
    assert block.outputs[0]["report"] == (False, 0, 0)
    check = rm.first_path(block.outputs[0]["magnitudes"], 32, 0, 32, 511, 0x060)
    assert check[0]
    return writes, fragments, block


def case_fp_edges_at_end(rng):
    # the search window ends on the first crossing, so the last tested tap decides
    writes, fragments, block = detector_session(rng)
    _, index, _ = block.outputs[0]["report"]
    writes = realistic_config(1, search=(0, index))
    block = run(writes, fragments)
    assert block.outputs[0]["report"][:2] == (True, index)
    return writes, fragments, block


def case_fp_edges_inside_noise(rng):
    writes, fragments, block = detector_session(rng)
    _, crossing, _ = block.outputs[0]["report"]
    noise_start = crossing - 24
    writes = realistic_config(1, noise=(noise_start, 5), search=(noise_start + 8, 450),
                              factor=0x010)
    block = run(writes, fragments)
    output = block.outputs[0]
    noise_end = noise_start + 32
    early = [n for n in range(noise_start + 8, noise_end)
             if 16 * output["magnitudes"][n] > output["threshold"]]
    assert early and (not output["report"][0] or output["report"][1] >= noise_end)
    return writes, fragments, block


def case_threshold(rng):
    gains = [1.0, 1.0, 0.04, 1.0, 0.04, 1.0, 0.04, 1.0]
    fragments = realistic_session(rng, 8, gains=gains)
    block = run(realistic_config(8, threshold=0), fragments)
    strong = [info["magnitudes"][1] for info in estimates(block) if gains[info["k"]] == 1.0]
    weak = [info["magnitudes"][1] for info in estimates(block) if gains[info["k"]] < 1.0]
    threshold = int(math.sqrt(min(strong) * max(weak)))
    writes = realistic_config(8, threshold=threshold)
    block = run(writes, fragments)
    applied = [info["applied"] for info in estimates(block)]
    assert applied == [gains[k] == 1.0 for k in range(1, 8)], applied
    return writes, fragments, block


def case_order(rng):
    numbers = [0, 1, 2, 2, 3]
    invalid = [(rm.Fragment(k, fragment.phase, fragment.drift, fragment.taps), False)
               for k, (fragment, _) in zip(numbers, realistic_session(rng, len(numbers)))]
    abandoned = realistic_session(rng, 5)
    complete = realistic_session(rng, 8)
    fragments = invalid + abandoned + complete
    writes = realistic_config(8)
    block = run(writes, fragments)
    alone = run(writes, complete)
    assert len(block.outputs) == 1
    assert np.array_equal(block.outputs[0]["cir"], alone.outputs[0]["cir"])
    assert block.status_word() == rm.STATUS_ORDER | alone.status_word()
    return writes, fragments, block


def case_unity_gain(rng):
    # Fragment 0 of every session is applied at its header's drift 16 p, so session p reads row p.
    levels = rng.integers(-12000, 12001, (rm.ANTENNAS, 2))
    taps = np.broadcast_to(levels, (rm.TAPS, rm.ANTENNAS, 2)).astype(np.int64)
    fragments = [(rm.Fragment(0, 0, 16 * p, taps), p > 0) for p in range(16)]
    writes = config(1, noise=(0, 3), factor=0x00F)
    block = run(writes, fragments)
    assert [info["p"] for info in block.debug] == list(range(16))

    # taps 1 to 509 read no tap outside the fragment, so each must come out at the phase-0 level
    interior = [output["cir"][1:510] for output in block.outputs]
    assert len(interior) == 16
    assert all(np.array_equal(cir, interior[0]) for cir in interior), "gain differs between phases"
    assert np.array_equal(np.unique(interior[0], axis=0), interior[0][:1])
    return writes, fragments, block


CASES = {
    "workload": (case_workload, 101),
    "two_lane": (case_two_lane, 101),
    "n1": (case_n1, 102),
    "n255": (case_n255, 103),
    "edge_window_w0": (case_edge_window_w0, 104),
    "edge_window_w447": (case_edge_window_w447, 105),
    "edge_window_header": (case_edge_window_header, 106),
    "fit_limits": (case_fit_limits, 107),
    "scale": (case_scale, 108),
    "fp_edges_before": (case_fp_edges_before, 109),
    "fp_edges_at_threshold": (case_fp_edges_at_threshold, 110),
    "fp_edges_empty": (case_fp_edges_empty, 111),
    "fp_edges_noise_end": (case_fp_edges_noise_end, 112),
    "fp_edges_inside_noise": (case_fp_edges_inside_noise, 113),
    "fp_edges_at_end": (case_fp_edges_at_end, 116),
    "threshold": (case_threshold, 114),
    "order": (case_order, 115),
    "unity_gain": (case_unity_gain, 117),
}


def build(name):
    """Writes, (fragment, reuse) list, finished block and file words of one case."""
    function, seed = CASES[name]
    writes, fragments, block = function(np.random.default_rng(seed))
    return writes, fragments, block, case_words(writes, fragments, block)


def figures(name, fragments, block, words):
    reports = " ".join("%d/%d/%d" % tuple(int(v) for v in output["report"])
                       for output in block.outputs) or "-"
    return ("%-22s words %6d  fragments %3d  outputs %d  report %-14s status 0x%03x  "
            "residual 0x%08x  magnitude %d" % (name, len(words), len(fragments),
                                               len(block.outputs), reports, block.status_word(),
                                               block.last_residual, block.last_magnitude))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases")
    parser.add_argument("--out", help="folder to write NAME.hex into")
    parser.add_argument("--list", action="store_true", help="print the figures of each case")
    parser.add_argument("names", nargs="*", help="cases to build (all by default)")
    args = parser.parse_args(argv)
    if not args.out and not args.list:
        parser.error("give --out, --list or both")

    for name in args.names or CASES:
        if name not in CASES:
            parser.error("unknown case %s" % name)
        writes, fragments, block, words = build(name)
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            with open(os.path.join(args.out, name + ".hex"), "w") as handle:
                handle.write(format_words(words))
        if args.list:
            print(figures(name, fragments, block, words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
