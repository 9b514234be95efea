import math
from dataclasses import dataclass, field

WINDOW = 64
STATES = 8
ROW_SAMPLES = 40
MAX_BEATS = 2560
MAX_WINDOWS = 144
PRIOR_MIN = -16
PRIOR_MAX = 15

# register offsets
REG_LOAD_BEATS = 0x018
REG_CW_WINDOWS = 0x01C
REG_PHASE_INIT = 0x020
REG_FREQ_INIT = 0x024
REG_LOOP_GAIN = 0x028
REG_EQ_A = 0x100
REG_EQ_B = 0x140

LOOP_GAIN_RESET = (4, 11)

# fraction bits of the frequency accumulator below the LSB of f
FREQ_FRACTION = 15


# arithmetic helpers

def rhu(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, x))


def clamp(x, low, high):
    return max(low, min(high, x))


def wrap(x, width):
    x &= (1 << width) - 1
    if x >> (width - 1):
        x -= 1 << width
    return x


def to_unsigned(x, width):
    return x & ((1 << width) - 1)


# interpolator table, typed from the specification
INTERP_TABLE = (
    (0, 64, 0, 0), (-1, 63, 2, 0), (-1, 62, 4, -1), (-2, 61, 6, -1),
    (-2, 59, 8, -1), (-3, 58, 11, -2), (-3, 56, 13, -2), (-3, 54, 15, -2),
    (-3, 51, 18, -2), (-4, 51, 20, -3), (-4, 49, 22, -3), (-4, 47, 24, -3),
    (-4, 44, 27, -3), (-4, 43, 29, -4), (-4, 41, 31, -4), (-4, 38, 34, -4),
    (-4, 36, 36, -4), (-4, 34, 38, -4), (-4, 32, 40, -4), (-4, 29, 43, -4),
    (-3, 26, 45, -4), (-3, 24, 47, -4), (-3, 22, 49, -4), (-3, 20, 51, -4),
    (-2, 16, 53, -3), (-2, 15, 54, -3), (-2, 13, 56, -3), (-2, 11, 58, -3),
    (-1, 8, 59, -2), (-1, 7, 60, -2), (-1, 4, 62, -1), (0, 2, 63, -1),
)


def lagrange_table():
    table = []
    for phi in range(32):
        mu = phi / 32
        weights = [
            -mu * (mu - 1) * (mu - 2) / 6,
            (mu + 1) * (mu - 1) * (mu - 2) / 2,
            -(mu + 1) * mu * (mu - 2) / 2,
            (mu + 1) * mu * (mu - 1) / 6,
        ]
        row = [math.floor(64 * w + 0.5) for w in weights]
        row[1] += 64 - sum(row)
        table.append(tuple(row))
    return tuple(table)


# soft symbols, typed from the specification
def _soft_symbol_typed(prior):
    if prior <= -7:
        return -8
    if prior >= 7:
        return 8
    return (-7, -7, -6, -5, -4, -2, 0, 2, 4, 5, 6, 7, 7)[prior + 6]


SOFT_SYMBOL = {prior: _soft_symbol_typed(prior) for prior in range(PRIOR_MIN, PRIOR_MAX + 1)}


def soft_symbol_rule(prior):
    return math.floor(8 * math.tanh(prior / 4) + 0.5)


# trellis: state s = 4 b(k-1) + 2 b(k-2) + b(k-3)

def next_state(state, bit):
    return 4 * bit + state // 2


def symbol(bit):
    return 1 - 2 * bit


def branch_level(state, bit):
    return (symbol(bit) + 2 * symbol(state >> 2) + 2 * symbol((state >> 1) & 1)
            + symbol(state & 1))


BRANCH_LEVEL = [[branch_level(s, b) for b in (0, 1)] for s in range(STATES)]
BRANCHES = [(s, b, next_state(s, b)) for s in range(STATES) for b in (0, 1)]


@dataclass
class Config:
    taps: int = 4
    eq_a: list = field(default_factory=list)
    eq_b: list = field(default_factory=list)
    load_beats: int = 0
    windows: int = MAX_WINDOWS
    pointer_init: int = 0
    fraction_init: int = 0
    freq_init: int = 0
    kp: int = LOOP_GAIN_RESET[0]
    ki: int = LOOP_GAIN_RESET[1]

    def check(self):
        assert 4 <= self.taps <= 10
        assert len(self.eq_a) == self.taps and len(self.eq_b) == self.taps
        for g in self.eq_a + self.eq_b:
            assert -128 <= g <= 127
        assert 1 <= self.load_beats <= MAX_BEATS
        assert 1 <= self.windows <= MAX_WINDOWS
        assert 0 <= self.pointer_init <= 255
        assert 0 <= self.fraction_init <= 0xFFFF
        assert -32768 <= self.freq_init <= 32767
        assert 0 <= self.kp <= 15 and 0 <= self.ki <= 15

    def register_writes(self):
        writes = [
            (REG_LOAD_BEATS, self.load_beats),
            (REG_CW_WINDOWS, self.windows),
            (REG_PHASE_INIT, (self.pointer_init << 16) | self.fraction_init),
            (REG_FREQ_INIT, to_unsigned(self.freq_init, 16)),
            (REG_LOOP_GAIN, (self.ki << 8) | self.kp),
        ]
        for j in range(self.taps):
            writes.append((REG_EQ_A + 4 * j, to_unsigned(self.eq_a[j], 8)))
        for j in range(self.taps):
            writes.append((REG_EQ_B + 4 * j, to_unsigned(self.eq_b[j], 8)))
        return writes


# loading

def pack_sample_beats(samples_a, samples_b):
    assert len(samples_a) == len(samples_b)
    count = -(-len(samples_a) // 4)
    beats = []
    for m in range(count):
        word = 0
        for i in range(4):
            s = 4 * m + i
            a = samples_a[s] if s < len(samples_a) else 0
            b = samples_b[s] if s < len(samples_b) else 0
            assert -32 <= a <= 31 and -32 <= b <= 31
            word |= to_unsigned(a, 6) << (6 * i)
            word |= to_unsigned(b, 6) << (24 + 6 * i)
        beats.append(word)
    return beats


class SampleMemory:
    def __init__(self):
        self.rows = ([], [])
        self.length = 0

    def load(self, beats):
        assert 1 <= len(beats) <= MAX_BEATS
        packers = ([0] * ROW_SAMPLES, [0] * ROW_SAMPLES)
        for m, word in enumerate(beats):
            for reader in (0, 1):
                for i in range(4):
                    field_value = (word >> (24 * reader + 6 * i)) & 0x3F
                    packers[reader][(4 * m + i) % ROW_SAMPLES] = wrap(field_value, 6)
            full = (m + 1) % (ROW_SAMPLES // 4) == 0
            if full or m + 1 == len(beats):
                row = (4 * m) // ROW_SAMPLES
                for reader in (0, 1):
                    rows = self.rows[reader]
                    while len(rows) <= row:
                        rows.append([0] * ROW_SAMPLES)
                    rows[row] = list(packers[reader])
        self.length = 4 * len(beats)

    def reset(self):
        self.length = 0

    def read(self, reader, s):
        if s < 0 or s >= self.length:
            return 0
        return self.rows[reader][s // ROW_SAMPLES][s % ROW_SAMPLES]


# pass front end

@dataclass
class FrontEnd:
    z: list
    target: list
    error: list
    pointer: list
    fraction: list
    freq: list
    freq_last: int


def interpolate(memory, reader, pointer, fraction):
    weights = INTERP_TABLE[fraction >> 11]
    total = 0
    for i in range(4):
        total += weights[i] * memory.read(reader, pointer - 1 + i)
    return sat(rhu(total, 5), 8)


def slice_target(z):
    return clamp(16 * ((z + 8) // 16), -48, 48)


# first-pass search: the detector's forward step on level costs, read out one bit late

def level_cost(z, level):
    distance = z - 8 * level
    return min(31, distance * distance // 32)


def lookahead_level(state):
    # 2 a(k) + 2 a(k-1) + a(k-2) of a state 4 b(k) + 2 b(k-1) + b(k-2)
    return BRANCH_LEVEL[state][0] - 1


def modulo_less(u, v):
    return (u % 256 - v % 256) % 256 >= 128


class SearchSpreadError(AssertionError):
    pass


# largest difference of two compared search values since the last reset_spread()
largest_search_spread = 0


def search_compare(u, v):
    global largest_search_spread
    difference = abs(u - v)
    if not difference < 128:
        raise SearchSpreadError(f"compared search values differ by {difference}")
    largest_search_spread = max(largest_search_spread, difference)
    return modulo_less(u, v)


def search_step(metric, z, cost=level_cost):
    # metrics are carried unwrapped so that the bound can be checked, and every
    # choice is made on their 8-bit values, as the hardware makes it
    result = []
    choice = []
    for s_next in range(STATES):
        b = s_next >> 2
        s0 = 2 * (s_next % 4)
        s1 = s0 + 1
        u = metric[s0] + cost(z, BRANCH_LEVEL[s0][b])
        v = metric[s1] + cost(z, BRANCH_LEVEL[s1][b])
        taken = 0 if search_compare(u, v) else 1
        assert (u, v)[taken] == min(u, v)
        result.append((u, v)[taken])
        choice.append(taken)
    return result, choice


def search_winner(metric, z_next, cost=level_cost):
    values = [metric[s] + min(cost(z_next, lookahead_level(s) - 1), cost(z_next, lookahead_level(s) + 1))
              for s in range(STATES)]
    # one-hot: a state beats every lower one strictly and no higher one beats it
    winners = [s for s in range(STATES)
               if all(search_compare(values[s], values[t]) for t in range(s))
               and not any(search_compare(values[t], values[s]) for t in range(s + 1, STATES))]
    assert len(winners) == 1
    return winners[0]


def search_target(winner, choice):
    bit = winner >> 2
    state = 4 * ((winner >> 1) & 1) + 2 * (winner & 1) + choice[winner]
    return 8 * BRANCH_LEVEL[state][bit]


def prior_target(soft, k):
    value = soft[k]
    for lag, weight in ((1, 2), (2, 2), (3, 1)):
        if k - lag >= 0:
            value += weight * soft[k - lag]
    return value


def front_end(memory, config, priors=None, phase_override=None, slicer=False, cost=level_cost):
    # phase_override(n) -> (pointer, fraction) opens the loop, for analysis only
    # slicer=True gives the seven-level slicer and the 11-step loop of the earlier
    # design, and cost replaces the level cost, both for comparison only
    bits = WINDOW * config.windows
    taps = config.taps
    latency = 10 if slicer else 11
    y_a = {}
    y_b = {}
    z = []
    target = []
    error = []
    soft = []
    metric = [0] * STATES
    metrics = []
    choices = []
    pointer_trace = []
    fraction_trace = []
    freq_trace = []
    # Step -1 interpolates y(-1) for the equalizer of bit 0. It starts one sample
    # before PHASE_INIT with f at zero, so that step 0 lands on PHASE_INIT.
    phase = (config.pointer_init << 16) + config.fraction_init - 65536
    freq = 0
    accumulator = config.freq_init << FREQ_FRACTION

    for n in range(-1, bits + 3):
        pointer = phase >> 16
        fraction = phase & 0xFFFF
        if phase_override is not None:
            pointer, fraction = phase_override(n)
        assert -1 <= pointer < (1 << 15)
        if n >= 0:
            pointer_trace.append(pointer)
            fraction_trace.append(fraction)
            freq_trace.append(freq)

        # interpolation of step n
        y_a[n] = interpolate(memory, 0, pointer, fraction)
        y_b[n] = interpolate(memory, 1, pointer, fraction)

        # equalizer output of bit k = n - 2, cursor at tap 2, and the search step
        # z(K) only serves as the look-ahead sample of bit K - 1
        k = n - 2
        if 0 <= k <= bits:
            total = 0
            for j in range(taps):
                m = k + 2 - j
                if m >= -1:
                    total += config.eq_a[j] * y_a[m] + config.eq_b[j] * y_b[m]
            z.append(sat(rhu(total, 6), 8))
            if priors is None and not slicer and k < bits:
                metric, choice = search_step(metric, z[k], cost)
                metrics.append(metric)
                choices.append(choice)

        # target value and Mueller-Muller error of bit k = n - 3, after its look-ahead sample
        k = n - 3
        if 0 <= k < bits:
            if priors is not None:
                soft.append(SOFT_SYMBOL[priors[k]])
                target.append(prior_target(soft, k))
            elif slicer:
                target.append(slice_target(z[k]))
            else:
                winner = search_winner(metrics[k], z[k + 1], cost)
                target.append(search_target(winner, choices[k]))
            if k == 0:
                e = 0
            else:
                e = z[k] * target[k - 1] - z[k - 1] * target[k]
            assert -32768 <= e <= 32767
            error.append(e)

        # loop filter and phase update: e(k) first moves the phase of step k + 12
        # the integral path adds e_in exactly to the accumulator, whose top 16 bits
        # with their rounding bit give the frequency of the next step
        e_in = error[n - latency] if n - latency >= 1 else 0
        proportional = rhu(16 * e_in, config.kp)
        step = clamp(65536 + freq + proportional, 0, 131072)
        phase += step
        accumulator = sat(accumulator + (e_in << (FREQ_FRACTION - config.ki)), 16 + FREQ_FRACTION)
        freq = sat(rhu(accumulator, FREQ_FRACTION), 16)

    return FrontEnd(z[:bits], target, error, pointer_trace, fraction_trace, freq_trace, freq)


# detector

def branch_metrics(z, prior):
    gammas = []
    for s in range(STATES):
        row = []
        for b in (0, 1):
            distance = z - 8 * BRANCH_LEVEL[s][b]
            c = min(31, (distance * distance) // 32)
            penalty = max(prior, 0) if b == 1 else max(-prior, 0)
            row.append(min(31, c + penalty))
        gammas.append(row)
    return gammas


class SpreadError(AssertionError):
    pass


# largest difference of two compared sums seen since the last reset_spread()
largest_spread = 0


def reset_spread():
    global largest_spread, largest_search_spread
    largest_spread = 0
    largest_search_spread = 0


def compare(u, v):
    # the sums are carried unwrapped so that the bound can be checked, and the
    # choice is made on their 8-bit values, as the hardware makes it
    global largest_spread
    difference = abs(u - v)
    if not difference < 128:
        raise SpreadError(f"compared sums differ by {difference}")
    largest_spread = max(largest_spread, difference)
    if (u % 256 - v % 256) % 256 >= 128:
        chosen = u
    else:
        chosen = v
    assert chosen == min(u, v)
    return chosen


def forward_step(alpha, gammas):
    result = []
    for s_next in range(STATES):
        b = s_next >> 2
        s0 = 2 * (s_next % 4)
        s1 = s0 + 1
        result.append(compare(alpha[s0] + gammas[s0][b], alpha[s1] + gammas[s1][b]))
    return result


def backward_step(beta, gammas):
    result = []
    for s in range(STATES):
        result.append(compare(beta[next_state(s, 0)] + gammas[s][0],
                              beta[next_state(s, 1)] + gammas[s][1]))
    return result


def relative(metric, reference):
    return wrap(metric % 256 - reference % 256, 8)


def branch_llr(alpha, beta, gammas):
    best = [None, None]
    for s, b, s_next in BRANCHES:
        m = relative(alpha[s], alpha[0]) + gammas[s][b] + relative(beta[s_next], beta[0])
        if best[b] is None or m < best[b]:
            best[b] = m
    llr = best[1] - best[0]
    assert -512 <= llr <= 511
    return llr


def extrinsic(llr, prior):
    return sat(rhu(3 * (llr - prior), 2), 6)


def detector(z, priors, windows, metrics=branch_metrics):
    bits = WINDOW * windows
    gamma = [metrics(z[k], priors[k]) for k in range(bits)]
    zeros = [0] * STATES
    acquired = [None] * windows
    alpha_before = [None] * bits
    alpha = zeros
    llr = [None] * bits

    for slot in range(windows + 3):
        # acquisition of window slot - 1
        j = slot - 1
        if 0 <= j < windows:
            beta = zeros
            for k in range(WINDOW * j + WINDOW - 1, WINDOW * j - 1, -1):
                beta = backward_step(beta, gamma[k])
            acquired[j] = beta

        # forward of window slot - 2
        j = slot - 2
        if 0 <= j < windows:
            for k in range(WINDOW * j, WINDOW * j + WINDOW):
                alpha_before[k] = alpha
                alpha = forward_step(alpha, gamma[k])

        # backward of window slot - 3, with the LLRs from bit 63 down to bit 0
        j = slot - 3
        if 0 <= j < windows:
            beta = acquired[j + 1] if j + 1 < windows else zeros
            for k in range(WINDOW * j + WINDOW - 1, WINDOW * j - 1, -1):
                llr[k] = branch_llr(alpha_before[k], beta, gamma[k])
                beta = backward_step(beta, gamma[k])

    return llr


def extrinsic_beats(values):
    assert len(values) % 2 == 0
    return [to_unsigned(values[2 * m], 6) | (to_unsigned(values[2 * m + 1], 6) << 6)
            for m in range(len(values) // 2)]


def pack_prior_beats(priors):
    assert len(priors) % 8 == 0
    beats = []
    for m in range(len(priors) // 8):
        word = 0
        for i in range(8):
            value = priors[8 * m + i]
            assert PRIOR_MIN <= value <= PRIOR_MAX
            word |= to_unsigned(value, 5) << (5 * i)
        beats.append(word)
    return beats


@dataclass
class PassResult:
    front: FrontEnd
    llr: list
    extrinsic: list
    beats: list

    @property
    def freq_last(self):
        return self.front.freq_last

    def decisions(self):
        return [1 if value < 0 else 0 for value in self.llr]


def run_pass(memory, config, priors=None, metrics=branch_metrics):
    config.check()
    bits = WINDOW * config.windows
    if priors is not None:
        assert len(priors) == bits
    front = front_end(memory, config, priors)
    detector_priors = priors if priors is not None else [0] * bits
    llr = detector(front.z, detector_priors, config.windows, metrics)
    values = [extrinsic(llr[k], detector_priors[k]) for k in range(bits)]
    return PassResult(front, llr, values, extrinsic_beats(values))
