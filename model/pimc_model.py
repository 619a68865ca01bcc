# Boaster-PIMC reference model

import argparse
import bisect
import heapq
import math
import sys

import timing

NUM_WEIGHTS = 8

TAP_SPLIT = {
    6: (2, 2, 1, 1),
    7: (2, 2, 2, 1),
    8: (2, 2, 2, 2),
    9: (3, 2, 2, 2),
    10: (3, 3, 2, 2),
}

CORDIC_ANGLES = (
    536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838,
    5340245, 2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861,
)
CORDIC_START = 19893

RSQRT_SEED = (
    129071, 125329, 121894, 118728, 115796, 113071, 110530, 108152,
    105922, 103824, 101847, 99978, 98208, 96529, 94934, 93415,
    91966, 90583, 89261, 87995, 86781, 85616, 84497, 83420,
    82384, 81385, 80422, 79492, 78594, 77726, 76885, 76072,
    75283, 74519, 73778, 73058, 72359, 71679, 71019, 70376,
    69750, 69141, 68548, 67969, 67405, 66855, 66318, 65794,
)
RSQRT_ZERO_M = 131071
RSQRT_ZERO_K = 19

ALPHA_MAX = (1 << 40) - 1
MEAS_VAR_FLOOR = 16


# Fixed-point primitives

def rnd(x, s):
    """Round half up by s bits: (x + 2^(s-1)) >> s, and x itself for s = 0."""
    if s < 0:
        raise ValueError("negative rounding shift %d" % s)
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, width):
    """Clamp x to the range of a signed number of the given width."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return high if x > high else low if x < low else x


def shr(x, s):
    if s < 0:
        raise ValueError("negative shift %d" % s)
    return x >> s


def wrap(x, width):
    """Two's complement wrap of x to a signed number of the given width."""
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(c, a):
    return (c * a[0], c * a[1])


def crnd(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def isqrt(x):
    """Integer square root, rounded down."""
    if x < 0:
        raise ValueError("isqrt of a negative number")
    return math.isqrt(x)


def taps(num_weights=NUM_WEIGHTS):
    """(term, tap) of every weight index k, term 0's taps first."""
    order = []
    for term, count in enumerate(TAP_SPLIT[num_weights]):
        for tap in range(count):
            order.append((term, tap))
    return order


# Basis generator

def basis_terms(i0, q0, i1, q1):
    """Four unrotated third-order terms of one TX sample, s16 each."""
    m0 = rnd(i0 * i0 + q0 * q0, 15)
    m1 = rnd(i1 * i1 + q1 * q1, 15)
    s0 = (rnd(i0 * i0 - q0 * q0, 15), rnd(2 * i0 * q0, 15))
    s1 = (rnd(i1 * i1 - q1 * q1, 15), rnd(2 * i1 * q1, 15))
    term0 = (sat(rnd(i0 * m0, 17), 16), sat(rnd(q0 * m0, 17), 16))
    term1 = (sat(rnd(i1 * m1, 17), 16), sat(rnd(q1 * m1, 17), 16))
    term2 = (sat(rnd(s0[0] * i1 + s0[1] * q1, 17), 16),
             sat(rnd(s0[1] * i1 - s0[0] * q1, 17), 16))
    term3 = (sat(rnd(s1[0] * i0 + s1[1] * q0, 17), 16),
             sat(rnd(s1[1] * i0 - s1[0] * q0, 17), 16))
    return [term0, term1, term2, term3]


def cordic(phase):
    """Cosine and sine codes (s16) of a 32-bit phase, 2^32 per turn."""
    phase &= 0xFFFFFFFF
    quadrant = phase >> 30
    z = phase & 0x3FFFFFFF
    x = CORDIC_START
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
    if quadrant == 0:
        c, s = x, y
    elif quadrant == 1:
        c, s = -y, x
    elif quadrant == 2:
        c, s = -x, -y
    else:
        c, s = y, -x
    return sat(c, 16), sat(s, 16)


def rotate(term, c, s):
    return (sat(rnd(term[0] * c - term[1] * s, 15), 16),
            sat(rnd(term[0] * s + term[1] * c, 15), 16))


def basis_sample(i0, q0, i1, q1, phase):
    """Rotated basis words b of one TX sample, as written to the window."""
    c, s = cordic(phase)
    return [rotate(t, c, s) for t in basis_terms(i0, q0, i1, q1)]


# MAC array

def broadcast(w):
    """Broadcast weights (s14, unit 2^-11) from engine weights (s24, 2^-21)."""
    return [(sat(rnd(x[0], 10), 14), sat(rnd(x[1], 10), 14)) for x in w]


def estimate(weights, h):
    acc = (0, 0)
    for wk, hk in zip(weights, h):
        acc = cadd(acc, cmul(wk, hk))
    return csat(crnd(acc, 11), 20)


def residual(rx, est, symmetric=False):
    """Residual (s16) and innovation (s18) of one branch.

    With symmetric set (revision A1, change b) the residual stops at -32767,
    while the innovation keeps the full range.
    """
    diff = csub(rx, est)
    res = csat(diff, 16)
    if symmetric:
        res = (max(res[0], -32767), max(res[1], -32767))
    return res, csat(diff, 18)


# Reciprocal square root

def _rsqrt_step(y, m):
    a = (y * y) >> 16
    b = (m * a) >> 18
    t = 3 * (1 << 16) - b
    assert t >= 0
    return (y * t) >> 17


def rsqrt_detail(a):
    """(M, k, m, zero) for an unsigned 40-bit argument."""
    if a < 0 or a >> 40:
        raise ValueError("rsqrt argument out of range: %d" % a)
    if a == 0:
        return RSQRT_ZERO_M, RSQRT_ZERO_K, 0, True
    leading = 40 - a.bit_length()
    k = leading >> 1
    normal = a << (2 * k)
    m = normal >> 22
    y0 = RSQRT_SEED[(normal >> 34) - 16]
    y1 = _rsqrt_step(y0, m)
    return _rsqrt_step(y1, m), k, m, False


def rsqrt(a):
    """(M, k) with 1/sqrt(a) ~= M * 2^(k - 36)."""
    mantissa, k, _, _ = rsqrt_detail(a)
    return mantissa, k


# Factor layout

def factor_address(branch, i, j):
    return 128 * branch + j * (j - 1) // 2 + i - 1


def pack_word(value):
    """32-bit SRAM word {Q, I} of a pair of 16-bit codes."""
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack_word(word):
    return (wrap(word & 0xFFFF, 16), wrap(word >> 16, 16))


def initial_factor(p0, num_weights=NUM_WEIGHTS):
    diagonal = min(32767, isqrt(p0))
    factor = {}
    for j in range(1, num_weights + 1):
        for i in range(1, j + 1):
            factor[(i, j)] = (diagonal, 0) if i == j else (0, 0)
    return factor


# Measurement update

def measurement_update(U, h, R, e, w, p0):
    """Carlson column update of one branch.

    U maps (i, j), 1-based with i <= j, to (I, Q) codes. h, e and w are
    0-based lists of (I, Q) codes, h[i-1] belonging to axis i. Returns
    (U', w', caps, detail) where detail holds the intermediate values.
    """
    n = len(h)
    alpha = max(R, MEAS_VAR_FLOOR)
    m_prev_mantissa, k_prev, m_prev, _ = rsqrt_detail(alpha)
    kn = [(0, 0)] * n
    row_sum = [0] * n
    new_U = {}
    alphas = [alpha]
    coefficients = []

    for j in range(1, n + 1):
        # Column sum and variance
        phi = (0, 0)
        for i in range(1, j + 1):
            phi = cadd(phi, cmul(h[i - 1], U[(i, j)]))
        phi = crnd(phi, 8)
        g = rnd(phi[0] * phi[0] + phi[1] * phi[1], 18)
        alpha = min(ALPHA_MAX, alpha + g)
        alphas.append(alpha)
        mantissa, k, m, _ = rsqrt_detail(alpha)

        # Rotation coefficients
        t = (m_prev * m_prev_mantissa) >> 18
        c = min(1 << 17, shr(t * mantissa, 15 + k_prev - k))
        d = (sat(rnd(phi[0] * mantissa, 28 - k), 19),
             sat(rnd(phi[1] * mantissa, 28 - k), 19))
        coefficients.append((phi, c, d))

        # Column above the diagonal
        for i in range(1, j):
            old = U[(i, j)]
            gain = kn[i - 1]
            new_U[(i, j)] = csat(crnd(csub(cscale(c, old), cmul(d, gain)), 17), 16)
            kn[i - 1] = csat(crnd(cadd(cscale(c, gain), cmul(conj(d), old)), 17), 20)

        # Diagonal
        diagonal = U[(j, j)][0]
        new_U[(j, j)] = (sat(rnd(c * diagonal, 17), 16), 0)
        kn[j - 1] = (sat(rnd(d[0] * diagonal, 17), 20), sat(rnd(-d[1] * diagonal, 17), 20))

        for i in range(1, j + 1):
            entry = new_U[(i, j)]
            row_sum[i - 1] += entry[0] * entry[0] + entry[1] * entry[1]

        m_prev_mantissa, k_prev, m_prev = mantissa, k, m

    # Weight step
    en = (sat(rnd(e[0] * m_prev_mantissa, 24 - k_prev), 16),
          sat(rnd(e[1] * m_prev_mantissa, 24 - k_prev), 16))
    new_w = []
    for i in range(n):
        step = crnd(cmul(kn[i], en), 8)
        new_w.append(csat(cadd(w[i], step), 24))
    caps = [row_sum[i] >= p0 for i in range(n)]
    detail = {"alpha": alphas, "coefficients": coefficients, "kn": kn,
              "en": en, "row_sum": row_sum, "M": m_prev_mantissa, "k": k_prev}
    return new_U, new_w, caps, detail


# Process noise

def process_sigma(q):
    return min(32767, 4 * isqrt(q))


def rank_one(U, i, sigma, flags=None):
    """Add (sigma, 0) along axis i (1-based) in place of a copy of U.

    flags, if given, is a dict whose "rsqrt_zero" entry is set when a
    step meets a zero argument.
    """
    new_U = dict(U)
    v = {l: (0, 0) for l in range(1, i + 1)}
    v[i] = (sigma, 0)
    for j in range(i, 0, -1):
        # Rotation of column j against v
        diagonal = new_U[(j, j)][0]
        p2 = diagonal * diagonal + v[j][0] * v[j][0] + v[j][1] * v[j][1]
        mantissa, k, _, zero = rsqrt_detail(p2)
        if zero and flags is not None:
            flags["rsqrt_zero"] = True
        c = min(1 << 17, shr(diagonal * mantissa, 19 - k))
        s = (sat(shr(v[j][0] * mantissa, 19 - k), 19), sat(shr(v[j][1] * mantissa, 19 - k), 19))
        column = {l: new_U[(l, j)] for l in range(1, j + 1)}
        for l in range(1, j + 1):
            entry = csat(crnd(cadd(cscale(c, column[l]), cmul(conj(s), v[l])), 17), 16)
            if l == j:
                entry = (entry[0], 0)
            new_U[(l, j)] = entry
        for l in range(1, j):
            v[l] = csat(crnd(csub(cscale(c, v[l]), cmul(s, column[l])), 17), 20)
    return new_U


def row_caps(U, p0, num_weights=NUM_WEIGHTS):
    """Cap flags: each row sum of |U|^2 (codes) against p0."""
    caps = []
    for i in range(1, num_weights + 1):
        total = sum(U[(i, j)][0] ** 2 + U[(i, j)][1] ** 2 for j in range(i, num_weights + 1))
        caps.append(total >= p0)
    return caps


def process_noise(U, caps, q, flags=None):
    """Rank-one updates of every axis whose cap flag is clear.

    Returns (U', axes) with axes the 1-based axes that took noise.
    """
    sigma = process_sigma(q)
    axes = [i for i in range(1, len(caps) + 1) if not caps[i - 1]]
    for i in axes:
        U = rank_one(U, i, sigma, flags)
    return U, axes


# Registers

ADDRESS = {
    "ID": 0x000,
    "CONTROL": 0x004,
    "DELAY": 0x008,
    "NCO_STEP": 0x00C,
    "P0": 0x010,
    "MEAS_VAR0": 0x014,
    "MEAS_VAR1": 0x018,
    "PROC_VAR0": 0x01C,
    "PROC_VAR1": 0x020,
    "STATUS": 0x040,
    "SPACING": 0x044,
    "GAIN_STEP0": 0x048,
    "GAIN_STEP1": 0x04C,
    "UPDATES0": 0x050,
    "UPDATES1": 0x054,
    "UPDATE_LAT": 0x058,
    "RX_COUNT": 0x05C,
}
REGISTER_AT = {address: name for name, address in ADDRESS.items()}

ID_VALUE = 0x50494D43
SETTING_RESET = {
    "CONTROL": 0,
    "DELAY": 5,
    "NCO_STEP": 0,
    "P0": 0x01000000,
    "MEAS_VAR0": 0x00010000,
    "MEAS_VAR1": 0x00010000,
    "PROC_VAR0": 0x00000100,
    "PROC_VAR1": 0x00000100,
}
STATUS_REGISTERS = ("STATUS", "SPACING", "GAIN_STEP0", "GAIN_STEP1",
                    "UPDATES0", "UPDATES1", "UPDATE_LAT", "RX_COUNT")
STATUS_ADDRESSES = tuple(ADDRESS[name] for name in STATUS_REGISTERS)

DELAY_MIN = 5
DELAY_MAX = 500
WINDOW_DEPTH = 512
UPDATE_PERIOD = 16

# Changes of revision A1 over A0: (a) a gain-step flag stops the commit of its
# branch's update and passes the turn, (b) residuals saturate at -32767
A1_CHANGES = frozenset("ab")


def merge_strobe(old, data, strobe):
    value = old
    for byte in range(4):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            value = (value & ~mask) | (data & mask)
    return value & 0xFFFFFFFF


def setting_write(name, old, data, strobe=0xF):
    """Stored value of a setting after a write.

    DELAY takes D from bits [15:0] of the merged word and holds it to
    5 .. 500, so that a written 600 reads back as 500.
    """
    merged = merge_strobe(old, data, strobe)
    if name == "CONTROL":
        return merged & 0x7
    if name == "DELAY":
        delay = min(DELAY_MAX, max(DELAY_MIN, merged & 0xFFFF))
        return delay | (merged & 0xF0000)
    return merged


# Cycle model

class ModelError(Exception):
    pass


class Job:
    def __init__(self, kind, branch, start, last):
        self.kind = kind
        self.branch = branch
        self.start = start
        self.last = last
        self.matched = False
        self.commit_cycle = None
        self.sample = None
        self.result = None
        self.residual_cycle = None


class Read:
    def __init__(self, cycle, address, handshake):
        self.cycle = cycle
        self.address = address
        self.handshake = handshake
        self.sample_cycle = handshake - 1
        self.value = None
        self.error = False


class SettingHistory:
    """Values of one setting as the core sees them, cycle by cycle."""

    def __init__(self, value):
        self.cycles = [-(1 << 40)]
        self.values = [value]

    def change(self, cycle, value):
        index = bisect.bisect_right(self.cycles, cycle)
        self.cycles.insert(index, cycle)
        self.values.insert(index, value)

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.cycles, cycle) - 1]


class Pimc:
    """Cycle model of the block, driven by the events of a .stim file.

    Events are (cycle, kind, args) tuples with the kinds and argument order
    of the .stim format: TX, RX, WR, RD, RSTCORE, RSTAXI and END. The work
    of cycle c sees the registers as they stand in cycle c, and what it
    changes is seen from cycle c+1. changes holds the A1 changes to apply
    ("a", "b" or both); the default is revision A0.
    """

    def __init__(self, num_weights=NUM_WEIGHTS, track_status=True, keep_samples=True,
                 changes=()):
        self.changes = frozenset(changes)
        if not self.changes <= A1_CHANGES:
            raise ValueError("unknown A1 changes %s" % "".join(sorted(self.changes - A1_CHANGES)))
        self.num_weights = num_weights
        self.entries = num_weights * (num_weights + 1) // 2
        self.taps = taps(num_weights)
        self.split = TAP_SPLIT[num_weights]
        self.track_status = track_status
        self.keep_samples = keep_samples
        self.commit_hook = None
        self.heap = []
        self.queue = {}
        self.epoch = 0
        self.cycle = 0
        self.residuals = []
        self.reads = []
        self.updates = []
        self.samples = []
        self.jobs = []
        self.noise_rounds = []
        self.status_history = []
        self.axi_regs = dict(SETTING_RESET)
        self.setting = {name: SettingHistory(value) for name, value in SETTING_RESET.items()}
        self.axi_blocked = (-(1 << 40), 2 * timing.RESET_SYNC_STAGES)
        self.refused = [(-(1 << 40), timing.RESET_SYNC_STAGES - 1)]
        self.core_in_reset = True
        self._reset_core_state()
        self._schedule(timing.RESET_SYNC_STAGES, "core_release", None, core=False)

    # Event queue

    def _schedule(self, cycle, kind, payload, core=True):
        if cycle < self.cycle:
            raise ModelError("event %s scheduled in the past" % kind)
        if cycle not in self.queue:
            self.queue[cycle] = {}
            heapq.heappush(self.heap, cycle)
        self.queue[cycle].setdefault(kind, []).append((payload, self.epoch if core else None))

    def _take(self, cycle, kind):
        entries = self.queue.get(cycle)
        if not entries:
            return []
        return [payload for payload, epoch in entries.pop(kind, ())
                if epoch is None or epoch == self.epoch]

    def _reset_core_state(self):
        n = self.num_weights
        self.release_cycle = None

        # Streams and window
        self.tx_count = 0
        self.tx_valid_cycle = {}
        self.tx_valid_cycles = []
        self.basis = {}
        self.phase = 0
        self.phase_ahead = 0
        self.last_tx_accept = None
        self.last_rx_accept = None
        self.rx_count = 0
        self.first_index = [(-(1 << 40), 0)]
        self.pending = True
        self.block_last = None
        self.base = None
        self.tap_entries = None
        self.tap0_read = None
        self.next_estimate = None
        self.rx_record = {}
        self.events_now = set()
        self.residual_now = None

        # Engine
        self.weights = [[(0, 0)] * n for _ in range(2)]
        self.factor = [initial_factor(0, n) for _ in range(2)]
        self.bank = [0, 0]
        self.update_count = [0, 0]
        self.caps = [[False] * n for _ in range(2)]
        self.p0 = [0, 0]
        self.init_pending = [True, True]
        self.noise_pending = [False, False]
        self.weights_new = [False, False]
        self.job = None
        self.free_from = None
        self.turn = 0
        self.mac_weights = [[(0, 0)] * n for _ in range(2)]
        self.latency = None

        # Status
        self.tx_overrun = False
        self.rx_overrun = False
        self.rsqrt_zero = False
        self.spacing_least = 255
        self.spacing_greatest = 0
        self.gain_step = [0, 0]
        self.update_total = [0, 0]
        self.update_latency = 0
        self.rx_total = 0

    # Registers as read

    def status_value(self, name):
        if name == "STATUS":
            running_init = self.job is not None and self.job.kind == "init"
            busy = any(self.init_pending) or running_init
            return (int(self.tx_overrun) | int(self.rx_overrun) << 1
                    | int(self.rsqrt_zero) << 2 | int(busy) << 8)
        if name == "SPACING":
            return self.spacing_least | self.spacing_greatest << 8
        if name == "UPDATE_LAT":
            return self.update_latency
        counters = {
            "GAIN_STEP0": self.gain_step[0],
            "GAIN_STEP1": self.gain_step[1],
            "UPDATES0": self.update_total[0],
            "UPDATES1": self.update_total[1],
            "RX_COUNT": self.rx_total,
        }
        return counters[name] & 0xFFFFFFFF

    def status_stable(self, name, first, last):
        """True when the status register does not change in cycles first .. last."""
        index = STATUS_REGISTERS.index(name)
        before = None
        for cycle, snapshot in self.status_history:
            if cycle <= first:
                before = snapshot[index]
            elif cycle <= last:
                if before is not None and snapshot[index] != before:
                    return False
                before = snapshot[index]
        return True

    def register_value(self, address, cycle):
        name = REGISTER_AT.get(address)
        if name is None:
            return 0
        if name == "ID":
            return ID_VALUE
        if name in SETTING_RESET:
            return self.setting[name].at(cycle)
        return self.status_value(name)

    def setting_at(self, name, cycle):
        return self.setting[name].at(cycle)

    def adapt_enabled(self, branch, cycle):
        return bool(self.setting_at("CONTROL", cycle) >> (branch + 1) & 1)

    def adapt_before(self, branch, cycle):
        """The engine's copy of adapt_en from the cycle before, 1 after a reset."""
        if cycle == self.release_cycle:
            return True
        return self.adapt_enabled(branch, cycle - 1)

    def cancel_enabled(self, cycle):
        return bool(self.setting_at("CONTROL", cycle) & 1)

    # Driver

    def run(self, events):
        stim = {}
        end = None
        for event in events:
            stim.setdefault(event[0], []).append(event)
            heapq.heappush(self.heap, event[0])
            if event[1] == "END":
                end = event[0]
        if end is None:
            raise ModelError("stimulus has no END")
        last = None
        while self.heap:
            cycle = heapq.heappop(self.heap)
            if cycle == last:
                continue
            if cycle > end:
                break
            last = cycle
            self.cycle = cycle
            self._process(cycle, stim.get(cycle, []))
        return self

    def _process(self, cycle, stim):
        # Resets
        if self._take(cycle, "core_wipe"):
            self.epoch += 1
            self._reset_core_state()
            self.core_in_reset = True
        if self._take(cycle, "core_release"):
            self.core_in_reset = False
            self.release_cycle = cycle
            if self.cancel_enabled(cycle):
                self.events_now.add("rise")
                self._rise(cycle)
        for event in stim:
            if event[1] == "RSTCORE":
                self._core_reset(cycle, event[2][0])
            elif event[1] == "RSTAXI":
                self._axi_reset(cycle, event[2][0])

        # Sample status for reads, before the changes of this cycle
        for read in self._take(cycle, "read_status"):
            read.value = self.register_value(read.address, cycle)
            read.error = self.core_in_reset and read.address in STATUS_ADDRESSES

        # AXI transfers raised in this cycle
        for event in stim:
            if event[1] in ("RD", "WR"):
                self._axi_transfer(cycle, event)

        # Settings and commands that reach the core in this cycle
        for name in self._take(cycle, "setting"):
            self._setting_visible(cycle, name)
        for payload in self._take(cycle, "status_write"):
            if not self.core_in_reset:
                self._status_write(cycle, payload)

        # Stream inputs registered in the cycle before
        for args in self._take(cycle, "tx_accept"):
            self._tx(cycle, args)
        for args in self._take(cycle, "rx_accept"):
            self._rx(cycle, args)
        if not self._refused(cycle):
            for event in stim:
                if event[1] in ("TX", "RX"):
                    kind = "tx_accept" if event[1] == "TX" else "rx_accept"
                    self._schedule(cycle + timing.INPUT_STAGE, kind, event[2])

        # Residual, estimate start and engine
        for index in self._take(cycle, "residual"):
            self._residual(cycle, index)
        est_start = False
        for index in self._take(cycle, "est_start"):
            est_start = True
            self._est_start(cycle, index)
        self._take(cycle, "wake")
        if not self.core_in_reset:
            self._engine(cycle, est_start)

        # Pairing events without an RX sample leave the pairing pending
        if self.events_now and self.last_rx_accept != cycle:
            self.pending = True
        self.events_now = set()

        if self.queue.get(cycle):
            raise ModelError("events left in cycle %d: %r" % (cycle, self.queue[cycle]))
        self.queue.pop(cycle, None)
        if self.track_status:
            snapshot = tuple(self.status_value(name) for name in STATUS_REGISTERS)
            if not self.status_history or self.status_history[-1][1] != snapshot:
                self.status_history.append((cycle + 1, snapshot))

    # Resets

    def _refused(self, cycle):
        return any(first <= cycle <= last for first, last in self.refused)

    def _core_reset(self, cycle, length):
        first = cycle + 1
        last = cycle + length + 1
        self.refused.append((first, last))
        self._schedule(first + 1, "core_wipe", None, core=False)
        self._schedule(last + 1, "core_release", None, core=False)

    def _axi_reset(self, cycle, length):
        # The reset is sampled at axi_clk edges, the even clk edges
        first = cycle + 1 + ((cycle + 1) & 1)
        last = cycle + 2 * length + 1
        last += last & 1
        for name, value in SETTING_RESET.items():
            changed = self.setting[name].at(first + 1) != value
            self.setting[name].change(first + 2, value)

            # The window sees a change of D or S as a DELAY write, and no pairing if both stay
            if name != "DELAY" or changed:
                self._schedule(first + 2, "setting", name, core=False)
        self.axi_regs = dict(SETTING_RESET)
        self.axi_blocked = (first + 2, last + 2)

    # AXI4-Lite

    def _axi_transfer(self, cycle, event):
        handshake = cycle + (cycle & 1) + timing.AXI_HANDSHAKE
        blocked_from, blocked_to = self.axi_blocked
        if blocked_from <= handshake <= blocked_to:
            handshake = blocked_to + 2
        address = event[2][0]
        name = REGISTER_AT.get(address)
        if event[1] == "RD":
            read = Read(cycle, address, handshake)
            self.reads.append(read)
            self._schedule(read.sample_cycle, "read_status", read, core=False)
            return
        data = event[2][1]
        if name in SETTING_RESET:
            value = setting_write(name, self.axi_regs[name], data)
            self.axi_regs[name] = value
            self.setting[name].change(handshake, value)
            self._schedule(handshake, "setting", name, core=False)
        elif name in ("STATUS", "SPACING"):
            self._schedule(handshake, "status_write", (name, data), core=False)

    def _setting_visible(self, cycle, name):
        if self.core_in_reset:
            return
        if name == "DELAY":
            self.events_now.add("delay")
            self.block_last = cycle + timing.DELAY_BLOCK - 1
        if name == "CONTROL" and self.cancel_enabled(cycle) and not self.cancel_enabled(cycle - 1):
            self.events_now.add("rise")
            self._rise(cycle)

    def _status_write(self, cycle, payload):
        name, data = payload
        if name == "SPACING":
            self.spacing_least = 255
            self.spacing_greatest = 0
            return
        if data & 1:
            self.tx_overrun = False
        if data & 2:
            self.rx_overrun = False
        if data & 4:
            self.rsqrt_zero = False

    # Sample streams

    def _tx(self, cycle, args):
        if self.last_tx_accept is not None and cycle - self.last_tx_accept < timing.VALID_SPACING:
            self.tx_overrun = True
            self.events_now.add("tx_overrun")
            return
        index = self.tx_count
        valid_cycle = cycle - timing.INPUT_STAGE
        self.tx_count += 1
        self.last_tx_accept = cycle
        self.tx_valid_cycle[index] = valid_cycle
        self.tx_valid_cycles.append(valid_cycle)

        # Rotate by the phase of two samples back; the step is read at tx_valid
        self.basis[index] = basis_sample(*args[:4], self.phase)
        self.phase = self.phase_ahead
        step = self.setting_at("NCO_STEP", valid_cycle)
        self.phase_ahead = (self.phase_ahead + step) & 0xFFFFFFFF

        old = index - 2 * WINDOW_DEPTH
        self.basis.pop(old, None)
        self.tx_valid_cycle.pop(old, None)
        if len(self.tx_valid_cycles) > 4 * WINDOW_DEPTH:
            del self.tx_valid_cycles[:2 * WINDOW_DEPTH]

    def _rise(self, cycle):
        """Record the first valid window index after a rise of cancel_en."""
        accepted_before = self.tx_count
        if self.last_tx_accept == cycle:
            accepted_before -= 1
        self.first_index.append((cycle + 1, accepted_before))

    def _first_index(self, cycle):
        for visible, value in reversed(self.first_index):
            if visible <= cycle:
                return value
        return 0

    def _newest_tx(self, valid_cycle):
        """Index of the newest accepted TX sample with tx_valid in or before the cycle."""
        below = bisect.bisect_right(self.tx_valid_cycles, valid_cycle)
        return self.tx_count - len(self.tx_valid_cycles) + below - 1

    def _entry_written(self, entry, cycle):
        valid_cycle = self.tx_valid_cycle.get(entry)
        return valid_cycle is not None and valid_cycle + timing.TX_READABLE <= cycle

    def _rx(self, cycle, args):
        if self.last_rx_accept is not None and cycle - self.last_rx_accept < timing.VALID_SPACING:
            self.rx_overrun = True
            self.events_now.add("rx_overrun")
            return
        index = self.rx_count
        valid_cycle = cycle - timing.INPUT_STAGE
        self.rx_count += 1
        self.rx_total += 1
        self.last_rx_accept = cycle
        if self.last_tx_accept is None:
            spacing = 255
        else:
            spacing = min(255, cycle - self.last_tx_accept)
        self.spacing_least = min(self.spacing_least, spacing)
        self.spacing_greatest = max(self.spacing_greatest, spacing)

        # Pairing and cancellation
        pending = self.pending or bool(self.events_now)
        blocked = self.block_last is not None and cycle <= self.block_last
        pairing = pending and not blocked
        cancelled = self.cancel_enabled(cycle) and not pending
        self.pending = pending and not pairing
        delay = self.setting_at("DELAY", cycle) & 0x1FF
        guard = self.setting_at("DELAY", cycle) >> 16 & 0xF
        first = self._first_index(cycle + 1)
        if pairing:
            self.base = self._newest_tx(valid_cycle - guard) - delay
        elif self.base is not None:
            self.base += 1

        # Taps of the next estimate: the shadow at a pending sample, else a shift
        if pending:
            self.tap_entries = None
            if pairing:
                self.tap_entries = []
                for term, count in enumerate(self.split):
                    column = []
                    for tap in range(count):
                        entry = self.base + 1 - tap
                        valid = entry >= first
                        if valid and not self._entry_written(entry, cycle):
                            raise ModelError("shadow entry %d paired in cycle %d before its write"
                                             % (entry, cycle))
                        column.append((entry, valid))
                    self.tap_entries.append(column)
        elif self.tap_entries is not None:
            if self.tap0_read is None or self.tap0_read[0] != self.base + 1:
                raise ModelError("tap-0 read of RX sample %d missing" % index)
            self.tap_entries = [[self.tap0_read] + column[:-1] for column in self.tap_entries]

        # Tap-0 read for the sample after next, judged one cycle later
        self.tap0_read = None
        if self.base is not None and not (pending and not pairing):
            entry = self.base + 2
            judge = cycle + 1
            valid = (entry >= first and self._entry_written(entry, judge)
                     and self.tx_count - entry <= WINDOW_DEPTH)
            self.tap0_read = (entry, valid)

        # Residual and innovation
        rx = [(args[0], args[1]), (args[2], args[3])]
        estimate_pair = [(0, 0), (0, 0)]
        h = None
        if cancelled:
            if self.next_estimate is None or self.next_estimate[0] != index:
                raise ModelError("no estimate for RX sample %d" % index)
            h = self.next_estimate[1]
            estimate_pair = self.next_estimate[2]
        outputs = [residual(rx[r], estimate_pair[r], "b" in self.changes) for r in (0, 1)]
        self.rx_record[index] = {
            "index": index, "cycle": valid_cycle, "cancelled": cancelled, "pairing": pairing,
            "rx": rx, "estimate": estimate_pair, "h": h,
            "residual": [outputs[0][0], outputs[1][0]],
            "innovation": [outputs[0][1], outputs[1][1]],
            "gain_step": (args[4], args[5]),
        }
        self.next_estimate = None
        self._schedule(valid_cycle + timing.L_RX, "residual", index)
        self._schedule(valid_cycle + timing.EST_OFFSET, "est_start", index + 1)

    def _residual(self, cycle, index):
        record = self.rx_record.pop(index)
        record["out_cycle"] = cycle
        res = record["residual"]
        self.residuals.append((cycle, (res[0][0], res[0][1], res[1][0], res[1][1])))
        if self.keep_samples:
            self.samples.append(record)
        for branch in (0, 1):
            if record["gain_step"][branch]:
                self.gain_step[branch] += 1
        self.residual_now = record

    # MAC array

    def _tap_values(self):
        h = []
        for term, count in enumerate(self.split):
            for tap in range(count):
                if self.tap_entries is None:
                    h.append((0, 0))
                    continue
                entry, valid = self.tap_entries[term][tap]
                h.append(self.basis[entry][term] if valid else (0, 0))
        return h

    def _est_start(self, cycle, index):
        for branch in (0, 1):
            if not self.weights_new[branch]:
                continue
            self.weights_new[branch] = False
            self.mac_weights[branch] = broadcast(self.weights[branch])
            if self.latency is not None and self.latency[0] == branch:
                self.update_latency = max(self.update_latency,
                                          min(0xFFFF, cycle - self.latency[1]))
                self.latency = None
        h = self._tap_values()
        estimates = [estimate(self.mac_weights[r], h) for r in (0, 1)]
        self.next_estimate = (index, h, estimates)

    # Kalman engine

    def _engine(self, cycle, est_start):
        rise = [self.adapt_enabled(b, cycle) and not self.adapt_before(b, cycle) for b in (0, 1)]
        fall = [not self.adapt_enabled(b, cycle) and self.adapt_before(b, cycle) for b in (0, 1)]
        record = self.residual_now
        self.residual_now = None

        # End of the running job
        job = self.job
        if job is not None:
            branch = job.branch
            update = job.kind == "mu"
            committed = job.commit_cycle is not None
            match = (update and not job.matched and record is not None
                     and record["index"] == job.sample)
            commit = match and record["cancelled"] and self.adapt_enabled(branch, cycle)
            flagged = "a" in self.changes and match and record["gain_step"][branch]
            if flagged:
                commit = False
            cancel = (rise[branch] or (update and not committed and fall[branch])
                      or (match and not commit)
                      or (update and not job.matched and not match
                          and cycle == job.start + timing.residual_last(self.num_weights)))
            if cancel:
                if committed and self.latency is not None:
                    self.latency = None
                self.job = None
                self.free_from = cycle + 1
            elif match:
                self._commit(cycle, job, record)
            elif cycle == job.last:
                self._finish(cycle, job)
                self.job = None
                self.free_from = cycle + 1

            # A flagged own sample passes the turn, so that the other branch is served next
            if flagged:
                self.turn = 1 - branch
            if self.job is None:
                self._schedule(cycle + 1, "wake", None)

        # Start a job when idle: initialization, process noise, then an update
        idle = self.job is None and (self.free_from is None or cycle >= self.free_from)
        if idle:
            eligible = [self.adapt_enabled(b, cycle) and self.adapt_before(b, cycle)
                        for b in (0, 1)]
            if any(self.init_pending):
                self._start_init(cycle, 0 if self.init_pending[0] else 1)
            elif any(self.noise_pending):
                self._start_noise(cycle, 0 if self.noise_pending[0] else 1)
            elif est_start and any(eligible):
                self._start_update(cycle, self.turn if eligible[self.turn] else 1 - self.turn)

        # A rising adapt_en asks for an initialization
        for branch in (0, 1):
            if rise[branch]:
                self.init_pending[branch] = True
                self._schedule(cycle + 1, "wake", None)

    def _start_job(self, kind, branch, cycle, last):
        job = Job(kind, branch, cycle, cycle + last)
        self.job = job
        self.jobs.append((cycle, kind, branch))
        self._schedule(job.last, "wake", None)
        return job

    def _start_init(self, cycle, branch):
        self._start_job("init", branch, cycle, timing.init_last(self.num_weights))
        self.init_pending[branch] = False
        self.noise_pending[branch] = False
        self.weights_new[branch] = False
        self.update_count[branch] = 0
        self.weights[branch] = [(0, 0)] * self.num_weights
        self.p0[branch] = self.setting_at("P0", cycle)
        if self.latency is not None and self.latency[0] == branch:
            self.latency = None

    def _start_noise(self, cycle, branch):
        self.noise_pending[branch] = False
        n = self.num_weights
        self.caps[branch] = row_caps(self.factor[branch], self.p0[branch], n)
        flags = {}
        factor, axes = process_noise(self.factor[branch], self.caps[branch],
                                     self.setting_at("PROC_VAR%d" % branch, cycle), flags)
        job = self._start_job("noise", branch, cycle, timing.noise_last(n, axes))
        job.result = (factor, flags, axes)
        self.noise_rounds.append((cycle, branch, axes))

    def _start_update(self, cycle, branch):
        if broadcast(self.weights[branch]) != self.mac_weights[branch]:
            raise ModelError("update of branch %d in cycle %d starts from weights that "
                             "the MAC array has not adopted" % (branch, cycle))
        job = self._start_job("mu", branch, cycle, timing.update_last(self.num_weights))
        self._schedule(cycle + timing.residual_last(self.num_weights), "wake", None)
        index, h, _ = self.next_estimate
        job.sample = index
        job.h = h
        job.weights = list(self.weights[branch])
        job.factor = self.factor[branch]
        job.meas_var = self.setting_at("MEAS_VAR%d" % branch, cycle)

    def _commit(self, cycle, job, record):
        job.matched = True
        job.commit_cycle = cycle
        job.residual_cycle = cycle
        job.innovation = record["innovation"][job.branch]
        job.result = measurement_update(job.factor, job.h, job.meas_var, job.innovation,
                                        job.weights, self.p0[job.branch])
        self.latency = (job.branch, cycle)

    def _finish(self, cycle, job):
        branch = job.branch
        if job.kind == "init":
            self.factor[branch] = initial_factor(self.p0[branch], self.num_weights)
            self.bank[branch] = 0
            self.caps[branch] = [False] * self.num_weights
            self.weights_new[branch] = True
            return
        if job.kind == "noise":
            factor, flags, axes = job.result
            self.factor[branch] = factor
            if flags.get("rsqrt_zero"):
                self.rsqrt_zero = True
            return
        factor, weights, caps, detail = job.result
        self.factor[branch] = factor
        self.weights[branch] = weights
        self.bank[branch] ^= 1
        if self.update_count[branch] == UPDATE_PERIOD - 1:
            self.noise_pending[branch] = True
        self.update_count[branch] = (self.update_count[branch] + 1) % UPDATE_PERIOD
        self.update_total[branch] += 1
        self.turn = 1 - branch
        self.weights_new[branch] = True
        self.updates.append((cycle, branch, job.sample, job.residual_cycle,
                             detail if self.keep_samples else None))
        if self.commit_hook is not None:
            self.commit_hook(self, branch, detail)


def run_events(events, num_weights=NUM_WEIGHTS, **options):
    return Pimc(num_weights, **options).run(events)


# Case files

def read_stim(path):
    """Events of a .stim file as (cycle, kind, args) tuples."""
    events = []
    with open(path) as stim:
        for line in stim:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            cycle = int(fields[0])
            kind = fields[1]
            if kind in ("WR", "RD"):
                args = tuple(int(field, 16) for field in fields[2:])
            else:
                args = tuple(int(field) for field in fields[2:])
            events.append((cycle, kind, args))
    return events


def main(arguments):
    """Print the residuals and read values that the model gives for .stim files."""
    parser = argparse.ArgumentParser(description="Run .stim files through the model.")
    parser.add_argument("--changes", default="", help="A1 changes to apply: a, b or ab")
    parser.add_argument("paths", nargs="*")
    options = parser.parse_args(arguments)
    for path in options.paths:
        model = run_events(read_stim(path), changes=options.changes)
        print("# %s: %d residuals" % (path, len(model.residuals)))
        for cycle, value in model.residuals:
            print("%d RES %d %d %d %d" % ((cycle,) + value))
        for read in model.reads:
            print("%d RD %03x %08x%s" % (read.cycle, read.address, read.value,
                                         " SLVERR" if read.error else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
