# Boaster-PIMC reference model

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


def residual(rx, est):
    """Residual (s16) and innovation (s18) of one branch."""
    diff = csub(rx, est)
    return csat(diff, 16), csat(diff, 18)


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

DELAY_MIN = 5
DELAY_MAX = 500
WINDOW_DEPTH = 512
UPDATE_PERIOD = 16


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
    def __init__(self, kind, branch, start):
        self.kind = kind
        self.branch = branch
        self.start = start
        self.aborted = False
        self.sample = None
        self.result = None
        self.residual_cycle = None


class Read:
    def __init__(self, cycle, address):
        self.cycle = cycle
        self.address = address
        self.value = None
        self.error = False
        self.sample_cycle = cycle


class Pimc:
    """Cycle model of the block, driven by the events of a .stim file.

    Events are (cycle, kind, args) tuples with the kinds and argument
    order of the .stim format: TX, RX, WR, RD, RSTCORE, RSTAXI and END.
    """

    def __init__(self, num_weights=NUM_WEIGHTS, track_status=True, keep_samples=True):
        self.num_weights = num_weights
        self.taps = taps(num_weights)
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
        self.status_history = []
        self.axi_regs = dict(SETTING_RESET)
        self.setting = dict(SETTING_RESET)
        self.axi_ready_from = 2 * timing.RESET_SYNC_STAGES
        self.core_in_reset = True
        self.control_seen = 0
        self._reset_core_state()
        self._schedule(timing.RESET_SYNC_STAGES, "core_release", None, core=False)

    def _schedule(self, cycle, kind, payload, core=True):
        if cycle < self.cycle:
            raise ModelError("event %s scheduled in the past" % kind)
        if cycle not in self.queue:
            self.queue[cycle] = {}
            heapq.heappush(self.heap, cycle)
        self.queue[cycle].setdefault(kind, []).append((payload, self.epoch if core else None))

    def _take(self, cycle, kinds):
        entries = self.queue.get(cycle)
        if not entries:
            return []
        taken = []
        for kind in kinds:
            for payload, epoch in entries.pop(kind, ()):
                if epoch is None or epoch == self.epoch:
                    taken.append((kind, payload))
        return taken

    def _reset_core_state(self):
        n = self.num_weights
        self.tx_count = 0
        self.tx_cycle = {}
        self.basis = {}
        self.phase = 0
        self.last_tx = None
        self.last_rx = None
        self.rx_count = 0
        self.base = None
        self.pairing_request = True
        self.fill_first = 0
        self.next_estimate = None
        self.rx_record = {}
        self.weights = [[(0, 0)] * n for _ in range(2)]
        self.factor = [initial_factor(self.setting["P0"], n) for _ in range(2)]
        self.bank = [0, 0]
        self.update_count = [0, 0]
        self.caps = [[False] * n for _ in range(2)]
        self.p0 = [self.setting["P0"]] * 2
        self.pending_init = [False, False]
        self.pending_noise = [False, False]
        self.job = None
        self.turn = 0
        self.broadcast = [None, None]
        self.mac_weights = [[(0, 0)] * n for _ in range(2)]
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
            busy = any(self.pending_init) or (self.job is not None and self.job.kind == "init")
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
            if cycle < first:
                before = snapshot[index]
            elif cycle <= last:
                if before is not None and snapshot[index] != before:
                    return False
                before = snapshot[index]
        return True

    def adapt_enabled(self, branch):
        return bool(self.setting["CONTROL"] >> (branch + 1) & 1)

    def cancel_enabled(self):
        return bool(self.setting["CONTROL"] & 1)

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
        for kind, payload in self._take(cycle, ("core_assert", "core_release",
                                                "axi_assert")):
            getattr(self, "_" + kind)(cycle, payload)
        for event in stim:
            if event[1] == "RSTCORE":
                self._schedule(cycle + timing.RESET_SYNC_STAGES - 1, "core_assert",
                               cycle + event[2][0] + timing.RESET_SYNC_STAGES, core=False)
            elif event[1] == "RSTAXI":
                self._schedule(cycle + 2 * timing.RESET_SYNC_STAGES, "axi_assert",
                               cycle + 2 * (event[2][0] + timing.RESET_SYNC_STAGES),
                               core=False)

        # AXI transfers, reads ahead of writes
        transfers = [event for event in stim if event[1] in ("RD", "WR")]
        transfers += [payload for kind, payload in self._take(cycle, ("axi_held",))]
        for event in sorted(transfers, key=lambda event: event[1] != "RD"):
            if cycle < self.axi_ready_from:
                self._schedule(self.axi_ready_from, "axi_held", event, core=False)
            else:
                self._axi_transfer(cycle, event)

        # Settings and status writes reach the core
        for kind, payload in self._take(cycle, ("setting", "status_write")):
            if kind == "setting":
                self._setting_visible(cycle, *payload)
            elif not self.core_in_reset:
                self._status_write(cycle, payload)

        # Engine writes
        for kind, payload in self._take(cycle, ("job_weights", "job_end")):
            if payload is self.job and (kind == "job_end" or not payload.aborted):
                getattr(self, "_" + kind)(cycle, payload)

        # Sample streams
        if not self.core_in_reset:
            for event in stim:
                if event[1] == "TX":
                    self._tx(cycle, event[2])
            for event in stim:
                if event[1] == "RX":
                    self._rx(cycle, event[2])
        for kind, payload in self._take(cycle, ("residual",)):
            self._residual(cycle, payload)

        # Estimate start and engine scheduling
        est_start = bool(self._take(cycle, ("est_start",)))
        if est_start:
            self._est_start(cycle)
        if not self.core_in_reset:
            self._engine_start(cycle, est_start)

        # Status sampling and reset clear
        for kind, payload in self._take(cycle, ("read_status",)):
            payload.value = self.register_value(payload.address)
            payload.error = self.core_in_reset
        if self._take(cycle, ("core_wipe",)):
            self.epoch += 1
            self._reset_core_state()
        if self.queue.get(cycle):
            raise ModelError("events left in cycle %d: %r" % (cycle, self.queue[cycle]))
        self.queue.pop(cycle, None)
        if self.track_status:
            snapshot = tuple(self.status_value(name) for name in STATUS_REGISTERS)
            if not self.status_history or self.status_history[-1][1] != snapshot:
                self.status_history.append((cycle, snapshot))

    # Resets

    def _core_assert(self, cycle, release):
        self.core_in_reset = True
        self._schedule(cycle, "core_wipe", None, core=False)
        self._schedule(release, "core_release", None, core=False)

    def _core_release(self, cycle, payload):
        self.core_in_reset = False
        self.control_seen = self.setting["CONTROL"]
        self.pending_init = [True, True]
        self.pairing_request = True
        self.fill_first = 0

    def _axi_assert(self, cycle, release):
        self.axi_ready_from = release
        self.axi_regs = dict(SETTING_RESET)
        visible = cycle + timing.AXI_RESET_VISIBLE - 2 * timing.RESET_SYNC_STAGES
        for name, value in SETTING_RESET.items():
            self._schedule(visible, "setting", (name, value), core=False)

    # AXI4-Lite

    def register_value(self, address):
        name = REGISTER_AT.get(address)
        if name is None:
            return 0
        if name == "ID":
            return ID_VALUE
        if name in SETTING_RESET:
            return self.axi_regs[name]
        return self.status_value(name)

    def _axi_transfer(self, cycle, event):
        address = event[2][0]
        name = REGISTER_AT.get(address)
        if event[1] == "RD":
            read = Read(cycle, address)
            self.reads.append(read)
            if name in STATUS_REGISTERS:
                read.sample_cycle = cycle + timing.AXI_READ_SAMPLE
                self._schedule(read.sample_cycle, "read_status", read, core=False)
            else:
                read.value = self.register_value(address)
            return
        data = event[2][1]
        visible = cycle + timing.AXI_WRITE_VISIBLE
        if name in SETTING_RESET:
            value = setting_write(name, self.axi_regs[name], data)
            self.axi_regs[name] = value
            self._schedule(visible, "setting", (name, value), core=False)
        elif name in ("STATUS", "SPACING"):
            self._schedule(visible, "status_write", (name, data), core=False)

    def _setting_visible(self, cycle, name, value):
        self.setting[name] = value
        if self.core_in_reset:
            return
        if name == "DELAY":
            self.pairing_request = True
        if name != "CONTROL":
            return
        rising = value & ~self.control_seen
        falling = self.control_seen & ~value
        self.control_seen = value
        if rising & 1:
            self.pairing_request = True
            self.fill_first = self.tx_count
        for branch in (0, 1):
            bit = 1 << (branch + 1)
            if rising & bit:
                self.pending_init[branch] = True
                self.pending_noise[branch] = False
                if self.job is not None and self.job.branch == branch:
                    self._abort(cycle)
            if falling & bit:
                self.pending_noise[branch] = False
                if self.job is not None and self.job.branch == branch and self.job.kind != "init":
                    self._abort(cycle)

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
        if self.last_tx is not None and cycle - self.last_tx < timing.VALID_SPACING:
            self.tx_overrun = True
            self.pairing_request = True
            return
        index = self.tx_count
        self.tx_count += 1
        self.last_tx = cycle
        self.tx_cycle[index] = cycle
        self.basis[index] = basis_sample(*args[:4], self.phase)
        self.phase = (self.phase + self.setting["NCO_STEP"]) & 0xFFFFFFFF
        old = index - 2 * WINDOW_DEPTH
        self.basis.pop(old, None)
        self.tx_cycle.pop(old, None)

    def _newest_tx(self, cycle):
        index = self.tx_count - 1
        while index >= 0 and index in self.tx_cycle and self.tx_cycle[index] > cycle:
            index -= 1
        return index

    def _rx(self, cycle, args):
        if self.last_rx is not None and cycle - self.last_rx < timing.VALID_SPACING:
            self.rx_overrun = True
            self.pairing_request = True
            return
        index = self.rx_count
        self.rx_count += 1
        self.rx_total += 1
        self.last_rx = cycle
        if self.tx_count:
            spacing = min(255, cycle - self.last_tx)
            self.spacing_least = min(self.spacing_least, spacing)
            self.spacing_greatest = max(self.spacing_greatest, spacing)

        # Pairing and cancellation
        cancelled = False
        pairing = False
        if self.cancel_enabled():
            if self.pairing_request or self.base is None:
                delay = self.setting["DELAY"] & 0x1FF
                guard = self.setting["DELAY"] >> 16 & 0xF
                self.base = self._newest_tx(cycle - guard) - delay
                self.pairing_request = False
                pairing = True
            else:
                self.base += 1
                cancelled = True
        else:
            self.base = None

        # Residual and innovation
        rx = [(args[0], args[1]), (args[2], args[3])]
        estimate_pair = [(0, 0), (0, 0)]
        h = None
        if cancelled:
            if self.next_estimate is None or self.next_estimate[0] != self.base:
                raise ModelError("no estimate for RX sample %d" % index)
            h = self.next_estimate[1]
            estimate_pair = self.next_estimate[2]
        outputs = [residual(rx[r], estimate_pair[r]) for r in (0, 1)]
        record = {
            "index": index, "cycle": cycle, "cancelled": cancelled, "pairing": pairing,
            "rx": rx, "estimate": estimate_pair, "h": h,
            "residual": [outputs[0][0], outputs[1][0]],
            "innovation": [outputs[0][1], outputs[1][1]],
            "gain_step": (args[4], args[5]),
        }
        self.rx_record[index] = record
        if self.job is not None and self.job.kind == "mu" and self.job.sample is None:
            self.job.sample = index
        self.next_estimate = None
        self._schedule(cycle + timing.L_RX, "residual", index)
        self._schedule(cycle + timing.EST_OFFSET, "est_start", None)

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

        # Commit decision of the update bound to this sample
        job = self.job
        if job is None or job.kind != "mu" or job.sample != index or job.aborted:
            return
        branch = job.branch
        if not (record["cancelled"] and self.adapt_enabled(branch)):
            self._abort(cycle)
            return
        job.residual_cycle = cycle
        job.innovation = record["innovation"][branch]
        job.result = measurement_update(job.factor, job.h, job.meas_var, job.innovation,
                                        job.weights, self.p0[branch])
        ready = max(job.start + timing.MU_WEIGHTS_READY,
                    cycle + timing.MU_RESIDUAL_TO_WEIGHTS)
        self._schedule(ready, "job_weights", job)
        self._schedule(ready + timing.MU_IDLE - timing.MU_WEIGHTS_READY, "job_end", job)

    # MAC array

    def _basis_vector(self, base, cycle):
        h = []
        newest = self.tx_count - 1
        for term, tap in self.taps:
            entry = base - tap
            valid = (entry >= max(0, self.fill_first) and entry <= newest
                     and newest - entry < WINDOW_DEPTH)
            if not valid:
                h.append((0, 0))
                continue
            if self.tx_cycle[entry] + timing.TX_WRITE >= cycle:
                raise ModelError("window entry %d read in cycle %d before its write"
                                 % (entry, cycle))
            h.append(self.basis[entry][term])
        return h

    def _est_start(self, cycle):
        for branch in (0, 1):
            pending = self.broadcast[branch]
            if pending is not None and pending[1] < cycle:
                self.mac_weights[branch] = pending[0]
                if pending[2] is not None:
                    self.update_latency = max(self.update_latency, cycle - pending[2])
                self.broadcast[branch] = None
        if self.base is None:
            self.next_estimate = None
            return
        base = self.base + 1
        h = self._basis_vector(base, cycle)
        estimates = [estimate(self.mac_weights[r], h) for r in (0, 1)]
        self.next_estimate = (base, h, estimates)

    # Kalman engine

    def _abort(self, cycle):
        self.job.aborted = True
        self._schedule(cycle + timing.MU_ABORT_IDLE, "job_end", self.job)

    def _engine_start(self, cycle, est_start):
        if self.job is not None:
            return
        for branch in (0, 1):
            if self.pending_init[branch]:
                self._start_init(cycle, branch)
                return
        for branch in (0, 1):
            if self.pending_noise[branch]:
                self._start_noise(cycle, branch)
                return
        if not est_start:
            return
        for branch in (self.turn, 1 - self.turn):
            if self.adapt_enabled(branch):
                self._start_update(cycle, branch)
                return

    def _start_job(self, kind, branch, cycle):
        job = Job(kind, branch, cycle)
        self.job = job
        self.jobs.append((cycle, kind, branch))
        return job

    def _start_init(self, cycle, branch):
        job = self._start_job("init", branch, cycle)
        job.p0 = self.setting["P0"]
        self.pending_init[branch] = False
        self.pending_noise[branch] = False
        self._schedule(cycle + timing.INIT_WEIGHTS, "job_weights", job)
        self._schedule(cycle + timing.INIT, "job_end", job)

    def _start_noise(self, cycle, branch):
        job = self._start_job("noise", branch, cycle)
        self.pending_noise[branch] = False
        flags = {}
        factor, axes = process_noise(self.factor[branch], self.caps[branch],
                                     self.setting["PROC_VAR%d" % branch], flags)
        job.result = (factor, flags, axes)
        self._schedule(cycle + timing.process_noise_cycles(axes), "job_end", job)

    def _start_update(self, cycle, branch):
        if broadcast(self.weights[branch]) != self.mac_weights[branch]:
            raise ModelError("update of branch %d in cycle %d starts from weights that "
                             "the MAC array has not adopted" % (branch, cycle))
        job = self._start_job("mu", branch, cycle)
        if self.next_estimate is not None:
            job.h = self.next_estimate[1]
        else:
            job.h = [(0, 0)] * self.num_weights
        job.weights = list(self.weights[branch])
        job.factor = self.factor[branch]
        job.meas_var = self.setting["MEAS_VAR%d" % branch]

    def _job_weights(self, cycle, job):
        branch = job.branch
        if job.kind == "init":
            self.weights[branch] = [(0, 0)] * self.num_weights
            self.factor[branch] = initial_factor(job.p0, self.num_weights)
            self.p0[branch] = job.p0
            self.bank[branch] = 0
            self.update_count[branch] = 0
            self.caps[branch] = [False] * self.num_weights
            self.broadcast[branch] = (broadcast(self.weights[branch]), cycle, None)
            return
        factor, weights, caps, detail = job.result
        self.factor[branch] = factor
        self.weights[branch] = weights
        self.caps[branch] = caps
        self.bank[branch] ^= 1
        self.update_count[branch] = (self.update_count[branch] + 1) % UPDATE_PERIOD
        self.update_total[branch] += 1
        self.turn = 1 - branch
        if self.update_count[branch] == 0:
            self.pending_noise[branch] = True
        self.broadcast[branch] = (broadcast(weights), cycle, job.residual_cycle)
        self.updates.append((cycle, branch, job.sample, job.residual_cycle,
                             detail if self.keep_samples else None))
        if self.commit_hook is not None:
            self.commit_hook(self, branch, detail)

    def _job_end(self, cycle, job):
        if job.kind == "noise" and not job.aborted:
            factor, flags, axes = job.result
            self.factor[job.branch] = factor
            if flags.get("rsqrt_zero"):
                self.rsqrt_zero = True
        self.job = None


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


def main(paths):
    """Print the residuals and read values that the model gives for .stim files."""
    for path in paths:
        model = run_events(read_stim(path))
        print("# %s: %d residuals" % (path, len(model.residuals)))
        for cycle, value in model.residuals:
            print("%d RES %d %d %d %d" % ((cycle,) + value))
        for read in model.reads:
            print("%d RD %03x %08x%s" % (read.cycle, read.address, read.value,
                                         " SLVERR" if read.error else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
