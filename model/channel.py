import math

import numpy as np

from itd_model import rhu, sat

PW50 = 2.0
PULSE_DELAY = 1.5
PULSE_SPAN = 8
ADC_GAIN = 22.0
READER_GAIN = (1.0, 0.9)
NEIGHBOUR_GAIN = (0.03, 0.05)

# reader noise in ADC steps that gives an equalizer noise of 0.86 target units
WORKING_NOISE = 3.2

TARGET = (1, 2, 2, 1)
PRE_CURSOR = 2


def transition(t):
    return np.tanh(2 * t / (0.579 * math.pi * PW50))


# response to one NRZ symbol, so that a constant run settles at +-1
def pulse(t):
    t = t - PULSE_DELAY
    return (transition(t + 0.5) - transition(t - 0.5)) / 2


def symbols(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


def target_levels(bits):
    a = symbols(bits)
    levels = np.zeros(len(a), dtype=np.int64)
    for lag, weight in enumerate(TARGET):
        levels[lag:] += weight * a[:len(a) - lag]
    return levels


# bit i of the codeword sits at sample position start + i (1 + offset), and
# random bits pad both ends as the preamble and the next sector would
class Track:
    def __init__(self, bits, start, offset, rng, pad=16):
        self.bits = np.asarray(bits, dtype=np.int64)
        self.start = start
        self.offset = offset
        self.pad = pad
        count = len(self.bits)
        self.all_bits = np.concatenate([rng.integers(0, 2, pad), self.bits, rng.integers(0, 2, pad)])
        self.neighbours = [rng.integers(0, 2, count + 2 * pad) for _ in range(2)]
        self.index = np.arange(-pad, count + pad)
        self.position = start + self.index * (1 + offset)

    def signal(self, times, track_bits):
        times = np.asarray(times, dtype=np.float64)
        out = np.zeros(len(times))
        a = symbols(track_bits)
        spacing = 1 + self.offset
        first = np.floor((times - self.start - PULSE_SPAN) / spacing).astype(np.int64) + self.pad
        for extra in range(int(2 * PULSE_SPAN / spacing) + 2):
            i = first + extra
            valid = (i >= 0) & (i < len(a))
            clipped = np.clip(i, 0, len(a) - 1)
            out += np.where(valid, a[clipped] * pulse(times - self.position[clipped]), 0.0)
        return out

    def reader_signal(self, reader, times):
        own = READER_GAIN[reader] * self.signal(times, self.all_bits)
        neighbour = NEIGHBOUR_GAIN[reader] * self.signal(times, self.neighbours[reader])
        return own + neighbour


def adc(values):
    return np.clip(np.floor(values + 0.5), -32, 31).astype(np.int64)


def read_samples(track, count, noise, rng):
    times = np.arange(count, dtype=np.float64)
    samples = []
    for reader in (0, 1):
        analog = ADC_GAIN * track.reader_signal(reader, times)
        analog += noise * rng.standard_normal(count)
        samples.append(adc(analog))
    return samples


# least squares against the target with the cursor at tap 2, trained on
# samples taken at the bit positions, where the interpolator gives 2x
def design_equalizer(taps, noise=WORKING_NOISE, seed=1, count=40000):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, count)
    track = Track(bits, 0.0, 0.0, rng)
    x_a, x_b = read_samples(track, count, noise, rng)
    y = (2 * x_a, 2 * x_b)
    levels = target_levels(bits)
    rows = np.arange(16, count - 16)
    columns = []
    for reader in (0, 1):
        for j in range(taps):
            columns.append(y[reader][rows + PRE_CURSOR - j])
    design = np.stack(columns, axis=1).astype(np.float64)
    wanted = 8.0 * levels[rows]
    weights, *_ = np.linalg.lstsq(design, wanted, rcond=None)

    # least squares shrinks the output under noise, so restore the level spacing
    output = design @ weights
    weights *= np.dot(wanted, wanted) / np.dot(output, wanted)
    quantized = np.clip(np.floor(64 * weights + 0.5), -128, 127).astype(np.int64)
    return [int(g) for g in quantized[:taps]], [int(g) for g in quantized[taps:]]


# stand-in for the decoder: the true bit with a random reliability (a few with
# the wrong sign), plus half the pass-1 extrinsic, saturated to 5 bits
def decoder_priors(bits, pass1_extrinsic, rng, wrong=0.04):
    a = symbols(bits)
    reliability = rng.integers(0, 11, len(a))
    flip = rng.random(len(a)) < wrong
    reliability = np.where(flip, -rng.integers(1, 6, len(a)), reliability)
    priors = []
    for k in range(len(a)):
        value = int(a[k] * reliability[k]) + rhu(int(pass1_extrinsic[k]), 1)
        priors.append(sat(value, 5))
    return priors
