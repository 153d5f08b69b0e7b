# ============================================================================
# stimulus.py : RRC-shaped sum and difference channel samples
# ============================================================================

import cmath
import math
import random

ROLLOFF = 0.35
SPAN = 8

# Rings as (radius relative to the outer ring, angle indices in 7.5 degree steps)
CONSTELLATIONS = {
    0: [(1.0, [6 + 12 * j for j in range(4)])],
    1: [(1.0, [6 * j for j in range(8)])],
    2: [(2979 / 8191, [6 + 12 * j for j in range(4)]), (1.0, [2 + 4 * j for j in range(12)])],
    3: [(1554 / 8191, [6 + 12 * j for j in range(4)]), (4414 / 8191, [2 + 4 * j for j in range(12)]),
        (1.0, [3 * j for j in range(16)])],
}


def constellation(modulation):
    points = []
    for radius, angles in CONSTELLATIONS[modulation]:
        for k in angles:
            points.append(cmath.rect(radius, k * math.pi / 24))
    return points


def rrc(t, beta=ROLLOFF):
    if abs(t) < 1e-9:
        return 1 - beta + 4 * beta / math.pi
    if abs(abs(t) - 1 / (4 * beta)) < 1e-9:
        return (beta / math.sqrt(2)) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                        + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    numerator = math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta))
    denominator = math.pi * t * (1 - (4 * beta * t) ** 2)
    return numerator / denominator


def mf_coefficients(sps, taps):
    centre = (taps - 1) / 2
    peak = rrc(0.0)
    return [int(math.floor(2047 * rrc((k - centre) / sps) / peak + 0.5)) for k in range(taps)]


def mf_gain(sps, coef):
    """Sum-channel xs level of a unit symbol at its own sampling instant."""
    centre = (len(coef) - 1) / 2
    total = sum(h * rrc((k - centre) / sps) for k, h in enumerate(coef))
    return total / 128.0


def quantize(x):
    value = int(math.floor(x + 0.5))
    return max(-512, min(511, value))


def make_samples(count, sps, modulation, seed, level, snr_db=30.0, ppm=0.0,
                 carrier=0.0, phase=0.0, timing=0.0, eps=0.1 + 0.05j, skew=0,
                 period=None, symbols_period=None, diff_snr_db=None, envelope=None):
    """Returns a list of (sum_i, sum_q, diff_i, diff_q) for count samples.

    level is the outer-ring amplitude at the ADC in LSB. The difference
    channel is eps times the sum channel SKEW samples ahead, with its own
    noise. With period and symbols_period the stream repeats exactly.
    envelope, a function of the sample index, scales the signal before the
    skew, so a fade reaches the difference channel SKEW samples early.
    """
    rng = random.Random(seed)
    points = constellation(modulation)
    if period:
        symbol_count = symbols_period
        samples_per_symbol = period / symbols_period
    else:
        samples_per_symbol = sps / (1.0 + ppm * 1e-6)
        symbol_count = int((count + skew) / samples_per_symbol) + 2 * SPAN + 4
    symbols = [points[rng.randrange(len(points))] for _ in range(symbol_count)]
    sigma = level * 10 ** (-snr_db / 20.0) / math.sqrt(2.0)
    if diff_snr_db is None:
        diff_snr_db = snr_db
    diff_sigma = level * abs(eps) * 10 ** (-diff_snr_db / 20.0) / math.sqrt(2.0)

    def clean(n):
        t = (n + timing) / samples_per_symbol
        first = int(math.floor(t)) - SPAN
        total = 0j
        for index in range(first, first + 2 * SPAN + 2):
            if period:
                symbol = symbols[index % symbol_count]
            elif 0 <= index + SPAN < symbol_count:
                symbol = symbols[index + SPAN]
            else:
                continue
            total += symbol * rrc(t - index)
        angle = 2 * math.pi * carrier * n + phase
        return total * cmath.rect(level, angle)

    length = period if period else count
    cache = {}

    def clean_cached(n):
        key = n % length if period else n
        if key not in cache:
            cache[key] = clean(key)
        return cache[key]

    noise_rng = random.Random(seed + 7919)
    base = []
    for n in range(length):
        s = clean_cached(n)
        d = clean_cached(n + skew)
        if envelope:
            s *= envelope(n)
            d *= envelope(n + skew)
        s += complex(noise_rng.gauss(0, sigma), noise_rng.gauss(0, sigma))
        d = eps * d + complex(noise_rng.gauss(0, diff_sigma), noise_rng.gauss(0, diff_sigma))
        base.append((quantize(s.real), quantize(s.imag), quantize(d.real), quantize(d.imag)))
    if period:
        return [base[n % period] for n in range(count)]
    return base


def pack_word(sample, gap=0):
    sum_i, sum_q, diff_i, diff_q = sample
    return ((gap & 1) << 40) | ((diff_q & 0x3FF) << 30) | ((diff_i & 0x3FF) << 20) | ((sum_q & 0x3FF) << 10) | (sum_i & 0x3FF)
