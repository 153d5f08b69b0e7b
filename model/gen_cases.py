#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : generates the testbench cases of each speed grade
# ============================================================================

import argparse
import cmath
import math
import multiprocessing
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stimulus import make_samples, mf_coefficients, mf_gain, pack_word, rrc
from trk_core_model import MF_TAPS, signed
from trk_cases import (CoreCase, TopCase, mid, error_events, CORE, CFG, RX, NORM_MAX, AT_COMPLETION,
                       AFTER_COMPLETION, PAIR_ACROSS, READ_BETWEEN, Q_BEFORE_I, Q_KEPT, I_KEPT, GRADES, SPEC_GRADE)
from trk_top_model import (CTRL, STATUS, SKEW, INT_LEN, TIMING_STEP, TIMING_GAIN, CARRIER_GAIN, AMP_CTRL,
                           FRAMING_ERRORS, OVERFLOWS, OVERRUNS, SAMPLES, ALIGN_DROPS, INFO, ERROR_I, ERROR_Q, COEF0)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET = 8000
EPS = 0.1 + 0.05j

# Constant sum and difference samples of the limits case
DC_SAMPLE = (284, 284, -210, 509)

# Words sent at 100 MHz in the counter reset case, for 75 overflows
FAST_WORDS = 316


def design_taps():
    """MF_TAPS from the design's size package, else the specification's 9."""
    try:
        with open(os.path.join(ROOT, "rtl", "trk_pkg.sv")) as handle:
            match = re.search(r"MF_TAPS\s*=\s*(\d+)", handle.read())
    except OSError:
        match = None
    return int(match.group(1)) if match else MF_TAPS


TAPS = design_taps()

# Speed grade of the top-level cases, set by --grade
GRADE = SPEC_GRADE


def top_case(name, rx_start_ps):
    return TopCase(taps=TAPS, name=name, rx_start_ps=rx_start_ps, grade=GRADE)


def settings(sps, target=TARGET):
    coef = mf_coefficients(sps, TAPS)
    return coef, target / mf_gain(sps, coef)


# ============================================================================
# Top-level building blocks
# ============================================================================

def power_up(case):
    """All three resets from time 0, each released after its minimum length."""
    case.reset_port(RX, case.rx_time(3) + case.rx_quarter_ps, 1)
    case.reset_port(CFG, mid(case.core_time(7), case.core_time(8)), 1)
    case.reset_port(CORE, mid(case.core_time(15), case.core_time(16)), 1)


def configure(case, start_edge, modulation, sps, coef, skew=0, int_len=10, timing=(10, 18), carrier=(8, 14),
              amp=(TARGET, 6), enable=0):
    for k, value in enumerate(coef):
        case.write(start_edge, COEF0 + 4 * k, value & 0xFFF)
    case.write(start_edge, SKEW, skew)
    case.write(start_edge, INT_LEN, int_len)
    case.write(start_edge, TIMING_STEP, sps << 23)
    case.write(start_edge, TIMING_GAIN, timing[0] | (timing[1] << 8))
    case.write(start_edge, CARRIER_GAIN, carrier[0] | (carrier[1] << 8))
    case.write(start_edge, AMP_CTRL, amp[0] | (amp[1] << 16))
    case.write(start_edge, CTRL, (modulation << 1) | enable)


def clean_enable(case, modulation):
    """Zeros, then an idle gap in whose middle ENABLE is set."""
    case.zeros(16)
    j = case.now
    case.idle(24)
    transfer = case.write_at(j + 9, CTRL, (modulation << 1) | 1)
    transfer["enable"] = True
    return transfer


def disable(case, modulation):
    return case.write_at(case.now, CTRL, modulation << 1)


def final_reads(case, figure=False):
    case.idle(40)
    j = case.now
    samples = case.read_at(j, SAMPLES)
    if figure:
        samples["flags"] = 1
    for address in (OVERRUNS, ALIGN_DROPS, STATUS, FRAMING_ERRORS, OVERFLOWS):
        case.read_at(j, address)
    case.idle(40)


def standard_start(case, modulation, sps, coef, **kw):
    power_up(case)
    case.idle(90)
    # The first write is presented during the cfg reset and is taken in the
    # first cycle in which the readies may rise.
    configure(case, 2, modulation, sps, coef, **kw)
    clean_enable(case, modulation)


def signal(sps, modulation, count, seed, level, **kw):
    kw.setdefault("eps", EPS)
    return make_samples(count, sps, modulation, seed, level, **kw)


def beat_values(case):
    return [(signed(beat, 20), signed(beat >> 20, 20)) for _, beat in case.model.beats]


# ============================================================================
# Top-level cases
# ============================================================================

def top_workload():
    case = top_case("workload", 9137)
    coef, level = settings(2)
    standard_start(case, 2, 2, coef, skew=200)
    case.samples(signal(2, 2, 11000, 11, level, skew=200, snr_db=32, ppm=40, carrier=1.5e-5, timing=0.35,
                        phase=0.4))
    final_reads(case, figure=True)
    case.flags = 1
    return case.run()


def top_qpsk_level():
    """The same symbols at two input levels 6 dB apart, each from a clean enable."""
    case = top_case("qpsk_level", 5011)
    coef, level = settings(2)
    standard_start(case, 0, 2, coef, skew=37, timing=(7, 15))
    count = 8800
    full = signal(2, 0, count, 21, level, skew=37, snr_db=34, carrier=-2e-5, timing=0.6, phase=2.0)
    half = signal(2, 0, count, 21, level / 2, skew=37, snr_db=34, carrier=-2e-5, timing=0.6, phase=2.0)
    case.samples(full)
    case.idle(200)
    disable(case, 0)
    case.idle(60)
    clean_enable(case, 0)
    case.samples(half)
    final_reads(case)
    case.run()
    values = beat_values(case)
    per_level = len(values) // 2
    # the first two results of each level include loop acquisition
    case.pairs = [(index, per_level + index, 1024) for index in range(2, per_level)]
    for a, b, tolerance in case.pairs:
        spread = max(abs(values[a][0] - values[b][0]), abs(values[a][1] - values[b][1]))
        if spread > tolerance:
            raise ValueError("qpsk_level: levels 6 dB apart differ by %d" % spread)
    return case


def register_map(case, start):
    """Reset values, field masks, clamps, strobes and handshake rules."""
    start_edge = start
    for address in range(0, 0x80, 4):
        case.read(start_edge, address)
    case.read(start_edge, 0xFC)
    patterns = [(CTRL, 0xFFFFFFF8), (SKEW, 0xFFFFFFFF), (SKEW, 999), (SKEW, 0x3E9), (INT_LEN, 3), (INT_LEN, 0xFF),
                (INT_LEN, 17), (TIMING_STEP, 0xFFFFFFFF), (TIMING_GAIN, 0xFFFFFFFF), (CARRIER_GAIN, 0xA5A5A5A5),
                (AMP_CTRL, 0xFFFFFFFF), (COEF0, 0xFFFFF800), (COEF0 + 4 * (TAPS - 1), 0x7FF),
                (COEF0 + 4 * TAPS, 0x123), (INFO, 0x5555), (FRAMING_ERRORS, 0x77), (0x38, 0xFFFFFFFF)]
    for address, data in patterns:
        case.write(start_edge, address, data)
        case.read(start_edge + 1, address)
    # byte strobes and ignored address bits
    case.write(start_edge, TIMING_GAIN, 0x00001F03, strobe=0x1)
    case.read(start_edge + 1, TIMING_GAIN)
    case.write(start_edge, TIMING_GAIN, 0x00000B00, strobe=0x2)
    case.read(start_edge + 1, TIMING_GAIN)
    case.write(start_edge, AMP_CTRL, 0x000A0000, strobe=0x4)
    case.read(start_edge + 1, AMP_CTRL)
    case.write(start_edge, TIMING_STEP, 0x12345678, strobe=0x9)
    case.read(start_edge + 1, TIMING_STEP + 3)
    case.write(start_edge, SKEW + 2, 0x000001F4, strobe=0x3)
    case.read(start_edge + 1, SKEW + 1)
    # a response held off by bready and rready
    case.write(start_edge, CARRIER_GAIN, 0x00000C07, delay=3)
    case.write(start_edge, CARRIER_GAIN, 0x00000D06)
    case.read(start_edge + 1, CARRIER_GAIN, delay=4)
    case.read(start_edge + 1, CARRIER_GAIN)
    return case


def register_sweep(case, start_edge):
    for address in range(0, COEF0 + 4 * TAPS, 4):
        case.read(start_edge, address)


def split_writes(case, start_edge):
    """Address and data presented apart, each register once either way.

    While one channel waits, the lines of the other carry other values:
    inverted data and strobes, or the address of the register written just
    before. Each register is read back after each pass.
    """
    coefficients = [COEF0 + 4 * k for k in range(TAPS)]
    first = [(AMP_CTRL, 0x00045A5A, 0x4), (SKEW, 0x00000155, 0x1), (INT_LEN, 0x0000000E, 0x1),
             (TIMING_STEP, 0x00003C00, 0x2), (TIMING_GAIN, 0x00000700, 0x2), (CARRIER_GAIN, 0x00000009, 0x1),
             (CTRL, 0x0000AA00, 0x2)]
    first += [(address, 0x300 | (0x15 * k), 0x2) for k, address in enumerate(coefficients)]
    for lead, (address, data, strobe) in enumerate(first):
        case.write(start_edge, address, data, strobe=strobe, lead=1 + lead % 3)
    register_sweep(case, start_edge + 100)

    second = [(CTRL, 0x00000002, 0xF), (SKEW, 0x000002AD, 0xF), (INT_LEN, 0x0000000F, 0xF),
              (TIMING_STEP, 0x01400000, 0xF), (TIMING_GAIN, 0x00000C06, 0xF), (CARRIER_GAIN, 0x00000B05, 0xF),
              (AMP_CTRL, 0x00061234, 0xF)]
    second += [(address, 0xA4C - 0x111 * k, 0xF) for k, address in enumerate(coefficients)]
    # the last one writes no field of CTRL and leaves the last coefficient's lines behind
    second += [(CTRL, 0x00000F00, 0x2)]
    other = INFO
    for lead, (address, data, strobe) in enumerate(second):
        case.write(start_edge + 200, address, data, strobe=strobe, lead=1 + lead % 4, data_first=True, other_address=other)
        other = address
    register_sweep(case, start_edge + 300)
    return start_edge + 400


def top_8psk_4sps():
    case = top_case("8psk_4sps", 12345)
    coef, level = settings(4)
    power_up(case)
    register_map(case, 2)
    case.idle(420)
    # write and read of one register at the same edge
    edge = case.cfg_edge_after(case.rx_time(case.now))
    case.write(edge, AMP_CTRL, 0x00050123)
    case.read(edge, AMP_CTRL)
    case.idle(20)
    edge = case.cfg_edge_after(case.rx_time(case.now))
    case.idle(2 * (split_writes(case, edge) - edge))
    configure(case, case.cfg_edge_after(case.rx_time(case.now)), 1, 4, coef, skew=300, timing=(9, 17),
              carrier=(7, 13), amp=(7600, 5))
    case.idle(70)
    clean_enable(case, 1)
    case.samples(signal(4, 1, 12800, 31, level * 7600 / TARGET, skew=300, snr_db=32, ppm=-30, carrier=1e-5,
                        timing=0.1, phase=-1.0))
    final_reads(case)
    return case.run()


def top_32apsk_3sps():
    case = top_case("32apsk_3sps", 3333)
    coef, level = settings(3)
    standard_start(case, 3, 3, coef, skew=500, amp=(TARGET, 5))
    case.samples(signal(3, 3, 10400, 41, level, skew=500, snr_db=36, ppm=25, carrier=6e-6, timing=0.8, phase=0.3))
    final_reads(case)
    return case.run()


def top_skew1000():
    case = top_case("skew1000", 11111)
    coef, level = settings(2)
    standard_start(case, 2, 2, coef, skew=1000)
    samples = signal(2, 2, 39200, 51, level, skew=1000, snr_db=32, carrier=1e-5, timing=0.2, phase=1.1)
    case.samples(samples[:4200])
    case.half_framed(1)
    # the first result after the gap waits for the settle count
    case.samples(samples[4200:])
    final_reads(case)
    return case.run()


def top_skew_write():
    case = top_case("skew_write", 8888)
    coef, level = settings(2)
    standard_start(case, 1, 2, coef, skew=0)
    samples = signal(2, 1, 15000, 61, level, skew=100, snr_db=32, carrier=-1e-5, timing=0.5, phase=0.2)
    case.samples(samples[:3300])
    case.write_at(case.now, SKEW, 100)
    case.samples(samples[3300:7900])
    altered = list(coef)
    altered[TAPS // 2] -= 3
    case.write_at(case.now, COEF0 + 4 * (TAPS // 2), altered[TAPS // 2] & 0xFFF)
    case.samples(samples[7900:9900])
    case.write_at(case.now, TIMING_GAIN, 9 | (17 << 8))
    case.samples(samples[9900:10900])
    case.write_at(case.now, INT_LEN, 11)
    case.samples(samples[10900:])
    final_reads(case)
    return case.run()


def top_stream():
    case = top_case("stream", 4321)
    coef, level = settings(2)
    standard_start(case, 0, 2, coef, skew=20)
    # Results without sum power are not offered, so the long hold below is
    # kept on samples that give results to replace, and the zeros that take
    # the sample index past 2^15 come last
    data = signal(2, 0, 43000, 71, level, skew=20, snr_db=32, timing=0.4, phase=0.9)
    case.samples(data)
    case.zeros(8600)
    # Disable far into the sample index, past 2^15, with samples still
    # flowing. The index restarts at 0 while the empty queue is still
    # presented the base of the last decision, which ALIGN_DROPS must not count.
    disable(case, 0)
    case.zeros(60)
    final_reads(case)
    case.run()

    # err_tready low over three results, then over a held result and N more
    results = [acc for acc, _, _, _ in case.model.core.results]
    case.tready = [(0, 1), (results[0] - 300, 0), (results[2] + 300, 1)]
    held = 4
    case.tready += [(results[held] - 300, 0), (results[-1] + 300, 1)]
    case.overrun_results = sum(1 for _, _, zero, _ in case.model.core.results[held + 1:] if not zero) - 1
    # the count after every overrun, read halfway between two results
    for before, after in zip(results[held:], results[held + 1:]):
        case.read((before + after) // 4, OVERRUNS)
    case.reads.sort(key=lambda transfer: transfer["start_edge"])
    case.end_cycle = None
    case.run()
    return case


def top_limits():
    """Framing errors, FIFO overflows, and every saturation of the data path."""
    case = top_case("limits", 2468)
    coef, level = settings(2)
    standard_start(case, 0, 2, coef, skew=10)
    data = signal(2, 0, 36800, 81, level, skew=10, snr_db=32, timing=0.7, phase=0.5)
    case.samples(data[:600])
    # 341 framing errors first, whose Gray code has bits 0 to 8 set, then
    # 659 more for a count of 1000, which has bit 9 set
    for block in range(1000):
        case.half_framed(1, first_half=block % 2 == 0)
        if block == 340:
            case.idle(30)
            case.read_at(case.now, FRAMING_ERRORS)
            case.idle(30)
    case.samples(data[600:1400])
    case.idle(30)
    j = case.now
    case.read_at(j, FRAMING_ERRORS)

    # rx_fclk faster than clk_core for a while, so the FIFO overflows
    fast_start = case.now + 40
    case.samples(data[1400:1800])
    start_ps = case.rx_time(fast_start)
    fast_period_x10 = 10 * case.ps(10000)
    case.rx_segments.append((fast_start, start_ps, fast_period_x10, case.ps(5000)))
    case.rx_segments.append((fast_start + 300, start_ps + 300 * fast_period_x10 // 10 + case.ps(7777),
                             case.rx_period_x10, case.rx_high_ps))

    # one result from the words delivered after the overflows, once the settle count is reached
    case.samples(data[1800:])
    case.idle(40)
    case.read_at(case.now, OVERFLOWS)

    # full-scale input, largest coefficients, difference channel above the sum
    case.zeros(16)
    disable(case, 3)
    case.idle(40)
    configure(case, case.cfg_edge_after(case.rx_time(case.now)), 3, 2, [2047] * TAPS, timing=(0, 0),
              carrier=(0, 0), amp=(TARGET, 0))
    case.idle(60)
    clean_enable(case, 3)
    loud = make_samples(6000, 2, 3, 151, 600.0, snr_db=20, eps=-1.3 + 1.1j, timing=0.3, phase=0.5)
    spinning = make_samples(3000, 2, 3, 152, 600.0, snr_db=20, eps=-1.3 + 1.1j, timing=0.3, phase=0.5,
                            carrier=0.2)
    case.samples(loud + spinning)

    # coefficients near 1/128 of the matched filter's and a sum channel of
    # about 16, so that the sum power stays below 2^19 and the lowest bits of
    # each product and of the dividend move the result
    case.zeros(16)
    disable(case, 0)
    case.idle(40)
    faint = [int(round(h / 128)) for h in coef]
    configure(case, case.cfg_edge_after(case.rx_time(case.now)), 0, 2, faint, amp=(16, 0))
    case.idle(60)
    clean_enable(case, 0)
    case.samples(make_samples(12000, 2, 0, 161, 16 / mf_gain(2, faint), snr_db=30, eps=0.3 + 0.2j, timing=0.3,
                              phase=0.5))

    # constant input at one sample per symbol with the loops held still. The
    # quotient of error Q passes its limit by an amount at which the
    # remainder of the division wraps, so only the limit check saturates it.
    case.zeros(16)
    disable(case, 0)
    case.idle(40)
    configure(case, case.cfg_edge_after(case.rx_time(case.now)), 0, 1, [2047] * TAPS, timing=(31, 31),
              carrier=(31, 31), amp=(TARGET, 0))
    case.idle(60)
    clean_enable(case, 0)
    case.samples([DC_SAMPLE] * 1200)
    final_reads(case)
    return case.run()


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

def top_reset_core():
    case = top_case("reset_core", 6543)
    coef, level = settings(2)
    standard_start(case, 2, 2, coef, skew=64)
    data = signal(2, 2, 16000, 91, level, skew=64, snr_db=32, timing=0.25, phase=0.6)
    case.samples(data[:3600])

    # core reset alone in mid-traffic, a read in the first cfg cycle after it
    j = case.now
    k = case.core_edge_after(case.rx_time(j)) + 2
    case.pulse_core_reset(k, 16)
    release = k + 16 + 2
    edge = (release + 2) // 2
    case.read(edge - 1, SAMPLES, exact=True)
    case.read(edge, CTRL)
    case.read(edge, OVERRUNS)
    case.samples(data[3600:4000])
    case.zeros(16)
    disable(case, 2)
    case.idle(40)
    clean_enable(case, 2)
    case.samples(data[4000:7000])

    # rx_fclk stopped, core reset at its minimum length, rx_fclk restarted
    stop = case.now
    stop_ps = case.rx_time(stop - 1) + case.rx_high_ps
    pause_ps = case.ps(1200000)
    case.rx_segments.append((stop, case.rx_time(stop) + pause_ps, case.rx_period_x10, case.rx_high_ps))
    k = case.core_edge_after(stop_ps) + 10
    case.pulse_core_reset(k, 16)
    release = k + 18
    case.read((release + 2) // 2, SAMPLES, exact=True)
    case.samples(data[7000:7300])
    case.idle(40)
    case.read_at(case.now - 10, SAMPLES)
    case.zeros(16)
    disable(case, 2)
    case.idle(40)
    clean_enable(case, 2)
    case.samples(data[7300:12000])
    final_reads(case)
    return case.run()


def top_reset_rx():
    case = top_case("reset_rx", 1357)
    coef, level = settings(2)
    standard_start(case, 1, 2, coef, skew=30)
    data = signal(2, 1, 39700, 101, level, skew=30, snr_db=32, timing=0.45, phase=-0.3)
    position = 0
    case.samples(data[position:position + 400])
    position += 400
    case.half_framed(3)
    for phase in range(4):
        case.samples(data[position:position + 500])
        position += 500
        # the reset falls in rx cycle j; each pass moves one cycle along the 4:5 pattern
        while case.now % 4 != phase:
            case.samples(data[position:position + 1])
            position += 1
        j = case.now
        start, stop = case.pulse_rx_reset(j + 2, 4)
        case.samples(data[position:position + 4])
        position += 4
        case.idle(3)
        # release between the rx edges j + 6 and j + 7, lanes idle around it
        case.idle(6)
        release_edge = j + 2 + 4 + 2
        first = case.cfg_edge_after(case.rx_time(release_edge))
        case.read(first - 1, SAMPLES, exact=True)
        case.read(first + 8, FRAMING_ERRORS)

    # two results after the last rx reset, the first once the settle count is reached
    case.samples(data[position:position + 37200])
    final_reads(case)
    return case.run()


def top_reset_cfg():
    case = top_case("reset_cfg", 7777)
    coef, level = settings(2)
    standard_start(case, 3, 2, coef, skew=16, amp=(TARGET, 5))
    data = signal(2, 3, 14000, 111, level, skew=16, snr_db=36, timing=0.15, phase=0.05)
    case.samples(data[:2500])
    case.half_framed(2)

    # cfg reset alone in mid-traffic, a write held during it and taken in the first cycle after
    for shift in (0, 1):
        case.samples(data[2500 + 300 * shift:2800 + 300 * shift])
        edge = case.cfg_edge_after(case.rx_time(case.now))
        # second pass: the port changes in the other half of the cfg cycle
        case.pulse_cfg_reset(edge, 4, offset=case.core_period_x10 // 10 * shift)
        case.write(edge + 2 + shift, SKEW, 77)
        case.read(edge + 8, SKEW)
        case.read(edge + 8, CTRL)
        case.read(edge + 8, TIMING_STEP)
        case.read(edge + 8, SAMPLES, exact=True)
        case.read(edge + 9, FRAMING_ERRORS)
    case.samples(data[3100:3400])
    configure(case, case.cfg_edge_after(case.rx_time(case.now)), 3, 2, coef, skew=16, amp=(TARGET, 5))
    case.samples(data[3400:3500])
    case.idle(60)
    clean_enable(case, 3)
    case.samples(data[3500:5100])

    # cfg reset right after a SKEW write, while its restart is in flight
    edge = case.cfg_edge_after(case.rx_time(case.now))
    case.write(edge - 1, SKEW, 16)
    case.pulse_cfg_reset(edge - 1, 4)
    case.samples(data[5100:5400])
    configure(case, case.cfg_edge_after(case.rx_time(case.now)), 3, 2, coef, skew=16, amp=(TARGET, 5))
    case.samples(data[5400:5500])
    case.idle(60)
    clean_enable(case, 3)
    case.samples(data[5500:10500])
    final_reads(case)
    return case.run()


def top_reset_min():
    case = top_case("reset_min", 10101)
    coef, level = settings(2)
    power_up(case)
    case.idle(90)
    configure(case, 2, 0, 2, coef, skew=5)
    case.idle(40)

    # one word crossing from rx_fclk to clk_core, reset at each of its cycles
    sample = (100, -100, 10, -10)
    for kind in ("core", "rx", "both"):
        for offset in range(7):
            case.samples([sample])
            j = case.now - 1
            write_ps = case.rx_time(j + 2)
            k1 = case.core_edge_after(write_ps)
            if kind in ("core", "both"):
                case.pulse_core_reset(k1 - 3 + offset, 16)
            if kind in ("rx", "both"):
                jr = j - 2 + offset
                start = case.rx_time(jr) + case.rx_quarter_ps
                case.reset_port(RX, start, 0)
                case.reset_port(RX, start + 4 * case.rx_period_ps, 1)
            case.idle(40)
            case.read_at(case.now - 8, SAMPLES)
            case.read_at(case.now - 8, FRAMING_ERRORS)
    # cfg reset alone while a framing error crosses into clk_cfg
    for offset in range(4):
        case.half_framed(1)
        j = case.now - 1
        edge = case.cfg_edge_after(case.rx_time(j + 1))
        case.pulse_cfg_reset(edge - 2 + offset, 4)
        case.idle(40)
        case.read_at(case.now - 6, FRAMING_ERRORS)
    case.idle(10)
    configure(case, case.cfg_edge_after(case.rx_time(case.now)), 0, 2, coef, skew=5)
    case.idle(60)
    clean_enable(case, 0)
    case.samples(signal(2, 0, 2400, 121, level, skew=5, snr_db=32, timing=0.3, phase=0.3))
    final_reads(case)
    return case.run()


def top_reset_counts():
    """FRAMING_ERRORS and OVERFLOWS read across a cfg reset alone."""
    case = top_case("reset_counts", 4321)
    power_up(case)
    case.idle(90)
    case.half_framed(75)
    case.idle(40)

    # rx_fclk faster than clk_core, so the FIFO overflows
    fast_start = case.now + 20
    case.idle(20)
    start_ps = case.rx_time(fast_start)
    fast_period_x10 = 10 * case.ps(10000)
    case.rx_segments.append((fast_start, start_ps, fast_period_x10, case.ps(5000)))
    case.zeros(FAST_WORDS)
    case.rx_segments.append((case.now, start_ps + (case.now - fast_start) * fast_period_x10 // 10 + case.ps(7777),
                             case.rx_period_x10, case.rx_high_ps))
    case.idle(60)

    # a read presented before the port falls is taken at the fourth clk_cfg
    # edge after the port rises, and one more two cycles later
    for address in (FRAMING_ERRORS, OVERFLOWS):
        edge = case.cfg_edge_after(case.rx_time(case.now))
        case.read(edge, address)
        case.pulse_cfg_reset(edge, 4)
        case.read(edge + 8, address)
        case.idle(60)
    case.run()
    for transfer in case.reads:
        if transfer["value"] != 75:
            raise ValueError("reset_counts: read of 0x%02x at cfg edge %d gives %d, not 75"
                             % (transfer["address"], transfer["edge"], transfer["value"]))
    return case


# ----------------------------------------------------------------------------
# Error registers
# ----------------------------------------------------------------------------

# Back-to-back reads across a result's window, one every two cfg cycles
WINDOW_PATTERN = (ERROR_I, ERROR_Q, ERROR_I, ERROR_I, ERROR_Q)
WINDOW_EVENTS = AT_COMPLETION | AFTER_COMPLETION | PAIR_ACROSS | READ_BETWEEN


def rerun(case):
    case.end_cycle = None
    case.reads.sort(key=lambda transfer: transfer["start_edge"])
    return case.run()


def accumulations(case):
    core = case.model.core
    return [core.results[index][0] for index in case.model.taken_results]


def error_pair(case, cycle, first=ERROR_I):
    """A read pair from core cycle cycle on, and the cycle after it."""
    edge = cycle // 2
    case.read(edge, first, stream=True)
    case.read(edge, ERROR_Q if first == ERROR_I else ERROR_I, stream=True)
    return 2 * edge + 12


def window_events(handshakes, acc):
    """(latency, event) pairs of one window over every latency."""
    found = set()
    for latency in range(1, NORM_MAX + 3):
        events = error_events(handshakes, [acc + latency])
        found.update((latency, bit) for bit in (AT_COMPLETION, AFTER_COMPLETION, PAIR_ACROSS, READ_BETWEEN)
                     if events & bit)
    return found


def error_windows(case, first_result=1):
    """Reads across the window of each result from first_result on. Each
    window starts at the offset that adds the most events over every
    normalizer latency that the specification allows, so that whatever the
    design's latency is, each event happens in one window at least."""
    covered = set()
    count = (NORM_MAX + 24) // 4 + len(WINDOW_PATTERN)
    for acc in accumulations(case)[first_result:]:
        best = None
        for shift in range(10):
            start = (acc - 12) // 2 - shift
            handshakes = [(2 * (start + 1 + 2 * m), WINDOW_PATTERN[m % len(WINDOW_PATTERN)]) for m in range(count)]
            gain = len(window_events(handshakes, acc) - covered)
            if best is None or gain > best[0]:
                best = (gain, start, handshakes)
        gain, start, handshakes = best
        covered |= window_events(handshakes, acc)
        for _, address in handshakes:
            case.read(start, address, stream=True)


def top_error_stream():
    """ERROR_I and ERROR_Q read across every result of a sustained stream."""
    case = top_case("error_stream", 5555)
    coef, level = settings(2)
    standard_start(case, 0, 2, coef, skew=24)
    case.read_at(case.now - 20, ERROR_Q, stream=True)
    case.read_at(case.now - 20, INFO)

    # A few idle cycles between results move each accumulation to another
    # phase of the cfg clock
    data = signal(2, 0, 2048 * 16, 171, level, skew=24, snr_db=32, timing=0.55, phase=-0.7, eps=-0.1 + 0.05j)
    position = 0
    for gap in (0, 1, 3, 2, 1, 3, 1, 2, 3, 1, 2, 1, 3, 2):
        case.samples(data[position:position + 2048])
        position += 2048
        case.idle(gap)
    case.samples(data[position:position + 1200])
    final_reads(case)
    rerun(case)
    results = accumulations(case)

    # ERROR_Q before any ERROR_I, then writes to the read-only registers
    cycle = results[0] + 400
    cycle = error_pair(case, cycle, first=ERROR_Q)
    for address in (ERROR_I, ERROR_Q, INFO):
        case.write(cycle // 2, address, 0xFFFFFFFF)
    for address in (ERROR_Q, INFO, ERROR_I, ERROR_Q):
        case.read(cycle // 2 + 8, address, stream=address != INFO)
    for acc in results[1:]:
        error_pair(case, acc + 1200)
    error_windows(case)
    case.error_events = WINDOW_EVENTS | Q_BEFORE_I
    rerun(case)

    missing = [latency for latency in range(1, NORM_MAX + 3)
               if case.error_events_for(latency) & WINDOW_EVENTS != WINDOW_EVENTS]
    if missing:
        raise ValueError("error_stream: latencies %s miss an event" % missing)
    return case


def lanes_until(case, data, position, cycle):
    """Samples from position on until the lane clock passes core cycle cycle."""
    while case.rx_time(case.now) < case.core_time(cycle):
        case.samples(data[position:position + 100])
        position += 100
    return position


def top_error_resets():
    """Each reset alone and both together in mid-traffic, around ERROR_I and
    ERROR_Q reads, with a read in the first cycle after each reset."""
    case = top_case("error_resets", 2222)
    coef, level = settings(2)
    standard_start(case, 1, 2, coef, skew=40)
    case.read_at(case.now - 20, ERROR_I, stream=True)
    case.read_at(case.now - 20, ERROR_Q, stream=True)
    case.read_at(case.now - 20, INFO)
    data = signal(2, 1, 24000, 181, level, skew=40, snr_db=32, timing=0.35, phase=0.9, eps=0.07 - 0.09j)
    position = 0
    case.samples(data[:5000])
    position = 5000
    rerun(case)

    # core reset alone, 600 cycles after a result
    last = accumulations(case)[-1]
    error_pair(case, last + 300)
    k = last + 600
    position = lanes_until(case, data, position, k + 200)
    case.pulse_core_reset(k, 16)
    case.read((k + 8) // 2, ERROR_Q, stream=True)
    first = case.cfg_edge_after(mid(case.core_time(k + 16), case.core_time(k + 17)))
    for address in (ERROR_Q, ERROR_I, ERROR_Q):
        case.read(first - 1, address, stream=True)
    case.zeros(16)
    disable(case, 1)
    case.idle(40)
    clean_enable(case, 1)
    before = len(accumulations(case))
    case.samples(data[position:position + 4500])
    position += 4500
    rerun(case)
    results = accumulations(case)
    case.read((results[before] - 300) // 2, ERROR_I, stream=True)
    error_pair(case, results[-1] + 300)

    # cfg reset alone, with ERROR_Q presented during it
    last = results[-1]
    edge = (last + 600) // 2
    position = lanes_until(case, data, position, 2 * edge + 200)
    case.pulse_cfg_reset(edge, 4)
    for address in (ERROR_Q, ERROR_I, ERROR_Q):
        case.read(edge + 2, address, stream=True)
    case.samples(data[position:position + 300])
    position += 300
    configure(case, case.cfg_edge_after(case.rx_time(case.now)), 1, 2, coef, skew=40)
    case.samples(data[position:position + 100])
    position += 100
    case.idle(60)
    clean_enable(case, 1)
    case.samples(data[position:position + 4500])
    position += 4500
    rerun(case)
    results = accumulations(case)
    error_pair(case, results[-1] + 300)

    # both resets together
    last = results[-1]
    edge = (last + 600) // 2
    position = lanes_until(case, data, position, 2 * edge + 200)
    case.pulse_cfg_reset(edge, 8)
    case.pulse_core_reset(2 * edge + 2, 16)
    for address in (ERROR_Q, ERROR_I, ERROR_Q):
        case.read(edge + 2, address, stream=True)
    case.zeros(16)
    case.idle(40)
    configure(case, case.cfg_edge_after(case.rx_time(case.now)), 1, 2, coef, skew=40)
    case.idle(60)
    clean_enable(case, 1)
    before = len(accumulations(case))
    case.samples(data[position:position + 4500])
    position += 4500
    rerun(case)
    results = accumulations(case)
    case.read((results[before] - 300) // 2, ERROR_I, stream=True)
    error_pair(case, results[-1] + 300)
    case.samples(data[position:position + 400])
    final_reads(case)
    case.error_events = Q_BEFORE_I | Q_KEPT | I_KEPT
    return rerun(case)


# ----------------------------------------------------------------------------
# Results without sum power
# ----------------------------------------------------------------------------

ZERO_SKEW = 16

# Lane positions from the last sum sample that a decision reads to the
# accumulation of that decision, and the margin kept on either side of a
# zero stretch
ZERO_DELAY = 36
ZERO_MARGIN = 24


def lane_at(case, cycle):
    """Lane positions whose rising edge comes before core cycle cycle."""
    j = 0
    while case.rx_time(j) < case.core_time(cycle):
        j += 1
    return j


def zero_power_case(name, rx_start_ps, seed, results, zero):
    """QPSK at 2 samples a symbol whose sum channel is zero for the whole of
    each integration in zero, the difference channel carrying on. The first
    pass finds where each integration lies in the lanes."""
    case = top_case(name, rx_start_ps)
    coef, level = settings(2)
    standard_start(case, 0, 2, coef, skew=ZERO_SKEW)
    count = 2048 * results + 400
    data = signal(2, 0, count, seed, level, skew=ZERO_SKEW, snr_db=32, timing=0.3, phase=0.6)
    case.samples(data)
    final_reads(case)
    case.read_at(case.now - 20, INFO)
    case.run()
    accumulated = [result[0] for result in case.model.core.results]
    if len(accumulated) < results:
        raise ValueError("%s: %d results, expected %d" % (name, len(accumulated), results))

    # Sum channel at zero from the first decision of each integration in zero,
    # with the matched filter's span before it, to the last
    for index in zero:
        first = lane_at(case, accumulated[index - 1]) - ZERO_DELAY - TAPS - ZERO_MARGIN
        last = lane_at(case, accumulated[index]) - ZERO_DELAY + ZERO_MARGIN
        for j in range(first, last):
            sample = case.lanes[j]
            case.lanes[j] = sample[:2] + (0, 0) + sample[4:]
    rerun(case)
    flagged = [index for index, result in enumerate(case.model.core.results) if result[2]]
    if flagged != list(zero):
        raise ValueError("%s: results %s without sum power, expected %s" % (name, flagged, list(zero)))
    return case, [result[0] for result in case.model.core.results]


def zero_reads(case, cycle, addresses=(STATUS, OVERRUNS, ERROR_I, ERROR_Q)):
    for address in addresses:
        case.read(cycle // 2, address)


def top_zero_idle():
    """A result without sum power while the stream is idle."""
    case, accumulated = zero_power_case("zero_idle", 4789, 191, 3, [1])
    zero_reads(case, accumulated[0] + 300)
    zero_reads(case, accumulated[1] + 300)
    zero_reads(case, accumulated[2] + 300)
    return rerun(case)


def top_zero_offered():
    """A result without sum power while a beat is offered and not taken."""
    case, accumulated = zero_power_case("zero_offered", 6247, 192, 3, [1])
    case.set_tready(accumulated[0] - 300, 0)
    zero_reads(case, accumulated[0] + 300)
    zero_reads(case, accumulated[1] + 300)
    case.set_tready(accumulated[1] + 500, 1)
    zero_reads(case, accumulated[2] + 300)
    return rerun(case)


def top_zero_waiting():
    """A result without sum power while a beat is offered and another waits,
    after one overrun."""
    case, accumulated = zero_power_case("zero_waiting", 8513, 193, 5, [3])
    case.set_tready(accumulated[0] - 300, 0)
    zero_reads(case, accumulated[1] + 300, (STATUS, OVERRUNS))
    zero_reads(case, accumulated[2] + 300, (STATUS, OVERRUNS))
    zero_reads(case, accumulated[3] + 300)
    case.set_tready(accumulated[3] + 500, 1)
    zero_reads(case, accumulated[4] + 300)
    return rerun(case)


def top_zero_taken():
    """A result without sum power at the edge at which the offered beat is
    taken, first with no result waiting, then with one."""
    case, accumulated = zero_power_case("zero_taken", 3571, 194, 7, [1, 5])
    latency = case.model.core.norm_latency
    case.set_tready(accumulated[0] - 300, 0)
    case.set_tready_after_offer(0, accumulated[1] - accumulated[0] - 1, 1, accumulated[1] + latency)
    zero_reads(case, accumulated[1] + 300)
    zero_reads(case, accumulated[2] + 300)
    case.set_tready(accumulated[3] - 300, 0)
    rerun(case)
    beat = sum(1 for index in case.model.taken_results if index < 3)
    case.set_tready_after_offer(beat, accumulated[5] - accumulated[3] - 1, 1, accumulated[5] + latency)
    zero_reads(case, accumulated[4] + 300, (STATUS, OVERRUNS))
    zero_reads(case, accumulated[5] + 300)
    zero_reads(case, accumulated[6] + 300)
    rerun(case)
    taken = dict(zip(case.model.taken_results, [cycle for cycle, _ in case.model.beats]))
    if taken.get(0) != accumulated[1] + latency or taken.get(3) != accumulated[5] + latency:
        raise ValueError("zero_taken: the held beats are not taken at the edges of the results without sum power")
    return case


# ----------------------------------------------------------------------------
# Pointing error against the signal
# ----------------------------------------------------------------------------

NOISE_FREE = float("inf")
POINTING = 0.5
INTEGRATION = 2048
FADE_HOLD = 4000
FADE_RAMP = 20000


def peak_taps(sps, peak=1500):
    centre = (TAPS - 1) / 2
    return [int(math.floor(peak * rrc((k - centre) / sps) / rrc(0.0) + 0.5)) for k in range(TAPS)]


def outer_level(counts):
    """Signal level whose outer ring reads counts at the symbol instant after shaping."""
    return counts / rrc(0.0)


def fade(start, depth):
    """Both channels at depth for FADE_HOLD samples from start, then a linear return over FADE_RAMP."""
    def gain(n):
        if n < start or n >= start + FADE_HOLD + FADE_RAMP:
            return 1.0
        if n < start + FADE_HOLD:
            return depth
        return depth + (1.0 - depth) * (n - start - FADE_HOLD) / FADE_RAMP
    return gain


def restart_receiver(case, modulation):
    case.idle(200)
    disable(case, modulation)
    case.idle(60)
    clean_enable(case, modulation)


def check_pointing(case, error, acquisition=1):
    """Every result is held to the signal's pointing error, except the
    first after each enable, which holds the loops' acquisition."""
    results = case.model.core.results
    accumulated = [results[index][0] for index in case.model.taken_results]
    starts = sorted(case.enable_cycles) + [case.end_cycle]
    for begin, end in zip(starts, starts[1:]):
        beats = [index for index, cycle in enumerate(accumulated) if begin < cycle < end][acquisition:]
        if not beats:
            raise ValueError("%s: no result to check after the enable in cycle %d" % (case.name, begin))
        case.pointing.append((beats[0], beats[-1], error))
    return case


def drop_sample(case, sample, first_half):
    """One lane of the signal with rx_v in one half only, so its sample is lost."""
    sum_i, sum_q, diff_i, diff_q = sample
    case.lanes.append((int(first_half), int(not first_half), sum_i & 0x3FF, sum_q & 0x3FF, diff_i & 0x3FF,
                       diff_q & 0x3FF))


def top_apsk16_fade():
    """16APSK through a fade to half amplitude and its whole return."""
    case = top_case("apsk16_fade", 2719)
    coef = peak_taps(2)
    level = outer_level(480)
    init = int(round(level * mf_gain(2, coef)))
    standard_start(case, 2, 2, coef, amp=(init, 6))
    start = 48 + 2 * INTEGRATION + 300
    count = start + FADE_HOLD + FADE_RAMP + 2 * INTEGRATION + 600
    case.samples(signal(2, 2, count, 231, level, eps=POINTING, snr_db=NOISE_FREE, timing=0.3, phase=0.2,
                        envelope=fade(start, 0.5)))
    final_reads(case)
    case.run()
    return check_pointing(case, POINTING)


def weak_start_phases(index):
    """Symbol timing and carrier phase of each start, spread over a symbol and a quarter turn."""
    return index / 3.0, index * math.pi / 12 + 0.1


# At 40% of full scale the timing loop at its reset gains pulls in over
# about five integrations from a start near the mid-symbol point
WEAK_ACQUISITION = 5


def top_apsk16_weak():
    """16APSK at 40% of full scale from AMP_CTRL at its reset value, six starts."""
    case = top_case("apsk16_weak", 6089)
    coef = peak_taps(2)
    level = outer_level(200)
    standard_start(case, 2, 2, coef, amp=(8192, 6))
    for index in range(6):
        if index:
            restart_receiver(case, 2)
        timing, phase = weak_start_phases(index)
        case.samples(signal(2, 2, 48 + (WEAK_ACQUISITION + 2) * INTEGRATION + 300, 241 + index, level,
                            eps=POINTING, snr_db=NOISE_FREE, timing=timing, phase=phase))
    final_reads(case)
    case.run()
    return check_pointing(case, POINTING, WEAK_ACQUISITION)


def top_apsk32_fade():
    """32APSK through a fade to 0.3 of the amplitude, six starts, each with
    two results before the fade and three from its start."""
    case = top_case("apsk32_fade", 4441)
    coef = peak_taps(2)
    level = outer_level(480)
    init = int(round(level * mf_gain(2, coef)))
    standard_start(case, 3, 2, coef, amp=(init, 6))
    start = 48 + 2 * INTEGRATION + 300
    for index in range(6):
        if index:
            restart_receiver(case, 3)
        timing, phase = weak_start_phases(index)
        case.samples(signal(2, 3, start + 3 * INTEGRATION, 251 + index, level, eps=POINTING, snr_db=NOISE_FREE,
                            timing=timing, phase=phase, envelope=fade(start, 0.3)))
    final_reads(case)
    case.run()
    return check_pointing(case, POINTING)


SLIP_ERROR = POINTING * cmath.exp(-1.18j)
SLIP_ERRORS = 6
SLIP_RESULTS = 3
SLIP_TRIAL = 60000


def lane_before(case, cycle):
    """First lane whose rising edge comes at or after core cycle cycle."""
    low, high = 0, len(case.lanes) + 1
    while low < high:
        middle = (low + high) // 2
        if case.rx_time(middle) < case.core_time(cycle):
            low = middle + 1
        else:
            high = middle
    return low


def slip_lanes(case, begin, data, positions):
    del case.lanes[begin:]
    previous = 0
    for index, position in enumerate(positions):
        case.samples(data[previous:position])
        drop_sample(case, data[position], index % 2 == 0)
        previous = position + 1
    case.samples(data[previous:])


def results_between(case, begin, positions):
    """Results accumulated before the first error, between errors and after the last."""
    edges = [begin + position for position in positions] + [len(case.lanes)]
    counts = [0] * len(edges)
    for cycle in accumulations(case):
        lane = lane_before(case, cycle)
        counts[next(index for index, edge in enumerate(edges) if lane <= edge or index == len(edges) - 1)] += 1
    return counts


def slip_case(name, rx_start_ps, skew, seed):
    """QPSK in which a framing error loses one sample at a random point of
    an integration, each time SLIP_RESULTS results after the last. A first
    pass with one error finds how many lanes those results take."""
    case = top_case(name, rx_start_ps)
    coef = peak_taps(2)
    standard_start(case, 0, 2, coef, skew=skew, amp=(8192, 6))
    begin = case.now
    rng = random.Random(seed)
    points = [rng.uniform(0.1, 0.9) for _ in range(SLIP_ERRORS)]

    def samples(count):
        return signal(2, 0, count, seed, outer_level(300), eps=SLIP_ERROR, skew=skew, snr_db=NOISE_FREE, timing=0.7,
                      phase=0.9)

    first = skew + 48 + SLIP_RESULTS * INTEGRATION + int(points[0] * INTEGRATION)
    slip_lanes(case, begin, samples(first + SLIP_TRIAL), [first])
    rerun(case)
    after = [lane_before(case, cycle) - begin for cycle in accumulations(case)]
    after = [lane for lane in after if lane > first]
    if len(after) < SLIP_RESULTS:
        raise ValueError("%s: %d results within %d samples after a framing error" % (name, len(after), SLIP_TRIAL))
    span = after[SLIP_RESULTS - 1] - first

    positions = [first]
    for point in points[1:]:
        positions.append(positions[-1] + span + int(point * INTEGRATION))
    slip_lanes(case, begin, samples(positions[-1] + span + 300), positions)
    final_reads(case)
    rerun(case)
    counts = results_between(case, begin, positions)
    if counts != [SLIP_RESULTS] * (SLIP_ERRORS + 1):
        raise ValueError("%s: results before, between and after the framing errors %s" % (name, counts))
    return check_pointing(case, SLIP_ERROR)


def top_slip_skew1000():
    return slip_case("slip_skew1000", 8363, 1000, 261)


def top_slip_skew0():
    return slip_case("slip_skew0", 5557, 0, 262)


TOP_CASES = [top_workload, top_qpsk_level, top_8psk_4sps, top_32apsk_3sps, top_skew1000, top_skew_write,
             top_stream, top_limits, top_reset_core, top_reset_rx, top_reset_cfg, top_reset_min, top_reset_counts,
             top_error_stream, top_error_resets, top_zero_idle, top_zero_offered, top_zero_waiting, top_zero_taken,
             top_apsk16_fade, top_apsk16_weak, top_apsk32_fade, top_slip_skew1000, top_slip_skew0]


# ============================================================================
# Core-level cases
# ============================================================================

def core_start(case, modulation, sps, coef, skew=0, int_len=10, timing=(10, 18), carrier=(8, 14), amp=(TARGET, 6),
               step=None):
    case.reset(6)
    case.idle(4)
    case.coef(coef)
    case.cfg(modulation=modulation, skew=skew, int_len=int_len, timing_step=step or (sps << 23),
             timing_kp=timing[0], timing_ki=timing[1], carrier_kp=carrier[0], carrier_ki=carrier[1],
             amp_init=amp[0], amp_shift=amp[1])
    case.samples([0] * 16)
    case.idle(12)
    case.cfg(enable=1)
    case.restart()
    case.idle(12)


def core_latency(quick=False):
    case = CoreCase(taps=TAPS, name="latency")
    coef, level = settings(2)
    core_start(case, 0, 1, coef, timing=(31, 31), carrier=(2, 31), step=1 << 23)
    case.mark()
    case.samples([0] * 40)
    case.samples([pack_word((400, 0, 0, 0))])
    case.samples([0] * 80)
    case.idle(40)
    case.check()
    case.hash()
    case.run(trace=True)

    first = case.queue_trace[0][1]
    for cycle, entry in case.queue_trace:
        if (entry[2], entry[3]) != (first[2], first[3]):
            changed = entry[0]
            break
    sym_cycle = {base: cycle for cycle, base in case.sym_trace}
    t_b = sym_cycle[changed]
    bases = [base for cycle, base in case.sym_trace if cycle == t_b - 8]
    if not bases:
        raise ValueError("latency: no symbol eight cycles before the first updated one")
    case.mark_base = bases[0]
    return case


def core_sustained(name, modulation, sps, skew, seed, results=3):
    case = CoreCase(name, taps=TAPS)
    coef, level = settings(sps)
    core_start(case, modulation, sps, coef, skew=skew)
    count = skew + 100 + results * 1024 * sps + 300
    words = [pack_word(s) for s in signal(sps, modulation, count, seed, level, skew=skew, snr_db=34, timing=0.3,
                                          phase=0.8, carrier=5e-6)]
    case.rate(True, sps)
    case.samples(words)
    case.rate(False, sps)
    case.idle(120)
    case.check()
    case.hash()
    return case.run()


def core_ppm(name, ppm, seed, reps):
    """Symbol rate offset on an exactly periodic stream: 10000 symbols in 19998 or 20002 samples."""
    case = CoreCase(name, taps=TAPS)
    coef, level = settings(2)
    core_start(case, 0, 2, coef, skew=0, int_len=12, timing=(9, 17))
    period = 20000 - 2 if ppm > 0 else 20000 + 2
    data = signal(2, 0, period, seed, level, snr_db=34, timing=0.1, phase=0.4, period=period, symbols_period=10000)
    start = case.samples([pack_word(s) for s in data])
    case.hash()
    for rep in range(reps - 1):
        case.repeat(start, period)
        case.hash()
    case.idle(120)
    case.check()
    case.hash()
    return case.run()


def core_changes(quick=False):
    """Setting changes in mid-integration, a reset and a restart of the stream."""
    case = CoreCase(taps=TAPS, name="changes")
    coef, level = settings(3)
    core_start(case, 2, 3, coef, skew=40)
    data = [pack_word(s) for s in signal(3, 2, 16000, 131, level, skew=40, snr_db=34, timing=0.5, phase=0.2)]
    case.samples(data[:4000])
    case.hash()
    altered = list(coef)
    altered[2] += 5
    case.coef(altered)
    case.restart()
    case.samples(data[4000:5500])
    case.hash()
    case.write_restart(skew=41)
    case.samples(data[5500:7000])
    case.hash()
    case.write_restart(skew=40)
    case.samples(data[7000:8500])
    case.hash()
    case.cfg(timing_kp=8, carrier_kp=7, amp_shift=4)
    case.samples(data[8500:10000], period=2)
    case.hash()
    case.tready(0)
    case.samples(data[10000:13500])
    case.check()
    case.hash()
    case.tready(1)
    case.samples(data[13500:14000])
    case.check()
    case.hash()
    case.reset(20)
    case.samples(data[14000:14100])
    case.check()
    case.cfg(enable=0)
    case.samples([0] * 16)
    case.idle(12)
    case.cfg(enable=1)
    case.restart()
    case.idle(12)
    # the data path state after a core reset is defined again only by the enable
    case.restart_hash()
    case.samples(data[14100:])
    case.idle(120)
    case.check()
    case.hash()
    return case.run()


CORE_CASES = [
    ("latency", core_latency),
    ("sustain_2sps_skew0", lambda quick: core_sustained("sustain_2sps_skew0", 0, 2, 0, 201)),
    ("sustain_2sps_skew1000", lambda quick: core_sustained("sustain_2sps_skew1000", 2, 2, 1000, 202)),
    ("sustain_3sps_skew0", lambda quick: core_sustained("sustain_3sps_skew0", 1, 3, 0, 203)),
    ("sustain_3sps_skew1000", lambda quick: core_sustained("sustain_3sps_skew1000", 3, 3, 1000, 204)),
    ("sustain_4sps", lambda quick: core_sustained("sustain_4sps", 1, 4, 500, 205)),
    ("changes", core_changes),
    ("ppm_plus", lambda quick: core_ppm("ppm_plus", 100, 301, 8 if quick else 105)),
    ("ppm_minus", lambda quick: core_ppm("ppm_minus", -100, 302, 8 if quick else 105)),
]


# ============================================================================

TOP_BUILDERS = {builder.__name__[4:]: builder for builder in TOP_CASES}


def make_case(job):
    """Builds and writes one case, and returns its summary line."""
    global GRADE
    level, name, GRADE, folder, quick = job
    started = time.time()
    if level == "top":
        case = TOP_BUILDERS[name]()
        case.write_files(folder)
        return "top %-14s %6d core cycles, %3d results taken, %5.1f s" % (case.name, case.end_cycle,
                                                                        len(case.model.beats), time.time() - started)
    case = dict(CORE_CASES)[name](quick)
    case.write(folder, getattr(case, "mark_base", None))
    return "core %-22s %8d cycles, %4d results taken, %5.1f s" % (case.name, case.cycles, len(case.beats),
                                                                 time.time() - started)


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    parser.add_argument("--grade", choices=sorted(GRADES), default=SPEC_GRADE,
                        help="speed grade of the top-level cases; another grade than the specification's writes "
                             "the top-level cases alone, since the core-level cases have no clock period")
    parser.add_argument("--out", help="case folder, by default tests/cases, or tests/cases_GRADE for another grade")
    parser.add_argument("--jobs", type=int, default=1, help="cases generated in parallel")
    parser.add_argument("--quick", action="store_true", help="shorten the symbol-rate offset runs")
    args = parser.parse_args()
    grade = args.grade
    folder = args.out or os.path.join(ROOT, "tests", "cases" if grade == SPEC_GRADE else "cases_" + grade)

    jobs = [("top", name, grade, folder, args.quick) for name in TOP_BUILDERS]
    if grade == SPEC_GRADE:
        jobs += [("core", name, grade, folder, args.quick) for name, _ in CORE_CASES]
    if args.only:
        unknown = set(args.only) - {job[1] for job in jobs}
        if unknown:
            parser.error("no case %s at grade %s" % (", ".join(sorted(unknown)), grade))
        jobs = [job for job in jobs if job[1] in args.only]
    os.makedirs(folder, exist_ok=True)

    if args.jobs > 1:
        with multiprocessing.Pool(args.jobs) as pool:
            for line in pool.imap_unordered(make_case, jobs):
                print(line, flush=True)
    else:
        for job in jobs:
            print(make_case(job), flush=True)


if __name__ == "__main__":
    main()
