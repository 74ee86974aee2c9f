import math
from dataclasses import dataclass, field

LEVELS = range(8)
LLR_BITS = 5
SELECTS = 12


# NUMBER FORMATS

def rhu(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def odd_level(k):
    return 2 * k - 7


def amplitude(k):
    return 12 * odd_level(k)


def gray(k):
    return k ^ (k >> 1)


def point_number(k_i, k_q):
    return 8 * k_q + k_i


# PHASOR TABLE

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


QUARTER_WAVE = tuple(round_half_away(127 * math.sin(2 * math.pi * i / 256)) for i in range(65))


def table_sine(n):
    quadrant = (n >> 6) & 3
    i = n & 63
    if quadrant == 0:
        return QUARTER_WAVE[i]
    if quadrant == 1:
        return QUARTER_WAVE[64 - i]
    if quadrant == 2:
        return -QUARTER_WAVE[i]
    return -QUARTER_WAVE[64 - i]


def table_cosine(n):
    return table_sine((n + 64) & 255)


def phasor_entry(n):
    return table_cosine(n), -table_sine(n)


def phasor(theta):
    return phasor_entry((theta >> 8) & 255)


# DEROTATOR

def derotate(x_i, x_q, p_i, p_q):
    y_i = sat(rhu(x_i * p_i - x_q * p_q, 7), 8)
    y_q = sat(rhu(x_i * p_q + x_q * p_i, 7), 8)
    return y_i, y_q


# DEMAPPER

def level_constants(w, penalties):
    return [-(18 * odd_level(k) ** 2 * w + 32 * penalties[k]) for k in LEVELS]


def metrics(y, w, constants):
    wy = w * y
    return [3 * odd_level(k) * wy + constants[k] for k in LEVELS]


def decide(level_metrics):
    best = 0
    for k in LEVELS:
        if level_metrics[k] > level_metrics[best]:
            best = k
    return best


def bit_differences(level_metrics):
    differences = []
    for j in range(3):
        zero = max(level_metrics[k] for k in LEVELS if not (gray(k) >> j) & 1)
        one = max(level_metrics[k] for k in LEVELS if (gray(k) >> j) & 1)
        differences.append(zero - one)
    return differences


def scale_llr(difference, llr_shift):
    return sat(rhu(difference, llr_shift), LLR_BITS)


@dataclass
class Demapped:
    k_i: int
    k_q: int
    point: int
    llrs: list
    metrics_i: list
    metrics_q: list


def demap(y_i, y_q, w, constants_i, constants_q, llr_shift):
    metrics_i = metrics(y_i, w, constants_i)
    metrics_q = metrics(y_q, w, constants_q)
    k_i = decide(metrics_i)
    k_q = decide(metrics_q)
    differences = bit_differences(metrics_i) + bit_differences(metrics_q)
    llrs = [scale_llr(d, llr_shift) for d in differences]
    return Demapped(k_i, k_q, point_number(k_i, k_q), llrs, metrics_i, metrics_q)


# CARRIER LOOP

def phase_detector(y_i, y_q, k_i, k_q):
    return y_q * odd_level(k_i) - y_i * odd_level(k_q)


def loop_update(theta, integrator, error, kp, ki):
    new_theta = to_unsigned(theta + rhu(error, kp) + rhu(integrator, ki), 16)
    new_integrator = to_signed(integrator + error, 32)
    return new_theta, new_integrator


def cleared_integrator(freq, ki):
    return to_signed(freq << ki, 32)


# DECISION ERROR

def decision_error(x_i, x_q, k_i, k_q, p_i, p_q):
    a_i = amplitude(k_i)
    a_q = amplitude(k_q)
    r_i = a_i * p_i + a_q * p_q
    r_q = a_q * p_i - a_i * p_q
    return sat(x_i - rhu(r_i, 7), 8), sat(x_q - rhu(r_q, 7), 8)


# POINT STATISTICS

def statistics_error(y, k):
    return sat(y - amplitude(k), 8)


@dataclass
class StatisticsEntry:
    sum_i: int = 0
    sum_q: int = 0
    count: int = 0
    sum_e2: int = 0

    def add(self, y_i, y_q, k_i, k_q):
        e_i = statistics_error(y_i, k_i)
        e_q = statistics_error(y_q, k_q)
        self.sum_i += y_i
        self.sum_q += y_q
        self.count += 1
        self.sum_e2 += e_i * e_i + e_q * e_q

    def fits(self):
        return (-(1 << 15) <= self.sum_i < (1 << 15)
                and -(1 << 15) <= self.sum_q < (1 << 15)
                and 0 <= self.count < (1 << 8)
                and 0 <= self.sum_e2 < (1 << 24))

    def pack(self):
        return (to_unsigned(self.sum_i, 16)
                | to_unsigned(self.sum_q, 16) << 16
                | to_unsigned(self.count, 8) << 32
                | to_unsigned(self.sum_e2, 24) << 40)

    @classmethod
    def unpack(cls, word):
        return cls(to_signed(word, 16),
                   to_signed(word >> 16, 16),
                   (word >> 32) & 0xFF,
                   (word >> 40) & 0xFFFFFF)


class StatisticsWindow:
    def __init__(self, length=0):
        self.start(length)

    def start(self, length):
        self.length = length
        self.taken = 0
        self.entries = {}

    @property
    def open(self):
        return self.taken < self.length

    def update(self, y_i, y_q, k_i, k_q):
        if not self.open:
            return
        point = point_number(k_i, k_q)
        self.entries.setdefault(point, StatisticsEntry()).add(y_i, y_q, k_i, k_q)
        self.taken += 1

    def word(self, point):
        entry = self.entries.get(point)
        return entry.pack() if entry else 0


# CROSSBAR AND LLR WORDS

def crossbar(lane_llrs, selects, valid):
    inputs = [llr for lane in lane_llrs for llr in lane]
    subcarriers = len(lane_llrs) // 2
    slots = []
    for c in range(subcarriers):
        for j in range(SELECTS):
            if valid[c]:
                slots.append(inputs[(selects[c][j] + 12 * c) % len(inputs)])
            else:
                slots.append(0)
    return slots


def half_word(slots):
    word = 0
    for j, llr in enumerate(slots):
        word |= to_unsigned(llr, LLR_BITS) << (5 * j)
    return word


def llr_word(slots):
    word = 0
    for c in range(len(slots) // SELECTS):
        word |= half_word(slots[SELECTS * c:SELECTS * (c + 1)]) << (64 * c)
    return word


# PROFILES

@dataclass
class Profile:
    selects: list = field(default_factory=lambda: list(range(SELECTS)))
    w: int = 0
    q_i: list = field(default_factory=lambda: [0] * 8)
    q_q: list = field(default_factory=lambda: [0] * 8)
    llr_shift: int = 0
    kp: int = 0
    ki: int = 0
    freq: int = 0

    def pack(self):
        word = 0
        for j, select in enumerate(self.selects):
            word |= to_unsigned(select, 5) << (5 * j)
        word |= to_unsigned(self.w, 8) << 64
        for k in LEVELS:
            word |= to_unsigned(self.q_i[k], 8) << (72 + 8 * k)
            word |= to_unsigned(self.q_q[k], 8) << (136 + 8 * k)
        word |= to_unsigned(self.llr_shift, 5) << 200
        word |= to_unsigned(self.kp, 4) << 208
        word |= to_unsigned(self.ki, 4) << 212
        word |= to_unsigned(self.freq, 16) << 216
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            selects=[(word >> (5 * j)) & 31 for j in range(SELECTS)],
            w=(word >> 64) & 0xFF,
            q_i=[(word >> (72 + 8 * k)) & 0xFF for k in LEVELS],
            q_q=[(word >> (136 + 8 * k)) & 0xFF for k in LEVELS],
            llr_shift=(word >> 200) & 31,
            kp=(word >> 208) & 15,
            ki=(word >> 212) & 15,
            freq=to_signed(word >> 216, 16),
        )

    def stage_words(self):
        word = self.pack()
        return [(word >> (32 * k)) & 0xFFFFFFFF for k in range(8)]

    @classmethod
    def from_stage_words(cls, words):
        return cls.unpack(sum(to_unsigned(v, 32) << (32 * k) for k, v in enumerate(words)))

    def constants(self):
        return level_constants(self.w, self.q_i), level_constants(self.w, self.q_q)


# SUBCARRIER CLOSED LOOP

THETA_LATENCY = 8


@dataclass
class LaneResult:
    y_i: int
    y_q: int
    k_i: int
    k_q: int
    point: int
    llrs: list
    err_i: int
    err_q: int
    e_i: int
    e_q: int
    phase_error: int


@dataclass
class SymbolResult:
    edge: int
    valid: bool
    epoch: int
    phasor_theta: int
    p_i: int
    p_q: int
    lanes: list
    phase_error: int
    updates_loop: bool
    profile: Profile


@dataclass
class _PendingUpdate:
    epoch: int
    error: int
    kp: int
    ki: int


class Subcarrier:
    """One subcarrier's two lanes and carrier loop, stepped once per clk edge.

    A symbol's outputs are returned at the edge that samples it into S0, although the block
    drives them eight edges later, because everything they depend on is known at that edge.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.edge = 0
        self.theta = 0
        self.integrator = 0
        self.epoch = 0
        self.valid = False
        self.leaf = None
        self.profile = Profile()
        self.constants = self.profile.constants()
        self.pending = {}

    def step(self, symbol=None, commit=None):
        edge = self.edge
        phasor_theta = self.theta

        # Loop update of the symbol sampled eight edges ago
        update = self.pending.pop(edge, None)
        if update is not None and update.epoch == self.epoch:
            self.theta, self.integrator = loop_update(
                self.theta, self.integrator, update.error, update.kp, update.ki)

        # Commit at the frame's first symbol
        if commit is not None:
            profile, leaf = commit
            if not self.valid or leaf != self.leaf:
                self.theta = 0
                self.integrator = cleared_integrator(profile.freq, profile.ki)
                self.epoch ^= 1
                phasor_theta = 0
            self.valid = True
            self.leaf = leaf
            self.profile = profile
            self.constants = profile.constants()

        result = None
        if symbol is not None:
            result = self._process(edge, symbol, phasor_theta)
            if result.updates_loop:
                self.pending[edge + THETA_LATENCY] = _PendingUpdate(
                    self.epoch, result.phase_error, self.profile.kp, self.profile.ki)
        self.edge += 1
        return result

    def _process(self, edge, symbol, phasor_theta):
        profile = self.profile
        constants_i, constants_q = self.constants
        p_i, p_q = phasor(phasor_theta)
        lanes = []
        for x_i, x_q in symbol:
            y_i, y_q = derotate(x_i, x_q, p_i, p_q)
            d = demap(y_i, y_q, profile.w, constants_i, constants_q, profile.llr_shift)
            if self.valid:
                err_i, err_q = decision_error(x_i, x_q, d.k_i, d.k_q, p_i, p_q)
            else:
                err_i, err_q = 0, 0
            lanes.append(LaneResult(
                y_i, y_q, d.k_i, d.k_q, d.point, d.llrs, err_i, err_q,
                statistics_error(y_i, d.k_i), statistics_error(y_q, d.k_q),
                phase_detector(y_i, y_q, d.k_i, d.k_q)))
        error = sum(lane.phase_error for lane in lanes)
        return SymbolResult(edge, self.valid, self.epoch, phasor_theta, p_i, p_q, lanes,
                            error, self.valid, profile)


def subcarrier_half_word(result):
    """Half-word of one subcarrier built from its own two lanes, as in a two-lane block.

    A four-lane block gives the same half-word on either subcarrier when every select is below 12.
    """
    slots = crossbar([lane.llrs for lane in result.lanes], [result.profile.selects], [result.valid])
    return half_word(slots)


def run_loop(profile, symbols, leaf=1):
    """Continuous symbols, one per edge, from a commit of profile at the first symbol."""
    subcarrier = Subcarrier()
    results = []
    for n, symbol in enumerate(symbols):
        results.append(subcarrier.step(symbol, commit=(profile, leaf) if n == 0 else None))
    return subcarrier, results
