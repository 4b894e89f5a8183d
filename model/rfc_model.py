import numpy as np

TAPS = 512
ANTENNAS = 4
WINDOW_TAPS = 64

# 2^20 is a full circle
ATAN = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5)
VECTORING_STEPS = 14
ROTATION_STEPS = 16

# h[-1], h[0], h[1], h[2] for p = 0 to 15, each row summing to 64
COEFFICIENTS = (
    (0, 64, 0, 0),
    (-2, 63, 3, 0),
    (-3, 62, 6, -1),
    (-4, 59, 10, -1),
    (-5, 56, 15, -2),
    (-5, 51, 20, -2),
    (-5, 47, 25, -3),
    (-4, 41, 30, -3),
    (-4, 36, 36, -4),
    (-3, 30, 41, -4),
    (-3, 25, 47, -5),
    (-2, 20, 51, -5),
    (-2, 15, 56, -5),
    (-1, 10, 59, -4),
    (-1, 6, 62, -3),
    (0, 3, 63, -2),
)

# REGISTER ADDRESSES
ID = 0x00
LANE_MASK = 0x01
FRAG_COUNT = 0x02
EST_WINDOW = 0x03
EST_THRESHOLD = 0x04
OUT_SHIFT = 0x05
NOISE_WINDOW = 0x06
SEARCH_WINDOW = 0x07
FP_FACTOR = 0x08
STATUS = 0x09
LAST_RESIDUAL = 0x0A
LAST_MAGNITUDE = 0x0B
LAST_FP = 0x0C

STATUS_FIT_LIMIT = 1 << 8
STATUS_ORDER = 1 << 9
STATUS_FRAME = 1 << 10


# HELPERS

def _result(value):
    """Return a Python int for a scalar and the array otherwise."""
    value = np.asarray(value)
    return int(value) if value.ndim == 0 else value


def saturate(v, bits):
    """Clamp v to the signed range of the given width (sat_b)."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return max(low, min(high, int(v)))


def wrap(v, bits):
    """Two's complement value of the low bits of v."""
    v = int(v) & ((1 << bits) - 1)
    return v - (1 << bits) if v >> (bits - 1) else v


def _in_range(v, bits):
    return bool(np.all((np.asarray(v) >= -(1 << (bits - 1))) & (np.asarray(v) < (1 << (bits - 1)))))


# KERNELS

def integer_lag(drift):
    """d0 = (Dp + 128) >>> 8, the predicted drift rounded to whole taps."""
    return (int(drift) + 128) >> 8


def scale_shift(k):
    """Running-sum shift 2 + ceil(log2 k) for fragment k >= 1."""
    return 2 + (int(k) - 1).bit_length()


def running_sum_scale(acc, k):
    """s' = sat_16(acc >>> (2 + ceil(log2 k))), one component, int or array."""
    return saturate(acc >> scale_shift(k), 16)


def estimator_window(taps, window, d0):
    """The 66 x taps x[W+d0-1] to x[W+d0+64] as (I, Q) rows, zero outside 0 to 511."""
    taps = np.asarray(taps, dtype=np.int64)
    out = np.zeros((WINDOW_TAPS + 2, 2), dtype=np.int64)
    for j in range(WINDOW_TAPS + 2):
        t = window + d0 - 1 + j
        if 0 <= t < TAPS:
            out[j] = taps[t]
    return out


def correlate(x_window, s_window):
    """[C(-1), C(0), C(+1)] as (Re, Im) from 66 x taps and 64 scaled s' taps."""
    x = np.asarray(x_window, dtype=np.int64)
    s = np.asarray(s_window, dtype=np.int64)
    result = []
    for lag in (-1, 0, 1):
        xs = x[1 + lag:1 + lag + WINDOW_TAPS]
        re = int(np.sum(xs[:, 0] * s[:, 0] + xs[:, 1] * s[:, 1]))
        im = int(np.sum(xs[:, 1] * s[:, 0] - xs[:, 0] * s[:, 1]))
        assert _in_range(re, 40) and _in_range(im, 40)
        result.append((re, im))
    return result


def vectoring(x_in, y_in):
    """14-step vectoring CORDIC on X = Re C >>> 8, Y = Im C >>> 8: (magnitude, angle16)."""
    x_in = int(x_in)
    y_in = int(y_in)
    assert _in_range(x_in, 32) and _in_range(y_in, 32)
    if x_in < 0:
        x, y, z = -x_in, -y_in, 1 << 19
    else:
        x, y, z = x_in, y_in, 0
    for i in range(VECTORING_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        assert _in_range(x, 32) and _in_range(y, 32)
    return x, (z % (1 << 20)) >> 4


def fit(m_minus, m_zero, m_plus):
    """Three-point fit of the magnitudes: (delta in 1/256 tap, limit flag)."""
    num = int(m_plus) - int(m_minus)
    den = 2 * (2 * int(m_zero) - int(m_minus) - int(m_plus))
    if num == 0:
        return 0, False
    sign = 1 if num > 0 else -1
    if den <= 0 or abs(num) >= den:
        return 256 * sign, True
    return sign * ((256 * abs(num)) // den), False


def alignment(delay):
    """Integer shift and phase (m, p) of the applied delay D."""
    delay = int(delay)
    m = delay >> 8
    p = ((delay & 255) + 8) >> 4
    if p == 16:
        m += 1
        p = 0
    return m, p


def interp_coefficients(p):
    """The Catmull-Rom set (h[-1], h[0], h[1], h[2]) of phase p, scaled by 64."""
    return COEFFICIENTS[p]


def pack_coefficients(coefs):
    """The lane's coef word: h[-1] in [7:0] up to h[2] in [31:24]."""
    word = 0
    for j, h in enumerate(coefs):
        word |= (h & 0xFF) << (8 * j)
    return word


def interpolate_tap(window, coefs):
    """y = sum of h[j] x[n+m+j] over the window (x[n+m-1] to x[n+m+2]), one component."""
    return sum(h * x for h, x in zip(coefs, window))


def round_tap(y):
    """r = sat_16(y / 64 rounded to nearest, ties away from zero), int or array."""
    y = np.asarray(y, dtype=np.int64)
    r = np.where(y >= 0, (y + 32) >> 6, -((-y + 32) >> 6))
    return _result(saturate(r, 16))


def rotation_directions(theta):
    """Quadrant and the sixteen direction bits (d_i in bit i) for a rotation by -theta."""
    phi = (-int(theta)) % (1 << 16)
    quad = ((phi + 8192) >> 14) & 3
    r = wrap(phi - 16384 * quad, 16)
    z = 16 * r
    dirs = 0
    for i in range(ROTATION_STEPS):
        if z >= 0:
            dirs |= 1 << i
            z -= ATAN[i]
        else:
            z += ATAN[i]
        assert _in_range(z, 20)
    return quad, dirs


def rotate(i, q, quad, dirs):
    """16-step rotation CORDIC of a rounded tap, gain left in: (x, y), int or array."""
    x = np.asarray(i, dtype=np.int64)
    y = np.asarray(q, dtype=np.int64)
    if quad == 1:
        x, y = -y, x
    elif quad == 2:
        x, y = -x, -y
    elif quad == 3:
        x, y = y, -x
    for step in range(ROTATION_STEPS):
        if (dirs >> step) & 1:
            x, y = x - (y >> step), y + (x >> step)
        else:
            x, y = x + (y >> step), y - (x >> step)
        assert _in_range(x, 18) and _in_range(y, 18)
    return _result(x), _result(y)


def output_shift(v, shift):
    """o = sat_16 of v shifted right by S, rounded with ties toward plus infinity, int or array."""
    v = np.asarray(v, dtype=np.int64)
    if shift:
        v = (v + (1 << (shift - 1))) >> shift
    return _result(saturate(v, 16))


def tap_magnitude(cir, mask):
    """m[n] = sum over enabled antennas of |oI| + |oQ|, from the (512, 4, 2) output."""
    cir = np.asarray(cir, dtype=np.int64)
    total = np.zeros(cir.shape[0], dtype=np.int64)
    for a in range(ANTENNAS):
        if (mask >> a) & 1:
            total += np.abs(cir[:, a, 0]) + np.abs(cir[:, a, 1])
    return total


def noise_threshold(magnitudes, noise_start, noise_log2, factor):
    """T16 = (SUM x F) >> L, the threshold in 1/16."""
    end = min(noise_start + (1 << noise_log2), TAPS)
    total = int(np.sum(np.asarray(magnitudes, dtype=np.int64)[noise_start:end]))
    return (total * int(factor)) >> noise_log2


def first_path(magnitudes, noise_start, noise_log2, search_start, search_end, factor):
    """First search tap with 16 m[n] > T16: (found, index, frac)."""
    m = [int(v) for v in magnitudes]
    t16 = noise_threshold(m, noise_start, noise_log2, factor)
    first = max(search_start, noise_start + (1 << noise_log2))
    for n in range(first, min(search_end, TAPS - 1) + 1):
        if 16 * m[n] > t16:
            if n == 0 or 16 * m[n - 1] > t16:
                frac = 0
            else:
                frac = min(255, (256 * (16 * m[n] - t16)) // (16 * (m[n] - m[n - 1])))
            return True, n, frac
    return False, 0, 0


def report_word(found, index, frac):
    """{found[31], frac[23:16], index[8:0]}, as LAST_FP."""
    return (int(found) << 31) | (frac << 16) | index


# UNITS

def drift_estimate(taps, acc, k, window, drift):
    """Estimator of fragment k >= 1 from its antenna-0 taps (512, 2) and ACC0 (512, 2)."""
    d0 = integer_lag(drift)
    x_window = estimator_window(taps, window, d0)
    s_window = running_sum_scale(np.asarray(acc, dtype=np.int64)[window:window + WINDOW_TAPS], k)
    correlation = correlate(x_window, s_window)
    magnitudes = []
    angles = []
    for re, im in correlation:
        magnitude, angle = vectoring(re >> 8, im >> 8)
        magnitudes.append(magnitude)
        angles.append(angle)
    delta, limit = fit(*magnitudes)
    return {
        "d0": d0,
        "correlation": correlation,
        "magnitudes": magnitudes,
        "angle": angles[1],
        "delta": delta,
        "limit": limit,
    }


def pass_taps(taps, m):
    """The 515 taps x[m-1] to x[m+513] that a pass streams into a lane, zero outside 0 to 511."""
    taps = np.asarray(taps, dtype=np.int64)
    stream = np.zeros((TAPS + 3, 2), dtype=np.int64)
    for j in range(TAPS + 3):
        t = m - 1 + j
        if 0 <= t < TAPS:
            stream[j] = taps[t]
    return stream


def lane_pass(taps, m, p, quad, dirs):
    """One antenna's (512, 2) taps through interpolator, round and rotator, as (512, 2)."""
    stream = pass_taps(taps, m)
    window = [stream[j:j + TAPS] for j in range(4)]
    y = interpolate_tap(window, interp_coefficients(p))
    r = round_tap(y)
    x_out, y_out = rotate(r[:, 0], r[:, 1], quad, dirs)
    return np.stack([x_out, y_out], axis=1)


def lane_passes(lanes, mask):
    """The antennas of each pass over a fragment. Two lanes take antennas 0 and 1 in the lower
    pass and 2 and 3 in the upper one, which runs only when the mask uses one of them."""
    used = [a for a in range(ANTENNAS) if (mask >> a) & 1]
    if lanes == 4:
        return [used]
    if lanes == 2:
        upper = [a for a in used if a >= 2]
        return [[a for a in used if a < 2]] + ([upper] if upper else [])
    raise ValueError(f"LANES = {lanes} is not implemented")


# REGISTERS

class Registers:
    """Configuration registers after reset, with the write rules of the register port."""

    RESET = {
        LANE_MASK: 0xF,
        FRAG_COUNT: 1,
        EST_WINDOW: 0,
        EST_THRESHOLD: 0,
        OUT_SHIFT: 0,
        NOISE_WINDOW: 0x00050000,
        SEARCH_WINDOW: 0x01FF0000,
        FP_FACTOR: 0x040,
    }

    def __init__(self, writes=(), lanes=4):
        self.lanes = lanes
        self.values = dict(self.RESET)
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        data = int(data) & 0xFFFFFFFF
        if address == LANE_MASK:
            self.values[address] = (data & 0xF) | 1
        elif address == FRAG_COUNT:
            if data & 0xFF:
                self.values[address] = data & 0xFF
        elif address == EST_WINDOW:
            self.values[address] = min(data & 0x1FF, 447)
        elif address == EST_THRESHOLD:
            self.values[address] = data
        elif address == OUT_SHIFT:
            self.values[address] = min(data & 0x1F, 16)
        elif address == NOISE_WINDOW:
            self.values[address] = (data & 0x1FF) | (min((data >> 16) & 0xF, 8) << 16)
        elif address == SEARCH_WINDOW:
            self.values[address] = data & 0x01FF01FF
        elif address == FP_FACTOR:
            self.values[address] = data & 0xFFF

    def read(self, address):
        if address == ID:
            return 0x52460000 | (1 << 8) | self.lanes
        return self.values.get(address, 0)

    def snapshot(self):
        v = self.values
        return {
            "mask": v[LANE_MASK],
            "count": v[FRAG_COUNT],
            "window": v[EST_WINDOW],
            "threshold": v[EST_THRESHOLD],
            "shift": v[OUT_SHIFT],
            "noise_start": v[NOISE_WINDOW] & 0x1FF,
            "noise_log2": (v[NOISE_WINDOW] >> 16) & 0xF,
            "search_start": v[SEARCH_WINDOW] & 0x1FF,
            "search_end": (v[SEARCH_WINDOW] >> 16) & 0x1FF,
            "factor": v[FP_FACTOR],
        }


# SESSIONS

class Fragment:
    """Header (k, P, Dp) and taps of one fragment, taps as (512, 4, 2) signed 16-bit (I, Q)."""

    def __init__(self, k, phase, drift, taps):
        self.k = int(k) & 0xFF
        self.phase = int(phase) & 0xFFFF
        self.drift = wrap(drift, 16)
        self.taps = np.asarray(taps, dtype=np.int64)
        assert self.taps.shape == (TAPS, ANTENNAS, 2)
        assert _in_range(self.taps, 16)


class Block:
    """The block seen from its ports: fragments in, CIRs, reports and status out."""

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else Registers()
        self.config = None
        self.expected = None      # next fragment number, None without a valid session
        self.acc = np.zeros((TAPS, ANTENNAS, 2), dtype=np.int64)
        self.status = 0
        self.last_residual = 0
        self.last_magnitude = 0
        self.last_fp = 0
        self.outputs = []
        self.debug = []

    def push(self, fragment):
        k = fragment.k
        if k == 0:
            self.config = self.registers.snapshot()
            self.expected = 0
        if self.expected is None or k != self.expected:
            self.status |= STATUS_ORDER
            self.expected = None
            self.debug.append({"k": k, "accepted": False})
            return
        self._combine(fragment)
        self.expected = k + 1
        if self.expected == self.config["count"]:
            self._finish()
            self.expected = None

    def _combine(self, fragment):
        config = self.config
        k = fragment.k
        info = {"k": k, "accepted": True, "estimated": False, "applied": False}
        theta = fragment.phase
        delay = fragment.drift

        # estimate
        if k >= 1:
            estimate = drift_estimate(fragment.taps[:, 0], self.acc[:, 0], k,
                                      config["window"], fragment.drift)
            info.update(estimate)
            info["estimated"] = True
            residual = (estimate["angle"] - fragment.phase) & 0xFFFF
            info["residual"] = residual
            if estimate["limit"]:
                self.status |= STATUS_FIT_LIMIT
            self.last_residual = residual | ((estimate["delta"] & 0x3FF) << 16)
            self.last_magnitude = estimate["magnitudes"][1]
            if estimate["magnitudes"][1] > config["threshold"]:
                info["applied"] = True
                theta = estimate["angle"]
                delay = 256 * estimate["d0"] + estimate["delta"]

        # fragment constants
        assert _in_range(delay, 17)
        m, p = alignment(delay)
        assert _in_range(m, 9)
        quad, dirs = rotation_directions(theta)
        info.update({"theta": theta, "delay": delay, "m": m, "p": p, "quad": quad, "dirs": dirs})

        # lanes and accumulators, pass by pass
        info["passes"] = lane_passes(self.registers.lanes, config["mask"])
        for antennas in info["passes"]:
            for a in antennas:
                rotated = lane_pass(fragment.taps[:, a], m, p, quad, dirs)
                if k == 0:
                    self.acc[:, a] = rotated
                else:
                    self.acc[:, a] = saturate(self.acc[:, a] + rotated, 32)
        self.debug.append(info)

    def _finish(self):
        config = self.config
        cir = np.zeros((TAPS, ANTENNAS, 2), dtype=np.int64)
        for a in range(ANTENNAS):
            if (config["mask"] >> a) & 1:
                cir[:, a] = output_shift(self.acc[:, a], config["shift"])
        magnitudes = tap_magnitude(cir, config["mask"])
        found, index, frac = first_path(magnitudes, config["noise_start"], config["noise_log2"],
                                        config["search_start"], config["search_end"],
                                        config["factor"])
        self.last_fp = report_word(found, index, frac)
        self.outputs.append({
            "cir": cir,
            "report": (found, index, frac),
            "magnitudes": magnitudes,
            "threshold": noise_threshold(magnitudes, config["noise_start"],
                                         config["noise_log2"], config["factor"]),
        })

    def status_word(self):
        """STATUS as read once the block is idle (busy clear)."""
        return self.status


def run_session(registers, fragments):
    """Run a fragment stream through the block: (outputs, block) with status and debug."""
    if not isinstance(registers, Registers):
        registers = Registers(registers)
    block = Block(registers)
    for fragment in fragments:
        block.push(fragment)
    return block.outputs, block


def cir_words(cir):
    """The CIR as 2048 words {Q, I}, antenna 0 to 3 for tap 0, then tap 1 and on."""
    cir = np.asarray(cir, dtype=np.int64)
    return [((int(cir[n, a, 1]) & 0xFFFF) << 16) | (int(cir[n, a, 0]) & 0xFFFF)
            for n in range(TAPS) for a in range(ANTENNAS)]
